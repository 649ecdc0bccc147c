rtl/ord_pkg.sv
rtl/liard_ord.sv
rtl/ord_axi_slave.sv
rtl/ord_channel.sv
rtl/ord_clock_gate.sv
rtl/ord_dispatch.sv
rtl/ord_dram_issue.sv
rtl/ord_fence_sequencer.sv
rtl/ord_first_one.sv
rtl/ord_forward_queue.sv
rtl/ord_gated_register.sv
rtl/ord_gated_reset_register.sv
rtl/ord_intake.sv
rtl/ord_launch.sv
rtl/ord_match.sv
rtl/ord_onehot_index.sv
rtl/ord_op_queue.sv
rtl/ord_pseudo_channel.sv
rtl/ord_pulse_register.sv
rtl/ord_range_table.sv
rtl/ord_regfile.sv
rtl/ord_reset_pipe.sv
rtl/ord_resolve.sv
rtl/ord_result_buffer.sv
rtl/ord_return_merge.sv
rtl/ord_spine.sv
rtl/ord_spine_stage.sv
rtl/ord_sram_64x256.sv
rtl/ord_sram_64x64_2p.sv
rtl/ord_status.sv
rtl/ord_wait_queue.sv
model/fakeram7_64x256.v
model/fakeregfile_64x64.v
model/ord_ref_model.sv
tb/ord_dram_model.sv
tb/ord_engine_model.sv
tb/liard_ord_tb.sv
