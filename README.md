# Seixal-WSU

Seixal-WSU is the seam-window stitching unit of a surface-code decoder ASIC. It takes the boundary records of two window decoders running side by side, keeps the 4,096 vertices of the cut between them in four SRAM banks as a union-find forest, grows the odd clusters that touch the cut round by round until each is even or touches a boundary, peels each cluster into corrections, and sends them as a 128-beat bitmap. It is built in ASAP7 for 800 MHz at SS, 0.63 V, 100 C, with 833 MHz to follow by timing ECO. The design has four copies of the hardened bank partition, one ingress partition and a top with crossbars, sequencer and an AXI4-Lite register file, with 15 SRAM macros in all.

![wsu_top routed: four banks at the corners, the ingress below the spine in the middle column](runs/wsu_top_route.png)

**Release 2.0, in progress, not signed off.** Release 2.0 is revision B of the RTL (`doc/spec.rst`, "Revisions"). It opens the cut plane's time faces, so that a cluster that grows across round 0 or round 63 touches a boundary, releases the face edges through the banks in the peel, ties the closing of the outer faces of an experiment to window numbers, and takes the port items of the specification's "Next revision": a registered `cor_ready` behind a two-entry skid buffer, 19 scan chains, `sts_face` in place of `sts_stalled` and no constant partition port bits. On the release 2.0 RTL, 994 and 995 of the first 1,000 windows of each design-density set meet 2,500 cycles, against 703 in release 1.1, and no window ends at the round limit; the windows that the model's 100,000-window extension joined to the sets still take up to 189,417 cycles, so `make throughput` fails (`runs/throughput_2_0.rst`).

Five faults of release 2.0 were then repaired (review rows C1 to C5): a window is now numbered and takes `CTRL` and `EXPERIMENT` at its first accepted beat, so the procedure between experiments closes the faces of the right windows; the stream readies are gated with the `rst_n` pin and `cor_valid`, `BVALID` and `RVALID` take their reset pins; `RECORDS` and `IGNORED` count to 8,192; the top repairs setup and hold once, after every clock delay is in place; and the hand-off set holds every ECO script. Each level's 833 MHz frozen table follows its round, from the base's netlist when the round changes no cell. The bench has a check for each fault, each seen to fail on the RTL before the repairs, and all twelve runs pass on the repaired RTL.

The third clean run of `make signoff` (2026-12-27, commit `077a2fb` with `2e9b989`, `runs/clean_run_2_0_third.rst`) gave **SIGNOFF PASS for `wsu_bank` and `wsu_ingress` at 800 and 833 MHz**, each 833 MHz round judged from the base's netlist by its frozen check, and stopped in the top's hold stage. The top was then resumed in the same build with four flow changes that touch only the top (`04f8a34`, `dedaec5`, `c00c484`, `aa44518`; `runs/top_2_0_resumed.rst`): its ECO sessions route every signal net again on its guides, its clock tree stage gives late port registers leaves of their own, and its base ECO round ends with threshold-voltage swaps in place of a second port register step. Judged at `d19d52c`, **`wsu_top` gave SIGNOFF OPEN at 800 and 833 MHz on the throughput goal alone** (27 and 28 checks passed): setup +23.8 and +17.1 ps at SS, hold +4.5 ps at FF, port skew 30.0 ps, clock slew 50.9 ps at TT, and the 833 MHz frozen check passed on the round's layout. The first runs had also failed `clocks` on a pending row with nothing left failing under it, which `d19d52c` removes, and `levels`, because the ingress's final GDS had been written again from a byte-identical database; the ingress's run was repeated and passed (`runs/top_2_0_resumed.rst`). Of the own checks, `physical-checks` fails on port skew across levels (72.3 ps at SS from the ingress's stream registers, against 62.5), and `throughput` and `reset-mutants` fail as listed. Release 2.0 is not signed off and not tagged.

**Release 1.1, not signed off as a whole.** Release 1.1 (tag `v1.1`) keeps release 1.0's RTL, flow, constraints and layouts, and measures the throughput requirement on a design-density workload derived from circuit-level noise and two emulated window decoders (`doc/spec.rst`, "Design-density workload"). On it, 703 of the 1,000 windows of each set meet 2,500 cycles, and the worst takes 166,389 cycles (`runs/throughput.rst`), against 87,470 on release 1.0's workload, which stays as the stress run. `wsu_bank` and `wsu_ingress` give SIGNOFF PASS at both clocks in release 1.1's own runs, with every figure equal to release 1.0's (`runs/release_1_1.rst`). `wsu_top` is SIGNOFF OPEN at both clocks on its throughput goal alone, with 27 and 28 checks passed and every other figure equal to release 1.0's; these top runs ended after the tag, on the same build and code. With the release bars (`--release`), applied after the tag on `dfbfd12` on the same build, both partitions pass at both clocks and the top fails at both on the throughput goal alone, as in release 1.0. Every own check passes but `make throughput` and `make reset-mutants`. Release notes are in `doc/release.rst`, and integration notes for the chip in `doc/integration.rst`.

**Release 1.0** is the 800 MHz base and its 833 MHz timing ECO, tagged `v1.0` on commit `a8114de`. Every level was built from an empty build folder and judged by the `signoff` command at both revisions in one clean run of `make signoff` on commit `2e6c1ab` (`runs/clean_run.rst`). `wsu_bank` and `wsu_ingress` gave SIGNOFF PASS at both clocks, with and without the release bars. `wsu_top` passed every other check, among them setup, hold, clock slew, port skew, static IR drop, DRC, LVS, equivalence, the outline goal and the partitions' verdicts, and was OPEN at both clocks (FAIL under `--release`) on the throughput goal alone. RTL freeze for the 800 MHz base is declared at commit `a4c8872` (see `doc/spec.rst`, "Revisions"). Of the project's own checks, every one passes on the clean run's databases but `make reset-mutants`, whose three survivors are listed below, and `make throughput`, which fails on the windows over 2,500 cycles.

## Targets and measured results

Figures are release 2.0's unless a row names release 1.x. The partitions' figures come from the third clean run of `make signoff` on `077a2fb` with `2e9b989` (`runs/clean_run_2_0_third.rst`, `runs/signoff.csv`), on the repaired RTL and flow. The top's layout and sign-off figures, and the own checks that read the routed top, come from the same build with the top resumed at `aa44518` and judged at `d19d52c` (`runs/top_2_0_resumed.rst`). Release 1.x's figures are from the clean run of `make signoff` on `2e6c1ab` (`runs/clean_run.rst`) and release 1.1's runs (`runs/release_1_1.rst`). Slacks are sign-off's, with extracted parasitics, 5% OCV and 10% on the SRAMs; the SRAM views are typical only, so every slack through an SRAM is an estimate, and the top reads the partitions through their timing views.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off at 800 MHz | SIGNOFF PASS at every level | third clean run with the top resumed: bank PASS, ingress PASS, **top OPEN** on the throughput goal alone (27 passed); release 2.0 before the repairs: top FAIL on hold (-7.9 ps) and port skew (104.3 ps); release 1.1: bank and ingress PASS, top OPEN on the throughput goal alone | `make signoff-LEVEL`, `runs/clean_run_2_0_third.rst`, `runs/top_2_0_resumed.rst` |
| Sign-off at 833 MHz (ECO) | SIGNOFF PASS at every level | third clean run with the top resumed: bank PASS and ingress PASS, their frozen checks from the base's netlist, **top OPEN** on the throughput goal alone (28 passed), its frozen check passed on the round's layout; release 2.0 before the repairs: top FAIL on hold, port skew and its frozen check; release 1.1 as at 800 MHz | `make signoff-eco833-LEVEL` |
| Release bars | SIGNOFF PASS with `--release` at every level | not run on release 2.0; release 1.0 and 1.1: bank and ingress PASS at both revisions, top FAIL at both on the throughput goal alone (`runs/release_1_1.rst`) | `signoff run --release` |
| Outline | top 66,820 um2, bank 8,950, ingress 10,130 | 66,815.1, 8,946.8 and 10,122.5 um2, at both revisions of releases 1.x and 2.0 | sign-off goal `die_area_um2` |
| Core clock, setup at SS | 1.25 ns, func | +32.1 ps (bank), +33.8 ps (ingress), +23.8 ps (top); release 1.1: +32.5, +15.1 and +48.5 ps | sign-off `slack` |
| ECO clock, setup at SS | 1.20 ns, func | +19.6 ps (bank), +21.3 ps (ingress), +17.1 ps (top); release 1.1: +20.0, +15.5 and +33.4 ps | sign-off `slack`, variant `eco833` |
| Hold at FF | at least 0 | +7.5 ps (bank), +0.1 ps (ingress), +4.5 ps (top), at both revisions; release 1.1: +7.3, +8.4 and +5.2 ps | sign-off `slack` |
| Shift mode, 10 ns | setup and hold met | setup +2.22 ns (bank), +2.22 ns (ingress), +1.78 ns (top); hold as in func | sign-off `slack` |
| ECO changes | at most 3% of cells, clock tree as the base | 833 MHz rounds: 0 cells in both partitions, 15 threshold-voltage swaps on the top (0.07%), each frozen check passed; base rounds: ingress 0.41%, top 0.53% and 13 swaps (release 1.1: 0, 4 and 8 flavor swaps at 833 MHz) | sign-off `frozen` |
| SLVT share | at most 32% per level | 15.6% (bank), 8.3% (ingress), 3.5% (top) | `make physical-slvt-share` |
| Flat timing across levels | setup at SS and hold at FF met | setup +23.8 ps, hold +0.1 ps (the ingress's own worst path); at 833 MHz +17.1 ps and +0.1 ps; release 1.1: +25.5 and +5.2 ps | `make physical-flat-timing`, `make physical-checks-eco833` |
| Port register skew | 5% of the period | 10.6 ps (bank), 46.6 ps (ingress), 30.0 ps (top, 138 `clk` port registers); **across levels 72.3 ps at SS** from the ingress's stream registers, against 62.5 ps (release 1.1: 34.8 ps at the top, 38.5 ps across levels) | sign-off `clocks`, `make physical-port-skew` |
| Seam window at design density, set `ends` (RTL) | at most 2,500 cycles | **worst 189,417**, mean 13,207 over 1,306 windows; 994 of the first 1,000 meet it (worst 12,417, release 1.1: 703), none of the 306 joined windows; none at the round limit | `make throughput` on `3339816` (`runs/throughput_2_0.rst`) |
| Seam window at design density, set `far` (RTL) | at most 2,500 cycles | **worst 153,795**, mean 6,610 over 1,072 windows; 995 of the first 1,000 meet it (worst 28,668, release 1.1: 703), none of the 72 joined windows; none at the round limit | `make throughput` on `3339816` |
| Bench figure `window_cycles` | at most 2,500 cycles | **189,421** (the 16 slowest windows of release 2.0's measurement, each after its predecessor) | bench `+test=workload` on `0e57d83` |
| Stress workload (release 1.0's) | recorded, no bound | 72,858 cycles with both faces open (87,470 in release 1.1; 8 windows of at most 30 rounds) | bench `+test=stress` |
| Seam window, reference model, both sets | at most 2,500 cycles | worst 160,431 and 129,917 as specified with the faces open; 15,553 and 12,535 with release 2.1's frontier rounds; floor of half-edge rounds 4,272 and 3,936 | `doc/model.rst`, "Design-density workload" |
| Bank cells | 21,000 estimated | 22,107 synthesized with `FIND_CONTEXTS` = 9, 24,046 routed (release 1.1: 21,111 and 22,963) | sign-off `size`, `placement` |
| Ingress cells | 18,000 estimated | 24,195 synthesized, 24,187 routed | sign-off `size`, `placement` |
| Top's own cells | 13,000 estimated | 16,100 synthesized, 20,803 routed (release 1.1: 15,017 and 19,939) | sign-off `size`, `make top-cells` |
| Placed cells in all | about 115,000 | 116,270 over every level, the four banks counted each (release 2.0 before the repairs: 116,283; release 1.1: 111,544) | sign-off figure `all_levels_cells` |
| Utilization | 56% at start | bank 57.4% floorplanned, 60.7% routed; ingress 55.5% and 56.1% | `make physical-utilization` |
| Static IR drop | 0.7% partition, 2.2% top, under 3% summed | 0.31% (bank), 0.31% (ingress), 1.52% (top); sum 1.83%, 1.87% at 833 MHz | sign-off `ir`, `make physical-ir-sum` |
| Clock slew at TT | at most 60 ps | 43.7 ps (bank), 26.4 ps (ingress), 50.9 ps (top, after the base ECO round split the skid buffer's seven leaves) | sign-off `clocks` |
| Router markers, DRC, LVS | none beyond a stock block's | 0, 0, pass at every level and revision | sign-off `routing`, `drc`, `lvs` |
| Power, stress run | | 22.3 mW (bank), 22.3 mW (ingress), 116.0 mW (top with partitions); 118.4 mW at 833 MHz | sign-off `power` |
| Channels between partitions | under 10 um | 9.50 um (columns), 8.62 um (rows) on the routed top | `make check-floorplan-routed-top` |
| Find hop | at most 6 cycles without contention | fastest hop 6 cycles for each of the 16 ordered pairs of banks (80,895 hops in three bench runs of the repaired RTL, third clean run), on the RTL and with the routed bank netlist | `make find-hop`, `make find-hop-netlist` |
| Peak rate | four find or union steps a cycle | 4, in 1,874 cycles of the three runs; 1.43 on average in cycles with a step (third clean run) | `make find-hop` |
| Bench on RTL | every run passes, under 40 s together | 12 of 12 pass on the repaired RTL; **57.7 s** together in `make sim` on the machine of `runs/release_2_0_repairs.rst` (bench of `08b2b66`), 29.8 s of it the workload run; 85.4 s on the earlier machine at `dfbfd12` (listed below; `runs/bench_time.rst`) | sign-off `bench`, `make sim` |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (one exclusion) | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 20 of 20; bank 27 of 30 and 18 of 20; ingress 29 of 30 and 18 of 20 (all draws, control draws) | sign-off `mutants` |
| Scan chains | each flushed | 19 chains and 22,723 scan flops flushed through the routed top at both revisions, the longest 1,321 flops (release 1.1: 16 chains, 3,675 flops) | `make scan-shift`, `make scan-shift-eco833` |
| Four-state reset check | no unknown control output | pass with `pick_root` reset (`59fa8e5`): no control output unknown in 401 cycles, on the ingress synthesized from that RTL with release 2.0's top and bank netlists; release 2.0's netlists before it gave 2,364 unknown samples, all from four-state pessimism at the right side's root compare (`runs/xcheck_2_0.rst`) | `make xcheck` |
| Protocol models | no counterexample | pass with face edges and their release in both models (9 configurations, longest 54 s); C1 to C3 of the first protocol still found | `make model`, `make model-faults` |

## Using the repository

The project needs these tools on the path: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog (Debian package `iverilog`), KLayout, Python 3 with pytest and stim (1.16.0, for the noise model of the design-density workload), and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make sim` | builds the top-level bench with Verilator and runs its twelve runs |
| `make sim-pending` | bench runs that fail on the RTL as it stands, listed in `tb/bench.mk` with the reason (none now) |
| `make model-test` | tests of the reference model (`model/wsu_model.py`) and of the noise model (`model/seam_noise.py`, which needs the Python package stim) |
| `python3 model/seam_noise.py stencil`, `fit`, `depth`, `sets`, `case` | the design-density workload: the noise stencil, the fit of p, the choice of depth, the two sets of `tests/cases/throughput/` and the directed cases |
| `make throughput`, `make throughput-select` | every window of both design-density sets on the RTL against 2,500 cycles and the workload run's figure, and the workload run's 16 slowest windows from that measurement |
| `python3 model/window_floor.py` | the floor of a window's cycles under any schedule of the growth rounds |
| `make model` | the Murphi protocol models as specified now (about 4 minutes, outside CI) |
| `make model-faults` | the first protocol's counterexamples, which must still show |
| `make synth-LEVEL`, `make place-LEVEL`, `make final-LEVEL` | synthesis, placement, and routing through fill and GDS of `wsu_bank`, `wsu_ingress` or `wsu_top` |
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL` | the stages between, each redone only when its inputs' content changes |
| `make eco-LEVEL` | the base's ECO round on a routed database, written as the flow variant `eco`: threshold-voltage swaps only on the ingress, clock leaf splits, repair and reroute on the top; their sign-off, views and hand-off read it |
| `make eco833-LEVEL`, `make signoff-eco833-LEVEL` | the 833 MHz timing ECO (flow variant `eco833`, constraints from `eco/833/constraints.patch`) and its sign-off run with `-D variant=eco833` |
| `make report-final-LEVEL` | cells, utilization, setup at SS and hold at FF of the routed level |
| `make views-LEVEL`, `make handoff` | timing views (one corner a session) and abstract LEF, and the hand-off set of every level, base and 833 MHz ECO, with an SDC for each mode and the ECO scripts, in `build/handoff/` |
| `make signoff-LEVEL`, `make signoff` | the sign-off run of one level, or every level rebuilt, the 833 MHz ECO included, and judged with the own checks below, each of which starts as soon as what it reads is built and keeps its log and exit status in `build/signoff/own` (hours) |
| `make scan-shift`, `make xcheck`, `make physical-checks` | the own checks: scan shift through all 19 chains, the four-state reset check in Icarus, and flat timing, port skew, SLVT share, utilization and the IR-drop sum |
| `make scan-shift-eco833`, `make physical-checks-eco833` | the same scan shift and physical checks on the 833 MHz ECO's databases, with its constraints, its 60 ps port-skew bar and its sign-off runs |
| `make find-hop`, `make find-hop-netlist` | the find hop length between every pair of banks and the peak step rate, from the bench with a probe in the banks, on the RTL and with the routed bank netlist |
| `make reset-mutants` | the reset runs on copies of the RTL, each without the reset in one gated enable (review R10) |
| `make top-cells`, `make top-cells-timing`, `make unused-ports` | the routed top's own cells by kind and the hold slack behind its buffers, and the partition ports that the top leaves open or ties |
| `make handoff-readback` | reads every hand-off folder back in fresh OpenROAD and OpenSTA sessions: abstracts, netlists with SPEF and each mode's SDC, and the Liberty views |
| `make scan-shift-demo`, `make xcheck-demo`, `make physical-demo`, `make find-hop-demo`, `make find-hop-netlist-demo`, `make reset-mutants-demo`, `make top-cells-demo`, `make unused-ports-demo`, `make handoff-readback-demo`, `make throughput-demo`, `make check-floorplan-demo`, `make check-floorplan-demo-top` | each own check on a bad input, where it must fail |
| `make ci-flow` | `wsu_bank` through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make check-floorplan-LEVEL`, `make check-floorplan-routed-top` | holds a placed level (or `CHECK_ODB`) to its floorplan and scan targets, and the routed top to them and to its channel widths |
| `make early` | `signoff run --early` on every level |
| `bash .ci/run` | what CI runs on every landing |

The test command that CI runs is `bash .ci/run`. It runs the reference model's tests, the find-hop check, `signoff run signoff/wsu_top.toml --only lock,design,bench,mutants,coverage`, the design checks of both partitions, the bank's flow through global placement with its checks, the floorplan check, synthesis of the ingress and the top, and `signoff run --early` on every level, and it ends with a line that counts the steps passed and failed. On the release commit `7d3a636` (tag `v1.1`) it passed all 12 steps in 48 minutes from a clean checkout with an empty HOME, on a machine shared with the release's sign-off runs; on `30a00b2`, which adds the bench time record, in 36 minutes beside the release bars' runs; on `a8114de` (tag `v1.0`) it passed in 22 minutes. On `568f688`, which carries release 2.0's RTL, bench, model and throughput record, it passed all 12 steps in 58 minutes with an empty HOME, on a machine shared with release 2.0's layout runs. On `dae6e99`, which adds the reset-mutant record of release 2.0, it passed all 12 steps in 55 minutes in the same way. On `7077316` it passed all 12 steps in 55 minutes beside the top's routing run. On `5e485b1`, which adds the clock leaf split's change and the clean run's top figures, it passed all 12 steps in 53 minutes with an empty HOME. On `43d7d9f`, which changes the ingress's ECO round and records the first clean run of release 2.0, it passed all 12 steps in 49 minutes with an empty HOME, beside that run's top. On `cb5e67f`, which adds `pick_root`'s reset and the parallel own checks of `make signoff`, it passed all 12 steps in 52 minutes, and on `255456c`, which adds the top's hold pass, the routing thread counts and release 2.0's layout record, in 50 minutes, both with an empty HOME beside release 2.0's sign-off runs. On `3800452`, which carries the repairs of release 2.0 and their bench checks, it passed all 12 steps in 33 minutes with an empty HOME on the new machine, beside the rebuild's sign-off runs, and on `e6822f2`, which adds the ingress's port-register leaves, in 36 minutes in the same way. On `077a2fb`, which gives every level's 833 MHz run the frozen table of its round, it passed all 12 steps in 46 minutes beside the third clean run, and on `567be41` and `2406ece`, which add that run's record, in 32 and 29 minutes.

## Documents

- `doc/spec.rst` is the specification: numbering, memories and layouts, streams, processing of a window, the union-find protocol, the find hop pipeline, clocks and resets, floorplan, layers, power and scan.
- `doc/interface.rst` lists the ports of every level and the registers, with the outcome wherever requests meet.
- `doc/integration.rst` gives the chip's integrators the hand-off set, the ECO rounds, pins, clocks, port budgets, scan chains, power and the views' limits.
- `doc/release.rst` holds the release notes of releases 1.1 and 1.0: what is signed off and what is not, the hand-off set and its read-back, the changes since RTL freeze, the known limits and how to rebuild.
- `doc/design_review.rst` is the review table: each fault found in the plan and since, its fix and the test or run that covers it.
- `doc/model.rst` describes the reference model and its phase estimates, and `doc/protocol_models.rst` the Murphi models.
- `runs/` holds the run records, layout pictures and path excerpts, with the table of runs in `runs/index.rst`.

## Open items

- **Seam throughput (review M1).** Release 2.0 opens the time faces (review W1, B1 to B4), so no window ends at the round limit and 994 and 995 of the first 1,000 windows of each design-density set meet 2,500 cycles (`runs/throughput_2_0.rst`). The windows that the model's 100,000-window extension joined to the sets need 24 to 62 rounds and take up to 189,417 cycles, because each round scans every live word three times; `make throughput` and the top's goal `bench_window_cycles` fail on them. Release 2.1's frontier rounds bring the model's worst window to 15,553 and 12,535 cycles, and the floor of any schedule of half-edge rounds on these memories is 4,272 and 3,936, so some of these windows cannot meet 2,500 with half-edge growth (`doc/model.rst`).
- **Bench time.** Sign-off's bench check passes with the note that the twelve runs took 101 s against 40 on a shared machine (CI on `568f688`); on the machine of the rebuild after the repairs they take 57.7 s. The workload run plays the 16 slowest windows of release 2.0's measurement, about 2.6 million cycles, and `long_window` holds a window past 2^20 cycles, so the limit follows the throughput fix (`runs/bench_time.rst` gives release 1.1's analysis).
- **Load phase.** On the stress workload the RTL's load takes about 930 cycles for 300 records against its budget of 450, because every repeated root runs a full union (review M2). Two record lanes bring the model's worst window to 446.
- **Bank network ports** reach 20.62 um from the die's centre line in the upper banks and 16.27 um in the lower ones on release 2.0's routed top (the floorplan check's figure, `runs/release_2_0.rst`), where the plan asks for 15 um. Release 1.1 reached 20.7 um.
- **Ingress** is a third over its cell estimate. The top gates the stream readies with its `rst_n` pin, so `rst_n` takes 40% of the period outside and its path to the ready ports 20% inside; the top's sign-off of the resumed build times that path with the rest, and it passes.
- **Scan chain balance.** Release 2.0 has 19 chains: 3 in each bank, 3 in the ingress, 3 on the top's `clk` registers and 1 on its `cfg_clk` registers. `make scan-shift` flushes all of them through the routed top at both revisions: 1,230 flops a bank chain, 1,302 to 1,303 an ingress chain, 1,320 to 1,321 on the top's `clk` and 93 on `cfg_clk` in the resumed top of the third clean run, so a pattern takes 13.22 us at the shift mode's 100 MHz.
- **Correction handshake timing.** Release 2.0 registers `cor_ready` in a two-entry skid buffer at the top's `cor_*` ports, so the port drives only the buffer's flops and the sequencer's count of drains in progress, and the drain sees a registered ready. Release 1.1's worst path, `cor_ready` into the drain, is gone from the ingress. In the resumed top of the third clean run the worst flat setup path runs from the sequencer's window cycle count into the status registers (+23.8 ps at 1.25 ns, +17.1 ps at 1.2 ns), and the skid buffer's registers meet the top's port skew (30.0 ps at SS).
- **Hold buffers beyond need.** Release 2.0's top flow removes, after detailed routing and with extracted parasitics, each hold buffer whose path keeps 5 ps at FF, TT and SS without it, and repairs hold again. On the resumed top of the third clean run it took 3,452 hold buffers to 2,959 (780 removed, 311 cells added), and the base ECO round added 48 delay cells (release 1.1: 3,197). The banks and the ingress keep release 1.x's hold repair in the flow. We ran the top's hold stage by hand on a copy of the second clean run's routed bank (`runs/clean_run_2_0_second.rst`): it took the bank's hold buffers from 2,320 to 1,803 (726 removed, 209 added), with setup +32.6 ps at SS and hold +5.5 ps at FF in func and +6.8 in shift in the flow's timing, and the reroute ended without a router violation. Sign-off gave that copy SIGNOFF PASS at 800 MHz (setup +33.3 ps at SS, hold +5.5 ps at FF); its 833 MHz revision was not made. The flow does not run it on the bank in release 2.0, because the clean run started without it.
- **Unused partition ports.** Release 2.0 removes `sts_stalled` and every constant bit of the partitions' command, record, update and control ports; only `bank_id` stays tied by design. `make unused-ports` now fails on any other open or tied partition pin.
- **Reset mutants.** `make reset-mutants` removes the reset from each gated enable in turn (review R10). On release 2.0 it catches 3 of 8: the status gate and both written-map gates. The live-map, root-seen and peel-map gates survive as in release 1.1, and so do the two new face-edge gates of the bank, although the bench now resets in every phase of a window, the peel and the face release included. Each surviving map is cleared or rewritten through its own gate (window start, `CTL_PREP`, `CMD_PREP`) before anything reads it, so we argue the survivors are masked at the ports (`runs/reset_mutants.rst`). The check fails and stays in `make signoff` as a listed miss.
- **Mutant survivors.** Each survivor was applied by hand to a copy of the RTL and all eleven bench runs compared cycle by cycle at the unit's ports, and the bench may not reach inside the unit. The update arbiter's inverted credit bit, the bitmap's inverted `drain_clear` and the bank pipeline's `s2_write` stuck at 1 are now caught, by the update-rate check in `dense`, a window resolved behind a held drain in `registers` and a scan-rate check in `rounds`. Nine survive:
  - with port activity identical to the RTL's in every run: `u_command.scanning` stuck at 0 in the bank's quiet term and `compute_toggle` in the ingress's busy term (one-cycle idle pulses, where the sequencer waits for four quiet cycles), `sts_stalled` stuck at 1 (not connected at the top), the reset of `req_i_credit` (only a crossbar still in reset could see the stray credit), `forward_valid` in the emitter's grant (no forward exists in the passes where the emitter sends), the reset of the ingress's `seen_enable` (the map is cleared when a window opens) and the peel start term (acts only while the pending map is empty);
  - with only timing that the specification leaves free: a constant in lane 3's single-edge test (a few cycles, and the correction bits of one window that ends at the round limit) and the halving slot's condition (stale halving writes, which the specification allows as best effort, make windows up to 11% slower).
  The level sign-off runs of `runs/signoff_rerun.rst` and of the clean run include these three bench checks and drew the same survivors. These are release 1.x's survivors. Release 2.0's draws caught bank 27 of 30 and 18 of 20, ingress 29 of 30 and 18 of 20, and top 29 of 30 and 20 of 20. Their survivors are release 1.x's six, whose arguments still hold on the revision B RTL, and three new ones in the bank's face logic: the lower face term of `grew`, `start_release` inverted in `scan_lane`, and the pending bit of (0, 16) stuck at 0. Each was applied by hand and all twelve runs traced at the ports (`runs/mutants_2_0.rst`). The first two leave every port unchanged, and the third changes only cycle counts and which valid correction a window gets, both of which the specification leaves free, so no test can catch them. The `rounds` run now holds three windows with a lone odd root on every face column, which catch a related face mutant that the draws did not pick.
- **Partition views carry no OCV.** `write_timing_model` leaves the 5% derates out of the partitions' Liberty views, so the top's sign-off reads a path that starts or ends at a partition better than flat timing does, by 23.7 ps on `cor_ready` at 1.2 ns (`doc/spec.rst`, "Partition timing views"). Flat timing of all levels is the check of those paths at both revisions, and the 833 MHz round at the top keeps 30 ps more margin on them. The unit's own views have the same limit, and `doc/integration.rst` ("Timing views") gives the margin a chip should keep on them.
- **Four-state reset check (release 2.0).** `make xcheck` failed on release 2.0's synthesized netlists because the four-state cell models let the unknown `pick_root`, a register without a reset, through the right side's reconverging root compare at the first update of a window. An exact evaluation of those cones and five two-state runs from random power-up states showed that silicon holds defined values there (`runs/xcheck_2_0.rst`). `pick_root` now resets to 0 (`59fa8e5`), and the check passes on the ingress synthesized from that RTL. The third clean run's layouts carry it.
- **Ingress port registers.** The ingress's clock tree stage and its base ECO round give port registers that come more than 15 ps after the mean clock arrival leaves of their own near the mean (`e6822f2`, `d43954c`), as the top's clock tree stage does (`dedaec5`). In the third clean run the round moved 52 such registers onto 10 new leaves, and sign-off read port skew 46.6 ps against 62.5 and hold +0.1 ps at FF, so the ingress meets hold with almost no margin. Every run of the round's incremental route stops once at DRT-1231 on `u_bitmap.g_written[1].written[122]/SE`, a pin that it does not touch, and finishes after rerouting that net.
- **Release 2.0's top.** The third clean run stopped in the top's hold stage, whose incremental reroute left 558 router violations, most of them V6 cut spacing that no later pass removed (`runs/clean_run_2_0_third.rst`). We resumed the top in the same build with four changes that touch only the top (`runs/top_2_0_resumed.rst`): the top's ECO sessions remove every signal net's wires, so that the router starts from the guides as in the first route (`04f8a34`); the clock tree stage moves late port registers onto leaves of their own before its one repair (`dedaec5`); the nets into the four kept scan-out port buffers are kept out of repair in routed sessions, where a hold repair had stopped with RSZ-3009 (`c00c484`); and the base ECO round runs no second port register step and ends with threshold-voltage swaps (`aa44518`). The hold stage and both rounds then rerouted without a router violation, and sign-off gave the top OPEN at both clocks on the throughput goal alone. Each full reroute of the top takes about 20 minutes. The run record gives two scratch builds that led to the changes, and the build was resumed with `-o` for two stages whose inputs changed only in a comment or in a line that names another level; a scratch copy reproduced the ingress's ECO round at the new commit byte for byte.
- **Clean run.** Three clean runs of `make signoff` of release 2.0 have been made: at `e718097` (`runs/clean_run_2_0.rst`), at `ddff210` (`runs/clean_run_2_0_second.rst`, whose machine was replaced before its top finished) and at `077a2fb` with `2e9b989` (`runs/clean_run_2_0_third.rst`), which passed both partitions at both clocks and stopped in the top's hold stage; its top was finished by the resumed build at `aa44518`. No single clean run at one commit has yet built and judged every level with the top's present flow. On this machine kind a clean run needs about 50 GB of memory and swap together, because both partitions reach detailed routing together (28 GB and 20 GB); the third run's first bank route was killed by the kernel with 47 GB and no swap.
- **Port skew across levels.** `make physical-checks` at both revisions fails on port skew across levels alone: the ingress's stream port registers come 72.3 ps ahead of the mean of every level's `clk` registers at SS (ingress mean 602.3 ps, all levels 654.0 ps), against 62.5 ps. The top's clock tree stage delays the ingress's `clk` pin to within 9.6 ps of its own registers' estimated mean, and the routed top's registers then came later; each level passes its own port skew (ingress 46.6 ps, top 30.0 ps). Flat timing passes at both revisions.
- **Stage digests.** The flow's stage digests name each input by its path from the repository's root (`19fc5aa`), so a build folder copied to a clone elsewhere keeps its stages; the rebuild after the repairs used this to pull each repair into its clone without redoing unchanged stages.
- **Find hop and peak rate** are measured without delays, on the RTL and with the four banks from the routed bank netlist, which give the same figures (`runs/find_hop.rst`, `runs/find_hop_netlist.rst`). The 833 MHz bank netlist, the ingress's and the top's netlists are not run that way. The peak of four steps a cycle is reached in 0.4% of the cycles that carry any step, and the mean is 1.38 steps.
- **Hand-off views.** A hand-off SDC references each port budget to one register for both corners, where sign-off picks one a corner, so port paths read back up to 5.7 ps from sign-off's figures (the ingress's shift hold on `lft_valid` reads 4.2 ps against 8.4 ps). The Liberty views give `VDD` and `VSS` as plain input pins, and OpenSTA's `report_lib_cell` crashes on their clock-tree-path arcs (`runs/handoff_readback.rst`).
- **Protocol models** include the face edges, their boundary merge-adds and both kinds of release, but leave out peel chains longer than the scenarios, grow traffic beyond one pass, the ingress and more than one round (`doc/protocol_models.rst`). The frontier growth scheme of release 2.1 has no protocol model yet.
