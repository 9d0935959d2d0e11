Seixal-WSU reference model
==========================

The reference model (``model/wsu_model.py``) computes what the unit does with one window and estimates how many cycles each phase takes in the microarchitecture that the specification describes. We use it to fix the status figures that the bench compares exactly, to check corrections by property, and to measure the phase budgets before the RTL exists. It needs Python 3 and nothing else. ``model/test_wsu_model.py`` holds its own consistency tests.

What the model computes
-----------------------

For each window the model runs the phases of the specification's section "Processing of a window" in order.

- Load. Records with crossing growth below 2 are counted as ignored. The first record of a root gives ``REC_NEWROOT`` and the others ``REC_CHILD`` with the mapped vertex. The bank rules follow the specification's section "Load": a singleton becomes a child with a merge-add of size 1, any other vertex gets a full union, and a new root on a vertex that is already a child adds its charge and boundary by a merge-add of size 0. The two sides alternate, one record operation at a time.
- Rounds. The query pass latches the active bit from the state at the start of the round. The grow pass grows E and N of every active vertex and, through the neighbours, W and S, so an edge between two active vertices goes from empty to full in one pass. The union pass unions the ends of every edge that became full, by size with ties linked at the lower vertex number, and marks the edge forest when it links. Finds use path halving as in the specification's section "Union-find protocol". Growth ends resolved, stuck or at ``CTRL.MAX_ROUNDS`` (96 by default).
- Time faces. A window has a lower face below round 0 and an upper face above round 63, both open unless ``Window(lower_face=False)`` or ``upper_face=False`` closes one (``--lower-face closed``, ``--upper-face closed``). An open face gives each vertex of its round a face edge to a boundary node of its own. The active vertex grows it like its own E and N edges, half an edge a round, so the edge is full after two rounds of an active cluster. The union pass then marks it forest and sends a merge-add of size 0, parity 0 and boundary 1 from the vertex toward its root, so every full face edge is a forest edge and its cluster stops growing. The upper face edge of (63, c) is kept in that vertex's N state. The lower face edges are kept apart, as the banks keep them in flops.
- Figures. records, ignored, rounds (grow passes run), clusters, odd and boundary (counted as ``CMD_PREP`` counts them), links (live vertices minus roots), residual and cycles.
- Peel. The preparation, links, leaf peeling with crossing messages, boundary release and the residual check run as events in cycle order, so the bitmap comes out of the same protocol that the RTL runs. ``Window.beats()`` gives the 128 beats.
- Face edges in the peel. The upper face edge of (63, c) is forest edge N and the lower face edge of (0, c) forest edge S, and both count in the degree. ``CMD_LINKS`` sends nothing across a face. A leaf whose last edge is a face edge gives its charge to the face node without a network message and toggles the edge's correction bit when the charge is 1. The face node is never a leaf.
- Release. Boundary roots of degree 1 are released by the ingress one at a time, as before. When the ingress has none left, the first bank in the order 0 to 3 that still holds a face edge in the forest releases the face edge of its lowest-numbered vertex (``CMD_RELEASE``). The face node acts as a leaf of charge 0, so no bit is toggled for the edge itself, and the vertex peels on if its degree is now 1. The ingress is asked again after each face release, and the release ends when neither has anything left. ``Window.face_releases`` lists the vertices released in this way.
- Checker. ``check_corrections()`` tests the correction property on the model's bitmap or on any 128 beats. A crossing bit is accepted on any vertex that has an accepted record of that side, because member bits depend on the order in which the two sides' records reach the banks. A face bit is accepted only on a full face edge of a cluster vertex and counts in that vertex's syndrome alone, because the face node takes any charge.

.. list-table:: Correction bits of the face edges
   :header-rows: 1

   * - Edge
     - Bit
   * - upper face edge of (63, c)
     - N of (63, c), edge code 1 of v = 4032 + c
   * - lower face edge of (0, c)
     - E of (c, 63), edge code 0 of v = 64c + 63, since column 63 has no E edge

A ``union_seed`` shuffles the union order inside each union pass. Membership, figures and full edges stay the same, and only the forest and the exact bits change.

Stress workload
~~~~~~~~~~~~~~~

``generate_window(seed, index)`` draws each side independently, as the specification's stress workload does (without the bench's 30-round ceiling). Along each row, runs of 1 to 6 neighbouring columns share a decoder root, and the run start probability is set so that each vertex is touched with probability 5%. Each root is odd with probability 1/2 and touches a boundary with probability 1/10, and all records have crossing growth 2. Over 1,000 windows of seed 1 a window has 397.8 records on average and 553 at most, with 116.8 decoder roots and 11.6 boundary roots on average.

Timing assumptions
------------------

The timing is cycle-approximate. Each pass is scheduled on its own, from the sequencer's command to quiescence, and its operations reserve the resources below in scan order.

- A bank has one SRAM access a cycle for its three macros together. A scan reads one live word a cycle in address order and stalls for a context, for its request output or behind other accesses.
- A read-modify-write takes a read and, unless the word is in the 4-entry pending-write buffer, a write two cycles later. A hit in the buffer merges the write.
- ``FIND_CONTEXTS`` contexts per bank (8 unless stated). A context is held from the start of its chain to its last response.
- A message takes 6 cycles from the read that sends it to the read that it causes in the target bank, including the target's contention. The specification's pipeline puts the next read in the hop's sixth cycle, 5 cycles after the first read, so this counts one cycle of margin per hop. Responses also take 6 cycles. Compare-and-set and merge-add are one hop and one response each, and a merge-add follows parent pointers one hop at a time.
- Path lengths come from the model's own forest with path halving, taken in scan order. Halving writes are never dropped. Compare-and-set failures are not modelled, because the model's unions run one after the other.
- Each bank sends one request a cycle. Crossbar arbitration is not modelled apart from that.
- The ingress takes one record a cycle a side. One record operation a cycle reaches the sequencer and the banks, with 4 credits at each buffer. The bank takes one command a cycle.
- One update a cycle reaches the ingress through the arbiter. A root-map update costs a read and a write unless it hits the entry of the previous update on that side. A bitmap toggle costs a write to an unwritten word and a read and a write otherwise.
- The ingress preparation takes a read and a write per seen root on the longer side. A release reads the seen roots in order, both sides in parallel with the left preferred.
- Every pass costs 2 cycles of command issue and 5 cycles of quiescence detection.
- A face edge costs no SRAM access of its own in the grow pass, since the upper one sits in the vertex's word and the lower one in flops. A boundary merge-add follows the parent pointers like any merge-add. A leaf that gives its charge to a face node sends no message. A face release takes the command, one cycle to pick the vertex, a read-modify-write of its word, the peel that follows and quiescence, and the ingress is searched again after it.
- The drain takes 128 beats and 2 cycles of bitmap read latency, with ``cor_ready`` high.

Measured phase budgets
----------------------

Run: ``python3 model/wsu_model.py --windows 1000 --seed 1 --check`` at commit 0315702, both faces open and ``MAX_ROUNDS`` 96. All 1,000 windows ended resolved and all passed the correction property. The forest and cluster figures of the stress workload in this note come from the same run.

.. list-table::
   :header-rows: 1

   * - Phase
     - Budget
     - Mean
     - Worst
     - Windows over budget
   * - load
     - 450
     - 423
     - 575
     - 248
   * - grow
     - 1,250
     - 40,929
     - 102,376
     - 1,000
   * - peel
     - 400
     - 4,525
     - 8,045
     - 1,000
   * - drain
     - 128
     - 130
     - 130
     - 1,000
   * - window
     - 2,500
     - 46,008
     - 109,984
     - 1,000

The model prints ``FIGURE window_cycles 109984``.

.. list-table:: Grow phase by round, same run
   :header-rows: 1

   * - Round
     - Mean
     - Worst
   * - 1
     - 891
     - 1,182
   * - 2
     - 1,514
     - 2,021
   * - 3
     - 1,628
     - 2,253
   * - 4
     - 2,280
     - 3,099
   * - 10
     - 2,830
     - 4,650
   * - 20
     - 3,022
     - 5,829
   * - closing query pass
     - 2,075
     - 4,203

.. list-table:: Peel steps, same run
   :header-rows: 1

   * - Step
     - Mean
     - Worst
   * - ingress preparation
     - 132
     - 173
   * - bank preparation
     - 495
     - 587
   * - links
     - 941
     - 1,337
   * - leaves
     - 1,315
     - 2,176
   * - release
     - 1,420
     - 4,509
   * - check
     - 223
     - 255

Round counts
~~~~~~~~~~~~

The round count does not depend on timing, so these figures are exact for the workload. The worst of the 1,000 windows needs 38 rounds. The mean is 16.4 and the median 16. No window ended stuck or at the round limit.

.. list-table:: Rounds per window, same run
   :header-rows: 1

   * - Rounds
     - Windows
   * - 8 to 12
     - 164
   * - 13 to 16
     - 458
   * - 17 to 20
     - 268
   * - 21 to 24
     - 79
   * - 25 to 30
     - 26
   * - 31 to 38
     - 5

961 windows need an even number of rounds. The last odd cluster of a window usually has no odd partner left and grows alone until it meets a boundary cluster or a time face, half an edge a round, so each edge of distance costs two rounds. With a face open no window ends stuck, because a lone odd cluster reaches a face within 64 rounds (exactly 64 from round 31 or 32), which ``MAX_ROUNDS`` 96 covers with a margin of 32. With both faces closed a lone odd cluster needs about 129 grow passes to cover the seam, so it ends at the round limit, or stuck when the limit is above 128.

Sensitivity
~~~~~~~~~~~

Same workload and seed, one option changed from the run above (commit 0315702).

.. list-table::
   :header-rows: 1

   * - Option
     - Load worst
     - Grow mean
     - Grow worst
     - Peel worst
   * - ``--contexts 4``
     - 575
     - 45,286
     - 115,710
     - 8,215
   * - ``--contexts 12``
     - 575
     - 40,342
     - 100,016
     - 8,030
   * - ``--record-lanes 2``
     - 446
     - 40,929
     - 102,376
     - 8,045

Verdicts
--------

- Load misses by 125 cycles in the worst window, and 248 of 1,000 windows are over. All record operations of both sides pass one at a time from the ingress through the sequencer to the banks, so the load takes about one cycle per record plus the tail of the last unions. Two record lanes, one per side, from the ingress through the sequencer to the banks bring the worst window to 446 cycles (``--record-lanes 2``).
- Grow misses by a factor of about 80 in the worst window. The budget was set for about four rounds, and the workload needs 8 to 38. A round costs 900 to 3,300 cycles on average, because each of its three passes scans every live word (the fullest bank has 217 of its 256 words live on average at the end) and the query pass runs a find for every non-root. All finds of one cluster read its root, so the root's bank serialises them, and the largest cluster of a window has 674 vertices on average. If every pass only read its live words, one a cycle with nothing else, the grow phase would still take 9,625 cycles in the mean window and 25,091 in the worst (the model prints this as the grow scan floor), and the command and quiescence overhead of three passes alone is 798 cycles in a window of 38 rounds. No change of contexts, hop latency or port count meets 1,250 cycles. The round count itself has to come down, or a round has to cost about 33 cycles in the worst window, which three quiescent passes cannot do.
- Peel misses by 7,645 cycles in the worst window. Its work grows with the forest, which has 1,662 in-plane and face edges and 393 member edges on average. The links pass sends one ``REQ_SETWS`` per in-plane forest edge, the bank preparation sends one ``UPD_VDEG`` per member edge, and the leaf peeling sends a ``UPD_VPEEL`` for most member edges and every toggle, all through the one update input of the ingress. The release step has grown most: a window holds 15.0 full face edges on average (37 at most), and 11.0 of them (30 at most) are released by ``CMD_RELEASE``, each followed by another search of the ingress's seen roots and two quiescence waits, so the release takes 1,420 cycles on average against 338 with the faces closed in release 1.1. A flop map of boundary roots of degree 1 per side would let the sequencer skip the ingress search when it is empty. Deriving W and S from the neighbours' words in the leaf scan and four update inputs with the degrees and member sums held in flops would each remove another cost. They do not bring the peel near 400 cycles while the forests stay this large.
- Drain misses by 2 cycles. The 128 beats take 128 cycles, and the first beat leaves 2 cycles after ``CTL_DRAIN`` because of the bitmap read and the output register. Reading the first word during the residual check, when the bitmap is already final, hides them.

The face counts come from a count of ``Window.face_releases`` and the full face edges over the same 1,000 windows (untimed runs of the model at commit 0315702).

Growth scheme for the next revision
-----------------------------------

The verdicts above need a change of the growth scheme (review table, M1). The model has options for a frontier scheme, and ``model/window_floor.py`` bounds what any schedule of the present rounds can reach. Neither is in the RTL. Both grow the face edges as the specification does, and a face edge that fills in a frontier round sends its boundary merge-add to the grower's root hint in the same scan.

- ``--growth frontier``. A round is one pass over the words of vertices that still grow (a 256-bit awake-word map per bank). Each cluster's active state at round start is a bit at its root, which the sequencer rewrites between rounds for every root that changed. Vertices of inactive clusters wait in a per-bank sleeper table keyed by their root and wake when a broadcast names the root active. A vertex learns its answer from its own byte, from the last broadcast, from an 8-entry answer cache or by one ``REQ_PEEK`` to its parent. A fresh single-vertex root is linked in the read-modify-write that grows the edge, and every other join goes through the specification's union. Growth ends when the sequencer's count of active clusters reaches 0, so no closing query pass runs.
- ``--step full`` grows an edge from empty to full in one round, where the specification grows half an edge.
- ``--peel merged`` runs the bank preparation and the links in one scan, ``--update-inputs 4`` gives the ingress one update input per bank, and ``--record-lanes 2`` gives each side its own record lane.
- ``--compare`` counts the windows whose clusters differ from half-edge growth.

.. list-table:: 1,000 windows of seed 1, both faces open (cycles, commit 0315702)
   :header-rows: 1

   * - Run
     - Load worst
     - Grow mean / worst
     - Peel worst
     - Window mean / worst
   * - specification (the run above)
     - 575
     - 40,929 / 102,376
     - 8,045
     - 46,008 / 109,984
   * - ``--growth frontier``
     - 575
     - 7,594 / 12,883
     - 8,062
     - 12,658 / 19,516
   * - ``--growth frontier --step full --peel merged --update-inputs 4 --record-lanes 2``
     - 446
     - 5,173 / 8,221
     - 7,641
     - 9,707 / 15,699

The floor assumes that every round overlaps perfectly. It counts the command (2 cycles), quiescence (5), one read, ``REQ_GROW`` and read-modify-write (8), a merge-add hop (7) in a round where any vertex joined or any face edge filled, and a read and a write of every word that holds a growing or a joined vertex, since the SRAMs have no bit mask. A vertex whose only open edge is a lower face edge grows in flops and costs no word. Load, one peel read of every cluster word and the 128 drain beats are added. Shared means one SRAM access a cycle for a bank's three macros, as the model assumes. Split gives the growth SRAM an access slot of its own.

.. list-table:: ``python3 model/window_floor.py --windows 1000 --step STEP``, both faces open (commit 0315702)
   :header-rows: 1

   * - Step
     - Shared mean / worst
     - Windows over 2,500
     - Split mean / worst
     - Windows over 2,500
   * - half (the specification)
     - 2,393 / 3,486
     - 357
     - 2,027 / 2,867
     - 39
   * - full
     - 1,789 / 2,508
     - 1
     - 1,398 / 1,843
     - 0

The frontier scheme with half edges gives the specification's clusters in every window of the stress workload and of both sets, faces included (``--growth frontier --compare``, commit 0315702). Only the forest, and with it the correction bits, differ, as union order may (995 of the 1,000 stress windows, 931 and 754 of the sets' windows). With half-edge growth no schedule meets 2,500 cycles in the worst window of the stress workload, even with its own slot for the growth SRAM, and the worst window needs 38 rounds. Frontier vertices are sparse, about one per four-vertex word, so every growing vertex costs about a word's read and write. With a full edge a round the floor is met once the growth SRAM has its own slot, but the best scheme measured stays at 15,699 cycles. The gap to the floor is work that the floor leaves out: about half of the 2,753 ``REQ_GROW`` of a window reach edges that are already full, and a window also takes 622 size-add merges (1,050 more were merged in the per-bank table), 610 answer lookups, 96 full unions and 16 face merges (the event counts that the model prints for the last run).

Design-density workload
-----------------------

``model/seam_noise.py`` draws the windows of the specification's design-density workload from circuit-level noise and emulates both window decoders. It imports stim (1.16.0) for the detector error model, and ``model/test_seam_noise.py`` rebuilds the first windows of each committed set from their seeds. Its commands print the figures below (``stencil``, ``fit``, ``depth``, ``sets``, ``case``), and their output is kept beside the sets in ``tests/cases/throughput/``. The decoders and the records are those of release 1.1. Only the model's rounds changed with the time faces, so the first 1,000 windows of each set are the same as before and the extension was run again.

.. list-table:: Workload figures, 1,000 windows a set (``python3 model/seam_noise.py sets --jobs 6``, model at commit c31ef0e, both faces open)
   :header-rows: 1

   * - Figure
     - ``ends``
     - ``far``
   * - flagged share of the window's detectors
     - 1.018%
     - 1.009%
   * - records a window, left and right, mean (most)
     - 57.0 (97), 21.2 (67)
     - 55.7 (93), 20.8 (59)
   * - decoder roots, left and right, mean (most)
     - 42.5 (72), 6.8 (19)
     - 41.8 (72), 6.7 (18)
   * - odd roots, left and right, mean
     - 36.3, 6.6
     - 35.8, 6.5
   * - boundary roots, left and right, mean
     - 2.1, 1.0
     - 0.6, 0.5
   * - decoder growth rounds, mean (most)
     - 2.05 (4)
     - 2.04 (4)
   * - model rounds, median / mean / worst
     - 2 / 2.00 / 24
     - 2 / 1.89 / 30
   * - windows with model rounds of 1, 2, 3 to 10, and 11 or more
     - 165, 757, 77, 1
     - 197, 775, 26, 2
   * - windows at the round limit of 96
     - 0
     - 0

.. list-table:: Model rounds on the extension of 100,000 windows a set, same run
   :header-rows: 1

   * - Figure
     - ``ends``
     - ``far``
   * - median / mean / worst
     - 2 / 2.11 / 64
     - 2 / 1.89 / 62
   * - windows at the round limit of 96
     - 0
     - 0
   * - windows with more than 4 rounds
     - 808
     - 349
   * - with 10 or more
     - 502
     - 125
   * - with 32 or more
     - 255
     - 72
   * - with 50 or more
     - 86
     - 35
   * - with more rounds than the worst of the first 1,000, joined to the set
     - 306 (over 24)
     - 72 (over 30)
   * - windows in the set
     - 1,306
     - 1,072
   * - at the round limit of 64 with the faces closed (release 1.1's model)
     - 15,428
     - 20,188

The ``sets`` command took 1,148 s on 6 processes, of which the two extensions took 453 s and 546 s. Its full output is ``figures.txt``.

Most left roots are single flagged cut detectors, which stop at once because they already touch the cut, and most of them are odd. A window with no unpaired odd root resolves in one or two rounds. A lone flagged cut detector in round 0 or 63, whose partner lies in the window beside it in time, now reaches its face in two rounds (``case_time_face.hex``), where release 1.1 ran it to the round limit. The tail that is left comes from odd seam clusters with no partner and no boundary within reach, away from both faces. Such a cluster grows toward the nearer face, about two rounds a row, so a cluster in round r needs about 2 min(r, 63 - r) + 2 rounds, up to 64. These windows are rare (255 and 72 of 100,000 need 32 rounds or more), but the sets hold all of them now, so the tail counts the joined windows apart from the first 1,000. The sensitivity outputs ``sensitivity_cut_time_faces.txt`` and ``sensitivity_phenomenological.txt`` were made with release 1.1's model (faces closed, ``MAX_ROUNDS`` 64) and were not run again.

.. list-table:: Model cycles on the whole sets, 1,306 and 1,072 windows (``python3 model/wsu_model.py --cases tests/cases/throughput/SET.hex --check`` with the options shown, commit 0315702, both faces open)
   :header-rows: 1

   * - Scheme
     - Set
     - Load mean / worst
     - Grow mean / worst
     - Peel mean / worst
     - Window mean / worst
     - Windows within 2,500
   * - release 2.0, the specification's rounds
     - ``ends``
     - 98 / 167
     - 10,515 / 155,820
     - 780 / 4,370
     - 11,523 / 160,431
     - 994 (76.1%)
   * - release 2.0, the specification's rounds
     - ``far``
     - 96 / 158
     - 4,943 / 126,363
     - 591 / 3,606
     - 5,760 / 129,917
     - 996 (92.9%)
   * - ``--growth frontier``
     - ``ends``
     - 98 / 167
     - 1,177 / 10,986
     - 776 / 4,326
     - 2,182 / 15,553
     - 999 (76.5%)
   * - ``--growth frontier``
     - ``far``
     - 96 / 158
     - 625 / 9,010
     - 589 / 3,444
     - 1,440 / 12,535
     - 999 (93.2%)
   * - ``--growth frontier --peel merged``
     - ``ends``
     - 98 / 167
     - 1,177 / 10,986
     - 518 / 3,686
     - 1,924 / 14,913
     - 1,004 (76.9%)
   * - ``--growth frontier --peel merged``
     - ``far``
     - 96 / 158
     - 625 / 9,010
     - 353 / 2,897
     - 1,204 / 11,934
     - 999 (93.2%)
   * - ``--growth frontier --step full --peel merged --update-inputs 4 --record-lanes 2``
     - ``ends``
     - 85 / 139
     - 984 / 8,566
     - 649 / 4,143
     - 1,848 / 12,938
     - 1,024 (78.4%)
   * - ``--growth frontier --step full --peel merged --update-inputs 4 --record-lanes 2``
     - ``far``
     - 84 / 141
     - 598 / 7,060
     - 488 / 3,166
     - 1,300 / 10,214
     - 999 (93.2%)

.. list-table:: The first 1,000 windows of each set and the joined ones apart (the same commands on the first 1,000, written to the build folder)
   :header-rows: 1

   * - Scheme
     - Set
     - First 1,000: window mean / worst
     - First 1,000 within 2,500
     - Joined windows within 2,500
   * - release 2.0, the specification's rounds
     - ``ends``
     - 1,310 / 11,149
     - 994
     - 0 of 306
   * - release 2.0, the specification's rounds
     - ``far``
     - 1,267 / 26,300
     - 996
     - 0 of 72
   * - ``--growth frontier``
     - ``ends``
     - 999 / 2,665
     - 999
     - 0 of 306
   * - ``--growth frontier``
     - ``far``
     - 968 / 4,583
     - 999
     - 0 of 72
   * - ``--growth frontier --peel merged``
     - ``ends``
     - 774 / 2,380
     - 1,000
     - 4 of 306
   * - ``--growth frontier --peel merged``
     - ``far``
     - 747 / 4,255
     - 999
     - 0 of 72

Every window of both sets ended resolved and passed the correction property in every scheme. The grow phase is the longest phase of every window over 2,500 cycles in every scheme and set. The peel is over its own budget of 400 cycles in 1,138 and 850 windows with the specification's peel, and in 327 and 77 with the merged peel. On the first 1,000 windows release 2.0 meets 2,500 cycles in 994 and 996. The frontier scheme with the merged peel meets it in all 1,000 of ``ends`` and in 999 of ``far``, whose worst window (30 rounds) takes 4,255 cycles. No scheme with half-edge growth brings the joined windows of 24 to 64 rounds under 2,500 cycles.

.. list-table:: ``python3 model/window_floor.py --cases SET`` on the sets, both faces open (commit 0315702)
   :header-rows: 1

   * - Windows
     - Shared mean / worst
     - Windows over 2,500
     - Split mean / worst
     - Windows over 2,500
   * - ``ends``, all 1,306
     - 630 / 4,272
     - 48
     - 555 / 3,270
     - 16
   * - ``far``, all 1,072
     - 416 / 3,936
     - 33
     - 382 / 2,983
     - 12
   * - ``ends``, first 1,000
     - 274 / 798
     - 0
     - 274 / 741
     - 0
   * - ``far``, first 1,000
     - 270 / 1,342
     - 0
     - 270 / 1,105
     - 0

The floor of the first 1,000 windows is far below 2,500 cycles, so the misses there are the schemes' own cost and not a limit of the memories. The joined windows are different: 48 and 33 of them are over 2,500 cycles under any schedule of half-edge rounds with shared SRAM ports, and 16 and 12 even with the growth SRAM's own slot, because a lone cluster that grows for 50 to 64 rounds to a face has too many words and rounds.

.. list-table:: Both sets and the stress workload side by side
   :header-rows: 1

   * - Figure
     - ``ends``
     - ``far``
     - stress
   * - windows
     - 1,306 (1,000 and 306 joined)
     - 1,072 (1,000 and 72 joined)
     - 1,000
   * - model rounds of the first 1,000, median / mean / worst
     - 2 / 2.00 / 24
     - 2 / 1.89 / 30
     - 16 / 16.4 / 38
   * - windows at the round limit of 96
     - 0
     - 0
     - 0
   * - model window with release 2.0's rounds, mean / worst (cycles)
     - 11,523 / 160,431
     - 5,760 / 129,917
     - 46,008 / 109,984
   * - RTL window of release 1.1 (faces closed, ``MAX_ROUNDS`` 64), mean / worst
     - 18,940 / 166,389
     - 21,444 / 166,076
     - 67,357 / 87,470

The RTL figures are release 1.1's, from ``make throughput`` on the first 1,000 windows of each set (``runs/throughput.rst``) and from the bench's ``stress`` run, and were not measured with the time faces. The load meets its budget in every window of the sets, because the records are about a fifth of the stress workload's.

Open points in the specification
--------------------------------

- The specification's total of about 2,230 cycles fits about four rounds. The stress workload needs 16.4 rounds on average with the faces open.
