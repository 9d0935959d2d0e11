Protocol models
===============

We check the union-find protocol of the Seixal-WSU specification with two Murphi models, run with rumur. The message model covers the chains between banks, and the pipeline model covers one bank's read-modify-write path cycle by cycle. Both are at the smallest size at which requests collide. Every run below used 2 threads.

The models found three faults in the protocol as specified. Each one is kept in the model as specified, and a constant switch turns on the proposed fix.

Running
-------

``make model`` builds every configuration with rumur into ``build/model/``, compiles it with ``cc -O2 -mcx16``, runs it with a limit of 300 seconds and prints a summary, which it also writes to ``build/model/summary.txt``. The target fails when any configuration finds an error or reaches the limit. It therefore fails until the specification takes the three fixes below. When it does, the switches default to true and the fixed configurations are no longer needed.

``make model-long`` runs the one configuration that needs longer than five minutes.

Rumur proves two forms of deadlock freedom:

- no reachable state has work left and no rule enabled (``--deadlock-detection stuck``, with a stuttering rule enabled only after completion), and
- every state can reach completion (a ``liveness`` property).

Message model
-------------

``model/wsu_messages.m`` has two banks with two contexts each, five vertices (bank = vertex mod 2), a request input queue of one entry per bank and a command input of two entries per bank.

- Finds hop with path halving. The halving write is best effort: the model may drop it at any hop, and drops it when the target's input is full.
- Unions find both roots one after the other. They link the smaller root by a compare-and-set on the size they read, with ties going to the lower vertex number, and restart both finds on ``RSP_LINK_FAIL``.
- After ``RSP_LINK_OK``, a merge-add goes to the larger root and follows parent pointers. The context is freed on ``RSP_MERGE_OK`` and writes the forest state or member bit.
- A forward that finds the target's input full returns whole to its origin (``RSP_RET_FIND``, ``RSP_RET_MERGE``), which sends it again.
- ``CMD_NEWROOT`` and ``CMD_CHILD`` work as in the specification's section Load, with the singleton shortcut.
- The sequencer waits for quiescence between passes.

``SCENARIO`` selects the work:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Work
   * - 0
     - One round of a query pass, a grow pass and a union pass, then the next query pass. Clusters {0} (even, boundary), {1, 3} and {2, 4} (odd). Three edges become full. One union grows root 1 while the other two, which join the odd clusters from opposite ends, read its size. The unions collide on roots 1 and 2.
   * - 1
     - Load. Left root (charge 1) and right root (boundary) both touch vertices 0 and 1. Records arrive in every order.
   * - 2
     - Load. Left root touches 0 and 1, right root A (charge 1) touches 0, and right root B touches 1 and 2.
   * - 3
     - Load, as 1 with vertices 0, 1 and 2. This is the long run.

The model checks these properties:

- **Ownership.** A busy context has exactly one message in flight, and no message names a free context. A response that its chain's state does not expect is an error.
- **Forest.** The forest is acyclic in every state.
- **Data.** At the end of each pass and of the load, the forest joins exactly the clusters of a reference that the specification defines. Every root carries its cluster's size, parity and boundary. Forest edges (in-plane forest states and member bits) number the seam vertices plus the decoder roots, minus the clusters. The link count equals the non-roots.
- **Order.** Each query answer equals the reference answer at the start of its round, so a pass never sees a later pass's unions.
- **Deadlock.** As listed under Running.

Coverage of the events that matter was checked by turning each into an error in a copy of the model:

- ``RSP_LINK_FAIL`` and restart,
- union ends already in one cluster,
- both kinds of return to origin,
- an applied halving write, and
- a merge-add that follows a parent.

We also broke the protocol on purpose in copies, and each break was caught:

.. list-table::
   :header-rows: 1

   * - Change
     - Caught by
   * - compare-and-set without the size check
     - forest acyclic
   * - link always the first root, ignoring size and number
     - forest acyclic
   * - returned merge-add dropped
     - union pass lost a union or a merge-add
   * - next query pass started before the union pass is quiescent
     - query answer of a root

Pipeline model
--------------

``model/wsu_pipeline.m`` is one bank, one rule firing per clock cycle. It has these tables:

- the SRAM of three words, with one port for the word's three macros,
- the live-word map, where word 2 is not live and holds a previous window's content,
- a pending-write buffer of two entries that merges writes to one word, and
- the input port register and the stages issue select, read and update.

The network delivers two merge-adds and two compare-and-sets on root r, and a halving write of vertex x in r's word, in any order and in consecutive cycles when issue select takes them. The compare-and-sets carry every size from 1 to 4. Between them, the grow scan issues read-modify-writes of words 1 and 2.

Issue select chooses freely among the ready sources and never idles while one can issue. It stops only for the stall in the specification's section Write forwarding: a read waits while an earlier write to its word is still being computed. A cycle without a read writes the oldest buffer entry to the SRAM.

Each operation's update is checked against a sequential reference applied in pipeline order. This is the no-lost-update check, and it covers the forwarding window between a read and its buffer entry. At the end, every word in the SRAM must equal the reference and be live. Deadlock freedom is checked as for the message model.

Coverage was checked the same way. The model reaches:

- the wait,
- a successful and a failing compare-and-set,
- a merge-add on a linked root,
- a halving write dropped,
- an update merged into the entry being written to the SRAM in the same cycle, and
- a read of the non-live word.

Treating word 2 as live is caught as an update from stale data.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - States
     - Run time (s)
   * - messages, scenario 0
     - pass
     - 43,561
     - 1.1
   * - messages, scenario 1
     - fails, C1 (15 steps)
     - stops early
     - 0.1
   * - messages, scenario 1, both fixes
     - pass
     - 44,259
     - 1.6
   * - messages, scenario 2
     - fails, C2 (26 steps)
     - stops early
     - 0.2
   * - messages, scenario 2, both fixes
     - pass
     - 113,709
     - 3.9
   * - messages, scenario 3, both fixes
     - pass
     - 21,258,456
     - 915
   * - pipeline
     - fails, C3 (5 cycles)
     - stops early
     - 0.2
   * - pipeline, fix
     - pass
     - 26,618
     - 8.9

Scenario 3 spends 312 s exploring and the rest proving liveness, which rumur does on one thread.

The two load fixes are independent:

- with only ``FIX_CHILD_ORDER``, scenario 2 still loses the charge;
- with only ``FIX_CHILD_CHARGE``, scenario 1 still forms the cycle.

Compiling the generated C takes about 25 s a configuration, so ``make model`` takes about 3.5 minutes.

Counterexamples
---------------

The testbench runs each case below with the status figures, membership, parity and boundary compared against the reference model. In the cases, u, w, a, b and c are seam vertices, written as (row, col) with their vertex number.

C1: the singleton shortcut closes a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Trace.** The left root touches vertices 0 then 1, and the right root touches 1 then 0. Bank 0 receives ``CMD_NEWROOT`` for 0, then ``CMD_CHILD`` of 0 to 1. Bank 1 receives ``CMD_CHILD`` of 1 to 0, then ``CMD_NEWROOT`` for 1.

1. Bank 0 sets 0's member bit. Its union of 0 and 1 reads both as roots of size 1.
2. Bank 1 then takes ``CMD_CHILD`` of 1. Vertex 1 is still a root of size 1 with no member bit, because its ``CMD_NEWROOT`` waits behind. The shortcut makes 1 a child of 0, and its merge-add of size 1 waits at bank 1's output.
3. The union's ``REQ_LINK`` of 0 (size 1, equal sizes, lower number) finds 0 still of size 1 and links it under 1.

The forest now has the cycle 0 -> 1 -> 0, and both merge-adds circulate for ever.

**Cause.** The shortcut links a root without a compare-and-set. A union that has read the child as a root may already be linking the mapped vertex's tree under it. A size of 1 does not show this, because the size arrives only with the merge-add.

**Fix** (``FIX_CHILD_ORDER``). Take the shortcut only when the child's vertex number is below the mapped vertex's. Otherwise run the full union.

With this rule every link, the shortcut included, goes from a smaller (size, vertex number) key to a larger one. That ordering is what keeps the compare-and-set links acyclic. Scenarios 1 and 3 pass with the fix.

The rule takes the shortcut for about half the children when runs arrive in random order. If the decoders send each run in increasing column order, the mirror form keeps the shortcut for every child: link the higher vertex number on equal sizes, and take the shortcut only when the child's number is above the mapped vertex's. Either form needs the load budget re-measured on the reference model.

**Testbench case.**

- Vertices: u = (20, 8), vertex 1288, bank 0, and w = (20, 9), vertex 1289, bank 1.
- Left beat: slot 0 u and slot 1 w, root 1, parity 1, no boundary, crossing growth 2.
- Right beat: slot 0 w and slot 1 u, root 1, parity 0, boundary, crossing growth 2.
- Order: the left beat enters the record stream first, so bank 0 gets ``CMD_NEWROOT`` u, then ``CMD_CHILD`` u to w, and bank 1 gets ``CMD_CHILD`` w to u, then ``CMD_NEWROOT`` w.
- Timing: hold bank 1's command input (no command credit) for a swept delay of 0 to 40 cycles, so that bank 1 takes ``CMD_CHILD`` w after bank 0's union has read w. Apply random back-pressure on bank 1's request output, so that the shortcut's merge-add reaches u after the ``REQ_LINK``.
- Expected: the load becomes quiescent with one cluster {u, w} of size 2, parity 1, with boundary. It has three member bits and links 1.
- As specified, the load never becomes quiescent.

C2: the singleton shortcut drops a charge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Trace.** Bank 1's commands wait: ``CMD_CHILD`` of 1 to right root B's mapped vertex 2, then ``CMD_NEWROOT`` of 1 for the left root. Meanwhile bank 0 does three things:

1. It takes ``CMD_CHILD`` of 0 to 1 for the left root. Vertex 0 is a singleton, so the shortcut makes 0 a child of 1. Its merge-add of size 1 waits at bank 0's output.
2. It takes ``CMD_NEWROOT`` of 0 for right root A (charge 1). Vertex 0 is no longer a root, so a merge-add of size 0 and parity 1 goes from 0.
3. Bank 0's pipeline forwards that merge-add to 1 ahead of the waiting one. Vertex 1 is a root, takes parity 1 and keeps size 1.

Bank 1 then takes ``CMD_CHILD`` of 1. Vertex 1 is a root of size 1 with no member bit, so the shortcut links it under 2 with a merge-add of size 1, parity 0 and boundary 0. The cluster {0, 1, 2} ends with parity 0 instead of 1.

**Cause.** The singleton test (root, size 1, no member bit) does not imply parity 0 and boundary 0. A merge-add of size 0, from ``CMD_NEWROOT`` on a child, can reach the root before the merge-add that raises its size.

**Fix** (``FIX_CHILD_CHARGE``). The shortcut's merge-add carries the child record's cluster parity and boundary, which the same read-modify-write already has. Scenario 2 passes with the fix.

**Testbench case.**

- Vertices: a = (20, 8), vertex 1288, bank 0; b = (20, 9), vertex 1289, bank 1; c = (20, 12), vertex 1292, bank 0.
- Left beat: slot 0 b and slot 1 a, root 1, parity 0.
- Right beat: slot 0 c and slot 1 b, root 1, parity 0; slot 2 a, root 2, parity 1. No boundaries, crossing growth 2.
- Set ``CTRL.MAX_ROUNDS`` to 1.
- Order: the left beat's two records reach the sequencer after the right beat's slot 1 and before its slot 2. Sweep the left beat's arrival from 0 to 4 cycles after the right beat.
- Timing: hold bank 1's command input for a swept delay of 0 to 40 cycles, and apply random back-pressure on the request network. The size-0 merge-add must overtake the shortcut's size-1 merge-add at bank 0's output.
- Expected: one odd cluster {a, b, c} without boundary, active in round 0, and growth ends in the round-limit error after one round.
- As specified, round 0 finds no active vertex and growth ends without error. The rounds and odd figures differ from the model.

C3: the pending-write buffer overflows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Trace.** Issue select takes one read-modify-write in each of cycles 1 to 4:

1. the grow write of word 1,
2. the merge-add on r (word 0),
3. the grow write of word 2,
4. the second merge-add on r.

The first two updates fill the two entries. In cycle 5 the update of word 2 needs a third entry. No cycle was free to write an entry to the SRAM, so the buffer overflows.

**Cause.** The specification states no stall for a full buffer. Read-modify-writes to distinct words in consecutive cycles keep the single port busy with reads, so the buffer never drains. The grow scan alone does this, one word per cycle.

**Fix** (``FIX_BUFFER_FULL``). Issue select does not issue a read-modify-write while the entries plus the updates in flight reach the buffer depth, and it gives that cycle to the oldest entry. A halving write is dropped when it would take an entry that an issued update has reserved. The pipeline passes with the fix.

A pass that rewrites every word it reads then runs at one word per two cycles, not the one word per cycle that the specification's section Grow rounds assumes. The grow budget needs re-measuring with this rate.

**Testbench case.**

- Choose a window whose bank 0 has more live words than the buffer has entries, in consecutive addresses, each with an active vertex. For example, use left decoder roots at (20, 0), (20, 16), (20, 32), (20, 48) and (21, 0), one vertex each, parity 1, no boundary. These are bank 0 words 80 to 84. Extend the run for a deeper buffer.
- The grow pass of round 0 then rewrites these growth words in consecutive cycles.
- Expected: the rounds and cluster figures match the reference model.
- An assertion on an update that finds no free buffer entry reports the overflow directly.

Decisions the models forced
---------------------------

Message model:

- **Find fields.** The find hop ``{x, node, halve}`` maps onto ``msg_t`` as ``va`` = node, ``vb`` = x, ``flag`` = halve. A hop that reads with flag 0 forwards to the parent with flag 1 and x = the node it read. A hop with flag 1 sends ``REQ_HALVE`` (x's parent := the parent it read) and forwards with flag 0 and x = that parent.
- **Union ends.** A union's first end is the vertex that the scan or the command names, and its second end the edge's other end or the mapped vertex.
- **REQ_SETBITS.** It is written by the origin bank when the context finishes. The model does not send it over the network, because the vertex is always local.
- **Origin output.** A context's first message of a step, and a returned forward, wait at the origin for the request output, and the bank's own forwards may go first. A version of the model that sent such messages at once when the target had room could not reach C2, so the design must not rely on any order there.
- **Commands.** A bank takes its commands in order, and only when it has the context that the command needs. ``CMD_NEWROOT`` on a root needs none.
- **Network and quiescence.** The crossbar, its registers and credits are one input queue per bank. Responses go straight to their reserved context slot. Quiescence is exact: no message, command or busy context.

Pipeline model:

- **Stages.** Issue select puts the address at the macro pins. The read stage has the data, the write-forward compare and the root test. The update stage forms the new value and the message, and the value enters the buffer at the end of that cycle.
- **The wait** covers only an update stage that will write, which its registered root test tells. If a read instead waits for any operation on its word (``WAIT_FOR_ANY``), it must compare with the buffer in every cycle it waits. A compare only when it moves on loses an update (9 cycles): a failing compare-and-set holds a halving write back, the free cycle writes the merge-add's entry to the SRAM, and the halving write then rewrites the word from the SRAM data it read before.
- **Draining.** The oldest entry is written in every cycle without a read.
- **Merge during a drain.** An update that merges into the entry being written in the same cycle keeps the entry. If the entry leaves anyway (``DRAIN_DROPS_MERGE``), the update is lost (8 cycles).
- **Live bit.** It is set when a word's first write reaches the SRAM. Until then, reads find the buffer entry.
- **Halving drops.** The specification drops a halving write when the request output is full, and the Seixal-WSU architecture when the target's write buffer is full. The message model allows a drop at any hop, and the pipeline model drops it at its buffer entry, not at issue.

Other observations:

- **Test in REQ_HALVE.** Its "if va is not a root" test never acts, because x is always a node that the find has read as a non-root. It costs nothing, and we keep it.
- **Size check and tie-break.** Both are needed. Each mutation in the Message model table closes a cycle in scenario 0.

What the models leave out
-------------------------

- **Peel.** ``REQ_PEEL`` chains and ``RSP_RET_PEEL``, crossing peel messages and the ingress updates are left out. They share the return-to-origin argument but are not checked.
- **Grow and link passes.** ``REQ_GROW`` and ``REQ_SETWS`` traffic, and the scans' stalls on them, are left out. The grow pass is one step in the message model.
- **Load.** The ingress, its root maps and the record stream's credits are left out. Load has at most three decoder roots and three vertices. The full overlap of three vertices runs only under ``model-long``.
- **Rounds.** More than one grow round, ``CTRL.MAX_ROUNDS``, the stuck error, window start and a second window are left out.
- **Words and ports.** Sharing of one word by four vertices is in the pipeline model only. The three macros of a word are one port there. The request and response output ports, their credits and response back-pressure are left out of the pipeline model. The specification states no stall for them.
- **Sizes.** Size saturation, the four banks, eight contexts and buffer depths of four are left out. The models use the smallest sizes at which the requests collide.
