Seixal-WSU integration notes
============================

These notes are for the team that places ``wsu_top`` on the decoder die. The ports and registers
are specified in "Seixal-WSU interface", and the clocks, resets, floorplan and grid in
"Seixal-WSU specification". They describe release 2.0, which adds edges across the time faces of
each window, registers that close those faces in the first and last windows of an experiment, a
registered correction handshake and 19 scan chains. Figures marked as release 1.1's hold for that
release, and release 2.0's figures come from its own run records ("Status" below).

Hand-off set
------------

``make handoff`` writes one folder a level and revision under ``build/handoff/``. The chip takes
``wsu_top`` for the 800 MHz base or ``wsu_top-eco833`` for the 833 MHz revision. The two have the
same outline, pins, macros, grid and clock tree, and differ only in the threshold-voltage flavor of
a few cells (12 in release 1.1, 4 in the ingress and 8 in the top).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``wsu_top.odb``
     - routed OpenROAD database, from which the ECO rounds start
   * - ``wsu_top.gds``
     - layout, with the partitions' layouts merged in
   * - ``wsu_top.lef``
     - abstract, pins and obstructions
   * - ``wsu_top_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing views at SS, FF and TT, written one corner a session
   * - ``wsu_top.v``
     - netlist, which instantiates ``wsu_bank`` four times and ``wsu_ingress`` once
   * - ``wsu_top.spef``
     - parasitics of the top's own nets, for every corner, since one set of RC rules serves them all
   * - ``wsu_top.func.sdc``, ``wsu_top.shift.sdc``
     - constraints of each mode, written by OpenSTA from the routed database, with the port budgets
       given against register clock pins (``-reference_pin``)

The partitions' folders hold the same files under their own names. ``eco/`` holds the ECO rounds'
scripts with every script that they source or run after them (``eco_repair.tcl``, ``eco_hold.tcl``,
``eco_vt_swap.tcl``, ``eco_common.tcl``, ``eco_snapshot.tcl``, ``eco_port_clock.tcl``,
``eco_route.tcl``, and the top's global-route hook ``wsu_top_route.tcl`` with
``global_route_prepare.tcl``, which it sources) and ``eco/833/constraints.patch``. The rounds read
the hook through the flow's ``PRE_GLOBAL_ROUTE_TCL``: on the routed top it removes every signal
net's wires, so that the round's detailed route starts from the guides, and keeps the nets into the
four scan-out port buffers out of timing repair, and ``SHA256SUMS`` lists every file of the set. The SRAM
macros' LEF and Liberty come from the platform.

A flat netlist or flat parasitics need the partitions' folders too: each copy of a partition takes
its level's SPEF under its instance name (``u_bank0`` to ``u_bank3``, ``u_ingress``), as
``make physical-flat-timing`` does.

ECO rounds
----------

The rounds run as scripts on the routed databases (``flow/eco.mk``, ``flow/eco833.mk`` and
``flow/scripts/eco_*.tcl``, with the 833 MHz constraints as ``eco/833/constraints.patch``). Each
round's own session times the database it starts from and the one it writes, at SS for setup and at
FF for hold, and sign-off then judges the written database. Databases are named by their flow
variant under the level's results: ``base`` is the routed database, ``eco`` the base's round and
``eco833`` the 833 MHz round.

The table is written by ``make eco-rounds`` from the rounds' logs and the sign-off reports of a
build. A round's "after" figures come from its last step: the hold pass after the reroute, where it
ran, and the threshold-voltage swaps, which the ingress's and the top's base rounds end with; its
changed cells sum all its steps. Release 2.0's rows come from the third clean run with the top
resumed (``runs/clean_run_2_0_third.rst``, ``runs/top_2_0_resumed.rst``), at ``d19d52c``. The bank's
base needed no round, with sign-off figures of +32.1 ps setup and +7.5 ps hold on
``base/6_final.odb``. The top's base round started 21.0 ps short of setup at SS, from its hold stage
after routing, and the 833 MHz round's "before" is the base's database timed at 1.2 ns.

.. list-table:: ECO rounds, release 2.0
   :header-rows: 1

   * - Level and round
     - Database
     - Cells changed
     - Setup at SS, before and after (ps)
     - Hold at FF, before and after (ps)
     - TNS after (ps)
     - Sign-off: verdict, setup at SS, hold at FF (ps)
   * - ``wsu_ingress``, base
     - ``base/6_final.odb`` to ``eco/6_final.odb``
     - 0.43%
     - +6.0, +32.0
     - +7.6, +0.1
     - 0
     - PASS, +33.8, +0.1
   * - ``wsu_top``, base
     - ``base/6_final.odb`` to ``eco/6_final.odb``
     - 0.59%
     - -21.0, +23.8
     - +3.5, +4.5
     - 0
     - OPEN, +23.8, +4.5
   * - ``wsu_bank``, 833 MHz
     - ``base/6_final.odb`` to ``eco833/6_final.odb``
     - 0.00%
     - +19.5, +19.5
     - +7.5, +7.5
     - 0
     - PASS, +19.6, +7.5
   * - ``wsu_ingress``, 833 MHz
     - ``eco/6_final.odb`` to ``eco833/6_final.odb``
     - 0.00%
     - +19.5, +19.5
     - +0.1, +0.1
     - 0
     - PASS, +21.3, +0.1
   * - ``wsu_top``, 833 MHz
     - ``eco/6_final.odb`` to ``eco833/6_final.odb``
     - 0.07%
     - -26.2, +17.1
     - +4.5, +4.5
     - 0
     - OPEN, +17.1, +4.5

Release 1.0 and 1.1 share the rows below, from the clean run of ``2e6c1ab`` (``runs/clean_run.rst``).
In that run no round had a failing endpoint before or after it, so TNS is 0 throughout, and the
bank's base needed no round, with sign-off figures of +32.5 ps setup and +7.3 ps hold on
``base/6_final.odb``.

.. list-table:: ECO rounds, release 1.0 and 1.1
   :header-rows: 1

   * - Level and round
     - Database
     - Cells changed
     - Setup at SS, before and after (ps)
     - Hold at FF, before and after (ps)
     - TNS after (ps)
     - Sign-off: verdict, setup at SS, hold at FF (ps)
   * - ``wsu_ingress``, base
     - ``base/6_final.odb`` to ``eco/6_final.odb``
     - 0.01%
     - +0.7, +16.7
     - +8.4, +8.4
     - 0
     - PASS, +15.1, +8.4
   * - ``wsu_top``, base
     - ``base/6_final.odb`` to ``eco/6_final.odb``
     - 1.85%
     - +15.9, +49.6
     - +2.9, +5.2
     - 0
     - OPEN, +48.5, +5.2
   * - ``wsu_bank``, 833 MHz
     - ``base/6_final.odb`` to ``eco833/6_final.odb``
     - 0.00%
     - +21.5, +21.5
     - +7.3, +7.3
     - 0
     - PASS, +20.0, +7.3
   * - ``wsu_ingress``, 833 MHz
     - ``eco/6_final.odb`` to ``eco833/6_final.odb``
     - 0.02%
     - +4.2, +17.1
     - +8.4, +8.4
     - 0
     - PASS, +15.5, +8.0
   * - ``wsu_top``, 833 MHz
     - ``eco/6_final.odb`` to ``eco833/6_final.odb``
     - 0.04%
     - +1.3, +33.4
     - +5.2, +5.2
     - 0
     - OPEN, +33.4, +5.2

The 833 MHz rounds start from the base's databases and change no cell's place, wire or clock
net. The base's figures are at 1.25 ns and the 833 MHz figures at 1.2 ns.

Outline, pins and layers
------------------------

- The outline is 303.264 x 220.32 um. Signals use M1 to M7, and M8 and M9 carry only the supply
  mesh.
- The left decoder stream enters on the west edge and the right one on the east edge, both on M6.
  Corrections, clocks, resets and scan leave on the south edge on M5, and AXI4-Lite on the south
  edge on M7, under the west half of the ingress.
- VDD and VSS are reached through the M9 straps (1.6 um wide, a VDD and VSS pair every 21.6 um).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period (ns)
     - Mean arrival at the registers on port paths, SS / FF (ps), release 1.1
     - Note
   * - ``clk``
     - 1.25 (1.20 after the ECO), 10 in shift
     - 564.9 / 283.2
     - the unit's own tree, the partitions included
   * - ``cfg_clk``
     - 2.5 (2.4), 10 in shift
     - 587.0 / 304.8
     - ``clk`` divided by two outside the unit, rising with every other ``clk`` rising edge

Both clocks are timed from their ports with no source latency, as one synchronous family with 35 ps
of setup and 10 ps of hold uncertainty. The chip must therefore bring ``cfg_clk`` to its port in
phase with ``clk`` at its own port, and any skew between the two ports comes out of that
uncertainty. In shift mode both ports carry the same 100 MHz shift clock.

``rst_n`` and ``cfg_rst_n`` are synchronous and active low, and each is registered twice in its own
domain inside the unit. The port handshakes take the pins themselves: ``lft_ready`` and
``rgt_ready`` are gated with ``rst_n`` on their way to the ports, so both are 0 at every edge that
samples ``rst_n`` low, and ``cor_valid``, ``BVALID`` and ``RVALID`` are 0 from the second edge of
their reset. ``rst_n`` must be held for at least 16 ``clk`` cycles and ``cfg_rst_n`` for at
least 8 ``cfg_clk`` cycles. What each does alone is given in the specification, "Clocks and resets".

Registers
---------

The unit leaves reset with ``CTRL.ENABLE`` at 1, ``MAX_ROUNDS`` at 96 and both time faces of every
window open, which suits every window of an experiment but its first and last. Those two have no
window beside them in time on one side, so the chip closes their outer faces by window number:

1. Write ``CTRL.ENABLE`` = 0 between experiments. No further window opens, and the window count
   is cleared.
2. Write ``EXPERIMENT.LENGTH`` with the number of windows, or leave it at 0 until the length is
   known, and then ``CTRL`` with ``CLOSE_FIRST`` = 1 and ``ENABLE`` = 1. The first window to take a
   beat is window 1, whose lower face is closed.
3. ``LENGTH`` can still be written during the experiment. A window is numbered and takes the
   registers at its first accepted beat, so a write applies from the next window to take a beat.
   A write whose address and data are both taken at least 2 ``clk`` cycles before that beat
   applies to that window, and one taken later applies to the next.

A window that the unit opened before step 1 has taken no beat yet, and it takes the values of
step 2 at its first beat, however long the procedure lasts. The procedure must therefore end before
the decoders send the experiment's first beat.

``WINDOW`` reads the number of the window that took the latest first beat (0 while ``ENABLE`` is 0)
and ``STATUS[3:2]`` its faces, so software can confirm where a face closed. A COMMAND clear leaves both as they are.

With a face closed, a lone odd cluster at that face has to grow to the far face, up to 128 rounds,
and the reset ``MAX_ROUNDS`` of 96 then ends the window with the round-limit error
(``ERRORS[1]``). ``MAX_ROUNDS`` is sampled for each window, so the chip can raise it before the
first and the last window and lower it again after, at the cost of those windows' cycles.

An ``rst_n`` in the middle of an experiment clears the count, so the next window is window 1 again
and, with ``CLOSE_FIRST`` = 1, has its lower face closed. The chip should start the experiment anew
after such a reset. A ``cfg_rst_n`` keeps the count but returns ``CLOSE_FIRST`` and ``LENGTH`` to 0
and ``MAX_ROUNDS`` to 96, so they must be written again.

Port budgets
------------

The unit's constraints leave the share below to the chip, outside the unit, counted from the mean
arrival of the port's clock at the unit's registers. A chip register that launches into the unit, or
captures from it, should therefore be clocked near that arrival. Every input is assumed driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF. Minimum delays outside are 0, so hold at a
port is met by the unit for a chip register clocked at the mean arrival. The hand-off SDCs give
each budget against the clock pin of the register nearest that arrival (``-reference_pin``), chosen
with the routed parasitics at SS and FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, inputs and outputs
   * - ``lft_``, ``rgt_``
     - ``clk``
     - 40% (500 ps, 480 ps at 833 MHz)
   * - ``cor_``
     - ``clk``
     - 50% (625 ps, 600 ps)
   * - ``s_axil_``
     - ``cfg_clk``
     - 50% (1.25 ns, 1.2 ns)
   * - ``rst_n``
     - ``clk``
     - 40%, because it also gates ``lft_ready`` and ``rgt_ready``, which leaves that path 20% of the
       period inside the unit
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - ``clk``
     - 50%
   * - ``cfg_rst_n``, ``scan_in[18]``, ``scan_out[18]``
     - ``cfg_clk``
     - 50%
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 0, so that their trees inside get the whole period
   * - every port, shift mode
     - 10 ns shift clock
     - 40%

Correction stream
-----------------

The ``cor_*`` ports are driven by a two-entry skid buffer in the top. ``cor_valid``, ``cor_data``
and ``cor_last`` are register outputs, and ``cor_ready`` ends at the buffer's flops and the
sequencer's count of drains in progress (``STATUS.DRAINING``), so the ingress's drain sees a
registered ready. A beat leaves one ``clk`` cycle later than in release 1.1,
and that cycle counts in the unit's throughput figure. While ``cor_ready`` is high a beat leaves
every cycle, so a window's 128 beats still take 128 cycles. The chip may drop ``cor_ready`` in any
cycle, and the beats already sent, at most two, wait in the buffer. The budget of the ``cor_``
ports is unchanged. In release 1.1 the worst setup path of both revisions ran from ``cor_ready``
into the ingress's drain registers, and in release 2.0 that port drives one register stage.

Timing views
------------

The Liberty views are written by ``write_timing_model``, which leaves out the 5% OCV derates
(specification, "Partition timing views"). An arc of a view therefore reads up to 5% of the unit's
internal clock latency and port path better than flat timing does, which was at least 28 ps at SS and
14 ps at FF from the clock latency alone in release 1.1. The chip should either keep that margin on the unit's ports or
time them flat from the hand-off netlists and SPEF files. The SRAM views exist at the typical corner
only and are derated by 10%, so paths through an SRAM are estimates at every corner.

Scan
----

There are 19 chains, ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_en`` and ``test_mode``
at 1. No chain crosses clocks. Each SDFH scan flop gives only its inverted output, so some chains
invert the data they shift. The flops of each partition and of the top's ``clk`` domain are shared
evenly over their chains, so that the longest chain is about 1,300 flops, against 3,675 in release
1.1.

The longest chain sets the shift time. The shift mode's clocks run at 100 MHz (10 ns), and with L
flops in the longest chain a pattern takes L shift cycles, while the previous pattern's response
shifts out, and one capture cycle. N patterns therefore take (N + 1) L + N cycles.

The flop counts and inversions below are filled in from ``make scan-shift`` on the routed netlists
of release 2.0, which flushes every chain and reports the same for the 833 MHz revision.

.. list-table:: Scan chains, release 2.0 (to be filled from the run)
   :header-rows: 1

   * - Chains
     - Where
     - Flops each
     - Inverting
   * - 0 to 11
     - three a bank, ``u_bank0`` to ``u_bank3`` in order
     - to be filled from the run
     - to be filled from the run
   * - 12 to 14
     - ``u_ingress``
     - to be filled from the run
     - to be filled from the run
   * - 15 to 17
     - the top's ``clk`` registers
     - to be filled from the run
     - to be filled from the run
   * - 18
     - the top's ``cfg_clk`` registers
     - to be filled from the run
     - to be filled from the run

Power
-----

- In release 1.1 the unit drew 114.6 mW at 800 MHz and 116.9 mW at 833 MHz at the typical corner,
  with the bench's stress run (release 1.0's sustained workload) as activity, partitions included.
- Static IR drop was analysed with 16 um VDD and VSS bumps in rows 43.2 um apart, each on every other
  M9 strap of its rail. In release 1.1 the top's own drop was 1.51% and the worst partition's 0.34%,
  against 2.2% and 0.7%. Bumps placed differently need a new analysis, since the drop depends on
  where they stand.

Status
------

- In release 1.1 a 4,096-vertex seam window at the design defect density, drawn from
  circuit-level noise, took up to 166,389 cycles against 2,500 in the requirement. 703 of the 1,000
  windows of each set met it, and so did every window of the two sets that needed five rounds or
  fewer. The slow
  windows held an odd seam cluster with no partner and no boundary within reach, most often a lone
  cut detector in round 0 or 63. Release 2.0 gives every vertex of those rounds an edge across the
  window's open time face, so such a cluster reaches a boundary in two rounds. Its throughput
  figures are in its run records.
- The half-edge growth scheme stays in release 2.0, and a new scheme is left to release 2.1 or
  later (specification, "Next revision").
- On the stress workload a window took up to 87,470 cycles in release 1.1, and the load phase about
  930 cycles against its budget of 450. On the design-density workload the reference model puts the
  load at 167 cycles at most.
- In release 1.1 every other sign-off check passed at both revisions, and so did the project's own
  checks except ``make throughput`` and ``make reset-mutants`` (3 of 6 mutants caught), both listed.
