{
  "top": "wsu_top",
  "files": [
    "rtl/wsu_pkg.sv",
    "rtl/wsu_bank_pkg.sv",
    "rtl/wsu_axil_slave.sv",
    "rtl/wsu_bank.sv",
    "rtl/wsu_bank_command.sv",
    "rtl/wsu_bank_contexts.sv",
    "rtl/wsu_bank_emitter.sv",
    "rtl/wsu_bank_faces.sv",
    "rtl/wsu_bank_fifo.sv",
    "rtl/wsu_bank_lane.sv",
    "rtl/wsu_bank_live_map.sv",
    "rtl/wsu_bank_output.sv",
    "rtl/wsu_bank_pipe.sv",
    "rtl/wsu_bank_vertex_op.sv",
    "rtl/wsu_bank_write_buffer.sv",
    "rtl/wsu_clock_gate.sv",
    "rtl/wsu_ingress.sv",
    "rtl/wsu_ingress_bitmap.sv",
    "rtl/wsu_ingress_drain.sv",
    "rtl/wsu_ingress_fifo.sv",
    "rtl/wsu_ingress_peel.sv",
    "rtl/wsu_ingress_side.sv",
    "rtl/wsu_ingress_stream.sv",
    "rtl/wsu_registers.sv",
    "rtl/wsu_reset_sync.sv",
    "rtl/wsu_sequencer.sv",
    "rtl/wsu_sram_256x128.sv",
    "rtl/wsu_sram_256x32.sv",
    "rtl/wsu_sram_256x64.sv",
    "rtl/wsu_top.sv",
    "rtl/wsu_top_fifo.sv",
    "rtl/wsu_top_rr_arbiter.sv",
    "rtl/wsu_top_skid.sv",
    "rtl/wsu_top_status.sv",
    "rtl/wsu_upd_arbiter.sv",
    "rtl/wsu_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wsu_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/wsu_tb_model.sv",
      "tb/wsu_tb_axil.sv",
      "tb/wsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/throughput/slowest.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=stress +seed=1",
      "+test=backpressure +seed=2",
      "+test=collide +seed=3",
      "+test=rounds +seed=4",
      "+test=core_reset +seed=5",
      "+test=cfg_reset +seed=6",
      "+test=reset_min +seed=7",
      "+test=registers +seed=8",
      "+test=dense +seed=9",
      "+test=faces +seed=10",
      "+test=long_window +seed=11",
      "+test=workload +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wsu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "wsu_bank",
    "wsu_ingress"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wsu_top/config.mk",
    "sdc": [
      "constraints/wsu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}