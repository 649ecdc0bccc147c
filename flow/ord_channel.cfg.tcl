# ord_channel settings

# Synthesis
set top_module ord_channel
set black_boxes {}
set vt_flavours {RVT LVT SLVT}
set macro_masters {fakeram7_64x256 fakeregfile_64x64}
set sdc_file constraints/ord_channel_func.sdc

# Outline
# The first synthesis at TRACKED_OPS = 24 gave 12,068 um2 of cells (by their LEF
# outlines) beside 9,805 um2 of macros. At 62% that asks for 35,280 um2 of core, twice
# as tall as wide: 2,460 sites (132.84 um) by 984 rows (265.68 um).
set target_utilization 0.62
set core_sites 2460
set core_rows 984
set core_margin {1.08 1.08 0.54 0.54}

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {west {M4 M6} east {M4 M6}}
set pin_spacing_tracks 2
set shared_ports {
    scan_in scan_en rst_n config_forward_enable op_fence op_bank
    op_row_first op_row_last op_col_first op_col_last op_descriptor scan_out
}

# Macros
# Result banks sit on the spine side with pins west, wait-queue data and descriptor
# memories on the DRAM side with pins east, each pseudo-channel in its own half.
set spine_strip 20.0
set dram_strip 20.0
set macro_halo 1.08
set tap_distance 25

# Power grid
# Supply pins stay on the M6 straps, where the top's M7 straps land on them.
# The M5 straps stand 4.32 um apart. At 6.48 um sign-off read 0.97% of static drop, all of
# it at large clock buffers, whose current runs along the thin M1 and M2 rails to the
# nearest M5 strap.
set rail_width 0.018
set supply_pin_layers M6
set straps {
    M5 {width 0.120 spacing 0.096 pitch 4.32 offset 2.16}
    M6 {width 0.288 spacing 0.128 pitch 6.40 offset 3.20}
}

# The supply pins are pads of 0.96 um on the M6 straps, one under each of the top's M7
# straps. The top's M7 straps are symmetric about the die's centre line, VSS half a pitch
# from VDD, so the placed and the mirrored copies see them at the same offsets from the
# partition's left edge (the top's settings give the derivation, and its grid stage checks
# every pad).
set supply_pin_pads {pitch 5.44 length 0.96 VDD 5.155 VSS 2.435}
set strap_connections {
    M1 M2 {}
    M2 M5 {}
    M5 M6 {}
}
set macro_connections {
    {fakeram7_64x256 fakeregfile_64x64} M4 M5 {}
}

# The core's M5 straps, 6.48 um apart, crossed the 8.36 um register file once or twice,
# and sign-off read 2.1% of static drop at it against the partition's 1.0%. Over the
# memories M5 straps stand four times as close.
set macro_straps {
    M5 {width 0.120 spacing 0.096 pitch 1.62 offset 0.81}
}
set macro_strap_connections {
    M5 M6
}

# Placement
# Setup repair aims 20 ps past the period here, for the clock tree and routes to come.
set setup_margin 20
set place_keep_resize 1
set place_density 0.68
set scan_chains 8
set scan_first_chain 0
set bands_per_chain 4
set spare_cells 1

# Clock tree and routing
# The memories hang on the registers' leaves. Hold is repaired with 10 ps in hand, which
# leaves at least 5 ps at both levels. With 6 ps, sign-off read +2.6 ps alone and the top
# read +0.7 ps through the partition's views.
set memory_masters {fakeram7_64x256 fakeregfile_64x64}
set memory_clock_buffer BUFx16f_ASAP7_75t_R
set clock_skew_limit 30
set hold_margin 10
set routed_hold_margin 10
set route_setup_margin 10
set route_time_limit 3600

# Port registers more than this before or after the clock's mean on OpenRCX parasitics,
# at SS or FF, are clocked later or get faster buffers on the last three levels of their
# clock path (sign-off allows 45 ps). The tree left one 57 ps late.
set rcx_port_skew_limit 36
set rcx_port_skew_levels 3

# Picture
set picture_width 1200

# Reports: worst paths into each group of registers
set path_groups {
    intake u_pc_*.u_intake.*/D
    match u_pc_*.u_match.*/D
    wait_queue u_pc_*.u_wait_queue.*/D
    dram_issue u_pc_*.u_dram_issue.*/D
    launch u_pc_*.u_launch.*/D
    range_table u_pc_*.u_range_table.*/D
    forward_queue u_pc_*.u_forward_queue.*/D
    result_buffer u_pc_*.u_result_buffer.*/D
    return u_pc_*.u_return_merge.*/D
    clock_gates */ENA
}
