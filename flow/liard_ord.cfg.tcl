# liard_ord settings

# Synthesis
# The partition enters as a black box with its placed timing view.
set top_module liard_ord
set partition_master ord_channel
set black_boxes {ord_channel}
set vt_flavours {RVT LVT SLVT}
set macro_masters {ord_channel}
set block_views(ord_channel) build/ord_channel/views/ord_channel_%s.lib
set block_lefs(ord_channel) build/ord_channel/views/ord_channel.lef
set block_latency(ord_channel) build/ord_channel/views/ord_channel_%s.latency
set sdc_file constraints/liard_ord_func.sdc

# Outline
# The core follows from the partition's outline: two columns of two partitions beside a
# spine of constant width, over the host strip. The spine's foot needs 180 um for every
# spine-side partition pin; above the lower pair it could narrow to 90 um, but the die
# would keep its width, and the upper partitions would sit further from their DRAM ports.
# The side gaps leave rows of 15 um beside the partitions' 1.08 um halo, so the DRAM-side
# port buffers get taps.
set core_margin {2.16 2.16 2.16 2.16}
set host_strip 85.05
set spine_width 180.09
set side_gap 16.20
set column_channel 10.8

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers {south {M5 M7} west {M4 M6} east {M4 M6}}
set pin_spacing_tracks 2
set foot_order {
    clk axi_clk rst_n axi_rst_n scan_en scan_in scan_out
    op_valid op_ready op_pc op_bank op_row_first op_row_last op_col_first op_col_last
    op_descriptor op_allocated axi_
}

# Cells of each pseudo-channel's spine stages, by name as the database keeps it
set strip_prefix {u_spine.g_pc\[%d\].u_strip.}
set mid_spine_prefix {u_spine.g_pc\[%d\].u_mid.}

# Partitions by channel, as the floorplan in the documents numbers them
set partition_slots {
    0 {right lower}
    1 {left lower}
    2 {right upper}
    3 {left upper}
}
set macro_halo 1.08
set tap_distance 25

# Power grid
# The top's straps run M7 to M9 and land on the partitions' M6 supply pins. Via arrays
# between M6 and M7, and between M8 and M9, need the cut pitches below or they break the
# via spacing rules.
set rail_width 0.018
set supply_pin_layers M9
set straps {
    M5 {width 0.120 spacing 0.096 pitch 6.48 offset 3.24}
    M6 {width 0.288 spacing 0.128 pitch 6.40 offset 3.20}
    M7 {width 0.288 spacing 2.432 pitch 5.44 offset 0.805 starts_with GROUND}
    M8 {width 1.600 spacing 1.200 pitch 10.80 offset 5.40}
    M9 {width 1.600 spacing 1.200 pitch 10.80 offset 5.40}
}

# M7 straps over the partitions
# Each partition hands its current to the M7 straps at pads on its M6 pins, so the straps
# must cross the pads of the placed (N) and the mirrored (FN) copies alike. VSS and VDD
# alternate every 2.72 um and the pattern is symmetric about the die's centre line
# (x = 242.325 um): VSS at 2.965 + k * 5.44 um, which is 242.325 - 43.5 * 5.44, and VDD
# half a pitch on. A copy whose left edge is at 332.37 um then sees VDD at 5.155 um from
# that edge, modulo 5.44, and its mirror at 18.36 um sees the same. Straps of 0.544 um
# every 10.88 um left the partition's M6 carrying its current up to 5.4 um to a pad, and
# its own drop read 1.04% against 1.0%; straps of 0.288 um at half the pitch take about the
# same M7 tracks. The grid stage fails if any pad is missed.
set block_pads {ord_channel M6 M7}
set strap_connections {
    M1 M2 {}
    M2 M5 {}
    M5 M6 {}
    M6 M7 0.078
    M7 M8 0.114
    M8 M9 0.114
}
set macro_connections {
    ord_channel M6 M7 0.078
}

# Placement
# The placer's own buffering is left out: over the spine's long routes it left chains of
# small buffers every 15 um, three times slower than repeaters at the right spacing.
# repair_design buffers those routes after placement instead.
set place_keep_resize 0
set setup_margin 10
set place_density 0.55
set scan_chains 8
set scan_first_chain 32
set partition_scan_chains 8
set bands_per_chain 4

# Clock tree and routing
# The partitions keep their own trees; the top's balances against their views.
# axi_clk is clk divided outside, so its registers must see the core clock's latency.
set memory_masters {}
set balanced_clocks {clk axi_clk}
set clock_skew_limit 30

# Hold is repaired with 8 ps in hand, and 4 ps after routing. With 2 ps and none after
# routing, sign-off read +0.7 ps at the top.
set hold_margin 8
# Hold repair at the top takes buffers, not the delay cells: a delay cell gives a third of
# its slow-corner delay at FF, so the host inputs' hold buffers took 230 ps of their
# 450 ps setup window at SS.
set hold_delay_cells 0

# At FF the flat reading puts the partitions' registers, and with them the mean that the
# port budgets count from, up to 27 ps ahead of the top's, so the inputs on clk get
# hold repair for 10 ps more than the budget's 0 ps, 18 ps with hold_margin. More costs
# the host inputs setup at SS in the flat reading (22 ps left them 11 ps short). The
# DRAM and engine inputs got 30 ps in one build, which the repair could not reach on
# the retire inputs without breaking their setup. The DRAM and engine inputs take 14 ps:
# with 10 ps, and the copies' clock pins within 7 ps of each other, flat timing still
# read -2.4 ps of hold at FF on three DRAM read-data bits into the return merge's pin
# registers, which sit 85 ps behind the partition's mean.
set input_hold_margins {
    {host_* op_* rst_n scan_in*} 10
    {dram_* eng_*} 14
}
# The scan ports of the AXI chain are timed on axi_clk and keep their own constraints.
set input_hold_skip {scan_in[39] scan_out[39]}

# The flat reading's mean also lies about 28 ps later than the top's own at SS, and the
# inputs from outside with the least setup to spare (host, reset and scan at 450 ps,
# operations at 360 ps) are timed against 30 ps more: with their budget alone, hold
# repair at the clock tree gave some of them five buffers that the finished tree no
# longer needed, and flat timing read -21.8 ps.
set input_setup_delays {
    {host_* rst_n scan_in*} 480
    {op_*} 390
}

# At FF the same offset runs the other way for outputs: a scan output read -4.1 ps of
# hold flat with 5.8 ps in the layout, so the scan outputs ask for 10 ps more hold than
# their budget's 0 ps.
set output_hold_delays {
    {scan_out*} 10
}
set routed_hold_margin 4

# The router's extraction reads the core clock's long trunks faster than OpenRCX, which
# sign-off uses, so the repair above left six paths from axi_clk's registers into the
# register file 18.7 ps short of hold at FF at sign-off (25.9 ps over in the router's
# reading). Hold is repaired once more on OpenRCX parasitics (flow/hold_eco.tcl), with
# BUFx2 beside each short endpoint's pin, about 12 ps each at FF, each kept only while
# the endpoint's setup at SS keeps rcx_setup_reserve.
set rcx_hold_margin 6
set rcx_hold_buffer BUFx2_ASAP7_75t_R
set rcx_buffer_hold 12
set rcx_setup_reserve 3

# Port registers earlier than this before their clock's mean, at SS or FF on OpenRCX
# parasitics, are clocked later, and those later than it after the mean get faster
# buffers on the last three levels of their clock path (sign-off allows 45 ps).
set rcx_port_skew_limit 36
set rcx_port_skew_levels 3

# With those parasitics, flat timing reads the operation inputs into the dispatch, and
# the reset and scan enable into the host strip's pulse registers, up to 14.6 ps shorter
# than the top does with its 10 ps input margin and the 6 ps above (-8.6 ps and -3.9 ps
# at FF), so they are repaired for 26 ps over their budget here. The flat mean at FF lies
# 18.8 ps before the top's own (479.5 against 498.3 ps, the partitions' registers
# 21 ps ahead of the top's), so the scan inputs, whose head flops the port-skew pad
# above clocks later, take the same margin (flat timing read -4.9 ps on scan_in[20]
# without it).
set rcx_input_hold_margins {
    {op_* rst_n scan_en scan_in*} 26
}
# At SS the flat mean lies only 3 ps after the top's own on these parasitics (750.8
# against 747.9 ps), so the 30 ps over the budget that the earlier stages use for setup
# (input_setup_delays) would refuse hold buffers that flat timing has room for: the reset
# into the pulse register's clock gate of pseudo-channel 5 read 10.7 ps of setup here and
# -3.0 ps of hold flat. This stage reads them at 15 ps over the budget.
set rcx_input_setup_delays {
    {host_* rst_n scan_in*} 465
    {op_*} 375
}
set route_setup_margin 10
set route_time_limit 3600

# Fill
# Decaps of every flavour, so that gaps between LVT and SLVT cells take decaps, not
# two-site fillers. The partition fills with decaps of its primary flavour only.
set decap_flavours $vt_flavours

# Picture
set picture_width 3000

# Reports: worst paths into each group of registers
set path_groups {
    host_strip u_spine.g_pc*.u_strip.*/D
    mid_spine u_spine.g_pc*.u_mid.*/D
    dispatch u_dispatch.*/D
    fences u_fence_sequencer.*/D
    registers u_regfile.*/D
    axi u_axi_slave.*/D
    partitions u_channel_*/*
}
