Seam throughput at the design defect density
============================================

We played every window of both design-density sets on the RTL with ``make throughput`` on commit ``99b91b9``, the release 1.0 RTL unchanged, with the unit at its reset configuration (``CTRL.MAX_ROUNDS`` = 64) and ``cor_ready`` held high. The sets were generated and committed with their figures in ``9c150e1`` and ``558aa96`` before this run. The check fails, as it must while any window is over the requirement.

::

   case_cut_ends: WINDOW 0 cycles 245 rounds 0 exit resolved, BENCH PASS
   2000 windows in 8 chunks, 4 runs at a time, 400000 cycles a window at most
   run workload seed 12: 60.3 s  BENCH PASS
   set       windows measured     worst       mean   over  timeouts  not res.   stuck   limit
   ends         1000     1000    166389    18940.4    297         0       150       0     150
   far          1000     1000    166076    21443.5    297         0       198       0     198
   workload run: FIGURE window_cycles 166389
   THROUGHPUT FAIL: 594 problems

Every bench run of the measurement passed, so every window matched the bench's model in its status figures and held the correction property. No window timed out. The 594 problems are the windows over 2,500 cycles, and no window was slower than the workload run's figure.

.. list-table:: Windows by cycles, from first accepted record beat to accepted ``cor_last``
   :header-rows: 1

   * - Set
     - up to 1,500
     - 1,501 to 2,500
     - 2,501 to 10,000
     - 10,001 to 100,000
     - over 100,000
     - Worst
     - Mean
   * - ``ends``
     - 535
     - 168
     - 52
     - 214
     - 31
     - 166,389
     - 18,940
   * - ``far``
     - 572
     - 131
     - 30
     - 228
     - 39
     - 166,076
     - 21,444

Diagnosis
---------

A window passes when it needs few rounds. Every window of five rounds or fewer meets 2,500 cycles, the slowest of them at 2,391 cycles, and most windows need one or two rounds. Of the 12 windows with six rounds, 7 meet it, and every window with more rounds is over. Each round scans the live words three times, so a round costs several hundred cycles even when only one cluster still grows. The grow phase therefore dominates every window over the requirement, as the reference model shows for the same sets (``doc/model.rst``, "Design-density workload").

The slow windows hold an odd seam cluster that has no partner in the window and no boundary within reach. 150 and 198 windows end at the round limit after 64 rounds. Most of them hold a lone flagged cut detector in round 0 or 63, whose partner lies in the window beside it in time. As specified, such a cluster gets no boundary bit, because the left decoder grows no edge inside the cut plane but one to a code boundary (review table, W1). The directed case ``case_time_face.hex`` shows it alone: on the RTL it ends at the round limit after 82,513 cycles. The directed case ``case_cut_ends.hex`` (review table, W2) resolves in 0 rounds and 245 cycles.

The best scheme measured on the reference model for these sets is frontier rounds with the active state held at the root (``--growth frontier``), with worst windows of 14,073 and 15,397 cycles and about a quarter of the windows still over 2,500. No scheme measured meets the requirement on these sets while windows reach the round limit.

Workload run and lead windows
-----------------------------

A window's cycles depend on the window before it, since the load of a window overlaps the drain of the one before. A first selection of the 16 slowest windows, played back to back on their own, could therefore give a ``window_cycles`` below the sets' worst. The workload's case file now puts each selected window after its predecessor in its set, marked as a lead, which the bench plays without counting it. With that, every one of the 16 windows takes within 69 cycles of its figure in the set, and ``window_cycles`` equals the sets' worst (166,389). The check failed once on a case file without the leads (``make throughput-demo`` before its file was rewritten).

What was not run or is weak
---------------------------

- The bench holds a window's last record beat until the figures of the window before have been read over AXI4-Lite, which adds up to 81 cycles to 1,977 of the 2,000 windows. It was the same in release 1.0. No window near 2,500 cycles changes its verdict by it, but the figures include it.
- The twelve bench runs now take about 80 to 85 seconds together, against the 40 seconds that sign-off asks for, because the workload's 16 windows take about 150,000 cycles each. They alone take 2.4 million cycles, about 33 s at the fastest rate measured, so the limit cannot be met while they are this slow (``bench_time.rst``). Sign-off's bench check passes with a note, and gate-level runs and mutants take longer.
- The windows at the round limit are counted with the cycles that they took to that limit. A higher ``CTRL.MAX_ROUNDS`` would make them slower, not faster.
