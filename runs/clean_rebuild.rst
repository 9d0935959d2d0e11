Clean rebuild, views without OCV, and the 833 MHz own checks
============================================================

The machine was replaced, so ``build/`` started empty. Every level was rebuilt from the committed
files of ``86f3887`` (the flow files of ``b925428``, unchanged), then judged by sign-off and by the
own checks at both revisions. The own checks on the 833 MHz databases found one flat path that the
top's sign-off reads as met, and the 833 MHz round was changed for it in ``0e02cab``.

Rebuild
-------

The partitions ran side by side on 8 threads each, then the top on 8:

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Wall time
   * - wsu_bank
     - synthesis to GDS and views
     - 47 min
   * - wsu_ingress
     - synthesis to GDS, ECO and views
     - 39 min
   * - wsu_top
     - synthesis to GDS and ECO
     - 65 min (ECO 20 min)

Every figure came out as recorded from ``b925428``. ``--record`` rewrote ``runs/signoff.csv`` for
the bank and the ingress at both revisions without changing a byte, the ECO rounds swapped the same
cells, and each own check on the 800 MHz databases gave the same lines, for example::

   setup ss   WNS +24.8 ps, TNS 0.0 ps, worst cor_ready -> u_ingress/u_bitmap.u_drain.cor_data[24]$_DFFE_PP_/D  PASS
   hold ff    WNS +1.8 ps, worst u_bank3/u_output.upd_o_data[10]$_SDFFE_PN0P_/QN -> u_upd_arbiter.g_input[3]...value[10]$_DFF_P_/D  PASS
   SCAN_SHIFT PASS wsu_top: 16 chains, 22085 scan flops

A rerun of a level's ECO from an unchanged database gives the same database, netlist and views. Its
GDS and SPEF differ only in their time stamps, so the sign-off runs of the ingress and the
partitions' 833 MHz rounds were repeated after the change below.

Flat timing at 1.2 ns
---------------------

``make physical-checks-eco833`` runs flat timing, port skew, SLVT share, utilization and the IR-drop
sum on the 833 MHz databases with their constraints, and ``make scan-shift-eco833`` shifts their
chains. Flat timing failed::

   setup ss   WNS -0.2 ps, TNS -0.3 ps, worst cor_ready -> u_ingress/u_bitmap.u_drain.cor_data[24]$_DFFE_PP_/D  FAIL

The top's sign-off read the same path at +23.5 ps, against the ingress's view::

   0.6000    1.1660 ^ input external delay
   0.0280    1.1969 ^ hold6019/Y (BUFx2_ASAP7_75t_R)
   0.0194    1.2163 ^ input63/Y (BUFx6f_ASAP7_75t_SL)
   0.0006    1.2169 ^ u_ingress/cor_ready (wsu_ingress)
  -0.2286    1.2404   library setup time
             0.0235   slack (MET)

Inside the ingress the flat path takes 404.7 ps from the pin and its register is clocked 171.3 ps
after the ingress's clock pin, so the view's setup arc should have been 252.3 ps, not 228.6 ps. A
session on the ingress's 833 MHz database wrote its slow view twice, once with the 5% derates of its
SDC and once with every derate set to 1.0. The two Liberty files are byte-identical, while the path's
slack moved from +60.0 to +97.8 ps. ``write_timing_model`` therefore leaves OCV out of the views, and
the top reads every path that starts or ends at a partition optimistic by up to 5% of the
partition's own clock latency and path. At 800 MHz the same path has 24.8 ps in flat timing, so
only the 833 MHz revision misses.

The 833 MHz round (``flow/scripts/eco_vt_swap.tcl``) now holds paths that start or end at a
partition to 30 ps more setup margin and 10 ps more hold margin than the top's own paths. The round
at the top swapped 8 cells instead of 3, among them the hold buffer on ``cor_ready``::

   WSU: hold6019 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, setup 24.8 ps to u_ingress/cor_ready
   WSU: hold6019 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, setup 31.5 ps to u_ingress/cor_ready
   WSU: 8 of 19939 cells swapped, none added, removed or moved

The partitions' rounds have no partition inside them and gave the same swaps as before.

.. list-table:: 833 MHz revision, own checks
   :header-rows: 1

   * - Check
     - Before
     - After ``0e02cab``
   * - Flat setup at SS
     - -0.2 ps (FAIL)
     - +10.3 ps
   * - Flat hold at FF
     - +1.8 ps
     - +1.8 ps
   * - Port skew across levels, SS / FF (limit 60 ps)
     - 38.5 / 35.4 ps
     - 38.5 / 35.4 ps
   * - Scan shift
     - 16 chains pass
     - 16 chains pass
   * - SLVT share, top
     - 3.2%
     - 3.3%
   * - Utilization
     - pass
     - pass

Sign-off
--------

Each run was made with ``--record`` on the files of ``0e02cab``, but the bank's, which was made at
``db12a9e`` and reads nothing that changed since. The top's runs give the same figures as before
but for its 833 MHz round.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup SS (ps)
     - Hold (ps)
     - IR drop
     - Power
   * - wsu_bank
     - PASS
     - +32.5
     - +7.3
     - 0.34%
     - 22.2 mW
   * - wsu_ingress
     - PASS
     - +15.1
     - +8.4
     - 0.30%
     - 22.1 mW
   * - wsu_top
     - OPEN, goals only (throughput, listed)
     - +48.5
     - +5.2
     - 1.51%
     - 114.6 mW
   * - wsu_bank-eco833
     - PASS
     - +20.0
     - +7.3
     - 0.35%
     - 22.7 mW
   * - wsu_ingress-eco833
     - PASS
     - +15.5
     - +8.0
     - 0.32%
     - 22.5 mW
   * - wsu_top-eco833
     - OPEN, goals only (throughput, listed)
     - +33.4 (was +23.5)
     - +5.2
     - 1.55%
     - 116.9 mW

``make physical-checks`` and ``make physical-checks-eco833`` then passed, with IR-drop sums of
1.85% and 1.90% against 3%. ``make scan-shift``, ``make scan-shift-eco833``, ``make xcheck`` and
``make handoff`` passed too.

What was not done
-----------------

- The views still carry no OCV. The margin in the 833 MHz round covers the paths that the flat check
  showed, and flat timing is the check of every path between the levels at both revisions. The
  base's top round (``eco_repair.tcl``) has no such margin, and its flat figures pass.
- The derate probe was a session of its own on the ingress only. It is not part of the flow.
