Third clean run of make signoff, release 2.0 with its repairs
=============================================================

We started the third clean run of release 2.0 at 02:46 UTC on 2026-12-27 on a machine of the
same kind as ``release_2_0_repairs.rst`` (15 cores, 47 GB), in a fresh clone of commit ``077a2fb``
with an empty build folder under ``/var/cache``::

   make -j8 signoff SIGNOFF_JOBS=3 SIGNOFF_JOBS_wsu_top=7 SIGNOFF_RECORD=1

It is the first clean run with all repairs of issue 30 (RTL, flow and hand-off) and with the 833 MHz
frozen table that follows each level's round (``1fc4d86`` for the top, ``077a2fb`` for the bank and
the ingress).

Timeline
--------

Times are the stage markers of the build folder, in UTC on 2026-12-27.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to global route
     - Detailed route
     - Final, ECO rounds and views
   * - ``wsu_bank``
     - 02:46 to 03:01
     - 03:01 to 03:43, killed; again 04:09 to 04:38 (10 threads)
     - views at 04:40, 833 MHz round and views at 04:43
   * - ``wsu_ingress``
     - 02:46 to 03:01
     - 03:01 to 03:44 (5 threads)
     - final at 04:07, ECO round 04:07 to 04:37, views at 04:38, 833 MHz views at 04:40
   * - ``wsu_top``
     - 04:41 to 04:45, clock tree stage failed at 04:52; again from 05:33 (``2e9b989``)
     - 05:40 to 05:57 (12 threads)
     - hold stage 05:57 to 06:47, failed; not run further

Two faults stopped the run on the way:

- **Memory.** At 03:43 the kernel killed the bank's detailed route (28.2 GB) while the ingress's
  detailed route (about 19 GB) was finishing, since the two together pass the machine's 47 GB. On
  this machine kind both partitions reach detailed routing within a minute of each other. We added a
  16 GB swap file to the machine (not part of the repository) and started the same ``make`` again at
  04:09. The bank's route then ran alone for most of its length and the ingress's ECO round beside
  it, and the swap file was never used. A clean run on a machine of this kind needs about 50 GB of
  memory and swap together.
- **The top's clock tree stage.** ``wsu_top_cts.tcl`` stopped with ``invalid command name "NULL"``.
  Its walk of the branch behind ``u_status.u_gate.u_icg``, which now clocks 14-bit ``RECORDS`` and
  ``IGNORED`` counts, reached a dummy load cell of the tree builder (``clkload63``, ``BUFx12`` with
  its output open) and followed the open output. ``2e9b989`` skips buffers without an output net. We
  pulled it into the run's clone and started ``make`` again at 05:33 for the top's chain, with
  ``-o`` for the four partition sign-off runs and the five own checks that the first ``make`` had
  finished, so that those ran once. The partitions' flow stages were up to date and did not run
  again.

Partitions
----------

The bank's final database is byte for byte the one of ``release_2_0_repairs.rst``, since its RTL and
flow are the same. The ingress's ECO round made the same changes as on the ingress of
``release_2_0_repairs.rst`` built at ``ec2b333`` with ``d43954c``: 52 port registers on ``clk`` more
than 15 ps behind the mean moved to 10 new leaves, 82 cells added, 2 removed and 14 resized (0.41%),
161 nets rerouted, one stop at DRT-1231 on ``u_bitmap.g_written[1].written[122]`` and no router
violation after it, then 5 delay cells in the hold pass. In the round's own timing, setup went from
+6.0 to +32.0 ps at SS and hold at FF from +7.6 to -15.9 and, after the hold pass, +0.1 ps. Both
833 MHz rounds swapped no cell, so ``make`` gave both the netlist table, and both frozen checks
passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Port skew (ps)
     - Clock slew at TT (ps)
     - IR drop
     - Power (mW)
     - Mutants caught, all and control
   * - ``wsu_bank``
     - SIGNOFF PASS, 27 passed
     - +32.1
     - +7.5
     - 10.6
     - 43.7
     - 0.31%
     - 22.3
     - 27 of 30, 18 of 20
   * - ``wsu_bank-eco833``
     - SIGNOFF PASS, 28 passed
     - +19.6
     - +7.5
     - 10.6
     - 43.7
     - 0.32%
     - 22.8
     - 27 of 30, 18 of 20
   * - ``wsu_ingress``
     - SIGNOFF PASS, 27 passed
     - +33.8
     - +0.1
     - 46.6
     - 26.4
     - 0.31%
     - 22.3
     - 29 of 30, 18 of 20
   * - ``wsu_ingress-eco833``
     - SIGNOFF PASS, 28 passed
     - +21.3
     - +0.1
     - 46.6
     - 26.4
     - 0.32%
     - 22.7
     - 29 of 30, 18 of 20

The ingress has 24,187 placed cells and 24,195 synthesized, the bank 24,046 and 22,107. The
ingress's hold at FF is +0.122 ps, so it passes with no margin: its round's hold pass works to 0 ps
at FF, and sign-off read the same figure.

The top
-------

The top's clock tree stage, with its single repair of setup and hold after every clock delay
(``eca3586``), placed the partitions' delay buffers (2 or 3 a bank, 4 for the ingress) and the
gated branches' delay buffers, and its repair then met hold at FF in the flow's placement estimate
(worst +0.16 ps after 3,135 endpoints had been short). Global routing ended without overflow
(392,083 um), and detailed routing at 05:57 with 351,154 um of wire and no router violation.

The hold stage after detailed routing read, in the flow's timing with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Top, flow timing
     - Before the hold stage
     - After it
   * - hold buffers
     - 3,644
     - 3,021 (896 removed, 300 cells added, 313 resized)
   * - setup at SS, func
     - +29.8 ps
     - **-77.9 ps on 20 endpoints**
   * - hold at FF, func
     - -17.7 ps on 13 endpoints
     - +3.9 ps
   * - hold at FF, shift
     - +2.8 ps
     - (not read)
   * - clock slew at TT
     - 82.8 ps, 41 of 4,060 pins over 56 ps
     - 82.2 ps, 41 pins (the base ECO round's leaf split is what mends them)
   * - router violations
     - 0
     - **558, all on nets or cells that the stage changed**

The stage rerouted 1,859 nets. Its detailed route stopped twice at DRT-1231 on pins that it had not
touched (``u_request_xbar.out_data[170]/SE``, then ``u_status.cycles[17]/D``), rerouted those nets
too, and the third route ran all 64 passes. It stood at 558 violations from its fifth pass (iteration 4) on::

   [INFO DRT-0199]   Number of violations = 558.
   WSU: 558 router violations after the ECO, 558 of them on nets or cells it changed
   Error: hold_recover.tcl, 147 hold recovery leaves 558 router violations on its own nets and cells

Of the 558, 286 are cut spacing (``Lef58CutSpacingTable``), most on V6, 176 shorts, 65 end-of-line
keep-outs, 20 metal spacing and 11 end-of-line spacing. The nets with most of them are the stream
data nets from the input buffers to the ingress's pins (``net440``, from ``input441`` to
``u_ingress/rgt_data[240]``, and ``net274``, ``net155``, ``net307``, each 40 to 44 violations), which
the stage rerouted after it removed their hold buffers; others are shorts with ``VDD`` on M3 beside
new hold buffers. Of the 538 markers that name a net, 306 lie on a net that reaches a partition's
pin, 86 on a net of a hold buffer and 146 on other nets. The setup miss at SS is read with those
nets' wires as the router left them.

The clean run at ``ddff210`` on the earlier machine ran the same stage on the top of the RTL before
the repairs (3,633 to 3,039 hold buffers) with no router violation. The same pattern, two DRT-1231
stops on untouched pins followed by violations that further passes did not clear, stopped the
ingress's base round in ``release_2_0_repairs.rst`` until its clock tree was changed; rerouting
every signal net once more did not clear it there (``e51b226``, reverted).

A run of the hold stage on the same routed top with a scratch change to
``flow/scripts/hold_recover.tcl``, which kept every hold buffer on a net that reaches a partition's
pin, tested whether those nets were the cause. It removed 835 hold buffers in place of 896, added
268 cells and rerouted 1,769 nets, stopped at the same two DRT-1231 pins, and ended with 416 router
violations on its own nets (389 markers: 161 shorts and 137 cut spacing, 118 of them on V6) and
setup -70.4 ps at SS on 17 endpoints, hold +4.2 ps at FF. Of the markers that name a net, 170 still
lie on nets that reach a partition's pin, which the stage's new and resized cells and the router's
rip-up touch as well. The change mends only part of it, so it was not committed.

A second scratch run of the stage removed no hold buffer at all and only repaired hold: it added 47
cells, resized 313 and rerouted 714 nets, stopped once at DRT-1231 on
``u_request_xbar.out_data[170]/SE``, and still ended with 267 router violations on its own nets
(261 markers: 194 cut spacing, 181 of them on V6, and 53 shorts), setup -14.1 ps at SS on 7
endpoints and hold +6.0 ps at FF. The incremental reroute of this top therefore fails however small
the change, and most of what it leaves is V6 cut spacing. That points at how the incremental route
places V6 cuts beside the fixed wires, not at the removal of hold buffers; it is the next thing to
find.

Item 4 of the repairs asked for the top's hold buffer count before and after the change. At the end
of the clock tree stage the scratch builds of ``release_2_0_repairs.rst`` gave 3,697 (old order)
and 3,079 (new order). After detailed routing this run has 3,644 with the new order, against 3,633
with the old order in the clean run at ``ddff210``, on the RTL before the repairs, so the two runs
differ in RTL as well as in order.

Not run
-------

The top was finished afterwards by resuming this build with four flow changes that touch only the
top (``runs/top_2_0_resumed.rst``). In this run itself, the top's final stage, its base and 833 MHz ECO rounds, its views, both top sign-off runs, the
hand-off set and the own checks that read the routed top (``scan-shift``, ``scan-shift-eco833``,
``check-floorplan-routed-top``, ``physical-checks``, ``physical-checks-eco833``, ``top-cells``,
``unused-ports``, ``handoff-readback``) did not run, because they all follow the top's hold stage.
The top's 833 MHz frozen check (issue 31's configuration) was therefore not run either; the same
mechanism judged both partitions' 833 MHz rounds, which swapped no cell, from the base's netlist,
and both passed.

Own checks that ran
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xcheck``
     - pass: no control output unknown in 401 cycles after reset
   * - ``make find-hop``, ``make find-hop-netlist``
     - pass: fastest hop 6 cycles for each of the 16 ordered pairs (80,895 hops), peak 4 steps a
       cycle in 1,874 cycles, 1.43 steps on average in cycles with a step
   * - ``make reset-mutants``
     - fail, as listed: 3 of 8 caught; ``live_map_gate``, ``seen_gate``, ``peel_map_gate``,
       ``lower_face_gate`` and ``upper_face_gate`` survive
   * - ``make throughput``
     - fail, as listed: 389 problems, worst 189,417 cycles (``ends``) and 153,795 (``far``), the
       same figures as on the release 2.0 RTL
