Sign-off runs of release 1.1
============================

Release 1.1 changes no input of the flow: ``rtl/``, ``flow/``, ``constraints/`` and ``eco/`` are as release 1.0 has them (``git diff a8114de`` on those folders is empty). We built every level again from an empty build folder, in a fresh clone of commit ``371f965`` on this machine, with ``make -j5 handoff``. The clone was then brought to the release 1.1 commits, which change only the bench, the model, test cases, own scripts and documents, and the sign-off runs and own checks below were started by hand on that build. This is not one run of ``make signoff`` from an empty folder, which the release needs only when every window meets 2,500 cycles.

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

The top's full sign-off runs at both revisions, and the own checks that read the routed top, had not run when this record was written: the top's flow on the release build was still in its scripted ECO round, whose detailed reroute took longer on a machine shared with the partitions' sign-off runs and CI. Until they are recorded, the top's verdict of release 1.0's clean run stands for every check that does not read the bench (``runs/clean_run.rst``), since the top's database is built from the same inputs, and the throughput goal fails on the new figure (``signoff/pending``).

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
   * - ``scan-shift``, ``scan-shift-eco833``, ``check-floorplan-routed-top``, ``physical-checks``, ``physical-checks-eco833``, ``top-cells``, ``unused-ports``, ``find-hop-netlist``, ``handoff-readback``
     - not run yet (they read the routed top); all passed in release 1.0's clean run
     - release build
