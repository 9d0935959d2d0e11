Find hop and peak step rate with the routed banks
=================================================

``make find-hop`` measures the find hop and the peak step rate on the RTL only. ``make
find-hop-netlist`` makes the same measurement with the four banks taken from the routed bank
netlist. It builds the top-level bench with the bench's flags and file lists, replaces the bank's
RTL by the netlist named in ``FIND_HOP_NETLIST`` and keeps the ingress, crossbars, sequencer and
registers in RTL. The default is the project's own routed base netlist of ``wsu_bank``
(``build/flow/wsu_bank/results/asap7/wsu_bank/base/6_final.v``, 19,082 instances, 3,608 of them
flops). The SRAMs and the clock gate come from the bench's models, and ``scan_en`` and
``test_mode`` are held at 0 as in the RTL bench. The same three runs (``workload:1``,
``collide:3``, ``dense:9``) are judged by the same script, to the same limits.

Cell models
-----------

- The platform ships Verilog models of the ASAP7 cells for the regular threshold voltage only,
  and the netlist also places low and super-low threshold cells (57 R, 52 L and 55 SL cell
  types). The platform's combinational models (AO, OA, SIMPLE and INVBUF) are therefore copied
  into the build folder at run time under all three names.
- The kit's models of the scan flops (``SDFHx1`` to ``SDFHx4``) cannot run in Verilator. Their
  state is a UDP, and their data reach it only through the delayed nets that ``$setuphold``
  drives, which Verilator ignores. We use our own model with the kit's function: at the rising
  clock edge QN takes the inverse of D, or of SI when SE is asserted.

Probe
-----

In the netlist only the flop instances keep RTL names, such as ``\u_pipe.r_valid$_SDFF_PN0_``.
A tap bound into each bank reads the flops below, and the RTL's probe module takes the taps'
outputs in place of the RTL signals.

.. list-table::
   :header-rows: 1

   * - RTL signal
     - Flops read in the netlist
   * - ``reset_n`` (the bank's reset stage)
     - ``reset_n``
   * - ``u_pipe.r_valid``
     - ``u_pipe.r_valid``
   * - ``u_pipe.r_op``: command, op, origin, context
     - ``u_pipe.r_op[64:54]``
   * - ``u_pipe.r_op.msg.va[11:4]``
     - ``u_pipe.g_lane[0].row[5:0]`` and ``u_pipe.g_lane[0].column[5:4]``
   * - ``u_pipe.r_op.msg.va[3:2]``
     - ``u_pipe.r_lane[1:0]``
   * - ``u_pipe.r_op.msg.va[1:0]``
     - ``u_pipe.r_op[43:42]``
   * - ``u_pipe.point_forward_valid``
     - ``u_pipe.s2_forward_valid``, one cycle later
   * - ``u_pipe.point_forward.va``
     - ``u_pipe.forward[53:42]`` (``s2_forward``), one cycle later

- Every register is held in an SDFH flop, which has only a QN output. At the flops read here QN
  is the inverse of the register's value, so the tap inverts every bit.
- Synthesis merged ``r_op.msg.va[11:2]`` with the flops of ``r_word`` and ``r_lane``, which load
  the same bits of the issued word, so these bits are read from the merged flops.
- ``point_forward`` is combinational in the read stage and has no flop of its own. Its copy in the
  result stage is loaded in every cycle that the read stage is valid. The tap holds the read stage
  and the reset for one cycle to meet it, and the probe subtracts that cycle (its new parameter
  ``DELAY``, 0 for the RTL) from the cycle that it writes.

Result
------

On commit ``ac600a6`` the check passes. The hop table is the same as on the RTL in every cell
(see "Find hop and peak step rate", "Result")::

   run workload  seed 1   31.78 s  BENCH PASS
   run collide   seed 3    6.89 s  BENCH PASS
   run dense     seed 9    9.24 s  BENCH PASS
   FIGURE find_hops 78790
   FIGURE find_hop_pairs_seen 16
   FIGURE find_hop_cycles_max_fastest 6
   FIGURE peak_steps_per_cycle 4
   FIGURE peak_cycles 1748
   FIGURE mean_steps_per_busy_cycle 1.38
   FIND_HOP PASS

Comparison with the RTL
-----------------------

``make find-hop`` and ``make find-hop-netlist`` were run one after the other on ``ac600a6``, and
their outputs and traces compared with ``diff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL (``make find-hop``)
     - Routed banks (``make find-hop-netlist``)
   * - Hops seen
     - 78,790
     - 78,790
   * - Pairs seen
     - 16
     - 16
   * - Fastest hop, worst pair
     - 6 cycles
     - 6 cycles
   * - Hops at the fastest length, per pair
     - as in "Find hop and peak step rate"
     - the same for all 16 pairs
   * - Peak steps in a cycle
     - 4
     - 4
   * - Cycles with one, two, three and four steps
     - 275,008, 107,219, 19,813, 1,748
     - 275,008, 107,219, 19,813, 1,748
   * - Mean steps in a cycle with a step
     - 1.38
     - 1.38

The traces have the same number of lines (372,770, 67,649 and 115,461) and differ only in their
first line, the reset, which is at cycle 0 on the RTL and at cycle 1 with the routed banks. In
Verilator the RTL's reset flop of a bank starts at 0, while the netlist's flop starts with QN at
0, that is with the register at 1, so it sees the reset one clock edge later. This happens before
any step and changes no figure. The bench logs of the three runs are equal apart from Verilator's
speed lines, with ``FIGURE window_cycles 87470`` in ``workload`` on both.

Build and run time
------------------

Both were built with the bench's flags (``-j 2``) on the shared machine during a full rebuild,
so the times are indicative.

.. list-table::
   :header-rows: 1

   * - Step
     - RTL
     - Routed banks
   * - Verilator build
     - 59 s
     - 157 s (36.6 s conversion, 115.8 s C++), 1.0 GB at most
   * - ``workload``, ``collide``, ``dense``
     - 6.4, 1.7, 2.0 s
     - 31.8, 6.9, 9.2 s
   * - Whole target
     - 71 s
     - 207 s

Bad input
---------

``make find-hop-netlist-demo`` applies ``tests/cases/find_hop/request_port_stage_netlist.sed`` to a
copy of the netlist. Every use of ``req_i_valid`` and ``req_i_data`` (65 pins) is moved behind a
new register on ``clk``, which is the register stage that the RTL demo adds in front of each
bank's request input. The make rule fails if any use is left over. The bench still passes the
three runs, and the check fails on every pair and on nothing else::

   FIGURE find_hop_cycles_max_fastest 7
   FAIL pair 0 -> 0 fastest hop 7 cycles, above 6
   FIND_HOP FAIL: pair 0 -> 0 fastest hop 7 cycles, above 6 and 15 more
   FIND_HOP DEMO PASS: the check failed on the 7-cycle hop as expected

Its traces equal those of ``make find-hop-demo`` on the RTL, again apart from the reset line.

A first version of the tap took QN as the register's value and started its delayed reset at 0.
Its bench passed ``workload``, and the check stopped on the probe line ``-1 reset`` (status 2,
could not run). That trace also had its reset at cycle 26 and its first step at cycle 38,177,
where the RTL has 0 and 47, which is how the inverted flops were found.

Limits
------

- The flop names are written out in the bind file. A netlist from another synthesis run may name
  or merge them differently, and its bench then fails to build, which fails the check (not
  tried).
- Only the banks are taken from a netlist. The ingress and the top stay RTL, and the simulation
  has no delays, so it says nothing about timing.
- The scan flop model is our own. It was checked only through this run, with SE held at 0, and
  was not compared with the kit's model in a simulator that runs UDPs.
- The comparison of the traces with the RTL's was made by hand and is not part of the target.
- The bank netlist of the 833 MHz ECO and ``long_window`` were not run. The target is neither in
  CI nor in ``make signoff``.
