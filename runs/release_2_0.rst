Release 2.0 layouts and sign-off
================================

We built the levels of release 2.0 from an empty build folder in a clone of commit ``3339816``
(revision B RTL, flow and constraints) and judged them at ``dae6e99``, whose later commits change
documents, run records, the bench's run list and case files, and no file that a flow stage reads. The
stages were run with the make targets that
``make signoff`` runs, level by level, on a machine shared with CI and with the other runs:

::

   make final-wsu_bank FLOW_THREADS=6
   make final-wsu_ingress FLOW_THREADS=6
   make eco-wsu_ingress eco833-wsu_ingress views-wsu_ingress FLOW_THREADS=6
   make -j2 signoff-wsu_ingress signoff-eco833-wsu_ingress SIGNOFF_JOBS=3 SIGNOFF_RECORD=1
   make -j2 signoff-wsu_bank signoff-eco833-wsu_bank SIGNOFF_JOBS=3 SIGNOFF_RECORD=1 FLOW_THREADS=4
   make place-wsu_top FLOW_VIEW_STAGE=3_place FLOW_THREADS=6

One clean ``make signoff`` of every level did not fit in the session: the bank's detailed routing
alone took 2 h 05 min on the shared machine (7,708 s, 64 iterations allowed, 0 violations at the
end), so the top was only placed, on the partitions' placement views. The top's routing, its hold
recovery stage, its two sign-off runs, flat timing, port skew across levels, the IR-drop sum, scan
shift through the 19 chains, top cells, unused ports and the hand-off read-back were not run on
release 2.0.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Power, stress (mW)
     - Mutants, all and control
     - Release 1.1
   * - ``wsu_ingress``
     - SIGNOFF PASS, 27 checks
     - +14.1
     - +7.0
     - 0.29%
     - 22.1
     - 29 of 30, 18 of 20
     - PASS, +15.1 and +8.4 ps
   * - ``wsu_ingress`` at 833 MHz
     - SIGNOFF PASS, 28 checks
     - +16.6
     - +7.0
     - 0.30%
     - 22.5
     - 29 of 30, 18 of 20
     - PASS, +15.5 ps
   * - ``wsu_bank``
     - SIGNOFF PASS, 27 checks
     - +32.1
     - +7.5
     - 0.31%
     - 22.3
     - 27 of 30, 18 of 20
     - PASS, +32.5 and +7.3 ps
   * - ``wsu_bank`` at 833 MHz
     - SIGNOFF PASS, 28 checks
     - +19.6
     - +7.5
     - 0.32%
     - 22.8
     - 27 of 30, 18 of 20
     - PASS, +20.0 ps

Neither partition's 833 MHz round changed a cell. The ingress's frozen table, like the bank's, reports 0 changes in logic, placement,
clock tree, pins and every layer, and the bases already meet 1.2 ns by 16.6 and 19.6 ps. The ingress's worst setup path
at both clocks enters at ``lft_valid`` and ends at the stream's ready register, within the port's
40% budget. Release 1.1's worst path, ``cor_ready`` into the drain's 135 registers, is gone from the
ingress, because the top's skid buffer now drives the ingress's ``cor_ready`` from a flop.

Figures of the levels
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wsu_bank``
     - ``wsu_ingress``
     - ``wsu_top`` (placed on placement views)
   * - Cells synthesized
     - 22,107 (release 1.1: 21,111)
     - 24,079 (24,086)
     - 16,317 of its own (15,017)
   * - Utilization
     - 56.7% placed, 60.7% routed (56.3% and 59.5%)
     - 54.3% placed, 56.1% routed (55.2% and 55.9%)
     - 74.0% placed, partitions counted as macros
   * - Scan chains
     - 3 of 1,230 flops
     - 3 of 1,302 flops
     - 3 of 1,319 to 1,320 on ``clk`` and 1 of 93 on ``cfg_clk``
   * - Setup at placement, slow corner, derated
     - +50.7 ps
     - +41.3 ps
     - +108.7 ps (worst at ``scan_out[0]``), hold -9.6 ps before the clock tree

The longest chain is now 1,320 flops, against 3,675 in release 1.1, so a pattern shifts in 1,321
cycles, 13.21 us at the shift mode's 100 MHz (from 36.76 us). The bank grew by about 1,000 cells for
the face edges (``wsu_bank_faces``, 429 cells with 68 flops, and the lanes' face terms), which puts
its routed utilization 1.2 points above release 1.1's in the same outline.

Top on the routed partitions
----------------------------

After the partitions were signed off we started the top's flow on their routed views
(``make eco-wsu_top FLOW_THREADS=12``, at 12:58 UTC), which writes the bank's final views and then
rebuilds the top from synthesis. Its first stages gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - 16,904 cells of its own, 74.0%, setup +118.7 ps at the slow corner, hold -29.6 ps before the
       clock tree (1,238 endpoints, repaired with the tree)
   * - global routing
     - 0 overflow on M2 to M7 (13.4% of the resources), 399,812 um of wire; setup +30.7 ps after
       repair on global-route parasitics, hold repaired to +0.09 ps against its 10 ps margin with
       103 buffers at this stage

Detailed routing started at 13:42 UTC and had not ended when this record was written, so the routed
top, its hold recovery stage, its ECO rounds and its sign-off are not part of release 2.0's record.

Own checks run on release 2.0
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make find-hop``
     - pass: 64,688 hops, fastest hop 6 cycles for all 16 ordered pairs, peak 4 steps a cycle (CI)
   * - ``make find-hop-netlist``
     - pass with the routed bank netlist, the same figures; its probe now reads the read stage's word
       register (``read_word``), which synthesis names differently from release 1.1's lane registers.
       ``make find-hop-netlist-demo`` still fails on the 7-cycle hop as it must
   * - ``make check-floorplan-LEVEL``
     - pass on the routed bank and ingress and on the placed top (19 scan pairs, chains on their
       clocks, macros, keep-outs, pin sides)
   * - ``make reset-mutants``
     - fails, 3 of 8 caught (``reset_mutants.rst``)
   * - ``make throughput``
     - fails on 389 windows over 2,500 cycles (``throughput_2_0.rst``)
   * - ``make xcheck``
     - **fails**: on the synthesized netlists, ``rec_o_valid`` of the ingress becomes unknown 38 cycles
       after the resets end, while the first window loads, and the unknown spreads to the sequencer's
       ``cmd_valid`` and every bank's ``sts_face`` and then to ``lft_ready``, ``rgt_ready``,
       ``cor_valid`` and ``cor_last``. The first unknown nets are the left side's peel compare
       (``u_left.hit_compute``) and the root map's address and enable, fed by the head of the left
       update queue, which holds no update. The RTL bench, which is two-state, passes every run. A
       second run with the RTL of the top and the ingress and the banks' netlist passes the check
       (the window drains its 128 beats), and the same run with the ingress's netlist fails, so the
       unknown starts in the synthesized ingress. Traced back through the netlist, ``rec_o_idle``
       turns unknown from the right side's ``pending_any``, whose leaf map bit ``pending[9]`` takes
       its next state through cells that also read ``pick_root`` and ``write_pending``, registers
       without a reset that are loaded only under ``pick_load`` and ``compute_rmw``. In the RTL
       those terms are qualified by the map's update and pick-clear strobes, which are 0 there. We
       did not settle in the session whether the synthesized logic lets the unknown through where
       silicon would hold a defined value, or whether it is only the pessimism of the four-state
       cell models, so the check stays a listed miss
