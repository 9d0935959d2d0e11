Flat timing, one corner a session
=================================

Flat timing and port skew ran in one OpenSTA session with both corners loaded, and each SPEF was
read once, without ``-corner``. Read that way, the delays at FF differ from those of a session that
annotates each corner on its own, as sign-off does. We timed the bank alone against its own sign-off
figure, with the routed netlist and SPEF of the base:

.. list-table::
   :header-rows: 1

   * - Bank alone
     - Setup at SS
     - Hold at FF
   * - both corners, SPEF read once
     - +33.6 ps
     - +6.3 ps
   * - both corners, SPEF read with ``-corner`` for each
     - +34.0 ps
     - +7.3 ps
   * - FF alone, SPEF read once
     -
     - +7.3 ps
   * - sign-off
     - +32.5 ps
     - +7.3 ps

Reading with ``-corner`` does not serve the flat session. There each copy of a partition takes its
SPEF with ``-path``, and with ``-corner`` only the last file read stayed annotated: the first attempt
left 112,285 loaded nets without parasitics, which the annotation item failed on. With ``-name`` for
each corner every net was annotated, but the delays then ignored the parasitics (setup +175.1 ps,
hold -103.0 ps).

Fix
---

``scripts/physical/flat_timing.tcl`` now loads one corner a session: setup and the late clock
arrivals at SS, hold and the early arrivals at FF. ``physical.py`` runs the two sessions side by
side, requires that they link the same design, and counts unannotated nets at each corner. The
stage report of a routed level (``flow/scripts/report_stage.tcl``) reads the SPEF once for each
corner, and gives the bank's hold as sign-off does.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - flat setup at SS, 1.25 ns
     - +24.8 ps
     - +25.5 ps
   * - flat hold at FF, 1.25 ns
     - +1.8 ps
     - +5.2 ps
   * - flat setup at SS, 1.2 ns
     - +10.3 ps
     - +11.0 ps
   * - flat hold at FF, 1.2 ns
     - +1.8 ps
     - +5.2 ps
   * - port skew across levels, SS and FF
     - 38.5 ps and 35.4 ps
     - 38.5 ps and 35.1 ps
   * - report-final-wsu_bank, setup and hold
     - not run before
     - +32.2 ps and +7.3 ps

The worst hold path is now a scan path of the crossbars::

   hold ff   WNS +5.2 ps, worst u_response_xbar.g_input[0].u_buffer.g_entry[3].value[6]$_DFF_P_/QN -> u_request_xbar.out_data[3]$_DFF_P_/SI  PASS

The path that was worst before, from ``u_bank3/u_output`` into the update arbiter, no longer heads
the list. ``make physical-demo`` still fails its flat case on hold at FF, as it must. The ECO rounds
were not changed, since they already read the SPEF with ``-corner`` for each corner in a session
without ``-path``.
