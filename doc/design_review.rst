Design review
=============

The plan was reviewed before any design work by readers who had no part in it and got only the requirements and the plan. A second reading of the plan and requirements added the cases marked S. Cases marked M were found later by the reference model, the protocol models or the RTL's own tests, and went through the same fix. Each row names the bench run (``+test=NAME`` of the top-level bench) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Edges grew only from their owner, so odd singletons (20, 8) and (20, 9) fused a round late, or never when the owner's cluster was inactive.
     - serious
     - Every active vertex grows all four in-plane edges, W and S by a message to their owner.
     - ``rounds`` (pairs 1, 2 and 3 apart along the cut and across rounds, one beside a boundary singleton), round counts compared exactly
   * - R2
     - Activity was read while the same round's unions landed, so (20, 8), (20, 9), (20, 10) ended as one or two clusters depending on timing.
     - serious
     - Query pass latches answers, grow pass grows from them, unions run after the grow pass.
     - every run compares membership figures exactly, ``backpressure`` under random back-pressure, and the Murphi message model
   * - R3
     - A merge-add overwrote the root's own charge, so the peel lost a charge.
     - serious
     - Charges sit on the decoder roots, which are peel nodes. Cluster parity and boundary are separate root-only bits.
     - ``collide`` (charged singletons merged by the tie rule, a boundary cluster), correction property in every run
   * - R4
     - The load phase overran its budget with one union per repeated root.
     - serious
     - Root-seen map and one root-map access per record. Load budgeted at 450 cycles.
     - ``workload`` and the reference model's load figure. Open: the load still takes about 930 cycles in the RTL (see M1)
   * - R5
     - Growth bytes kept the previous window's state.
     - serious
     - Live-word map per bank, and the first write to a word writes all three SRAMs.
     - ``workload`` and ``backpressure`` (back-to-back windows on overlapping vertices), and sign-off's gate-level runs at every level and revision: every bench run on the synthesized and on the routed netlist, from three random starts and from all ones, which fill the SRAM models' contents as well (``gatesim``, runs/signoff_rerun.rst)
   * - R6
     - The correction bitmap was never cleared, so window 3 drained window 1's bits.
     - serious
     - Written-word map per bitmap half, cleared when its drain ends.
     - ``workload`` (eight consecutive windows, each checked on its own)
   * - R7
     - Read-after-write in the root map and the bitmap lost records and toggles.
     - serious
     - Write forwarding in both, root-seen bit set when the record is taken.
     - ``collide`` (one new root four times in a beat and again in the next beat, consecutive corrections in one bitmap word), ``dense`` (whole rows of distinct roots, whose toggles fill the update path into the bitmap)
   * - R8
     - State after ``rst_n`` alone leaked stale SRAM contents into the next window.
     - serious
     - Nothing in an SRAM is trusted without a flop-map bit, and the maps clear on ``rst_n``.
     - ``core_reset`` (reset during load, growth and drain, then windows reusing the same roots, and an access in the first cycle after the reset)
   * - R9
     - Events and commands crossed between ``clk`` and ``cfg_clk`` as pulses and were missed or doubled.
     - moderate
     - Counters read as levels, commands sent as toggles.
     - ``registers`` and ``reset_min`` (clears in both ``clk`` phases of a ``cfg_clk`` period, a clear acts exactly once), the clear sweep at the end of ``registers`` (a clear swept across a window's drain on both ``clk`` cycles of a ``cfg_clk`` period, the window counted once or cleared)
   * - R10
     - Gated registers missed the synchronous reset.
     - moderate
     - Each clock gate's enable is ORed with the reset.
     - ``core_reset`` (with a reset while a window is held in its drain, on each bitmap half) and ``reset_min``, and ``make reset-mutants``, which runs the reset runs on a copy of the RTL without the reset in each gated enable: the status gate and both written-map gates are caught. Open: the live-map, root-seen and peel-map gates' mutants survive, because each map is cleared through its own gate at window start or by ``CTL_PREP`` before anything reads it, and no run resets during the peel (runs/reset_mutants.rst)
   * - R11
     - Three upright SRAMs did not fit on the bank's west edge.
     - serious
     - Record SRAMs stacked on the outer edge, growth SRAM on the far edge 10 um inside.
     - first floorplan of ``wsu_bank``, held by the floorplan check (runs/wsu_bank_place.rst); routed bank with no router marker once the stacked record SRAMs stood 1.08 um apart (runs/partitions_route.rst)
   * - R12
     - The lower banks' crossbar wires reached 114 um against 100 um.
     - moderate
     - Bank ports within 15 um of the centre line, cycles 3 and 4 sized for 120 um.
     - first placed top (runs/wsu_top_place.rst): longest bank pin to crossbar stretch 117.1 um, crossbar stages at +223.7 ps and +907.2 ps at SS. Open: the bank ports reach 20.7 um from the centre line, against 15 um
   * - R13
     - The IR-drop shares added up to exactly 3.0%.
     - moderate
     - 0.7% per partition, 2.2% at the top, 0.1% in reserve.
     - sign-off ``ir`` at every level with the bumps of the specification ("Layers and power"): bank 0.34%, ingress 0.30% and top 1.51% at 800 MHz, 0.35%, 0.32% and 1.55% at 833 MHz (runs/signoff_rerun.rst), and ``make physical-ir-sum`` for the sum of the top and the worst partition, 1.85% and 1.90% against 3.0% (runs/clean_rebuild.rst)
   * - S1
     - A new decoder root whose first vertex is already live lost its parity and boundary.
     - serious
     - ``CMD_NEWROOT`` adds the root's charge and boundary to the vertex's cluster by a merge-add, and the decoder root is its own peel node.
     - ``collide`` (a new root on a vertex already live from the other side)
   * - S2
     - A queue of full edges could fill during the grow pass and hang the unit.
     - serious
     - Pending bits per owned edge in the record and growth byte, and a union pass that scans for them.
     - ``collide`` (one root over many vertices), ``dense`` (four whole rows of odd singletons, so that most of their edges become full in the same grow pass)
   * - S3
     - Write forwarding missed a read-modify-write between its read and its buffer entry.
     - serious
     - Reads compare with the buffer and with every update in flight, and wait when the value is not ready.
     - ``collide``, and the Murphi pipeline model
   * - S4
     - Four rounds cannot resolve the workload, and a lone odd cluster never ends.
     - serious
     - Rounds run until resolved. Stuck and round-limit exits with error flags.
     - ``rounds`` (a pair six apart, MAX_ROUNDS 3, a stuck window). Open: the budget (see M1)
   * - S5
     - Vertices joined at load had no forest edge, so the peel could not move charge between them.
     - serious
     - Decoder roots are peel nodes joined to their member vertices by the crossing edges.
     - ``collide`` (vertices joined at load and peeled through crossing edges only)
   * - S6
     - A reset of one domain alone repeated the last command.
     - serious
     - While either reset is asserted, the core's copy follows the toggle and no command is taken.
     - ``core_reset`` and ``cfg_reset`` (an odd number of clears, then each reset alone)
   * - M1
     - The workload needs 10 to 52 grow rounds (mean 19), not about four. Every round scans all live words three times and runs a find for every non-root, so a window takes about 90,000 cycles in the RTL and up to 152,000 in the reference model, against 2,500.
     - serious
     - None in the RTL. Three schemes were measured on the reference model: the specification's (worst window 152,460 cycles), frontier rounds with the active state held at the root (20,849), and frontier rounds with a full edge a round, a merged peel preparation, four update inputs and two record lanes (14,650). A floor of any schedule of half-edge rounds is 3,976 cycles in the worst window (3,234 with a separate growth SRAM slot), so the requirement's 2,500 cycles cannot be met with half-edge growth on single-port SRAMs of four vertices a word. With a full edge a round the floor is 2,724 (2,020), but cluster membership then differs from half-edge growth in every window. The choice between these needs the customer's decision, and the RTL keeps the specification's scheme until then (``doc/model.rst``, "Growth scheme for the next revision"). RTL freeze for the 800 MHz base is declared with this row open; a new growth scheme is a new revision of the architecture. Release 2.0 keeps the half-edge scheme, and a new scheme is left to release 2.1 or later (rows B5 and B6).
     - ``workload`` (``FIGURE window_cycles``), ``python3 model/wsu_model.py --windows 1000 --seed 1`` with the options of ``doc/model.rst``, and ``python3 model/window_floor.py --windows 1000 --step half`` and ``--step full``. Open
   * - M2
     - ``CMD_CHILD`` made a singleton a child without a union, which could close a cycle when the other side's ``CMD_CHILD`` crossed a waiting ``CMD_NEWROOT``.
     - serious
     - ``CMD_CHILD`` always runs a full union.
     - ``collide`` (both sides on the same vertices)
   * - M3
     - The singleton shortcut of ``CMD_CHILD`` closed a forest cycle when the two sides listed the same two vertices in opposite order (message model, 15 steps).
     - serious
     - ``CMD_CHILD`` always runs a full union (as M2).
     - ``collide`` (both sides on the same vertices in both orders), and the message model's load scenarios
   * - M4
     - The shortcut's merge-add carried parity 0 and lost a charge that a size-0 merge-add had already added to the child (message model, 26 steps).
     - serious
     - As M2: no shortcut, so every link goes through a compare-and-set that returns the parity and boundary as linked.
     - ``collide`` (a new root on a vertex already live from the other side) and the message model
   * - M5
     - Four consecutive read-modify-writes of three words filled the pending-write buffer with no cycle left to empty it (pipeline model, 5 cycles).
     - serious
     - Issue select reserves buffer entries, and the oldest entry is written in every cycle without a read.
     - the pipeline model (``make model``), and ``workload`` and ``backpressure`` for the RTL
   * - M6
     - The ingress at the plan's proportions (82.08 by 123.12 um once sized) put the spine's lower end 20 um above the centre line. The lower banks' buses climbed the channels beside the ingress, and the top's first global route overflowed 1,356 times at the spine's lower corners, where detailed routing later stalled at 1,067 markers.
     - serious
     - The ingress is 97.632 by 103.68 um, so its north edge lies at the centre line, and the column channels are 9.504 um wide.
     - the top's route runs (runs/wsu_top_route.rst)

Design-density workload
-----------------------

After release 1.0 the workload of the throughput requirement was derived from a noise model (specification, "Design-density workload"). That part of the plan was reviewed in one round by one reader with no part in it, by reading alone, before any cycle count was taken on the new workload.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - Faults across the window's time faces were never drawn. A measurement fault between round 63 and the next window's round 0 flags seam vertex (30, 63) alone, and its odd root has no partner in the window and no boundary bit.
     - serious
     - Each window is the middle one of three drawn with the same noise, and a cluster that grows across a time face gets the boundary bit. A lone flagged cut detector in round 0 or 63 still gets no boundary bit in its record, because the left decoder grows no edge inside the cut plane but one to a code boundary. We kept that reading, the heavier one. In release 1.x, which had no edge across the cut plane's time faces, it left 150 and 198 of the 1,000 windows of each set at the round limit on the reference model, against 1 and 8 when the left decoder also grows a cut detector's time-face edges (``sensitivity_cut_time_faces.txt``). Release 2.0 gives every vertex of rounds 0 and 63 an edge across the open time face to a face node, which absorbs charge as a boundary does, so such a cluster reaches a boundary in two rounds (rows B1 to B3).
     - the workload figures counted with the time faces (``tests/cases/throughput/figures.txt``), the directed case ``case_time_face.hex`` in the model tests, ``faces`` (``face_upper_open``, ``face_lower_open``), and ``make throughput``, which counts a window that does not drain within its limit as a miss at that limit. Open in release 1.x, where ``make throughput`` fails on these windows. Release 2.0's result is in its run records
   * - W2
     - With the cut's ends as code boundaries, a flagged seam detector at (0, 20) is already on the cut, so it never grows its edge to the code boundary and is sent odd without a boundary bit. No seam vertex owns that edge.
     - serious
     - The left decoder grows a cut detector's edges to a code boundary, and that correction is the decoder's.
     - ``case_cut_ends.hex`` (one flagged cut detector at each end, set ``ends``), resolved in 0 rounds by the reference model (``make model-test``) and on the RTL by ``make throughput``
   * - W3
     - Phenomenological noise has axis edges only, so a single fault that flags (c, r) and (c + 1, r + 1) on the cut is drawn as two. The unit needs two rounds for such a pair, so that choice was the most favourable one at 1% flagged.
     - moderate
     - Circuit-level noise, with the bulk stencil and its probabilities from the memory circuit's detector error model. Phenomenological noise is reported as a sensitivity only.
     - the stencil printed with its probabilities (``stencil.txt``, specification table), and rounds on the model for both noise models (``sensitivity_phenomenological.txt``)
   * - W4
     - The open choices could be settled after the model had shown their effect on rounds, so the workload could be fitted to the result.
     - serious
     - Every choice is fixed in the specification. Generator, parameters and seeds were committed before any cycle count on the new workload, and both sets are measured. The cut's direction, which the plan left open, was taken as the stencil axis with the larger in-plane share of fault probability, before any window was drawn.
     - the commit order: generator, parameters, seeds and workload figures in ``9c150e1``, every cycle figure of the new workload later
   * - W5
     - A bench that plays 16 windows chosen by model cycles can miss the RTL's worst window, since a cluster running along the time direction keeps its vertices in one bank.
     - serious
     - Every window of both sets is played on the RTL, and the bench plays the 16 windows that this measurement ranked slowest. The measurement fails when any window is slower than the bench's figure.
     - ``make throughput`` (in ``make signoff``) and the bench's ``workload`` run

Review of revision B
--------------------

Revision B adds the time faces to the unit in release 2.0 and plans a new growth scheme for release 2.1. The review of its plan gave the cases below. Rows B1 to B4 are fixed in release 2.0, and rows B5 and B6 bind release 2.1. The directed cases named are those of the bench's ``faces`` run, each compared exactly with the bench's model (rounds, clusters, odd, boundary, links, residual) and checked by the correction property with the face bits mapped.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - The correction bitmap has four bits a vertex and the growth byte eight, all in use, so neither had room for the state, pending bit, forest edge or correction bit of a face edge.
     - serious
     - The upper face edge of (63, c) takes that vertex's N state and N pending bit, since round 63 has no in-plane N edge. The lower face edge of (0, c) is held in flops, two state bits and a pending bit for each of a bank's 16 round-0 vertices, cleared at ``CMD_WIN_START`` and by ``rst_n``. In the peel they are forest edges N and S, and their corrections are the N bit of (63, c) and the E bit of (c, 63) (specification, "Face edges").
     - ``faces`` (``face_upper_open``, ``face_upper_closed``, ``face_lower_open``, ``face_lower_closed``), and the reference model's tests (``make model-test``)
   * - B2
     - Two lone odd roots at (63, 10) and (63, 12), joined through (63, 11) with both face edges full, form a tree with two face nodes. After the leaves peel, every vertex has degree 2 and no boundary root is left, so the window ended with residual 2 for want of a face release.
     - serious
     - The banks release face edges. Once the ingress answers ``CTL_RELEASE`` with ``par = 0``, the sequencer sends ``CMD_RELEASE`` to the first bank with ``sts_face`` = 1, which releases one face edge as a leaf of charge 0, and then asks the ingress again (specification, "Peel"). The example ends with residual 0.
     - ``faces`` (``face_pair_upper``, ``face_boundary_root``), the reference model's tests, and the protocol models (``make model``)
   * - B3
     - The plan's estimates treated the vertices of rounds 0 and 63 as touching a boundary at once, though a face edge takes two rounds to fill. A lone odd root in round 31 needs 64 rounds to reach a face, the whole round limit of 64 with no margin.
     - moderate
     - The reference model grows the face edges as the RTL does, and its figures replace the estimates. ``CTRL.MAX_ROUNDS`` resets to 96, a margin of 32 rounds over the 64 (specification, "Grow rounds").
     - ``faces`` (``face_upper_open`` in 2 rounds, ``face_growth``), the reference model's tests, and ``make throughput`` at the reset configuration
   * - B4
     - ``CTRL`` is sampled when a window starts, so software could not tell which window a write would reach, and a face closing could not be placed on the first or last window of an experiment.
     - moderate
     - The core numbers each window at its first beat, from 1 after ``ENABLE`` rises. ``CLOSE_FIRST`` closes the lower face of window 1 and ``EXPERIMENT.LENGTH`` the upper face of window ``LENGTH``, both sampled at that beat, and ``WINDOW`` and ``STATUS`` show that window's number and faces (specification, "Windows of an experiment"). Row C1 gives why the sampling moved from the window's opening to its first beat.
     - ``faces`` (``experiment_three`` with ``LENGTH`` written during window 2, ``experiment_one``)
   * - B5
     - Release 2.1's growth scheme would have raised a locked outline goal.
     - moderate
     - Release 2.1 keeps the outlines and sets ``FIND_CONTEXTS`` within 4 to 12.
     - belongs to release 2.1. Not yet covered
   * - B6
     - In release 2.1's merged peel-preparation scan, a ``REQ_SETWS`` can land in a word that the scan has not converted yet, and the conversion of that word then loses the forest edge that it set.
     - moderate
     - A converted-word map in release 2.1's bank.
     - release 2.1's pipeline model. Belongs to release 2.1, not yet covered

Faults found after release 2.0's layout
---------------------------------------

These faults were found in release 2.0 after every level had been laid out, and each fix went into one rebuild of the levels that it touches.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The sequencer opened the next window, numbered it and sampled ``CTRL`` and ``EXPERIMENT`` as soon as ``ENABLE``, a free bitmap half and the end of the previous peel allowed, and ``ENABLE`` = 0 kept that window. After the procedure between experiments, the experiment's first window was window 3 with both faces open and its second was window 1 with the lower face closed, which ends at the round limit. After power-up, window 1 took ``CLOSE_FIRST`` at its reset value.
     - serious
     - The ingress opens the window at step 1, but the window is numbered and takes the registers at its first accepted beat, and ``CMD_WIN_START`` with the faces goes to the banks the cycle after (specification, "Windows of an experiment").
     - ``faces`` (the procedure right after both resets and after a two-window experiment, with waits from 2 to 900 cycles), ``registers`` (``WINDOW`` before and after a window's first beat, and a write of ``LENGTH`` swept from 2 cycles after to 6 cycles before the first beat, which applies to the window exactly from 2 cycles before)
   * - C2
     - Both resets reached the port handshakes only through the two registers of the reset stage, so ``lft_ready`` and ``rgt_ready`` were 1 at the first three edges that sampled ``rst_n`` low and took beats that the ingress reset then discarded, and ``BVALID`` and ``RVALID`` stayed 1 at the second and third ``cfg_clk`` edges of ``cfg_rst_n``.
     - moderate
     - The top gates the readies with the ``rst_n`` pin, and the skid buffer and the AXI4-Lite response valids take their reset pins. ``rst_n`` takes 40% of the period outside, so that its path to the ready ports keeps 20%.
     - every run, from the first edge of each reset; ``core_reset`` (beats offered from that edge to a window open without a beat), ``cfg_reset`` (a write and a read left waiting for their responses)
   * - C3
     - ``RECORDS`` and ``IGNORED`` counted in 13 bits, so a window of 4,096 records a side read 0 in both.
     - moderate
     - 14-bit counts from the ingress to the register file.
     - ``dense`` (one record a side on every vertex, with crossing growth 2 and then 0)
   * - C4
     - The top's flow repaired setup and hold before it put delay buffers in front of the partitions' clock pins and behind the early clock gates, which move launch clocks by up to about 80 ps at SS, so the first repair's hold cells kept the surplus of the earlier launch clocks.
     - minor
     - One repair of setup and hold, after every clock delay is in place.
     - the top's clock tree stage, with hold buffer counts before and after in the run record
   * - C5
     - The hand-off set held three of the ECO rounds' seven scripts, so the base round stopped at its fourth line from the hand-off folder.
     - minor
     - The hand-off copies every script that the rounds source or run.
     - ``make handoff`` and ``make handoff-readback``
