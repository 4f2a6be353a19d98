{
  "top": "l1_bank",
  "files": [
    "rtl/l1_pkg.sv",
    "rtl/bank_encode.sv",
    "rtl/bank_fill_queue.sv",
    "rtl/bank_input_queue.sv",
    "rtl/bank_l2_queue.sv",
    "rtl/bank_olt.sv",
    "rtl/bank_pick_first.sv",
    "rtl/bank_plru.sv",
    "rtl/bank_shootdown.sv",
    "rtl/bank_summary.sv",
    "rtl/clock_gate.sv",
    "rtl/l1_bank.sv",
    "rtl/sram_data.sv",
    "rtl/sram_tag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l1_cache_tb",
    "files": [
      "rtl/apb_regs.sv",
      "rtl/fill_broadcast.sv",
      "rtl/gated_queue.sv",
      "rtl/hub_allocator.sv",
      "rtl/hub_crossbar.sv",
      "rtl/hub_lane_buffer.sv",
      "rtl/hub_store_register.sv",
      "rtl/l1_cache.sv",
      "rtl/l1_resp.sv",
      "rtl/l2_request_port.sv",
      "rtl/regs_counter.sv",
      "rtl/regs_invalidate.sv",
      "rtl/regs_snapshot.sv",
      "rtl/reset_sync.sv",
      "rtl/resp_arbiter.sv",
      "rtl/resp_lane.sv",
      "rtl/resp_rotate.sv",
      "rtl/resp_skid.sv",
      "rtl/rotating_arbiter.sv",
      "rtl/sd_control.sv",
      "rtl/sync_2ff.sv",
      "tb/l1_tb_pkg.sv",
      "tb/l1_cache_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 4,
    "instance": "dut.u_bank1",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=shootdown +seed=3",
      "+test=races +seed=4",
      "+test=backpressure +seed=5",
      "+test=apb +seed=6",
      "+test=replacement +seed=7",
      "+test=random +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_apb +seed=10",
      "+test=reset_both +seed=11",
      "+test=model_cases +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/l1_ref_model.svh",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1_bank.tcl",
    "sdc": [
      "constraints/l1_bank.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
