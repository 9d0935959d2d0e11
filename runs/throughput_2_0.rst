Seam throughput of release 2.0
==============================

We played every window of both design-density sets on the release 2.0 RTL with ``make throughput``
on commit ``3339816`` (the RTL of revision B with both time faces open), at the reset configuration
(``CTRL.MAX_ROUNDS`` = 96) and with ``cor_ready`` held high. The sets' records are release 1.1's. The
windows that the reference model's extension joined to them with the face edges (306 in ``ends``, 72
in ``far``) were committed with their figures in ``c66ca1a`` before this run. The run took 7 min 13 s
with three bench processes::

   PASS case_cut_ends: 246 cycles, 0 rounds, exit resolved; reference model 0 rounds, exit resolved
   PASS case_time_face: 414 cycles, 2 rounds, exit resolved; reference model 2 rounds, exit resolved
   2378 windows in 8 chunks, 3 runs at a time, 400000 cycles a window at most
   set       windows measured     worst       mean   over  timeouts  not res.   stuck   limit
   ends         1306     1306    189417    13207.0    312         0         0       0       0
   far          1072     1072    153795     6610.4     77         0         0       0       0
   THROUGHPUT FAIL: 880 problems

Every bench run of the measurement passed, so every window matched the bench's model in its status
figures and held the correction property with the face bits. No window timed out or ended at the
round limit. The 880 problems are the 389 windows over 2,500 cycles and, in this first run, the
windows slower than the old workload file's figure (1,815 cycles), because that file still held
release 1.1's selection. ``make throughput-select`` then wrote the 16 slowest windows of this run
into ``tests/cases/throughput/slowest.hex`` (``0e57d83``), and the bench's ``workload`` run on them
gives ``FIGURE window_cycles 189421``, 4 cycles over the sets' worst, so the next ``make throughput``
fails on the windows over 2,500 alone.

.. list-table:: Windows within 2,500 cycles, from first accepted record beat to accepted ``cor_last``
   :header-rows: 1

   * - Windows
     - ``ends``: within, worst, mean
     - ``far``: within, worst, mean
   * - first 1,000 (release 1.1: 703 within, worst 166,389 and 166,076)
     - 994, 12,417, 1,395
     - 995, 28,668, 1,363
   * - joined by the extension
     - 0 of 306, 189,417, 51,807
     - 0 of 72, 153,795, 79,493
   * - whole set
     - 994 of 1,306, 189,417, 13,207
     - 995 of 1,072, 153,795, 6,610

Diagnosis
---------

The time faces removed the windows at the round limit. ``case_time_face.hex``, a lone flagged cut
detector in round 63, took 82,513 cycles to the round limit on release 1.1's RTL and resolves now in
2 rounds and 414 cycles, as the reference model gives. Every window of five rounds or fewer meets
2,500 cycles (the slowest of them at 2,457), and every window of seven rounds or more is over. Of the
11 windows over 2,500 among the first 1,000 of each set, 7 need 6 to 10 rounds.

The tail comes from the windows that the extension joined. Each holds a decoder cluster that touched
the cut and stopped growing while its partner lay away from the cut, so the unit must grow it across
the cut plane, 24 to 62 rounds (the worst window, ``ends`` 58681, needs 62). A round scans every live
word three times, so the grow phase dominates every window over 2,500, as on the reference model
(``doc/model.rst``). Release 2.1's frontier rounds are the planned fix; on the same windows the model
gives 15,553 and 12,535 cycles in the worst window with them, and the floor of any schedule of
half-edge rounds (``model/window_floor.py``, face edges included) is 4,272 and 3,936, so some joined
windows cannot meet 2,500 with half-edge growth on these memories.

What was not run or is weak
---------------------------

- The bench holds a window's last record beat until the figures of the window before have been read,
  which adds up to 82 cycles to 2,352 of the 2,378 windows, as in release 1.1.
- The joined windows are the tail of 100,000 model windows a set, so the shares of the whole sets are
  not the share of a seam's windows; the first 1,000 of each set are the unbiased sample.
- The workload run now plays 16 windows of 129,249 to 189,417 cycles, about 2.6 million cycles, so
  the bench's twelve runs stay over sign-off's 40 seconds (``bench_time.rst``).
