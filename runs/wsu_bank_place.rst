wsu_bank through placement
==========================

The bank was synthesized with ``FIND_CONTEXTS`` = 8 and taken through detailed placement with
``make -f flow/flow.mk place-wsu_bank`` (8 threads), then checked with ``ci-flow`` and
``check-floorplan-wsu_bank``. Timing is at the slow corner with the 5% cell and net derates, 10% on
the SRAMs, the scan flops swapped in and the chains stitched, ideal clocks and placement parasitics.
The SRAM figures rest on the kit's typical-only fakeram views, so every slack here is an estimate.

The first synthesis gave 19,718 cells against the estimate of 21,000, of which 3,493 flops, 30
clock gates and the three SRAMs: 2,534 um2 of cells, 2,781 um2 once every DFFHQNx1 became an
SDFHx1. With 1,756 um2 of SRAMs at 56% this asks for a core of 8,100 um2, so the plan's 90 x 106 um
outline shrank to 85.104 x 99.36 um at the same aspect. The RTL has grown since, and the latest run
synthesized 20,280 cells with 3,499 flops::

    synthesis   Chip area for module '\wsu_bank': 4390.195680
    floorplan   [INFO FLW-0902] Swapped 3499 flops to scan flops.
    place       [INFO FLW-0921] Scan chain 0 on clk: 1167 flops.

Cause and fix
-------------

The first placement stopped in legalization with ``DPL-0033``, with 468 row-end caps failing the
"placed in rows" check. The strips that reserve room for hold buffers in front of the SRAM pins
were hard partial blockages, and the legalizer takes any blockage out of its rows. They are now
soft blockages at 50% density, which global placement honours and legalization ignores.

The second run placed with a setup miss on two input ports. ``req_i_valid`` and ``cmd_valid``
drove the write enables of the request and command FIFOs through a decoder and a 64-bit fan-out,
against the budget that leaves 25% of the period inside the partition. The RTL then registered
those inputs, and the third run met timing.

When ``bank_id`` took the same 75% budget as the other ports, its decode into the request pipeline
(``u_pipe.s2_write``, ``u_pipe.s2_data``) missed by up to 82.6 ps. Each copy ties ``bank_id`` to a
constant at the top, so the SDC now declares a false path from it, with that reason beside it.
Run 5 also ran on one thread. Every flow stage is now pinned to 8 threads, and run 6 on 8 threads
repeated run 4 cell for cell.

Between runs 2 and 3 the CI checks failed on 2,182 supply pins of repair buffers, which the flow
adds after the grid is built. ``global_connect`` now runs after scan stitching and after repair.

.. list-table::
   :header-rows: 1

   * - run
     - RTL or constraint
     - result
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - 1
     - first body
     - DPL-0033 in detailed placement
     - n/a
     - n/a
     - n/a
   * - 2
     - first body
     - placed, 57.0% utilization
     - -8.0
     - -23.1
     - 15
   * - 3
     - inputs registered
     - placed, 56.8% utilization, SLVT 18.4%
     - +44.0
     - 0
     - 0
   * - 4
     - latest
     - placed, 19,443 cells, 57.4% utilization, SLVT 18.9%
     - +78.7
     - 0
     - 0
   * - 5
     - ``bank_id`` given 75% outside
     - placed on one thread
     - -82.6
     - -421.8
     - 8
   * - 6
     - false path from ``bank_id``
     - placed, as run 4
     - +78.7
     - 0
     - 0
   * - 7
     - ``FIND_CONTEXTS`` = 9 (21,114 cells synthesized)
     - placed, 20,164 cells, 58.9% utilization, SLVT 21.7%
     - +78.2
     - 0
     - 0

After run 7 the false path from ``bank_id`` became a zero input delay with ``set_max_delay`` of one
period and no hold check, because the sign-off command fails an input that is cut in every mode.
``make ci-flow`` passed with it, and the early sign-off of the placed bank passes. Detailed
placement was not run again with it.

Run 7 sets ``FIND_CONTEXTS`` to 9, which brings the synthesized bank to 21,114 cells, the count
nearest the estimate of 21,000 (8 contexts gave 20,280). The outline was kept from the first
synthesis, so utilization rose to 58.9%. The worst internal path now starts at the response input
register ``rsp_data_q[54]`` and ends in the context state, at +211.8 ps.

In run 3 the worst path ran from ``u_pipe.live_word[0]``, which a BUFx10 spread over 59 loads, to
the ``u_pipe.s2_data`` registers through 20 levels of logic. In run 4 the ports bind (``scan_out[0]``
at +78.7 ps, then ``sts_active`` and ``req_o_valid``), and inside the bank the SRAM address of the
issue stage, 20 cells from an unnamed flop to ``u_growth.u_macro/addr_in[3]`` at +183.2 ps
(``runs/wsu_bank_place_paths.txt``).

Not checked
-----------

Hold, the fast corner, the clock tree and routing were not run. The shift mode reads cleanly, but
OpenSTA leaves the flops behind the clock gates untimed there (1,986 endpoints), because an ICG with
SE held at 1 passes no edge in it. 110 ``PDN-0110`` warnings remain where an M5 strap straddles the
record SRAMs' east edge, and those vias are simply left out. The network ports reach 14.2 um from
the bank's centre-line edge; placed at the top, that is up to 20.7 um from the die's centre line
for ``u_bank0`` and ``u_bank1``.
