Mutant survivors of release 2.0
===============================

Sign-off's mutant check on the bank of release 2.0 (``signoff run signoff/wsu_bank.toml --only
mutants``) drew 30 + 20 mutants and left three new survivors, all in the time-face logic. The bank's
bench is the top-level bench with the mutant in ``u_bank0`` alone, and it plays the first eight runs
(``stress`` to ``registers``), because the bank's design description lists only those. This note
argues each of the three from the RTL and shows what the runs see.

Method
------

Each survivor was applied by hand to a copy of the RTL in the build folder, as a renamed copy of the
mutated module and of ``wsu_bank`` that ``u_bank0`` alone instantiates, so the other three banks stay
unmutated as in the draw. Before applying them we read, in the draw's mutated netlist, which
multiplexer each mutant's select line drives. The draw names a register ("in the logic of ...") and
the mutant changes that register's next-state logic only. For example, survivor 104 leaves the edge
state's multiplexer alone.

A scratch copy of the bench, which is not committed, printed the top's ports whenever they changed and
folded every port of ``u_bank0`` into a 64-bit hash in every cycle. It also counted the conditions
under which each mutant can differ from the RTL (the counts below are from the RTL with the new windows
of this note). All twelve runs were built with the flags of the
bench's makefile (``-j 2``), run one at a time and compared line for line with the unmutated copy.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Reached in the runs
     - Ports against the RTL
     - Outcome
   * - 1 (all), ``wsu_bank_faces.sv:104``, ``~lower_state[..][1]`` stuck at 1 in ``grew``
     - a grow result of a round-0 word sets ``sts_grew`` for an active vertex whose lower face edge
       is already full or in the forest
     - 241 grow results of round-0 words with an active vertex in bank 0, none of them with a full or
       forest face edge
     - identical in all twelve runs, top and bank 0
     - masked
   * - 96 (control), ``wsu_bank_command.sv:126``, ``start_release`` inverted in the logic of
       ``scan_lane``
     - ``scan_lane`` follows ``release_lane`` in every cycle without a scan or release start, and
       keeps its value at a release start
     - 285 release starts in bank 0, 203 of them on a lane other than 0, none with ``release_lane``
       changed since the cycle before
     - identical in all twelve runs, top and bank 0
     - masked
   * - 104 (control), ``wsu_bank_faces.sv:136``, ``g_word[1].lower_pend_q[0]`` stuck at 0 in its
       own logic
     - the lower face edge of (0, 16) becomes a forest edge but keeps its pending bit, so the vertex
       sends its boundary merge-add again in every later union pass of the window
     - 114 later union results of that word in ``stress``, ``collide``, ``cfg_reset``, ``registers``
       and ``workload``
     - every run passes; the top's ports differ in four runs (cycles, and correction bits in two),
       bank 0's in a fifth
     - masked, timing and union order only

Survivor 1
----------

The term can differ from the RTL only in a grow pass where an active round-0 vertex has a lower face
edge in state 2 or 3. A face edge becomes full only in a grow pass that also sets ``grew``, so growth
does not stop there, and the union pass that follows turns it into a forest edge and sends a
merge-add with boundary 1 to the cluster's root. The sequencer waits until quiescent and then runs the
query pass, which writes the active bit of every live vertex (a root from its own growth byte, any
other vertex through ``SET_ACTIVE`` after its find). The cluster now has its boundary bit set, so every
one of its vertices is inactive in the next grow pass, and in every later one, because a boundary bit is
never cleared within a window. With the lower face closed, ``lower_open`` masks the term. Its value is
therefore the RTL's in every state that the sequencer can reach, which the counter confirms. Sign-off's
proof cuts out the SRAM instances from which the active bits are read, so it cannot see this.

Survivor 96
-----------

The lane of a scan operation is used only by ``CMD_RELEASE``, since a scan works on whole words and
sends ``{word, 0, bank}`` onward. At a release start the mutant keeps the lane of the cycle before, and
while the operation waits for the pipeline it keeps following ``release_lane``. Both equal the RTL's
value unless a face flop changes between the cycle before the start and the cycle in which the
operation is taken. Those flops change only on a pass result in round 0 or 63, on a window start or on
reset. The sequencer sends ``CMD_RELEASE`` only after four quiescent cycles with every command credit
back, so no result arrives in that interval. A bank that got a release command during peel traffic
would show the fault on its request output, but the sequencer never sends one, and the bench drives
the unit's ports alone.

Survivor 104
------------

The specification ("Grow rounds") says that a vertex whose face edge is pending clears the bit, and
this mutant does not clear it for (0, 16) in bank 0. The edge state still becomes 3, so growth, the
peel layout (``CMD_PREP`` reads the state) and the face flops of the peel (``CMD_PREP`` rewrites the
pending bits from peel bit S) are unchanged. What remains is one extra merge-add of size 0, parity 0
and boundary 1 from that vertex in every later union pass. It reaches a root whose boundary bit is
already set, so no figure changes, but it shifts message timing, which changes the cycle counts and
the order of unions inside later passes, and with that order which full edges become forest edges.

.. list-table:: Runs whose ports differ from the RTL with survivor 104, every run passing
   :header-rows: 1

   * - Run
     - Windows with other cycles (change)
     - Windows with another number of correction bits
   * - ``stress``
     - 3 (-55, +81, -14)
     - window 4, 218 and 222 bits
   * - ``collide``
     - 1 (-206)
     - window 6, 533 and 531 bits
   * - ``registers``
     - 1 (-6)
     -
   * - ``workload``
     - 2 (+167, +1)
     -
   * - ``cfg_reset``
     - none, bank 0's ports only
     -

Every correction still passed the bench's correction property and figures. The specification leaves
both differences free, because only the order of unions inside a pass is free and with it the forest
("Grow rounds"), and apart from the cycle count the status figures do not depend on message timing
("Status counters"). A check that the mutant fails would have to fix one union order or a cycle
count, which the specification does not require, so none was written.

New windows
-----------

We tried to reach the drawn vertex with three windows of lone odd roots on every third column of both
faces, which together place a root on every round-0 and round-63 vertex of every bank, (0, 16) in the
second window. Every tree holds one face edge, so the correction bits are exact: the root's crossing
bit and the face bit, which is N of (63, c) for the upper face and E of (c, 63) for the lower face.
Growth ends in round 2 in these windows, so no union pass follows the one that fills the face edge,
and survivor 104 cannot act there. The runs above reach it in five runs, with the result shown.

The windows stay in the bench, in the ``rounds`` run, since the bank's and the ingress's sign-off
runs do not include ``faces`` and had no directed face window before. They fail on the sibling
mutant that sign-off did not draw, the same condition stuck at 0 in the logic of both the state and
the pending bit, which drops the face edge of (0, 16) from the forest::

   rounds         2.13 s rc 0  BENCH FAIL rounds: 3 mismatches
       BENCH FAIL rounds at 9752.656 ns (cycle 7802): window 10 corrections: right root 237 (first vertex v16 (row 0, col 16)) has syndrome 0 against charge 1
       BENCH FAIL rounds at 9752.656 ns (cycle 7802): window 10 corrections: bit 3 of v16 (row 0, col 16) is 0, the case expects 1
       BENCH FAIL rounds at 9752.656 ns (cycle 7802): window 10 corrections: bit 0 of v1087 (row 16, col 63) is 0, the case expects 1

The bench without these windows already catches that sibling, in ``collide`` (window 6, "left root 161
(first vertex v271 (row 4, col 15)) has syndrome 1 against charge 0"). The three windows add 2,142 of
93,424 cycles to ``rounds``.

Release 1.x survivors
---------------------

The other survivors of release 2.0's draws are release 1.x's, and we checked by reading the revision
B RTL that each argument still holds:

- bank, reset of ``req_i_credit``: the credit register and its reset are unchanged, and only a
  crossbar still in reset could see the stray credit.
- bank, ``forward_valid`` in the emitter's grant: the emitter still sends requests only for
  ``CMD_GROW`` and ``CMD_LINKS``, and no chain runs in those passes, so no forward exists. Revision B's
  new items (face merge-adds, face-leaf toggles, release leaves) go to contexts or to the update path.
- ingress, ``compute_toggle`` in ``busy`` and top, ``u_command.scanning`` stuck at 0 in the bank's
  quiet term: both leave idle pulses of a cycle or two, and the sequencer still waits for four quiet
  cycles. A release scan is taken at once, since the bank is idle when ``CMD_RELEASE`` arrives.
- ingress, reset of ``seen_enable``: the map is still cleared through the same gate when a window
  opens, before any record reads it.
- ingress, ``command_op == CTL_PEEL`` stuck at 1 in ``peel_start``: any control command now arms the
  peel, but ``CTL_PREP`` clears ``peel_armed``, and no control command comes between ``CTL_PREP`` and
  ``CTL_PEEL``. The leaf map fills only after ``CTL_PREP``, and ``CTL_RELEASE`` comes after ``CTL_PEEL``.

Commands and results
--------------------

All on a machine shared with a layout build, from commit ``e718097`` plus the new windows (``e31ffb8``):

- Scratch builds of the RTL and of survivors 1, 96 and 104 with the tracing bench, all twelve runs
  each: every run passes on all four. The logs of survivors 1 and 96 are equal to the RTL's line for
  line, bank 0's hash included. The logs of survivor 104 differ as in the table.
- The sibling mutant with the committed bench: ``rounds`` and ``collide`` fail as quoted above.
- Survivor 104 with the committed bench, the bank's eight runs: all pass, ``rounds`` included.
- ``make sim`` with the new windows::

     rounds         seed 4     1.28 s  BENCH PASS
     all runs 89.75 s, 0 failed

- ``signoff run signoff/wsu_bank.toml --only bench`` and the same for ``signoff/wsu_top.toml``, with
  sign-off's own build of the bench::

     PASS  bench        11 of 11 items passed, 324 s
     PASS  bench        16 of 16 items passed, 371 s
             note: the runs took 90 s in all; over 40 s makes gatesim and mutants slow

  The top's figures are ``bench_stress_window_cycles=72858`` and ``bench_window_cycles=1.8942e+05``.
  The 40-second note is the known bench-time item and does not come from the new windows.

Not done
--------

- Sign-off's mutant check was not run again, so its figures do not yet include the new windows. The
  three survivors will stay survivors there, since each is masked at the unit's ports.
- The hand mutants were compared in RTL simulation only, not on sign-off's mutated netlist.
