Hand-off set read back
======================

We read every folder of the hand-off set back as an integrator would, with ``make handoff-readback``,
in fresh sessions: one OpenROAD session for the abstract LEF, four OpenSTA sessions for the routed
netlist (each mode, setup at SS and hold at FF) and one OpenSTA session for each Liberty view alone,
48 sessions in all, two at a time. The platform's LEFs and Liberty are the ones the partitions' flow
configurations name (LVT, RVT and SLVT cells, the SRAM views), read where they lie.

First reading and fix
---------------------

The first reading, on a set from the first version of the hand-off target (``a7cda60``) with its
files renamed to the level's names, failed on hold in shift mode at
FF on the ingress (-0.95 ps, and -2.44 ps at 833 MHz), on a port path. ``write_mode_sdc.tcl`` read the
constraints before any parasitics, so ``at_mean_arrival`` measured the clock tree without wires and
referenced the ingress's port budgets to a register 8 to 20 ps earlier than the mean arrival.
Since ``7401db3`` the script reads the routed SPEF at each corner first, and the same set then read
back with every figure positive.

Result on the clean run
-----------------------

The figures below come from the set that ``make signoff`` wrote in the clean run of ``2e6c1ab``
(``clean_run.rst``), where the check ran as one of the own checks in 3 min::

   SHA256SUMS           64 files, 0 problems  PASS
   wsu_bank             func setup +34.02, hold +7.33, shift setup +2225.75, hold +7.33 ps; 120 warnings, 0 errors  PASS
   wsu_ingress          func setup +16.71, hold +8.36, shift setup +2215.85, hold +4.19 ps; 120 warnings, 0 errors  PASS
   wsu_top              func setup +49.81, hold +5.15, shift setup +4084.91, hold +9.17 ps; 120 warnings, 0 errors  PASS
   wsu_bank-eco833      func setup +21.52, hold +7.33, shift setup +2225.75, hold +7.33 ps; 120 warnings, 0 errors  PASS
   wsu_ingress-eco833   func setup +17.13, hold +8.36, shift setup +2231.39, hold +2.70 ps; 120 warnings, 0 errors  PASS
   wsu_top-eco833       func setup +33.40, hold +5.15, shift setup +4084.91, hold +9.17 ps; 120 warnings, 0 errors  PASS
   HANDOFF_READBACK PASS

No session crashed or timed out, no tool printed an error, every loaded net was annotated, every
view read with the operating point of its corner, and the abstract and the three views of each level
offer the same signal pins.

.. list-table::
   :header-rows: 1

   * - Folder
     - Abstract (um), signal pins
     - Views: pins, arc sets
     - Unannotated drivers, with loads
   * - ``wsu_bank``, ``wsu_bank-eco833``
     - 88.128 x 101.520, 430
     - 430, 559
     - 192, 0
   * - ``wsu_ingress``, ``wsu_ingress-eco833``
     - 97.632 x 103.680, 778
     - 778, 676
     - 474, 0
   * - ``wsu_top``, ``wsu_top-eco833``
     - 303.264 x 220.320, 799
     - 799, 695
     - 378, 0

Timing against sign-off
-----------------------

Slack in ps, read back and, after the slash, the sign-off figure of the same run:

.. list-table::
   :header-rows: 1

   * - Folder
     - func setup at SS
     - func hold at FF
     - shift setup at SS
     - shift hold at FF
   * - ``wsu_bank``
     - +34.0 / +32.5
     - +7.3 / +7.3
     - +2225.8 / +2220.0
     - +7.3 / +7.3
   * - ``wsu_ingress``
     - +16.7 / +15.1
     - +8.4 / +8.4
     - +2215.9 / +2202.6
     - +4.2 / +8.4
   * - ``wsu_top``
     - +49.8 / +48.5
     - +5.2 / +5.2
     - +4084.9 / +4084.7
     - +9.2 / +5.2
   * - ``wsu_bank-eco833``
     - +21.5 / +20.0
     - +7.3 / +7.3
     - +2225.8 / +2220.0
     - +7.3 / +7.3
   * - ``wsu_ingress-eco833``
     - +17.1 / +15.5
     - +8.4 / +8.0
     - +2231.4 / +2218.2
     - +2.7 / +8.0
   * - ``wsu_top-eco833``
     - +33.4 / +33.4
     - +5.2 / +5.2
     - +4084.9 / +4084.7
     - +9.2 / +5.2

Paths between registers read back as sign-off gives them. Paths that start or end at a port differ
by up to 5.7 ps, because sign-off times each corner in a session of its own and picks the register
nearest the mean arrival for that corner, while a hand-off SDC serves both corners with one register.
For the ingress's ``lft_valid`` in shift mode, sign-off's FF session references
``u_right.u_peel.pending[252]`` and the hand-off SDC ``u_bitmap.u_drain.storage[21]``, so the
read-back hold on ``lft_valid`` to ``stream_ready`` is 4.2 ps (2.7 ps at 833 MHz) against 8.4 ps.
The read-back figure is the smaller one, so an integrator who times with the hand-off SDCs is not
misled upward there. The top's shift hold reads 4 ps better than sign-off's: under the shift SDC,
OpenSTA finds no path into the scan input that is the top's worst func hold path, and we did not find
why.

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
``tests/cases/handoff_readback/``), and writes the copy's checksums anew. On the main build's set it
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
