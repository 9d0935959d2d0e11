# Seixal-WSU

Seixal-WSU is the seam-window stitching unit of a surface-code decoder ASIC. It takes the boundary records of two window decoders running side by side, keeps the 4,096 vertices of the cut between them in four SRAM banks as a union-find forest, grows the odd clusters that touch the cut round by round until each is even or touches a boundary, peels each cluster into corrections, and sends them as a 128-beat bitmap. It is built in ASAP7 for 800 MHz at SS, 0.63 V, 100 C, with 833 MHz to follow by timing ECO. The design has four copies of the hardened bank partition, one ingress partition and a top with crossbars, sequencer and an AXI4-Lite register file, with 15 SRAM macros in all.

![wsu_top placed, with its five partitions](runs/wsu_top_place.png)

**Status: not signed off.** Both partitions are routed to GDS and judged by the `signoff` command in both modes: `wsu_ingress` gives SIGNOFF PASS, and `wsu_bank` is OPEN on one listed check (clock slew, 1.3 ps over on 4 of 3,608 pins). The top is through its clock trees and global routing with no overflow, but its detailed routing does not converge at the lower corners of the spine, so it has no routed database, GDS or sign-off run yet. The seam throughput misses the specification by a factor of 35, which needs an architecture change (see Open items), so the RTL is not frozen.

## Targets and measured results

Partition figures are from commit `d06a06e` (runs recorded in `runs/partitions_route.rst` and `runs/signoff.csv`), top figures from commit `6b34fda` (`runs/wsu_top_route.rst`). Slacks are sign-off's, with extracted parasitics, 5% OCV and 10% on the SRAMs; the SRAM views are typical only, so every slack through an SRAM is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | ingress PASS, bank OPEN (clock slew, listed), top not run (not routed); top `--early` on its global-routed database passes | `make signoff-LEVEL` |
| Core clock, setup at SS | 1.25 ns, func | +43.0 ps (bank), +31.8 ps (ingress); top +34.8 ps at global route, placement parasitics, estimate | sign-off `slack`, `make report-grt-wsu_top` |
| Hold at FF | at least 0 | +6.5 ps (bank), +0.4 ps (ingress); top -25.7 ps over 112 endpoints at global route, estimate | sign-off `slack`, `make report-grt-wsu_top` |
| Shift mode, 10 ns | setup and hold met | +2.23 ns and +6.5 ps (bank), +2.22 ns and +0.4 ps (ingress) | sign-off `slack` |
| Flat timing across levels | setup at SS and hold at FF met | estimate only, with the top at global route (placement parasitics) and the routed partitions' SPEF: setup -9.2 ps (`scan_in[2]` into `u_bank0`), hold -25.6 ps (inside the top's response crossbar) | `make physical-flat-timing PHYSICAL_VIEWS=...` |
| ECO clock | 1.20 ns | not started | |
| Seam window at design density | at most 2,500 cycles | **87,470** cycles (worst workload window) | bench `+test=workload` |
| Seam window, reference model | at most 2,500 cycles | worst 152,460, mean 56,709 (1,000 windows, seed 1) | `python3 model/wsu_model.py --windows 1000 --seed 1` |
| Bank cells | 21,000 estimated | 21,111 synthesized with `FIND_CONTEXTS` = 9, 22,972 routed | sign-off `size`, `placement` |
| Ingress cells | 18,000 estimated | 24,086 synthesized, 23,826 routed | sign-off `size`, `placement` |
| Top's own cells | 13,000 estimated | 15,017 synthesized, 20,346 after the trees and hold repair | `runs/wsu_top_route.rst` |
| Utilization | 56% at start | bank 56.3% floorplanned, 59.5% routed; ingress 55.4% and 56.0% | `make physical-utilization` |
| SLVT share | at most 32% per level | 19.3% (bank), 8.2% (ingress) routed; 3.1% (top) at global route | `make physical-slvt-share`, `make report-grt-wsu_top` |
| Static IR drop | 0.7% partition, 2.2% top, under 3% summed | 0.26% (bank), 0.54% (ingress); top not run | sign-off `ir` |
| Clock slew at TT | at most 60 ps | 61.3 ps (bank, 4 pins over), 58.5 ps (ingress) | sign-off `clocks` |
| Port register skew | 5% of the period or 30 ps | 9.2 ps (bank), 18.3 ps (ingress) | sign-off `clocks` |
| Router markers, DRC | none beyond a stock block's | 0 and 0 at both partitions | sign-off `routing`, `drc` |
| Power, top workload | | 22.2 mW (bank), 22.0 mW (ingress); top not run | sign-off `power` |
| Channels between partitions | under 10 um | 7.776 um (columns), 8.64 um (rows) | `flow/wsu_top/config.mk` |
| Find hop | at most 6 cycles | 6 by construction, not measured by a test | `doc/spec.rst` |
| Bench on RTL | every run passes, under 40 s together | 11 of 11 pass; 47 s in CI's sign-off bench step, of which `long_window` about 15 s | `make sim` |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (one exclusion) | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 at the top, 2 survivors | sign-off `mutants` |
| Scan chains | 16, each flushed | all pass: routed bank (3) and ingress (2), placed top with the partitions (16) | `make scan-shift` |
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
| `make report-final-LEVEL` | cells, utilization, setup at SS and hold at FF of the routed level |
| `make views-LEVEL`, `make handoff` | timing views (one corner a session) and abstract LEF, and the hand-off set of every level in `build/handoff/` |
| `make signoff-LEVEL`, `make signoff` | the sign-off run of one level, or every level rebuilt and judged with the own checks below (hours) |
| `make scan-shift`, `make xcheck`, `make physical-checks` | the own checks: scan shift through all 16 chains, the four-state reset check in Icarus, and flat timing, port skew, SLVT share, utilization and the IR-drop sum |
| `make scan-shift-demo`, `make xcheck-demo`, `make physical-demo` | each own check on a bad input, where it must fail |
| `make ci-flow` | `wsu_bank` through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make check-floorplan-LEVEL` | holds a placed level to its floorplan and scan targets |
| `make early` | `signoff run --early` on every level |
| `bash .ci/run` | what CI runs on every landing |

The test command that CI runs is `bash .ci/run`. It runs the reference model's tests, `signoff run signoff/wsu_top.toml --only lock,design,bench,mutants`, the design checks of both partitions, the bank's flow through global placement with its checks, the floorplan check, synthesis of the ingress and the top, and `signoff run --early` on every level, and it ends with a line that counts the steps passed and failed. On commit `84cd129` it passed all 11 steps in 22 minutes from a clean checkout. Its bench step took 47 s for the 11 runs, over the 40 s that the bench aims at, mostly for `long_window` (about 15 s).

## Documents

- `doc/spec.rst` is the specification: numbering, memories and layouts, streams, processing of a window, the union-find protocol, the find hop pipeline, clocks and resets, floorplan, layers, power and scan.
- `doc/interface.rst` lists the ports of every level and the registers, with the outcome wherever requests meet.
- `doc/design_review.rst` is the review table: each fault found in the plan and since, its fix and the test or run that covers it.
- `doc/model.rst` describes the reference model and its phase estimates, and `doc/protocol_models.rst` the Murphi models.
- `runs/` holds the run records, layout pictures and path excerpts, with the table of runs in `runs/index.rst`.

## Open items

- **Seam throughput (review M1).** The workload needs 10 to 52 grow rounds, where the plan assumed about four, and each round scans every live word three times and runs a find for every non-root vertex. A window takes about 87,000 cycles against 2,500. More find contexts change little. The growth scheme needs an architecture decision, which has not been made, so the RTL is not frozen.
- **Load phase.** The RTL's load takes about 930 cycles for 300 records against its budget of 450, because every repeated root runs a full union (review M2).
- **Bank clock slew.** 61.3 ps at the typical corner on 4 clock pins against 60 ps (listed in `signoff/pending`).
- **Hold margins.** The ingress holds +0.4 ps at FF in its own sign-off run, and flat timing can read a partition a few picoseconds worse. A hold ECO on the routed databases has not been written.
- **Top routing.** Detailed routing of the top stalls near 1,068 markers, nearly all at the two lower corners of the spine, where the lower banks' buses climb the channels beside the ingress to the crossbar (`runs/wsu_top_route.rst`). The corners need floorplan room (wider channel mouths, or the crossbar and the lower banks' ports moved), after which the top's GDS, sign-off run, IR drop, power and the flat checks can run. The top's `cor_ready` path into the ingress misses setup by 11.9 ps at global route.
- **Bank network ports** reach 20.7 um from the die's centre line, where the plan asks for 15 um.
- **Ingress** is a third over its cell estimate, `cor_ready` fans out to the 128 drain registers through more than one gate, and `rst_n` clears the stream readies directly with 50% of the period left to the top.
- **Scan chain balance.** The top's own `clk` chain has 3,675 flops against about 1,200 in a bank chain, so it sets the shift time.
- **Not run yet:** the 833 MHz ECO, and a hold or slew ECO stage on the routed databases.
- **Mutant survivors.** `u_bank0.u_command.scanning` stuck at 0 changes only one cycle of the bank's idle output, which the sequencer's four-cycle quiet test never sees, and an inverted credit bit of `u_upd_arbiter` leaves three credits in place of four, which only slows the update path. No test catches either yet.
- **Protocol models** leave out peel chains, grow traffic, the ingress and more than one round (`doc/protocol_models.rst`).
