{
  "top": "culion_l2",
  "files": [
    "rtl/l2_pkg.sv",
    "rtl/l2_clock_gate.sv",
    "rtl/l2_reset_seen.sv",
    "rtl/l2_tag_ram.sv",
    "rtl/l2_data_ram.sv",
    "rtl/l2_plru.sv",
    "rtl/l2_sleep_ctrl.sv",
    "rtl/l2_wake_ctrl.sv",
    "rtl/l2_in_buffer.sv",
    "rtl/l2_hold_queue.sv",
    "rtl/l2_line_buffers.sv",
    "rtl/l2_tag_pipe.sv",
    "rtl/l2_data_stage.sv",
    "rtl/l2_out_arb.sv",
    "rtl/l2_bank.sv",
    "rtl/l2_sync.sv",
    "rtl/l2_reset_sync.sv",
    "rtl/l2_rr_arbiter.sv",
    "rtl/l2_skid_buffer.sv",
    "rtl/l2_core_ingress.sv",
    "rtl/l2_core_egress.sv",
    "rtl/l2_req_xbar.sv",
    "rtl/l2_rsp_buffer.sv",
    "rtl/l2_rsp_xbar.sv",
    "rtl/l2_mem_ingress.sv",
    "rtl/l2_mem_mux.sv",
    "rtl/l2_snoop_ingress.sv",
    "rtl/l2_snoop_mux.sv",
    "rtl/l2_wake_sched.sv",
    "rtl/l2_apb_regs.sv",
    "rtl/l2_cfg_cross.sv",
    "rtl/culion_l2.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "culion_l2_tb",
    "files": [
      "model/l2_model_pkg.sv",
      "tb/l2_ctrl_if.sv",
      "tb/l2_core_if.sv",
      "tb/l2_mem_if.sv",
      "tb/l2_snoop_if.sv",
      "tb/l2_apb_if.sv",
      "tb/l2_tb_pkg.sv",
      "tb/culion_l2_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,first_grant",
      "+test=miss",
      "+test=snoop,held_fill_beats,snoop_every_bank",
      "+test=sleep,first_decay,pending_victims",
      "+test=hold",
      "+test=reset_core,clear_reset",
      "+test=reset_apb,status_reset",
      "+test=apb,status_behind_writeback",
      "+test=parity,parity_wait",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/l2_model_pkg.sv",
  "macros": [
    "l2_bank",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/culion_l2/top.mk",
    "sdc": [
      "constraints/culion_l2.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_port_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A leakage-aware L2 cache management technique for producer-consumer sharing in low-power chip multiprocessors",
      "Replication-Aware Leakage Management Technique in Embedded Multiprocessors with Private L2 Caches"
    ]
  }
}
