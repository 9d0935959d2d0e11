# Seixal-WSU

Seixal-WSU is the seam-window stitching unit of a surface-code decoder ASIC. It takes the boundary records of two window decoders running side by side, keeps the 4,096 vertices of the cut between them in four SRAM banks as a union-find forest, grows the odd clusters that touch the cut round by round until each is even or touches a boundary, peels each cluster into corrections, and sends them as a 128-beat bitmap. It is built in ASAP7 for 800 MHz at SS, 0.63 V, 100 C, with 833 MHz to follow by timing ECO. The design has four copies of the hardened bank partition, one ingress partition and a top with crossbars, sequencer and an AXI4-Lite register file, with 15 SRAM macros in all.

![wsu_top routed: four banks at the corners, the ingress below the spine in the middle column](runs/wsu_top_route.png)

**Status: not signed off.** Every level is routed to GDS and judged by the `signoff` command in both modes. `wsu_bank` and `wsu_ingress` give SIGNOFF PASS. `wsu_top` passes DRC, LVS, routing, setup, the bench on RTL and netlists, coverage and mutants, but fails hold at FF by 9.7 ps, clock slew and port register skew, and static IR drop (5.1% against 2.2%); these are listed in `signoff/pending` with their causes, so its verdict is OPEN. The seam throughput misses the specification by a factor of 35, which needs an architecture change (see Open items), so the RTL is not frozen.

## Targets and measured results

All figures are from the runs of commit `d526379` (flow scripts) recorded in `runs/partitions_route.rst` (fifth run), `runs/wsu_top_route.rst` (third floorplan run) and `runs/signoff.csv`. Slacks are sign-off's, with extracted parasitics, 5% OCV and 10% on the SRAMs; the SRAM views are typical only, so every slack through an SRAM is an estimate, and the top reads the partitions through their timing views.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | bank PASS, ingress PASS, top OPEN (hold, clock slew, port skew, IR drop, throughput; listed) | `make signoff-LEVEL` |
| Core clock, setup at SS | 1.25 ns, func | +45.7 ps (bank), +13.8 ps (ingress), +45.8 ps (top) | sign-off `slack` |
| Hold at FF | at least 0 | +5.8 ps (bank), +7.6 ps (ingress), **-9.7 ps** (top, 10 endpoints) | sign-off `slack` |
| Shift mode, 10 ns | setup and hold met | +2.23 ns and +5.8 ps (bank), +2.20 ns and +7.6 ps (ingress), +4.06 ns and -9.7 ps (top) | sign-off `slack` |
| Flat timing across levels | setup at SS and hold at FF met | setup +70.2 ps, **hold -16.9 ps** (clk into the cfg_clk read data) | `make physical-flat-timing` |
| ECO clock | 1.20 ns | not started | |
| Seam window at design density | at most 2,500 cycles | **87,470** cycles (worst workload window) | bench `+test=workload` |
| Seam window, reference model | at most 2,500 cycles | worst 152,460, mean 56,709 (1,000 windows, seed 1) | `python3 model/wsu_model.py --windows 1000 --seed 1` |
| Bank cells | 21,000 estimated | 21,111 synthesized with `FIND_CONTEXTS` = 9, 22,951 routed | sign-off `size`, `placement` |
| Ingress cells | 18,000 estimated | 24,086 synthesized, 23,923 routed | sign-off `size`, `placement` |
| Top's own cells | 13,000 estimated | 15,017 synthesized, 19,913 routed (no fill or taps) | `make report-final-wsu_top` |
| Placed cells in all | about 115,000 | 111,544 over every level, the four banks counted each | sign-off figure `all_levels_cells` at the top |
| Utilization | 56% at start | bank 56.3% floorplanned, 59.5% routed; ingress 55.2% and 56.0% | `make physical-utilization` |
| SLVT share | at most 32% per level | 19.3% (bank), 8.3% (ingress), 3.3% (top) | `make physical-slvt-share` |
| Static IR drop | 0.7% partition, 2.2% top, under 3% summed | 0.38% (bank), 0.33% (ingress), **5.14%** (top); sum **5.52%** | sign-off `ir`, `make physical-ir-sum` |
| Clock slew at TT | at most 60 ps | 37.6 ps (bank), 24.0 ps (ingress), **90.2 ps** (top, 36 pins) | sign-off `clocks` |
| Port register skew | 5% of the period or 30 ps | 8.5 ps (bank), 16.6 ps (ingress), **68.0 ps** (top at SS); across levels **65.6 ps** | sign-off `clocks`, `make physical-port-skew` |
| Router markers, DRC, LVS | none beyond a stock block's | 0, 0, pass at every level | sign-off `routing`, `drc`, `lvs` |
| Power, top workload | | 22.2 mW (bank), 22.1 mW (ingress), 114.6 mW (top with partitions) | sign-off `power` |
| Channels between partitions | under 10 um | 9.504 um (columns), 8.64 um (rows) | `flow/wsu_top/config.mk` |
| Find hop | at most 6 cycles | 6 by construction, not measured by a test | `doc/spec.rst` |
| Bench on RTL | every run passes, under 40 s together | 11 of 11 pass in 20.1 s (CI's sign-off bench step) | `make sim` |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (one exclusion) | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 at the top, 2 survivors | sign-off `mutants` |
| Scan chains | 16, each flushed | all pass: 22,085 scan flops in the routed top with its routed partitions | `make scan-shift` |
| Four-state reset check | no unknown control output | pass on the synthesized netlists | `make xcheck` |
| Protocol models | no counterexample | pass as specified now; C1 to C3 found in the first protocol | `make model`, `make model-faults` |

## Using the repository

The project needs these tools on the path: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog (Debian package `iverilog`), KLayout, Python 3 with pytest, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make sim` | builds the top-level bench with Verilator and runs its eleven runs |
| `make sim-pending` | bench runs that fail on the RTL as it stands, listed in `tb/bench.mk` with the reason (none now) |
| `make model-test` | tests of the reference model (`model/wsu_model.py`) |
| `make model` | the Murphi protocol models as specified now (about 4 minutes, outside CI) |
| `make model-faults` | the first protocol's counterexamples, which must still show |
| `make synth-LEVEL`, `make place-LEVEL`, `make final-LEVEL` | synthesis, placement, and routing through fill and GDS of `wsu_bank`, `wsu_ingress` or `wsu_top` |
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL` | the stages between, each redone only when its inputs' content changes |
| `make eco-LEVEL` | one ECO round on a level's routed database (clock leaf splits, design, setup and hold repair, reroute), written as the flow variant `eco`; not yet in the sign-off chain |
| `make report-final-LEVEL` | cells, utilization, setup at SS and hold at FF of the routed level |
| `make views-LEVEL`, `make handoff` | timing views (one corner a session) and abstract LEF, and the hand-off set of every level in `build/handoff/` |
| `make signoff-LEVEL`, `make signoff` | the sign-off run of one level, or every level rebuilt and judged with the own checks below (hours) |
| `make scan-shift`, `make xcheck`, `make physical-checks` | the own checks: scan shift through all 16 chains, the four-state reset check in Icarus, and flat timing, port skew, SLVT share, utilization and the IR-drop sum |
| `make scan-shift-demo`, `make xcheck-demo`, `make physical-demo` | each own check on a bad input, where it must fail |
| `make ci-flow` | `wsu_bank` through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make check-floorplan-LEVEL` | holds a placed level to its floorplan and scan targets |
| `make early` | `signoff run --early` on every level |
| `bash .ci/run` | what CI runs on every landing |

The test command that CI runs is `bash .ci/run`. It runs the reference model's tests, `signoff run signoff/wsu_top.toml --only lock,design,bench,mutants`, the design checks of both partitions, the bank's flow through global placement with its checks, the floorplan check, synthesis of the ingress and the top, and `signoff run --early` on every level, and it ends with a line that counts the steps passed and failed. On commits `d526379` and `1211a39` it passed all 11 steps in about 20 minutes from a clean checkout (later commits change records and text only), with the bench's 11 runs taking 20.1 s in its sign-off bench step.

## Documents

- `doc/spec.rst` is the specification: numbering, memories and layouts, streams, processing of a window, the union-find protocol, the find hop pipeline, clocks and resets, floorplan, layers, power and scan.
- `doc/interface.rst` lists the ports of every level and the registers, with the outcome wherever requests meet.
- `doc/design_review.rst` is the review table: each fault found in the plan and since, its fix and the test or run that covers it.
- `doc/model.rst` describes the reference model and its phase estimates, and `doc/protocol_models.rst` the Murphi models.
- `runs/` holds the run records, layout pictures and path excerpts, with the table of runs in `runs/index.rst`.

## Open items

- **Seam throughput (review M1).** The workload needs 10 to 52 grow rounds, where the plan assumed about four, and each round scans every live word three times and runs a find for every non-root vertex. A window takes about 87,000 cycles against 2,500. More find contexts change little. The growth scheme needs an architecture decision, which has not been made, so the RTL is not frozen.
- **Load phase.** The RTL's load takes about 930 cycles for 300 records against its budget of 450, because every repeated root runs a full union (review M2).
- **Top hold.** 10 endpoints miss at FF by up to 9.7 ps (16.9 ps in flat timing). The worst run from the status counters into the AXI4-Lite read data, because the `cfg_clk` tree, matched to `clk` at SS by delay buffers at its root, arrives about 29 ps after `clk` at FF. One ECO round on the routed top (`make eco-wsu_top`, with the partitions' typical views given on the command line, which the top's configuration does not name yet) read hold at FF +6.6 ps and the worst clock pin 61.4 ps by its own extraction; sign-off has not judged that database (`runs/wsu_top_route.rst`).
- **Top clock tree.** 36 clock pins reach 90.2 ps of slew at TT, on flops that hang directly on a mid-level net spanning 42.9 by 172.5 um; the split of wide leaves after the tree takes only nets that drive no clock buffer. One port register of the top is clocked 68.0 ps after the mean of the six (62.5 ps allowed).
- **Top IR drop.** 5.14% on VDD and 4.98% on VSS against 2.2%. Each bank's current enters its 0.12 um M5 supply straps near its centre, up to 5.4 um from the nearest M6 strap of the top, and the top's own cells in the east strip lie 38 um beyond the last bump column. Wider or more M5 straps in the partitions, closer M6 straps over them and a bump column at the east edge are the next grid changes; they rebuild every level.
- **Bank network ports** reach 20.7 um from the die's centre line, where the plan asks for 15 um.
- **Ingress** is a third over its cell estimate, and `rst_n` clears the stream readies directly with 50% of the period left to the top. Its setup margin fell to +13.8 ps on the west stream ports after the reshape.
- **Scan chain balance.** The top's own `clk` chain has 3,675 flops against about 1,200 in a bank chain, so it sets the shift time.
- **Not run yet:** the 833 MHz ECO, and the ECO round inside the sign-off chain (it was proved on a copy of an earlier bank only).
- **Mutant survivors.** `u_bank0.u_command.scanning` stuck at 0 changes only one cycle of the bank's idle output, which the sequencer's four-cycle quiet test never sees, so no port or register shows it. An inverted credit bit of `u_upd_arbiter` leaves three credits in place of four, which only slows the update path; the specification sets no update rate that a test could hold it to.
- **Protocol models** leave out peel chains, grow traffic, the ingress and more than one round (`doc/protocol_models.rst`).
