Seixal-WSU interface
====================

This document lists what is seen at the ports and registers of the unit and of its two partitions, with the outcome wherever requests can meet on one address or resource. The function behind them is in the specification (doc/spec.rst).

Top ports
---------

All ports except the AXI4-Lite channels are sampled and driven on the rising edge of ``clk``. The AXI4-Lite channels use ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.25 ns
   * - ``cfg_clk``
     - in
     - 1
     - ``clk`` divided by two, synchronous, rising edges on every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous, active low, at least 16 ``clk`` cycles
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration reset, synchronous to ``cfg_clk``, active low, at least 8 ``cfg_clk`` cycles
   * - ``lft_valid``, ``lft_ready``
     - in, out
     - 1, 1
     - left decoder stream handshake. A beat moves when both are 1
   * - ``lft_data``
     - in
     - 256
     - four record slots
   * - ``lft_last``
     - in
     - 1
     - final beat of the window from this side
   * - ``rgt_valid``, ``rgt_ready``, ``rgt_data``, ``rgt_last``
     - 
     - 
     - right decoder stream, as left
   * - ``cor_valid``, ``cor_ready``
     - out, in
     - 1, 1
     - correction stream handshake. ``cor_valid`` is a register output of the skid buffer, and ``cor_ready`` drives its flops and the sequencer's count of drains in progress
   * - ``cor_data``
     - out
     - 128
     - 32 vertices, 4 edge bits each, from the skid buffer's registers
   * - ``cor_last``
     - out
     - 1
     - beat 127 of a window, from the skid buffer's registers
   * - ``s_axil_*``
     - 
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data, all five channels. ``awprot`` and ``arprot`` are ignored
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 1 during scan test, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - scan chains: bits 3b to 3b+2 bank b, 12 to 14 the ingress, 15 to 17 the top's ``clk`` registers, 18 its ``cfg_clk`` registers

Stream rules
~~~~~~~~~~~~

- ``lft_ready`` and ``rgt_ready`` are 0 at every ``clk`` edge that samples ``rst_n`` low and until the sequencer opens a window after the reset. A beat offered in the first cycle after the reset waits. ``cor_valid`` is 0 from the second edge that samples ``rst_n`` low.
- A side's ``ready`` falls after its ``last`` beat and rises again when the next window opens. The two sides may finish in either order.
- ``cor_valid`` stays 1 from the first beat of a window's drain to its ``cor_last`` beat, and each beat waits for ``cor_ready``. Back-pressure on ``cor_ready`` stalls only the drain. The next window loads, grows and peels while it waits, up to its own drain, and a third window waits until a bitmap half is free.
- The ``cor_*`` ports are driven by a two-entry skid buffer in the top. A beat reaches the port one ``clk`` cycle after the ingress's drain sends it, and this cycle counts in the throughput figure (first accepted record beat to the accepted ``cor_last`` beat). With ``cor_ready`` held high a beat leaves every cycle. When ``cor_ready`` falls, the buffer takes the beats already sent, up to two, and the drain stops on the registered ready. Beats keep their order, and ``cor_data`` and ``cor_last`` hold while ``cor_valid`` is 1 and ``cor_ready`` is 0.

Registers
---------

Byte addresses on the AXI4-Lite slave. Every register is 32 bits and word aligned. Reads of unmapped addresses return 0, and writes to read-only or unmapped addresses are ignored. Both answer OKAY. Byte strobes are honoured on CTRL and EXPERIMENT and ignored on COMMAND. ``BVALID`` and ``RVALID`` are 0 from the second ``cfg_clk`` edge that samples ``cfg_rst_n`` low.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5753_0200
     - unit identifier and version (revision B)
   * - 0x004
     - CTRL
     - RW
     - 0x0000_6001
     - [0] ENABLE: windows are opened only while 1, and the window count is cleared while 0. [1] CLOSE_FIRST: 1 closes the lower face of window 1, the first window to take a beat after ENABLE rises or ``rst_n`` ends. [15:8] MAX_ROUNDS: grow rounds before the round-limit error, 1 to 255, reset 96
   * - 0x008
     - COMMAND
     - WO
     - 
     - [0] write 1 to clear the status registers 0x010 to 0x03C
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] BUSY: a window is between its opening and its drain command. [1] DRAINING: a correction stream is in progress. [2] FACE_LOWER_CLOSED and [3] FACE_UPPER_CLOSED: the faces of the window in WINDOW
   * - 0x010
     - WINDOWS
     - RO
     - 0
     - windows whose figures were latched (at their drain command) since reset or clear
   * - 0x014
     - RECORDS
     - RO
     - 0
     - last window: records accepted
   * - 0x018
     - IGNORED
     - RO
     - 0
     - last window: records with crossing growth below 2
   * - 0x01C
     - ROUNDS
     - RO
     - 0
     - last window: grow rounds
   * - 0x020
     - CLUSTERS
     - RO
     - 0
     - last window: clusters
   * - 0x024
     - ODD
     - RO
     - 0
     - last window: odd clusters without boundary left at the end of growth
   * - 0x028
     - BOUNDARY
     - RO
     - 0
     - last window: clusters with a boundary
   * - 0x02C
     - LINKS
     - RO
     - 0
     - last window: vertices that stopped being roots (live vertices minus roots)
   * - 0x030
     - RESIDUAL
     - RO
     - 0
     - last window: vertices with charge left after the peel
   * - 0x034
     - CYCLES
     - RO
     - 0
     - last window: cycles from the window's first accepted beat, with or without a valid record, to the drain command
   * - 0x038
     - MAX_CYCLES
     - RO
     - 0
     - largest CYCLES since reset or clear
   * - 0x03C
     - ERRORS
     - RO
     - 0
     - sticky: [0] a window ended growth stuck, [1] a window hit MAX_ROUNDS, [2] a window had residual charge
   * - 0x040
     - EXPERIMENT
     - RW
     - 0
     - [15:0] LENGTH: windows in the experiment. The upper face of window number LENGTH is closed, and 0 closes no upper face
   * - 0x044
     - WINDOW
     - RO
     - 0
     - [15:0] number of the window that took the latest first beat since ENABLE rose or ``rst_n`` ended, saturating at 65,535. 0 while ENABLE is 0

Bits of CTRL and EXPERIMENT outside their fields read 0 and ignore writes.

STATUS, WINDOW and the status registers belong to the core domain and reset with ``rst_n``. CTRL, EXPERIMENT and the AXI4-Lite slave reset with ``cfg_rst_n``. A COMMAND clear leaves STATUS, WINDOW and the window count as they are, so it never moves a face. A read returns the register's level at the ``cfg_clk`` edge that samples it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two unions on one root
     - Both compare-and-sets are serialised in the root's bank. The first that finds the root with the size it read links. The second fails and restarts its finds, and then links under the new root or finds both ends in one cluster. Which union links first is free. Membership is the same either way.
   * - A halving write against a link
     - The halving write sets the parent of a non-root only, to a vertex read earlier on the same path, which is still an ancestor. It never changes a root, so it cannot undo a link. It may be dropped.
   * - Two merge-adds on one root in consecutive cycles
     - The second reads the first's result through write forwarding. Sizes add, parities XOR and boundaries OR, in either order.
   * - A repeated root in one beat
     - Records are taken in slot order. The first record of a new root writes the root-seen bit and the root map. Later records of that root, in the same beat or the next, read the mapped vertex through write forwarding and become children.
   * - Two corrections in one bitmap word
     - Toggles to one word are merged in the ingress's write buffer, and a read compares with it, so no toggle is lost in any order.
   * - Both ends of an edge peel at once
     - The peel messages cross. The end with the lower vertex number, or the decoder root, applies the toggle once. The outcome satisfies the correction property either way. A face edge never crosses, because a face node is never a leaf.
   * - Two face edges of one tree
     - Both face nodes are boundaries, so the leaf peel stops at each, and with no boundary root the tree left is a path between them. After the ingress answers ``CTL_RELEASE`` with ``par = 0``, the first bank in bank order with ``sts_face`` = 1 releases its face edge of the lowest vertex number. The charge then peels along the path into the other face node, whose edge is removed as its vertex's only edge, so the tree leaves no face edge in the forest. Which face edge is released is fixed by bank order and vertex number, not by message timing.
   * - A face release against a leaf chain
     - ``CMD_RELEASE`` is sent only while the unit is quiescent, after the ingress has answered ``par = 0``, and the sequencer waits until quiescent again before it looks at ``sts_face``. No peel message is in flight when a face edge is released, so a release never meets a leaf on an edge, and ``sts_face`` is never read while a face edge is being removed.
   * - A write of CTRL or EXPERIMENT during traffic
     - Both are sampled at a window's first accepted beat on either stream, so a write applies from the next window to take a beat. A write whose address and data are both taken at least 2 ``clk`` cycles before that beat applies to that window, and one taken later applies to the next, provided no earlier write response is waiting. The window in progress keeps its faces, which the banks hold from ``CMD_WIN_START``, and its MAX_ROUNDS. Writing LENGTH = 3 while window 2 runs still closes the upper face of window 3, while a LENGTH or CLOSE_FIRST for a window already numbered has no effect. ENABLE = 0 opens no further window and clears the window count. A window in progress finishes, and so does a window that is open but has taken no beat, which is numbered at its first beat from the registers as they are then. The first window to take a beat after ENABLE rises again is window 1.
   * - An AXI4-Lite write during a window
     - A COMMAND clear takes effect within 4 ``clk`` cycles. The window in progress still latches its figures when it drains.
   * - An AXI4-Lite read during a window
     - Returns the registers' current levels. The last-window registers change together when a window drains. A read in the same ``cfg_clk`` cycle may return either the old or the new set for each register.
   * - Both AXI4-Lite channels at once
     - A write and a read are served independently. A read of COMMAND returns 0.

Bank ports
----------

The bank's ports are register outputs or register inputs with at most one gate between. Flow control uses credits: the sender may send while it holds a credit, and the receiver pulses ``*_credit`` for one cycle each time an entry leaves its buffer. Each sender starts with 4 credits after reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and registered core reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 
     - 1, 1, 3, 3
     - scan, three chains
   * - ``bank_id``
     - in
     - 2
     - tied at the top to the bank number
   * - ``req_o_valid``, ``req_o_data``, ``req_o_credit``
     - out, out, in
     - 1, 64, 1
     - request network output
   * - ``req_i_valid``, ``req_i_data``, ``req_i_credit``
     - in, in, out
     - 1, 64, 1
     - request network input
   * - ``rsp_o_valid``, ``rsp_o_data``, ``rsp_o_credit``
     - out, out, in
     - 1, 64, 1
     - response network output
   * - ``rsp_i_valid``, ``rsp_i_data``, ``rsp_i_credit``
     - in, in, out
     - 1, 64, 1
     - response network input
   * - ``cmd_valid``, ``cmd_data``, ``cmd_credit``
     - in, in, out
     - 1, 39, 1
     - commands from the sequencer
   * - ``sts_idle``
     - out
     - 1
     - no scan, context, buffered message or pending write
   * - ``sts_grew``
     - out
     - 1
     - an edge changed state in the last grow pass, a face edge included
   * - ``sts_face``
     - out
     - 1
     - a face edge of the bank is still in the forest, exact during the release
   * - ``sts_active``, ``sts_links``, ``sts_clusters``, ``sts_odd``, ``sts_boundary``, ``sts_residual``
     - out
     - 11, 12, 11, 11, 11, 11
     - the bank's figures: active vertices of the last query pass, links of the window, cluster counts of the last preparation, residual charges of the last check
   * - ``upd_o_valid``, ``upd_o_data``, ``upd_o_credit``
     - out, out, in
     - 1, 26, 1
     - updates to the ingress

Bank port words
~~~~~~~~~~~~~~~

Every word is packed with its first field in the most significant bits. Other codes are not sent.

.. list-table:: Network message, 64 bits (``req_*_data``, ``rsp_*_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - ``op``
     - request or response code, below
   * - 59:58
     - ``org``
     - bank of the context that sent the request
   * - 57:54
     - ``ctx``
     - that context's number
   * - 53:42
     - ``va``
     - target vertex, whose bank is ``va[1:0]``
   * - 41:30
     - ``vb``
     - second vertex
   * - 29:18
     - ``num``
     - cluster size, or a peel direction in ``num[2:0]``, or a ``REQ_SETBITS`` selection in ``num[1:0]``
   * - 17
     - ``par``
     - parity or charge
   * - 16
     - ``bnd``
     - boundary
   * - 15
     - ``flag``
     - halve (``REQ_FIND``), edge N (``REQ_GROW``), bit S (``REQ_SETWS``)
   * - 14
     - ``side``
     - 0 left, 1 right
   * - 13:6
     - ``rid``
     - decoder root number
   * - 5:0
     - ``spare``
     - not read

.. list-table:: Network codes
   :header-rows: 1

   * - Word
     - Codes
   * - request
     - 1 ``REQ_FIND``, 2 ``REQ_HALVE``, 3 ``REQ_LINK``, 4 ``REQ_MERGE``, 5 ``REQ_GROW``, 6 ``REQ_SETWS``, 7 ``REQ_PEEL``, 8 ``REQ_SETBITS``
   * - ``REQ_SETBITS`` selection
     - 0 active latch := ``par``, 1 E edge := forest, 2 N edge := forest, 3 member bit of ``side`` := 1 and root number := ``rid``
   * - response
     - 1 ``RSP_FOUND``, 2 ``RSP_LINK_OK``, 3 ``RSP_LINK_FAIL``, 4 ``RSP_MERGE_OK``, 5 ``RSP_PEEL_END``, 9 ``RSP_RET_FIND``, 12 ``RSP_RET_MERGE``, 15 ``RSP_RET_PEEL`` (a request returned whole to its origin)

.. list-table:: Bank command, 39 bits (``cmd_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 38:35
     - ``op``
     - command code, below
   * - 34:23
     - ``va``
     - vertex
   * - 22:11
     - ``vb``
     - mapped vertex of the root (``CMD_CHILD``)
   * - 10
     - ``side``
     - 0 left, 1 right
   * - 9:2
     - ``rid``
     - decoder root number
   * - 1
     - ``par``
     - charge, or lower face closed (``CMD_WIN_START``)
   * - 0
     - ``bnd``
     - boundary, or upper face closed (``CMD_WIN_START``)

.. list-table:: Bank command codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 1
     - ``CMD_WIN_START``
     - clear the live-word map and counters, take the faces
   * - 2
     - ``CMD_NEWROOT``
     - ``va`` is the first vertex of root (``side``, ``rid``) with ``par`` and ``bnd``
   * - 3
     - ``CMD_CHILD``
     - ``va`` joins the root whose mapped vertex is ``vb``
   * - 4
     - ``CMD_QUERY``
     - query pass
   * - 5
     - ``CMD_GROW``
     - grow pass
   * - 6
     - ``CMD_UNION``
     - union pass
   * - 7
     - ``CMD_PREP``
     - peel preparation, first pass
   * - 8
     - ``CMD_LINKS``
     - peel preparation, second pass
   * - 9
     - ``CMD_LEAVES``
     - peel leaf scan
   * - 10
     - ``CMD_VPEEL``
     - ``va`` loses its edge to decoder root ``side``, with the charge in ``par``
   * - 11
     - ``CMD_CHECK``
     - residual-charge scan
   * - 12
     - ``CMD_RELEASE``
     - release the bank's first face edge still in the forest

.. list-table:: Update, 26 bits (``upd_o_data``, ``upd_i_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 25:24
     - ``op``
     - 1 ``UPD_TOGGLE``: flip correction bit (``vertex``, ``edge``). 2 ``UPD_VDEG``: decoder root (``side``, ``rid``) gains a forest edge to ``vertex``. 3 ``UPD_VPEEL``: that root loses the edge and takes ``charge``
   * - 23:12
     - ``vertex``
     - vertex
   * - 11:10
     - ``edge``
     - 0 E, 1 N, 2 L, 3 R, also the bit order of a correction beat
   * - 9
     - ``side``
     - 0 left, 1 right
   * - 8:1
     - ``rid``
     - decoder root number
   * - 0
     - ``charge``
     - charge moved by ``UPD_VPEEL``

Ingress ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and registered core reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 
     - 1, 1, 3, 3
     - scan, three chains
   * - ``lft_*``, ``rgt_*``
     - 
     - 
     - as at the top, but the readies are 0 only from the second edge that samples the ingress's ``rst_n`` low. The top gates them with its ``rst_n`` pin
   * - ``cor_*``
     - 
     - 
     - as at the top, to the top's skid buffer. ``cor_ready`` comes from a register in the top
   * - ``rec_o_valid``, ``rec_o_data``, ``rec_o_credit``
     - out, out, in
     - 1, 38, 1
     - record operations and answers to the sequencer
   * - ``rec_o_idle``
     - out
     - 1
     - no record, update, scan or pending leaf in the ingress
   * - ``rec_o_half_free``
     - out
     - 1
     - a bitmap half is free for a new window
   * - ``rec_o_records``, ``rec_o_ignored``
     - out
     - 14, 14
     - counts of the window being loaded
   * - ``ctl_valid``, ``ctl_data``
     - in
     - 1, 3
     - commands from the sequencer, always accepted
   * - ``upd_i_valid``, ``upd_i_data``, ``upd_i_credit``
     - in, in, out
     - 1, 26, 1
     - updates from the banks, through the top's arbiter

Ingress port words
~~~~~~~~~~~~~~~~~~

The update word is the bank's, above.

.. list-table:: Record operation, 38 bits (``rec_o_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 37:35
     - ``op``
     - 1 ``REC_NEWROOT`` and 2 ``REC_CHILD``, sent on as the bank commands of the same name. 3 ``REC_VPEEL``, sent on as ``CMD_VPEEL``. 4 ``REC_LOAD_END``: both streams have delivered their last beat. 5 ``REC_RELEASED``: answer to ``CTL_RELEASE``, with ``par`` = 1 if a root was released
   * - 34:23
     - ``va``
     - vertex
   * - 22:11
     - ``vb``
     - mapped vertex of the root
   * - 10
     - ``side``
     - 0 left, 1 right
   * - 9:2
     - ``rid``
     - decoder root number
   * - 1
     - ``par``
     - parity or charge
   * - 0
     - ``bnd``
     - boundary

.. list-table:: Control word, 3 bits (``ctl_data``)
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 1
     - ``CTL_WIN_START``
     - open a window on the free bitmap half
   * - 2
     - ``CTL_PEEL``
     - decoder-root leaf scan
   * - 3
     - ``CTL_RELEASE``
     - release one boundary root of degree 1
   * - 4
     - ``CTL_DRAIN``
     - drain the window's bitmap half
   * - 5
     - ``CTL_PREP``
     - clear the degree and member sums of the seen roots
