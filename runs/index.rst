Runs
====

Each row is a run that decided something. Placement rows give setup at the slow corner with 5% derates on cells and nets, 10% on the SRAMs, the uncertainty, scan flops swapped and chained, ideal clocks and placement parasitics. Routed rows give sign-off's figures, with propagated clocks and extracted parasitics: setup in func at SS and hold at FF. The SRAMs have typical-only views, so every slack through them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells placed
     - Utilization
     - Record
   * - wsu_bank 1
     - detailed placement failed (DPL-0033)
     - 
     - 
     - not run
     - not run
     - not run
     - 
     - 
     - wsu_bank_place.rst
   * - wsu_bank 2
     - detailed placement
     - -8.0
     - -23.1
     - not run
     - not run
     - not run
     - 
     - 57.0%
     - wsu_bank_place.rst
   * - wsu_bank 4
     - detailed placement, 8 contexts
     - +78.7
     - 0
     - not run
     - not run
     - not run
     - 19,443
     - 57.4%
     - wsu_bank_place.rst
   * - wsu_bank 5
     - detailed placement, ``bank_id`` budget without exception
     - -82.6
     - -421.8
     - not run
     - not run
     - not run
     - 
     - 
     - wsu_bank_place.rst
   * - wsu_bank 7
     - detailed placement, 9 contexts
     - +78.2
     - 0
     - not run
     - not run
     - not run
     - 20,164
     - 58.9%
     - wsu_bank_place.rst
   * - wsu_ingress 1
     - detailed placement
     - -47.9
     - -4,080.2
     - not run
     - not run
     - not run
     - 22,253
     - 54.2%
     - wsu_ingress_place.rst
   * - wsu_ingress 3
     - detailed placement
     - -39.5
     - -39.5
     - not run
     - not run
     - not run
     - 22,443
     - 54.3%
     - wsu_ingress_place.rst
   * - wsu_ingress 4
     - detailed placement, reset budget 50%
     - +9.5
     - 0
     - not run
     - not run
     - not run
     - 22,438
     - 54.3%
     - wsu_ingress_place.rst
   * - wsu_top 3
     - detailed placement, views with clock tree paths
     - -2,242.7
     - -1,037,357.8
     - not run
     - not run
     - not run
     - 
     - 
     - wsu_top_place.rst
   * - wsu_top 6
     - detailed placement
     - +121.3
     - 0
     - not run
     - not run
     - not run
     - 15,794 own
     - 78.7% with partitions
     - wsu_top_place.rst
   * - wsu_bank route 1
     - routed, sign-off FAIL (structure, routing, electrical, record)
     - +36.8
     - 0
     - +2.9
     - 0
     - 1 router marker, 0 DRC
     - 22,487
     - 62.9%
     - partitions_route.rst
   * - wsu_ingress route 1
     - routed, sign-off FAIL (structure, record)
     - +13.6
     - 0
     - +0.8
     - 0
     - 0
     - 23,938
     - 56.8%
     - partitions_route.rst
   * - wsu_bank route 2
     - routed, sign-off FAIL (grid, ir, clocks)
     - +37.1
     - 0
     - +6.5
     - 0
     - 0
     - 23,177
     - 60.3%
     - partitions_route.rst
   * - wsu_ingress route 2
     - routed, sign-off FAIL (grid, ir)
     - +22.3
     - 0
     - +4.2
     - 0
     - 0
     - 24,261
     - 57.2%
     - partitions_route.rst
   * - wsu_bank route 3
     - routed, sign-off FAIL (clocks: slew, listed)
     - +43.0
     - 0
     - +6.5
     - 0
     - 0
     - 22,972
     - 59.9%
     - partitions_route.rst
   * - wsu_ingress route 3
     - routed, SIGNOFF PASS
     - +31.8
     - 0
     - +0.4
     - 0
     - 0
     - 23,826
     - 56.6%
     - partitions_route.rst
   * - wsu_top route 1
     - global route, did not converge (1,356 overflows at the spine's lower corners)
     - 
     - 
     - 
     - 1,356
     - not run
     - 
     - 
     - wsu_top_route.rst
   * - wsu_top route 2
     - detailed route stopped at 1,067 markers (global route: no overflow)
     - +34.8 at global route, estimate
     - 0
     - -25.7, estimate
     - 0
     - 1,067 router markers
     - 20,346 own
     - 79.5% with partitions
     - wsu_top_route.rst
   * - wsu_bank route 4
     - sign-off FAIL: setup at SS on input ports (20 ps hold margin)
     - -48.3
     - -281.3
     - +15.6
     - 0
     - 0
     - 24,387
     - 61.6%
     - partitions_route.rst
   * - wsu_ingress route 4
     - sign-off FAIL: setup at SS on input ports (20 ps hold margin), run stopped
     - -45.8
     - -2,639
     - not read
     - 0
     - not run
     - 
     - 
     - partitions_route.rst
   * - wsu_top route 3
     - probe on the second floorplan: routed, 0 markers, GDS; sign-off in part, FAIL
     - +29.1
     - 0
     - -2.2
     - 0
     - 0 router markers, DRC not run
     - 
     - 
     - wsu_top_route.rst
   * - wsu_bank route 5
     - SIGNOFF PASS
     - +45.7
     - 0
     - +5.8
     - 0
     - 0
     - 22,951
     - 59.9%
     - partitions_route.rst
   * - wsu_ingress route 5
     - SIGNOFF PASS
     - +13.8
     - 0
     - +7.6
     - 0
     - 0
     - 23,923
     - 56.5%
     - partitions_route.rst
   * - wsu_top route 4
     - SIGNOFF OPEN: hold, clock slew and port skew, IR drop (listed)
     - +45.8
     - 0
     - -9.7
     - 0
     - 0
     - 19,913 own
     - 74.7% with partitions
     - wsu_top_route.rst
   * - wsu_bank route 6, denser grid
     - SIGNOFF PASS
     - +32.5
     - 0
     - +7.3
     - 0
     - 0
     - 22,963
     - 60.0%
     - grid_rebuild.rst
   * - wsu_ingress route 6, denser grid
     - SIGNOFF OPEN: setup -0.9 ps on one input port, one slew (listed)
     - -0.9
     - -0.9
     - +8.4
     - 0
     - 0
     - 23,861
     - 56.4%
     - grid_rebuild.rst
   * - wsu_ingress ECO 1 and 2
     - ECO detailed routing ended with 40 and 72 markers after a DRT-1231 stop; not judged
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - grid_rebuild.rst
   * - wsu_top route 5, denser grid, first ECO
     - SIGNOFF FAIL: slew on 16 pins up to 490 ps
     - +7.3
     - 0
     - +8.6
     - 0
     - 0
     - 19,969 own
     - 74.7% with partitions
     - grid_rebuild.rst
   * - wsu_top route 5, third ECO
     - SIGNOFF OPEN: levels (the ingress is OPEN) and throughput (listed)
     - +7.3
     - 0
     - +1.4
     - 0
     - 0
     - 19,974 own
     - 74.7% with partitions
     - grid_rebuild.rst
   * - wsu_ingress ECO, threshold-voltage swaps (3 cells)
     - SIGNOFF PASS
     - +15.1
     - 0
     - +8.4
     - 0
     - 0
     - 23,861
     - 55.9%
     - closing_rounds.rst
   * - wsu_top route 6, partition clock pins delayed, ECO
     - SIGNOFF OPEN: throughput (listed)
     - +28.4
     - 0
     - +3.4
     - 0
     - 0
     - 19,865 own
     - 74.7% with partitions
     - closing_rounds.rst
   * - wsu_bank 833 MHz ECO (no cell swapped)
     - SIGNOFF PASS at 1.2 ns
     - +20.0
     - 0
     - +7.3
     - 0
     - 0
     - 22,963
     - 59.5%
     - closing_rounds.rst
   * - wsu_ingress 833 MHz ECO (4 cells swapped)
     - SIGNOFF PASS at 1.2 ns
     - +15.5
     - 0
     - +8.0
     - 0
     - 0
     - 23,861
     - 55.9%
     - closing_rounds.rst
   * - wsu_top 833 MHz ECO (25 cells swapped)
     - SIGNOFF OPEN at 1.2 ns: throughput (listed)
     - +28.4
     - 0
     - +3.4
     - 0
     - 0
     - 19,865 own
     - 74.7% with partitions
     - closing_rounds.rst
   * - wsu_top route 7, gated branches delayed, ECO
     - SIGNOFF OPEN: throughput (listed)
     - +48.5
     - 0
     - +5.2
     - 0
     - 0
     - 19,939 own
     - 74.8% with partitions
     - closing_rounds.rst
   * - wsu_top route 7, 833 MHz ECO (3 cells swapped)
     - SIGNOFF OPEN at 1.2 ns: throughput (listed)
     - +23.5
     - 0
     - +5.2
     - 0
     - 0
     - 19,939 own
     - 74.8% with partitions
     - closing_rounds.rst
   * - all levels rebuilt from an empty build folder
     - SIGNOFF PASS (bank, ingress), OPEN for throughput only (top); same figures as route 7
     - +48.5 (top)
     - 0
     - +5.2
     - 0
     - 0
     - 111,544 over all levels
     - 74.8% with partitions
     - clean_rebuild.rst
   * - wsu_top 833 MHz ECO, partition paths held to 30 ps more margin (8 cells swapped)
     - SIGNOFF OPEN at 1.2 ns: throughput (listed); flat setup -0.2 to +10.3 ps
     - +33.4
     - 0
     - +5.2
     - 0
     - 0
     - 19,939 own
     - 74.8% with partitions
     - clean_rebuild.rst
   * - flat timing of all levels, one corner a session (800 and 833 MHz)
     - own check PASS; setup +25.5 and +11.0, hold +5.2 at both (was +1.8)
     - +25.5 / +11.0
     - 0
     - +5.2
     - 
     - 
     - 135,667 leaf cells
     - 
     - flat_timing_corners.rst
   * - find hop and peak step rate on the RTL (workload, collide, dense)
     - own check PASS; fastest hop 6 cycles on all 16 bank pairs, peak 4 steps a cycle
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - find_hop.rst
   * - cells of the routed top by kind (800 MHz base, ECO)
     - own check PASS; 19,939 own cells in 12 classes, 3,211 hold buffers (about 2,339 beyond need)
     - 
     - 
     - 
     - 
     - 
     - 19,939 own
     - 
     - top_cells.rst
   * - open and tied partition ports of the routed top
     - own check PASS; 83 partition pins open or tied, 76 partition cells behind them
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - top_unused_ports.rst
   * - reset mutants of the gated registers (core_reset, cfg_reset, reset_min)
     - own check FAIL: 3 of 6 caught, 3 survivors masked by a functional clear (listed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - reset_mutants.rst
   * - hand-off set read back (both revisions, clean run of 2e6c1ab)
     - own check PASS; 6 folders, 64 files, every loaded net annotated, only the platform's STA-1212 warnings; port paths within 5.7 ps of sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff_readback.rst
   * - find hop and peak step rate with the routed bank netlist (workload, collide, dense)
     - own check PASS; the same figures as on the RTL, traces equal but for the power-up reset line
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - find_hop_netlist.rst
   * - make signoff from an empty build folder on 2e6c1ab (both revisions, every own check)
     - SIGNOFF PASS (bank, ingress, both revisions), OPEN for throughput only (top, both); outline goal passes at every level; same figures and netlists as the clean rebuild
     - +48.5 (top), +33.4 (top, 833 MHz)
     - 0
     - +5.2
     - 0
     - 0
     - 111,544 over all levels
     - 74.8% with partitions
     - clean_run.rst
   * - make throughput on 99b91b9 (all 2,000 design-density windows on the RTL)
     - 703 of each 1,000 windows within 2,500 cycles; worst 166,389; check fails (listed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - throughput.rst
   * - release 1.1: make handoff from an empty build folder on 371f965, sign-off runs on 99b91b9 and b132633, every own check, release bars on dfbfd12
     - SIGNOFF PASS (bank, ingress, both revisions, with and without the release bars), OPEN for throughput only (top, both; FAIL on it alone under the release bars); every figure equal to release 1.0's
     - +48.5 (top), +33.4 (top, 833 MHz)
     - 0
     - +5.2
     - 0
     - 0
     - 
     - 
     - release_1_1.rst
   * - make sim and sign-off's bench check on dfbfd12 (bench time)
     - 85.4 s idle and 116 s shared against 40 s; the 16 workload windows alone take 2.4 million cycles, about 33 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_time.rst
   * - ci-flow
     - wsu_bank global placement and checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ci_flow.rst
   * - make throughput on 3339816 (release 2.0 RTL)
     - 994 and 995 of the first 1,000 windows of each set within 2,500 cycles, 389 of 2,378 over, worst 189,417
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - throughput_2_0.rst
   * - wsu_ingress, release 2.0
     - routed, SIGNOFF PASS at 800 and 833 MHz
     - +14.1, +16.6 (833 MHz)
     - 0
     - +7.0
     - 0
     - 0
     - 22,406 placed
     - 54.3% placed, 56.1% routed
     - release_2_0.rst
   * - wsu_bank, release 2.0
     - routed (detailed routing 2 h 05 min), SIGNOFF PASS at 800 MHz, and 833 MHz (+19.6 ps, no cell changed)
     - +32.1
     - 0
     - +7.5
     - 0
     - 0
     - 21,156 placed
     - 56.7% placed, 60.7% routed
     - release_2_0.rst
   * - wsu_top, release 2.0
     - routed on the routed partitions' views, hold recovery, ECO round; SIGNOFF FAIL at 800 and 833 MHz on hold (-7.9 ps, 6 ``cfg_clk`` scan inputs) and port skew (104.3 ps, skid buffer registers), the 833 MHz run also on its frozen check (error, the round changed nothing)
     - +46.7, +21.7 (833 MHz)
     - 0
     - -7.9
     - 0
     - 0
     - 20,991 of its own
     - 74.0% placed, 75.1% routed
     - release_2_0.rst
   * - hold pass on a copy of the routed top of release 2.0 (``eco_hold.tcl``, 5a25049)
     - 6 delay cells, 12 nets rerouted; sign-off's slack check 30 of 30, clocks still failing on port skew
     - +45.2
     - 0
     - +5.2
     - 
     - 0 router violations
     - 20,997 of its own
     - 
     - release_2_0.rst
   * - make reset-mutants on c4df53a, and on 580372d
     - 3 of 8 caught, both
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - reset_mutants.rst
   * - release 2.0's new bank mutant survivors applied by hand (1, 96, 104), all twelve runs, on e718097 and e31ffb8
     - all three masked at the unit's ports (104 changes only cycles and the union order); new face windows in rounds fail on the undrawn sibling of 104
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants_2_0.rst
   * - clean make signoff of release 2.0 on e718097, bank and ingress
     - sign-off at both clocks: bank PASS, ingress FAIL on one hold endpoint and one clock pin
     - +32.1 and +13.1 at SS
     - 
     - +7.5 and -0.7 at FF
     - 
     - pass
     - 
     - 
     - clean_run_2_0.rst
   * - ingress ECO round of 1d70074 by hand on a copy of that run's ingress
     - repair round, hold pass and Vt swaps, flow timing only
     - +16.7 at SS
     - 
     - +5.8 at FF
     - 
     - 0 router violations
     - 24,152
     - 
     - clean_run_2_0.rst
   * - second clean make signoff of release 2.0 on ddff210, bank and ingress (ingress runs repeated at b5a70c0 without its two stale pending rows)
     - sign-off at both clocks: bank PASS, ingress PASS
     - +32.1 and +16.9 at SS; +19.6 and +11.0 at 833 MHz
     - 
     - +7.5 and +5.1 at FF
     - 
     - pass
     - 24,046 and 24,152
     - 
     - clean_run_2_0_second.rst
   * - top's hold stage in that run (flow timing)
     - hold buffers 3,633 to 3,039
     - +24.1 at SS
     - 
     - -10.3 to +2.8 at FF
     - 
     - 0 router violations
     - 
     - 
     - clean_run_2_0_second.rst
   * - hold stage by hand on a copy of that run's routed bank, signed off at 800 MHz
     - hold buffers 2,320 to 1,803; SIGNOFF PASS, 28 passed
     - +33.3 at SS
     - 
     - +5.5 at FF
     - 
     - 0 router violations
     - 23,531
     - 
     - clean_run_2_0_second.rst
   * - rebuild after the repairs of release 2.0 (3f8b522 to 64378f9), bank
     - sign-off at both clocks: PASS, every figure as before
     - +32.1 at SS; +19.6 at 833 MHz
     - 
     - +7.5 at FF
     - 
     - pass
     - 24,046
     - 
     - release_2_0_repairs.rst
   * - same rebuild, ingress base and its ECO round (round's own timing)
     - routed; base ECO round fails (DRT-1231, markers on its own nets)
     - +1.0 at SS before the round, -22.6 after
     - 
     - -10.5 at FF before, -8.8 after
     - 
     - 0 router violations in the base; 151 after the round
     - 24,157
     - 
     - release_2_0_repairs.rst
   * - same rebuild, ingress with repeaters (28bbc83), signed off at both clocks
     - SIGNOFF FAIL at both: port register skew 83.5 ps at SS; at 833 MHz also setup
     - +0.5 at SS; -12.0 at 833 MHz
     - 
     - +2.7 at FF
     - 
     - pass
     - 24,035
     - 
     - release_2_0_repairs.rst
   * - ingress of ec2b333 (port-register leaves in the clock tree stage), second clone
     - SIGNOFF FAIL at both clocks on port register skew alone, 71.3 ps at SS
     - +13.3 at SS; +0.8 at 833 MHz
     - 
     - +7.7 at FF
     - 
     - 0 router violations
     - 24,109
     - 
     - release_2_0_repairs.rst
   * - top, clock tree stage on a scratch build: old and new repair order (flow timing)
     - hold buffers 3,697 and 3,079
     - +2.6 at SS, both
     - 
     - -57.3 (193 endpoints) and -57.2 (281) at FF
     - 
     - not routed
     - 21,408 and 20,790
     - 
     - release_2_0_repairs.rst
   * - third clean run of make signoff (077a2fb, 2e9b989), bank
     - sign-off at both clocks: PASS, final database identical to the rebuild's
     - +32.1 at SS; +19.6 at 833 MHz
     - 0
     - +7.5 at FF
     - 
     - pass
     - 24,046
     - 
     - clean_run_2_0_third.rst
   * - same run, ingress with its base ECO round
     - sign-off at both clocks: PASS (27 and 28 passed); port skew 46.6 ps
     - +33.8 at SS; +21.3 at 833 MHz
     - 0
     - +0.1 at FF
     - 
     - pass
     - 24,187
     - 
     - clean_run_2_0_third.rst
   * - same run, top
     - routed; hold stage after routing failed with 558 router violations on its own nets
     - +29.8 at SS before the stage, -77.9 after (flow timing)
     - 
     - -17.7 at FF before, +3.9 after (flow timing)
     - 0 at global route
     - 0 after detailed route; 558 after the hold stage
     - 21,388 before the stage
     - 
     - clean_run_2_0_third.rst
   * - scratch copy of that run, top, hold stage with every signal net rerouted (``04f8a34``)
     - hold stage: 896 hold buffers removed, 300 cells added; base ECO round then stopped in its
       hold repair (RSZ-3009)
     - -27.9 at SS after the stage (flow timing)
     - 
     - +4.1 at FF after the stage (flow timing)
     - 
     - 0 after the hold stage
     - 20,792 after the stage
     - 
     - top_2_0_resumed.rst
   * - third clean run's build, top resumed at ``c00c484``
     - base ECO round with a second port register step: hold -46.4 ps at FF once rerouted, -28.4
       after its hold pass; stopped before sign-off
     - -24.0 at SS after the round (flow timing)
     - 
     - -28.4 at FF on 85 endpoints (flow timing)
     - 0
     - 0
     - 21,099 after the round
     - 
     - top_2_0_resumed.rst
   * - same build, top resumed at ``aa44518``, judged at ``d19d52c``
     - sign-off at both clocks: OPEN on the throughput goal alone; port skew 30.0 ps, clock slew
       50.9 ps
     - +23.8 at SS; +17.1 at 833 MHz
     - 0
     - +4.5 at FF
     - 0
     - pass
     - 20,803
     - 75.0%
     - top_2_0_resumed.rst

Utilization counts cells, taps and macros over the core. At the top it counts the partitions as macros.
