Seixal-WSU specification
========================

The seam-window stitching unit (WSU) resolves the clusters that touch the cut between two window decoders running in parallel. Each decoder sends boundary records for the seam vertices that its clusters touch. We keep the seam's 4,096 vertices in four SRAM banks as a union-find forest, join the vertices that one decoder cluster touches, grow the odd clusters round by round until every seam cluster is even or touches a boundary (a decoder root with boundary or a time face of the window), peel a spanning forest of each cluster into corrections, and send the corrections as a bitmap of 128 beats.

The target is ASAP7 at 800 MHz (SS, 0.63 V, 100 C), raised to 833 MHz later by timing ECO on the routed databases. Ports and registers are listed in the interface document (doc/interface.rst). This document gives the function, the protocol between the partitions, the clocks and the resets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Contents
     - Estimate
   * - ``wsu_bank``
     - 4 times (``u_bank0`` to ``u_bank3``)
     - 1,024 vertices, find contexts, record and growth SRAMs, scans
     - 21,000 cells, 3 SRAMs
   * - ``wsu_ingress``
     - once (``u_ingress``)
     - both decoder streams, root maps, correction bitmap, correction stream
     - 18,000 cells, 3 SRAMs
   * - ``wsu_top``
     - top
     - request and response crossbars, sequencer, update arbiter, correction skid buffer, AXI4-Lite slave and registers
     - 13,000 cells of its own

``FIND_CONTEXTS`` is a parameter of ``wsu_bank`` (4 to 12). It sets how many find, union, merge and peel chains a bank can have in flight. It is 9, the value that brings the synthesized bank nearest its estimate (21,114 cells, against 20,280 at 8).

Vertex numbering and memories
-----------------------------

A seam vertex is ``v[11:0] = {row[5:0], col[5:0]}``. The column is the position along the cut and the row is the syndrome round. The bank of a vertex is ``col[1:0]``, and its local index inside the bank is ``local = v[11:2]``. A vertex has four owned edges:

.. list-table::
   :header-rows: 1

   * - Code
     - Edge
     - Exists when
   * - 0 (E)
     - to ``col + 1``, same row
     - ``col < 63``
   * - 1 (N)
     - to ``row + 1``, same column
     - ``row < 63``
   * - 2 (L)
     - left crossing, into the left decoder's cluster
     - the vertex is a member of a left decoder root
   * - 3 (R)
     - right crossing, into the right decoder's cluster
     - the vertex is a member of a right decoder root

The E neighbour of a vertex in bank ``b`` lies in bank ``(b + 1) mod 4``, and the N neighbour in the same bank. The W and S edges of a vertex are the E and N edges of its neighbours, and they are stored there. The vertices of rounds 0 and 63 also have an edge across the window's time face ("Face edges").

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Where
     - Use
     - Address
   * - ``fakeram_256x64`` (2)
     - bank
     - vertex records, two of 32 bits per word
     - SRAM ``local[0]``, word ``local[9:2]``, half ``local[1]``
   * - ``fakeram7_256x32`` (1)
     - bank
     - growth bytes, four per word
     - word ``local[9:2]``, byte ``local[1:0]``
   * - ``fakeram7_256x32`` (2)
     - ingress
     - root maps, one per side, one entry per decoder root
     - root number
   * - ``fakeram_256x128`` (1)
     - ingress
     - correction bitmap, two halves of 128 words used alternately
     - ``{half, v[11:5]}``, bit ``{v[4:0], edge}``

One word address reads the records and growth bytes of the four vertices ``local[9:2]`` in one cycle. The macros are single-port and have no bit mask, so every record or growth update is a read-modify-write of its word. A read returns data in the cycle after its access.

Flop maps
~~~~~~~~~

No SRAM content is trusted unless a flop map says that it was written in the current window:

- Each bank has a live-word map of 256 bits. A read of a word that is not live returns empty records and zero growth bytes for all four vertices. The first write to a word in a window writes all three SRAMs at that address, and sets the bit.
- The ingress has a root-seen map of 256 bits per side. An entry of a root that is not seen is never read.
- The ingress has a written-word map of 128 bits per bitmap half. An update to a word that is not written starts from zero, and the drain sends zeros for it. The map of a half is cleared when its drain ends.

The live-word and root-seen maps are cleared at window start and by ``rst_n``. The written-word maps are cleared by ``rst_n`` and at the end of each half's drain. Power-up contents and scan shift therefore never leak into a window.

Record
~~~~~~

.. list-table:: Record, 32 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - root
     - 1 for a root
   * - 30:19
     - parent or size
     - parent vertex of a non-root, cluster size of a root (saturates at 4,095)
   * - 18:11
     - left root number
     - valid when bit 2 is set
   * - 10:3
     - right root number
     - valid when bit 1 is set
   * - 2
     - left member
     - the vertex has a forest edge to its left decoder root
   * - 1
     - right member
     - the vertex has a forest edge to its right decoder root
   * - 0
     - E pending
     - the E edge became full in the last grow pass and its union is not issued yet

The empty record is a singleton root of size 1 with all other bits zero (``0x8008_0000``).

Growth byte
~~~~~~~~~~~

The growth byte has two layouts. The first holds from window start to the end of the last union pass, and the peel preparation converts it to the second.

.. list-table:: Growth byte, grow and union phases
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:6
     - E state
     - 0 empty, 1 half, 2 full, 3 full and a forest edge
   * - 5:4
     - N state
     - as E. In round 63 the state of the upper face edge
   * - 3
     - active
     - answer latched by the last query pass: the cluster is odd and touches no boundary
   * - 2
     - cluster parity
     - root only
   * - 1
     - cluster boundary
     - root only
   * - 0
     - N pending
     - as E pending, for the N edge. In round 63 for the upper face edge

.. list-table:: Growth byte, peel phase
   :header-rows: 1

   * - Bits
     - Field
   * - 7
     - forest edge E
   * - 6
     - forest edge N, in round 63 the upper face edge
   * - 5
     - forest edge W
   * - 4
     - forest edge S, in round 0 the lower face edge
   * - 3
     - charge still to be moved
   * - 2
     - cluster parity, kept
   * - 1
     - cluster boundary, kept
   * - 0
     - leaf sent

Record bits 2 and 1 are the forest edges L and R in both phases. The peel degree of a vertex is the number of set bits among E, N, W, S, L and R, so a face edge counts like any other.

Face edges
~~~~~~~~~~

A window has a lower time face below round 0 and an upper time face above round 63. Both are open unless the window is set up as the first or last of an experiment ("Windows of an experiment"). While the upper face is open, every vertex (63, c) has an upper face edge, and while the lower face is open, every vertex (0, c) has a lower face edge. The far end of each face edge is a face node of its own. A face node never grows, is never a leaf and absorbs any charge, as a decoder root with boundary does. A closed face has no edges.

The growth byte and the bitmap have no spare bit, so the face edges take the places of edges that do not exist at the seam's edges:

.. list-table:: Face-edge state
   :header-rows: 1

   * - State
     - Upper face edge of (63, c)
     - Lower face edge of (0, c)
   * - edge state, grow and union phases
     - N state (growth byte bits 5:4)
     - 2 bits in a bank flop
   * - pending bit
     - N pending (growth byte bit 0)
     - 1 bit in a bank flop
   * - forest edge, peel phase
     - forest edge N (bit 6)
     - forest edge S (bit 4)
   * - correction bit
     - N bit of vertex (63, c), edge code 1 of v = 4032 + c
     - E bit of vertex (c, 63), edge code 0 of v = 64c + 63

Each bank keeps the lower face edges of its 16 round-0 vertices in 48 flops, cleared at ``CMD_WIN_START`` and by ``rst_n``. The correction bit of a lower face edge belongs to a column-63 vertex, which lies in bank 3 whatever the bank of the round-0 vertex, and its toggle goes to the ingress like any other ``UPD_TOGGLE``.

A bank's ``sts_face`` output is 1 while some face edge of the bank is still in the forest. It must be exact during the release (steps 4b and 4c of "Sequencer steps"), the only time that the sequencer reads it. The bank can keep it in a face flop for each of its 16 round-0 and 16 round-63 vertices, set by ``CMD_PREP`` for a face edge in the forest and cleared wherever that edge is removed.

Root map entry
~~~~~~~~~~~~~~

.. list-table:: Root map entry, 32 bits
   :header-rows: 1

   * - Bits
     - Load phase
     - Peel phase
   * - 11:0
     - mapped vertex (the root's first vertex)
     - XOR of the member vertices whose forest edge is still present
   * - 24:12
     - 0
     - peel degree
   * - 25
     - charge (the record's parity)
     - charge still to be moved
   * - 26
     - boundary
     - boundary
   * - 27
     - 0
     - leaf sent
   * - 31:28
     - 0
     - 0

Decoder streams
---------------

Each side sends one window as a sequence of 256-bit beats on a valid/ready stream, and marks the window's final beat with ``last``. A side with nothing to report sends a single beat with ``last`` and no valid record. A beat holds four 64-bit record slots, slot ``k`` in ``data[64k+63:64k]``, taken in slot order:

.. list-table:: Record slot
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:51
     - seam vertex
   * - 50:43
     - decoder root number (0 to 255, per side and window)
   * - 42
     - root parity (1 odd)
   * - 41
     - root touches a boundary
   * - 40:39
     - growth of the crossing edge as the decoder sees it (0 empty, 1 half, 2 full, 3 taken as 2)
   * - 38:0
     - reserved, 0

A slot with valid 0 is skipped whatever its other bits hold. A record whose crossing growth is below 2 is counted as ignored and has no other effect, because the decoder cluster does not yet reach the seam vertex. Every record of one root carries the same parity and boundary bit, and the unit takes them from the root's first record. A side must not send two records for one vertex in a window. If it does, the second is processed as a further member of its root, and the vertex's root number for that side is overwritten.

The two sides run independently within a window. The ingress accepts beats of a side only while a window is open and that side's ``last`` beat has not been taken, so the next window's beats wait at ``ready`` low until the sequencer opens the next window.

Corrections
-----------

Each window's corrections leave on the 128-bit correction stream as exactly 128 beats, beat ``k`` holding the correction bits of vertices ``32k`` to ``32k + 31``, bit ``4i + e`` for edge ``e`` of vertex ``32k + i``. ``cor_last`` marks beat 127. Windows drain in the order they were loaded.

The stream leaves through a two-entry skid buffer at the top's ports (``wsu_top_skid``). ``cor_valid``, ``cor_data`` and ``cor_last`` come from its registers, and the top-level ``cor_ready`` drives its flops and the sequencer's count of drains in progress (``STATUS.DRAINING``), so the ingress's drain sees a registered ready. A beat reaches the port one ``clk`` cycle after the drain sends it, and with ``cor_ready`` held high the buffer passes one beat every cycle.

A correction bit on edge E or N flips that in-plane edge. The N bit of a round-63 vertex and the E bit of a column-63 vertex have no in-plane edge, and they carry the corrections of the face edges ("Face edges"). A correction bit on edge L or R flips the crossing edge, which the decoder on that side completes along its own cluster to the decoder root. The decoder roots are therefore nodes of the seam graph. A root has the record's parity as its charge and may absorb a charge when it touches a boundary. Seam vertices and face nodes carry no charge of their own.

Correction property
~~~~~~~~~~~~~~~~~~~

Let the syndrome of the corrections be computed on the graph whose nodes are the seam vertices, the decoder roots (per side) and the face nodes, where an L or R bit joins its vertex to the vertex's root on that side, and a face-edge bit joins its vertex to that edge's face node. For every cluster that the unit resolved:

- each seam vertex has syndrome 0,
- a decoder root without boundary has syndrome equal to its charge,
- a decoder root with boundary may differ from its charge, and so may a face node, and
- every set bit lies on an edge of the cluster: an in-plane edge that is full at the end of growth with both ends in the cluster, the crossing edge of a vertex that has an accepted record on that side, or a face edge that is full at the end of growth. A face-edge bit of a closed face is therefore 0.

Which vertex of a shared pair gets the member bit depends on the order of the two sides' records, so the property names the crossing edges by the records and not by the member bits.

Any forest of the cluster gives a valid correction, so the exact bits may differ between implementations.

Processing of a window
----------------------

The sequencer runs each window through four phases. The load of window N+1 overlaps the drain of window N.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Budget (cycles)
   * - load
     - records become vertex initialisations and unions
     - 450
   * - grow
     - rounds of a query pass, a grow pass and a union pass, until no cluster is active
     - 1,250 for all rounds
   * - peel
     - preparation, leaf peeling, boundary release, residual check
     - 400
   * - drain
     - 128 beats
     - 128

The budgets are for the worst window at the design defect density, which is 1% of the window's detectors flagged. The total of about 2,230 cycles must stay under the requirement of 2,500, measured from the first accepted record beat to the accepted ``cor_last`` beat with ``cor_ready`` held high. The measurement includes the cycle that the correction skid buffer adds. Two workloads are used. The design-density workload derives the records from a noise model and is the one that the requirement is measured on. The stress workload is release 1.0's, kept as a heavier run and as the activity for power and IR drop.

Design-density workload
~~~~~~~~~~~~~~~~~~~~~~~

The records of a window come from circuit-level noise and two emulated window decoders (``model/seam_noise.py``). Its parameters and seeds are in ``tests/cases/throughput/workload.toml``, and every choice below was fixed before any cycle count was taken on it.

- Noise. The rotated surface code's memory circuit has uniform depolarizing noise of strength p on every operation (stim's ``rotated_memory_z`` with all four noise settings at p). The edges of the bulk Z detector and their probabilities are read from the circuit's detector error model at distance 9, and this stencil is repeated over the lattice. p = 0.000556683 was fitted on seeds of its own (``fit``) so that 1.0% of the detectors are flagged. The two sets have 1.018% and 1.009% flagged.
- Geometry. The seam vertices are the detectors of the cut plane, 64 positions along the cut (column) by 64 rounds (row). The cut runs along the stencil axis that carries the larger in-plane share of fault probability, which we took as the heavier choice from the stencil alone. The left window holds the cut plane and 4 planes beside it, the right window 4 planes. Doubling the depth to 8 moves records, decoder roots and model rounds by at most 0.74%.
- Time. Each window is the middle one of three 64-round windows drawn with the same noise. Only faults on edges that touch the middle window change its detectors, so only those are drawn. A cluster that grows across a time face gets the boundary bit.
- Sets. In set ``ends`` the cut's two ends are code boundaries. In set ``far`` they are not, the lattice ends there, and the code boundaries lie beyond the windows' far faces. The far face of each window is a boundary in both sets.
- Decoders. Each side runs union-find with half-edge growth on its own detectors, and a cluster stops growing when it holds a boundary or touches the cut. The left decoder owns the cut plane and never grows an edge inside it, except a cut detector's edge to a code boundary. A right cluster touches a seam vertex when its edge into the cut plane is full, and two right clusters that touch one seam vertex merge there. Growth ends when every cluster is even, holds a boundary or touches the cut.
- Records. Every cluster that touches the cut sends one record for each seam vertex that it touches, with crossing growth 2, the cluster's parity (flagged detectors in it, mod 2) and its boundary bit. Each side's records are sent in vertex order, and root numbers are given in order of first record.

.. list-table:: Bulk stencil at the fitted p, one edge of each pair (``python3 model/seam_noise.py stencil``)
   :header-rows: 1

   * - Along the cut
     - Across the cut
     - Rounds
     - Probability
   * - 0
     - 0
     - 1
     - 1.705e-3
   * - 1
     - 0
     - 0
     - 1.557e-3
   * - 1
     - 0
     - -1
     - 2.969e-4
   * - 0
     - 1
     - 0
     - 6.678e-4
   * - 0
     - 1
     - -1
     - 5.936e-4
   * - 1
     - 1
     - -1
     - 2.969e-4

A lone flagged cut detector in round 0 or 63 gets no boundary bit in its record. Its cluster touches the cut from the start, and its edge across the time face lies in the cut plane, which the left decoder does not grow. Release 1.x had no edge across the cut plane's time faces, so such a window ran to the round limit unless growth on the seam met a partner or a boundary. Release 2.0 grows the vertex's face edge instead ("Face edges"), and the cluster reaches its face node in two rounds. Each set has 1,000 windows (``tests/cases/throughput/ends.hex`` and ``far.hex``). The reference model also runs 100,000 windows of each set for rounds alone, and a window with more rounds than the worst of the 1,000 joins its set.

Stress workload
~~~~~~~~~~~~~~~

The stress workload is the one that release 1.0 was measured on. Each seam vertex is touched by a left record with probability 5% and by a right record with probability 5%, in runs of one to six neighbouring vertices along the cut that share a decoder root, about 200 records a side. Each root is odd with probability one half, and one root in ten touches a boundary. The two sides are drawn independently, so odd roots seldom pair up, and a window needs 10 to 52 rounds. The bench draws its windows again until one needs at most 30 rounds.

Throughput measurement
~~~~~~~~~~~~~~~~~~~~~~

``make throughput`` plays every window of both sets on the RTL and fails when a window takes more than 2,500 cycles, does not drain within its cycle limit (a miss at that limit), or is slower than the bench's ``window_cycles``. The bench's ``workload`` run plays the 16 windows that this measurement ranked slowest and prints ``FIGURE window_cycles``, which the goal of at most 2,500 cycles reads. The ``stress`` run prints ``FIGURE stress_window_cycles``, which sign-off records without a bound. A window's cycles are counted as the requirement defines them, so the skid buffer's cycle is included. The unit runs at its reset configuration (``CTRL.MAX_ROUNDS`` = 96, ``CTRL.CLOSE_FIRST`` = 0, ``EXPERIMENT.LENGTH`` = 0), so both faces of every window are open, as for the middle window of the three that the noise model draws.

Windows of an experiment
~~~~~~~~~~~~~~~~~~~~~~~~

The first window of an experiment has no window below its round 0, and the last has none above its round 63, so software closes those two faces by window number. The core numbers each window at its first accepted beat on either stream. The count is cleared by ``rst_n`` and while ``CTRL.ENABLE``, as the core sees it, is 0, and the first window to take a beat after that is number 1. The count has 16 bits and saturates at 65,535, so every later window is numbered 65,535 as well. ``WINDOW`` reads the number of the window that took the latest first beat, and 0 while ``ENABLE`` is 0, and ``STATUS`` reads that window's faces.

- The lower face of window n is closed when ``CTRL.CLOSE_FIRST`` = 1 and n = 1.
- The upper face of window n is closed when ``EXPERIMENT.LENGTH`` is not 0 and n = ``LENGTH``.

``CTRL`` and ``EXPERIMENT`` are sampled at the window's first beat (step 2 below). A window whose stream readies are up but which has taken no beat has no number yet, so the registers written between experiments apply to it however long software takes, and a write during traffic applies from the next window to take a beat. A write whose address and data are both taken at least 2 ``clk`` cycles before the first beat applies to that window, and one taken later applies to the next, provided no earlier write response is waiting. Writing ``LENGTH`` = 3 while window 2 runs still closes the upper face of window 3. A ``LENGTH`` at or below the number of a window already numbered closes no face until the count is cleared. An opened window stays open when ``ENABLE`` falls. A window that takes its first beat while ``ENABLE`` is 0 keeps the number 0 but gets the faces of window 1, and the next window after ``ENABLE`` rises is window 1 again, so software finishes the procedure between experiments before the decoders send. ``CMD_WIN_START`` carries the faces to the banks (``par`` = 1 closes the lower face, ``bnd`` = 1 the upper face), and the banks hold them for the window.

Sequencer steps
~~~~~~~~~~~~~~~

"Quiescent" means that every bank reports ``sts_idle``, both crossbars and the update arbiter are empty, the ingress reports ``rec_o_idle``, and no command is waiting in the sequencer, for 4 consecutive cycles.

1. Wait for ``CTRL.ENABLE``, a free bitmap half (``rec_o_half_free``) and the end of the previous window's peel. Send ``CTL_WIN_START`` to the ingress, which opens the window and raises the stream readies.
2. Load. At the window's first accepted beat on either side, sample ``CTRL`` and ``EXPERIMENT``, count the window, decide its faces and clear the window's counters, and in the next cycle send ``CMD_WIN_START`` with the faces to every bank, ahead of the window's first record. Forward every record operation from the ingress to the bank of its vertex ``va`` as the bank command of the same name (``REC_NEWROOT`` as ``CMD_NEWROOT``, ``REC_CHILD`` as ``CMD_CHILD``, and in the peel ``REC_VPEEL`` as ``CMD_VPEEL``), until ``REC_LOAD_END`` arrives, then wait until quiescent.
3. Rounds, starting with round count 0:

   a. ``CMD_QUERY`` to every bank, wait until quiescent. If the sum of ``sts_active`` is 0, growth ends.
   b. If the round count equals ``CTRL.MAX_ROUNDS``, growth ends with the round-limit error.
   c. ``CMD_GROW`` and increment the round count, so that the round count is the number of grow passes run. Wait until quiescent. If no bank reports ``sts_grew``, growth ends with the stuck error, because no active cluster can grow further.
   d. ``CMD_UNION``, wait until quiescent, and go to a.

4. Peel, in four steps:

   a. ``CTL_PREP`` to the ingress and wait until quiescent. ``CMD_PREP`` to every bank, wait until quiescent. ``CMD_LINKS``, wait until quiescent. ``CMD_LEAVES`` to every bank and ``CTL_PEEL`` to the ingress, wait until quiescent.
   b. ``CTL_RELEASE`` to the ingress. If it answers ``REC_RELEASED`` with ``par = 1``, wait until quiescent and repeat b.
   c. The ingress has answered ``par = 0``. Look at ``sts_face`` of banks 0 to 3 in that order. Send ``CMD_RELEASE`` to the first bank with ``sts_face`` = 1, wait until quiescent and go to b. When no bank has ``sts_face`` = 1, the release ends.
   d. ``CMD_CHECK`` to every bank and wait until quiescent.
5. Send ``CTL_DRAIN``, latch the window's counters into the status registers, and return to step 1.

Load
~~~~

The ingress handles each side's records in slot order, one root-map access per cycle per side, so a full beat takes four cycles.

- A record whose root is not seen marks it seen, writes the root map entry (mapped vertex = the record's vertex, charge, boundary) and sends ``REC_NEWROOT``.
- A record whose root is seen reads the entry and sends ``REC_CHILD`` with ``vb`` = the mapped vertex.

The root-seen bit is set in the cycle that the record is taken, and root map reads compare their address with the writes still in flight (write forwarding), so four records of one new root in one beat give one ``REC_NEWROOT`` and three ``REC_CHILD``.

In the bank, ``CMD_NEWROOT`` for vertex ``v`` sets ``v``'s member bit and root number for the side. It then adds the root's charge and boundary to ``v``'s cluster: if ``v`` is a root this happens in the same update (cluster parity XOR charge, cluster boundary OR boundary), and otherwise a merge-add of size 0 follows the parent pointers from ``v``. A vertex that is already in a cluster, for example one that the other side's record initialised, thereby keeps both roots' charges.

``CMD_CHILD`` for vertex ``v`` with mapped vertex ``u`` runs a full union of ``v`` and ``u``, and the command's read of ``v`` serves as the first hop of ``v``'s find. If the union links, ``v``'s member bit and root number are set. If ``v`` and ``u`` are already in one cluster, nothing is written, and the crossing edge of ``v`` is not a forest edge.

A singleton ``v`` is not simply made a child of ``u``, because that can close a cycle. Suppose ``CMD_NEWROOT`` for ``v`` still waits in ``v``'s bank while a ``CMD_CHILD`` from one side has linked a singleton ``x`` under ``v``. A ``CMD_CHILD`` of ``v`` toward ``x`` from the other side would then find ``v`` a singleton and set its parent to ``x``, giving ``x``, ``v``, ``x``, and the merge-add would circle for ever.

Grow rounds
~~~~~~~~~~~

A round has three passes. Each pass is a scan of the bank's live words in address order, one word per cycle when nothing stalls.

- Query pass. For every live vertex, the answer "its cluster is odd and touches no boundary" is latched in the active bit. A root answers from its own growth byte. A non-root runs a find and writes the answer to its growth byte.
- Grow pass. Every active vertex grows each of its existing in-plane edges by one step: E and N in its own growth byte, W and S by a ``REQ_GROW`` to the owner. It grows its face edge, if it has one, in the same way in its own state. An edge goes from empty to half and from half to full. When it becomes full, the owner sets its pending bit. ``sts_grew`` is set when any edge of the bank changed state in the pass, a face edge included. A vertex reached by growth makes its word live, with empty records. No ``REQ_GROW`` crosses a face, because round 63 + 1 does not wrap to round 0.
- Union pass. Every vertex with a pending bit clears it and runs a union of the edge's two ends. If the union links, the edge state becomes 3 (forest). A vertex whose face edge is pending clears the bit, sets the edge state to 3 and sends a merge-add of size 0, parity 0 and boundary 1 toward its root (``REQ_MERGE`` along the parent pointers, the same chain that ``CMD_NEWROOT`` uses for a boundary record).

Answers are latched and unions deferred, so cluster membership, parity, boundary state and the number of rounds do not depend on message timing. Only the order of unions inside a pass is free, and with it which full edges are forest edges.

A face node grows nothing, so a face edge fills in two rounds of an active cluster. Its face node belongs to no other cluster, so a full face edge needs no link and is always a forest edge, and a cluster with several full face edges has several face nodes. For example, a lone odd decoder root at (63, 5) with the upper face open makes the face edge half in round 1 and full in round 2. The union pass of round 2 sets the root's boundary bit, and the next query pass finds no active cluster, so the window takes 2 rounds. With the upper face closed the lower face lies 128 rounds away, so at the reset value of ``CTRL.MAX_ROUNDS`` the window ends with the round-limit error.

The growth phase ends when no vertex is active. It also ends when a grow pass changes no edge (stuck error), for example a single odd cluster without boundary that has grown over the whole seam with both faces closed, or when the round count reaches ``CTRL.MAX_ROUNDS`` (round-limit error). Rounds are not capped at four, and the budget counts all of them.

A lone odd cluster of one vertex in round r grows by one edge every two rounds, so with both faces open it reaches a face after 2 (min(r, 63 - r) + 1) rounds, which is at most 64 (r = 31 or 32). The reset value of ``CTRL.MAX_ROUNDS`` is 96, which leaves a margin of 32 rounds over those 64. With the nearer face closed the same cluster needs 2 (max(r, 63 - r) + 1) rounds, up to 128. The first and last windows of an experiment can therefore end at the reset round limit where a middle window would not, and software that needs them resolved raises ``MAX_ROUNDS`` before they open.

Peel
~~~~

- ``CTL_PREP``: the ingress clears the peel fields of every seen root's entry, keeping charge and boundary.
- ``CMD_PREP``: every live vertex's growth byte is converted to the peel layout (E and N from states equal to 3, W and S zero, charge 0). A round-0 vertex takes S from its lower face state equal to 3, and the face flops are set for the face edges in the forest. For each set member bit, ``UPD_VDEG`` goes to the ingress, which adds 1 to the root's degree and XORs the vertex into the member sum. The bank counts clusters here: a root with size above 1 or a member bit is a cluster, odd when its parity is 1 and its boundary bit 0, and a boundary cluster when its boundary bit is 1.
- ``CMD_LINKS``: every vertex with forest edge E sends ``REQ_SETWS`` to set W at its E neighbour, and with forest edge N sets S at its N neighbour. A round-63 vertex sends nothing for its forest edge N, which is its face edge.
- ``CMD_LEAVES`` and ``CTL_PEEL``: every vertex of degree 1 and every decoder root of degree 1 without boundary is a leaf and sends its charge over its only edge, as below.

A leaf removes its last edge from its own state, clears its charge and sends a peel message with the charge to the other end: ``REQ_PEEL`` to a seam vertex, ``UPD_VPEEL`` to a decoder root, and ``REC_VPEEL`` (which becomes ``CMD_VPEEL``) from a decoder root to its remaining member, whose number is the member sum. The receiver of a peel message removes the edge, XORs the charge into its own, and sends ``UPD_TOGGLE`` for the edge when the charge is 1. If its degree is now 1, it is a leaf in turn. A decoder root with boundary is never a leaf, so the charge of its cluster ends there.

A leaf whose only edge is a face edge sends its charge to the face node. It removes the edge, clears its charge and sends ``UPD_TOGGLE`` for the face edge's correction bit when the charge is 1, and no network message is sent. A face node is never a leaf, so no peel message crosses a face.

Both ends of a tree's last edge can be leaves at once, so their peel messages cross. The receiver of a peel message for an edge that it has already removed resolves the crossing: a decoder root, or else the end with the lower vertex number, sends ``UPD_TOGGLE`` when the incoming charge is 1, and the other end does nothing. Neither adds the charge.

Face nodes and decoder roots with boundary are the boundary nodes of the peel. A tree with two or more boundary nodes stops with all its leaves at boundary nodes, and the release then takes them one at a time (step 4 of "Sequencer steps"):

- ``CTL_RELEASE`` makes the ingress pick one boundary root of degree 1, in root order, left side first, and peel it as an ordinary leaf. It answers ``REC_RELEASED`` with ``par = 1``, or with ``par = 0`` when there is none.
- ``CMD_RELEASE`` makes a bank release exactly one face edge, the one of the lowest vertex number among its vertices whose face edge is still in the forest, so round-0 vertices come before round-63 ones. The face node acts as a leaf of charge 0. The vertex removes the face edge, XORs charge 0 into its own, and then, as for any peel message received, is a leaf in turn if its degree is now 1. No ``UPD_TOGGLE`` is sent for the released edge. The bank can do this by injecting a ``REQ_PEEL`` of charge 0 to the vertex with direction S (lower face) or N (upper face).

A face edge is released only once the ingress has no boundary root left to release, and each release runs until quiescent before the next. Releasing one boundary node at a time keeps at least one in each tree.

For example, take lone odd left decoder roots at (63, 10) and (63, 12) with the upper face open. Rounds 1 and 2 fill every edge of the two vertices, which joins them through (63, 11), takes in their other neighbours and fills the face edges of (63, 10) and (63, 12). The face edge of (63, 11) stays empty, because the joined cluster is no longer active. The other neighbours peel away as leaves of charge 0, and the two decoder roots peel as leaves, which sets both L bits and leaves charge 1 on (63, 10) and on (63, 12). Every vertex left then has degree 2 and no boundary root is left, so ``CTL_RELEASE`` answers ``par = 0``. Bank 0 (column 12) is the first with ``sts_face`` = 1 and releases the face edge of (63, 12). Its charge peels through (63, 11) to (63, 10), whose charge becomes 0 and whose only edge left is its face edge, where the peel ends. The corrections are the E bits of (63, 10) and (63, 11) and the two L bits, and the residual is 0. Without the bank's release the window would end with residual 2.

``CMD_CHECK`` counts the vertices whose charge is still 1. The count is 0 for every window that ended without error.

Union-find protocol
-------------------

The banks talk over two 4x4 networks, each with 64-bit messages (``msg_t``). The request network carries operations to the bank of the target vertex ``va``. The response network carries answers to the origin bank and context (``org``, ``ctx``). Every bank accepts one response per cycle without condition, because each response belongs to a context slot that is reserved for it.

.. list-table:: Request operations
   :header-rows: 1

   * - Op
     - At the bank of ``va``
     - Answer or forward
   * - ``REQ_FIND``
     - reads ``va``. ``vb`` is the vertex to halve when ``flag`` is 1
     - root: ``RSP_FOUND`` with ``va``, size, parity, boundary. Otherwise forward ``REQ_FIND`` to the parent, and when ``flag`` is 1 also send ``REQ_HALVE`` (``vb``'s parent := ``va``'s parent)
   * - ``REQ_HALVE``
     - sets ``va``'s parent to ``vb`` if ``va`` is not a root
     - none. Dropped when the request output is full
   * - ``REQ_LINK``
     - compare-and-set: if ``va`` is a root of size ``num``, its parent becomes ``vb``
     - ``RSP_LINK_OK`` with the root's size, parity and boundary at that moment, or ``RSP_LINK_FAIL``
   * - ``REQ_MERGE``
     - if ``va`` is a root: size += ``num`` (saturating), parity ^= ``par``, boundary \|= ``bnd``
     - root: ``RSP_MERGE_OK``. Otherwise forward to the parent
   * - ``REQ_GROW``
     - grows ``va``'s E edge (``flag`` 0) or N edge (``flag`` 1) by one step
     - none
   * - ``REQ_SETWS``
     - sets forest edge W (``flag`` 0) or S (``flag`` 1) of ``va``
     - none
   * - ``REQ_PEEL``
     - removes edge ``num[2:0]`` (a direction as seen from ``va``) and takes charge ``par`` from ``vb``
     - forward as a leaf, or ``RSP_PEEL_END``
   * - ``REQ_SETBITS``
     - sets the active bit, an E or N forest state, or a member bit and root number (``num[1:0]``)
     - none

A find hops with path halving. The message ``{x, node, halve}`` reads ``node``. On the first hop ``node`` is the start vertex and ``halve`` is 0. At each later hop the reader forwards to its parent, and every second hop halves: ``x``'s parent becomes the parent of the node just read, and the next hop starts from that grandparent. The halving write is best effort, because any ancestor is a valid parent.

Union is by size. A union context finds both ends' roots one after the other. Equal roots end the union without a link. Otherwise the smaller root is linked to the larger by ``REQ_LINK``, the root with the lower vertex number being linked when the sizes are equal. ``RSP_LINK_FAIL`` restarts both finds. ``RSP_LINK_OK`` is followed by a merge-add of the linked root's size, parity and boundary, as the link returned them, to the larger root, which follows parent pointers if that root was linked meanwhile. The context is freed when ``RSP_MERGE_OK`` arrives, and then writes the forest state or member bit with ``REQ_SETBITS``.

Every chain (find, merge, peel) belongs to one context of its origin bank and has exactly one message in flight. A bank that processes a message and cannot put the forward on its request output returns the forward whole to the origin (``RSP_RET_FIND``, ``RSP_RET_MERGE``, ``RSP_RET_PEEL``), and the origin sends it again. The request network therefore never waits on itself, and the response network always drains. ``REQ_GROW``, ``REQ_SETWS`` and ``REQ_SETBITS`` produce nothing on the networks, so their scans may simply stall. Updates to the ingress never wait on the networks, and the ingress never stalls its update input on its record output, so no cycle of waits exists.

Write forwarding
~~~~~~~~~~~~~~~~

Each bank keeps a pending-write buffer that merges writes to one word. Every read compares its word address with the buffer and with every update between its own read and its entry into the buffer, and takes the newest value. An operation that reads a word whose update by an earlier operation is still being computed waits until that value can be forwarded. Two merge-adds or two compare-and-sets on one root in consecutive cycles therefore see each other's results. The ingress does the same for each root map and for the bitmap.

Issue select counts the buffer entries that the operations in flight will need and issues a read-modify-write only while one is left for it. In every cycle that issues no read, the oldest entry is written to the SRAM. Without the reservation, four consecutive updates of three words fill the buffer with no free cycle to empty it. A pass that rewrites every word it reads therefore runs at one word every two cycles. An operation that leaves its word unchanged puts nothing in the buffer, so a pass that changes no word runs at one word a cycle.

Find hop pipeline
-----------------

A find hop takes 6 cycles without contention, from the parent read in one bank to the SRAM read in the next pointer's bank:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - 1
     - source bank
     - SRAM read of the record, root test and forwarding from the write buffer, result registered
   * - 2
     - source bank
     - message formed, bank output port register
   * - 3
     - crossbar
     - round-robin arbitration and select for each output, crossbar register
   * - 4
     - target bank
     - input port register
   * - 5
     - target bank
     - issue select, SRAM address and enable registered at the macro pins
   * - 6
     - target bank
     - SRAM read of the next pointer

The word compares against the write buffer run in cycle 5 and are registered, so that cycle 1 only selects between the SRAM data and the buffered word.

Both end cycles are counted, so the SRAM reads of two consecutive find steps of a chain are five clock edges apart. A forward to a vertex of the same bank also passes the crossbar and takes the same 6 cycles. ``make find-hop`` measures the fastest hop of every ordered pair of banks in RTL simulation.

Flow control on every partition port is by credits. The receiver returns one credit per entry that leaves its input buffer, and the sender starts with as many credits as the receiver's buffer has entries (``NET_DEPTH``, ``CMD_DEPTH``, ``UPD_DEPTH``, ``REC_DEPTH``, all 4). No ready signal crosses the spine.

The update arbiter regains a credit five cycles after the grant that spent it if the ingress takes the update from its queue at once, so while updates wait the update path carries four updates in every five cycles. Updates for different roots leave a side's queue in the ingress at one every two cycles, because each is a read-modify-write of that side's single-port root map.

Clocks and resets
-----------------

``clk`` drives everything but the AXI4-Lite slave and the configuration registers, which run on ``cfg_clk``. ``cfg_clk`` is ``clk`` divided by two outside the unit, with its rising edges on every other ``clk`` rising edge, and the two are timed as one synchronous family. The core cannot tell which ``clk`` edge coincides with a ``cfg_clk`` edge, so every signal between the domains is a level. The status counters live in the core and are read as levels. Commands from the registers are toggles that the core detects by edge.

Both resets are synchronous and active low, and reach the logic through two registers of their own domain. The port handshakes take the reset pins themselves, so that no port accepts a transfer while the logic behind it is in reset. The stream readies are gated with the ``rst_n`` pin, and the correction skid buffer and the AXI4-Lite response valids are reset from their pins. A register behind a clock gate gets its reset through the gate's enable.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - clears the banks, ingress, crossbars, sequencer, correction skid buffer, status counters and window count. Open windows are lost, the correction stream stops without ``cor_last``, and no stream accepts a beat until the sequencer opens a window after the reset. ``lft_ready`` and ``rgt_ready`` are 0 at every ``clk`` edge that samples ``rst_n`` low, and ``cor_valid`` is 0 from the second such edge on. The configuration registers keep their values.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - returns the configuration registers to their reset values and clears the AXI4-Lite slave, whose channels accept nothing while it lasts. ``BVALID`` and ``RVALID`` are 0 from the second ``cfg_clk`` edge that samples ``cfg_rst_n`` low. The core carries on with the window in progress and keeps the window count, and the windows opened later see ``CLOSE_FIRST`` and ``LENGTH`` at 0.

While either reset is asserted, the core's copy of each command toggle follows the toggle and no command is taken, so a reset of either domain alone never issues a command. The configuration reset reaches the core as a registered level that changes on the same ``cfg_clk`` edge as the toggles.

Status counters
---------------

The sequencer latches these figures of each window when it sends ``CTL_DRAIN``. Apart from the cycle count, and the residual after an error, they do not depend on message timing, so a model computes them exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - records
     - records accepted on both sides, crossing growth 2
   * - ignored
     - records with crossing growth below 2
   * - rounds
     - grow passes run, including a grow pass that ends growth as stuck
   * - clusters
     - clusters at the end of growth
   * - odd
     - clusters left odd and without boundary (0 unless an error ended growth)
   * - boundary
     - clusters with a boundary, counting a cluster that reached a face
   * - links
     - vertices that stopped being roots in the window, that is live vertices minus roots. A singleton made a child by ``CMD_CHILD`` counts as a link
   * - residual
     - vertices with charge left after the peel. It is 0 for a window that ended growth without error. After the stuck or round-limit error it depends on the order of peel messages and is not compared
   * - cycles
     - cycles from the window's first accepted beat, with or without a valid record, to its ``CTL_DRAIN``

Floorplan
---------

The top is a rectangle of three columns. The left decoder enters on the west edge, the right decoder on the east edge, and the corrections, AXI4-Lite, scan, clocks and resets leave on the south edge.

.. code-block:: text

                          north
    +--------------+ +------------+ +--------------+
    |  u_bank0     | |   spine    | |  u_bank1     |
    |  R0          | | sequencer, | |  MY          |
    |  SRAMs west  | | registers, | |  SRAMs east  |
    |        ports>| | crossbars  | |<ports        |
    +--------------+ +------------+ +--------------+
    |        ports>| |            | |<ports        |
 lft|  u_bank2     | | u_ingress  | |  u_bank3     |rgt
  ->|  MX          | | root maps  | |  R180        |<-
    |  SRAMs west  | | at W and E,| |  SRAMs east  |
    |              | | bitmap S   | |              |
    +--------------+ +------------+ +--------------+
                  south: cor_, s_axil_, scan_

- ``wsu_bank`` is hardened once and placed in four orientations, so that every copy's ports face the middle column. Its ports sit on its inner edge within 15 um of the die's horizontal centre line, and the crossbar stands at the lower end of the spine, so no wire from a bank port to the crossbar is longer than 120 um.
- In a bank the two record SRAMs are stacked on the outer edge, and the growth SRAM stands on the far edge at least 10 um inside the record column, so that the upper record SRAM's pins stay reachable. SRAM signal pins are all on the macro's left edge on M4, so macros stand upright (R0 or MY), every pin edge faces the logic that reads it, and each has a keep-out with room for about five hold buffers on each input.
- In the ingress the root maps stand at its west and east edges beside their streams, and the bitmap at its south edge beside the correction port.
- The ingress is wider than it is tall (97.632 by 103.68 um), so that its north edge, and with it the spine's lower end, lies at the die's centre line. With a taller ingress (82.08 by 123.12 um) the spine began 20 um above the centre line, and the lower banks' buses had to climb the channels beside the ingress to reach the crossbar, where detailed routing could not finish.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Outline (um)
     - Placed at
   * - ``wsu_top``
     - 303.264 x 220.32
     -
   * - ``wsu_bank``
     - 88.128 x 101.52
     - x 5.184 and 209.952, y 6.504 (``u_bank2``, ``u_bank3``) and 116.64
   * - ``wsu_ingress``
     - 97.632 x 103.68
     - x 102.816, y 6.48

- Both partitions start at 56% utilization counting macros. Channels between partitions are under 10 um (9.504 um between the columns, 8.616 um between the bank rows, where ``place_macro`` puts the mirrored lower banks 24 nm above the 6.48 um strip) and carry the crossbar wires on M3 to M7. A 5 um strip along the west, east and south edges holds the port buffers.
- The decoder streams cross ``u_bank2`` and ``u_bank3`` on M6 to the ingress's west and east edges. The AXI4-Lite wires cross the ingress on M7 to the spine.

Layers and power
----------------

Partitions route on M2 to M5 and the top on M2 to M7. M8 and M9 carry power only. A partition's grid has M1 and M2 rails and M5 straps over the rows and the SRAMs (whose supply pins are on M4), and the M5 straps are its supply pins. The top has M6 and M7 straps, an M8 and M9 mesh, and M5 to M6 connections onto each partition.

.. list-table:: Supply straps
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M5
     - partitions, and the top's own rows
     - 0.312
     - 5.4
   * - M6
     - top
     - 0.544
     - 5.4
   * - M7
     - top
     - 0.544
     - 5.4
   * - M8
     - top
     - 1.6
     - 5.4
   * - M9
     - top
     - 1.6
     - 21.6

The sizes come from the top's drop. Each partition draws about 32 mA, and the analysis feeds it in along the partition's centre line, so the current runs along the M5 straps to the nearest M6 strap and then up through M7 to M8. With 0.12 um M5 straps, M6 and M7 at a 10.8 um pitch and M8 at 21.6 um, the banks' pins dropped 36 mV against the top's share of 15.4 mV (2.2% of 0.7 V). A floorplan-stage estimate of the present grid with the partitions' power alone gives 10.5 mV. The straps take about a quarter of the M6 and M7 tracks, where the top's signals use 9% and 1%.

The static IR-drop limit of under 3% per rail is shared between the levels, because their drops add: 0.7% inside a partition and 2.2% at the top, with 0.1% in reserve. SRAM power for the analysis is 4 mW per 256x64, 3 mW per 256x32 and 6 mW per 256x128.

The top is fed from bumps on M9. VDD and VSS bumps are 16 um pads in rows 43.2 um apart, each on every other M9 strap of its rail, so that along a row the bumps alternate between the rails. A partition is fed through its M5 straps from the top's grid.

SLVT cells are at most 32% of the cells at every level, and LVT is unrestricted. We close the base with SLVT under about 20% so that the 833 MHz ECO has room for its swaps and buffers within 3% of the cells.

Scan and clock gating
---------------------

Every flop is a scan flop. There are 19 chains: 3 per bank, 3 in the ingress, 3 on the top's ``clk`` registers and 1 on its ``cfg_clk`` registers, so no chain crosses clocks. The flops of a partition or of the top's ``clk`` domain are shared out evenly over its chains, and the longest chain should be about 1,300 flops, since it sets the shift time of every pattern. The scan enable also enables every clock gate (its test enable), so shift reaches every flop. Clock gates are the kit's integrated clock gate behind ``wsu_clock_gate``. In shift mode both clock ports carry the 100 MHz shift clock.

Clock trees
-----------

Each partition builds its own ``clk`` tree of BUFx12 buffers, estimated and routed on M4 and above. The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers that read them, so their clock pins are taken off the net for the tree and then joined to the nearest ungated leaf buffer. The SDC is read again once the tree exists, so that the port budgets count from the mean clock arrival at the registers, and timing is repaired against it.

The top's ``clk`` tree drives its own registers and the partitions' clock pins, balanced against the insertion delay that the partitions' timing views give. Its ``cfg_clk`` tree is much smaller and comes out early, and paths between the two clocks are timed as synchronous. Buffers are therefore added at the ``cfg_clk`` root after the tree is built, until its mean arrival at the slow corner is within 15 ps of that of ``clk``.

The tree builder still clocked each partition's registers 50 to 70 ps ahead of the top's own registers at the slow corner, counting the partition's registers at its clock pin's arrival plus the mean of the minimum and maximum insertion delay of its slow view. Every partition port budget counts from the partition's own mean arrival and every top budget from the top's, so that gap came off the paths between the levels. Delay buffers (BUFx4) therefore go in front of each partition's clock pin after the tree is built, until its registers are within 10 ps of the top's mean at the slow corner. Two or three buffers a partition do it, and the fast corner then lands within 17 ps.

The tree builder also balances the 53 branches behind the top's clock gates coarsely, so after the partitions' pins each gate's branch is measured the same way. A branch whose registers' mean arrival at the slow corner is more than 15 ps ahead of the top's mean gets BUFx4 delay buffers at the gate's output until it is within 15 ps. A late branch is left as it is.

Hold is repaired to 5 ps above zero at both corners. The SRAM inputs need about 50 ps of hold, which the kit's HB delay cells give in one or two cells, so these are allowed in hold repair although the platform bars every other cell of their size class.

Partition timing views
----------------------

The top reads each partition from Liberty views written by ``write_timing_model``, one corner a session, from an SDC without the input driving cell. These views carry no OCV derate. In release 1.1 the ingress's slow view came out byte-identical with and without the 5% derates, while the ``cor_ready`` path inside it moved by 37.7 ps. A path that starts or ends at a partition therefore reads better at the top than in flat timing by up to 5% of the partition's own clock latency and path. On ``cor_ready`` into the ingress of release 1.1 that was 23.7 ps at 1.2 ns, where the top's sign-off read +23.5 ps and flat timing -0.2 ps. Flat timing of all levels with their own netlists and parasitics is the check for those paths, and it is run on both revisions. The 833 MHz round at the top holds every path that starts or ends at a partition to 30 ps more setup margin and 10 ps more hold margin than its own paths.

Revisions
---------

Release 1.0 closed timing at 800 MHz on the RTL of commit ``a4c8872``, where the RTL was frozen for the base, and its runs called for no further RTL change. Its seam throughput stayed below the requirement. Release 1.1 kept the RTL, the flow, the constraints and the layouts of release 1.0 and changed how the throughput requirement is measured: the design-density workload comes from the noise model of "Design-density workload", and release 1.0's workload stays as the stress run. On the new workload 703 of the 1,000 windows of each set meet 2,500 cycles in release 1.1, and the worst window takes 166,389 cycles (run record ``throughput.rst``). The tags ``v1.0`` and ``v1.1`` mark the two releases and stay as they are, buildable as tagged.

Revision B (release 2.0) lifts the RTL freeze of release 1.x. The reason is the failing own check ``make throughput``, in which windows with a lone cut detector in round 0 or 63 end at the round limit because no edge crosses the cut plane's time faces, together with the design review's rows W1 and B1 to B6 ("Design-density workload" and "Review of revision B"). Every RTL commit of the revision names this reason. Release 2.0 adds the face edges and their release ("Face edges", "Peel"), the window numbers that close the faces of an experiment ("Windows of an experiment"), and a reset ``CTRL.MAX_ROUNDS`` of 96 ("Grow rounds"). It keeps the half-edge growth scheme, the memories and the outlines of release 1.x. The figures of release 2.0 are in its run records, and the figures in this section are release 1.1's.

Release 2.0 also takes up four items that release 1.1 left for the next revision:

- **Correction handshake.** In release 1.1 the worst setup path of both revisions entered at ``cor_ready`` and ended at ``u_ingress/u_bitmap.u_drain.cor_data[24]``, with +25.5 ps at 1.25 ns and +11.0 ps at 1.2 ns in flat timing, because ``cor_ready`` selected the next state of 135 drain registers inside the ingress. Release 2.0 registers ``cor_ready`` in the top's skid buffer ("Corrections"), at one cycle of latency.
- **Scan chains.** In release 1.1 the top's own ``clk`` registers formed one chain of 3,675 flops, against 1,203 in a bank chain and 1,955 in an ingress chain, so that chain set the shift time of every pattern. Release 2.0 spreads the top's ``clk`` registers and the ingress's flops over three chains each, 19 chains in all ("Scan and clock gating").
- **Unused partition ports.** In release 1.1 the top left each bank's ``sts_stalled`` and constant output bits unconnected and tied constant input bits to 0, with 76 cells behind them over the unit (run record ``top_unused_ports.rst``). Release 2.0 removes ``sts_stalled`` and the constant bits, so that the command, record, update and control words are 39, 38, 26 and 3 bits wide.
- **Hold margin.** In release 1.1 about 2,339 of the top's 3,211 hold buffers lay on paths whose hold slack at FF and SS, in both modes, exceeded their delay (run record ``top_cells.rst``). The flow's hold repair had added them with a 10 ps margin on estimated parasitics before detailed routing. The top of release 2.0 repairs hold again after detailed routing and removes the buffers that the routed parasitics no longer need.

The 833 MHz revision is a timing ECO on the routed databases of the base. Its constraints are the base's with the periods of ``clk`` and ``cfg_clk`` at 1.2 ns and 2.4 ns (``eco/833/constraints.patch``, applied to a copy), and every port budget keeps its share of the period. Each level's round swaps the threshold-voltage flavor of cells only (LVT, RVT and SLVT share one layout), so RTL, floorplan, pins, macros, grid, clock tree and every wire stay as the base has them. Registers, clock gates and cells that drive a clock net keep their flavor, and at most 3% of a level's cells may change. The top's round reads the partitions' views from their own rounds. Each round is judged by the level's sign-off configuration with the variant ``eco833``, which holds the result to the base by its frozen table and proves it equivalent to the base's RTL.

Next revision
~~~~~~~~~~~~~

The items below stay for release 2.1 or later, because each changes the architecture, the partition ports or the bank's outline.

- **Growth scheme.** Three growth schemes were measured on the reference model for release 1.x, and all miss 2,500 cycles. A floor shows that no schedule of half-edge rounds on single-port SRAMs of four vertices a word can meet it (reference model document, "Growth scheme for the next revision"). A different growth step or memory organisation is a new revision of the architecture with a review of its own. The review of revision B already binds release 2.1 (rows B5 and B6): it keeps the outlines of release 2.0, sets ``FIND_CONTEXTS`` within 4 to 12, and keeps a converted-word map in its merged peel preparation.
- **Load lanes.** The load took about 930 cycles in the RTL of release 1.1 against its budget of 450, because every repeated root runs a full union. On the reference model, two record lanes (one a side, from the ingress through the sequencer to the banks) bring the worst window from 575 to 446 cycles.
- **Bank ports.** The bank's crossbar ports reach 20.7 um from the centre line in release 1.1 and 20.62 um in release 2.0 (16.27 um in the lower banks), against 15 um in the plan. The crossbar stages meet timing with them, so the pin rows stay as they are until the bank's outline changes.
