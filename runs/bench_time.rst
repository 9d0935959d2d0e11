Bench time on the design-density workload
=========================================

Sign-off's bench check asks that the twelve runs of the top-level bench take under 40 seconds together. The bench misses it on release 1.1, and this record shows why it cannot meet it while the unit's slowest windows take about 150,000 cycles. Every run below is on commit ``dfbfd12``, the release 1.1 bench and RTL unchanged.

What was run
------------

``make sim`` on an idle machine (15 cores, nothing else running), with the project's own Verilator build of the bench::

   stress         seed 1     8.37 s  BENCH PASS
   backpressure   seed 2     9.98 s  BENCH PASS
   collide        seed 3     1.48 s  BENCH PASS
   rounds         seed 4     1.24 s  BENCH PASS
   core_reset     seed 5     0.88 s  BENCH PASS
   cfg_reset      seed 6     0.58 s  BENCH PASS
   reset_min      seed 7     0.51 s  BENCH PASS
   registers      seed 8     0.47 s  BENCH PASS
   dense          seed 9     2.74 s  BENCH PASS
   clear_drain    seed 10    1.11 s  BENCH PASS
   long_window    seed 11   18.39 s  BENCH PASS
   workload       seed 12   39.67 s  BENCH PASS
   all runs 85.44 s, 0 failed

``signoff run signoff/wsu_top.toml --only design,bench``, with sign-off's own build of the bench, while four partition sign-off runs shared the machine (load about 14)::

   PASS  bench        16 of 16 items passed, 235 s
           note: the runs took 116 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_stress_window_cycles=87470 bench_window_cycles=1.6639e+05

Earlier measurements of the same bench: 80 s in CI's sign-off step on ``b132633`` and 92 s in the top's full sign-off run of release 1.1 (``release_1_1.rst``), both on a shared machine.

Where the cycles are
--------------------

.. list-table:: Simulated clk cycles of the three longest runs, from their logs
   :header-rows: 1

   * - Run
     - Cycles
     - What they are
   * - ``workload``
     - 2,889,118
     - the 16 slowest windows of both sets, 2,415,863 cycles by themselves (136,082 to 166,389 each, 15 of them at the round limit), and their 16 lead windows, 477,197 cycles; the rest is reset and the queue's tail
   * - ``long_window``
     - 1,102,088
     - a window held in its load past 2^20 cycles, so that ``CYCLES`` and ``MAX_CYCLES`` are seen above 20 bits
   * - ``stress``
     - 538,010
     - release 1.0's eight windows; its activity gives the power and IR-drop figures at every level, so it stays as it is

At the rate that ``make sim`` reached on the idle machine in the workload run, 2,889,118 cycles in 39.67 s or about 72,800 cycles a second, the 16 windows alone need 33 s, and the windows with ``long_window`` and ``stress`` need 56 s, before any lead window or other run. The bench already lets every thread sleep while it waits, so that the clock runs alone. A profile of the workload run (``perf record``, 15 s) put 28% of the samples in Verilator's trigger evaluation (``eval_triggers_vec__act`` and ``eval_act``), which follows the unit's gated clocks, and most of the rest in the unit's own logic. A build of the same bench with ``-O3``, which sign-off's build does not use, ran ``long_window`` in 14.2 s against 18.4 s, so even a compiler setting that sign-off does not apply would leave the floor above 40 s.

Verdict
-------

The 40-second limit cannot be met on the frozen RTL while the bench plays the 16 windows that the full measurement ranked slowest, because those windows take 2.4 million cycles by themselves. The limit follows the throughput requirement: with every window within 2,500 cycles, the same 16 windows would take at most 40,000 cycles, well under a second. It stays an open item beside the throughput requirement (review M1 and W1), and waits for the same decision on the growth scheme and the cut plane's time faces.

Not done, with the reason
-------------------------

- Windows 286 and 287 of set ``ends`` are both among the 16, and each is played after its own lead, so window 286 is played twice, once counted and once as the lead of window 287 (158,158 cycles, about 2 s). Playing the two as one chain would save that time and not bring the total under 40 s; it would change release 1.1's bench and its sign-off record, so it was left as it is.
- No run was shortened or removed. The runs other than ``workload`` are release 1.0's, and their catches in sign-off's mutant draw and coverage were measured with them as they are.
