CI flow and floorplan check
===========================

``make ci-flow`` takes wsu_bank from RTL through global placement on 8 threads and then reads the
placed database in a session of its own. The session reads the SDC from its source and fails on a
constraint that matches nothing, on any ``check_setup`` warning (unconstrained endpoints, missing
port delays, unclocked registers), on a macro that is unplaced, outside the core, off the
manufacturing grid, off the M4 tracks or overlapping another, and on a supply pin that is not on its
supply net or that the grid does not reach. From an empty build folder it took 3 min 33 s::

    [INFO FLW-0922] Stitched 3499 scan flops.
    CI_CHECKS PASS
    real	3m33.199s

Cause and fix
-------------

The first run failed on 2,182 supply pins of the buffers that timing-driven placement adds, and on
``check_power_grid``, which traced cells that were not yet legalized onto their rails
(``PSM-0069``, 1,000 ``PSM-0038`` shapes). ``global_connect`` now runs after stitching and after
repair, and the grid is traced with ``-floorplanning``, which holds the SRAMs and taps to it and
leaves the unlegalized cells to the logical check. With an SDC that names a port ``no_such_port``,
the checks fail as they should::

    FAIL constraint matches nothing: [WARNING STA-0366] port 'no_such_port' not found.
    CI_CHECKS FAIL (1)

``make check-floorplan-demo`` turns one record SRAM of the placed bank to R90 and runs the floorplan
check on that copy, which must fail::

    FAIL g_record\[0\].u_record.u_macro stands R90, not upright (R0 or MY)
    FAIL g_record\[0\].u_record.u_macro has its pins toward the core edge
    FAIL g_record\[0\].u_record.u_macro has no hold-buffer keep-out in front of its pins
    CHECK_FLOORPLAN FAIL (3)

.. list-table::
   :header-rows: 1

   * - check
     - wsu_bank
     - wsu_ingress
     - wsu_top
   * - utilization (target)
     - 57.4% (56%)
     - 54.3% (56%)
     - 78.7% (78%)
   * - scan chains
     - 3 of 3, 3,499 flops
     - 2 of 2, 3,909 flops
     - 2 of 2, 3,819 flops
   * - floorplan check
     - pass
     - pass
     - pass

Not checked
-----------

The SDC is read in the flow's own mode only, not in func or shift. In shift mode OpenSTA reports the
flops behind clock gates as unconstrained, because an ICG with SE held at 1 passes no edge in it.
