# Gate-level netlists read for the ECO, and their cones compared by structure

# Cell kind: the master's name without drive strength and Vt, as AO21 for AO21x1_ASAP7_75t_L
proc cell_kind {master} {
    if {[regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master -> kind]} {
        return $kind
    }
    return $master
}

# Registers, clock gates and macros end a cone; buffers and delay cells are seen through
proc is_state_kind {kind} {
    return [regexp {^(S?DFF|SDF|ICG|DHL|DLL)} $kind]
}
proc is_buffer_kind {kind} {
    return [regexp {^(BUF|HB[0-9])} $kind]
}

# Pin directions come from the database's masters
proc master_outputs {master} {
    global master_output_cache
    if {![info exists master_output_cache($master)]} {
        set db_master [[ord::get_db] findMaster $master]
        if {$db_master eq "NULL"} {
            error "netlist: no master $master in the database"
        }
        set outputs {}
        foreach mterm [$db_master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                lappend outputs [$mterm getName]
            }
        }
        set master_output_cache($master) $outputs
    }
    return $master_output_cache($master)
}

proc verilog_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        return [string range $text 1 end]
    }
    return $text
}

# A flat netlist as written by synthesis: one module, cell instances and no assigns.
# The result is a dict with cells (name -> {master pins}), driver (net -> {cell pin},
# or {port NAME}) and ports (bit -> direction).
proc read_netlist {file_name} {
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text

    set cells [dict create]
    set driver [dict create]
    set ports [dict create]
    set header 1
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        if {$header} {
            if {[string match module* $statement]} {
                set header 0
            }
            continue
        }
        if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$} $statement -> direction high low names]} {
            foreach name [split $names ,] {
                set name [verilog_name $name]
                if {$high eq ""} {
                    dict set ports $name $direction
                } else {
                    for {set bit $low} {$bit <= $high} {incr bit} {
                        dict set ports "$name\[$bit\]" $direction
                    }
                }
            }
            continue
        }
        if {[regexp {^(wire|endmodule|assign)} $statement keyword]} {
            if {$keyword eq "assign"} {
                error "netlist: $file_name has an assign, which the ECO does not read: $statement"
            }
            continue
        }
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
            error "netlist: cannot read '[string range $statement 0 80]' in $file_name"
        }
        set name [verilog_name $name]
        set outputs [master_outputs $master]
        set pins [dict create]
        foreach {- pin connection} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
            if {[string index $connection 0] eq "\{"} {
                set bits [split [string trim $connection "\{\} "] ,]
                set index [llength $bits]
                foreach bit $bits {
                    incr index -1
                    dict set pins "$pin\[$index\]" [verilog_name $bit]
                }
            } elseif {$connection ne ""} {
                dict set pins $pin [verilog_name $connection]
            }
        }
        dict for {pin net} $pins {
            regsub {\[\d+\]$} $pin {} base
            if {$pin in $outputs || $base in $outputs} {
                dict set driver $net [list $name $pin]
            }
        }
        dict set cells $name [list $master $pins]
    }
    set port_nets [dict create]
    dict for {port direction} $ports {
        dict set port_nets $port $port
        if {$direction eq "input"} {
            dict set driver $port [list port $port]
        }
    }
    return [dict create file $file_name cells $cells driver $driver ports $ports port_nets $port_nets]
}

# Structural identity of every net
# Equal numbers mean equal logic over the same registers, ports and macro outputs.
# Identities live in one table shared by every netlist read in the session, so that
# numbers compare across netlists. Buffers pass their input's number through, and an
# inverter of an inverter its inner input's.
set ::cone_table [dict create]

proc cone_number {key} {
    if {![dict exists $::cone_table $key]} {
        dict set ::cone_table $key [dict size $::cone_table]
    }
    return [dict get $::cone_table $key]
}

proc net_identity {netlist_name net} {
    upvar #0 $netlist_name netlist
    upvar #0 ${netlist_name}_identity identity
    upvar #0 ${netlist_name}_inverted inverted
    if {[info exists identity($net)]} {
        return $identity($net)
    }
    set stack [list $net]
    while {[llength $stack] > 0} {
        set current [lindex $stack end]
        if {[info exists identity($current)]} {
            set stack [lreplace $stack[set stack {}] end end]
            continue
        }
        if {![dict exists $netlist driver $current]} {
            set identity($current) [cone_number [list undriven $current]]
            set stack [lreplace $stack[set stack {}] end end]
            continue
        }
        lassign [dict get $netlist driver $current] cell pin
        if {$cell eq "port"} {
            set identity($current) [cone_number [list port $pin]]
            set stack [lreplace $stack[set stack {}] end end]
            continue
        }
        lassign [dict get $netlist cells $cell] master pins
        set kind [cell_kind $master]
        if {[is_state_kind $kind] || [llength [master_outputs $master]] == 0
            || [[[ord::get_db] findMaster $master] isBlock]} {
            set identity($current) [cone_number [list state $cell $pin]]
            set stack [lreplace $stack[set stack {}] end end]
            continue
        }
        if {$kind eq "TIELO" || $kind eq "TIEHI"} {
            set identity($current) [cone_number [list constant $kind]]
            set stack [lreplace $stack[set stack {}] end end]
            continue
        }
        set waiting {}
        set inputs {}
        set outputs [master_outputs $master]
        foreach input_pin [lsort [dict keys $pins]] {
            if {$input_pin in $outputs} {
                continue
            }
            set input_net [dict get $pins $input_pin]
            if {[info exists identity($input_net)]} {
                lappend inputs $input_pin $identity($input_net)
            } else {
                lappend waiting $input_net
            }
        }
        if {[llength $waiting] > 0} {
            if {[info exists expanded($current)]} {
                error "netlist: a combinational loop through $current"
            }
            set expanded($current) 1
            lappend stack {*}$waiting
            continue
        }
        set stack [lreplace $stack[set stack {}] end end]
        if {[is_buffer_kind $kind]} {
            set identity($current) [lindex $inputs 1]
        } elseif {$kind eq "INV" && [info exists inverted([lindex $inputs 1])]} {
            set identity($current) $inverted([lindex $inputs 1])
        } else {
            set identity($current) [cone_number [list $kind $pin {*}$inputs]]
            if {$kind eq "INV"} {
                set inverted($identity($current)) [lindex $inputs 1]
            }
        }
    }
    return $identity($net)
}

# Cone ends: every input pin of a register, clock gate or macro, and every output port,
# each with the identity of the net that reaches it
proc cone_ends {netlist_name} {
    upvar #0 $netlist_name netlist
    set ends [dict create]
    dict for {cell record} [dict get $netlist cells] {
        lassign $record master pins
        set kind [cell_kind $master]
        if {!([is_state_kind $kind] || [[[ord::get_db] findMaster $master] isBlock])} {
            continue
        }
        set outputs [master_outputs $master]
        dict for {pin net} $pins {
            regsub {\[\d+\]$} $pin {} base
            if {$pin ni $outputs && $base ni $outputs} {
                dict set ends [list $cell $pin] [net_identity $netlist_name $net]
            }
        }
    }
    dict for {port direction} [dict get $netlist ports] {
        if {$direction eq "output"} {
            dict set ends [list port $port] [net_identity $netlist_name [dict get $netlist port_nets $port]]
        }
    }
    return $ends
}

# The database's own netlist in the same form, without fill, taps and supplies
proc db_netlist {block} {
    set cells [dict create]
    set driver [dict create]
    set ports [dict create]
    set port_nets [dict create]
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set pins [dict create]
        foreach iterm [$instance getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net_name [string map {\\ {}} [$net getName]]
            dict set pins $pin $net_name
            if {[$iterm isOutputSignal]} {
                dict set driver $net_name [list [string map {\\ {}} [$instance getName]] $pin]
            }
        }
        dict set cells [string map {\\ {}} [$instance getName]] [list [$master getName] $pins]
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set direction [string tolower [$bterm getIoType]]
        dict set ports [$bterm getName] $direction
        dict set port_nets [$bterm getName] [string map {\\ {}} [$net getName]]
        if {$direction eq "input"} {
            dict set driver [string map {\\ {}} [$net getName]] [list port [$bterm getName]]
        }
    }
    return [dict create file [$block getName] cells $cells driver $driver ports $ports port_nets $port_nets]
}

# Random simulation
# Every register, port and macro output gets the same random word in every netlist,
# and each cell's Liberty function is evaluated on words of sim_width bits. An end whose
# words differ has changed for certain; equal words are only likely equal logic.
set sim_width 1024
set sim_mask [expr {(1 << $sim_width) - 1}]
set sim_words [dict create]
expr {srand(7)}

proc sim_word {key} {
    if {![dict exists $::sim_words $key]} {
        set word 0
        for {set part 0} {$part < $::sim_width / 16} {incr part} {
            set word [expr {($word << 16) | int(rand() * 65536)}]
        }
        dict set ::sim_words $key $word
    }
    return [dict get $::sim_words $key]
}

# One procedure a master and output pin, from the Liberty function
proc cell_function {master pin} {
    set command ::cell_function::${master}/$pin
    if {[info commands $command] ne ""} {
        return $command
    }
    set function ""
    foreach lib_pin [get_lib_pins -quiet */$master/$pin] {
        set function [$lib_pin function]
        if {$function ne ""} {
            break
        }
    }
    if {$function eq ""} {
        error "netlist: no Liberty function for $master/$pin"
    }
    set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    set body [string map {! ~ * & + |} $function]
    foreach name $names {
        regsub -all "\\m$name\\M" $body "\$$name" body
    }
    namespace eval ::cell_function {}
    proc $command $names "expr {($body) & \$::sim_mask}"
    return $command
}

proc net_word {netlist_name net} {
    upvar #0 $netlist_name netlist
    upvar #0 ${netlist_name}_word word
    set stack [list $net]
    while {[llength $stack] > 0} {
        set current [lindex $stack end]
        if {[info exists word($current)]} {
            set stack [lreplace $stack[set stack {}] end end]
            continue
        }
        if {![dict exists $netlist driver $current]} {
            set word($current) [sim_word [list undriven $netlist_name $current]]
            continue
        }
        lassign [dict get $netlist driver $current] cell pin
        if {$cell eq "port"} {
            set word($current) [sim_word [list port $pin]]
            continue
        }
        lassign [dict get $netlist cells $cell] master pins
        set kind [cell_kind $master]
        if {[is_state_kind $kind] || [[[ord::get_db] findMaster $master] isBlock]} {
            set word($current) [sim_word [list state $cell $pin]]
            continue
        }
        set command [cell_function $master $pin]
        set waiting {}
        set inputs {}
        foreach input_pin [info args $command] {
            if {![dict exists $pins $input_pin]} {
                error "netlist: $cell/$input_pin is not connected"
            }
            set input_net [dict get $pins $input_pin]
            if {[info exists word($input_net)]} {
                lappend inputs $word($input_net)
            } else {
                lappend waiting $input_net
            }
        }
        if {[llength $waiting] > 0} {
            lappend stack {*}$waiting
            continue
        }
        set word($current) [$command {*}$inputs]
    }
    return $word($net)
}

proc end_words {netlist_name ends} {
    upvar #0 $netlist_name netlist
    set words [dict create]
    foreach key $ends {
        lassign $key cell pin
        if {$cell eq "port"} {
            set net [dict get $netlist port_nets $pin]
        } else {
            set net [dict get [lindex [dict get $netlist cells $cell] 1] $pin]
        }
        dict set words $key [net_word $netlist_name $net]
    }
    return $words
}

# A register's next state, with the enables of the clock gates ahead of it: registers
# whose gate and data logic are split differently by two syntheses compare equal.
proc clock_enable_word {netlist_name net} {
    upvar #0 $netlist_name netlist
    set enable $::sim_mask
    while {1} {
        if {![dict exists $netlist driver $net]} {
            error "netlist: clock net $net has no driver in [dict get $netlist file]"
        }
        lassign [dict get $netlist driver $net] cell pin
        if {$cell eq "port"} {
            return $enable
        }
        lassign [dict get $netlist cells $cell] master pins
        set kind [cell_kind $master]
        if {[string match ICG* $kind]} {
            set gate [expr {[net_word $netlist_name [dict get $pins ENA]] | [net_word $netlist_name [dict get $pins SE]]}]
            set enable [expr {$enable & $gate}]
            set net [dict get $pins CLK]
        } elseif {[is_buffer_kind $kind] || $kind eq "INV"} {
            set net [dict get $pins A]
        } else {
            error "netlist: clock net $net is driven by $cell ($master)"
        }
    }
}

proc end_word {netlist_name key} {
    upvar #0 $netlist_name netlist
    lassign $key cell pin
    if {$cell eq "port"} {
        return [net_word $netlist_name [dict get $netlist port_nets $pin]]
    }
    lassign [dict get $netlist cells $cell] master pins
    set data [net_word $netlist_name [dict get $pins $pin]]
    if {$pin ne "D" || ![regexp {^S?DFF|^SDF} [cell_kind $master]]} {
        return $data
    }
    if {[dict exists $pins QN]} {
        set held [expr {~[sim_word [list state $cell QN]] & $::sim_mask}]
    } else {
        set held [sim_word [list state $cell Q]]
    }
    set enable [clock_enable_word $netlist_name [dict get $pins CLK]]
    return [expr {(($enable & $data) | (~$enable & $held)) & $::sim_mask}]
}

# Ends of the reference that the other netlist lacks or computes differently. Clock pins
# and clock gates are judged through the next state of the registers behind them, since
# synthesis numbers its own gates afresh.
proc compare_ends {reference_name other_name} {
    upvar #0 $reference_name reference
    upvar #0 $other_name other
    set differing {}
    dict for {key identity} [cone_ends $reference_name] {
        lassign $key cell pin
        if {$cell ne "port" && ($pin eq "CLK" || [string match ICG* [cell_kind [lindex [dict get $reference cells $cell] 0]]])} {
            continue
        }
        if {$cell ne "port" && ![dict exists $other cells $cell]} {
            lappend differing $key
            continue
        }
        if {[end_word $reference_name $key] != [end_word $other_name $key]} {
            lappend differing $key
        }
    }
    return $differing
}

# Nets whose pins differ between two netlists, by cell, pin or master, new and gone nets
# included
proc changed_nets {before after} {
    set pins_before [dict create]
    set pins_after [dict create]
    foreach {netlist pins_name} [list $before pins_before $after pins_after] {
        upvar 0 $pins_name pins
        dict for {cell record} [dict get $netlist cells] {
            dict for {pin net} [lindex $record 1] {
                dict lappend pins $net [list $cell $pin [lindex $record 0]]
            }
        }
    }
    set nets {}
    dict for {net net_pins} $pins_after {
        if {![dict exists $pins_before $net] || [lsort [dict get $pins_before $net]] ne [lsort $net_pins]} {
            lappend nets $net
        }
    }
    dict for {net net_pins} $pins_before {
        if {![dict exists $pins_after $net]} {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}
