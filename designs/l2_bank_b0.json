{
  "top": "l2_bank",
  "files": [
    "build/b0/src/rtl/l2_pkg.sv",
    "build/b0/src/rtl/l2_clock_gate.sv",
    "build/b0/src/rtl/l2_reset_seen.sv",
    "build/b0/src/rtl/l2_tag_ram.sv",
    "build/b0/src/rtl/l2_data_ram.sv",
    "build/b0/src/rtl/l2_plru.sv",
    "build/b0/src/rtl/l2_sleep_ctrl.sv",
    "build/b0/src/rtl/l2_wake_ctrl.sv",
    "build/b0/src/rtl/l2_in_buffer.sv",
    "build/b0/src/rtl/l2_hold_queue.sv",
    "build/b0/src/rtl/l2_line_buffers.sv",
    "build/b0/src/rtl/l2_tag_pipe.sv",
    "build/b0/src/rtl/l2_data_stage.sv",
    "build/b0/src/rtl/l2_out_arb.sv",
    "build/b0/src/rtl/l2_bank.sv"
  ],
  "inc": [
    "build/b0/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "culion_l2_tb",
    "files": [
      "build/b0/src/rtl/l2_sync.sv",
      "build/b0/src/rtl/l2_reset_sync.sv",
      "build/b0/src/rtl/l2_rr_arbiter.sv",
      "build/b0/src/rtl/l2_skid_buffer.sv",
      "build/b0/src/rtl/l2_core_ingress.sv",
      "build/b0/src/rtl/l2_core_egress.sv",
      "build/b0/src/rtl/l2_req_xbar.sv",
      "build/b0/src/rtl/l2_rsp_buffer.sv",
      "build/b0/src/rtl/l2_rsp_xbar.sv",
      "build/b0/src/rtl/l2_mem_ingress.sv",
      "build/b0/src/rtl/l2_mem_mux.sv",
      "build/b0/src/rtl/l2_snoop_ingress.sv",
      "build/b0/src/rtl/l2_snoop_mux.sv",
      "build/b0/src/rtl/l2_wake_sched.sv",
      "build/b0/src/rtl/l2_apb_regs.sv",
      "build/b0/src/rtl/l2_cfg_cross.sv",
      "build/b0/src/rtl/culion_l2.sv",
      "build/b0/src/model/l2_model_pkg.sv",
      "build/b0/src/tb/l2_ctrl_if.sv",
      "build/b0/src/tb/l2_core_if.sv",
      "build/b0/src/tb/l2_mem_if.sv",
      "build/b0/src/tb/l2_snoop_if.sv",
      "build/b0/src/tb/l2_apb_if.sv",
      "build/b0/src/tb/l2_tb_pkg.sv",
      "build/b0/src/tb/culion_l2_tb.sv"
    ],
    "inc": [
      "build/b0/src/model",
      "build/b0/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency,demand_first,first_grant",
      "+test=miss",
      "+test=snoop,held_fill_beats,snoop_every_bank",
      "+test=sleep,hint_sleep,first_decay,pending_victims",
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
  "model": "build/b0/src/model/l2_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/l2_bank.func.sdc"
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
