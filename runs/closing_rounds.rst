Ingress ECO, partition clock latency at the top, and the 833 MHz ECO
=====================================================================

This record covers the runs of commits ``9a44efb`` to ``b925428``. The ingress was closed by an ECO
round that swaps threshold-voltage flavors only, the top was rebuilt twice, first with the
partitions' clock pins delayed to its own mean arrival and then with its early gated branches
delayed too, and the 833 MHz ECO was run on every level.

Ingress: threshold-voltage swaps only
-------------------------------------

Both ECO rounds of the last rebuild repaired 14 nets with buffers and resizing, and detailed routing
then stopped at a pin that the round had not touched::

   [ERROR DRT-1231] Pin u_left.write_entry\[14\]$_DFFE_PP_/SE does not have access point

With that net rerouted too, the route ended with 72 markers, 24 of them shorts on the new nets. The
two misses were small (setup -0.9 ps at SS, one slew of 330 ps against 320 ps), and the kit's LVT,
RVT and SLVT cells share one layout but for the implant. ``flow/scripts/eco_vt_swap.tcl`` therefore
swaps flavors only: each setup path under 15 ps at SS takes its slowest stage one flavor faster, the
driver of each pin within 5% of its slew limit does the same, and a swap that leaves a hold path under
5 ps is taken back. It checks that old and new masters have the same outline and pin shapes, and it
routes nothing. Registers, clock gates and cells that drive a clock net keep their flavor. The
margin of 15 ps comes from the gap between this session and sign-off: with three corners loaded the
session read the worst port path at +0.7 ps, sign-off at -0.9 ps, and a session with the slow corner
alone at +9.8 ps, since sign-off's reference register sits 10 ps later.

The round swapped three cells::

   WSU: _41689_ OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_L, setup 0.7 ps to u_left.u_stream.stream_ready$_SDFF_PN0_/D
   WSU: hold3152 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L, setup 10.9 ps to u_left.u_stream.beat_valid$_SDFF_PN0_/D
   WSU: _40603_ NAND2x1_ASAP7_75t_R to NAND2x1_ASAP7_75t_L, slew 330.3 ps of 320 at _40604_/B

Sign-off then gave SIGNOFF PASS. A rerun of the round from the same database gave the same swaps.

.. list-table:: wsu_ingress, sign-off
   :header-rows: 1

   * - Figure
     - Before (rebuild)
     - After the swaps
   * - Setup func SS
     - -0.9 ps
     - +15.1 ps
   * - Worst slew at SS
     - 330 ps on ``_40604_/B``
     - 308 ps on ``_40632_/B``
   * - Hold at FF
     - +8.4 ps
     - +8.4 ps
   * - Verdict
     - OPEN
     - PASS

The top reads the ingress's views from this variant (``eco``), so the top was rebuilt.

Top: partition clock pins delayed to the top's mean
---------------------------------------------------

The flat figures of the last rebuild showed the partitions' registers clocked ahead of the top's at
SS: the top's ``clk`` registers at a mean of 555.1 ps, the banks at 471.1 to 502.7 ps and the ingress
at 476.4 ps. The tree builder does allow for the insertion delay of the partitions' views, but on the
placed top it still left each partition 50 to 70 ps ahead, counted as its clock pin's arrival plus the
mean of the minimum and maximum clock tree path of its slow view. Every partition port budget counts
from the partition's own mean arrival and every top budget from the top's, so that gap came off the
paths between them. It was the cause of both own-check misses (port skew across the levels, and flat
hold on ``scan_in[14]``, where the flat session's common mean was pulled early by the partitions), and
of the fall of the top's setup margin on ``cor_ready`` into the ingress.

``flow/scripts/wsu_top_cts.tcl`` runs the shared post-tree steps and then puts BUFx4 delay buffers in
front of each partition's clock pin until its registers are within 10 ps of the top's mean at SS::

   WSU: u_bank1 registers 81.3 ps ahead of the top's at the slow corner, after 0 delay buffers
   WSU: u_bank1 registers 0.2 ps ahead of the top's at the slow corner, after 3 delay buffers
   WSU: u_ingress registers 70.3 ps ahead of the top's at the slow corner, after 0 delay buffers
   WSU: u_ingress registers -9.5 ps ahead of the top's at the slow corner, after 3 delay buffers

Hold repair after the tree then found 16 endpoints. The ECO round changed 1.91% of the top's cells.

.. list-table:: wsu_top, sign-off and own checks
   :header-rows: 1

   * - Figure
     - Before (``b8dee8c``)
     - After
   * - Setup func SS
     - +7.3 ps
     - +28.4 ps (``u_bank1/sts_residual[1]`` to ``u_status.residual[10]``)
   * - Hold at FF
     - +1.4 ps
     - +3.4 ps
   * - Port register skew (sign-off)
     - 46.7 ps
     - 52.5 ps
   * - Clock slew at TT
     - 50.7 ps
     - 47.9 ps
   * - IR drop
     - 1.51%
     - 1.51%
   * - Verdict
     - OPEN (levels, goals)
     - OPEN (goals only)
   * - Flat timing
     - setup +39.5 ps, hold -16.8 ps
     - setup +20.6 ps, hold +1.5 ps, PASS
   * - Level means at SS (flat)
     - top 555.1, banks 471.1 to 502.7, ingress 476.4 ps
     - top 553.7, banks 560.1, ingress 562.2 ps
   * - Port skew across the levels at SS
     - 77.9 ps
     - 81.9 ps, FAIL
   * - Port skew across the levels at FF
     - 52.2 ps
     - 42.9 ps

Port skew across the levels still failed, now inside the top's own tree: the status counters' branch
behind ``u_status.u_gate`` reached ``u_status.links[13]`` at 474.3 ps, 81.9 ps ahead of the common
mean. On the placed database the 53 branches behind clock gates spread from 45 ps ahead of the top's
mean to 39 ps behind it, because the tree builder balances gated branches coarsely.

Top: early gated branches delayed
---------------------------------

``wsu_top_cts.tcl`` (commit ``b925428``) then walks each clock gate's branch to its registers and puts
BUFx4 delay buffers at the gate's output until the branch's mean arrival at SS is within 15 ps of the
top's mean. A late branch is left as it is. The top was rebuilt from the clock tree. On that tree
24 of the 53 branches were more than 15 ps ahead, up to 70.9 ps, and took 32 buffers in all::

   WSU: u_status.u_gate.u_icg branch, 199 registers 53.9 ps ahead of the top's mean, after 1 delay buffers
   WSU: u_status.u_gate.u_icg branch, 199 registers 8.2 ps ahead of the top's mean, after 3 delay buffers

Afterwards the branches lay between 33.4 ps behind and 14.5 ps ahead. The ECO round changed 1.85% of
the top's cells.

.. list-table:: wsu_top, sign-off and own checks
   :header-rows: 1

   * - Figure
     - Partition pins delayed
     - Gated branches delayed too
   * - Setup func SS
     - +28.4 ps
     - +48.5 ps (``cor_ready`` to ``u_ingress/cor_ready``)
   * - Hold at FF
     - +3.4 ps
     - +5.2 ps
   * - Port register skew (sign-off)
     - 52.5 ps
     - 34.8 ps
   * - Clock skew (sign-off)
     - 129.5 ps
     - 64.8 ps
   * - Clock slew at TT
     - 47.9 ps
     - 52.9 ps
   * - Verdict
     - OPEN (goals only)
     - OPEN (goals only)
   * - Flat timing
     - setup +20.6 ps, hold +1.5 ps
     - setup +24.8 ps, hold +1.8 ps, PASS
   * - Port skew across the levels, SS / FF
     - 81.9 / 42.9 ps, FAIL
     - 38.5 / 35.4 ps, PASS

833 MHz ECO
-----------

``flow/eco833.mk`` copies the constraints, applies ``eco/833/constraints.patch`` (1.2 ns and 2.4 ns,
every budget a share of the period as before) and runs ``eco_vt_swap.tcl`` on each level's signed-off
database, as the flow variant ``eco833``. The partitions' views are written from their rounds, and the
top's round reads them. Each level is judged by its own configuration with ``-D variant=eco833``,
which adds a frozen table against the base, the workload at 1.2 ns and a goal of ``period_ns`` at
most 1.2.

.. list-table:: 833 MHz rounds
   :header-rows: 1

   * - Level
     - Cells swapped
     - Setup func SS
     - Hold at FF
     - Verdict
   * - wsu_bank
     - 0 of 22,963 (the database is the base's, byte for byte)
     - +20.0 ps
     - +7.3 ps
     - PASS
   * - wsu_ingress
     - 4 of 23,861 (0.02%)
     - +15.5 ps
     - +8.0 ps
     - PASS
   * - wsu_top, partition pins delayed
     - 25 of 19,865 (0.13%)
     - +28.4 ps
     - +3.4 ps
     - OPEN, throughput only
   * - wsu_top, gated branches delayed too
     - 3 of 19,939 (0.02%)
     - +23.5 ps (``cor_ready`` to ``u_ingress/cor_ready``)
     - +5.2 ps
     - OPEN, throughput only

The partitions' worst paths at 1.25 ns were port paths, whose budgets shrink by only 25% of the
period's 50 ps, and their register-to-register paths had more than 50 ps to spare. The bank's round
swaps nothing, so its frozen table compares the result with the base's netlist: the frozen check
stops on a layout compared with itself.

Not done
--------

- The top's 833 MHz round keeps the base's worst path, a bank's status port into the top's residual
  counter, whose budget scales with the period. Its frozen table finds no change of ports, logic,
  clock tree, placement, pins or any layer, and ``equiv`` proves it against the frozen RTL.
- No own check (flat timing, port skew, scan shift) was run on the 833 MHz databases. On the rebuilt
  800 MHz databases every own check passes: flat timing, port skew across the levels, scan shift
  through all 16 chains, the four-state reset check, SLVT share, utilization and the IR-drop sum.
- The first runs of the two partitions' 833 MHz configurations failed ``power`` and ``ir``, because
  the workload ran at 1.25 ns, and the bank's ``frozen``, as above. Both were fixed in the
  configurations before the runs in the table.
