set ::clock_tree_built 1
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/clock.tcl
source [file join [file dirname [info script]] eco1_common.tcl]
open_eco_stage $::env(ECO_START_DB)
file mkdir $reports

# PATCH COMMANDS
# The patch names each input either by a new net or by the routed nets of equal function. The
# routed net is chosen once the new cells have a place, as the one with a pin nearest to its load.
set new_cells {}
set new_registers {}
set pending {}
set reconnected {}
set clock_requests {}

proc eco_cell {name master} {
    global block new_cells
    odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
    lappend new_cells $name
}

proc eco_register {name master} {
    global new_registers
    eco_cell $name $master
    lappend new_registers $name
}

proc eco_connect {inst pin kind reference} {
    global pending
    if {$kind eq "new"} {
        [[find_object Inst $inst] findITerm $pin] connect [net_of $reference]
    } else {
        lappend pending [list $inst $pin $reference]
    }
}

proc eco_reconnect {inst pin kind reference} {
    global reconnected
    set iterm [[find_object Inst $inst] findITerm $pin]
    lappend reconnected [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
    eco_connect $inst $pin $kind $reference
}

proc eco_clock {inst pin registers} {
    global clock_requests
    lappend clock_requests [list $inst $pin $registers]
}

source $eco_dir/eco_patch.tcl
puts "ECO: [llength $new_cells] cells added, [llength $reconnected] pins reconnected"

# TARGET PLACES
# Each new cell aims at the mean of what it connects to: the first routed candidate of each
# input, the pins of its new nets and the cells whose input it now drives.
proc anchor_points {name} {
    global block target pending reconnected
    set points {}
    set inst [find_object Inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {$other_name eq $name} {
                continue
            }
            if {[dict exists $target $other_name]} {
                lappend points [dict get $target $other_name]
            } elseif {[[$other getInst] isPlaced]} {
                lappend points [location_of [$other getInst]]
            }
        }
    }
    foreach entry $pending {
        lassign $entry inst pin reference
        if {$inst ne $name} {
            continue
        }
        if {[dict exists $target $name]} {
            lappend points [lindex [nearest_net $reference [dict get $target $name]] 0]
            continue
        }
        set net [find_object Net [lindex $reference 0]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] isPlaced]} {
                lappend points [location_of [$iterm getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    return $points
}

# The candidate net with a pin nearest to a point, and that pin's place.
proc nearest_net {candidates here} {
    set best {}
    foreach candidate $candidates {
        set net [find_object Net $candidate]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![[$iterm getInst] isPlaced]} {
                continue
            }
            set point [location_of [$iterm getInst]]
            set cost [distance $point $here]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $point $net]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set point [list [$box xMin] [$box yMin]]
            set cost [distance $point $here]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $point $net]
            }
        }
    }
    if {$best eq {}} {
        error "no routed net of [lrange $candidates 0 3] is left in the database"
    }
    return [lrange $best 1 2]
}

set target {}
foreach round {1 2 3 4 5 6 7 8 9 10} {
    foreach name $new_cells {
        set points [anchor_points $name]
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        dict set target $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# ROUTED INPUTS
# Each input takes the routed net with a pin nearest to its cell, first at the cell's aim and
# again once the cell is placed. A net that the patch lets go of is swept.
proc connect_routed {} {
    global pending target
    set released {}
    foreach entry $pending {
        lassign $entry name pin reference
        set inst [find_object Inst $name]
        set here [expr {[$inst isPlaced] ? [location_of $inst] : [dict get $target $name]}]
        set net [lindex [nearest_net $reference $here] 1]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL" && [$old getName] eq [$net getName]} {
            continue
        }
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend released [$old getName]
        }
        $iterm connect $net
    }
    return $released
}

# DEAD LOGIC
# A net that lost its last load takes its driver with it, back to registers, ports and macros.
set removed {}
set swept_inputs {}
proc sweep_dead {sweep} {
    global removed swept_inputs new_cells
    while {[llength $sweep]} {
        set sweep [lassign $sweep name]
        set net [find_object Net $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != [llength [$net getITerms]] || [llength $drivers] != 1} {
            continue
        }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_sram_* $master] || [regexp {__(s?e?df|dl|sdlclkp|conb|mux2_8)} $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                lappend sweep [$input getName]
                lappend swept_inputs [$input getName]
            }
        }
        set index [lsearch -exact $new_cells [$inst getName]]
        if {$index >= 0} {
            set new_cells [lreplace $new_cells $index $index]
        } else {
            lappend removed "[$inst getName] $master"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

connect_routed
sweep_dead [lmap entry $reconnected {lindex $entry 2}]
puts "ECO: [llength $removed] dead cells removed"


read_free_sites [dict values $target]
place_in_fill [dict filter $target script {name aim} {expr {[lsearch -exact $new_cells $name] >= 0}}]
sweep_dead [connect_routed]

# ELECTRICAL REPAIR
# Start cells and every net without a new cell on it are held, so that only the new cells are
# resized and only the nets of the patch are buffered. The placement estimate reads some routed
# start nets as over their limits, which extraction does not. The margins cover the extracted
# wires of the new nets, which the estimate reads short. Changed and added cells go into filler runs
# again near where they stood.
estimate_parasitics -placement
set start_cells {}
set masters {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells [$inst getName]] < 0} {
        lappend start_cells [$inst getName]
    } else {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}
set driven {}
foreach name $new_cells {
    foreach iterm [[find_object Inst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set driven [[$iterm getNet] getName] 1
        }
    }
}
set held_nets [lmap net [$block getNets] {expr {[dict exists $driven [$net getName]] ? [continue] : $net}}]
# The repair legalizes what it changes, so the start cells are locked as well as held.
set locked {}
foreach name $start_cells {
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
repair_design -slew_margin 20 -cap_margin 20
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach name $start_cells {
    [$block findInst $name] setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set start_set {}
foreach name $start_cells {
    dict set start_set $name 1
}
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_set $name]} {
        continue
    }
    if {![dict exists $masters $name]} {
        lappend new_cells $name
        lappend repaired "$name [[$inst getMaster] getName] added"
        dict set target $name [location_of $inst]
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend repaired "$name [dict get $masters $name] to [[$inst getMaster] getName]"
    } else {
        continue
    }
    dict set moved $name [location_of $inst]
}
if {[info exists moved]} {
    place_in_fill $moved
}
sweep_dead [connect_routed]
puts "ECO: [llength $repaired] cells resized or added by the electrical repair"
puts "ECO: [llength $removed] dead cells removed in all"
puts "ECO: [llength $removed_fill] filler cells removed"

# CLOCK
# The new register takes the leaf net of the nearest register of its own skew group that the
# resynthesized netlist clocks from the same net.
set clock_report {}
foreach entry $clock_requests {
    lassign $entry name pin registers
    set inst [find_object Inst $name]
    set group [schedule_group_of $skew_schedule [$inst getName]]
    set here [location_of $inst]
    set best {}
    foreach register $registers {
        set other [find_object Inst $register]
        if {$other eq "NULL" || [schedule_group_of $skew_schedule [$other getName]] ne $group} {
            continue
        }
        set cost [distance [location_of $other] $here]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $other]
        }
    }
    if {$best eq {}} {
        error "no register of group '$group' to clock $name from"
    }
    set leaf [[[lindex $best 1] findITerm CLK] getNet]
    [$inst findITerm $pin] connect $leaf
    lappend clock_report [list $name [$leaf getName] [[lindex $best 1] getName] [expr {$group eq {} ? "base" : $group}]]
    puts "ECO: $name clocked from [$leaf getName] beside [[lindex $best 1] getName]"
}

# SCAN
# Each new register joins the clk_core chain hop that passes nearest, between two registers of
# its own skew group, and takes scan_en from its neighbour.
set scan_nets {}
set chains {}
set file [open $::env(ECO_START_CHAINS)]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index domain count]} {
        lappend chains [list $index $domain {}]
    } elseif {[string trim $line] ne ""} {
        lset chains end 2 [concat [lindex $chains end 2] [list [string trim $line]]]
    }
}
close $file

foreach name $new_registers {
    set inst [find_object Inst $name]
    set here [location_of $inst]
    set offset [skew_offset [$inst getName]]
    set best {}
    foreach chain $chains {
        lassign $chain index domain flops
        if {$domain ne "clk_core"} {
            continue
        }
        for {set position 1} {$position < [llength $flops]} {incr position} {
            set before [$block findInst [lindex $flops [expr {$position - 1}]]]
            set after [$block findInst [lindex $flops $position]]
            if {[skew_offset [$before getName]] != $offset || [skew_offset [$after getName]] != $offset
                    || [is_synchronizer $before]} {
                continue
            }
            set cost [expr {[distance [location_of $before] $here] + [distance $here [location_of $after]]
                            - [distance [location_of $before] [location_of $after]]}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $index $position $before $after]
            }
        }
    }
    if {$best eq {}} {
        error "no clk_core chain hop for $name"
    }
    lassign $best cost index position before after
    set scan_input [[$after findITerm SCD] getNet]
    lappend scan_nets [$scan_input getName]
    [$after findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_input
    [$after findITerm SCD] connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [[$after findITerm SCE] getNet]
    set chain_index [lsearch -index 0 $chains $index]
    set flops [linsert [lindex $chains $chain_index 2] $position [$inst getName]]
    lset chains $chain_index 2 $flops
    puts "ECO: $name stitched into chain $index between [$before getName] and [$after getName]"
}

set file [open $eco_dir/reports/scan_chains.txt w]
foreach chain $chains {
    lassign $chain index domain flops
    puts $file "chain $index $domain [llength $flops]"
    foreach flop $flops {
        puts $file "  $flop"
    }
}
close $file

# LEGALITY
legalize_new_cells

# CHANGED NETS
# Every net on a pin that the patch added, moved or left is routed again.
set changed_nets {}
foreach name [new_nets] {
    dict set changed_nets $name 1
}
foreach entry $reconnected {
    dict set changed_nets [lindex $entry 2] 1
}
foreach name $swept_inputs {
    dict set changed_nets $name 1
}
foreach name $scan_nets {
    dict set changed_nets $name 1
}
write_net_list $reports/eco1_changed_nets.txt [dict keys $changed_nets]

# RECORD
set file [open $reports/eco1_place.rpt w]
puts $file "cells added [llength $new_cells]"
foreach name $new_cells {
    set inst [find_object Inst $name]
    lassign [$inst getLocation] x y
    puts $file [format "  %-40s %-28s %9.2f %9.2f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $file "pins reconnected [llength $reconnected]"
foreach entry $reconnected {
    puts $file "  $entry"
}
puts $file "dead cells removed [llength $removed]"
foreach entry $removed {
    puts $file "  $entry"
}
puts $file "electrical repair [llength $repaired]"
foreach entry $repaired {
    puts $file "  $entry"
}
puts $file "filler cells removed [llength $removed_fill]"
foreach entry $removed_fill {
    puts $file "  $entry"
}
puts $file "clock"
foreach entry $clock_report {
    puts $file "  $entry"
}
close $file
puts [read [set file [open $reports/eco1_place.rpt]]][close $file]

write_db $eco_dir/eco1_place.odb
