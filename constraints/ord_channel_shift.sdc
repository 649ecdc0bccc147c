# ord_channel, scan shift mode (ps, fF)

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical Liberty, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Host ports, to and from the mid-spine registers (up to 350 um of top route)
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$clk_outside -max 450 $host_inputs
set_input_delay {*}$clk_outside -min 0 $host_inputs
set_output_delay {*}$clk_outside -max 400 $host_outputs
set_output_delay {*}$clk_outside -min 0 $host_outputs

# DRAM core and engine ports, straight to the top's ports beside the partition (4 ns plus 100 ps)
set dram_inputs [get_ports -filter "direction == input" {dram_* eng_*}]
set dram_outputs [get_ports -filter "direction == output" dram_*]
set_input_delay {*}$clk_outside -max 4100 $dram_inputs
set_input_delay {*}$clk_outside -min 0 $dram_inputs
set_output_delay {*}$clk_outside -max 4100 $dram_outputs
set_output_delay {*}$clk_outside -min 0 $dram_outputs

# Dispatch, fence, status and reset, to and from the foot of the spine (up to 600 um of top route)
set spine_inputs [get_ports -filter "direction == input" {op_* fence_* config_* rst_n}]
set spine_outputs [get_ports -filter "direction == output" {op_* fence_* status_*}]
set_input_delay {*}$clk_outside -max 570 $spine_inputs
set_input_delay {*}$clk_outside -min 0 $spine_inputs
set_output_delay {*}$clk_outside -max 600 $spine_outputs
set_output_delay {*}$clk_outside -min 0 $spine_outputs

# Scan ports, straight to the subsystem's scan ports (4 ns plus 600 ps of spine)
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$clk_outside -max 4600 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 4600 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs
