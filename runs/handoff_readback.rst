Hand-off set read back
======================

We read every folder of the hand-off set back as an integrator would, with ``make handoff-readback``
(scripts of ``1a3775f``), in fresh sessions: one OpenROAD session for the abstract LEF, four OpenSTA
sessions for the routed netlist (each mode, setup at SS and hold at FF) and one OpenSTA session for
each Liberty view alone, 48 sessions in all, two at a time. The platform's LEFs and Liberty are the
ones the partitions' flow configurations name (LVT, RVT and SLVT cells, the SRAM views), read where
they lie.

The set read was the one in the main build folder whose ``SHA256SUMS`` was the newest at the time.
It already holds the SDC of each mode, the ``eco/`` folder and ``SHA256SUMS``, but still names the
database, GDS, netlist and SPEF ``6_final.*``, where ``make handoff`` of ``a7cda60`` names them after
the level. We cannot tell which revision of the Makefile wrote it. Read as it stands, the check fails with four missing files in each
folder (24 lines) and runs no session. Its ``SHA256SUMS`` matches all 64 files. The figures below
come from a copy in our own build folder with those four files renamed, and with a ``SHA256SUMS`` that
keeps the lead's hashes under the new names; all 64 matched. The run took 3 min 1 s.

Result
------

``HANDOFF_READBACK FAIL`` on two lines, both hold in shift mode at FF on the ingress::

   HANDOFF_READBACK FAIL wsu_ingress shift hold: worst slack -0.95 ps
   HANDOFF_READBACK FAIL wsu_ingress-eco833 shift hold: worst slack -2.44 ps

Every other item passed: no session crashed or timed out, no tool printed an error, every loaded net
was annotated, every view read with the operating point of its corner, and the abstract and the three
views of each level offer the same signal pins.

.. list-table::
   :header-rows: 1

   * - Folder
     - Abstract (um), signal pins
     - Views: pins, arc sets
     - Unannotated drivers, with loads
   * - ``wsu_bank``, ``wsu_bank-eco833``
     - 88.128 x 101.520, 430
     - 430 in 15 buses and single pins, 559
     - 192, 0
   * - ``wsu_ingress``, ``wsu_ingress-eco833``
     - 97.632 x 103.680, 778
     - 778 in 10 buses and single pins, 676
     - 474, 0
   * - ``wsu_top``, ``wsu_top-eco833``
     - 303.264 x 220.320, 799
     - 799 in 14 buses and single pins, 695
     - 378, 0

The top's abstract was read over the two partitions' abstracts of its own revision, and its
netlist over their Liberty views of the corner. The unannotated drivers are unused inputs and unread
macro outputs, whose nets have no load and so no parasitics.

Timing against sign-off
-----------------------

Slack in ps, read back and, after the slash, the sign-off figure of the same run
(``checks.slack.figures`` of each sign-off report).

.. list-table::
   :header-rows: 1

   * - Folder
     - func setup, SS
     - func hold, FF
     - shift setup, SS
     - shift hold, FF
   * - ``wsu_bank``
     - +28.6 / +32.5
     - +7.3 / +7.3
     - +2,221.2 / +2,220.0
     - +7.3 / +7.3
   * - ``wsu_ingress``
     - +31.5 / +15.1
     - +1.8 / +8.4
     - +2,222.7 / +2,202.6
     - **-1.0** / +8.4
   * - ``wsu_top``
     - +51.1 / +48.5
     - +5.2 / +5.2
     - +4,081.6 / +4,084.7
     - +9.2 / +5.2
   * - ``wsu_bank-eco833``
     - +16.1 / +20.0
     - +7.3 / +7.3
     - +2,221.2 / +2,220.0
     - +7.3 / +7.3
   * - ``wsu_ingress-eco833``
     - +24.7 / +15.5
     - +0.3 / +8.0
     - +2,238.3 / +2,218.2
     - **-2.4** / +8.0
   * - ``wsu_top-eco833``
     - +33.4 / +33.4
     - +5.2 / +5.2
     - +4,081.6 / +4,084.7
     - +9.2 / +5.2

Paths between registers read back as sign-off gives them (top and bank hold, the top's setup at
833 MHz). The figures differ wherever the worst path starts or ends at a port, such as
``lft_valid`` into ``u_left.u_stream.stream_ready`` on the ingress and ``cor_ready`` into
``u_ingress`` on the top. The hand-off SDC gives every port delay against one register's clock pin
(``-reference_pin``), and that register is not the one the flow's own SDC of the same database
chose, nor the same in the two modes. We measured the clock arrival of each candidate with the
derates of the func SDC:

.. list-table::
   :header-rows: 1

   * - Level, register
     - Arrival at SS (ps)
     - Arrival at FF (ps)
   * - ingress, mean of 3,912 registers
     - 266.5
     - 132.0
   * - ingress, ``u_left.compute_vertex[7]`` (flow's SDC)
     - 265.1
     - 133.0
   * - ingress, ``u_bitmap.retire_data[100]`` (hand-off func)
     - 250.4
     - 124.2
   * - ingress, ``u_right.load_new`` (hand-off shift)
     - 246.6
     - 121.5
   * - bank, mean of 3,611 registers
     - 278.9
     - 136.4
   * - bank, ``u_pipe.u_write_buffer.data[460]`` (flow's SDC)
     - 280.0
     - 136.1
   * - bank, ``u_pipe.u_write_buffer.data[396]`` (hand-off func)
     - 283.7
     - 138.3

The shifts match the slack changes. Read back with the flow's own SDC of the routed database (mode
``impl``, written before the hand-off SDCs existed) in both modes, the ingress gave
setup +16.7 and hold +8.4, and the bank +32.2 and +7.3. The hand-off SDCs thus move the ingress's
port budgets up to 20 ps early at SS and 10.5 ps early at FF against the mean arrival, which the
integration notes ("Port budgets") give as the reference. The likely cause is that
``flow/scripts/write_mode_sdc.tcl`` reads the routed database without parasitics before the
constraints pick the register nearest the mean, but we have not rerun it with parasitics to confirm
this. Until that is fixed, an integrator who times the unit's ports from these SDCs sees hold at FF
below zero on the ingress in shift mode.

The top's hold in shift mode also reads 4 ps better than sign-off's. Its func worst path
(``u_response_xbar`` ``value[6]`` into the scan input of ``u_request_xbar.out_data[3]``) gives
"No paths found" under the shift SDC, whose only differences from the func SDC are the periods and
``scan_en`` and ``test_mode`` at 1. We did not find why.

The setup figures carry the SDC's 5% derates on cells and nets and 10% on the SRAMs, since
``write_sdc`` keeps them. They are therefore not the view-level figures without OCV that the
integration notes ("Timing views") warn of. The Liberty views themselves were read but not timed.

Warnings
--------

No tool printed an error. One warning recurs in every netlist session, 30 times in each (the ten
``timing group from output port`` lines of each threshold voltage's ``SIMPLE`` Liberty, at SS or FF),
120 times a folder and 720 in all::

   Warning 1212: .../asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz line 13156, timing group from output port.

It comes from the platform's cell Liberty, not from a hand-off file, so it is listed and not failed.
The OpenROAD sessions printed no warning, only the ``[INFO ODB-0394]`` notes on the site that each
threshold voltage's cell LEF declares again. The check fails on any warning that names a file of the
hand-off set, because such a warning means that a view did not read as written. None did.

Two things in the views deserve the integrator's attention, though neither fails the check:

- ``VDD`` and ``VSS`` are plain input pins in every Liberty view, not ``pg_pin`` groups, so a chip
  netlist that leaves them open will show two unconnected inputs on each instance.
- ``report_lib_cell`` crashes OpenSTA (segmentation fault) on every view, while it prints the clock
  pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which have no related pin. It reads
  platform Liberty without trouble. The check quotes an arc through the OpenSTA Tcl API instead.

Checks on bad inputs
--------------------

``make handoff-readback-demo`` copies the bank's folder, cuts the slow view short before pin
``sts_idle`` and removes every SPEF net whose index ends in 7 (cases in
``tests/cases/handoff_readback/``), and writes the copy's checksums anew. On the renamed set it
failed as it must::

   HANDOFF_READBACK FAIL wsu_bank func setup: 2310 loaded drivers without parasitics
   HANDOFF_READBACK FAIL wsu_bank view slow: Error: 164 .../wsu_bank_slow.lib line 482, syntax error
   HANDOFF_READBACK_DEMO PASS: the check failed on the truncated view and the thinned SPEF

By hand we also saw it fail on a changed hash, a file not listed in ``SHA256SUMS``, a missing GDS and
a 3 s time-out, and an SDC without ``set_propagated_clock`` was read with the clock made propagated
and reported so.

Not read back
-------------

- The GDS and the OpenROAD databases are only checked against ``SHA256SUMS``. Neither was opened.
- The ECO scripts and the 833 MHz patch in ``eco/`` are only checked against ``SHA256SUMS``.
- Timing was read at SS for setup and FF for hold only. The typical views were read but not timed.
- The Liberty views were not timed against the netlists, and the top was not timed flat.
- Pin positions and layers of the abstracts were not compared with the integration notes.
