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

ECO rounds after the first rebuild
----------------------------------

Ingress. Two rounds were tried on the rebuilt ingress, one with the flow's 10 ps hold margin (41
cells added, 39 of them delay cells for endpoints already at +8.4 ps) and one at 5 ps (4 added, 2
resized). Both times detailed routing first stopped at a pin that the round had not touched::

   [ERROR DRT-1231] Pin u_left.write_entry\[14\]$_DFFE_PP_/SE does not have access point

The script then drops that net's wires and routes again, as it did on the bank, but here the second
route ended at 40 and then 72 markers, among them 10 and 24 shorts on nets the round had changed::

   WSU: 72 router violations after the ECO, 50 of them on nets or cells it changed
   Error: eco_repair.tcl, 430 ECO leaves 50 router violations on its own nets and cells

Neither result was judged. The ingress stays on its base database, OPEN with its setup miss of
0.9 ps and its one slew miss listed, and the top reads its base views. Why the router cannot reach
that pin after the round's placement, and why the second route does not converge, was not found.

Top. The round that followed the margins fix still put buffers on long nets that it could not see:
with the weak buffers barred, ``repair_design`` chose HB1 delay cells, which the round had freed for
hold repair, as long-wire buffers, and sign-off read 507 ps on 27 pins and two capacitance misses at
their outputs (``wire6045``, an HB1xp67 halfway along a 100 um net). The delay cells are now freed
only for hold repair (commit after ``d0c696d``).

Result (commit ``b8dee8c``)
---------------------------

The third top round added 104 cells (72 HB4 delay cells and 28 BUFx6f among them) and resized
241, 1.7% of the top's own cells. Detailed routing ended with no marker. Sign-off on the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - wsu_bank
     - wsu_ingress
     - wsu_top
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (setup, one slew; listed)
     - SIGNOFF OPEN (levels, throughput)
   * - Setup func SS / TT / FF (ps)
     - +32.5 / +112.3 / +158.1
     - -0.9 (1 endpoint, TNS -0.9)
     - +7.3 / +173.0 / +260.5
   * - Hold func SS / TT / FF (ps), shift the same
     - +27.6 / +15.8 / +7.3
     - +8.4 at FF
     - +26.3 / +11.2 / +1.4
   * - Setup shift SS (ps)
     - +2,220
     - 
     - +3,989
   * - Static IR drop (limit)
     - 0.34% (0.7%)
     - 0.30% (0.7%)
     - 1.51% VDD, 10.6 mV (2.2%); was 5.14%
   * - Clock slew at TT, worst
     - 41.0 ps
     - 26.3 ps
     - 50.7 ps; was 90.2 ps
   * - Port register skew
     - 8.8 ps
     - 28.6 ps
     - 46.7 ps; was 68.0 ps
   * - Router markers, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - Cells placed, utilization
     - 22,963, 60.0%
     - 23,861, 56.4%
     - 19,974 own, 74.7% with partitions
   * - Power (workload)
     - 22.2 mW
     - 22.1 mW
     - 114.6 mW with partitions

The top's setup margin at SS fell from +45.8 to +7.3 ps. Its worst path is ``cor_ready`` into the
ingress's ``cor_ready`` pin, a port-to-partition path that the flow's own report gives as +5.6 ps.
Why it lost 38 ps in this rebuild was not traced.

The project's own checks on these databases: scan shift passes on all 16 chains (22,085 scan
flops), the four-state reset check passes, SLVT is 19.3%, 8.3% and 3.3%, utilization passes, and
the IR sum is 0.34% + 1.51% = 1.85% against 3% (pass). Flat timing passes setup (+39.5 ps at SS)
and fails hold at FF by 16.8 ps on ``scan_in[14]`` into the head of the top's ``clk`` chain, because
the flat session takes port budgets from the mean arrival of every level's registers, about 11 ps
earlier at FF than the top's own mean that sign-off uses. Port skew across the levels fails at SS:
the top's ``clk`` registers arrive about 70 ps after the partitions' (77.2 ps from the common mean
against 62.5 ps), and passes at FF (52.2 ps). Both are listed in ``signoff/pending``.
