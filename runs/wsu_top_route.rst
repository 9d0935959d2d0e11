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
