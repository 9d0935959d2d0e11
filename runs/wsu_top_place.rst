wsu_top through placement
=========================

The top was synthesized against the partitions' placed views and taken through detailed placement
with ``make -f flow/flow.mk place-wsu_top``. The four banks and the ingress are macros from their
abstract LEF and from Liberty written one corner a session. Timing is at the slow corner with the
derates, scan flops and chains in, ideal clocks and placement parasitics. The partition views come
from placed, untimed-tree blocks on typical-only SRAM models, so every figure here is an estimate.

Synthesis gave 15,154 cells, of which 15,149 are the top's own against the estimate of 13,000, with
3,819 flops. The floorplan follows the plan's picture on a 278.208 x 216.0 um die: banks at the
corners, the ingress at the bottom of the middle column and the spine above it, 7.776 um column
channels and an 8.64 um row channel, and port strips of 5.184 um (west, east) and 6.48 um (south)::

    [INFO FLW-0931] u_bank0 at 5.184 114.48 R0
    [INFO FLW-0931] u_bank1 at 187.92 114.48 MY
    [INFO FLW-0931] u_bank2 at 5.184 6.48 MX
    [INFO FLW-0931] u_bank3 at 187.92 6.48 R180
    [INFO FLW-0931] u_ingress at 98.064 6.48 R0
    [INFO FLW-0921] Scan chain 14 on clk: 3750 flops.
    [INFO FLW-0921] Scan chain 15 on cfg_clk: 69 flops.

Cause and fix
-------------

Synthesis first stopped in elaboration, because slang elaborates every file it is given and the
partitions' own files name modules that the top does not read. The top now reads none of the
partitions' files and takes ``wsu_bank`` and ``wsu_ingress`` from their Liberty views.

The power grid then stopped with ``PDN-0179``. The rails of the port strips and channels, 3 to
6.5 um wide, met no M7 strap at a pitch of 10.8 um. M5 straps at a pitch of 5.4 um and an offset of
1.3 um now carry the rails up in every strip and channel, and stop at the partitions.

The first placed top reported 864 failing endpoints and a WNS of -2,242.7 ps on every port into
the ingress. The views written from a placed block carry a clock tree path equal to its unbuffered
clock net, 2.0 to 3.6 ns at the slow corner, which the top took as the partitions' insertion
delay. The views step now drops those arcs, so that the top times the partitions' registers at their
clock pins, as it times its own before the trees are built.

Reading the SDC in each mode then showed that ``get_ports -regexp`` had matched none of
``scan_in[0]`` to ``scan_in[14]``, so those ports had no delay in run 4. They are now named one by
one, and run 5 repeated the placement with them constrained.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - 1
     - partitions' files read
     - elaboration failed
     - n/a
     - n/a
     - n/a
   * - 2
     - partitions as Liberty black boxes
     - PDN-0179
     - n/a
     - n/a
     - n/a
   * - 3
     - M5 straps in the top's rows
     - placed, views with clock tree paths
     - -2,242.7
     - -1,037,357.8
     - 864
   * - 4
     - clock tree paths dropped
     - placed, 15,766 cells, 78.7% utilization, SLVT 4.5%
     - +143.8
     - 0
     - 0
   * - 5
     - scan ports named one by one
     - placed, 15,782 cells, 78.7% utilization, SLVT 4.5%
     - +137.4
     - 0
     - 0
   * - 6
     - views of the 9-context bank and of the ingress with its reset budget
     - placed, 15,794 cells, 78.7% utilization, SLVT 4.5%
     - +121.3
     - 0
     - 0

In run 6 the ports bind first (``u_bank0/scan_out[1]`` to ``scan_out[1]`` at +121.3 ps, then
``cor_ready`` into the ingress). Inside the top the worst path runs from ``u_bank0/sts_links[1]``
through a carry chain into ``u_status.links[11]`` at +172.3 ps. In run 5 it was the same chain into
``u_status.links[13]``. The crossbar stages keep +223.7 ps (bank to crossbar) and +907.2 ps
(crossbar to bank), and the longest stretch from a bank's network pin to its next cell is 117.1 um,
inside the 120 um that cycles 3 and 4 are sized for (``runs/wsu_top_place_paths.txt``).

Not checked
-----------

In func mode ``check_setup`` still finds 104 unconstrained endpoints: the top's update and record
buffers (``u_upd_arbiter``, ``u_sequencer.u_records``) store bits that the partitions tie to 0
(``upd_o_data[4:0]`` and ``[31]`` of every bank, ``rec_o_data[1]`` and ``[39]`` of the ingress), and a
partition's view has no arc to a tied output. Dropping those bits at the top would clear them.

Hold, the fast corner, the trees and routing were not run, nor the IR drop of the M6 to M9 grid.
The top's timing is only as good as the placed views: the partitions' clock pins carry their
unbuffered clock nets (837 fF on ``wsu_bank``), and the top's tree will have to be balanced against
the routed views' insertion delays. The partitions' network ports reach up to 20.7 um from the
die's centre line, against the plan's 15 um, because 264 network pins on one M4 edge need 12.7 um.
