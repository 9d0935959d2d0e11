Seixal-WSU integration notes
============================

These notes are for the team that places ``wsu_top`` on the decoder die. The ports and registers
are specified in "Seixal-WSU interface", and the clocks, resets, floorplan and grid in
"Seixal-WSU specification". The unit is not signed off: its seam throughput misses the requirement
(see "Status" below), and every other check passes at both revisions.

Hand-off set
------------

``make handoff`` writes one folder a level and revision under ``build/handoff/``. The chip takes
``wsu_top`` for the 800 MHz base or ``wsu_top-eco833`` for the 833 MHz revision. The two have the
same outline, pins, macros, grid and clock tree, and differ only in the threshold-voltage flavor of
12 cells (4 in the ingress, 8 in the top).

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
scripts and ``eco/833/constraints.patch``, and ``SHA256SUMS`` lists every file of the set. The SRAM
macros' LEF and Liberty come from the platform.

A flat netlist or flat parasitics need the partitions' folders too: each copy of a partition takes
its level's SPEF under its instance name (``u_bank0`` to ``u_bank3``, ``u_ingress``), as
``make physical-flat-timing`` does.

ECO rounds
----------

The rounds run as scripts on the routed databases (``flow/eco.mk``, ``flow/eco833.mk`` and
``flow/scripts/eco_*.tcl``, with the 833 MHz constraints as ``eco/833/constraints.patch``). Each
round's own session times the database it starts from and the one it writes, at SS for setup and at
FF for hold, and sign-off then judges the written database. The table is written by
``make eco-rounds`` from the rounds' logs and the sign-off reports of the clean run of ``2e6c1ab``
(``runs/clean_run.rst``). Databases are named by their flow variant under the level's results:
``base`` is the routed database, ``eco`` the base's round and ``eco833`` the 833 MHz round. No round
had a failing endpoint before or after it, so TNS is 0 throughout. The bank's base needs no round,
and its sign-off figures are +32.5 ps setup and +7.3 ps hold on ``base/6_final.odb``.

.. list-table::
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
     - Mean arrival at the registers on port paths, SS / FF (ps)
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
domain inside the unit. ``rst_n`` must be held for at least 16 ``clk`` cycles and ``cfg_rst_n`` for at
least 8 ``cfg_clk`` cycles. What each does alone is given in the specification, "Clocks and resets".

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
   * - ``rst_n``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 50%
   * - ``cfg_rst_n``, ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - 50%
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 0, so that their trees inside get the whole period
   * - every port, shift mode
     - 10 ns shift clock
     - 40%

Timing views
------------

The Liberty views are written by ``write_timing_model``, which leaves out the 5% OCV derates
(specification, "Partition timing views"). An arc of a view therefore reads up to 5% of the unit's
internal clock latency and port path better than flat timing does, which is at least 28 ps at SS and
14 ps at FF from the clock latency alone. The chip should either keep that margin on the unit's ports or
time them flat from the hand-off netlists and SPEF files. The SRAM views exist at the typical corner
only and are derated by 10%, so paths through an SRAM are estimates at every corner.

Scan
----

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_en`` and ``test_mode``
at 1. Each SDFH scan flop gives only its inverted output, so some chains invert the data they
shift. The figures below come from ``make scan-shift``, which flushes every chain through the routed
netlists and reports the same for the 833 MHz revision.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Flops each
     - Inverting
   * - 0 to 11
     - three a bank, ``u_bank0`` to ``u_bank3`` in order
     - 1,203, 1,203 and 1,202
     - the first two of each bank
   * - 12, 13
     - ``u_ingress``
     - 1,955 and 1,954
     - 12
   * - 14
     - the top's ``clk`` registers
     - 3,675
     - yes
   * - 15
     - the top's ``cfg_clk`` registers
     - 69
     - yes

Chain 14 sets the shift time. The shift mode's clocks run at 100 MHz (10 ns), and a pattern takes
3,675 shift cycles, while the previous pattern's response shifts out, and one capture cycle. That is
3,676 cycles or 36.76 us a pattern, and (N + 1) x 3,675 + N cycles for N patterns, so 1,000 patterns
take 3.68 ms. With the top's registers spread over more chains (specification, "Next revision"),
the longest chain would be 1,303 flops and a pattern 13.04 us.

Power
-----

- The unit draws 114.6 mW at 800 MHz and 116.9 mW at 833 MHz at the typical corner, with the
  bench's stress run (release 1.0's sustained workload) as activity, partitions included.
- Static IR drop was analysed with 16 um VDD and VSS bumps in rows 43.2 um apart, each on every other
  M9 strap of its rail. The top's own drop is 1.51% and the worst partition's 0.34%, against 2.2% and
  0.7%. Bumps placed differently need a new analysis, since the drop depends on where they stand.

Status
------

- A 4,096-vertex seam window at the design defect density, drawn from circuit-level noise, takes
  up to 166,389 cycles against 2,500 in the requirement. 703 of the 1,000 windows of each set
  meet it, and every window that needs five rounds or fewer does. The slow windows hold an odd
  seam cluster with no partner and no boundary within reach. The growth scheme and the
  treatment of the cut plane's time faces need the customer's decision, and a new scheme is a
  new revision of the unit.
- On the stress workload a window takes up to 87,470 cycles, and the load phase about 930
  cycles against its budget of 450. On the design-density workload the reference model puts the
  load at 167 cycles at most.
- Every other sign-off check passes at both revisions, and so do the project's own checks.
