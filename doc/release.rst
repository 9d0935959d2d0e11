Seixal-WSU releases
===================

Release 2.0
-----------

Release 2.0 is revision B of the RTL. It fixes a fault of function that release 1.1's measurement
showed: no edge crossed the cut plane's time faces, so a lone flagged cut detector in round 0 or 63,
whose partner lies in the window beside it in time, grew until the round limit. The RTL freeze of
release 1.x was lifted for it, with the failing own check ``make throughput`` and review rows W1 and
B1 to B6 as the reason (specification, "Revisions"). Tags ``v1.0`` and ``v1.1`` stay as they are.

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

- **Time faces.** Each vertex of round 0 and round 63 has a face edge that grows half an edge a
  round from an active cluster and, when full, sets the cluster's boundary bit by a merge-add. The
  upper face uses round 63's N state and bitmap bit, the lower face keeps its state in 16 flops a
  bank and reports its correction in the E bit of column 63. Face nodes are boundaries in the peel,
  and the sequencer releases one face edge at a time through the banks (``CMD_RELEASE``,
  ``sts_face``) when the ingress has no boundary root left to release (specification, "Face edges",
  "Peel").
- **Face closing.** Both faces are open by default. ``CTRL.CLOSE_FIRST`` closes the lower face of the
  first window after ``ENABLE`` rises and ``EXPERIMENT.LENGTH`` the upper face of the window with that
  number. ``WINDOW`` reads the window number. ``CTRL.MAX_ROUNDS`` resets to 96.
- **Ports.** ``cor_ready`` drives only the flops of a two-entry skid buffer at the top's ``cor_*``
  ports, which adds one cycle to the correction stream. 19 scan chains replace 16. The banks'
  ``sts_stalled`` is gone and every constant partition port bit is removed (command 39 bits, record
  38, update 26, control 3).
- **Hold.** The top's flow repairs hold again after detailed routing with extracted parasitics and
  removes the hold buffers that no longer serve (``flow/scripts/hold_recover.tcl``).
- **Verification.** The reference model, the bench's model and both protocol models include the face
  edges and their release. The bench has a ``faces`` run with the directed cases of the plan (it
  replaces ``clear_drain``, whose clear sweep moved into ``registers``), and its reset runs reset in
  every phase of a window, the peel and its release included, with an access in the first cycle
  after each reset. The model's 100,000-window extension was run again with the faces and joined 306
  and 72 windows to the sets.
- **Reset.** The ingress's ``pick_root`` resets to 0. Without it the four-state reset check failed
  on the synthesized ingress, whose root compare let the unknown register through where silicon
  holds a defined value (``runs/xcheck_2_0.rst``).
- **Review.** The design review table has rows B1 to B6 of the review of revision B.
- **Repairs.** Five faults found after the first layout of release 2.0 are repaired (review rows C1
  to C5). A window is numbered and takes ``CTRL`` and ``EXPERIMENT`` at its first accepted beat, and
  ``CMD_WIN_START`` reaches the banks the cycle after it, so the procedure between experiments
  closes the faces of the experiment's own first and last windows however long software takes.
  The stream readies are gated with the ``rst_n`` pin, and ``cor_valid``, ``BVALID`` and ``RVALID``
  take their reset pins, so no port takes a transfer while the logic behind it is in reset;
  ``rst_n`` now takes 40% of the period outside. ``RECORDS`` and ``IGNORED`` count to 8,192. The
  top repairs setup and hold once, after every clock delay is in place, and the hand-off set holds
  every script of the ECO rounds. Each level's 833 MHz frozen table is the base's netlist when its
  round changes no cell.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Windows
     - Within 2,500 cycles
     - Worst (cycles)
     - Mean (cycles)
   * - ``ends``, first 1,000
     - 994 (release 1.1: 703)
     - 12,417
     - 1,395
   * - ``far``, first 1,000
     - 995 (release 1.1: 703)
     - 28,668
     - 1,363
   * - joined by the extension (306 and 72)
     - 0
     - 189,417 and 153,795
     - 51,807 and 79,493
   * - stress (8 windows)
     - 0
     - 72,858
     -

No window ends at the round limit any more, and every window of the two sets that needs five rounds
or fewer meets 2,500 cycles. The joined windows need 24 to 62 rounds, because a decoder cluster that stopped at the cut
must be grown across the plane to its partner, and the grow phase dominates them
(``runs/throughput_2_0.rst``). Release 2.1's frontier rounds are the next step.

Verdicts
~~~~~~~~

The third clean run of ``make signoff``, at ``077a2fb`` with ``2e9b989``
(``runs/clean_run_2_0_third.rst``), built every level from an empty build folder on the repaired
RTL and flow. Both partitions gave SIGNOFF PASS at both clocks. The top routed, but its hold stage
after routing left 558 router violations on the nets it rerouted. The top was then resumed in the
same build with four flow changes that touch only the top (``04f8a34`` to ``aa44518``,
``runs/top_2_0_resumed.rst``) and judged at ``d19d52c``: SIGNOFF OPEN at both clocks on the
throughput goal alone. Release 2.0 is therefore not signed off and not tagged.

.. list-table:: Third clean run
   :header-rows: 1

   * - Level
     - 800 MHz
     - 833 MHz
   * - ``wsu_bank``
     - SIGNOFF PASS, +32.1 ps setup, +7.5 ps hold
     - SIGNOFF PASS, +19.6 ps setup, no cell changed by the round
   * - ``wsu_ingress``
     - SIGNOFF PASS, +33.8 ps setup, +0.1 ps hold, port skew 46.6 ps
     - SIGNOFF PASS, +21.3 ps setup, no cell changed by the round
   * - ``wsu_top``, resumed
     - SIGNOFF OPEN on the throughput goal alone, 27 passed: +23.8 ps setup, +4.5 ps hold, port
       skew 30.0 ps, clock slew 50.9 ps at TT
     - SIGNOFF OPEN on the throughput goal alone, 28 passed: +17.1 ps setup, frozen check passed
       on the round's layout (15 threshold-voltage swaps)

The build before the repairs (``runs/release_2_0.rst``, every level from an empty build folder at
``3339816``, judged by a resumed ``make signoff`` at ``93d4d51``) gave these verdicts.

.. list-table:: Build before the repairs
   :header-rows: 1

   * - Level
     - 800 MHz
     - 833 MHz
   * - ``wsu_bank``
     - SIGNOFF PASS, +32.1 ps setup, +7.5 ps hold
     - SIGNOFF PASS, +19.6 ps setup, no cell changed by the round
   * - ``wsu_ingress``
     - SIGNOFF PASS, +14.1 ps setup, +7.0 ps hold
     - SIGNOFF PASS, +16.6 ps setup, no cell changed by the round
   * - ``wsu_top``
     - SIGNOFF FAIL: hold -7.9 ps on six ``cfg_clk`` scan inputs, port skew 104.3 ps against 62.5;
       setup +46.7 ps, every other check passed
     - SIGNOFF FAIL: the same two items and the frozen check (an error, since the round changed no
       cell); setup +21.7 ps

What stays open
~~~~~~~~~~~~~~~

- The throughput goal keeps the top OPEN at both clocks; every other check of both top runs passed.
- ``make physical-checks`` fails at both revisions on port skew across levels alone: the ingress's
  stream port registers come 72.3 ps ahead of the mean of every level's ``clk`` registers at SS,
  against 62.5 ps. Flat timing passes (+23.8 and +17.1 ps setup, +0.1 ps hold).
- No single clean run at one commit has built and judged every level with the top's present flow:
  the top was finished by resuming the third clean run's build (``runs/top_2_0_resumed.rst``).
- The ingress's base round stops once at DRT-1231 on a scan-enable pin that it does not touch in
  every run, and finishes after rerouting that net. The ingress's hold at FF is +0.1 ps.
- ``make throughput`` and the top's throughput goal fail on the joined windows, and
  ``make reset-mutants`` catches 3 of 8 gates, the survivors argued masked.
- The twelve bench runs take about 100 s against 40 on the earlier machine and 57.7 s on the
  present one.
- Release 1.x's other limits stand, apart from those that release 2.0 removes: the time faces, the
  scan chain balance, the correction handshake path, the hold buffers of the top's flow and the
  unused partition ports.


Release 1.1
-----------

Release 1.1 measures the throughput requirement on a workload derived from noise. Release 1.0 missed
it by a factor of 35 on a workload that was set by assumption: the two sides were drawn independently,
every decoder root was odd with probability one half, and windows needed 10 to 52 grow rounds. Below
threshold an error chain that crosses the cut leaves an odd cluster on each side of it, close
together, so that workload was far from what a seam sees. The RTL, the flow scripts, the constraints,
the layouts and everything that the flow or sign-off's layout checks read are release 1.0's. The
release is tagged ``v1.1``.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

- **Design-density workload.** ``model/seam_noise.py`` draws each window from circuit-level noise of
  the rotated surface code's memory circuit, with the bulk detector's stencil read from its detector
  error model (stim 1.16.0), p fitted to 1.0% flagged, and two union-find window decoders with
  half-edge growth that write the records. Two sets of 1,000 windows, one with code boundaries at the
  cut's ends and one without, are committed in ``tests/cases/throughput/`` with their parameters,
  seeds and figures, which were committed before any cycle count (specification, "Design-density
  workload").
- **Measurement.** ``make throughput`` plays all 2,000 windows on the RTL and is part of ``make
  signoff``. The bench's ``workload`` run plays the 16 slowest windows, each after its predecessor in
  its set, and prints ``window_cycles``. Release 1.0's run is now ``stress`` and prints
  ``stress_window_cycles``, which sign-off records without a bound. Power and IR drop still take
  their activity from the stress run.
- **Review.** The design review table has rows W1 to W5 for the new workload.
- **Locked limits.** The top records ``bench_stress_window_cycles`` beside the throughput goal.

Verdicts
~~~~~~~~

The RTL and every input of the flow are release 1.0's. Every level was built again from an empty
folder and judged at both revisions with the release 1.1 bench, and every own check was run
(``runs/release_1_1.rst``). The release bars (``--release``) were applied after the tag, on the same
build at commit ``dfbfd12``: both partitions pass at both revisions, and the top fails at both on the
throughput goal alone, as in release 1.0, with every figure equal to release 1.0's.

.. list-table::
   :header-rows: 1

   * - Level
     - 800 MHz
     - 833 MHz
     - Source
   * - ``wsu_bank``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - release 1.1 runs, every figure equal to release 1.0's
   * - ``wsu_ingress``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - release 1.1 runs, every figure equal to release 1.0's
   * - ``wsu_top``
     - SIGNOFF OPEN (goals)
     - SIGNOFF OPEN (goals)
     - release 1.1 runs: 27 and 28 checks pass, the throughput goal fails at 166,389 cycles, every
       other figure equal to release 1.0's

The release is therefore not signed off as a whole, as release 1.0 was not, and for the same
requirement.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Workload
     - Windows
     - Worst (cycles)
     - Mean (cycles)
     - Windows over 2,500
   * - design density, set ``ends``
     - 1,000
     - 166,389
     - 18,940
     - 297 (150 at the round limit)
   * - design density, set ``far``
     - 1,000
     - 166,076
     - 21,444
     - 297 (198 at the round limit)
   * - stress (8 windows of at most 30 rounds)
     - 8
     - 87,470
     - 67,357
     - 8

Every window of the two sets that needs five rounds or fewer meets 2,500 cycles, and most windows
need one or two. The slow
windows hold an odd seam cluster with no partner and no boundary within reach, most often a lone
flagged cut detector in round 0 or 63, which as specified gets no boundary bit (review table, W1).
On the reference model, a left decoder that also grew a cut detector's time-face edges would leave 1
and 8 windows of 1,000 at the round limit instead of 150 and 198. The best scheme measured on the
model for these sets, frontier rounds, still leaves about a quarter of the windows over 2,500
(``doc/model.rst``, "Design-density workload"). Both the growth scheme and the time faces of the cut
plane need the customer's decision.

What stays open
~~~~~~~~~~~~~~~

- The throughput goal, as above, keeps ``wsu_top`` from passing, so the release is not signed off
  as a whole.
- The twelve bench runs take about 80 seconds together against the 40 that sign-off asks for,
  because the workload's 16 windows take about 150,000 cycles each. Those windows alone take
  2.4 million cycles, about 33 s at the fastest rate measured, so the limit cannot be met until the
  throughput is (``runs/bench_time.rst``).
- Every known limit of release 1.0 below stays as it was, apart from the throughput figures.

Release 1.0
-----------

Release 1.0 of the seam-window stitching unit is the 800 MHz base and its 833 MHz timing ECO, as the
clean run of ``make signoff`` built and judged them from an empty build folder on commit ``2e6c1ab``
(``runs/clean_run.rst``). The release is tagged ``v1.0``, and the README names its commit. The
commits between ``2e6c1ab`` and the tag change documents, run records, the generators of the records'
tables and two make targets for them, and no file that the flow or sign-off reads. Both revisions have
the same RTL, outline, pins, macros, supply grid, clock tree and wires, and differ only in the
threshold-voltage flavor of 12 cells.

Sign-off
~~~~~~~~

Each level was judged at both revisions in the clean run, and again with ``signoff run --release``,
which applies the release bars and lets no item stay open.

.. list-table::
   :header-rows: 1

   * - Level
     - 800 MHz
     - 800 MHz, release bars
     - 833 MHz
     - 833 MHz, release bars
   * - ``wsu_bank``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``wsu_ingress``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``wsu_top``
     - SIGNOFF OPEN (goals)
     - SIGNOFF FAIL (goals)
     - SIGNOFF OPEN (goals)
     - SIGNOFF FAIL (goals)

The release runs in detail:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Die area, um2 (outline goal)
     - IR drop
     - Power (mW)
     - Mutants caught, all and control
     - Wall time
   * - wsu_bank
     - SIGNOFF PASS
     - 28 passed
     - +32.5
     - +7.3
     - 8,946.8 (pass)
     - 0.34%
     - 22.2
     - 86.7%, 95.0%
     - 42 min, ending 09:28
   * - wsu_ingress
     - SIGNOFF PASS
     - 28 passed
     - +15.1
     - +8.4
     - 10,122.5 (pass)
     - 0.30%
     - 22.1
     - 96.7%, 90.0%
     - 33 min, ending 09:19
   * - wsu_top
     - SIGNOFF FAIL
     - 28 passed; failed: goals
     - +48.5
     - +5.2
     - 66,815.1 (pass)
     - 1.51%
     - 114.6
     - 96.7%, 100.0%
     - 72 min, ending 10:48
   * - wsu_bank-eco833
     - SIGNOFF PASS
     - 29 passed
     - +20.0
     - +7.3
     - 8,946.8 (pass)
     - 0.35%
     - 22.7
     - 86.7%, 95.0%
     - 42 min, ending 09:28
   * - wsu_ingress-eco833
     - SIGNOFF PASS
     - 29 passed
     - +15.5
     - +8.0
     - 10,122.5 (pass)
     - 0.32%
     - 22.5
     - 96.7%, 90.0%
     - 33 min, ending 09:18
   * - wsu_top-eco833
     - SIGNOFF FAIL
     - 29 passed; failed: goals
     - +33.4
     - +5.2
     - 66,815.1 (pass)
     - 1.55%
     - 116.9
     - 96.7%, 100.0%
     - 73 min, ending 10:49

The partitions are signed off at both revisions. The unit as a whole is not. The open throughput
goal keeps ``wsu_top`` from passing at either revision, and it is the only item that fails: the worst
workload window takes 87,470 cycles against 2,500. The workload needs 10 to 52 grow rounds a window
where the plan assumed about four, and no schedule of half-edge rounds on single-port SRAMs of four
vertices a word can reach 2,500 cycles (the floor is 3,976). The growth step or the memories need the
customer's decision, and a new scheme is a new revision of the unit (specification, "Next
revision"). Every other check of the top passes at both revisions, the outline goal among them.

Hand-off set
~~~~~~~~~~~~

``make handoff`` wrote 65 files (885 MB) into ``build/handoff/`` of the clean run, one folder a level
and revision:

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``wsu_bank``, ``wsu_ingress``, ``wsu_top``
     - the 800 MHz base: ``LEVEL.odb`` (routed database), ``LEVEL.gds``, ``LEVEL.lef`` (abstract),
       ``LEVEL_slow.lib``, ``LEVEL_fast.lib`` and ``LEVEL_typical.lib`` (SS, FF, TT), ``LEVEL.v``
       (routed netlist), ``LEVEL.spef``, ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``
   * - ``wsu_bank-eco833``, ``wsu_ingress-eco833``, ``wsu_top-eco833``
     - the same files of the 833 MHz revision
   * - ``eco``
     - ``eco_repair.tcl`` and ``eco_hold.tcl`` (the base's round), ``eco_vt_swap.tcl`` (the 833 MHz
       round and the ingress's swaps in the base's), the scripts that they source
       (``eco_common.tcl``, ``eco_snapshot.tcl``, ``eco_port_clock.tcl`` and ``eco_route.tcl``), the
       top's global-route hook that ``eco_snapshot.tcl`` sources (``wsu_top_route.tcl``, with
       ``global_route_prepare.tcl``), and ``eco/833/constraints.patch``
   * - ``SHA256SUMS``
     - a checksum of every other file

The integration notes give the ECO rounds with the setup and hold before and after, TNS and the
sign-off figures of every round, and name the database each figure comes from. The set does not
contain:

- a second SPEF per revision, because sign-off reads one set of RC rules for the slow and the fast
  corner, so one SPEF serves both;
- the SRAM macros' LEF, Liberty and GDS, which come from the platform;
- a transistor-level or LVS netlist, because the kit has no LVS deck (sign-off traces the GDS's
  metal to the cells' pins instead);
- timing views with OCV, because ``write_timing_model`` leaves the derates out (see the limits below);
- a flat netlist or flat SPEF of the unit: each partition's SPEF applies under its instance names.

``make handoff-readback`` read every folder back in fresh OpenROAD and OpenSTA sessions
(``runs/handoff_readback.rst``): each abstract over the platform's technology and cell LEFs, each
netlist linked against the platform Liberty (and, for the top, the partitions' views) with its SPEF
and each mode's SDC, and each Liberty view alone. It passed with no error. The one warning, 120 times
a folder, comes from the platform's cell Liberty and not from a hand-off file::

   Warning 1212: /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz line 13156, timing group from output port.

The OpenROAD sessions printed only ``[INFO ODB-0394]`` notes on the site that each cell LEF declares
again. Paths between registers read back as sign-off gives them, and port paths within 5.7 ps,
because a hand-off SDC references each port budget to one register for both corners where sign-off
picks one a corner. The Liberty views give ``VDD`` and ``VSS`` as plain input pins, and OpenSTA's
``report_lib_cell`` crashes on the views' clock-tree-path arcs, so a chip flow should not call it on
them.

Changes since RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

RTL freeze was declared at ``a4c8872``, and no commit since has changed ``rtl/``. The changes are in
the implementation, the checks and the documents:

- **Floorplan and grid.** The ingress was reshaped to 97.632 by 103.68 um and the column channels
  widened to 9.504 um, so that the spine starts at the centre line and the top routes without
  overflow. The supply grid was made denser and is fed from bumps, which brought the top's static
  drop from 5.14% to 1.51%.
- **Clock trees.** Each SRAM has a clock leaf of its own, wide leaves are split, and delay buffers
  hold clock-gate branches and partition pins near the top's mean arrival, so that port skew across
  the levels stays within 5% of the period.
- **ECO rounds.** The ingress and the top of the base are closed by scripted rounds on their routed
  databases. The 833 MHz revision swaps threshold-voltage flavors only, with 30 ps more setup and
  10 ps more hold margin on paths that start or end at a partition, because the partitions' views
  carry no OCV.
- **Views and flat timing.** Each timing view is written one corner a session, and flat timing and
  port skew run one OpenSTA session a corner, after several corners in one session were found to give
  the fast corner slow delays and to leave SPEF annotation incomplete.
- **Testbench.** Checks of the update rate, a window resolved behind a held drain, the scan rate and a
  reset while a window waits in its drain were added. The testbench is not part of the unit.
- **Hand-off and checks.** The set carries both revisions, an SDC for each mode and the ECO scripts,
  and is read back by ``make handoff-readback``. Find-hop on the routed bank netlist, reset mutants,
  the top's cells by kind and its unused partition ports were added to the own checks.

Known limits
~~~~~~~~~~~~

- **Throughput** (above), and the load phase at about 930 cycles against 450.
- **Timing views without OCV.** A view's arcs read up to 5% of the unit's internal clock latency and
  port path better than flat timing, at least 28 ps at SS and 14 ps at FF. The chip should keep that
  margin on the unit's ports or time them flat (integration notes, "Timing views"). Flat timing of
  all levels passes at both revisions: setup +25.5 ps and +11.0 ps, hold +5.2 ps.
- **SRAM views** exist at the typical corner only and are derated by 10%, so every path through an
  SRAM is an estimate.
- **Scan balance.** The top's ``clk`` chain of 3,675 flops sets the shift time, 36.76 us a pattern at
  100 MHz.
- **Correction handshake.** The worst setup path at both revisions enters at ``cor_ready``, with
  +25.5 ps and +11.0 ps in flat timing.
- **Hold buffers.** About 2,339 of the top's 3,211 hold buffers are beyond need by an estimate from
  slack and delay, and none was removed.
- **Unused partition ports.** 83 pins left open or tied, with 76 partition cells behind them.
- **Bank ports** reach 20.7 um from the centre line against 15 um in the plan, and the ingress is a
  third over its cell estimate.
- **Verification.** Nine mutant survivors of sign-off's draws and three reset mutants survive, each
  listed with its reason in the README. The protocol models leave out peel chains, grow traffic, the
  ingress and more than one round.

Rebuilding and judging
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds every level of both revisions from the committed files, runs the six
sign-off runs and the own checks, and writes and reads back the hand-off set. On this machine (15
cores, 48 GB) the clean run took 3 h 15 min with ``make -j5 signoff SIGNOFF_JOBS=3
SIGNOFF_JOBS_wsu_top=7 SIGNOFF_RECORD=1``. The target exits non-zero while anything is not signed
off, and its last line lists what: ``reset-mutants wsu_top wsu_top-eco833``. The release bars are
applied with ``signoff run signoff/LEVEL.toml [-D variant=eco833] --release``, which took 33 to 73
minutes a run beside the build.
