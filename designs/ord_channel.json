{
  "top": "ord_channel",
  "files": [
    "rtl/ord_pkg.sv",
    "rtl/ord_clock_gate.sv",
    "rtl/ord_dram_issue.sv",
    "rtl/ord_first_one.sv",
    "rtl/ord_forward_queue.sv",
    "rtl/ord_gated_register.sv",
    "rtl/ord_intake.sv",
    "rtl/ord_launch.sv",
    "rtl/ord_match.sv",
    "rtl/ord_onehot_index.sv",
    "rtl/ord_op_queue.sv",
    "rtl/ord_range_table.sv",
    "rtl/ord_resolve.sv",
    "rtl/ord_return_merge.sv",
    "rtl/ord_sram_64x256.sv",
    "rtl/ord_result_buffer.sv",
    "rtl/ord_sram_64x64_2p.sv",
    "rtl/ord_status.sv",
    "rtl/ord_wait_queue.sv",
    "rtl/ord_pseudo_channel.sv",
    "rtl/ord_channel.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.9, "target_ns": 0.9}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "liard_ord_tb",
    "files": [
      "rtl/ord_gated_reset_register.sv",
      "rtl/ord_axi_slave.sv",
      "rtl/ord_pulse_register.sv",
      "rtl/ord_dispatch.sv",
      "rtl/ord_fence_sequencer.sv",
      "rtl/ord_regfile.sv",
      "rtl/ord_reset_pipe.sv",
      "rtl/ord_spine_stage.sv",
      "rtl/ord_spine.sv",
      "rtl/liard_ord.sv",
      "model/fakeram7_64x256.v",
      "model/fakeregfile_64x64.v",
      "model/ord_ref_model.sv",
      "tb/ord_dram_model.sv",
      "tb/ord_engine_model.sv",
      "tb/liard_ord_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=park_forward",
      "+test=fence",
      "+test=exhaustion",
      "+test=reclaim",
      "+test=errors",
      "+test=review_cases",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=7"
    ],
    "instance": "dut.u_channel_0"
  },
  "spec": "doc/plan.rst",
  "model": "model/ord_ref_model.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ord_channel.cfg.tcl", "sdc": ["constraints/ord_channel_func.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
