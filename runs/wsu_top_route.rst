wsu_top through global routing, detailed routing not converged
===============================================================

The top was rebuilt from synthesis against the timing views and abstract LEF of the third partition
runs (``runs/partitions_route.rst``), on the new 284.256 by 220.32 um die that the larger bank asked
for, with ``make final-wsu_top`` on 8 threads (commits ``d06a06e`` and ``6b34fda``). The partitions
are macros, placed by query::

    [INFO FLW-0931] u_bank0 at 5.184 116.64 R0
    [INFO FLW-0931] u_bank1 at 190.944 116.64 MY
    [INFO FLW-0931] u_bank2 at 5.184 6.48 MX
    [INFO FLW-0931] u_bank3 at 190.944 6.48 R180
    [INFO FLW-0931] u_ingress at 101.088 6.48 R0
    [INFO FLW-0921] Scan chain 14 on clk: 3675 flops.
    [INFO FLW-0921] Scan chain 15 on cfg_clk: 69 flops.

Synthesis gave 15,017 cells of the top's own against the estimate of 13,000.

Clock trees
-----------

The first try of the tree stopped in ``post_cts.tcl`` (``STA-0100 unsupported object type Port``),
because ``get_nets -of_objects`` takes no port. The ``cfg_clk`` root net is now taken from the
database. The ``cfg_clk`` tree then came out 461 ps ahead of the ``clk`` tree, whose registers include
the partitions' clock pins behind their own 250 ps of insertion. Twenty BUFx4 cells at the ``cfg_clk``
root brought it to 4.0 ps behind::

    WSU: cfg_clk arrives 461.4 ps ahead of clk
    ...
    WSU: cfg_clk arrives -4.0 ps ahead of clk

Hold repair after the tree found 3,409 endpoints and added 3,003 buffers (0.6% of the area with the
partitions), and setup had one miss of 11.9 ps at global route, on the ingress pin ``cor_ready``,
which reaches the 128 drain registers inside the ingress through more than one gate.

Global routing
--------------

The first global route did not converge. It ran rounds of 30 iterations, each ending with
``GRT-0273 Disabled NDR (to reduce congestion)`` for one clock net. A separate global route of the
same database with ``-allow_congestion`` gave the picture:

.. list-table::
   :header-rows: 1

   * - Setting
     - Overflow (H / V / total)
     - Usage
   * - stock: 25% derate on M2 to M7, clock root spacing rules
     - 13 / 20 / 1,356
     - 18.3%
   * - 10% derate on M2 to M7, no spacing rules
     - 6 / 12 / 257
     - 15.0%
   * - 5% on M2 to M4, none on M5 to M7, no spacing rules
     - 1 / 0 / 2
     - 12.3%

The overflow sat in two places only: x 90 to 110 um and x 170 to 200 um at y 110 to 135 um, the lower
corners of the spine where the buses of the lower banks climb the channels beside the ingress and
meet the crossbar. The last setting went into ``flow/scripts/wsu_top_route.tcl``, and the top's own
global route then ended with no overflow (12.8% usage) and repaired hold with 88 more buffers.
``signoff run --early`` on the global-routed database passed lock, placement, exceptions,
constrained and sdc.

At global route, with placement parasitics, setup was +34.8 ps at SS and hold -25.7 ps at FF over 112
endpoints (``make report-grt-wsu_top``). The flow's own repair, with global-route parasitics, read
hold as met; both are estimates. The project's flat timing, run on this database's netlist with
placement parasitics and on the routed partitions' netlists and SPEF (``make physical-flat-timing
PHYSICAL_VIEWS=build/physical/grt_views``, 136,075 leaf cells), read::

    setup ss   WNS -9.2 ps, TNS -9.2 ps, worst scan_in[2] -> u_bank0/u_request_fifo.entry[0][1]$_DFFE_PP_/SI  FAIL
    hold ff    WNS -25.6 ps, worst u_response_xbar.out_data[24]$_DFF_P_/QN -> u_response_xbar.g_input[2].u_buffer.g_entry[2].value[22]$_DFF_P_/SI  FAIL

Detailed routing
----------------

Detailed routing was stopped after about 40 minutes and nine iterations, because it had stopped
converging::

    [INFO DRT-0199]   Number of violations = 9599.
    [INFO DRT-0199]   Number of violations = 2974.
    [INFO DRT-0199]   Number of violations = 2800.
    [INFO DRT-0199]   Number of violations = 1319.
    [INFO DRT-0199]   Number of violations = 1177.
    [INFO DRT-0199]   Number of violations = 1116.
    [INFO DRT-0199]   Number of violations = 1068.
    [INFO DRT-0199]   Number of violations = 1067.

After five iterations the markers were end-of-line keep-outs (442), shorts (365), metal spacing
(111) and cut spacing (94), and the same two corners held most of them, on M3 to M5 (187 on M3 at
x 90 to 100 um, y 120 to 130 um alone). The underrated global route moved the overflow into
detailed routing rather than removing it. The corners need room, not settings: wider channels
beside the ingress's top, or the crossbar and the lower banks' ports moved so that their buses do
not share the channel mouths. No routed database, GDS or sign-off run of the top exists yet.


Second floorplan: the spine at the centre line
-----------------------------------------------

The ingress was reshaped from 82.08 by 123.12 um to 97.632 by 103.68 um, so that its north edge,
and the spine's lower end with the crossbar, lie at the die's centre line beside the banks' ports.
The column channels grew from 7.776 to 9.504 um, under the 10 um limit, and the die from
284.256 to 303.264 um wide (``flow/wsu_top/config.mk``, ``flow/scripts/wsu_top_macros.tcl``). The
global-route derate went back from 5% (M2 to M4) and none (M5 to M7) to 10% on every layer, so
that detailed routing meets what global routing planned.

A first top on this floorplan was built against the partitions of their fourth run
(``runs/partitions_route.rst``), which were later replaced, and detailed routing was started on
its global-routed database by hand. It was kept as a probe of the floorplan:

.. list-table::
   :header-rows: 1

   * - Stage
     - First floorplan
     - Second floorplan
   * - Global route overflow, derate
     - 1,356 at 25%, 2 at 5% and 0%
     - 0 at 10% (usage 11.6%, M2 23%, M3 19%, M4 21%)
   * - Setup at SS, hold at FF after global route (estimate)
     - +34.8 ps, -25.7 ps
     - +32.7 ps, -47.5 ps (46 endpoints)
   * - Detailed route markers by iteration
     - 9,599, 2,974, 2,800, 1,319, ..., 1,067 (stopped)
     - 7,561, 1,056, 588, 18, 0
   * - Detailed route time, 8 threads
     - about 40 minutes, not finished
     - 25 minutes

The ``cor_ready`` path into the ingress, which missed by 11.9 ps on the first floorplan, now has
+32.7 ps at global route. The GDS merge then stopped because the top had no layout for the
partitions, which now come from their own final GDS (``ADDITIONAL_GDS``)::

    [ERROR] LEF Cell 'wsu_bank' has no matching GDS/OAS cell. Cell will be empty.

Sign-off of the probe
---------------------

The probe was judged by ``signoff run`` with a copy of ``signoff/wsu_top.toml`` pointed at copies of
its databases, with every group but the bench, coverage, mutants, gate simulation, RTL matching,
DRC and LVS, which were not run. It failed five groups:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause, and what followed
   * - structure
     - 4 constant outputs, 35 unread inputs
     - the AXI4-Lite response codes, which are always OKAY, and the address, protection, data and
       strobe bits that no register uses. Listed under ``[[allow]]`` with the reason.
   * - electrical
     - slew at SS 414 ps on 34 pins, against 320 ps
     - the sequencer's command bus, one INVx2 per bit to all four banks over about 120 by 45 um. The
       global-route repair had met the limit with its estimate. The top's repair now keeps a slew
       margin of 30% and a capacitance margin of 20%.
   * - slack
     - hold -2.2 ps at FF on 2 endpoints
     - scan inputs in the update arbiter, from ``u_status.rounds[4]``
   * - clocks
     - port register skew 64.3 ps at SS against 62.5 ps; clock slew at TT 83.4 ps on 38 ``cfg_clk``
       pins against 60 ps
     - ``u_sequencer.counting`` arrives 64 ps after the mean of the top's port registers. The
       ``cfg_clk`` leaf ``clkbuf_3_2__f_cfg_clk`` drives 7 flops over a box of 26.7 by 56.2 um from
       the south strip, where the tree's root buffers sit beside the port.
   * - ir
     - VDD 5.14%, VSS 6.25%, against 2.2%
     - see below

IR drop. The tool feeds each partition's current into its M5 supply pins near the partition's
centre (the worst VDD node is ``u_bank1`` at 256.008, 167.4 um, 36.0 mV). The pins are straps
0.12 um wide, and the top's M6 straps cross them every 10.8 um, so a bank's 31.7 mA meets up to
5.4 um of 3.9 ohm/um strap on its way to a via. The worst VSS node, 43.7 mV at
``delaybuf_51_clk`` (160.65, 111.24), is on the first row above the ingress: the core grid's M5
straps began at the second VSS rail, because the via stack of the first would have reached into
the partition's halo, so that rail drew its current over about 100 um of M1 and M2. The rows
along the ingress's south edge showed the same, 36.6 mV. The partitions' grid halo at the top is
now half the rows' keep-out (0.54 um). The partitions' part needs wider or more M5 supply
straps in the partitions and closer M6 straps over them, which rebuilds every level.


Third run on the second floorplan: the top signed off as OPEN
-------------------------------------------------------------

The top was rebuilt from synthesis with ``make final-wsu_top`` (8 threads, 33 minutes) against the
partitions of their fifth run, with the slew margin, the grid halo of 0.54 um and the clock leaf
split of commit ``d526379``. Global routing had no overflow (11.5% usage) and detailed routing
reached 0 markers in seven iterations (7,661, 1,119, 614, 14, 1, 1, 0). The tree split 41 leaves.

``signoff run signoff/wsu_top.toml --record`` then ran every check in both modes in 16 minutes.
The first run read FAIL on slack, clocks and ir; with their rows in ``signoff/pending`` the second
gave::

    SIGNOFF OPEN wsu_top (not signed off): 25 passed; open: ir, slack, clocks, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - wsu_top
   * - Setup, func, SS / TT / FF
     - +45.8 / +207.2 / +290.0 ps
   * - Hold, func and shift, SS / TT / FF
     - +4.9 / -6.7 / -9.7 ps (10 endpoints at FF)
   * - Setup, shift, SS
     - +4,065 ps
   * - Own cells placed, with all levels
     - 19,913, 111,544
   * - Utilization with the partitions (sign-off's count)
     - 74.7%
   * - Clock latency, skew, slew at TT
     - 531 ps, 141 ps, 90.2 ps (36 pins over)
   * - Port register skew at SS
     - 68.0 ps (1 of 6 over 62.5 ps)
   * - Power (workload), of it in the partitions
     - 114.6 mW, 111.0 mW
   * - IR drop, VDD / VSS (limit 2.2%)
     - 5.14% / 4.98%
   * - Router markers, DRC, LVS
     - 0, 0 (65,607 stock markers not judged), pass
   * - Electrical, structure, crossings, equivalence, gate simulation, mutants
     - pass

What failed, and why:

- Hold. The worst five endpoints run from ``u_status``'s counters on ``clk`` into
  ``u_axil_slave.s_axil_rdata`` on ``cfg_clk``. The root delay buffers matched the two trees at SS
  (13 ps), but at FF ``cfg_clk`` reaches its registers about 29 ps after ``clk``. The other five
  endpoints miss by under 3 ps inside ``clk``.
- Clock slew. The worst pins (``u_status.clear_seen`` and others) hang directly on
  ``clknet_2_2__leaf_clk_regs``, a net of 21 loads spanning 42.9 by 172.5 um that also drives
  buffers, which the leaf split leaves alone.
- IR drop. The spine's worst VSS drop above the ingress is gone with the smaller halo; the worst
  nodes are now the banks' supply pins (36.0 mV at ``u_bank1``), for the reason given for the probe,
  and the top's own cells in the east strip (23.1 mV), 38 um beyond the last bump column.

The project's own checks on these databases: scan shift passes on all 16 chains (22,085 scan flops),
the four-state reset check passes, the SLVT share is 3.3% at the top, and utilization passes.
Flat timing reads setup +70.2 ps at SS and hold -16.9 ps at FF on the same ``clk`` to ``cfg_clk``
paths, port skew across the levels 65.6 ps for the top's ``clk`` registers, and the IR sum 5.52%;
these three fail and are listed.


ECO round on the routed top (not yet judged)
--------------------------------------------

``make eco-wsu_top`` ran the ECO round of commit ``d526379`` on this top's final database. It needs
the partitions' typical views for its typical corner, which the top's configuration does not name
yet, so they were given on the command line (``WSU_TYPICAL_VIEWS``); without them it stops with
``STA-1112 Liberty cell wsu_bank/wsu_bank for corner typical/min not found``. It split five clock
nets (among them ``clknet_2_2__leaf_clk_regs``, one far sink at y 4.7 um), added 182 cells and
resized 111 (1.5% of the top's own cells), and detailed routing ended with 0 markers. Its own
figures, from its extraction after routing, are estimates until sign-off reads the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at SS
     - +46.6 ps
     - +47.8 ps
   * - Hold at FF
     - -9.7 ps (10 endpoints)
     - +6.6 ps
   * - Clock slew at TT, worst pin
     - 90.2 ps (40 pins over 56 ps)
     - 61.4 ps (3 pins over 56 ps)

Sign-off has not been run on the ECO database, and the sign-off configuration still reads the
base database, so the verdict above stands.
