# ord_channel, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 900 [get_ports clk]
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

# Functional mode holds the scan enable low, so every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The flow writes the timing views with ::timing_model_views set and no driver on clk, because
# write_timing_model would add that driver's delay to every arc of the views.
if {![info exists ::timing_model_views] || !$::timing_model_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports clk]
}

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Host ports, to and from the mid-spine registers (up to 350 um of top route)
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$clk_outside -max 450 $host_inputs
set_input_delay {*}$clk_outside -min 0 $host_inputs
set_output_delay {*}$clk_outside -max 400 $host_outputs
set_output_delay {*}$clk_outside -min 0 $host_outputs

# DRAM core and engine ports, straight to the top's ports beside the partition (315 ps plus 100 ps)
set dram_inputs [get_ports -filter "direction == input" {dram_* eng_*}]
set dram_outputs [get_ports -filter "direction == output" dram_*]
set_input_delay {*}$clk_outside -max 415 $dram_inputs
set_input_delay {*}$clk_outside -min 0 $dram_inputs
set_output_delay {*}$clk_outside -max 415 $dram_outputs
set_output_delay {*}$clk_outside -min 0 $dram_outputs

# Dispatch, fence, status and reset, to and from the foot of the spine (up to 600 um of top route)
set spine_inputs [get_ports -filter "direction == input" {op_* fence_* config_* rst_n}]
set spine_outputs [get_ports -filter "direction == output" {op_* fence_* status_*}]
set_input_delay {*}$clk_outside -max 570 $spine_inputs
set_input_delay {*}$clk_outside -min 0 $spine_inputs
set_output_delay {*}$clk_outside -max 600 $spine_outputs
set_output_delay {*}$clk_outside -min 0 $spine_outputs

# Scan ports, as at the subsystem's own scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$clk_outside -max 450 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 450 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs
