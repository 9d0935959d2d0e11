# Seixal-WSU

Seixal-WSU is the seam-window stitching unit of a surface-code decoder ASIC. It takes the boundary records of two window decoders running side by side, keeps the 4,096 vertices of the cut between them in four SRAM banks as a union-find forest, grows the odd clusters that touch the cut round by round until each is even or touches a boundary, peels each cluster into corrections, and sends them as a 128-beat bitmap. It is built in ASAP7 for 800 MHz at SS, 0.63 V, 100 C, with 833 MHz to follow by timing ECO. The design has four copies of the hardened bank partition, one ingress partition and a top with crossbars, sequencer and an AXI4-Lite register file, with 15 SRAM macros in all.

![wsu_top after global and detailed placement](runs/wsu_top_place.png)

**Status: not signed off.** The RTL of all three levels is complete at full size and passes its bench, and every level is placed. Routing and the full sign-off run have not been run. The seam throughput misses the specification by a factor of 36, which needs an architecture change (see Open items).

## Targets and measured results

Figures are from commit `c27d9d6`, with the runs named in the last column.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, placed, SS with OCV | 1.25 ns | slack +78.2 ps (bank), +9.5 ps (ingress), +121.3 ps (top), ideal clocks, estimates | `runs/wsu_*_place.rst` |
| ECO clock | 1.20 ns | not started | |
| Seam window at design density | at most 2,500 cycles | **90,191** cycles (worst of 8 windows), 12 to 24 rounds a window | bench `+test=workload` |
| Seam window, reference model | at most 2,500 cycles | worst 152,460, mean 56,709 (1,000 windows, seed 1) | `python3 model/wsu_model.py --windows 1000 --seed 1` |
| Bank cells | 21,000 estimated | 21,114 synthesized with `FIND_CONTEXTS` = 9 (20,280 at 8) | `runs/wsu_bank_place.rst` |
| Ingress cells | 18,000 estimated | 24,089 synthesized | `runs/wsu_ingress_place.rst` |
| Top's own cells | 13,000 estimated | 15,149 synthesized | `runs/wsu_top_place.rst` |
| Placed utilization | 56% at start | 58.9% (bank), 54.3% (ingress) | `runs/index.rst` |
| SLVT share | at most 32% per level | 21.7% (bank), 8.6% (ingress), 4.5% (top), placed | `runs/index.rst` |
| Channels between partitions | under 10 um | 7.776 um (columns), 8.64 um (rows) | `runs/wsu_top_place.rst` |
| Bank port to crossbar wire | at most 120 um | 117.1 um | `runs/wsu_top_place.rst` |
| Find hop | at most 6 cycles | 6 by construction, not measured by a test | `doc/spec.rst` |
| Static IR drop | 0.7% partition, 2.2% top | not run | |
| Bench on RTL | every run passes | 11 of 11 pass, 23.9 s with `long_window` at 15.3 s (machine loaded) | `make sim` |
| Mutants | 26 of 30 and 14 of 20 | passed with 2 survivors | `signoff run signoff/wsu_top.toml --only bench,mutants` |
| Protocol models | no counterexample | pass as specified now; C1 to C3 found in the first protocol | `make model`, `make model-faults` |
| Sign-off | SIGNOFF PASS at every level | not run: no level is routed | |

## Using the repository

The project needs these tools on the path: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout, Python 3 with pytest, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make sim` | builds the top-level bench with Verilator and runs its eleven runs |
| `make sim-pending` | bench runs that fail on the RTL as it stands, listed in `tb/bench.mk` with the reason (none now) |
| `make model-test` | tests of the reference model (`model/wsu_model.py`) |
| `make model` | the Murphi protocol models as specified now (about 4 minutes, outside CI) |
| `make model-faults` | the first protocol's counterexamples, which must still show |
| `make synth-LEVEL`, `make place-LEVEL` | synthesis and placement of `wsu_bank`, `wsu_ingress` or `wsu_top` |
| `make ci-flow` | `wsu_bank` through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make check-floorplan-LEVEL` | holds a placed level to its floorplan and scan targets |
| `make early` | `signoff run --early` on every level |
| `bash .ci/run` | what CI runs on every landing |

The test command that CI runs is `bash .ci/run`. It runs the reference model's tests, `signoff run signoff/wsu_top.toml --only lock,design,bench,mutants`, the design checks of both partitions, the bank's flow through global placement with its checks, the floorplan check, synthesis of the ingress and the top, and `signoff run --early` on every level, and it ends with a line that counts the steps passed and failed. It took 16.5 minutes on this machine from a clean checkout.

## Documents

- `doc/spec.rst` is the specification: numbering, memories and layouts, streams, processing of a window, the union-find protocol, the find hop pipeline, clocks and resets, floorplan, layers, power and scan.
- `doc/interface.rst` lists the ports of every level and the registers, with the outcome wherever requests meet.
- `doc/design_review.rst` is the review table: each fault found in the plan and since, its fix and the test or run that covers it.
- `doc/model.rst` describes the reference model and its phase estimates, and `doc/protocol_models.rst` the Murphi models.
- `runs/` holds the run records, layout pictures and path excerpts, with the table of runs in `runs/index.rst`.

## Open items

- **Seam throughput (review M1).** The workload needs 10 to 52 grow rounds, where the plan assumed about four, and each round scans every live word three times and runs a find for every non-root vertex. A window takes about 90,000 cycles against 2,500. More find contexts change little. The growth scheme needs an architecture decision, which has not been made.
- **Load phase.** The RTL's load takes about 930 cycles for 300 records against its budget of 450, because every repeated root runs a full union (review M2).
- **Top timing checks.** 104 flops of the top's record and update buffers store bits that the partitions drive constant, so they are unconstrained endpoints (listed in `signoff/pending`).
- **Partition views** come from placed, untreed blocks and carry the unbuffered clock load, so the top's slack is an estimate.
- **Bank network ports** reach 20.7 um from the die's centre line, where the plan asks for 15 um.
- **Ingress** is a third over its cell estimate, `cor_ready` fans out to the 128 drain registers through more than one gate, and `rst_n` clears the stream readies directly with 50% of the period left to the top.
- **Bank outline** was sized from the first synthesis, so the 9-context bank sits at 58.9% against the 56% start.
- **Not run yet:** clock trees, hold, routing, GDS, power and IR drop, DRC and LVS, the full `signoff run` of any level, coverage, gate-level simulation, the scan shift simulation, the four-state Icarus simulation, flat timing across levels, and the 833 MHz ECO.
- **Mutant survivors** (`u_bank0.u_command.scanning` stuck at 0 in the quiet test, and an inverted credit bit of `u_upd_arbiter`) still need better tests.
- **Protocol models** leave out peel chains, grow traffic, the ingress and more than one round (`doc/protocol_models.rst`).
