Sign-off of every level on the present bench
============================================

The level sign-off runs of the clean rebuild were made before the bench gained its scan-rate and
held-drain checks. Every level was therefore judged again, at both revisions, on the committed
files of ``0dbd646`` and the databases of that rebuild, none of which was built again. The
partitions ran side by side on 3 cores each, and then the two tops on 6.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Wall time
   * - wsu_bank
     - SIGNOFF PASS, 27 passed
     - 28 min
   * - wsu_ingress
     - SIGNOFF PASS, 27 passed
     - 24 min
   * - wsu_bank, 833 MHz
     - SIGNOFF PASS, 29 passed
     - 29 min
   * - wsu_ingress, 833 MHz
     - SIGNOFF PASS, 29 passed
     - 23 min
   * - wsu_top
     - SIGNOFF OPEN, 28 passed, goals open (throughput, listed)
     - 35 min
   * - wsu_top, 833 MHz
     - SIGNOFF OPEN, 29 passed, goals open (throughput, listed)
     - 35 min

``--record`` rewrote ``runs/signoff.csv`` without changing a byte, so every figure of the README
stands, for example at the top::

   figures: bench_window_cycles=87470 ... power_mw=114.59 period_ns=1.25 setup_slack_ns=0.048485 hold_slack_ns=0.005152 ...
   SIGNOFF OPEN wsu_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The mutant draws gave the figures and survivors that the README lists: 29 of 30 and 20 of 20 at the
top, 26 of 30 and 19 of 20 in the bank (survivors 8, 16, 24, 28 and 108), 29 of 30 and 18 of 20 in
the ingress (survivors 29, 95 and 105). The own checks were run again on the same databases, with
flat timing in one session a corner (``flat_timing_corners.rst``), and all pass at both revisions.
