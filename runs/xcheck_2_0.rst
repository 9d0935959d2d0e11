Four-state reset check on release 2.0
=====================================

``make xcheck`` failed on the synthesized netlists of release 2.0 (commit ``3339816``): 2,364 unknown
control output samples in 400 cycles. The ingress's ``rec_o_valid`` went unknown while the first
window loaded, and every ``sts_face``, ``lft_ready``, ``rgt_ready``, ``cor_valid`` and ``cor_last``
followed. A run with the RTL of the top and the ingress and the banks' netlist passed, so the unknown
started in the synthesized ingress. The earlier record named the left side. The trace below shows that
it starts on the right side, and the left side follows 37 cycles later.

Trace
-----

We dumped the netlist run and compared each of the ingress's 2,558 flops with a four-state run of the
ingress RTL in the same bench. Edges count from the first rising edge after the resets end
(20.625 ns).

.. list-table::
   :header-rows: 1

   * - Edge
     - Netlist flops unknown where the RTL has a value
   * - 1 on
     - ``u_right.compute_from_write``, whose D cone reads ``u_right.u_peel.pick_root``,
       ``u_right.compute_root`` (loaded from ``pick_root`` in every idle cycle) and words of the
       update queue, none of them reset
   * - 68
     - the right root map's chip enable at the first degree update (root 9), so the SRAM's read
       register captures an unknown. Its cone has 54 unknown sources (``pick_root``,
       ``compute_root``, ``write_root``, update queue words) and no SRAM output
   * - 69
     - the write stage: ``write_pending``, ``write_boundary``, ``write_entry``, ``write_sum``,
       ``write_charge``
   * - 70
     - ``u_right.u_peel.pending[9]`` and ``boundary[9]``, the first flops with a reset, and root-map
       word 9
   * - 71 to 109
     - ``pending_any`` and ``boundary_any`` (71), ``pick_valid`` (91), ``rec_o_valid`` (95), then
       ``sts_face`` (101) and ``lft_ready`` and ``rgt_ready`` (109)

Pessimism or a real dependence
------------------------------

- **Exact value of the first captures.** We evaluated each cone over every 0/1 value of its unknown
  sources, with every other net at its simulated value, by a binary decision diagram built from the
  Liberty functions of the cells. The root map's enable at edge 68 is 1 for every assignment, and
  the D input of ``compute_from_write`` is 0 at edges 2 and 68. Both first captures are therefore
  pessimism of the four-state cell models, where the reconverging root compare reads the same
  unknown bits on both sides.
- **Random power-up state.** Five two-state runs (seeds 1 to 5) of the same netlists started every
  flop and every SRAM word of all levels at a random value. All five passed, and the 14 control
  outputs, ``rec_o_valid`` and ``rec_o_data`` while valid were equal cycle by cycle across the seeds
  and with the run that has the ingress RTL (402 samples each). ``cor_last`` came in cycle 263 after
  128 beats in every run.

So silicon would hold defined values there, and the failure was the check's four-state models. The
specification still asks that no control output be unknown in that simulation, and an integrator's
gate-level simulation would stop at the same point, so we fixed the RTL rather than the check.

Fix
---

We forced candidate netlist flops to 0 at the last reset edge in scratch copies of the bench:

.. list-table::
   :header-rows: 1

   * - Flops forced to 0
     - ``make xcheck``
   * - ``pick_root`` of both sides (16 flops)
     - pass
   * - ``pick_root`` of the right side (8 flops)
     - pass
   * - ``write_pending`` and ``write_boundary``
     - fail, 2,364 samples
   * - ``compute_root``
     - fail, 2,364 samples
   * - every ingress flop without a reset (1,915)
     - pass

``pick_root`` now has a synchronous reset to 0 in ``wsu_ingress_peel`` (commit ``59fa8e5``), and
``pick_release`` keeps none. The ingress's ports are unchanged.

.. list-table::
   :header-rows: 1

   * - Check on the changed RTL
     - Result
   * - ``make xcheck``, the ingress synthesized again, the top and bank netlists of ``3339816``
     - pass, no control output unknown in 401 cycles; 128 correction beats, ``cor_last`` in cycle 263
   * - ``make xcheck-demo``
     - pass, the check fails on ``s_axil_bvalid`` alone
   * - ``make sim``
     - 12 of 12 runs pass
   * - ingress synthesis
     - 24,202 cells (24,082 before), 5,054.2 um2 (5,047.5), 3,906 flops (3,906)

The 120 cells more come from ABC mapping the whole ingress again, not from the reset itself. The
random runs cover the check's own stimulus and five seeds only, and the exact evaluation used the
project's scratch netlist reader, whose three-valued results matched the simulator at the nets we
compared. The top's netlist in the passing run was synthesized against the old ingress's timing
views. The layouts of release 2.0 judged in ``release_2_0.rst`` predate the fix, so their ingress
does not carry it, and the next build of every level does.
