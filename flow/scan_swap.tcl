# Scan flops in place of plain flops

source flow/open.tcl

# Scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Flops
# Each DFFHQN becomes the SDFH of the same drive and Vt. Both store D and drive QN, so
# the function is unchanged while scan_en is low. The SDFH has two more pins, so the
# master can't be swapped in place: the instance is made anew under its own name, and
# it must join the placement group of the old one, or the floorplan's regions lose it.
set swapped 0
foreach instance [$block getInsts] {
    set master_name [[$instance getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
        if {[string match DFF* $master_name]} {
            error "[$instance getName]: flop $master_name has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no SDFHx${drive}_ASAP7_75t_$vt in the libraries"
    }
    set name [$instance getName]
    set group [$instance getGroup]
    set connections {}
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $instance
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}
puts "scan flops: $swapped swapped"

# Clock gates
# Inferred gates come with their test enable tied low; every gate must open in shift.
set gates 0
foreach instance [$block getInsts] {
    if {![string match ICG* [[$instance getMaster] getName]]} {
        continue
    }
    set test_enable [$instance findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}
puts "clock gates: $gates moved onto scan_en"

# Constant nets whose last load went
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
    }
}

global_connect
write_db $build/1_scan.odb
