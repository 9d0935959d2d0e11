Open and tied partition ports of the routed top
===============================================

The top connects the five partition copies through their ports, and a few of those ports end in
nothing or take a constant. We listed them from the routed top of the 800 MHz base after its ECO
round, and counted the cells behind each one in the partition's own routed database:

::

   make unused-ports

The databases were ``wsu_top/results/asap7/wsu_top/eco/6_final.odb``,
``wsu_bank/results/asap7/wsu_bank/base/6_final.odb`` and
``wsu_ingress/results/asap7/wsu_ingress/eco/6_final.odb`` of the clean rebuild (``clean_rebuild.rst``) under ``build/flow``, and again as own checks in the clean run of ``2e6c1ab`` (``clean_run.rst``) on its byte-identical databases, with the same counts, the ones sign-off
reads. The run takes about 3 s on one thread.

Method
------

``scripts/unused_ports.tcl`` walks every signal pin of every block instance of the top. An output is
open when its net is missing or holds no other pin or port. An input is tied when its net is driven
by a TIEHI or TIELO cell, past buffers and inverters. A missing or undriven input net would be
listed too, and none was found.

For an open output, the cells behind it are its fan-in cone in the partition, back to flops, macros
and input ports, less every cell with a load outside the cone, repeated until nothing changes. Scan
connections (SI, SE) are not counted as loads, because the chains would be stitched again without
the cell. For a tied input, the cells behind it are those whose every data input comes from the port,
from a tie cell or from such a cell, so that they would fold to a constant. Cells that mix the input
with other signals may simplify too, and their count is given as not determined.

The check fails with ``UNUSED_PORTS FAIL`` when a database cannot be read, when a partition lacks a
listed port, and when one of the expected ports (the four ``sts_stalled`` outputs) is not listed.
``make unused-ports-demo`` gives it a bank database path that does not exist, and it failed as
expected (``UNUSED_PORTS FAIL cannot read build/flow/wsu_bank/results/asap7/wsu_bank/no_such_variant/6_final.odb``).

Results
-------

83 partition pins are open or tied: 16 in each bank and 19 in the ingress. Every bank copy gives the
same counts, because the four copies share one database.

.. list-table::
   :header-rows: 1

   * - Instance
     - Port
     - State
     - Loads in the partition
     - Cells behind it
   * - ``u_bank0`` to ``u_bank3``
     - ``sts_stalled``
     - open
     - 
     - 5 (one SDFH, one OR3, two INV, one BUF), 0.61 um2
   * - ``u_bank0`` to ``u_bank3``
     - ``upd_o_data[0]`` to ``[4]``, ``upd_o_data[31]``
     - open
     - 
     - 1 each, the TIELO that drives it
   * - ``u_bank0``
     - ``bank_id[1:0]``
     - tied 0, 0
     - 1 each
     - 2 buffers each, 5 mixed loads each not determined
   * - ``u_bank1``
     - ``bank_id[1:0]``
     - tied 0, 1
     - 1 each
     - 2 buffers each, 5 mixed loads each not determined
   * - ``u_bank2``
     - ``bank_id[1:0]``
     - tied 1, 0
     - 1 each
     - 2 buffers each, 5 mixed loads each not determined
   * - ``u_bank3``
     - ``bank_id[1:0]``
     - tied 1, 1
     - 1 each
     - 2 buffers each, 5 mixed loads each not determined
   * - ``u_bank0`` to ``u_bank3``
     - ``cmd_data[0]`` to ``[5]``, ``cmd_data[7]``
     - tied 0
     - none
     - 0
   * - ``u_ingress``
     - ``rec_o_data[0]`` to ``[5]``, ``rec_o_data[7]``
     - open
     - 
     - 1 each, the TIELO that drives it
   * - ``u_ingress``
     - ``rec_o_data[45]``
     - open
     - 
     - 1, the TIEHI that drives it
   * - ``u_ingress``
     - ``ctl_data[3]``
     - tied 0
     - 1
     - 4 (one SDFH, one HB4, one INV, one BUF), 0.58 um2, 3 mixed loads not determined
   * - ``u_ingress``
     - ``ctl_data[4]`` to ``[7]``
     - tied 0
     - none
     - 0
   * - ``u_ingress``
     - ``upd_i_data[31]``
     - tied 0
     - 1
     - 4 (one SDFH, two HB4, one BUF), 0.64 um2, 2 mixed loads not determined
   * - ``u_ingress``
     - ``upd_i_data[0]`` to ``[4]``
     - tied 0
     - none
     - 0

Per bank copy 15 cells are determined (5 behind ``sts_stalled``, 6 tie cells behind constant
``upd_o_data`` bits, 4 buffers behind ``bank_id``), and 16 in the ingress, so 76 cells over the
placed unit, under 0.1% of the partitions' cells. The tie cells that drive these inputs at the top
(47 of the top's 59 tie cells) are counted in the top's own cells (``runs/top_cells.rst``).

``bank_id`` is tied by design, so that one bank netlist serves all four copies, and its five mixed
loads per bit would reduce only in a bank built for a fixed number. The ``cmd_data`` bits, the
``ctl_data`` bits 4 to 7 and ``upd_i_data`` bits 0 to 4 have no load inside the partitions, so they
cost nothing there. ``ctl_data[3]`` and ``upd_i_data[31]`` are still registered in the ingress,
although the top holds them at 0. The constant ``upd_o_data`` and ``rec_o_data`` bits are driven by
tie cells inside the partitions, so they cost no logic beyond the tie cell. The banks' constant
``upd_o_data`` bits 0 to 4 and 31 are the same bits that the top ties to 0 at the ingress's
``upd_i_data``.

Not checked
-----------

- The mixed loads of tied inputs were not simplified, so the cells that constant propagation would
  save beyond those listed are not determined.
- Inputs that the top drives from its own flops but holds constant in operation are not found by a
  netlist walk and were not looked for.
- Only the base's ECO databases were read, not the 833 MHz round's, which has the same cells.

The RTL is frozen, so these ports stay as they are and are listed for the next revision.
