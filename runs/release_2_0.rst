Release 2.0 layouts and sign-off
================================

We built the levels of release 2.0 from an empty build folder in a clone of commit ``3339816``
(revision B RTL, flow and constraints) and judged them at ``dae6e99``, whose later commits change
documents, run records, the bench's run list and case files, and no file that a flow stage reads. The
stages were run with the make targets that
``make signoff`` runs, level by level, on a machine shared with CI and with the other runs:

::

   make final-wsu_bank FLOW_THREADS=6
   make final-wsu_ingress FLOW_THREADS=6
   make eco-wsu_ingress eco833-wsu_ingress views-wsu_ingress FLOW_THREADS=6
   make -j2 signoff-wsu_ingress signoff-eco833-wsu_ingress SIGNOFF_JOBS=3 SIGNOFF_RECORD=1
   make -j2 signoff-wsu_bank signoff-eco833-wsu_bank SIGNOFF_JOBS=3 SIGNOFF_RECORD=1 FLOW_THREADS=4
   make place-wsu_top FLOW_VIEW_STAGE=3_place FLOW_THREADS=6

One clean ``make signoff`` of every level did not fit in that session: the bank's detailed routing
alone took 2 h 05 min on the shared machine (7,708 s, 64 iterations allowed, 0 violations at the
end). The top was then rebuilt on the routed partitions' views and reached detailed routing before
the session ended (section "Top" below).

In the next session we ran ``make -j5 signoff SIGNOFF_JOBS=3 SIGNOFF_JOBS_wsu_top=7
SIGNOFF_RECORD=1`` in the same clone and build folder, still at commit ``93d4d51``, whose flow,
constraints and RTL equal ``3339816``'s. Make found every stage up to the top's routing built, with
inputs of the same content, and went on from the top's hold recovery stage: hold recovery, the
top's ECO round, its 833 MHz round, the views, all six sign-off runs and the hand-off set. We
stopped it when it reached the own checks, which that commit runs one after another, and ran them
by hand side by side with the same make targets. This record is therefore not the one clean run
that the release asks for, and it judges release 2.0's RTL before ``pick_root`` gained its reset
(``xcheck_2_0.rst``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Power, stress (mW)
     - Mutants, all and control
     - Release 1.1
   * - ``wsu_ingress``
     - SIGNOFF PASS, 27 checks
     - +14.1
     - +7.0
     - 0.29%
     - 22.1
     - 29 of 30, 18 of 20
     - PASS, +15.1 and +8.4 ps
   * - ``wsu_ingress`` at 833 MHz
     - SIGNOFF PASS, 28 checks
     - +16.6
     - +7.0
     - 0.30%
     - 22.5
     - 29 of 30, 18 of 20
     - PASS, +15.5 ps
   * - ``wsu_bank``
     - SIGNOFF PASS, 27 checks
     - +32.1
     - +7.5
     - 0.31%
     - 22.3
     - 27 of 30, 18 of 20
     - PASS, +32.5 and +7.3 ps
   * - ``wsu_bank`` at 833 MHz
     - SIGNOFF PASS, 28 checks
     - +19.6
     - +7.5
     - 0.32%
     - 22.8
     - 27 of 30, 18 of 20
     - PASS, +20.0 ps
   * - ``wsu_top``
     - **SIGNOFF FAIL**, 25 checks passed; failed: slack (hold), clocks (port skew); open: goals
     - +46.7
     - **-7.9**
     - 1.52%
     - 115.7
     - 29 of 30, 20 of 20
     - OPEN on the goal alone, +48.5 and +5.2 ps
   * - ``wsu_top`` at 833 MHz
     - **SIGNOFF FAIL**, 25 checks passed; failed: frozen (error), slack, clocks; open: goals
     - +21.7
     - **-7.9**
     - 1.55%
     - 118.1
     - 29 of 30, 20 of 20
     - OPEN on the goal alone, +33.4 ps

The partitions' four runs were made twice, first level by level and again in the resumed ``make
signoff``, and gave the same figures both times. The top's figures come from the resumed run
(``signoff.csv``, written by ``--record``). Every level counts 116,283 placed cells
(``all_levels_cells``).

Neither partition's 833 MHz round changed a cell. The ingress's frozen table, like the bank's, reports 0 changes in logic, placement,
clock tree, pins and every layer, and the bases already meet 1.2 ns by 16.6 and 19.6 ps. The ingress's worst setup path
at both clocks enters at ``lft_valid`` and ends at the stream's ready register, within the port's
40% budget. Release 1.1's worst path, ``cor_ready`` into the drain's 135 registers, is gone from the
ingress, because the top's skid buffer now drives the ingress's ``cor_ready`` from a flop.

Figures of the levels
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wsu_bank``
     - ``wsu_ingress``
     - ``wsu_top``
   * - Cells synthesized
     - 22,107 (release 1.1: 21,111)
     - 24,079 (24,086)
     - 16,264 of its own on the routed views (15,017); 16,317 on the placement views
   * - Cells routed
     - 24,046
     - 23,801
     - 20,991 of its own (19,939)
   * - Utilization
     - 56.7% placed, 60.7% routed (56.3% and 59.5%)
     - 54.3% placed, 56.1% routed (55.2% and 55.9%)
     - 74.0% placed, 75.1% routed, partitions counted as macros
   * - Scan chains
     - 3 of 1,230 flops
     - 3 of 1,302 flops
     - 3 of 1,319 to 1,320 on ``clk`` and 1 of 93 on ``cfg_clk``
   * - Setup at placement, slow corner, derated
     - +50.7 ps
     - +41.3 ps
     - +108.7 ps on the placement views (worst at ``scan_out[0]``), +118.7 ps on the routed views

The longest chain is now 1,320 flops, against 3,675 in release 1.1, so a pattern shifts in 1,321
cycles, 13.21 us at the shift mode's 100 MHz (from 36.76 us). The bank grew by about 1,000 cells for
the face edges (``wsu_bank_faces``, 429 cells with 68 flops, and the lanes' face terms), which puts
its routed utilization 1.2 points above release 1.1's in the same outline.

Top
---

After the partitions were signed off we started the top's flow on their routed views
(``make eco-wsu_top FLOW_THREADS=12``, at 12:58 UTC), which writes the bank's final views and then
rebuilds the top from synthesis. Detailed routing took 51 min (9,617 violations after the first
iteration, 0 after the ninth). The resumed run then gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - 16,904 cells of its own, 74.0%, setup +118.7 ps at the slow corner, hold -29.6 ps before the
       clock tree (1,238 endpoints, repaired with the tree)
   * - global routing
     - 0 overflow on M2 to M7 (13.4% of the resources), 399,812 um of wire; setup +30.7 ps after
       repair on global-route parasitics, hold +0.09 ps against its 10 ps margin
   * - hold recovery (``5_4_hold.log``), routed parasitics
     - 3,607 hold buffers before, hold -7.9 ps at FF in func on 23 endpoints (shift +1.7 ps). 905
       buffers removed, 232 added by repair, 1,847 nets rerouted in 52 min: **2,934 hold buffers**,
       func hold -6.5 ps on 6 endpoints, shift +0.8 ps, setup +45.4 ps
   * - ECO round (``5_eco.log``)
     - three ``cfg_clk`` leaves split for clock slew (201.2 ps at TT to 59.6 ps), 81 hold buffers and
       11 buffers added, 13 cells resized, 211 nets rerouted in 33 min; setup +44.6 ps, hold at FF
       -7.9 ps on 6 endpoints; 3,015 hold buffers in all
   * - 833 MHz round
     - no cell swapped (setup +20.2 ps at 1.2 ns already), so its database equals the base's byte for
       byte

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

Both revisions fail on two items, and every other check passes, among them equivalence, LVS, DRC (0
violations beyond a stock block's markers), routing, IR drop, power, the bench on RTL and netlists,
coverage, mutants, crossings and the outline goal::

   fail hold/func/FF: -0.007903 ns (at least 0), u_axil_slave.address_held$_SDFFE_PN0P_/QN to
        u_axil_slave.s_axil_bvalid$_SDFFE_PN0P_/SI; 6 of 9023 endpoints miss, by 0.02351 ns in all
   fail hold/func/TT: -0.000573 ns (at least 0), ... to u_axil_slave.write_data[1]$_DFFE_PP_/SI
   fail port_skew/func/SS/clk: 0.1043 ns (at most 0.0625), u_correction_skid.out_data[26]$_DFFE_PP_/CLK
        at 0.6194, mean 0.5151; 31 of 136 port registers over
   (the same in shift mode, and at 833 MHz against 0.06 ns with 38 over; TT 0.0966 and FF 0.0914 ns)

- **Hold.** The six endpoints are scan inputs of ``cfg_clk`` registers in the register slave. The
  ECO round splits the late ``cfg_clk`` leaves for slew and repairs hold in the same session, while
  the split nets have no wires yet, so the moved sinks are clocked later than the repair assumed.
  The flow's own timing after the round shows the same six (``-7.9 ps``). The fix is a hold pass
  after the round's reroute, on its extracted parasitics, which gives each short endpoint a delay
  cell of its own and reroutes once more (``flow/scripts/eco_hold.tcl``, commit ``5a25049``). Run on
  a copy of this routed database, it added six ``HB2xp67_ASAP7_75t_L`` cells and rerouted 12 nets
  in 40 min, with hold then +5.2 ps at FF, +10.4 ps at TT and +10.0 ps at SS, setup +45.2 ps and
  clock slew unchanged. We finished that copy with the flow's ``do-finish`` and ``do-gds`` and ran
  ``signoff run signoff/wsu_top.toml -j 7`` on it in a scratch clone of ``93d4d51`` that reads the
  partitions' views and reports of this build. Its ``slack`` check passed 30 of 30 items (hold +5.2
  ps at FF, +10.4 ps at TT and +10.0 ps at SS, setup +46.7 ps as before), and equivalence, LVS,
  routing, IR drop, power and the bench passed again; ``clocks`` still failed on port skew alone.
  That run's DRC, mutants and verdict had not ended when this record was written, and the 833 MHz
  revision was not run on the copy.
- **Port skew.** Release 2.0's skid buffer puts about 130 registers at the ``cor_*`` ports, so the
  top has 136 port registers on ``clk`` where release 1.1 had few. They sit along the bottom edge
  (x 133 to 229 um, y 2 to 35 um) on leaves of the register tree and arrive 0.50 to 0.62 ns at SS
  (median 0.558 ns), against the mean of 0.515 ns. The late ones hang on long leaves behind a repair
  buffer in the clock net: ``out_data[26]`` reaches its leaf buffer through ``wire2973``
  (``BUFx16f_ASAP7_75t_SL``, 33 ps) and gets 82 ps from the leaf's wire, where ``out_data[100]``, on
  the next leaf, arrives 53 ps earlier. The clock tree stage balances partitions and gated branches
  only, so nothing holds port registers to the mean. The top's ECO round now starts with a step
  for them (``flow/scripts/eco_port_clock.tcl``, commit ``12b222c``): every ``clk`` port register
  more than 15 ps behind the mean at SS moves to a new leaf of at most 20 registers, the leaves hang
  on a new buffer for each area, fed from the clock net whose routed arrival brings them nearest the
  mean plus 10 ps, and emptied leaves lose their buffers. Run with the rest of the round on a copy
  of the routed base top and measured with OpenSTA one corner a session on the round's extraction,
  it took port skew from 107.2 to 31.6 ps at SS (TT 99.3 to 22.4 ps, FF 93.9 to 26.8 ps), with none
  of the 136 over 40 ps, setup +101.4 ps at SS and clock slew 58.8 ps at TT. Hold at FF was then
  -4.5 ps on 7 endpoints, which the hold pass is there to mend; the round changed 1.60% of the
  cells (181 hold cells among 210 added). Neither the hold pass nor sign-off has been run on that
  result yet. Its known weaknesses:

  - no ungated leaf of the register tree arrives early enough (all at 537 ps or later at SS), so the
    three new trunks hang on ``clknet_0_clk_regs``, the register tree's top net, over feeds of up to
    about 145 um, and the tree's other 847 registers then arrive 13.5 ps later at SS;
  - the round repairs hold before the changed clock nets have wires, so about 100 of its 181 hold
    cells and part of its 119 resizings are likely due to that early view, and the hold cells on the
    paths from ``cor_ready`` now cost setup only;
  - the step's estimate of a trunk's arrival was 20 ps early to 14 ps late against the routed
    result, and its settings (15 ps tolerance, an aim of the mean plus 10 ps) were set on this one
    design and run;
  - a tap on a nearby delay-chain net with one load, which could avoid the long feeds, was not
    tried, and shift mode was not checked.
- **Frozen, 833 MHz.** The round swapped no cell, so its database equals the start that the frozen
  table names, and sign-off stops with ``error run: frozen.start is the final layout itself``. Make
  now logs such a round (``flow/eco833.mk``), and the row stands in ``signoff/pending`` as a fault of
  the command, since an ECO round that needs no change is a valid result.

Own checks run on release 2.0
-----------------------------

The checks below ran on the build of this record, with the targets of ``make signoff``, unless the
row names another commit.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``, ``make scan-shift-eco833``
     - pass at both revisions: 19 chains and 22,718 scan flops flushed through the routed top, the
       longest 1,320 flops (13.21 us at the shift mode's 100 MHz; release 1.1: 3,675 and 36.76 us)
   * - ``make physical-checks``
     - **fails**. Flat timing: setup +52.2 ps at SS (``cor_ready`` into the skid buffer), hold
       **-7.9 ps** at FF on the six ``cfg_clk`` scan inputs above. Port skew across levels: the top's
       ``clk`` registers range 509.7 to 657.3 ps at SS, ``out_data[26]`` 111.9 ps from the mean of
       545.5 ps against 62.5 ps; the partitions and ``cfg_clk`` pass (within 28.0 ps). SLVT share
       15.6% (bank), 8.4% (ingress), 5.0% (top). Utilization 57.4% floorplanned and 60.7% routed
       (bank), 55.5% and 56.1% (ingress). IR-drop sum 0.31% + 1.52% = 1.83% against 3%
   * - ``make physical-checks-eco833``
     - **fails** the same way: setup +27.2 ps at 1.2 ns, hold -7.9 ps, port skew as at 800 MHz; IR-drop
       sum 1.87%
   * - ``make check-floorplan-routed-top``
     - pass: channels 9.50 um between the columns and 8.62 um between the rows, 4 chains on the
       top's 4,052 scan flops
   * - ``make top-cells``
     - pass: 20,991 cells of the top's own in 12 classes, among them 3,015 hold buffers (release 1.1:
       3,197), 890 clock tree cells, 71 clock delay cells and 751 port buffers
   * - ``make unused-ports``
     - pass: only the 8 ``bank_id`` pins are tied, as expected
   * - ``make find-hop``, ``make find-hop-netlist``
     - pass: 64,688 hops, fastest hop 6 cycles for all 16 ordered pairs, peak 4 steps a cycle, on the
       RTL and with the routed bank netlist
   * - ``make handoff-readback``
     - **fails** on the top only, which reads back hold -7.90 ps in both modes at both revisions; the
       partitions read back setup +32.06 and +15.58 ps and hold +7.53 and +7.03 ps (+19.56 and
       +18.09 ps at 1.2 ns), and the 64 files match their sums
   * - ``make throughput``
     - fails on 389 windows over 2,500 cycles (``throughput_2_0.rst``)
   * - ``make reset-mutants``
     - fails, 3 of 8 caught, and the same on ``580372d`` (``reset_mutants.rst``)
   * - ``make xcheck``
     - fails on these netlists with 2,364 unknown samples; pass on the ingress synthesized from
       ``59fa8e5``, whose ``pick_root`` resets (``xcheck_2_0.rst``)

The figures that the own scripts measure: utilization at start 57.4% (bank) and 55.5% (ingress)
against 56%, channels 9.50 and 8.62 um against 10 um, and the longest scan chain 1,320 flops with
13.21 us of shift time. The floorplan check, which now prints the reach of each bank's ``req_*`` and
``rsp_*`` pins from the die's centre line, gave 20.62 um for ``u_bank0`` and ``u_bank1`` and 16.27 um
for the mirrored lower banks on this build's routed top (``make check-floorplan-wsu_top`` with
``CHECK_ODB`` at the ECO round's database, script of the commit that adds the figure), against 15 um
in the plan and 20.7 um in release 1.1. Inside the bank the farthest of them, ``rsp_o_valid``, lies
14.14 um from the edge that meets the centre line.
