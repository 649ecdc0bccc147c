# liard_ord, scan shift mode (ps, fF)

# Both clocks at the shift rate, rising together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical Liberty, so they carry twice the derate. They sit inside
# the partitions, so this binds only where the partitions are read flat with their Liberty loaded.
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early -cell_delay 0.90 $cells
        set_timing_derate -late -cell_delay 1.10 $cells
    }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Ports on clk, scan included
# The last chain is the AXI4-Lite domain's (see the functional constraints), so its
# ports go with the AXI4-Lite ports.
set clk_inputs [get_ports -filter "direction == input" {host_* op_* dram_* eng_* rst_n scan_en scan_in*}]
set clk_outputs [get_ports -filter "direction == output" {host_* op_* dram_* scan_out*}]
set axi_scan_inputs [get_ports {scan_in[39]}]
set axi_scan_outputs [get_ports {scan_out[39]}]
set clk_inputs [lsearch -all -inline -not -exact $clk_inputs $axi_scan_inputs]
set clk_outputs [lsearch -all -inline -not -exact $clk_outputs $axi_scan_outputs]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# AXI4-Lite ports and their reset, on axi_clk
set axi_inputs [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_outside -max 4000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 4000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
set_input_delay {*}$axi_outside -max 4000 $axi_scan_inputs
set_input_delay {*}$axi_outside -min 0 $axi_scan_inputs
set_output_delay {*}$axi_outside -max 4000 $axi_scan_outputs
set_output_delay {*}$axi_outside -min 0 $axi_scan_outputs
