# liard_ord, functional mode (ps, fF)

# Core clock and the AXI4-Lite clock
# axi_clk is clk divided by two outside the subsystem, so its rising edges fall on every second
# clk edge and the two are timed as one synchronous pair.
create_clock -name clk -period 900 [get_ports clk]
create_clock -name axi_clk -period 1800 -waveform {0 900} [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Pin window between the two clocks
# The divider and its buffers sit outside, so the axi_clk pin's edge may lead or lag its
# clk pin edge by up to 25 ps at SS and at FF (integration notes, Clocks). Paths between
# the two clocks carry that window on top of the uncertainty above.
set axi_pin_window 25
foreach {from to} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -setup [expr {27 + $axi_pin_window}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {8 + $axi_pin_window}] -from [get_clocks $from] -to [get_clocks $to]
}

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

# Functional mode holds the scan enable low, so every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Host ports
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$clk_outside -max 450 $host_inputs
set_input_delay {*}$clk_outside -min 0 $host_inputs
set_output_delay {*}$clk_outside -max 450 $host_outputs
set_output_delay {*}$clk_outside -min 0 $host_outputs

# Operation issue
set op_inputs [get_ports -filter "direction == input" op_*]
set op_outputs [get_ports -filter "direction == output" op_*]
set_input_delay {*}$clk_outside -max 360 $op_inputs
set_input_delay {*}$clk_outside -min 0 $op_inputs
set_output_delay {*}$clk_outside -max 360 $op_outputs
set_output_delay {*}$clk_outside -min 0 $op_outputs

# DRAM core and engine ports
set dram_inputs [get_ports -filter "direction == input" {dram_* eng_*}]
set dram_outputs [get_ports -filter "direction == output" dram_*]
set_input_delay {*}$clk_outside -max 315 $dram_inputs
set_input_delay {*}$clk_outside -min 0 $dram_inputs
set_output_delay {*}$clk_outside -max 315 $dram_outputs
set_output_delay {*}$clk_outside -min 0 $dram_outputs

# Core reset
set_input_delay {*}$clk_outside -max 450 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# Scan ports
# Every chain starts and ends in a scan flop beside these ports, so they need no exception.
# The layout gives each clock chains of its own, the core clock's first, so the last
# chain is the AXI4-Lite domain's and its two ports count from axi_clk.
set axi_scan_ports [get_ports {scan_in[39] scan_out[39]}]
set scan_inputs [get_ports scan_en]
set scan_outputs {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    if {[lsearch -exact $axi_scan_ports $port] >= 0} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend scan_inputs $port
    } else {
        lappend scan_outputs $port
    }
}
set_input_delay {*}$clk_outside -max 450 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 450 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs

# AXI4-Lite ports and their reset, on axi_clk
set axi_inputs [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_outside -max 900 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
set_input_delay {*}$axi_outside -max 450 [get_ports {scan_in[39]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$axi_outside -max 450 [get_ports {scan_out[39]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[39]}]
