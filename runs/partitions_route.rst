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


Fourth run: SRAM leaves, a 20 ps hold margin and the shorter ingress
--------------------------------------------------------------------

The bank's slew pins sat on ``clkbuf_leaf_12_clk_regs``, whose net also carried the clock pins of
the upper record SRAM and the growth SRAM, 30 to 45 um away (the net's box was 29.7 by 45.2 um).
``post_cts.tcl`` now gives each SRAM a leaf buffer of its own beside its clock pin, fed from the
branch that feeds the nearest ungated leaf::

    WSU: g_record\[1\].u_record.u_macro/clk on clkbuf_sram_1, fed from clknet_3_5__leaf_clk_regs like clkbuf_leaf_12_clk_regs

The ingress was reshaped to 97.632 by 103.68 um for the top's floorplan (``runs/wsu_top_route.rst``),
and the hold margin was raised from 10 to 20 ps for the ingress's thin +0.4 ps. The macro placer,
which still checks the placed SRAMs against its own halo, stopped on the new outline until the
ingress's ``MACRO_PLACE_HALO`` was set to the keep-out of 1.08 um::

    [ERROR MPL-0006] Found macro that does not fit in the core.

Both levels were rebuilt from the clock tree (the bank) and from synthesis (the ingress) and judged.
The bank's clock slew fell from 61.3 to 35.7 ps, so its pending row was removed. But the larger
hold margin put delay cells on input port paths, whose hold budget starts at 0% of the period, and
both levels then missed setup at SS on those ports::

    wsu_bank     fail setup/func/SS: -0.048258 ns (at least 0), req_i_data[22] to u_request_fifo.port_data[22]$_DFF_P_/D; 10 of 7437 endpoints miss, by 0.2813 ns in all
    wsu_ingress  fail setup/func/SS: -0.045808 ns (at least 0), lft_data[124] to u_left.u_stream.beat_fields[44]$_DFF_P_/D; 99 of 8038 endpoints miss, by 2.639 ns in all

The bank's path ran through ``hold5783`` (BUFx2) and ``hold2238`` (HB4xp67, 162 ps at SS) ahead of
the input buffer. The bank's hold at FF rose to +15.6 ps and its utilization to 61.6%. The ingress
run was stopped after its slack check. The margin went back to 10 ps, and the remaining hold misses
are left to an ECO stage on the routed databases.


Fifth run: 10 ps hold margin, split clock leaves
-------------------------------------------------

With the margin back at 10 ps, the reshaped ingress's clock tree came out with one leaf on both
sides of the bitmap SRAM::

    fail slew/func/TT: 80.245 ps (at most 60), u_bitmap.drain_word[6]$_SDFFE_PN0P_/CLK; 5 of 3909 pins over

Its buffer ``clkbuf_leaf_97_clk_regs`` stood at x 58.4 um, east of the bitmap, and five of its
twelve flops at x 37 um, west of it, so the leaf's wire went round or over the SRAM. After the
tree, ``post_cts.tcl`` now splits every leaf whose sinks span more than the cluster diameter
(30 um, half perimeter) at the widest gap between them, and gives the far group a buffer of the
same master fed from the same branch::

    WSU: clkbuf_leaf_11_clk_regs split, 5 of 20 sinks to clkbuf_split_7

The bank split 10 leaves and the ingress 6. Both were rebuilt from the clock tree and judged with
``--record``; both give SIGNOFF PASS in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - wsu_bank
     - wsu_ingress
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup, func, SS / TT / FF
     - +45.7 / +120.5 / +158.9 ps
     - +13.8 / +102.3 / +149.9 ps
   * - Hold, func and shift, SS / TT / FF
     - +26.6 / +13.4 / +5.8 ps
     - +27.3 / +15.1 / +7.6 ps
   * - Setup, shift, SS
     - +2,233 ps
     - +2,201 ps
   * - Placed cells
     - 22,951
     - 23,923
   * - Utilization, sign-off's count
     - 59.9%
     - 56.5%
   * - Clock latency, skew, slew at TT
     - 258 ps, 21 ps, 37.6 ps
     - 259 ps, 51 ps, 24.0 ps
   * - Port register skew
     - 8.5 ps
     - 16.6 ps
   * - Power (top's workload), leakage
     - 22.2 mW, 0.45 mW
     - 22.1 mW, 0.43 mW
   * - IR drop (limit 0.7%)
     - 0.38%
     - 0.33%
   * - Router markers, DRC, stock markers not judged
     - 0, 0, 10,786
     - 0, 0, 11,138

The ingress's setup fell from +31.8 to +13.8 ps. Its worst paths now start at the ``lft_valid``
and ``lft_data`` ports on the shorter west edge. Hold at FF rose from +0.4 to +7.6 ps.
