Second clean run of make signoff, release 2.0
=============================================

We started the second clean run of release 2.0 at 06:10 UTC on 2026-12-26 on this machine (15 cores,
47 GB), in a fresh clone of commit ``ddff210`` with an empty build folder under ``/var/cache``::

   make -j8 signoff SIGNOFF_JOBS=3 SIGNOFF_JOBS_wsu_top=7 SIGNOFF_RECORD=1

It is the first clean run with the ingress's changed ECO round (``b8e00b6``, ``1d70074``) and the
top's changed clock leaf split (``de91b1a``). The first clean run, at ``e718097``, is
``clean_run_2_0.rst``.

This record was written at 11:45 UTC while the run was still going. The partitions are finished and
judged. The top had finished its hold stage after detailed routing, and its sign-off runs had not
started.

Timeline
--------

Times are the stage markers of the build folder, in UTC on 2026-12-26.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to global route
     - Detailed route
     - Final, ECO rounds and views
   * - ``wsu_bank``
     - 06:10 to 06:28
     - 06:28 to 07:55 (10 threads, 28.2 GB peak)
     - views at 08:00, 833 MHz views at 08:04
   * - ``wsu_ingress``
     - 06:10 to 06:49
     - 06:49 to 08:18 (5 threads, 21.4 GB peak)
     - final at 08:20, ECO round 08:20 to 08:58, views at 08:59, 833 MHz views at 09:04
   * - ``wsu_top``
     - 08:59 to 09:45
     - 09:45 to 10:44 (12 threads), no router violation
     - hold stage 10:44 to 11:40, then final

The ingress's ECO round now repairs and reroutes, so it took 38 minutes where the first run's swap
round took a few, and the top started 46 minutes later in the run than in the first one.

Partitions
----------

The bank's results equal the first clean run's in every check line, since its RTL and flow are the
same.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Clock slew at TT (ps)
     - IR drop
     - Power (mW)
     - Mutants caught, all and control
   * - ``wsu_bank``
     - SIGNOFF PASS, 27 passed
     - +32.1
     - +7.5
     - 43.7
     - 0.31%
     - 22.3
     - 27 of 30, 18 of 20
   * - ``wsu_bank-eco833``
     - SIGNOFF PASS, 28 passed
     - +19.6
     - +7.5
     - 43.7
     - 0.32%
     - 22.8
     - 27 of 30, 18 of 20
   * - ``wsu_ingress``, as run by ``make``
     - SIGNOFF FAIL on slack and clocks, 25 passed
     - +16.9
     - +5.1
     - 23.7
     - 0.34%
     - 22.2
     - 29 of 30, 18 of 20
   * - ``wsu_ingress-eco833``, as run by ``make``
     - SIGNOFF FAIL on slack and clocks, 26 passed
     - +11.0
     - +5.1
     - 23.7
     - 0.35%
     - 22.6
     - 29 of 30, 18 of 20

The ingress's two failing checks fail only on the pending rows that the first clean run left for
the items this run mends::

   fail pending/hold/*: nothing fails under the pending row wsu_ingress:slack:hold/*: remove the row
   fail pending/slew/*: nothing fails under the pending row wsu_ingress:clocks:slew/*: remove the row

Every item under them passes. We removed both rows (``b5a70c0``, which changes only
``signoff/pending``), brought the run's clone to that commit, and ran both ingress sign-offs again by
hand with the commands that ``make`` uses, on the same databases and into the same output folders,
so that the top's ``levels`` check reads them. The first runs' logs are kept in the build folder.

Both runs then gave SIGNOFF PASS with every figure as before::

   SIGNOFF PASS wsu_ingress: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wsu_ingress-eco833: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Run, repeated at ``b5a70c0``
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Clock slew at TT (ps)
     - Power (mW)
   * - ``wsu_ingress``
     - SIGNOFF PASS, 27 passed
     - +16.9
     - +5.1
     - 23.7
     - 22.2
   * - ``wsu_ingress-eco833``
     - SIGNOFF PASS, 28 passed
     - +11.0
     - +5.1
     - 23.7
     - 22.6

The ingress's ECO round gave the same figures as on the copy of the first run's ingress in
``clean_run_2_0.rst``: 9 cells added and 5 resized, leaf 40 split, setup -26.4 to -1.4 ps at SS after
the reroute, the hold pass finding nothing short (+5.8 ps at FF), and 5 cells swapped in the round
of swaps, for +16.7 ps in the flow's timing. The 833 MHz round swapped 19 of 24,152 cells (0.08%), and
the run's frozen check passed.

The top
-------

The top's detailed routing ended at 10:44 with no router violation. Its hold stage (10:44 to 11:40)
read, in the flow's timing with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Top, flow timing
     - Before the hold stage
     - After it
   * - hold buffers
     - 3,633
     - 3,039 (892 removed, 322 cells added, 334 resized)
   * - setup at SS, func
     - +21.4 ps
     - +24.1 ps
   * - hold at FF, func
     - -10.3 ps on 22 endpoints
     - +2.8 ps
   * - hold at FF, shift
     - -1.8 ps on 2 endpoints
     - +2.8 ps

Before the ECO round the top's worst clock pin reads 132.2 ps at TT, with 55 of 4,057 pins over the
round's 56 ps target, as in the first run; the round's leaf split is what mends them. At 11:45 the
run was in the top's final stage. The ECO rounds, both sign-off runs of the top and the own checks
were still to come, and the session that started the run ends before they can finish.

Hold stage on a copy of the bank
--------------------------------

The bank's flow keeps release 1.x's hold repair: it does not run the hold stage that the top runs
after detailed routing (``flow/flow.mk``, ``FLOW_HOLD_LEVELS``). We ran that stage by hand, with the
commands of ``flow.mk`` and 4 routing threads, on a copy of this run's routed bank (``5_3_fillcell.odb``),
in a scratch clone of ``ddff210``. The figures are the flow's own timing with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Bank, flow timing
     - Before the hold stage
     - After it
   * - hold buffers
     - 2,320
     - 1,803 (726 removed, 209 added)
   * - setup at SS, func
     - +32.1 ps
     - +32.6 ps
   * - hold at FF, func and shift
     - +7.5 and +7.5 ps
     - +5.5 and +6.8 ps
   * - cells
     - 24,046
     - 23,531
   * - SLVT share
     - 15.6%
     - 15.9%

The reroute took 1 h 04 min on 4 threads with a peak of 10.6 GB and ended with no router violation.
We then ran ``signoff run signoff/wsu_bank.toml`` on that copy after its final stage, in the scratch
clone, with its own output folder::

   SIGNOFF PASS wsu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +33.3 ps at SS, hold +5.5 ps at FF, clock slew 43.7 ps at TT, IR drop 0.30% and 22.3 mW,
on 23,531 cells. It was judged at 800 MHz only.

The flow does not run this stage on the bank in release 2.0, because this clean run was started
without it. Turning it on changes the bank's layout, so it needs a clean run of its own.
