Seixal-WSU reference model
==========================

The reference model (``model/wsu_model.py``) computes what the unit does with one window and estimates how many cycles each phase takes in the microarchitecture that the specification describes. We use it to fix the status figures that the bench compares exactly, to check corrections by property, and to measure the phase budgets before the RTL exists. It needs Python 3 and nothing else. ``model/test_wsu_model.py`` holds its own consistency tests.

What the model computes
-----------------------

For each window the model runs the phases of the specification's section "Processing of a window" in order.

- Load. Records with crossing growth below 2 are counted as ignored. The first record of a root gives ``REC_NEWROOT`` and the others ``REC_CHILD`` with the mapped vertex. The bank rules follow the specification's section "Load": a singleton becomes a child with a merge-add of size 1, any other vertex gets a full union, and a new root on a vertex that is already a child adds its charge and boundary by a merge-add of size 0. The two sides alternate, one record operation at a time.
- Rounds. The query pass latches the active bit from the state at the start of the round. The grow pass grows E and N of every active vertex and, through the neighbours, W and S, so an edge between two active vertices goes from empty to full in one pass. The union pass unions the ends of every edge that became full, by size with ties linked at the lower vertex number, and marks the edge forest when it links. Finds use path halving as in the specification's section "Union-find protocol". Growth ends resolved, stuck or at ``CTRL.MAX_ROUNDS`` (64 by default).
- Figures. records, ignored, rounds (grow passes run), clusters, odd and boundary (counted as ``CMD_PREP`` counts them), links (live vertices minus roots), residual and cycles.
- Peel. The preparation, links, leaf peeling with crossing messages, boundary release one root at a time and the residual check run as events in cycle order, so the bitmap comes out of the same protocol that the RTL runs. ``Window.beats()`` gives the 128 beats.
- Checker. ``check_corrections()`` tests the correction property on the model's bitmap or on any 128 beats. A crossing bit is accepted on any vertex that has an accepted record of that side, because member bits depend on the order in which the two sides' records reach the banks.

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
- The drain takes 128 beats and 2 cycles of bitmap read latency, with ``cor_ready`` high.

Measured phase budgets
----------------------

Run: ``python3 model/wsu_model.py --windows 1000 --seed 1 --check``. All 1,000 windows ended resolved and all passed the correction property. The forest and cluster figures in this note come from the same run.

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
     - 52,410
     - 147,185
     - 1,000
   * - peel
     - 400
     - 3,746
     - 5,621
     - 1,000
   * - drain
     - 128
     - 130
     - 130
     - 1,000
   * - window
     - 2,500
     - 56,709
     - 152,460
     - 1,000

The model prints ``FIGURE window_cycles 152460``.

.. list-table:: Grow phase by round, same run
   :header-rows: 1

   * - Round
     - Mean
     - Worst
   * - 1
     - 891
     - 1,182
   * - 2
     - 1,512
     - 2,008
   * - 3
     - 1,644
     - 2,291
   * - 4
     - 2,308
     - 3,294
   * - 10
     - 3,028
     - 4,776
   * - 20
     - 3,201
     - 5,836
   * - closing query pass
     - 2,381
     - 4,671

.. list-table:: Peel steps, same run
   :header-rows: 1

   * - Step
     - Mean
     - Worst
   * - ingress preparation
     - 132
     - 173
   * - bank preparation
     - 506
     - 588
   * - links
     - 1,034
     - 1,453
   * - leaves
     - 1,507
     - 2,852
   * - release
     - 338
     - 1,694
   * - check
     - 229
     - 259

Round counts
~~~~~~~~~~~~

The round count does not depend on timing, so these figures are exact for the workload. The worst of the 1,000 windows needs 52 rounds. The mean is 19.3 and the median 18. No window ended stuck or at the round limit.

.. list-table:: Rounds per window, same run
   :header-rows: 1

   * - Rounds
     - Windows
   * - 10 to 12
     - 54
   * - 13 to 16
     - 330
   * - 17 to 20
     - 310
   * - 21 to 24
     - 165
   * - 25 to 30
     - 112
   * - 31 to 40
     - 28
   * - 52
     - 1

962 windows need an even number of rounds. The last odd cluster of a window usually has no odd partner left and grows alone into a boundary cluster, half an edge a round, so each edge of distance costs two rounds. A window ends stuck only when it has no boundary root at all and an odd total charge, which happens a few times in a million windows. Even then a lone odd cluster needs about 129 grow passes to cover the seam, so at ``MAX_ROUNDS`` 64 such a window ends at the round limit, not stuck.

Sensitivity
~~~~~~~~~~~

Same workload and seed, one option changed from the run above.

.. list-table::
   :header-rows: 1

   * - Option
     - Load worst
     - Grow mean
     - Grow worst
     - Peel worst
   * - ``--contexts 4``
     - 575
     - 57,813
     - 164,431
     - 5,857
   * - ``--contexts 12``
     - 575
     - 51,620
     - 143,712
     - 5,567
   * - ``--record-lanes 2``
     - 446
     - 52,410
     - 147,185
     - 5,621

Verdicts
--------

- Load misses by 125 cycles in the worst window, and 248 of 1,000 windows are over. All record operations of both sides pass one at a time from the ingress through the sequencer to the banks, so the load takes about one cycle per record plus the tail of the last unions. Two record lanes, one per side, from the ingress through the sequencer to the banks bring the worst window to 446 cycles (``--record-lanes 2``).
- Grow misses by a factor of about 120 in the worst window. The budget was set for about four rounds, and the workload needs 10 to 52. A round costs 900 to 3,300 cycles, because each of its three passes scans every live word (at the end the fullest bank has 223 of its 256 words live on average) and the query pass runs a find for every non-root. All finds of one cluster read its root, so the root's bank serialises them, and the largest cluster of a window has 859 vertices on average. More contexts do not help. If every pass only read its live words, one a cycle with nothing else, the grow phase would still take 11,753 cycles in the mean window and 31,690 in the worst (the model prints this as the grow scan floor), and the command and quiescence overhead of three passes alone is 1,092 cycles in a window of 52 rounds. No change of contexts, hop latency or port count meets 1,250 cycles. The round count itself has to come down, or a round has to cost about 24 cycles in the worst window, which three quiescent passes cannot do. Both need a change of the growth scheme in the specification, for example rounds that touch only the clusters' frontier with the active state held per cluster, and we keep the workload as it is.
- Peel misses by 5,221 cycles in the worst window. Its work grows with the forest, which has 1,854 in-plane edges and 393 member edges on average because the clusters grew for about 19 rounds. The links pass sends one ``REQ_SETWS`` per forest edge, the bank preparation sends one ``UPD_VDEG`` per member edge, and the leaf peeling sends a ``UPD_VPEEL`` for most member edges and every toggle, all through the one update input of the ingress, and each release costs a root-map search and a quiescence wait. Deriving W and S from the neighbours' words in the leaf scan, four update inputs with the degrees and member sums held in flops, and a flop map of boundary roots of degree 1 per side would each remove one of these costs. They do not bring the peel near 400 cycles while the forests stay this large.
- Drain misses by 2 cycles. The 128 beats take 128 cycles, and the first beat leaves 2 cycles after ``CTL_DRAIN`` because of the bitmap read and the output register. Reading the first word during the residual check, when the bitmap is already final, hides them.

Growth scheme for the next revision
-----------------------------------

The verdicts above need a change of the growth scheme (review table, M1). The model has options for a frontier scheme, and ``model/window_floor.py`` bounds what any schedule of the present rounds can reach. Neither is in the RTL.

- ``--growth frontier``. A round is one pass over the words of vertices that still grow (a 256-bit awake-word map per bank). Each cluster's active state at round start is a bit at its root, which the sequencer rewrites between rounds for every root that changed. Vertices of inactive clusters wait in a per-bank sleeper table keyed by their root and wake when a broadcast names the root active. A vertex learns its answer from its own byte, from the last broadcast, from an 8-entry answer cache or by one ``REQ_PEEK`` to its parent. A fresh single-vertex root is linked in the read-modify-write that grows the edge, and every other join goes through the specification's union. Growth ends when the sequencer's count of active clusters reaches 0, so no closing query pass runs.
- ``--step full`` grows an edge from empty to full in one round, where the specification grows half an edge.
- ``--peel merged`` runs the bank preparation and the links in one scan, ``--update-inputs 4`` gives the ingress one update input per bank, and ``--record-lanes 2`` gives each side its own record lane.
- ``--compare`` counts the windows whose clusters differ from half-edge growth.

.. list-table:: 1,000 windows of seed 1 (cycles)
   :header-rows: 1

   * - Run
     - Load worst
     - Grow mean / worst
     - Peel worst
     - Window mean / worst
   * - specification (the run above)
     - 575
     - 52,410 / 147,185
     - 5,621
     - 56,709 / 152,460
   * - ``--growth frontier``
     - 575
     - 8,794 / 15,257
     - 5,566
     - 13,076 / 20,849
   * - ``--growth frontier --step full --peel merged --update-inputs 4 --record-lanes 2``
     - 446
     - 5,912 / 9,920
     - 5,003
     - 9,543 / 14,650

The floor assumes that every round overlaps perfectly. It counts the command (2 cycles), quiescence (5), one read, ``REQ_GROW`` and read-modify-write (8), a merge-add hop (7) in a round where any vertex joined, and a read and a write of every word that holds a growing or a joined vertex, since the SRAMs have no bit mask. Load, one peel read of every cluster word and the 128 drain beats are added. Shared means one SRAM access a cycle for a bank's three macros, as the model assumes. Split gives the growth SRAM an access slot of its own.

.. list-table:: ``python3 model/window_floor.py --windows 1000 --step STEP``
   :header-rows: 1

   * - Step
     - Shared mean / worst
     - Windows over 2,500
     - Split mean / worst
     - Windows over 2,500
   * - half (the specification)
     - 2,683 / 3,976
     - 674
     - 2,254 / 3,234
     - 211
   * - full
     - 1,967 / 2,724
     - 14
     - 1,514 / 2,020
     - 0

The frontier scheme with half edges gives the specification's clusters in all 1,000 windows (``--growth frontier --compare``); only the forest, and with it the correction bits, differ, as union order may. With half-edge growth no schedule meets 2,500 cycles in the worst window. Frontier vertices are sparse, about one per four-vertex word, so every growing vertex costs about a word's read and write, and the worst window needs 52 rounds. Latency is not the limit: a round with a join takes 56 cycles through the specification's union (2 + 1 + 6 + 18 for the find + 12 for ``REQ_LINK`` + 12 for the merge-add + 5), and the 52-round window needs 1,820 against the grow budget of 1,250, or 1,040 with links at grow time. With a full edge a round the floor is met once the growth SRAM has its own slot, but the best scheme measured stays at 14,650 cycles, and cluster membership changes from half-edge growth in all 1,000 windows (990 of them pair decoder roots differently). The gap to the floor is work that the floor leaves out: about half of the 3,170 ``REQ_GROW`` of a window reach edges that are already full, and a window also takes 710 size-add merges (1,160 more were merged in the per-bank table), 700 answer lookups and 100 full unions (the event counts that the model prints for the last run).

Design-density workload
-----------------------

``model/seam_noise.py`` draws the windows of the specification's design-density workload from circuit-level noise and emulates both window decoders. It imports stim (1.16.0) for the detector error model, and ``model/test_seam_noise.py`` rebuilds the first windows of each committed set from their seeds. Its commands print the figures below (``stencil``, ``fit``, ``depth``, ``sets``, ``case``), and their output is kept beside the sets in ``tests/cases/throughput/``.

.. list-table:: Workload figures, 1,000 windows a set (``python3 model/seam_noise.py sets``)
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
   * - windows with model rounds of 1, 2, 3 to 10, 11 to 63, and 64
     - 165, 486, 73, 125, 151
     - 197, 482, 36, 83, 202
   * - windows that end at the round limit of 64
     - 150
     - 198

Most left roots are single flagged cut detectors, which stop at once because they already touch the cut, and most of them are odd. A window with no unpaired odd root resolves in one or two rounds. The tail comes from odd seam clusters that have no partner in the window and no boundary within reach. The commonest is a lone flagged cut detector in round 0 or 63, whose partner lies in the window beside it in time and which, as specified, gets no boundary bit (review table, W1). When the left decoder also grows a cut detector's edges across a time face, the windows at the round limit fall to 1 and 8 of 1,000 and the mean rounds to 2.27 and 2.53 (``sensitivity_cut_time_faces.txt``). That is a sensitivity, not the workload. Phenomenological noise at 1.0% flagged (q = 0.00169661) gives 116 and 135 windows at the limit (``sensitivity_phenomenological.txt``).

.. list-table:: Model cycles, 1,000 windows a set (``python3 model/wsu_model.py --cases tests/cases/throughput/SET.hex`` with the options shown)
   :header-rows: 1

   * - Scheme
     - Set
     - Load mean / worst
     - Grow mean / worst
     - Peel mean / worst
     - Window mean / worst
     - Windows over 2,500
   * - specification
     - ``ends``
     - 98 / 167
     - 15,397 / 137,662
     - 809 / 3,547
     - 16,434 / 141,158
     - 295
   * - specification
     - ``far``
     - 96 / 158
     - 17,458 / 135,521
     - 823 / 3,801
     - 18,507 / 139,573
     - 297
   * - ``--growth frontier``
     - ``ends``
     - 98 / 167
     - 1,489 / 10,450
     - 808 / 3,552
     - 2,525 / 14,073
     - 244
   * - ``--growth frontier``
     - ``far``
     - 96 / 158
     - 1,624 / 11,806
     - 822 / 3,797
     - 2,672 / 15,397
     - 266
   * - ``--growth frontier --step full --peel merged --update-inputs 4 --record-lanes 2``
     - ``ends``
     - 85 / 139
     - 2,016 / 15,994
     - 934 / 4,987
     - 3,165 / 20,732
     - 230
   * - ``--growth frontier --step full --peel merged --update-inputs 4 --record-lanes 2``
     - ``far``
     - 84 / 141
     - 2,678 / 17,872
     - 1,104 / 5,214
     - 3,995 / 22,591
     - 250
   * - specification, stress workload (``--windows 1000 --seed 1``)
     - stress
     - 423 / 575
     - 52,410 / 147,185
     - 3,746 / 5,621
     - 56,709 / 152,460
     - 1,000

.. list-table:: Both sets and the stress workload side by side
   :header-rows: 1

   * - Figure
     - ``ends``
     - ``far``
     - stress
   * - windows
     - 1,000
     - 1,000
     - 1,000 on the model, 8 on the RTL
   * - model rounds, median / mean / worst
     - 2 / 15.7 / 64
     - 2 / 17.1 / 64
     - 18 / 19.3 / 52
   * - windows at the round limit of 64
     - 150
     - 198
     - 0
   * - RTL window, mean / worst (cycles)
     - 18,940 / 166,389
     - 21,444 / 166,076
     - 67,357 / 87,470
   * - RTL windows over 2,500
     - 297
     - 297
     - 8

The RTL figures come from ``make throughput`` for the sets (``runs/throughput.rst``) and from the bench's ``stress`` run, whose 8 windows are drawn again until each needs at most 30 rounds (12 to 24 rounds in this run). The load meets its budget in every window of the sets, because the records are about a fifth of the stress workload's. The grow phase dominates every window over 2,500 cycles. The windows at the round limit take 64 rounds in every scheme with half-edge growth, and with a full edge a round the windows still at the limit (41 and 130) cost more, since each round grows twice as far and the forests grow with them. The frontier scheme is the best measured on both sets, and it still leaves about a quarter of the windows over 2,500. Peel is over its budget of 400 cycles in most windows, at about 800 cycles on average.

Open points in the specification
--------------------------------

- Residual depends on timing. The section "Status counters" says that no figure depends on message timing, but after an error the residual does. A single odd root at (row 40, column 0) with ``MAX_ROUNDS`` 1 ends at the round limit. If the bank's leaf scan reaches the vertex before the root's ``CMD_VPEEL`` arrives, the two peel messages cross, neither end adds the charge, and the residual is 0. If 30 even single-vertex roots at column 0 of rows 0 to 29 push the vertex later in the scan, the ``CMD_VPEEL`` arrives first, the vertex keeps the charge, and the residual is 1. The model reports its own order's value, and the bench can compare the residual exactly only for windows that ended without error.
- Links has two definitions. "Successful links" and "live vertices minus roots" differ when a singleton becomes a child by ``CMD_CHILD`` without a ``REQ_LINK``. One beat of four records of a new root gives 3 by the second definition and 0 successful compare-and-sets. The model uses live vertices minus roots.
- Rounds in the stuck case. The figure is "grow passes run", while the round count behind ``MAX_ROUNDS`` is incremented after the union pass. A window that ends stuck ran one grow pass more than its round count. The lone odd root at (32, 32) with ``MAX_ROUNDS`` 255 gives 129 grow passes and a round count of 128. The model reports grow passes.
- "A crossing edge of a member vertex" in the correction property. Member bits depend on the order in which the two sides' records reach the banks. With left records (5, 5) then (5, 6) of one root and right records (5, 6) then (5, 5) of another, either (5, 6) gets the left member bit or (5, 5) gets the right one, depending on which side's record is handled first. The model's checker therefore accepts a crossing bit on any vertex with an accepted record of that side.
- Bit 0 of the peel-phase growth byte is "unused, 0" in the specification and ``PEEL_DONE`` in the package.
- The specification's total of about 2,230 cycles fits about four rounds. The workload needs 19.3 rounds on average.
