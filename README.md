# Seixal-WSU

Seixal-WSU is the seam-window stitching unit of a surface-code decoder ASIC. It takes the boundary records of two window decoders running side by side, keeps the 4,096 vertices of the cut between them in four SRAM banks as a union-find forest, grows the odd clusters that touch the cut round by round until each is even or touches a boundary, peels each cluster into corrections, and sends them as a 128-beat bitmap. It is built in ASAP7 for 800 MHz at SS, 0.63 V, 100 C, with 833 MHz to follow by timing ECO. The design has four copies of the hardened bank partition, one ingress partition and a top with crossbars, sequencer and an AXI4-Lite register file, with 15 SRAM macros in all.

![wsu_top routed: four banks at the corners, the ingress below the spine in the middle column](runs/wsu_top_route.png)

**Status: not signed off.** Every level is routed to GDS and judged by the `signoff` command in both modes. `wsu_bank` gives SIGNOFF PASS. `wsu_top`, judged on the database of its ECO round, passes all 27 of its checks that ran, among them setup, hold, clock slew, port skew, static IR drop, DRC and LVS; its verdict is OPEN for two listed items: the ingress's verdict and the seam throughput. `wsu_ingress` is OPEN: after the rebuild on the denser supply grid it misses setup on one input port by 0.9 ps and one slew limit by 10 ps, and both ECO rounds tried on it ended with router markers. The seam throughput misses the specification by a factor of 35, and no growth scheme measured on the reference model meets it (see Open items), so the RTL is not frozen.

## Targets and measured results

All figures are from the runs recorded in `runs/grid_rebuild.rst` (flow scripts of commit `d952bb7` for the partitions, ECO script of commit `b8dee8c` for the top) and `runs/signoff.csv`. Slacks are sign-off's, with extracted parasitics, 5% OCV and 10% on the SRAMs; the SRAM views are typical only, so every slack through an SRAM is an estimate, and the top reads the partitions through their timing views.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | bank PASS, ingress OPEN (setup, one slew; listed), top OPEN (the ingress's verdict, throughput; listed) | `make signoff-LEVEL` |
| Core clock, setup at SS | 1.25 ns, func | +32.5 ps (bank), **-0.9 ps** (ingress, one endpoint), +7.3 ps (top) | sign-off `slack` |
| Hold at FF | at least 0 | +7.3 ps (bank), +8.4 ps (ingress), +1.4 ps (top) | sign-off `slack` |
| Shift mode, 10 ns | setup and hold met | +2.22 ns and +7.3 ps (bank), +3.99 ns and +1.4 ps (top); the ingress as in func for hold | sign-off `slack` |
| Flat timing across levels | setup at SS and hold at FF met | setup +39.5 ps, **hold -16.8 ps** (`scan_in[14]` into the top's chain head, see Open items) | `make physical-flat-timing` |
| ECO clock | 1.20 ns | not started | |
| Seam window at design density | at most 2,500 cycles | **87,470** cycles (worst workload window) | bench `+test=workload` |
| Seam window, reference model | at most 2,500 cycles | worst 152,460 as specified; 14,650 with the nearest scheme measured; floor of half-edge growth 3,976 | `doc/model.rst` |
| Bank cells | 21,000 estimated | 21,111 synthesized with `FIND_CONTEXTS` = 9, 22,963 routed | sign-off `size`, `placement` |
| Ingress cells | 18,000 estimated | 24,086 synthesized, 23,861 routed | sign-off `size`, `placement` |
| Top's own cells | 13,000 estimated | 15,017 synthesized, 19,974 routed (no fill or taps) | `make report-final-wsu_top` |
| Placed cells in all | about 115,000 | 111,544 over every level, the four banks counted each | sign-off figure `all_levels_cells` at the top |
| Utilization | 56% at start | bank 56.3% floorplanned, 59.5% routed; ingress 55.2% and 55.9% | `make physical-utilization` |
| SLVT share | at most 32% per level | 19.3% (bank), 8.3% (ingress), 3.3% (top) | `make physical-slvt-share` |
| Static IR drop | 0.7% partition, 2.2% top, under 3% summed | 0.34% (bank), 0.30% (ingress), 1.51% (top); sum 1.85% | sign-off `ir`, `make physical-ir-sum` |
| Clock slew at TT | at most 60 ps | 41.0 ps (bank), 26.3 ps (ingress), 50.7 ps (top) | sign-off `clocks` |
| Port register skew | 5% of the period or 30 ps | 8.8 ps (bank), 28.6 ps (ingress), 46.7 ps (top); across levels **77.9 ps** at SS | sign-off `clocks`, `make physical-port-skew` |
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
| `python3 model/window_floor.py` | the floor of a window's cycles under any schedule of the growth rounds |
| `make model` | the Murphi protocol models as specified now (about 4 minutes, outside CI) |
| `make model-faults` | the first protocol's counterexamples, which must still show |
| `make synth-LEVEL`, `make place-LEVEL`, `make final-LEVEL` | synthesis, placement, and routing through fill and GDS of `wsu_bank`, `wsu_ingress` or `wsu_top` |
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL` | the stages between, each redone only when its inputs' content changes |
| `make eco-LEVEL` | one ECO round on a level's routed database (clock leaf splits, design, setup and hold repair, reroute), written as the flow variant `eco`; the top's sign-off, views and hand-off read it |
| `make report-final-LEVEL` | cells, utilization, setup at SS and hold at FF of the routed level |
| `make views-LEVEL`, `make handoff` | timing views (one corner a session) and abstract LEF, and the hand-off set of every level in `build/handoff/` |
| `make signoff-LEVEL`, `make signoff` | the sign-off run of one level, or every level rebuilt and judged with the own checks below (hours) |
| `make scan-shift`, `make xcheck`, `make physical-checks` | the own checks: scan shift through all 16 chains, the four-state reset check in Icarus, and flat timing, port skew, SLVT share, utilization and the IR-drop sum |
| `make scan-shift-demo`, `make xcheck-demo`, `make physical-demo` | each own check on a bad input, where it must fail |
| `make ci-flow` | `wsu_bank` through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make check-floorplan-LEVEL` | holds a placed level to its floorplan and scan targets |
| `make early` | `signoff run --early` on every level |
| `bash .ci/run` | what CI runs on every landing |

The test command that CI runs is `bash .ci/run`. It runs the reference model's tests, `signoff run signoff/wsu_top.toml --only lock,design,bench,mutants`, the design checks of both partitions, the bank's flow through global placement with its checks, the floorplan check, synthesis of the ingress and the top, and `signoff run --early` on every level, and it ends with a line that counts the steps passed and failed. On commit `b8dee8c` it passed all 11 steps in 17 minutes from a clean checkout, beside a running flow (later commits change records and text only).

## Documents

- `doc/spec.rst` is the specification: numbering, memories and layouts, streams, processing of a window, the union-find protocol, the find hop pipeline, clocks and resets, floorplan, layers, power and scan.
- `doc/interface.rst` lists the ports of every level and the registers, with the outcome wherever requests meet.
- `doc/design_review.rst` is the review table: each fault found in the plan and since, its fix and the test or run that covers it.
- `doc/model.rst` describes the reference model and its phase estimates, and `doc/protocol_models.rst` the Murphi models.
- `runs/` holds the run records, layout pictures and path excerpts, with the table of runs in `runs/index.rst`.

## Open items

- **Seam throughput (review M1).** The workload needs 10 to 52 grow rounds, where the plan assumed about four, and each round scans every live word three times and runs a find for every non-root vertex. A window takes about 87,000 cycles in the RTL against 2,500. Three growth schemes were measured on the reference model: as specified (152,460 cycles in the worst window), frontier rounds with the active state held at each root (20,849, the same clusters), and frontier rounds with a full edge a round plus a merged peel, four update inputs and two record lanes (14,650). A floor of any schedule of half-edge rounds on single-port SRAMs of four vertices a word is 3,976 cycles (`model/window_floor.py`), so the requirement cannot be met with the specified growth step. A full edge a round lowers the floor to 2,724 but changes cluster membership in every window. This needs the customer's decision, so the RTL keeps the specified scheme and is not frozen (`doc/model.rst`, "Growth scheme for the next revision").
- **Load phase.** The RTL's load takes about 930 cycles for 300 records against its budget of 450, because every repeated root runs a full union (review M2). Two record lanes bring the model's worst window to 446.
- **Ingress timing after the rebuild.** Setup misses by 0.9 ps at SS on `lft_valid` into `u_left.u_stream.stream_ready`, and one pin reads 330 ps of slew against 320 ps. The flow's own extraction reads both as met. Two ECO rounds were tried: both times detailed routing stopped at a pin that the round had not touched (DRT-1231 on `u_left.write_entry[14]`) and the second route ended with markers, shorts among them, so neither was judged. The top reads the ingress's base views (`runs/grid_rebuild.rst`).
- **Top setup margin** fell from +45.8 to +7.3 ps at SS in the rebuild, on `cor_ready` into the ingress; the cause was not traced. The top's hold margin at FF is +1.4 ps after its ECO round.
- **Across the levels.** Port skew at SS: the top's `clk` registers are clocked about 70 ps after the partitions' (77.9 ps from the common mean, 62.5 ps allowed; FF passes). Flat timing misses hold at FF by 16.8 ps on `scan_in[14]`, because the flat session references port budgets to the mean arrival of every level's registers, 11 ps earlier than the top's own mean that sign-off uses.
- **Bank network ports** reach 20.7 um from the die's centre line, where the plan asks for 15 um.
- **Ingress** is a third over its cell estimate, and `rst_n` clears the stream readies directly with 50% of the period left to the top.
- **Scan chain balance.** The top's own `clk` chain has 3,675 flops against about 1,200 in a bank chain, so it sets the shift time.
- **Not run yet:** the 833 MHz ECO.
- **Mutant survivors.** `u_bank0.u_command.scanning` stuck at 0 changes only one cycle of the bank's idle output, which the sequencer's four-cycle quiet test never sees, so no port or register shows it. An inverted credit bit of `u_upd_arbiter` leaves three credits in place of four, which only slows the update path; the specification sets no update rate that a test could hold it to.
- **Protocol models** leave out peel chains, grow traffic, the ingress and more than one round (`doc/protocol_models.rst`). The frontier growth scheme has no protocol model yet.
