Reset mutants of the gated registers
====================================

Release 2.0
-----------

Release 2.0 adds two gates with a reset term in the bank (``wsu_bank_faces``): ``u_lower_gate``
before the lower face edges' state and pending flops, and ``u_upper_gate`` before the flops that mark
the upper face edges still in the forest. Each enable is ``!reset_n || clear || load``, where
``clear`` is ``CMD_WIN_START``, and the patches ``lower_face_gate`` and ``upper_face_gate`` remove the
reset term. The bench's reset runs now reset in every phase of a window, the peel and the face
release included, with an access in the first cycle after each reset. We ran ``make reset-mutants
RESET_MUTANTS_JOBS=2`` on commit ``c4df53a`` in 32 min on a shared machine::

   RESET_MUTANTS FAIL 3 of 8 caught, survived: live_map_gate lower_face_gate peel_map_gate seen_gate upper_face_gate

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
     - Why it survives
   * - ``status_gate``, ``written_map_gate_0``, ``written_map_gate_1``
     - caught by ``core_reset`` and ``reset_min``
     -
   * - ``live_map_gate``, ``seen_gate``
     - survive
     - as in release 1.1: each map is cleared through its own gate when the next window opens, before
       anything reads it, and no window runs after ``rst_n`` without being opened
   * - ``peel_map_gate``
     - survives
     - the new resets during the peel leave stale leaf bits in the map, but ``CTL_PREP`` clears the map
       through the same gate before the next peel reads it
   * - ``lower_face_gate``
     - survives
     - the lower face flops are read only by the grow, union and peel passes of a window, and every
       window after ``rst_n`` starts with ``CMD_WIN_START``, which clears them through the gate
   * - ``upper_face_gate``
     - survives
     - the flops are read only through ``sts_face`` and the release search, both qualified by the
       bank's ``peel`` flag, which ``rst_n`` clears on the ungated clock, and ``CMD_PREP`` rewrites
       every flop before the flag is set again

In each surviving case the stale value is overwritten before any read in every order of commands
that the sequencer can issue, so we argue the mutants are masked at the unit's ports. No bench run
can tell them apart there, and the bench may not reach inside the unit. The check fails, as it must
with survivors, and stays in ``make signoff`` as a listed miss.

After ``pick_root`` gained its reset (commit ``59fa8e5``), the case ``peel_map_gate`` no longer
applied exactly, since the reset moves its line by eight. Its hunk header was moved with it, and
``make reset-mutants`` on commit ``580372d`` (19 min, three jobs, on a shared machine) gave the same
verdict and the same survivors::

   RESET_MUTANTS FAIL 3 of 8 caught, survived: live_map_gate lower_face_gate peel_map_gate seen_gate upper_face_gate


Review row R10 found that registers behind a clock gate missed the synchronous reset, and the fix
ORs the reset into each gate's enable. ``make reset-mutants`` checks that the bench notices when that
term is missing. For each patch in ``tests/cases/reset_mutants/`` it builds the top-level bench from a
patched copy of the RTL in ``build/reset_mutants/NAME/`` (the flags and file lists of the bench, one
Verilator job a build, three builds at a time) and runs ``core_reset``, ``cfg_reset`` and
``reset_min`` with their seeds from the design description (5, 6 and 7). A mutant is caught when a
run does not end with ``BENCH PASS``, exits with an error or passes its 60 s limit. The unmutated
bench must pass all three runs first, and the check fails on a survivor, a patch that does not
apply exactly, a failed build or a missing tool or seed.

Gates
-----

Every ``wsu_clock_gate`` instance was read. Five gates carry the reset in their enable, and each
gets one patch that removes it from that enable only. The two gates of the written-word maps are
split by half, because they hold different halves. The 16 gates of a live map and the two sides'
root-seen gates come from one line each, so one patch covers every copy.

.. list-table::
   :header-rows: 1

   * - Gate
     - Reset term in the enable
     - Other clear through the same gate
     - Patch
   * - ``wsu_top_status`` ``u_gate``
     - ``!rst_n`` in ``update``
     - clear command
     - ``status_gate``
   * - ``wsu_bank_live_map`` ``g_group[0..15].u_gate``, each bank
     - ``!reset_n``
     - ``clear`` at window start
     - ``live_map_gate``
   * - ``wsu_ingress_peel`` ``u_map_gate``, each side
     - ``!reset_n`` in ``map_enable``
     - ``clear`` (``CTL_PREP``)
     - ``peel_map_gate``
   * - ``wsu_ingress_side`` ``u_seen_gate``, each side
     - ``!reset_n`` in ``seen_enable``
     - ``window_open``
     - ``seen_gate``
   * - ``wsu_ingress_bitmap`` ``g_written[0].u_written_gate``
     - ``!reset_n`` in ``written_enable[0]``
     - ``drain_clear`` after half 0 drains
     - ``written_map_gate_0``
   * - ``wsu_ingress_bitmap`` ``g_written[1].u_written_gate``
     - ``!reset_n`` in ``written_enable[1]``
     - ``drain_clear`` after half 1 drains
     - ``written_map_gate_1``

The other gates have no reset term, and the registers behind them have no reset at all. They hold
data only, and each is qualified by a valid bit with its own reset on the ungated clock, so there is
nothing to remove and no patch was written:

- ``wsu_bank_contexts`` ``g_context[c].u_gate`` (``state_q``, qualified by ``active``),
- ``wsu_bank_emitter`` ``g_slot[s].u_gate`` (``slot_q``, by ``slot_valid``),
- ``wsu_bank_write_buffer`` ``g_entry[e].u_gate`` (``word_q`` and ``data_q``, by ``valid``),
- ``wsu_top_fifo`` ``g_entry[k].u_gate`` (``value``, by ``count`` and ``stored``),
- ``wsu_ingress_stream`` ``u_beat_gate`` (``beat_fields`` and ``beat_last``, by ``beat_valid``).

None of the registers behind the five reset gates has a reset that bypasses its gate. R10's fix
touches the gate enables only, so the reset stages (``wsu_reset_sync`` and the partitions' local
``reset_n`` copies) got no mutant here.

Result
------

Run on the clone's RTL (unchanged from ``eae4792``) with the bench change below, ``make
reset-mutants`` took 175 s with all six builds (each 77 to 91 s, three at a time). An earlier run on
the bench before the change took 88 s with four builds kept. The machine was shared with other builds
during both runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - ``core_reset``
     - ``cfg_reset``
     - ``reset_min``
     - Verdict
   * - ``status_gate``
     - FAIL (``WINDOWS`` 1 after ``rst_n`` in growth)
     - pass
     - FAIL (``WINDOWS`` 1 after a minimum ``rst_n``)
     - caught
   * - ``written_map_gate_0``
     - FAIL (window 7 corrections)
     - pass
     - pass
     - caught
   * - ``written_map_gate_1``
     - FAIL (window 17 corrections)
     - pass
     - pass
     - caught, with the new scenario
   * - ``live_map_gate``
     - pass
     - pass
     - pass
     - survived
   * - ``peel_map_gate``
     - pass
     - pass
     - pass
     - survived
   * - ``seen_gate``
     - pass
     - pass
     - pass
     - survived

::

   written_map_gate_1   core_reset   5   0.57  FAIL  exit 0: BENCH FAIL core_reset at 62663.906 ns (cycle 50131): window 17 corrections: E bit on an edge in state 0 at v94 (row 1, col 30) (beat 2, bit 120)
   RESET_MUTANTS FAIL 3 of 6 caught, survived: live_map_gate peel_map_gate seen_gate

Bench change
------------

``written_map_gate_1`` survived the bench as it stood. Its stale written bits leave the SRAM's old words
in the next drain of half 1, but in ``core_reset`` no window was lost on half 1 while its map held
bits and then followed by a window on that half. We added a last scenario to ``core_reset``: a
window is held in its drain with ``cor_ready`` low, ``rst_n`` is applied for 16 cycles, and two windows
follow, so both halves are used after the reset. This runs twice, with one spare window between, so
the held window lies once on each half. The mutant now fails on the second window after the held drain
on half 1. ``core_reset`` takes 0.6 s where it took 0.3 s.

``make sim`` with the changed bench passed 11 of 11 runs in 31.6 s on the shared machine. Three runs
that this change does not touch were over 4 s there (``workload`` 5.9 s, ``backpressure`` 7.4 s,
``long_window`` 10.2 s), and they were not timed again on an idle machine.

Survivors
---------

The three survivors have no effect at the unit's ports, whatever the stimulus. Each map is cleared
by a functional clear through the same gate before anything reads it, which is also how the previous
window's contents leave it in normal operation:

- ``live_map_gate``: a bank reads its live map only in the passes of a window, and the window start
  command clears the map first, since the bank waits to be quiet before taking it.
- ``seen_gate``: no stream is ready before ``window_open``, which clears the map. Sign-off drew the
  left side's version of this mutant (see below) and it survived there too.
- ``peel_map_gate``: picks and release starts need ``peel_armed`` or a release command, which come
  after ``CTL_PREP`` has cleared both maps and the sequencer has waited for quiet.

To see whether the runs reach the faults at all, each survivor and ``written_map_gate_1`` was built
once by hand with a probe bound into the five modules (``scripts/reset_mutants/reset_probe.sv`` and
``reset_probe_bind.sv``, not part of ``make reset-mutants``), which prints the set bits of the group
in the first cycle after every reset:

.. list-table::
   :header-rows: 1

   * - Mutant (bench before the change)
     - ``core_reset``
     - ``cfg_reset``
     - ``reset_min``
   * - ``live_map_gate``, 4 banks
     - 12 of 20 releases with bits set
     - 0 of 4
     - 20 of 24
   * - ``seen_gate``, 2 sides
     - 5 of 10
     - 0 of 2
     - 10 of 12
   * - ``peel_map_gate``, 2 sides
     - 0 of 10
     - 0 of 2
     - 0 of 12
   * - ``written_map_gate_1``
     - 1 of 7
     - 0 of 1
     - 0 of 6

The live and seen maps carry stale bits through many resets and the runs still match the unmutated
RTL. The logs of all three runs are identical to the unmutated bench's line for line, drain cycles
included. The peel maps were empty at every reset, because no run resets the unit during the peel.
``peel_map_gate`` is therefore listed as masked by ``CTL_PREP`` by reading the RTL, and not as shown
by a run.

Bad input
---------

``make reset-mutants-demo`` runs the same check on ``tests/cases/reset_mutants_demo/status_comment.patch``,
which changes one comment in ``wsu_top_status``. The demo requires exit status 1 and exactly this
summary::

   RESET_MUTANTS FAIL 0 of 1 caught, survived: status_comment
   RESET_MUTANTS DEMO PASS: the check failed on status_comment as expected

Sign-off draws
--------------

We read the mutant check of the six sign-off reports (``build/signoff/LEVEL/report.json`` and
``LEVEL-eco833``, with the ``mutants.csv`` that each one names). Ten drawn mutants change a reset. The
eco833 runs drew the same mutants with the same verdicts. Only the first failing run differs for
ingress 25 and 27 (``core_reset`` there).

.. list-table::
   :header-rows: 1

   * - Level
     - Number, draw
     - Change
     - Kind
     - Verdict
   * - ``wsu_bank``
     - 28, all
     - ``reset_n`` stuck at 1 in the reset of ``req_i_credit``
     - lost reset
     - survived (listed in the open items)
   * - ``wsu_ingress``
     - 25, all
     - ``!reset_n || (drain_clear && ...)`` stuck at 0 as the condition of ``written <= '0`` (half 0)
     - lost reset and lost drain clear
     - caught, ``registers``
   * - ``wsu_ingress``
     - 95, control
     - ``reset_n`` stuck at 1 in ``u_left.seen_enable``
     - lost reset of a gate
     - survived
   * - ``wsu_top``
     - 30, all
     - ``u_core_reset.sync_reset_n`` stuck at 1
     - lost reset
     - caught, ``core_reset``
   * - ``wsu_bank``
     - 92, control
     - ``!reset_n`` stuck at 1 in ``sts_active``
     - reset stuck
     - caught, ``core_reset``
   * - ``wsu_bank``
     - 103, control
     - ``reset_n`` inverted in the reset of ``upd_o_valid``
     - reset inverted
     - caught, ``core_reset``
   * - ``wsu_ingress``
     - 27, all
     - ``reset_n`` stuck at 0 in ``peel_armed``
     - reset stuck
     - caught, ``registers``
   * - ``wsu_top``
     - 11, all
     - ``!reset_n || clear`` inverted in ``u_bank0`` live map group 9's gate enable
     - reset inverted
     - caught, ``core_reset``
   * - ``wsu_top``
     - 95, control
     - ``u_ingress.reset_n`` stuck at 0 in ``upd_i_credit``
     - reset stuck
     - caught, ``core_reset``
   * - ``wsu_top``
     - 106, control
     - ``u_ingress.reset_n`` inverted in ``rec_o_valid``
     - reset inverted
     - caught, ``core_reset``

So the draws held four lost-reset mutants (one in the bank, two in the ingress, one at the top), of
which two were caught, and six with a reset stuck or inverted, all caught. Three more change a value
under ``if (!reset_n)`` (ingress 6, top 14 and 99) and were counted as neither. The only gate mutant
that removes the reset, ingress 95, is the left half of ``seen_gate`` and survived for the same reason.

Not run
-------

- Only the three reset runs judge the mutants. The other eight bench runs were not run on them.
- ``peel_map_gate`` was never reached by a run (see above). A reset during the peel was not added,
  since the bench cannot see the phase and the fault would stay masked.
- Sign-off was not run again, so its figures do not yet include the new ``core_reset`` scenario.
- ``make reset-mutants`` ends with ``RESET_MUTANTS FAIL`` on the three survivors, as the rule for the
  check requires, so it is not part of ``make signoff`` or CI.
