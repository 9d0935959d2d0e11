Find hop and peak step rate
===========================

The specification asks for a find hop of at most 6 cycles without contention and a peak of four find
or union steps a cycle. Sign-off measures neither, and until now the hop was 6 cycles by
construction only. ``make find-hop`` measures both on the RTL. It builds the top-level bench with a
probe bound into the four banks' read stages, runs ``workload``, ``collide`` and ``dense``, and
traces every find, link and merge step in the cycle that its word leaves the SRAM.

- A hop is two consecutive find steps of one chain (origin bank and context), and the second must
  read the pointer that the first forwarded. Both end cycles count, as in the specification's
  table, so two reads five clock edges apart make a 6-cycle hop.
- Contention can only lengthen a hop, so the fastest hop of each ordered pair of banks is its length
  without contention. Every one of the 12 pairs of distinct banks must be seen, and the fastest hop
  of every pair, within one bank too, must be at most 6 cycles.
- A find or union step is the read of ``REQ_FIND``, ``REQ_LINK`` (compare-and-set) or ``REQ_MERGE``
  (merge-add). Halving writes and sequencer commands are not counted. Some cycle must carry a step in
  all four banks.

Result
------

On the RTL of ``0dbd646`` the check passes in 77 s, its build included:

.. list-table:: Hops seen, and fastest hop in cycles (hops at that length)
   :header-rows: 1

   * - Source
     - to bank 0
     - to bank 1
     - to bank 2
     - to bank 3
   * - 0
     - 6,092, 6 (683)
     - 5,181, 6 (705)
     - 5,193, 6 (496)
     - 3,456, 6 (473)
   * - 1
     - 4,496, 6 (507)
     - 3,957, 6 (485)
     - 5,911, 6 (580)
     - 3,864, 6 (504)
   * - 2
     - 4,332, 6 (537)
     - 5,167, 6 (480)
     - 7,074, 6 (641)
     - 4,415, 6 (774)
   * - 3
     - 5,444, 6 (490)
     - 5,380, 6 (475)
     - 5,027, 6 (468)
     - 3,801, 6 (635)

::

   FIGURE find_hops 78790
   FIGURE find_hop_cycles_max_fastest 6
   FIGURE peak_steps_per_cycle 4
   FIGURE peak_cycles 1748
   FIGURE mean_steps_per_busy_cycle 1.38
   FIND_HOP PASS

Cycles with one, two, three and four steps number 275,008, 107,219, 19,813 and 1,748. The peak
is reached, but in 0.4% of the cycles that carry any step.

Bad input
---------

``make find-hop-demo`` applies ``tests/cases/find_hop/request_port_stage.patch`` to a copy of the
RTL, which adds one register stage in front of each bank's request input. That copy still passes
``workload``, ``collide`` and ``dense``, and the check then fails on every pair and on nothing else::

   FIGURE find_hop_cycles_max_fastest 7
   FAIL pair 0 -> 0 fastest hop 7 cycles, above 6
   FIND_HOP FAIL: pair 0 -> 0 fastest hop 7 cycles, above 6 and 15 more
   FIND_HOP DEMO PASS: the check failed on the 7-cycle hop as expected

Limits
------

- The probe reads signals inside ``wsu_bank_pipe``, so it serves the RTL only, and a renamed signal
  stops its build (the check then fails).
- A step whose word is forwarded from the write buffer is traced in the same read stage and counted
  like an SRAM read.
- A find that is returned to its origin for lack of a credit counts as one long hop, which can only
  make hops longer.
- ``long_window`` is left out: its 139 hops did not cover every pair, and one pair's fastest hop there
  was 7 cycles under contention.
