Cells of the routed top by kind
===============================

The top's own cells grew from 15,017 synthesized to 19,939 routed. We counted the routed top of the
800 MHz base after its ECO round by kind, from instance names and masters:

::

   make top-cells
   make top-cells-timing

The database was ``wsu_top/results/asap7/wsu_top/eco/6_final.odb`` of the clean rebuild (``clean_rebuild.rst``) under ``build/flow``, and again as own checks in the clean run of ``2e6c1ab`` (``clean_run.rst``) on its byte-identical databases, with the same counts, and the
synthesized netlist ``wsu_top/results/asap7/wsu_top/base/1_2_yosys.v``. ``make top-cells`` took about
2.5 s. With ``TOP_CELLS_VARIANT=eco833`` the 833 MHz round's database gives the same counts.

Classes
-------

``scripts/top_cells.tcl`` gives each instance the first class whose name and master patterns both
match, and fails with ``TOP_CELLS FAIL`` when any instance matches none or the classes do not sum to
the database's instances. ``make top-cells-demo`` adds one buffer named ``spare_buffer_0`` in memory,
and the check failed on it as expected.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - What needs them
   * - port buffers (``input*``, ``output*``)
     - 754
     - 74.37
     - the port budgets and the driving cells and loads of the SDC
   * - repair buffers (``place*``, ``wire*``, ``load_slew*``)
     - 987
     - 101.01
     - slew, capacitance and long wires, and setup
   * - hold buffers (``hold*``: 3,110 HB4, 101 BUF)
     - 3,211
     - 324.77
     - hold at FF, in part only (see below)
   * - clock tree from CTS (``clkbuf_*``, ``clkload*``, ``delaybuf_*``)
     - 838
     - 152.36
     - clock slew and skew; 307 of them are ``clkload`` dummy loads
   * - clock tree fixes (``clkbuf_split_*``, ``clkbuf_mixed_*``, ``eco_clkbuf_*``)
     - 46
     - 10.82
     - clock slew under 60 ps at TT
   * - clock delay buffers (``cfg_clk_delay_*``, ``partition_clk_delay_*``, ``gate_clk_delay_*``)
     - 63 (18, 13, 32)
     - 6.43
     - port skew across the levels, and clk to cfg_clk paths
   * - scan flops (SDFH)
     - 3,744
     - 1,366.45
     - every synthesized DFFHQN, swapped one for one
   * - scan port buffers (``scan_out_*_buffer``)
     - 2
     - 0.15
     - scan chains ending at a port
   * - tie cells
     - 59 (4 TIEHI, 55 TIELO)
     - 2.58
     - constants, 47 of them on partition inputs (``runs/top_unused_ports.rst``)
   * - flops without scan
     - 0
     - 0
     - 
   * - clock gates (ICG)
     - 53
     - 13.91
     - the synthesized gates
   * - combinational logic
     - 10,182
     - 955.37
     - the synthesized logic
   * - **own cells**
     - **19,939**
     - **3,008.22**
     - 

Apart from these, the database holds 6,494 tap cells (189.37 um2), 16,306 fill cells (350.08 um2),
53,994 decap cells (14,086.20 um2) and the five partitions.

Growth from synthesis
---------------------

The synthesized top has 3,744 flops, 53 clock gates, 2 tie cells, 1,036 buffers and 10,182 other
combinational cells. The routed top keeps exactly 10,182 combinational cells and none of the
synthesized buffers, which the flow removes before placement. The growth of 4,922 cells is therefore
754 port buffers, 987 repair buffers, 3,211 hold buffers, 947 clock tree cells, 2 scan port buffers
and 57 more tie cells, less the 1,036 synthesized buffers. Hold buffers make up two thirds of it.

Need by timing
--------------

``make top-cells-timing`` times the top with the partitions' Liberty views (the bank's base, the
ingress's ECO) and its SPEF in four OpenROAD sessions: FF and SS, each in func and shift mode of
``constraints/wsu_top.sdc``. It took 45 s. For each hold buffer it takes the worst hold slack through
its output over the sessions. Hold buffers in a chain share their paths, so in each session
floor(slack / largest delay) of a chain's buffers could go, and the least over the sessions is
taken.

.. list-table::
   :header-rows: 1

   * - Worst hold slack through the buffer
     - Hold buffers
   * - under 10 ps
     - 31
   * - 10 to 25 ps
     - 338
   * - 25 to 50 ps
     - 1,891
   * - 50 to 100 ps
     - 698
   * - 100 ps or more
     - 249
   * - no timed path in any session
     - 4

::

   hold chains 3017 holding 3211 buffers, 2336 chains with room, about 2339 buffers not needed by any timed path

Every hold buffer with a timed path is timed in func mode too, so none serves scan shift alone.

The clock delay buffers are needed as far as we could show. The registers behind the 32
``gate_clk_delay`` buffers launch paths with 8.4 to 13.9 ps of hold at FF in func mode, and each
buffer delays about 29 ps at SS, so taking one out would need the paths timed again. The 18
``cfg_clk_delay`` buffers feed 69 registers whose launched paths have 9.3 ps of hold at FF. The 13
``partition_clk_delay`` buffers set the partitions' clock arrival for the port skew across the
levels, which this run does not time.

Findings
--------

- **Hold buffers beyond need.** About 2,339 of the 3,211 hold buffers (73%) sit on paths whose hold
  slack at FF and SS, in both modes, exceeds their delay, and 4 lie on no timed path at all. This is
  an estimate from slack and cell delay at each corner, with wires as routed. Taking them out would
  change placement and routing, and was not tried. It is a finding for the open items, and the base
  stays as it is.
- The 307 ``clkload`` cells are dummy loads that the tree builder adds for balance. They serve no
  path of their own.

Not checked
-----------

- Removal of any hold buffer was not tried, so the estimate is not confirmed by a rerouted database.
- Hold at TT and the hold margin that the flow repairs to were not taken into the estimate. A margin
  of M ps per path would keep about M / delay more buffers in each chain.
- Port skew across the levels was not timed here, so the need for the partition clock delay buffers
  rests on the record of their insertion (``runs/closing_rounds.rst``).
