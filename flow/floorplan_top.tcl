# Top floorplan: partitions either side of the spine, host strip along the bottom,
# sourced by floorplan.tcl with the outline already made

# Partitions by data flow: the DRAM command port that a partition drives names its
# channel, and the settings give each channel its place.
set partitions [dict create]
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $partition_master} {
        continue
    }
    set pin [$instance findITerm "dram_cmd_valid\[0\]"]
    set port ""
    foreach bterm [[$pin getNet] getBTerms] {
        set port [$bterm getName]
    }
    lassign [port_bit $port] base bit
    if {$base ne "dram_cmd_valid"} {
        error "[$instance getName] drives no DRAM command port"
    }
    dict set partitions [expr {$bit / 2}] $instance
}
if {[dict size $partitions] != 4} {
    error "found [dict size $partitions] partitions, expected 4"
}

set partition_width [microns [[$db findMaster $partition_master] getWidth]]
set partition_height [microns [[$db findMaster $partition_master] getHeight]]
set spine_x0 [expr {$core_x0 + $side_gap + $partition_width}]
set spine_x1 [expr {$spine_x0 + $spine_width}]

# The partitions' pins lie on their own M4 and M6 tracks, which meet the top's only
# where a partition's origin is a multiple of both pitches (0.192 um).
set track_step 0.192
set lower_y [expr {ceil(($core_y0 + $host_strip) / $track_step - 1e-6) * $track_step}]
set upper_y [expr {floor(($core_y1 - $partition_height) / $track_step + 1e-6) * $track_step}]
set channel_height [expr {$upper_y - $lower_y - $partition_height}]
if {$channel_height > 12.0 || $channel_height < 0} {
    error "channel between lower and upper partitions is $channel_height um"
}

# Right-hand partitions R0, left-hand ones mirrored (MY), so the spine side of
# every copy faces the spine.
dict for {channel instance} $partitions {
    lassign [dict get $partition_slots $channel] side row
    set x [expr {$side eq "left" ? $core_x0 + $side_gap : $spine_x1}]
    set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
    set orientation [expr {$side eq "left" ? "MY" : "R0"}]
    place_macro -macro_name [$instance getName] -location [list $x $y] -orientation $orientation -exact
    $instance setPlacementStatus FIRM
    odb::dbStringProperty_create $instance floorplan_role "partition $channel"
    puts "channel $channel: [$instance getName] $side $row $orientation"
}

# Pins
# Host ports spread along the bottom by pseudo-channel, with the operation, register,
# clock, reset and scan ports at the spine's foot between the two halves.
set host_order {
    host_cmd_valid host_cmd host_wdata host_cmd_credit
    host_rdata_valid host_rdata_tag host_rdata_spare host_rdata
}
set host [dict create]
set foot {}
set side_ports [dict create left {} right {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lassign [port_bit $name] base bit
    set rank [lsearch -exact $host_order $base]
    if {$rank >= 0} {
        set width [port_width $base]
        set pseudo_channel [expr {$bit / ($width / 8)}]
        dict lappend host $pseudo_channel [list $rank [expr {$bit % ($width / 8)}] $name]
        continue
    }
    if {[string match dram_* $base] || [string match eng_* $base]} {
        # Beside the partition pin that the port feeds or is fed by
        set partition_pin ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getInst] getMaster] eq [$db findMaster $partition_master]} {
                set partition_pin $iterm
            }
        }
        if {$partition_pin eq ""} {
            error "$name reaches no partition pin"
        }
        set box [$partition_pin getBBox]
        set side [expr {[$box xMin] < [to_dbu $spine_x0] ? "left" : "right"}]
        dict lappend side_ports $side [list [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $name]
        continue
    }
    lappend foot [list [lsearch -exact $foot_order $base] $bit $name]
}

proc ranked {entries} {
    set names {}
    foreach entry [lsort -command {apply {{a b} {
        set c [expr {[lindex $a 0] - [lindex $b 0]}]
        if {$c != 0} {return $c}
        return [expr {[lindex $a 1] - [lindex $b 1]}]
    }}} $entries] {
        lappend names [lindex $entry 2]
    }
    return $names
}

# Each side's host ports lie under its own partitions. From the die's corner towards the
# foot they run lower partition slice 1, slice 0, then upper partition slice 1, slice 0,
# so that the pins furthest up the spine have their ports nearest to it.
set side_channels [dict create left {} right {}]
foreach side {left right} {
    foreach row {lower upper} {
        foreach slice {1 0} {
            dict for {channel slot} $partition_slots {
                if {$slot eq [list $side $row]} {
                    dict lappend side_channels $side [expr {2 * $channel + $slice}]
                }
            }
        }
    }
}
set bottom_pins {}
foreach pseudo_channel [dict get $side_channels left] {
    lappend bottom_pins {*}[ranked [dict get $host $pseudo_channel]]
}
lappend bottom_pins {*}[ranked $foot]
foreach pseudo_channel [lreverse [dict get $side_channels right]] {
    lappend bottom_pins {*}[ranked [dict get $host $pseudo_channel]]
}

set pin_edges [list [list south $core_x0 $core_x1 $bottom_pins]]
foreach {side edge} {left west right east} {
    foreach row {lower upper} {
        set y0 [expr {$row eq "lower" ? $lower_y : $upper_y}]
        set y1 [expr {$y0 + $partition_height}]
        set names {}
        foreach entry [lsort -real -index 0 [dict get $side_ports $side]] {
            lassign $entry y name
            if {$y >= $y0 && $y <= $y1} {
                lappend names $name
            }
        }
        lappend pin_edges [list $edge $y0 $y1 $names]
    }
}
