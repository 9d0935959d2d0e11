# Scan shift simulation

Every flop of Seixal-WSU is an SDFH scan flop, stitched into 19 chains after global placement. The scan shift check takes one level's gate-level netlist, traces each chain from its `scan_in` port to its `scan_out` port, and then simulates shift mode with Verilator to show that a pattern comes out of every chain after exactly the traced number of cycles and with the traced polarity. The sign-off command does not trace scan chains, so this check is the only one that does.

## Running it

| Target | Netlists | Time |
|---|---|---|
| `make scan-shift-wsu_bank` | the bank | about 30 s |
| `make scan-shift-wsu_ingress` | the ingress | about 30 s |
| `make scan-shift-wsu_top` | the top with four banks and the ingress | about 140 s |
| `make scan-shift` | all three levels in turn | about 3.5 minutes, with 15 s for the cell models on a first run |
| `make scan-shift-demo` | a broken copy of the bank and the cases in `tests/cases/scan_shift` | about 35 s |

Each level's netlist is written from its database with OpenROAD into `build/scan/LEVEL/`. The database is `6_final.odb` once the level is routed and `3_place.odb` before that, and `SCAN_SHIFT_STAGE` (for example `SCAN_SHIFT_STAGE=4_cts`) selects another one for every level. The top is simulated with the bank and ingress netlists in place of their macros. Cell models are generated once from the kit's SS Liberty files into `build/scan/cells/`. The SRAM macros use the testbench models in `tb/models`.

A level passes when it prints one PASS line per chain and ends with `SCAN_SHIFT PASS LEVEL`. Any failure prints a line that begins with `FAIL` or a chain line marked `FAIL` with its reason, then `SCAN_SHIFT FAIL LEVEL`, and make exits non-zero. `make scan-shift` runs every level even after a failure and ends with `SCAN_SHIFT PASS` or `SCAN_SHIFT FAIL` and the failing levels. The order of the flops in each chain is written to `build/scan/LEVEL/chains.txt`.

## What is checked

The trace walks back from each `scan_out` bit through the drivers of its net. A scan flop's output leads to its `SI` pin, and a buffer or inverter leads to its input. Anything else, a second driver, a constant or a loop stops the trace. The cell functions come from Liberty, so the polarity counts every SDFH (which has only `QN`) and every inverter.

A level fails when any of these holds:

- a chain cannot be traced from `scan_out[i]` back to `scan_in[i]`, or holds no flop
- the simulated `scan_out[i]` does not match the pattern sent into `scan_in[i]`, shifted by the traced length and with the traced polarity
- a chain holds flops whose clocks come from different ports (`clk` and `cfg_clk`), or a flop whose clock cannot be traced to a port through buffers, inverters and clock gates
- a chain ends on the first stage of a reset synchronizer
- the level has another number of chains than its chain layout, or a chain holds flops of another partition or clock port than the layout gives its index
- a scan flop is in no chain or in two, or a flop or latch has no scan input

The chain layout of each level is set in `scripts/scan_shift.mk` from the scan port list of release 2.0:

| Level | Chains | Partition | Clock |
|---|---|---|---|
| `wsu_bank` | 0 to 2 | | `clk` |
| `wsu_ingress` | 0 to 2 | | `clk` |
| `wsu_top` | 3b to 3b+2 | `u_bank`b, b = 0 to 3 | `clk` |
| `wsu_top` | 12 to 14 | `u_ingress` | `clk` |
| `wsu_top` | 15 to 17 | top | `clk` |
| `wsu_top` | 18 | top | `cfg_clk` |

The first stage of a reset synchronizer is found from the netlist rather than by name. It is a flop whose `D` comes from a port named `rst_n` or `cfg_rst_n` through buffers alone and whose output reaches another flop's `D` through buffers alone.

In the simulation `scan_en` and `test_mode` are held at 1, both clock ports carry the shift clock, and every other input is held at 0. Each `scan_in` bit receives a random stream as long as the longest chain plus 256 cycles, and `scan_out` is sampled before each falling edge. A chain that does not match is searched for the length and polarity that would explain its output, which is reported with the failure.

## Results

The figures below are release 1.1's, with 16 chains (two in the ingress, one for the top's `clk` registers). Release 2.0 has not been shifted yet, because its databases do not exist. It will be held to the chain layout above.

Every chain passes at every level. The bank and the ingress pass on their routed databases (`6_final.odb`) and on `3_place.odb`, `4_cts.odb` (bank) and `5_1_grt.odb`. The top passes on its `3_place.odb` with the routed partitions and with the placed ones. The lengths are the same on every database.

| Level | Chain | Length | Clock | Partition |
|---|---|---|---|---|
| `wsu_bank` | 0, 1, 2 | 1,203, 1,203, 1,202 | `clk` | |
| `wsu_ingress` | 0, 1 | 1,955, 1,954 | `clk` | |
| `wsu_top` | 0 to 11 | 1,203, 1,203, 1,202 per bank | `clk` | `u_bank0` to `u_bank3` |
| `wsu_top` | 12, 13 | 1,955, 1,954 | `clk` | `u_ingress` |
| `wsu_top` | 14 | 3,750 | `clk` | top |
| `wsu_top` | 15 | 69 | `cfg_clk` | top |

The top's `clk` chain holds 3,750 flops, about three times a bank chain, so it sets the shift time of the whole unit. An even split of the 22,160 flops over 16 chains would be about 1,385 flops a chain. Release 2.0 splits the ingress and the top's `clk` registers three ways each, which should bring the longest chain to about 1,300 flops.

## Demonstration

`make scan-shift-demo` breaks a copy of the bank's netlist in two ways. On chain 0 one flop's `SI` is moved to the net of the flop before it, so that flop drops out of the chain. On chain 2 one flop's `SE` is tied low, so it captures `D` while the wiring still traces. The target passes only if the check fails with the skipped flop reported in no chain, chain 2 reported as not matching in simulation, and chain 1 still passing. It then runs the small netlists in `tests/cases/scan_shift`, each of which lists the lines it must print, which cover a chain with two clocks, a chain ending on a reset synchronizer, a chain through a logic gate, and chains outside the partition or off the clock that their layout gives them, with one chain fewer than the layout.

## Limits

- The simulation has zero delay and two states, so it shows connectivity and the shift order, not hold timing on the chains.
- Only shift is simulated. Capture and the clock gates' functional enables are not exercised.
- `test_mode` is driven to 1 but no logic uses it in the RTL.
