Protocol models
===============

We check the union-find protocol of the Seixal-WSU specification with two Murphi models, run with rumur. The message model covers the chains between banks, from the load through the last grow round to the peel with its releases, and the pipeline model covers one bank's read-modify-write path cycle by cycle. Both are at the smallest size at which requests collide.

The models found three faults in the protocol of release 1.0, C1 to C3 below. Each one is kept in the model as first specified, and a constant switch turns on a fix. The specification has since dropped the singleton shortcut of ``CMD_CHILD`` and taken the buffer reservation. The time faces of revision B (face edges, face nodes as boundaries and the release of face edges through the banks) are in both models, and no counterexample was found in them.

Running
-------

``make model`` builds every configuration with rumur into ``build/model/``, compiles it with ``cc -O2 -mcx16``, runs it with a limit of 300 seconds and prints a summary of result, states, rules fired and seconds, which it also writes to ``build/model/summary.txt``. The target fails when any configuration finds an error or reaches the limit.

``make model-faults`` runs the protocol as first written (the load without the two ``CMD_CHILD`` fixes, the pipeline of release 1.0 without the buffer reservation) and passes when every one of these configurations stops at its counterexample. ``make model-long`` runs the one configuration that needs longer than five minutes.

Rumur proves two forms of deadlock freedom:

- no reachable state has work left and no rule enabled (``--deadlock-detection stuck``, with a stuttering rule enabled only after completion), and
- every state can reach completion (a ``liveness`` property).

Message model
-------------

``model/wsu_messages.m`` has two banks with two contexts each, five vertices (bank = vertex mod 2), a request input queue of one entry per bank and a command input of two entries per bank.

- Finds hop with path halving. The halving write is best effort: the model may drop it at any hop, and drops it when the target's input is full.
- Unions find both roots one after the other. They link the smaller root by a compare-and-set on the size they read, with ties going to the lower vertex number, and restart both finds on ``RSP_LINK_FAIL``.
- After ``RSP_LINK_OK``, a merge-add goes to the larger root and follows parent pointers. The context is freed on ``RSP_MERGE_OK`` and writes the forest state or member bit.
- A forward that finds the target's input full returns whole to its origin (``RSP_RET_FIND``, ``RSP_RET_MERGE``, ``RSP_RET_PEEL``), which sends it again.
- ``CMD_NEWROOT`` and ``CMD_CHILD`` work as in the specification's section Load, with the singleton shortcut.
- A face edge grows with its vertex like an E or N edge. When it becomes full, the union scan makes it a forest edge and sends a merge-add of size 0, parity 0 and boundary 1 toward the vertex's root.
- The peel runs as in the specification's section Peel. Leaves send ``REQ_PEEL`` over in-plane edges, each chain in a context with one message in flight and ending with ``RSP_PEEL_END``. A leaf whose only edge is a face edge ends its charge at the face node without a message. The ingress keeps each decoder root's degree, member sum, charge and leaf-sent bit, takes ``UPD_VPEEL`` and sends ``CMD_VPEEL`` to the bank of the remaining member.
- Releases follow the sequencer's peel step: ``CTL_RELEASE`` to the ingress until it answers ``par = 0``, then ``CMD_RELEASE`` to the first bank in bank order whose ``sts_face`` is set, each followed by quiescence, and ``CMD_CHECK`` when neither has anything left. ``CMD_RELEASE`` peels the face node of the bank's lowest-numbered face edge in the forest as a leaf of charge 0. ``sts_face`` is the OR of the bank's face flops, which are set at ``CMD_PREP`` and cleared wherever a face edge is removed.
- The sequencer waits for quiescence between passes and steps.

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
   * - 4
     - Face pair. Vertices 0, 1 and 2 are (63, c) to (63, c + 2) with the upper face open, and two odd left roots touch vertices 0 and 2. In the last grow round both in-plane edges and the face edges of 0 and 2 become full. The unions of 0 with 1 and of 1 with 2 collide on root 1 while the two face merge-adds go to their roots, and the merge-add from 2 follows the parent pointer when 2 has been linked first. The peel takes both roots' charges, ``CTL_RELEASE`` answers ``par = 0``, and ``CMD_RELEASE`` to bank 0 releases the face edge of 0, whose chain crosses bank 1 and ends at the face node of 2.
   * - 5
     - Face node and boundary root. Vertices 0 to 2 are (0, c) to (0, c + 2) with the lower face open, and vertex 3 is (0, c - 1), which only growth reaches. Odd left roots touch 0 and 2, and a right root with boundary touches 1. Three unions (0 with 1, 1 with 2, 3 with 0) and two face merge-adds meet on roots 0 and 1. The peel has a leaf chain from vertex 3, one ``CTL_RELEASE`` with ``par = 1`` and one ``CMD_RELEASE``.
   * - 6
     - Peel only, two trees. A path 0, 1, 2 whose charge from a left root at 0 runs through bank 1 into the face node of 2 (upper face), and an edge 3 to 4 between an odd left root and an odd right root. Both ends of that edge become leaves at once, and the decoder roots' leaf messages cross the vertices' own. The chains meet at bank 0's input, which returns a forward whole.
   * - 7
     - Peel only, one odd tree with two face nodes in different banks: a left root at 0 and the path 0, 1, 2 with the upper face edges of 1 and 2. Two releases would lose the charge, so the run checks that one ``CMD_RELEASE`` at a time leaves a boundary.

Scenarios 4 and 5 start after the first grow pass, with the edges of the odd roots half. Scenarios 6 and 7 start at the peel with the forest given.

The model checks these properties:

- **Ownership.** A busy context has exactly one message in flight, and no message names a free context. A response that its chain's state does not expect is an error, and so are a request or command outside its phase (a union-find request in the peel, a ``REQ_PEEL``, ``CMD_VPEEL`` or ``CMD_RELEASE`` outside it) and a ``CMD_RELEASE`` to a bank without a face edge in the forest.
- **Forest.** The forest is acyclic in every state up to the peel.
- **Data.** At the end of each pass and of the load, the forest joins exactly the clusters of a reference that the specification defines, in which a full face edge joins a face node with boundary. Every root carries its cluster's size, parity and boundary. Forest edges (in-plane forest states, member bits and face edges in the forest) number the seam vertices, the decoder roots and the face nodes, minus the clusters. The link count equals the non-roots. No face edge is left full after a union pass. At the peel, every cluster is even or has a boundary, with the reference's boundary bit.
- **Order.** Each query answer equals the reference answer at the start of its round, so a pass never sees a later pass's unions. The query after the face merge-adds finds every cluster with a face node inactive.
- **Peel.** At every quiescent point of the peel the ingress's degree and member sum equal the member edges still held, and a tree with an odd charge still to place has a boundary (a face edge or a decoder root with boundary). Each release (``CTL_RELEASE`` with ``par = 1`` and each ``CMD_RELEASE``) leaves its tree another boundary. The face flops equal the face edges in every state of the peel, so ``sts_face`` is exact whenever the sequencer looks.
- **Corrections.** At ``CMD_CHECK`` no vertex and no decoder root without boundary has a charge left (residual 0), every forest edge has been peeled, every correction bit lies on a forest edge, every seam vertex has syndrome 0, and every decoder root without boundary has syndrome equal to its charge. Each charge therefore ends at exactly one boundary, a decoder root with boundary or a face node, or pairs up with another.
- **No message across a face.** A face edge has no vertex at its far end in the model, so neither ``REQ_PEEL`` nor ``REQ_SETWS`` can name it. Every receiver checks that the edge of a ``REQ_PEEL`` is an in-plane forest edge with the sender at its far end.
- **Deadlock.** As listed under Running.

Coverage of the events that matter was checked by turning each into an error in a copy of the model (scenarios 0 to 3), and with rumur's ``cover`` statements in a copy, which rumur counts (scenarios 4 to 7):

- ``RSP_LINK_FAIL`` and restart, union ends already in one cluster, both kinds of return to origin, an applied halving write and a merge-add that follows a parent (scenarios 0 to 3),
- a face merge-add taken by a root in the union scan's update (scenarios 4 and 5, 1,323 and 48,780 times) and one that follows a parent pointer (194 and 13,252 times), with ``RSP_LINK_FAIL`` and ``RSP_RET_MERGE`` in the same passes,
- a leaf chain from the leaf scan (scenario 5), a ``REQ_PEEL`` forward and ``RSP_RET_PEEL`` (scenario 6, 576 and 96 times),
- a crossing on an in-plane edge with charge 1, an ``UPD_VPEEL`` to a root that has sent its own leaf message, and a ``CMD_VPEEL`` for a member edge already removed (scenario 6),
- a leaf whose charge of 1 ends at a face node (scenarios 6 and 7), a ``CTL_RELEASE`` with ``par = 1`` (scenario 5), and a ``CMD_RELEASE`` whose vertex then peels over an in-plane edge (scenarios 4, 5 and 7).

Two events are not reached: a ``CMD_RELEASE`` that leaves its vertex with two or more edges, and a ``CMD_RELEASE`` to bank 1.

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
   * - face merge-add without the boundary bit
     - union pass lost a union or a merge-add (scenario 4)
   * - pending face edge left full by the union scan
     - forest edges after the union pass (scenarios 4 and 5)
   * - face edge not counted in the peel degree
     - face edge released from a tree without another boundary (scenarios 4 to 7)
   * - leaf to a face node without ``UPD_TOGGLE``
     - seam vertex with syndrome 1 (scenarios 6 and 7)
   * - face flop not cleared by a leaf to a face node
     - sts_face follows the face edges (scenarios 4 to 7)
   * - ``CMD_RELEASE`` to every bank with ``sts_face`` at once
     - face edge released from a tree without another boundary (scenario 7)
   * - ``CMD_RELEASE`` releases every face edge of the bank
     - face edge released from a tree without another boundary (scenarios 4 and 5)
   * - release step without waiting for quiescence
     - face edge released from a tree without another boundary (scenarios 4, 5 and 7)
   * - both ends of a crossing toggle
     - seam vertex with syndrome 1 (scenario 6)
   * - a crossing receiver adds the charge
     - residual charge after a window without error (scenario 6)
   * - no ``RSP_PEEL_END`` when a chain ends at a face node
     - one message per busy context (scenarios 4 to 6)

Releasing face edges before the ingress's boundary roots changes no result in any scenario, and the specification's order is not needed for correctness.

Pipeline model
--------------

``model/wsu_pipeline.m`` is one bank, one rule firing per clock cycle. It has these tables:

- the SRAM of three words, with one port for the word's three macros,
- the live-word map, where word 2 is not live and holds a previous window's content,
- a pending-write buffer of two entries that merges writes to one word,
- the input port register and the stages issue select, read and update, and
- the bank's face flops, written in the update stage together with the buffer entry.

``PASS`` selects the work:

.. list-table::
   :header-rows: 1

   * - Pass
     - Work
   * - 0
     - Union mix of release 1.0. The network delivers two merge-adds and two compare-and-sets on root r, and a halving write of vertex x in r's word, in any order and in consecutive cycles when issue select takes them. The compare-and-sets carry every size from 1 to 4. Between them, the grow scan issues read-modify-writes of words 1 and 2.
   * - 1
     - As 0, and r is a round-63 vertex whose face edge (the N state) is full and pending. After words 1 and 2 the union scan reaches r's word and makes the face edge a forest edge, setting the boundary bit in the same update when r is still a root. The face item therefore meets the merge-adds and compare-and-sets on r in every order.
   * - 2
     - Peel of word 0. Vertices r and x each have forest edges E and L and a face edge, and word 1's vertex has only its face edge. The leaf scan reads words 0 and 1, and a ``REQ_PEEL`` over r's E edge and ``CMD_VPEEL`` to r and to x (charge 1 each) arrive in any order. The charge of r ends at its face node. ``CMD_RELEASE`` follows when every other operation has left the update stage and ``sts_face`` is set, takes the lowest face edge that the flops hold (x's), and peels it as a leaf of charge 0.

Issue select chooses freely among the ready sources and never idles while one can issue. It stops only for the stall in the specification's section Write forwarding: a read waits while an earlier write to its word is still being computed. A cycle without a read writes the oldest buffer entry to the SRAM.

Each operation's update is checked against a sequential reference applied in pipeline order. This is the no-lost-update check, and it covers the forwarding window between a read and its buffer entry. At the end, every word that the pass writes must equal the reference and be live. When ``CMD_RELEASE`` is taken, every face flop must equal the face edge of the reference word, and at the end every flop must equal its word in the SRAM. Deadlock freedom is checked as for the message model.

Coverage was checked the same way. The model reaches:

- the wait,
- a successful and a failing compare-and-set,
- a merge-add on a linked root,
- a halving write dropped,
- an update merged into the entry being written to the SRAM in the same cycle,
- a read of the non-live word,
- the face item on a root, on a root that has taken a merge-add and on a root that a compare-and-set has linked, and a wait between the face item and another update of r's word (pass 1), and
- a peel that waits for the previous peel's update of word 0, and ``CMD_RELEASE`` (pass 2).

Pass 2 does not reach a ``CMD_RELEASE`` while an entry still waits in the buffer, nor a peel merged into an entry.

Treating word 2 as live is caught as an update from stale data. Face flops that no update writes are caught when ``CMD_RELEASE`` is taken (11 cycles).

Results
-------

The figures below are from ``make model`` and ``make model-faults`` on commit 6bbebc6 with ``MODEL_THREADS=4``, on a machine shared with other jobs (load average 11 to 15). Run time is the verifier's own, without compiling. Scenario 3 runs under ``make model-long`` and was not run on this revision's model. Its row, and the split of its time below, are from the previous revision's run with 2 threads. Scenarios 0 to 2 kept their state counts exactly on this revision.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - States
     - Rules fired
     - Run time (s)
   * - messages, scenario 0
     - pass
     - 43,561
     - 132,307
     - 1.6
   * - messages, scenario 1
     - fails, C1 (15 steps)
     - stops early
     -
     - 0.0
   * - messages, scenario 1, both fixes
     - pass
     - 44,259
     - 131,902
     - 1.7
   * - messages, scenario 2
     - fails, C2 (26 steps)
     - stops early
     -
     - 0.2
   * - messages, scenario 2, both fixes
     - pass
     - 113,709
     - 361,942
     - 4.3
   * - messages, scenario 3, both fixes
     - pass
     - 21,258,456
     -
     - 915
   * - messages, scenario 4 (face pair)
     - pass
     - 4,184
     - 11,096
     - 0.2
   * - messages, scenario 5 (face node and boundary root)
     - pass
     - 181,133
     - 600,649
     - 7.0
   * - messages, scenario 6 (peel crossings)
     - pass
     - 4,723
     - 17,347
     - 0.2
   * - messages, scenario 7 (two face releases)
     - pass
     - 92
     - 200
     - 0.0
   * - pipeline, pass 0
     - fails, C3 (5 cycles)
     - stops early
     -
     - 0.1
   * - pipeline, pass 1, fix
     - pass
     - 47,011
     - 110,388
     - 54.4
   * - pipeline, pass 2, fix
     - pass
     - 281
     - 508
     - 0.3

Scenario 3 spends 312 s exploring and the rest proving liveness, which rumur does on one thread.

The two load fixes are independent:

- with only ``FIX_CHILD_ORDER``, scenario 2 still loses the charge;
- with only ``FIX_CHILD_CHARGE``, scenario 1 still forms the cycle.

Compiling the generated C takes about 90 s a configuration on the shared machine (25 s when idle), so ``make model`` took 11.5 minutes for its nine configurations and ``make model-faults`` 3.5 minutes. Every run ends far below the limit of 300 s, so no configuration had to be cut down.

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

Faces and peel, message model:

- **Face merge-add at a root.** A vertex that is still a root when the union scan reads it takes the boundary in the same update, as ``CMD_NEWROOT`` does. Only a non-root sends ``REQ_MERGE`` and needs a context. A full face edge becomes a forest edge at the scan, since it needs no link.
- **Union scan items.** The scan takes a vertex's unions and its face item one rule firing at a time, so other traffic can come between them. The bank takes them in one read, so the model allows more orders than the bank has.
- **Peel commands reserve a context.** ``CMD_VPEEL`` and ``CMD_RELEASE`` are taken only while a context is free, because the vertex may become a leaf over an in-plane edge and start a chain.
- **Preparation in one step.** ``CTL_PREP``, ``CMD_PREP`` and ``CMD_LINKS`` start no chain and each ends in quiescence, so they are one step. ``REQ_SETWS`` is not sent over the network.
- **Updates and records.** ``UPD_VPEEL`` and ``UPD_TOGGLE`` take effect at the ingress when sent, because the update path waits on nothing. ``REC_VPEEL`` and the sequencer's ``CMD_VPEEL`` are one entry of the bank's command input, and a decoder-root leaf waits in the ingress until that input has room.
- **Crossings at the ingress.** A root knows that an ``UPD_VPEEL`` crosses its own leaf message by its leaf-sent bit, which is set when it sends one (also when ``CTL_RELEASE`` releases it). Its degree is then 0.
- **Release step.** ``CTL_RELEASE`` and the look at ``sts_face`` happen at the same quiescent point. ``CMD_RELEASE`` finds its vertex from the face flops.
- **Geometry.** Banks are vertex mod 2, and lower and upper faces differ only in the vertex number, which orders the release. On the seam the face-pair case puts (63, 12) in bank 0 and (63, 10) in bank 2, so the bank order releases the face edge of (63, 12) first. Its chain ends at the face node of (63, 10), and the corrections (E of (63, 10) and of (63, 11) and the two L bits) are the same as when (63, 10) is released first.

Faces and peel, pipeline model:

- **Face flops.** The flops are written in the update stage with the value that enters the buffer, so they follow the forwarded data and never lag the word. Pass 2 does not reach a ``CMD_RELEASE`` with an entry still in the buffer, so that case rests on this choice and is not checked. Flops written only when the entry reaches the SRAM would need ``sts_idle`` to wait for the buffer to drain.
- **Scan order.** In pass 1 the union scan reaches r's word after the growth words, so the network's operations can reach r before the face item. With r's word first, the face item always found r an unlinked root of size 1.

What the models leave out
-------------------------

- **Grow and link passes.** ``REQ_GROW`` and ``REQ_SETWS`` traffic, and the scans' stalls on them, are left out. The grow pass is one step in the message model. The face scenarios start with their face edges half, so the step from empty to half is not exercised, and no scenario closes a face (vertices without a face stand for closed ones).
- **Windows and faces.** ``CMD_WIN_START`` with its face bits, ``CTRL.CLOSE_FIRST``, ``EXPERIMENT.LENGTH`` and window numbering are left out. The lower-face flops of the grow and union passes are not in the pipeline model, which has the upper face in the growth byte only. The flops are written by the scans alone in those passes.
- **Correction bits.** The model keeps one correction bit per edge, so the mapping of face edges onto the N bit of (63, c) and the E bit of (c, 63) is not checked.
- **Peel.** The ingress's leaf maps, its pick pipeline and the update arbiter are single steps. Windows that end growth with an error are left out, so residuals that depend on message order are not checked. ``CMD_CHECK`` is an assertion, not a scan. ``RSP_RET_PEEL`` and crossings are reached only in scenario 6.
- **Load.** The ingress, its root maps and the record stream's credits are left out. Load has at most three decoder roots and three vertices. The full overlap of three vertices runs only under ``model-long``.
- **Rounds.** More than one grow round with unions, ``CTRL.MAX_ROUNDS``, the stuck error, window start and a second window are left out.
- **Words and ports.** Sharing of one word by four vertices is in the pipeline model only. The three macros of a word are one port there. The request and response output ports, their credits and response back-pressure are left out of the pipeline model. The specification states no stall for them.
- **Sizes.** Size saturation, the four banks, eight contexts and buffer depths of four are left out. The models use the smallest sizes at which the requests collide.
