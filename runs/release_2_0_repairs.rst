Rebuild for the repairs of release 2.0
======================================

Issue 30 collected five faults of release 2.0 (review rows C1 to C5): the window numbering between
experiments, the resets at the port handshakes, the 13-bit record counts, the order of the top's
clock delays and hold repair, and the hand-off's ECO scripts. Issue 31 gave the 833 MHz top a frozen
table that sign-off can judge. We changed the RTL, the bench, the flow and the sign-off
configuration, and started one rebuild of every level on 2026-12-26 on a new machine of the same
kind (15 cores, 47 GB). The machine of the earlier runs had been replaced, so nothing of their build
folders was left.

What was run
------------

The build ran in a clone under ``/var/cache`` with an empty build folder, pulled forward as the
repairs landed. The flow's stage digests name their inputs by their path from the repository's root
(``19fc5aa``), so a pull redid only the stages whose inputs changed.

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Commit
     - What ran
   * - 18:40
     - ``3f8b522``
     - ``wsu_bank`` from synthesis, in an empty build folder
   * - 18:52
     - ``acaf862``
     - ``wsu_bank`` and ``wsu_ingress`` through views and the 833 MHz round (``make -j3
       views-wsu_bank views-eco833-wsu_bank views-wsu_ingress views-eco833-wsu_ingress``); the bank
       picked up at detailed routing, the ingress started from synthesis with the repaired RTL
   * - 20:12
     - ``e51b226``
     - ``make -j8 signoff SIGNOFF_JOBS=3 SIGNOFF_JOBS_wsu_top=7 SIGNOFF_RECORD=1``: the bank's
       sign-off at both clocks, and the ingress's ECO round

Every stage of the bank ran once in this folder, on the bank's RTL and flow as they stand at
``HEAD``; the 833 MHz round ran again at 20:12 because the top's constraints, which the round's
constraint digest reads, had changed.

Bench and CI
------------

- ``make sim`` on the repaired RTL with the new checks: 12 of 12 runs pass in 57.7 s (the helper's
  run on ``08b2b66``'s bench). On the RTL before the repairs six runs fail, each on one of the
  faults: ``core_reset``, ``cfg_reset``, ``reset_min`` and ``faces`` on the resets and numbering,
  ``registers`` on the numbering and ``dense`` on the counts (``RECORDS expected 8192 got 0``).
- The sweep in ``registers`` times a ``LENGTH`` write from 2 cycles after a window's first beat to 6
  before it, with AW and W in three orders and the beat on and between ``cfg_clk`` edges. In all 27
  points the write reaches the window exactly when the later of AW and W is taken at least 2
  ``clk`` cycles before the beat, as the specification now says. With the figure set to 1 the check
  failed at k = 1 in all three orders.
- ``cor_valid`` was 1 at the first edge of ``rst_n`` and 0 from the second in all four resets that
  hit a drain, as the reset table now says (a probe in ``core_reset``, not committed).
- ``bash .ci/run`` on ``3800452`` from a fresh clone with an empty HOME: 12 passed, 0 failed, in
  32 min 39 s, the mutants and coverage of the repaired RTL included.

wsu_bank
--------

Both runs give SIGNOFF PASS, and every figure equals release 2.0's clean runs (``runs/signoff.csv``
is unchanged by their ``--record``), so the rebuild reproduced the bank exactly.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS
     - Hold at FF
     - Clock slew at TT
     - IR drop
     - Power
   * - ``wsu_bank``
     - SIGNOFF PASS, 27 passed
     - +32.1 ps
     - +7.5 ps
     - 43.7 ps
     - 0.31%
     - 22.3 mW
   * - ``wsu_bank-eco833``
     - SIGNOFF PASS, 28 passed, no cell changed
     - +19.6 ps
     - +7.5 ps
     - 43.7 ps
     - 0.32%
     - 22.8 mW

Mutants 27 of 30 and 18 of 20, 22,107 synthesized and 24,046 placed cells.

wsu_ingress
-----------

The repaired ingress (14-bit counts) was synthesized, placed and routed without a router violation
at ``acaf862``. Its base ECO round then failed in every run of the table below but the last, in the
flow and on scratch copies.

Cause in the timing. The round's own view of the routed base read setup +1.0 ps at SS and hold
-10.5 ps at FF on one endpoint, ``u_left.u_stream.stream_ready``, a port register behind
``lft_valid``, which leaves the ingress 25% of the period. Its clock leaf, ``clkbuf_leaf_0_clk_regs``
at the west edge, hangs on ``clkbuf_3_3__f_clk_regs`` 72 um away in the middle of the partition,
with 133 ps of slew at the leaf's input at SS. That wire's delay does not shrink at FF, so the
register came 102 ps after the mean arrival at FF and 44 ps at SS::

   Startpoint: lft_valid (input port clocked by clk)     Endpoint: u_left.u_stream.stream_ready$_SDFF_PN0_
   setup at SS: clock at the register 1595.0 (mean 1550.6), data 1528.5, required 1537.0, slack +8.5 ps
   hold at FF:  clock at the register  253.8 (mean  151.3), data  259.9, required  270.5, slack -10.5 ps
   (three hold buffers of the clock tree stage already on the data path)

The round's delay cell on that path took setup at SS to -21 to -26 ps after its reroute, with hold
still -5 to -10 ps at FF.

Cause in the routing. Every run of the round stopped at DRT-1231 (no access point) on
``u_bitmap.g_written[1].written[122]/SE`` and then ``u_right.u_records.storage[34]/SE``, two pins
that the round does not touch; rerouting their nets let the route finish, with markers on them.

.. list-table::
   :header-rows: 1

   * - Run of the base round
     - Cells changed
     - Markers, on its own nets
     - Setup at SS, hold at FF after
   * - as the flow had it (``acaf862``)
     - 8 added, 5 resized
     - 151, 102
     - -22.6 ps, -8.8 ps
   * - with every signal net rerouted once more (``e51b226``, since reverted)
     - the same
     - 151, 109
     - -21.1 ps, -9.9 ps
   * - one free site beside each new cell (``1a1d865``), and beside resized ones (``a411dca``)
     - the same
     - stopped at the same two pins; stopped by hand
     -
   * - without ``repair_design`` (scratch)
     - 2 added, 2 resized
     - 45, 7 (all on ``net2345``, the first stopped pin's net)
     - -26.2 ps, -5.1 ps
   * - starting from ``5_route.odb`` instead of ``6_final.odb`` (scratch)
     - the same as the flow's
     - stopped at the same two pins; stopped by hand
     -
   * - after repeaters on clock wires over 40 um (``28bbc83``), with the padding of ``a411dca``
     - 7 added, 4 resized (base: +1.5 ps, -9.0 ps)
     - one stop at the first pin, then 0
     - -21.6 ps, +5.9 ps; after the round's flavor swaps -1.6 ps, +6.0 ps

The last run finished the round: the flow at ``28bbc83`` (``e3eb925`` has the same flow) built the
ingress's base round, its 833 MHz round and both sets of views. The padding had been taken out
(``64378f9``) on the evidence of the two runs stopped by hand, and went back with ``e3eb925``,
because the run that finished had it; its share in the clean reroute is not separated from the
repeaters'. A net rerouted after a DRT-1231 stop counts as the round's own.

The round still pays for the hold miss with setup. Its delay cell at
``u_left.u_stream.stream_ready/D`` took setup at SS to -21.6 ps, and its flavor swaps brought that
back to -1.6 ps on that one endpoint in the round's own timing. The 833 MHz round swapped one cell
and left -14.1 ps on the same endpoint. The cure is the register's clock, not its data path: on a
scratch build, the top's port-register leaves (``eco_port_clock.tcl``) run in the ingress's clock
tree stage moved the four late stream port registers onto two new leaves, and the clock tree
stage's hold repair then ended at +6.6 ps with no such conflict (``u_right.u_stream.stream_ready``
was the worst endpoint), against -15.7 ps without them.

Sign-off of that ingress, with the bank's runs kept (``make -j8 signoff ... -o signoff-wsu_bank -o
signoff-eco833-wsu_bank`` at ``e3eb925``):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS
     - Hold at FF
     - Port register skew (SS, TT)
   * - ``wsu_ingress``
     - SIGNOFF FAIL, 26 passed, failed ``clocks``
     - +0.5 ps
     - +2.7 ps
     - 83.5 and 68.6 ps against 62.5, ``u_left.u_stream.stream_ready`` and one more
   * - ``wsu_ingress-eco833``
     - SIGNOFF FAIL, failed ``slack`` and ``clocks``, 1 cell changed
     - -12.0 ps, ``lft_valid`` to ``u_left.u_stream.stream_ready/D``
     - +2.7 ps
     - 83.5 and 68.6 ps against 60

Clock slew 27.2 ps at TT, IR drop 0.29%, 22.2 mW, mutants 29 of 30.

Port registers near the mean
----------------------------

Both misses sit on the left stream's port register, whose leaf still comes late. ``e6822f2`` runs
the top's port-register step in the ingress's clock tree stage, and ``ec2b333`` lets the round keep
the wires of a flavor swap in place and skip the reroute when nothing else changed. We built the
ingress of ``ec2b333`` in a second clone, whose folder took the stages before the clock tree from
the rebuild's (same inputs), and judged it there
(``make -j3 signoff-wsu_ingress signoff-eco833-wsu_ingress SIGNOFF_JOBS=3 SIGNOFF_RECORD=1``).
``9476733`` then put back the clock tree digest of ``e6822f2``, so the next build of the ingress
redoes its clock tree stage.

- Clock tree stage: four stream port registers, 51 ps behind the mean at SS, moved to two new
  leaves; the stage's hold repair ended at +6.6 ps (it had stopped at -15.7 ps).
- Routed base, in the round's own timing: setup +6.0 ps at SS, hold +7.6 ps at FF, no router
  violation in the base.
- Base round: 7 cells added and 1 resized, 19 nets rerouted, one DRT-1231 stop at the same pin, no
  marker after the reroute; after its flavor swaps setup +15.1 ps at SS and hold +7.7 ps at FF.

Sign-off of this ingress gave SIGNOFF FAIL at both clocks on ``clocks`` alone:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS
     - Hold at FF
     - Port register skew
   * - ``wsu_ingress``
     - SIGNOFF FAIL, 26 passed, failed ``clocks``
     - +13.3 ps
     - +7.7 ps
     - 71.3 ps at SS against 62.5, ``u_right.u_stream.beat_valid`` (357.4 ps, mean 286.1 ps), 2 of 442
   * - ``wsu_ingress-eco833``
     - SIGNOFF FAIL, 27 passed, failed ``clocks``, 2 cells changed
     - +0.8 ps
     - +7.7 ps
     - 71.3 ps at SS and 61.5 ps at TT against 60

Clock slew 26.4 ps at TT, IR drop 0.32%, 22.2 mW, 24,195 synthesized and 24,109 placed cells,
mutants 29 of 30.

The left stream's register is no longer among the late ones; the right stream's ``beat_valid`` is,
because the clock tree stage picks late registers with placement parasitics, and after routing this
one came 71 ps late. The layout picture ``wsu_ingress_route.png`` is of this build.

Port registers after routing
----------------------------

``d43954c`` lets the ingress's base ECO round run the port-register step on the routed tree, as the
top's round does. We ran it in the second clone on the ingress of ``ec2b333`` with that one change
(``make -j3 signoff-wsu_ingress signoff-eco833-wsu_ingress SIGNOFF_JOBS=3 SIGNOFF_RECORD=1``), the
earlier runs' logs kept aside.

- The round moved 52 port registers, 15 to 71 ps behind the mean of 285.8 ps at SS, onto 10 new
  leaves under two new buffers, and changed 0.41% of the cells (82 added, 2 removed, 14 resized).
- The reroute of 161 nets stopped once at DRT-1231 at the same pin and then ended without a marker.
  Hold at FF read -15.9 ps on 5 scan inputs of the drain, which the hold pass gave delay cells.
- After the flavor swaps the round read setup +32.0 ps at SS and hold +0.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS
     - Hold at FF
     - Port register skew
   * - ``wsu_ingress``
     - SIGNOFF PASS, 27 passed
     - +33.8 ps
     - +0.1 ps
     - 46.6 ps at SS against 62.5
   * - ``wsu_ingress-eco833``
     - SIGNOFF FAIL, 27 passed, ``frozen`` an error
     - +21.3 ps
     - +0.1 ps
     - 46.6 ps against 60

Clock slew 26.4 ps at TT, IR drop 0.31% and 0.32%, 22.3 and 22.7 mW, 24,187 placed cells. The
833 MHz round swapped no cell, so its database equals the frozen table's start and the command stops
with "frozen.start is the final layout itself", as the top's did before ``1fc4d86``; the ingress's
833 MHz configuration needs the same netlist start for such a round. Every other check passed.

The top's hold repair order
---------------------------

Issue 30 asked for the top's hold buffer count before and after the change of ``eca3586``, which
repairs setup and hold once, after the delay buffers in front of the partitions' clock pins and
behind the early clock gates. The top had not been built in the flow when we compared the two
orders on a scratch build: the same synthesis and placement of the top, with this rebuild's bank
and with views of the ingress's routed database before its ECO round
(``make FLOW_ECO_LEVELS=wsu_top cts-wsu_top``), once with ``HEAD``'s clock tree scripts and once with
those of ``19fc5aa``. Figures are the flow's own at the end of the clock tree stage (``make
report-cts-wsu_top``), with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Order
     - Hold buffers
     - Cells
     - Setup at SS
     - Hold at FF
   * - repair, then clock delays, then repair (before)
     - 3,697
     - 21,408
     - +2.6 ps
     - -57.3 ps, 193 endpoints, TNS -2,558.7 ps
   * - clock delays, then one repair (after)
     - 3,079
     - 20,790
     - +2.6 ps
     - -57.2 ps, 281 endpoints, TNS -4,568.4 ps

The single repair uses 618 fewer hold buffers. It leaves more endpoints short at this stage, which
the flow's hold stage after detailed routing repairs with extracted parasitics. That stage was not
run on either build, so the counts after routing are not measured.

Not run
-------

- The top: its flow was started on the ingress of ``ec2b333`` at 23:44 in the second clone and
  stopped by hand in its clock tree stage at 00:35, since that ingress was to change; its sign-off
  runs and every own check of ``make signoff`` have not run.
- The hold stage after detailed routing on either scratch build of the top.
