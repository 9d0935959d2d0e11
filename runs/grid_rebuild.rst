Every level rebuilt on the denser supply grid
=============================================

The top's sign-off on commit ``d526379`` failed static IR drop (5.14% against 2.2%), hold at FF,
clock slew and port register skew. The grid change rebuilds every level, so the other fixes went
into the same rebuild. This record covers the rebuild of commit ``d952bb7`` and the ECO rounds of
commit ``4980433`` that followed it.

Supply grid
-----------

Sign-off feeds a partition's whole current into its M5 supply pins along the partition's centre
line. Its current file for ``u_bank1`` shows it: each of the 16 VDD straps takes about 2 mA at
y = 167.4 um and carries 1.35 mA 2.94 um down to the M6 strap at 164.46 um::

   M5,253.3080,164.4640,M5,253.3080,167.4000,1.340e-03
   M5,258.7080,164.4640,M5,258.7080,167.4000,1.348e-03

At 0.12 um an M5 strap has 3.86 ohm/um, so that segment alone drops 15 mV of the 36 mV. The rest
lies in the M5 to M6 vias and in M7, which carried the current up to 10 um to the next M8 strap
(21.6 um pitch).

We judged grid changes on the top's floorplan database with OpenROAD's analyze_power_grid, the
partitions' power set to 22.2 mW each, the bumps of ``flow/scripts/bump_sources.tcl`` as sources
and the partitions' abstract LEF widened by script. This estimate leaves the top's own cells out
(3.6 mW of 114.6 mW). On the old grid it read 35.4 mV on VDD and 34.7 mV on VSS, against
sign-off's 36.0 and 34.8 mV. The scripts of this estimate were scratch work and are not part of
the project.

.. list-table:: Worst drop of the estimate, VDD / VSS (mV)
   :header-rows: 1

   * - Partition M5
     - Top M6
     - Top M7
     - Top M8
     - Drop
   * - 0.12 um
     - 0.288 um at 10.8 um
     - 10.8 um
     - 21.6 um
     - 35.4 / 34.7
   * - 0.288 um
     - 0.288 um at 10.8 um
     - 10.8 um
     - 21.6 um
     - 22.7 / 21.6
   * - 0.12 um
     - 0.288 um at 5.4 um
     - 10.8 um
     - 21.6 um
     - 28.7 / 27.5
   * - 0.288 um
     - 0.288 um at 5.4 um
     - 5.4 um
     - 21.6 um
     - 15.2 / 15.2
   * - 0.288 um
     - 0.288 um at 10.8 um
     - 5.4 um
     - 10.8 um
     - 15.9 / 14.7
   * - 0.288 um
     - 0.576 um at 5.4 um
     - 5.4 um
     - 10.8 um
     - 12.0 / 10.7
   * - 0.288 um
     - 0.576 um at 5.4 um
     - 5.4 um
     - 5.4 um
     - 10.9 / 9.7
   * - 0.312 um (built)
     - 0.544 um at 5.4 um
     - 5.4 um
     - 5.4 um
     - 10.5 / 9.3

pdngen accepts M5 widths of 0.024 um plus a multiple of 0.096 um, hence 0.312 um in the build, and
M6 0.544 um. M8 carries no signals, so its pitch costs nothing. M6 and M7 lose about a quarter of
their tracks, where the top's signals used 9% and 1% at global route. The bump pattern is
unchanged. Denser M9 straps would have doubled the bumps, which the 16 um pads do not allow.

Clock tree and scan
-------------------

- A register on a clock net that also drives clock buffers now moves to a buffer of its own
  (``post_cts.tcl``). Only pins named CLK on cells other than clock gates count as registers: the
  first version also moved the tree's ``delaybuf`` cells, which would have put a level into the
  partitions' clock paths, and was corrected on a scratch copy of the top's tree before the build.
- The top's chains are folded (``WSU_SCAN_FOLD``), so the last flop of the ``clk`` chain stands near
  ``scan_out[14]`` on the south edge. It was ``u_response_xbar.g_input[1].u_buffer.write_ptr[0]``
  near the spine's north end, clocked 68 ps after the mean of the top's six port registers.

First rebuild (commit ``d952bb7``)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - What failed
   * - wsu_bank
     - SIGNOFF PASS
     - nothing: setup +32.5 ps at SS, hold +7.3 ps at FF, IR 0.34%, clock slew 41.0 ps
   * - wsu_ingress
     - SIGNOFF FAIL
     - setup -0.9 ps at SS on ``lft_valid`` to ``u_left.u_stream.stream_ready``, slew 330 ps on one
       pin against 320 ps
   * - wsu_top (ECO variant, old ingress views)
     - SIGNOFF FAIL
     - slew at SS on 16 pins, up to 490 ps; every pending row of hold, clock slew, port skew and IR
       drop had nothing left under it (IR 10.6 mV on VDD, 9.3 mV on VSS)

The ingress's misses were met by the flow's own extraction (setup +0.7 ps), so an ECO round without
margins found nothing to repair. At the top, the ECO round's ``repair_design`` had put six BUFx2 on
long nets that the base database already missed. A changed net has no parasitics in that session
until it is routed, so each BUFx2 was sized against its pins alone and drove 490 ps once routed.

Fixes in commit ``4980433``: the ECO round repairs setup with a 5 ps margin and slew with at least
10%, and its ``repair_design`` may not use buffers below BUFx6f. The ingress now has an ECO round
too, and the top reads its views. The top's slew margin rose from 30% to 50%, so that fewer long
nets are left to the ECO round.
