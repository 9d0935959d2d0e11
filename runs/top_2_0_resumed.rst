The top of release 2.0 with its repairs, resumed
================================================

The third clean run (``clean_run_2_0_third.rst``) passed both partitions at both clocks and stopped
in the top's hold stage after detailed routing. On 2026-12-27 from 09:45 UTC we resumed the top in
the same clone and build folder, on the same machine (15 cores, 47 GB and a 16 GB swap file), with
four flow changes that touch only the top, each pulled into the clone and followed by the same
``make`` as before::

   make -j8 signoff SIGNOFF_JOBS=3 SIGNOFF_JOBS_wsu_top=7 SIGNOFF_RECORD=1 -o ...

with ``-o`` for the four partition sign-off runs and the five own checks that the clean run had
finished, so that each ran once. The partitions' flow stages were up to date throughout. Two scratch
copies of the build folder tried the changes ahead of the run; their figures are marked as such.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - What it mended
   * - ``04f8a34``
     - the top's global-route hook, which the hold stage and the ECO rounds source before their
       incremental global route, removes every signal net's wires on a routed top, so that the
       router starts from the guides as in the first route; the hold stage stops on any router
       marker
     - the 558 router violations of the hold stage (mostly V6 cut spacing): a scratch hold stage on
       the clean run's routed top ended with 0
   * - ``dedaec5``
     - the top's clock tree stage runs the port register step before its one repair of setup and
       hold, as the ingress's does
     - the base ECO round of a scratch copy at ``04f8a34`` moved 137 port registers and then faced
       hold misses of up to 139 ps at FF on 142 endpoints
   * - ``c00c484``
     - in routed sessions the hook also keeps the nets into the four scan-out port buffers out of
       timing repair
     - that scratch round's hold repair stopped with RSZ-3009 on the net into ``scan_out_17_buffer``,
       the only load short of the 5 ps margin (4.5 ps); with the four nets kept, the same repair
       finished (132 delay cells)
   * - ``aa44518``
     - the top's base ECO round runs no second port register step and ends with a round of
       threshold-voltage swaps, as the ingress's does
     - see "Base ECO round at ``c00c484``" below

``9c5a2df`` adds the hook and ``global_route_prepare.tcl`` to the hand-off set's ``eco/`` folder,
since the rounds source them.

Clock tree, routing and the hold stage (``c00c484``)
----------------------------------------------------

The clock tree stage ran from 10:47 to 10:57. Its port register step found 131 port registers on
``clk`` more than 15 ps behind the mean of 640.2 ps at SS and moved them onto 14 new leaves under
three new trunk buffers; its one repair then inserted 3,207 hold buffers. Global routing ended with
no overflow (393,016 um) and detailed routing at 11:39 with 352,357 um of wire and no router
violation.

.. list-table::
   :header-rows: 1

   * - Top, flow timing, func
     - Before the hold stage
     - After it
   * - hold buffers
     - 3,452
     - 2,959 (780 removed, 311 cells added, 332 resized)
   * - setup at SS
     - +1.0 ps
     - -5.3 ps on 7 endpoints
   * - hold at FF
     - -14.9 ps on 25 endpoints
     - +3.5 ps
   * - hold at FF, shift
     - +8.2 ps
     - +4.6 ps
   * - router violations
     - 0
     - 0 (every signal net rerouted, 348,853 um)

The clean run at ``077a2fb`` read +29.8 ps of setup before the same stage, without the port
register step in the clock tree stage. Item 4 of the repairs asked for the top's hold buffer
count: with the repair after every clock delay, the routed top has 3,452 before the hold stage and
2,959 after it, against 3,633 and 3,039 in the clean run at ``ddff210`` with the old order, on the
RTL before the repairs.

Base ECO round at ``c00c484``
-----------------------------

The round at ``c00c484`` moved 82 port registers, 15 to 34 ps behind the mean of 620.3 ps at SS,
onto 9 new leaves under two new trunk buffers, both fed from ``clknet_0_clk_regs``, the net that
already fed the clock tree stage's trunk buffers ``eco_portclk_1`` and ``eco_portclk_2``. It split
the skid buffer's clock leaves over the slew target, added 135 cells, removed 8 and resized 37
(0.87%), and rerouted every signal net with one marker left, on a net that it had not changed. In
its own estimate setup was +6.4 ps at SS and hold +5.0 ps at FF; once extracted they were -24.1 ps
at SS on 14 endpoints and -46.4 ps at FF on 240 endpoints. The four long branches of
``clknet_0_clk_regs`` put 37 to 44 ps more delay in front of ``eco_portclk_1`` (its early and late
arrivals at SS and FF), which the round's repair did not see, since the new nets had no wires, so the registers under the clock tree stage's leaves were
clocked that much later: the worst path, from ``u_ingress/cor_data[25]`` into
``u_correction_skid.out_data[25]``, ends on ``eco_portclk_leaf_3``. The hold pass after it gave each
of 235 short endpoints a delay cell and left hold at -28.4 ps on 85 endpoints, with setup at
-24.0 ps. The 833 MHz round then swapped 32 cells and took setup at 1.2 ns from -74.0 ps to +15.1
ps at SS, with hold unchanged. Since the registers that the round moved had been at most 34 ps
behind the mean, inside sign-off's 62.5 ps, ``aa44518`` leaves port registers to the clock tree
stage on the top. The run was stopped at 13:05, before its sign-off runs, and resumed at
``aa44518`` with ``-o`` also for the top's clock tree stage, whose script changed only in a
comment, and for the ingress's ECO round, whose recipe and scripts are unchanged and whose hash
changed only through ``flow/eco.mk``.

Base ECO round at ``aa44518``
-----------------------------

The round ran from 13:05 on the same final database. With no port register step it split the skid
buffer's seven clock leaves over the slew target (nine new leaf buffers, three emptied ones removed),
added 69 cells, removed 3 and resized 37 (0.53%), and rerouted every signal net with no router
violation. Once extracted, setup was -6.4 ps at SS on 7 endpoints and hold +4.5 ps at FF, so the
hold pass found no endpoint short. The threshold-voltage swaps then changed 13 cells (0.06%), with
every wire kept, and the round ended at:

.. list-table::
   :header-rows: 1

   * - Top, the round's own timing
     - Before the round
     - After the reroute
     - After the swaps
   * - setup at SS
     - -21.0 ps on 9 endpoints
     - -6.4 ps on 7 endpoints
     - +23.8 ps
   * - hold at FF
     - +3.5 ps
     - +4.5 ps
     - +4.5 ps
   * - clock slew at TT
     - 85.3 ps, 41 of 4,060 pins over 56 ps
     - 50.9 ps, none over 56 ps
     - 50.9 ps

The 833 MHz round swapped 15 cells (0.07%) and took setup at 1.2 ns from -26.2 ps to +17.1 ps at
SS, with hold +4.5 ps at FF; since it changed cells, ``make`` judged its frozen table from the
base's layout (``eco833.frozen`` read ``layout``).

The layout picture ``wsu_top_route.png`` is the base round's final database of this build.

Sign-off
--------

The top's first sign-off runs, from 13:49, failed ``clocks`` on one item only: the pending row
``wsu_top:clocks:slew/*`` had nothing failing under it any more. The base run also failed
``levels``: the ingress's ECO database had been restored from the scratch copy described under
"Bookkeeping" below, byte for byte the same, but its GDS, which carries the time it was written,
was no longer the one that the ingress's own run had judged. ``d19d52c`` removed the rows that no
longer had a failing check, we ran the ingress's sign-off again (SIGNOFF PASS, 27 passed, every
figure as in the clean run), and then both top runs again. A top run reads the partitions' reports
when it starts: the base run that started while the ingress's run was still going failed
``levels`` again, and ``signoff run --only levels`` after the ingress's run passed (2 of 2 items, no
sign-off), so the base run was made once more.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``, ``make scan-shift-eco833``
     - pass: 19 chains and 22,723 scan flops through the routed top at both revisions, the
       longest 1,321 flops
   * - ``make check-floorplan-routed-top``
     - pass: channels 9.50 and 8.62 um, bank network pins 20.62 and 16.27 um from the centre line
   * - ``make unused-ports``
     - pass: 8 partition pins listed, all of them expected
   * - ``make handoff-readback``
     - pass: the top reads back setup +23.80 ps and hold +4.49 ps in func, hold +5.82 ps in shift;
       +17.10 ps setup at 833 MHz
   * - ``make top-cells``
     - failed first on the 17 buffers of the clock tree stage's port register step, which no class
       named; ``b355fa8`` adds them to the clock tree fixes, and the check then passed (20,803 own
       cells in 12 classes)
   * - ``make physical-checks``, ``make physical-checks-eco833``
     - fail on port skew across levels alone: the ingress's port registers 72.3 ps ahead of the
       mean of every level's ``clk`` registers at SS (602.3 ps against 654.0), against 62.5 ps;
       flat timing passes (setup +23.8 and +17.1 ps at SS, hold +0.1 ps at FF), as do the SLVT
       share (top 3.5%), utilization and the IR-drop sum (1.83% and 1.87%)

``xcheck``, ``find-hop``, ``find-hop-netlist``, ``reset-mutants`` and ``throughput`` read nothing
that the resumed top changed and keep their results of the clean run (``clean_run_2_0_third.rst``).

Bookkeeping
-----------

``make -o`` marks a stage as done for the ``make`` that is given it, but not for the ``make``
processes that the own checks start. At 13:39 ``make check-floorplan-routed-top`` started in its own
``make``, found the ingress's ECO hash changed (``flow/eco.mk`` names the levels of each step) and
began the ingress's ECO round again in the build folder, removing its final files; the hand-off
then stopped on the missing database. We stopped that ``make`` at 13:47. A scratch copy of the
build folder had meanwhile run the ingress's ECO round at ``aa44518``, and its final database was
byte for byte the clean run's (SHA-256 ``9ea3bc8b...``). We copied that round's results, logs and
objects into the build folder, wrote the top's clock tree hash for ``aa44518``, marked the stages
after it done in their order, checked that every stage hash of the build folder matched
``aa44518``, and resumed ``make`` at 13:49 with ``-o`` only for the sign-off runs and own checks
that had finished. Every stage of the build folder therefore matches its inputs at ``aa44518``; the
top's clock tree stage ran at ``dedaec5``, whose script differs from ``aa44518``'s in a comment only.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``wsu_top`` at 800 MHz, first run (13:49, ``aa44518``)
     - SIGNOFF FAIL, 25 passed; failed ``clocks`` (stale row) and ``levels`` (ingress GDS); goals
       open. Setup +23.8 ps at SS, hold +4.5 ps at FF in both modes, shift setup +1.78 ns, port
       skew 30.0 ps on 138 ``clk`` port registers, clock slew 50.9 ps at TT, IR drop 1.52%, power
       93.7 mW without the ingress's 22.3 mW (whose report it did not accept), mutants 29 of 30
       and 20 of 20, 20,803 placed cells, no DRC or router marker
   * - ``wsu_top`` at 833 MHz, first run (13:49, ``aa44518``)
     - SIGNOFF FAIL, 27 passed; failed ``clocks`` (the same row); goals open. Setup +17.1 ps at SS,
       hold +4.5 ps, frozen 24 of 24 items, power 118.4 mW
   * - ``wsu_ingress`` at 800 MHz, repeated (14:45, ``d19d52c``)
     - SIGNOFF PASS, 27 passed, every figure as in the clean run
   * - ``wsu_top`` at 800 MHz, second run (14:49, ``d19d52c``)
     - SIGNOFF FAIL, 26 passed; failed ``levels`` only (it started before the ingress's repeated
       run had written its report); goals open
   * - ``wsu_top`` at 833 MHz, repeated (14:47, ``d19d52c``)
     - SIGNOFF OPEN, 28 passed; goals open. Every figure as in the first run; 116,270 cells over
       all levels
   * - ``wsu_top`` at 800 MHz, third run (15:36, ``d19d52c``)
     - SIGNOFF OPEN, 27 passed; goals open. Every figure as in the first run but power, 116.0 mW
       with the ingress's run counted
