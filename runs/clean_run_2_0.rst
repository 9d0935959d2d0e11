Clean run of make signoff, release 2.0
======================================

We started the clean run of release 2.0 at 22:06 UTC on this machine (15 cores, 47 GB), in a fresh
clone of commit ``e718097`` with an empty build folder under ``/var/cache``::

   make -j8 signoff SIGNOFF_JOBS=3 SIGNOFF_JOBS_wsu_top=7 SIGNOFF_RECORD=1

The bank passed at both clocks. The ingress failed at both, on one hold endpoint and one clock pin,
because its ECO round could only swap threshold voltages. The flow was changed for it after this
run began (``b8e00b6``, ``1d70074``), so this run cannot be the one clean run that signs release 2.0
off, and a new one from the changed flow is needed.

Timeline
--------

Times are the stage markers of the build folder.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to global route
     - Detailed route
     - Final, ECO rounds and views
   * - ``wsu_bank``
     - 22:06 to 22:23
     - 22:23 to 23:42 (10 threads, 28 GB peak)
     - views at 23:47, 833 MHz views at 23:51
   * - ``wsu_ingress``
     - 22:06 to 22:44
     - 22:44 to 00:03 (5 threads, 21 GB peak)
     - views at 00:13, 833 MHz views at 00:18
   * - ``wsu_top``
     - 00:13 to 00:54
     - 00:54 to 01:48 (12 threads, 21 GB peak)
     - hold stage to 02:28, final at 02:32, ECO round from 02:32

The bank's detailed routing took 1 h 19 min here, against 2 h 05 min in the build of
``release_2_0.rst``, where more jobs shared the machine. Its violation counts per iteration were the
same in both (9,452, 1,991, 1,596, then down to 0).

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Power (mW)
     - Mutants caught, all and control
   * - ``wsu_bank``
     - SIGNOFF PASS, 27 passed
     - +32.1
     - +7.5
     - 0.31%
     - 22.3
     - 27 of 30, 18 of 20
   * - ``wsu_bank-eco833``
     - SIGNOFF PASS, 28 passed
     - +19.6
     - +7.5
     - 0.32%
     - 22.8
     - 27 of 30, 18 of 20
   * - ``wsu_ingress``
     - SIGNOFF FAIL on slack and clocks, 25 passed
     - +13.1
     - -0.7
     - 0.34%
     - 22.2
     - 29 of 30, 18 of 20
   * - ``wsu_ingress-eco833``
     - SIGNOFF FAIL on slack and clocks, 26 passed
     - +13.0
     - -0.7
     - 0.35%
     - 22.6
     - 29 of 30, 18 of 20

The bank's figures equal those of ``release_2_0.rst``, since its RTL and flow are the same. The
ingress is new, because ``pick_root`` now resets, and sign-off found two items::

   fail hold/func/FF: -0.000724 ns (at least 0), u_bitmap.held_bit[3]$_DFFE_PP_/QN to
        u_left.u_peel.boundary[76]$_SDFFE_PP0P_/SI; 1 of 8032 endpoints miss
   fail slew/func/TT: 69.855 ps (at most 60), u_right.write_release$_DFFE_PP_/CLK; 1 of 3906 pins over

The same two appear in shift mode. The flow's ECO round saw both exactly as sign-off did (hold
-0.7 ps at FF, clock slew 69.8 ps at TT) and could mend neither. It swaps threshold voltages only,
and keeps the flavor of every clock cell. The slow clock pin is one of six sinks of
``clknet_leaf_40_clk_regs``, placed 21 um from the leaf's buffer, which carries 15.9 fF of wire.

Fix of the ingress's ECO round
------------------------------

The ingress now takes the top's repair round (``eco_repair.tcl``) without its port register step.
That round splits clock leaves over the slew target, repairs by sizing, buffers and delay cells, and
reroutes the changed nets. The hold pass and a round of threshold-voltage swaps on the extracted
parasitics follow it. We ran the changed round by hand on a copy of this run's routed ingress. It
split leaf 40 (one sink onto a new BUFx12), added 9 cells and resized 5, and rerouted 31 nets with
no router violation. The reroute cost the two repaired setup paths about 6 ps, to -1.4 ps at SS in
the round's own view, which is why the swap round was added. It swapped 5 cells.

.. list-table::
   :header-rows: 1

   * - Ingress, flow timing
     - Before the round
     - After the Vt-swap round (``e718097``)
     - After repair, hold pass and swaps (``1d70074``)
   * - setup at SS
     - -26.4 ps
     - +15.4 ps
     - +16.7 ps
   * - hold at FF
     - -0.7 ps
     - -0.7 ps
     - +5.8 ps
   * - clock slew at TT
     - 69.8 ps
     - 69.8 ps
     - 23.7 ps
   * - cells changed
     -
     - 0.03%
     - 0.06% and 0.02%

The top's clock slew
--------------------

The top's ECO round in this run left 7 ``cfg_clk`` pins over the slew target after its reroute, with
92.5 ps at TT on ``u_registers.experiment_length[14]`` (131.5 ps on 54 pins before the round). The
leaf buffer ``clkbuf_3_3__f_cfg_clk`` stands at (140, 5) um, 85.9 um from all 13 of its sinks, which
lie around (98, 50). The round's split gave the far half of them a new buffer, but the near half
stayed on the distant one::

   Net clknet_3_3__leaf_cfg_clk
    Wire capacitance: 17.87-17.87
    Driver pins
     clkbuf_3_3__f_cfg_clk/Y output (BUFx12_ASAP7_75t_L) (140, 5)
    Load pins
     u_registers.experiment_length[14]$_SDFFE_PN0P_/CLK input (SDFHx1_ASAP7_75t_L) 0.38-0.49 (99, 51)

The split now gives the near half a buffer of its own as well when its centre lies more than 25 um
from the old buffer, which is then removed. We compared both versions of the split on a copy of this
run's top, with the port register step first as in the round and with wire estimates from placement
for every net (the routed reroute of that copy was stopped by the machine's memory limit):

.. list-table::
   :header-rows: 1

   * - Top, clock slew at TT, placement estimate
     - Worst
     - Pins over 56 ps
   * - before the round
     - 116.4 ps
     - 49
   * - split of ``e718097``
     - 81.0 ps (``experiment_length[14]``)
     - 7
   * - split with the near half moved
     - 45.4 ps
     - 0

The old split's seven pins are the same seven that the routed round left over the target, so the
estimate ranks the two versions as the routed result did.

The whole changed round was then run on another copy of this run's top, with 6 routing threads in
place of the flow's 12, beside the top's sign-off runs. It rerouted 477 nets without a router
violation. Its own view after extraction reads:

.. list-table::
   :header-rows: 1

   * - Top, after the changed ECO round, flow timing
     - Worst
     - Failing
   * - clock slew at TT
     - 46.1 ps (``u_axil_slave.s_axil_rdata[10]``)
     - 0 of 4,057 pins over 56 ps
   * - setup at SS
     - +25.3 ps
     - 0
   * - hold at FF
     - -11.9 ps
     - 15 endpoints
   * - hold at TT and SS
     - -8.2 and -8.5 ps
     - 6 and 1

The hold misses are what the hold pass after the round mends. In this run it took 12 endpoints from
-9.3 ps to a passing +0.7 ps at FF. The hold pass and sign-off were not run on that copy.

The top
-------

The top's ECO round ran from 02:32. Its port register step gave the late ``clk`` port registers 20
new leaves and removed four emptied ones, and its repair added 126 cells and resized 92 (1.05%). The
hold pass then found 12 endpoints short after the reroute, all scan inputs (AXI-Lite slave,
update arbiter and crossbars, the worst -9.3 ps), and gave each a delay cell. The 833 MHz round swapped 5 cells. Both sign-off runs started
at 03:47. Their items that had reported when this was written:

.. list-table::
   :header-rows: 1

   * - ``wsu_top`` at 800 MHz
     - Sign-off
   * - setup at SS
     - +24.0 ps
   * - hold at FF, func and shift
     - +0.7 ps
   * - hold at SS and TT
     - +8.6 and +8.8 ps
   * - port skew
     - passes (the pending row's items no longer fail, so the row was removed)
   * - clock slew
     - fails, 92.5 ps at TT on 7 of 4,052 pins
   * - LVS, equivalence, IR drop, power, routing, SDC, bench, coverage
     - pass

The 833 MHz run fails the same clock slew item, and its slack check only on the pending row that
no longer has a failing item.

Not yet run
-----------

When this record was written, the top's DRC, gate-level simulation, mutant and ``levels`` checks,
and the own checks that read the routed top, were still going. The top reads this run's failing
ingress.

Sign-off of the changed round
-----------------------------

``signoff run signoff/wsu_ingress.toml`` on that copy, in a scratch clone of ``1d70074``, gave::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF PASS wsu_ingress: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +16.9 ps at SS, hold +5.1 ps at FF and 22.2 mW. The round's commands were run by hand
from those of this run's log, with the clone's scripts, not by ``make``, because the flow's digests
name each input by its path and a copied build folder would have been rebuilt from synthesis. The
833 MHz revision of that copy, made by the ingress's 833 MHz round of swaps, gave
``SIGNOFF PASS wsu_ingress-eco833: 29 passed`` (setup +11.0 ps at SS, hold +5.1 ps at FF).
