Sign-off runs of release 1.1
============================

Release 1.1 changes no input of the flow: ``rtl/``, ``flow/``, ``constraints/`` and ``eco/`` are as release 1.0 has them (``git diff a8114de`` on those folders is empty). We built every level again from an empty build folder, in a fresh clone of commit ``371f965`` on this machine, with ``make -j5 handoff``. The clone was then brought to the release 1.1 commits, which change only the bench, the model, test cases, own scripts and documents, and the sign-off runs and own checks below were started by hand on that build. The build took 4 h 44 min on a machine shared with the measurement and CI. This is not one run of ``make signoff`` from an empty folder, which the release needs only when every window meets 2,500 cycles.

Partitions
----------

Each partition was judged at both revisions on commit ``99b91b9``, with ``signoff run signoff/LEVEL.toml [-D variant=eco833] -j 3 --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures against release 1.0
   * - ``wsu_bank``
     - SIGNOFF PASS, 27 passed
     - equal
   * - ``wsu_ingress``
     - SIGNOFF PASS, 27 passed
     - equal
   * - ``wsu_bank-eco833``
     - SIGNOFF PASS, 28 passed
     - equal
   * - ``wsu_ingress-eco833``
     - SIGNOFF PASS, 28 passed
     - equal

``lock`` reads N/A in the clone, because no lock folder sits beside it. "Equal" means that every figure that ``--record`` wrote to ``runs/signoff.csv`` has the value that release 1.0's clean run recorded: setup and hold slack, power, IR drop, cells, area, wire length, endpoints and the rest. The one change is the bench figure's name, ``bench_stress_window_cycles`` (87,470) in place of ``bench_window_cycles``, because the partitions' benches now run the stress run under its new name. The power and IR-drop figures equal release 1.0's because the stress run's stimulus and activity are unchanged.

Top
---

CI's sign-off step on commit ``b132633`` ran ``lock``, ``design``, ``bench``, ``mutants`` and ``coverage`` of ``wsu_top`` with the new bench, and all five passed::

   PASS  bench        16 of 16 items passed, 148 s
           note: the runs took 80 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     4 of 4 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 812 s
   figures: bench_stress_window_cycles=87470 bench_window_cycles=1.6639e+05

The top's full sign-off runs at both revisions ran on the same build after the top's flow had ended, on commit ``b132633``, with ``-j 7`` and ``-j 6``::

   SIGNOFF OPEN wsu_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN wsu_top-eco833 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, faults, record
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_window_cycles: 1.6639e+05 (at most 2500) [open: ...]
           note: bench_stress_window_cycles = 87470, with no bound

The goal ``bench_window_cycles`` is the only item that fails, and it is on the pending list. Every other figure that ``--record`` wrote equals release 1.0's: setup +48.5 ps and +33.4 ps, hold +5.2 ps, power 114.59 mW and 116.94 mW, 15,017 synthesized cells, the die area, the wire length and the endpoints. The top's rows now carry ``bench_window_cycles`` 166,389 from the design-density workload and ``bench_stress_window_cycles`` 87,470. The gate-level runs took 113 s of bench time in all against sign-off's 40 s, and the top's mutants 3,416 s.

Release bars
------------

The release bars were applied to release 1.1 after the tag, on the same release build, with the clone brought to commit ``dfbfd12`` (since ``b132633`` only documents and the recorded figures changed): ``signoff run signoff/LEVEL.toml [-D variant=eco833] --release -j 3`` for each partition, ``-j 4`` for the top, each with its own ``--out``. Under the release bars nothing may be open, so a pending row counts as a failure.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Mutants (all, control)
     - Figures against release 1.0
   * - ``wsu_bank``
     - SIGNOFF PASS, 28 passed
     - 26 of 30, 19 of 20
     - equal
   * - ``wsu_ingress``
     - SIGNOFF PASS, 28 passed
     - 29 of 30, 18 of 20
     - equal
   * - ``wsu_bank-eco833``
     - SIGNOFF PASS, 29 passed
     - 26 of 30, 19 of 20
     - equal
   * - ``wsu_ingress-eco833``
     - SIGNOFF PASS, 29 passed
     - 29 of 30, 18 of 20
     - equal
   * - ``wsu_top``
     - SIGNOFF FAIL, 28 passed; failed: goals
     - 29 of 30, 20 of 20
     - equal
   * - ``wsu_top-eco833``
     - SIGNOFF FAIL, 29 passed; failed: goals
     - 29 of 30, 20 of 20
     - equal

At both revisions the top's only failure is the goal ``bench_window_cycles`` (166,389 against at most 2,500), which is on the pending list and therefore open in a normal run; release 1.0 failed the release bars on the throughput goal alone as well. The top's bench note read "the runs took 96 s in all" in the base run and "70 s" in the ECO run, on a machine shared with the other runs. "Equal" means that every figure on the run's ``figures:`` line has the value that ``runs/signoff.csv`` holds for that level.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Where it ran
   * - ``throughput``
     - FAIL, 594 of 2,000 windows over 2,500 cycles (listed, ``throughput.rst``)
     - main checkout, RTL
   * - ``find-hop``
     - PASS, the same figures as release 1.0 (78,790 hops, peak 4 steps in 1,748 cycles)
     - main checkout, RTL, on the stress run
   * - ``reset-mutants``
     - FAIL, 3 of 6 caught as in release 1.0 (listed)
     - main checkout, RTL
   * - ``xcheck``
     - PASS, no control output unknown in 401 cycles after reset
     - release build, synthesized netlists
   * - ``scan-shift``, ``scan-shift-eco833``, ``check-floorplan-routed-top``, ``top-cells``, ``unused-ports``, ``find-hop-netlist``, ``handoff-readback``
     - PASS, each with the figures of release 1.0's clean run: 16 chains of 22,085 scan flops at both revisions, 19,939 own cells of the top, 83 partition pins listed, find hop 6 cycles on the routed bank netlist, the hand-off set of 65 files read back
     - release build
   * - ``physical-checks``, ``physical-checks-eco833``
     - PASS: flat setup +25.5 ps and +11.0 ps at SS, hold +5.2 ps at FF, IR sum 1.85% and 1.90%
     - release build, after the top's sign-off runs

The release build's databases and hand-off files could not be compared byte for byte with release 1.0's, because that build is not on this machine. The comparison rests on the flow's inputs, which are unchanged, and on every recorded figure, which is equal.
