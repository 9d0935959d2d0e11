Partitions through routing and first sign-off
=============================================

Both partitions were taken from placement through the clock tree, global and detailed routing,
fill and GDS with ``make final-wsu_bank`` and ``make final-wsu_ingress`` (8 threads each, side by
side), and then judged with ``signoff run signoff/LEVEL.toml`` in both modes. The flow scripts are
those of commit ``6a738a3`` with the hold margin and scan changes noted below. The SRAM views are
typical only, so every slack that touches an SRAM is an estimate.

Clock tree and hold
-------------------

The first tree of the bank stopped in its hold repair::

    [INFO RSZ-0046] Found 3322 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4440 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The repair margin was 15 ps and the platform bars the HB delay cells with every ``*xp*`` cell. Most
endpoints were scan inputs whose real slack was a few picoseconds, and the SRAM data inputs, which
need about 50 ps and took five or six plain buffers each. With a 5 ps margin and the HB cells
allowed in ``post_cts.tcl`` the bank found 1,527 endpoints and the ingress 649, and both repaired
in under a minute. The SRAM clock pins hung on the register tree 4 to 20 um from a leaf buffer.

Global routing had no overflow at either level (M2 46%, M3 49% at the bank, the busiest layers)
and repaired the last hold endpoints at the bank (110 buffers) and the ingress (142).

Detailed routing
----------------

The ingress routed clean. The bank ended its 64 iterations with one marker::

    violation type: Metal Spacing
        srcs: inst:g_record\[0\].u_record.u_macro net:g_record\[1\].u_record.read_data\[0\]
        bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

The two record SRAMs were stacked with no gap, and the upper one's ``rd_out[0]`` pin lies 48 nm
above its lower edge, so its wire ran against the lower SRAM's obstruction. The SRAMs now stand
1.08 um apart.

First sign-off
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - wsu_bank
     - wsu_ingress
   * - Verdict
     - FAIL: structure, routing, electrical, record
     - FAIL: structure, record
   * - Setup, func, SS
     - +36.8 ps
     - +13.6 ps
   * - Hold, func, FF
     - +2.9 ps
     - +0.8 ps
   * - Setup, shift, SS
     - +2,224 ps
     - +2,201 ps
   * - Placed cells
     - 22,487
     - 23,938
   * - Utilization
     - 62.9%
     - 56.8%
   * - Clock latency, skew
     - 258 ps, 38 ps
     - 257 ps, 68 ps
   * - Port register skew
     - 8.8 ps
     - 44.4 ps
   * - Clock slew
     - 54.9 ps
     - 42.7 ps
   * - Power (top's workload)
     - 22.6 mW
     - 22.6 mW
   * - IR drop
     - 0.25%
     - 0.42%
   * - Router markers, DRC
     - 1, 0
     - 0, 0

The failures and what followed:

- ``structure``: outputs driven by tie cells (spare bits and constant op bits of the update and
  record formats) and unread inputs (reserved record bits, spare fields, ``test_mode``). They are
  fields of formats that every level shares, and are now listed under ``[[allow]]`` with the field
  each bit belongs to.
- ``electrical``: ``scan_out[1]`` and ``scan_out[2]`` of the bank met logic with no buffer, because
  timing repair had removed their port buffers on a path that the functional clock times tightly.
  The stitcher now gives every scan_out its own buffer, kept out of repair.
- ``routing``: the M4 marker above.
- ``record``: ``runs/signoff.csv`` did not exist yet.

The hold figures left little room for flat timing, which can read a partition a few picoseconds
worse than its own run, so the repair margin is now 10 ps. The bank's floorplanned utilization
was 59.7% against the 56% start, because nine find contexts came to more cells than the first
synthesis, so its outline grew to 88.128 by 101.52 um and the top with it.

Second run
----------

With those changes (commits ``b70b374`` and ``79afa5a``) both partitions were built again from the
floorplan. The bank's clock tree hold repair at a 10 ps margin found 2,643 endpoints and added 4.7%
of area. Both routed with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - wsu_bank
     - wsu_ingress
   * - Verdict
     - FAIL: grid, ir, clocks
     - FAIL: grid, ir
   * - Setup, func, SS
     - +37.1 ps
     - +22.3 ps
   * - Hold, func and shift, FF
     - +6.5 ps
     - +4.2 ps
   * - Placed cells
     - 23,177
     - 24,261
   * - Utilization (sign-off's count)
     - 60.3%
     - 57.2%
   * - Clock latency, skew
     - 256 ps, 39 ps
     - 255 ps, 52 ps
   * - Port register skew
     - 13.2 ps
     - 28.4 ps
   * - Clock slew at TT
     - 63.8 ps
     - 43.0 ps
   * - Router markers, DRC
     - 0, 0
     - 0, 0

The grid check found the new scan_out buffers' supply pins on no net::

    fail pins: 6 supply pins are on no net of their kind (global_connect ties cells that were
    added late): scan_out_0_buffer/VDD, scan_out_0_buffer/VSS, ...

``global_connect`` passes over instances that are kept out of repair, so the stitcher now ties
them itself, and the IR analysis, which stopped on those pins, can run. One bank leaf of ten flops
behind a BUFx12 reached 63.8 ps of clock slew at the typical corner against 60 ps, so the tree's
leaves are now kept to 20 sinks within 30 um.


Third run
---------

With the supply pins tied and smaller tree leaves (commit ``d06a06e``), both partitions were built
again from global placement and judged with ``--record``, which wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - wsu_bank
     - wsu_ingress
   * - Verdict
     - FAIL: clocks (slew at TT)
     - SIGNOFF PASS
   * - Setup, func, SS
     - +43.0 ps
     - +31.8 ps
   * - Hold, func and shift, FF
     - +6.5 ps
     - +0.4 ps
   * - Setup, shift, SS
     - +2,231 ps
     - +2,219 ps
   * - Placed cells, SLVT
     - 22,972, 19.3%
     - 23,826, 8.2%
   * - Utilization, floorplanned and routed
     - 56.3%, 59.5%
     - 55.4%, 56.0%
   * - Clock latency, skew, slew at TT
     - 257 ps, 34 ps, 61.3 ps
     - 245 ps, 37 ps, 58.5 ps
   * - Port register skew
     - 9.2 ps
     - 18.3 ps
   * - Power (top's workload), leakage
     - 22.2 mW, 0.45 mW
     - 22.0 mW, 0.43 mW
   * - IR drop (limit 0.7%)
     - 0.26%
     - 0.54%
   * - Router markers, DRC, stock markers not judged
     - 0, 0, 10,811
     - 0, 0, 9,625
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 28 of 30, 18 of 20

The bank's remaining failure::

    fail slew/func/TT: 61.327 ps (at most 60), u_pipe.s2_data[78]$_DFFE_PP_/CLK; 4 of 3608 pins over

The pin sits on a leaf of 15 flops behind a BUFx12, itself one of eight loads of the buffer above.
Smaller clusters lowered the worst pin from 63.8 ps but spread the miss over four pins. It is listed
in ``signoff/pending``; a shorter distance between tree buffers or a scripted ECO on the routed
bank is the next step. The ingress passes hold with only 0.4 ps to spare, which flat timing may
not confirm.
