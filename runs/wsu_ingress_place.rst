wsu_ingress through placement
=============================

The ingress was synthesized and taken through detailed placement with
``make -f flow/flow.mk place-wsu_ingress``, then its timing views were written one corner a session
for the top (``views-wsu_ingress``). Timing is at the slow corner with the derates, scan flops and
chains in, ideal clocks and placement parasitics. The SRAM views are typical only, so the slacks
are estimates.

Synthesis gave 24,245 cells on the first body, a third over the estimate of 18,000, with 3,891
flops: 2,997 um2 of cells, 3,281 um2 after the scan swap, and 2,107 um2 of SRAMs. At 56% that
asks for a core of 9,620 um2, so the plan's 78 x 118 um outline grew to 82.08 x 123.12 um at the
same aspect. The root maps stand at the north ends of the west and east edges, pins inward, and the
bitmap stands in the middle of the south edge with its pins toward the correction ports::

    [INFO FLW-0910] u_left.u_root_map.u_macro (fakeram7_256x32) at 1.08 80.016 MY
    [INFO FLW-0910] u_right.u_root_map.u_macro (fakeram7_256x32) at 72.63 80.016 R0
    [INFO FLW-0910] u_bitmap.u_bitmap.u_macro (fakeram_256x128) at 32.67 1.104 MY

Cause and fix
-------------

The first placement missed only on ``cor_ready``, which enables the 128 ``cor_data`` registers of
the drain: 134 endpoints, up to 47.9 ps short against a budget that left 25% of the period inside.
These pins face the top's own ``cor_`` ports across the 6.48 um south strip, so their budget is now
the top's 50% plus 40 ps for the port buffer and strip wire. The port still breaks the rule of one
gate behind a port register, and a registered ready in the drain would restore it.

The latest RTL misses on ``rst_n``, which reaches ``u_left.u_stream.stream_ready`` through five
gates (``port_reset_n`` of ``wsu_ingress_side``), so that no stream takes a beat in reset. Ending
that cone in a single gate, or using the registered reset there, would close it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells placed
     - utilization
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - 1
     - first body, 75% budget on every port
     - 22,253
     - 54.2%
     - -47.9
     - -4,080.2
     - 134
   * - 2
     - cor_ budget from the top's 50%
     - 22,229
     - 54.1%
     - met
     - 0
     - 0
   * - 3
     - latest RTL, 24,089 cells synthesized
     - 22,443
     - 54.3%, SLVT 8.6%
     - -39.5
     - -39.5
     - 1
   * - 4
     - ``rst_n`` given 50% outside
     - 22,438
     - 54.3%, SLVT 8.6%
     - +9.5
     - 0
     - 0

The fourth run splits the reset's budget differently rather than changing the RTL. The top's last
reset register feeds only the partitions' reset pins, so it can stand at the ingress's north edge
and needs little of the period, while the readies must fall in the first cycle that the registered
reset is low. The top now holds 625 ps for that wire, and the partition's timing view carries the
rest to the top. The thinnest margin is then ``lft_valid`` into the same ready register, +9.5 ps.

Inside the ingress the worst path keeps 345.2 ps (``u_left.u_stream.slot[1]`` to
``u_left.load_new``), and ``runs/wsu_ingress_place_paths.txt`` has the rest.

Not checked
-----------

Hold, the fast corner, the clock tree and routing were not run. Utilization sits at 54.3%, under the
56% target because the netlist shrank after the outline was fixed; the floorplan check allows 3
points below. The root maps and the bitmap overlap by 5 um in height, so the west root map's pins
look across 23 um of logic toward the bitmap's back.
