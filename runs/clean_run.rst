Clean run of make signoff
=========================

Every level of both revisions was built and judged once from an empty build folder, in a fresh
clone of commit ``2e6c1ab``, the commit that carries the locked outline goal and the settled
findings of the closure issue. The run was started at 07:32 UTC on this machine (15 cores, 48 GB)::

   make -j5 signoff SIGNOFF_JOBS=3 SIGNOFF_JOBS_wsu_top=7 SIGNOFF_RECORD=1

It took 3 h 15 min of wall time, with 800% of a core on average and 22.9 GB of peak memory. The
partitions were built side by side on 8 threads each and finished their flows at 08:13 (bank, with
its 833 MHz round at 08:16) and 08:09 (ingress). The top's flow ran from 08:15 to 09:30 with its
base and 833 MHz rounds, while the four partition runs of sign-off went on beside it. The two top
runs ended at 10:14 and 10:18, and the hand-off set and the own checks followed. The make target
exits with status 2, as it must while any run or own check is not signed off, and its last line is::

   not signed off: reset-mutants wsu_top wsu_top-eco833

Sign-off
--------

The table is written by ``make signoff-summary`` (``scripts/signoff_summary.py``) from the run's
reports and logs. Wall times run from the first to the last file of each run's folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Die area, um2 (outline goal)
     - IR drop
     - Power (mW)
     - Mutants caught, all and control
     - Wall time
   * - wsu_bank
     - SIGNOFF PASS
     - 27 passed
     - +32.5
     - +7.3
     - 8,946.8 (pass)
     - 0.34%
     - 22.2
     - 86.7%, 95.0%
     - 26 min, ending 08:39
   * - wsu_ingress
     - SIGNOFF PASS
     - 27 passed
     - +15.1
     - +8.4
     - 10,122.5 (pass)
     - 0.30%
     - 22.1
     - 96.7%, 90.0%
     - 20 min, ending 08:26
   * - wsu_top
     - SIGNOFF OPEN
     - 27 passed; open: goals
     - +48.5
     - +5.2
     - 66,815.1 (pass)
     - 1.51%
     - 114.6
     - 96.7%, 100.0%
     - 49 min, ending 10:14
   * - wsu_bank-eco833
     - SIGNOFF PASS
     - 28 passed
     - +20.0
     - +7.3
     - 8,946.8 (pass)
     - 0.35%
     - 22.7
     - 86.7%, 95.0%
     - 26 min, ending 08:41
   * - wsu_ingress-eco833
     - SIGNOFF PASS
     - 28 passed
     - +15.5
     - +8.0
     - 10,122.5 (pass)
     - 0.32%
     - 22.5
     - 96.7%, 90.0%
     - 20 min, ending 08:27
   * - wsu_top-eco833
     - SIGNOFF OPEN
     - 28 passed; open: goals
     - +33.4
     - +5.2
     - 66,815.1 (pass)
     - 1.55%
     - 116.9
     - 96.7%, 100.0%
     - 48 min, ending 10:18

Every figure equals the one recorded before, and ``--record`` left ``runs/signoff.csv`` unchanged
byte for byte. The outline goal, new in the limits, passes at every level and revision: 66,815.1
um2 against 66,820 at the top, 8,946.8 against 8,950 in the bank and 10,122.5 against 10,130 in
the ingress. The top's one open item is the goal on ``bench_window_cycles``, which the pending list
carries with its figure::

   bench_window_cycles fail 87470 (at most 2500)
   die_area_um2 pass 66815 (at most 66820)

The ``lock`` check reads N/A in this run, because the clone has no lock folder beside it. ``signoff
lock`` passes in the project's own checkout. Each level therefore counts one check fewer than in
``signoff_rerun.rst``. The mutant draws gave the same survivors as listed (top 0, bank 8, 16, 24, 28
and 108, ingress 29, 95 and 105), with the bench's new reset scenario in ``core_reset`` included.

Against the clean rebuild
-------------------------

The routed netlists and DEF files of every level and round are byte-identical to those of the clean
rebuild of ``clean_rebuild.rst``, and so are the databases, abstracts and Liberty views in the
hand-off set. GDS and SPEF files differ only in their time stamps. Two SDCs of the hand-off set list
the same constraints with two SRAM derate lines in another order. The ECO rounds swapped the same
cells and gave the same figures (``make eco-rounds``):

.. list-table::
   :header-rows: 1

   * - Level and round
     - Database
     - Cells changed
     - Setup at SS, before and after (ps)
     - Hold at FF, before and after (ps)
     - TNS after (ps)
     - Sign-off: verdict, setup at SS, hold at FF (ps)
   * - ``wsu_ingress``, base
     - ``base/6_final.odb`` to ``eco/6_final.odb``
     - 0.01%
     - +0.7, +16.7
     - +8.4, +8.4
     - 0
     - PASS, +15.1, +8.4
   * - ``wsu_top``, base
     - ``base/6_final.odb`` to ``eco/6_final.odb``
     - 1.85%
     - +15.9, +49.6
     - +2.9, +5.2
     - 0
     - OPEN, +48.5, +5.2
   * - ``wsu_bank``, 833 MHz
     - ``base/6_final.odb`` to ``eco833/6_final.odb``
     - 0.00%
     - +21.5, +21.5
     - +7.3, +7.3
     - 0
     - PASS, +20.0, +7.3
   * - ``wsu_ingress``, 833 MHz
     - ``eco/6_final.odb`` to ``eco833/6_final.odb``
     - 0.02%
     - +4.2, +17.1
     - +8.4, +8.4
     - 0
     - PASS, +15.5, +8.0
   * - ``wsu_top``, 833 MHz
     - ``eco/6_final.odb`` to ``eco833/6_final.odb``
     - 0.04%
     - +1.3, +33.4
     - +5.2, +5.2
     - 0
     - OPEN, +33.4, +5.2

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``, ``scan-shift-eco833``
     - PASS, 16 chains and 22,085 scan flops at both revisions
   * - ``xcheck``
     - PASS, no control output unknown in 401 cycles after reset
   * - ``find-hop``, ``find-hop-netlist``
     - PASS on the RTL and with the routed bank netlist
   * - ``reset-mutants``
     - FAIL, 3 of 6 caught (listed miss, ``reset_mutants.rst``)
   * - ``check-floorplan-routed-top``
     - PASS
   * - ``physical-checks``
     - PASS: flat setup +25.5 ps at SS, hold +5.2 ps at FF, IR sum 1.85%
   * - ``physical-checks-eco833``
     - PASS: flat setup +11.0 ps at SS, hold +5.2 ps at FF, IR sum 1.90%
   * - ``top-cells``, ``unused-ports``
     - PASS, 19,939 own cells in 12 classes, 83 partition pins listed
   * - ``handoff-readback``
     - PASS, 6 folders and 64 files read back (``handoff_readback.rst``)

Release bars
------------

``signoff run --release`` judged the same build at both revisions, in the same clone on the files of
``2e6c1ab``, with its own output folders and started while the top was still being built (partitions
at 08:46 on 2 cores each, tops at 09:37 on 3 cores each)::

   signoff run signoff/LEVEL.toml [-D variant=eco833] --release -j N --out build/signoff-release/RUN

Under the release bars an open item fails, and ``record`` compares the figures with
``runs/signoff.csv`` instead of writing them, so each run counts one check more than above.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Die area, um2 (outline goal)
     - IR drop
     - Power (mW)
     - Mutants caught, all and control
     - Wall time
   * - wsu_bank
     - SIGNOFF PASS
     - 28 passed
     - +32.5
     - +7.3
     - 8,946.8 (pass)
     - 0.34%
     - 22.2
     - 86.7%, 95.0%
     - 42 min, ending 09:28
   * - wsu_ingress
     - SIGNOFF PASS
     - 28 passed
     - +15.1
     - +8.4
     - 10,122.5 (pass)
     - 0.30%
     - 22.1
     - 96.7%, 90.0%
     - 33 min, ending 09:19
   * - wsu_top
     - SIGNOFF FAIL
     - 28 passed; failed: goals
     - +48.5
     - +5.2
     - 66,815.1 (pass)
     - 1.51%
     - 114.6
     - 96.7%, 100.0%
     - 72 min, ending 10:48
   * - wsu_bank-eco833
     - SIGNOFF PASS
     - 29 passed
     - +20.0
     - +7.3
     - 8,946.8 (pass)
     - 0.35%
     - 22.7
     - 86.7%, 95.0%
     - 42 min, ending 09:28
   * - wsu_ingress-eco833
     - SIGNOFF PASS
     - 29 passed
     - +15.5
     - +8.0
     - 10,122.5 (pass)
     - 0.32%
     - 22.5
     - 96.7%, 90.0%
     - 33 min, ending 09:18
   * - wsu_top-eco833
     - SIGNOFF FAIL
     - 29 passed; failed: goals
     - +33.4
     - +5.2
     - 66,815.1 (pass)
     - 1.55%
     - 116.9
     - 96.7%, 100.0%
     - 73 min, ending 10:49

The partitions pass the release bars at both revisions. Both tops fail on one item, the goals, and
on nothing else: the throughput goal that the pending list carries. The outline goal passes in
these runs too.

What failed or was not run
--------------------------

- ``reset-mutants`` fails on its three survivors, which stay in as a listed miss.
- ``wsu_top`` is OPEN at both revisions on the throughput goal, and fails the release bars on it.
- The demos of the own checks are not part of ``make signoff`` and were not run on this build. They
  were run on the main checkout's build with the same scripts.
- ``make model`` (the protocol models) is not part of ``make signoff``. It was run on the same
  model files in the main checkout outside this run, and its four configurations pass.
