set ::clock_tree_built 1
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/clock.tcl
read_libraries
read_db $::env(ECO_START_DB)
source $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports

# NAMES
# The netlists write hierarchical names with plain brackets, the database keeps them escaped.
proc find_object {kind name} {
    global block
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}

proc net_of {name} {
    global block
    set net [find_object Net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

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
        if {$inst eq $name} {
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
    }
    return $points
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
# Chosen ahead of the sweep, which must keep every net that the patch uses.
foreach entry $pending {
    lassign $entry name pin reference
    set inst [find_object Inst $name]
    set here [expr {[dict exists $target $name] ? [dict get $target $name] : [location_of $inst]}]
    set best {}
    foreach candidate $reference {
        set net [find_object Net $candidate]
        if {$net eq "NULL"} {
            error "routed net $candidate of $name/$pin is not in the database"
        }
        foreach iterm [$net getITerms] {
            set cost [distance [location_of [$iterm getInst]] $here]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $net]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set cost [distance [list [$box xMin] [$box yMin]] $here]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $net]
            }
        }
    }
    [$inst findITerm $pin] connect [lindex $best 1]
}

# DEAD LOGIC
# A net that lost its last load takes its driver with it, back to registers, ports and macros.
set removed {}
set swept_inputs {}
set sweep [lmap entry $reconnected {lindex $entry 2}]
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
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] dead cells removed"

# FREE SITES
# New cells go into runs of filler cells only. One filler site is kept at each end of a run, so
# that no new cell abuts a master that the spacing rule pads.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set runs {}
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    dict set runs $y {}
}
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $fill_cells $master] >= 0} {
        set box [$inst getBBox]
        dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
}
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

proc filler_runs {y} {
    global fillers
    set runs {}
    set start {}
    set end {}
    set names {}
    foreach cell [lsort -integer -index 0 [dict get $fillers $y]] {
        lassign $cell x0 x1 name
        if {$end ne {} && $x0 == $end} {
            set end $x1
            lappend names $name
        } else {
            if {$start ne {}} {
                lappend runs [list $start $end $names]
            }
            lassign [list $x0 $x1 [list $name]] start end names
        }
    }
    if {$start ne {}} {
        lappend runs [list $start $end $names]
    }
    return $runs
}

set removed_fill {}
set fill_cost 5000                 ;# 5 um of distance for each filler cell taken
foreach name [lsort -command {apply {{a b} {
        global block
        expr {[[[$block findInst $b] getMaster] getWidth] - [[[$block findInst $a] getMaster] getWidth]}}}} $new_cells] {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set aim [dict get $target $name]
    set best {}
    foreach y [dict keys $fillers] {
        if {abs($y - [lindex $aim 1]) > 100000} {
            continue
        }
        foreach run [filler_runs $y] {
            lassign $run x0 x1 names
            if {$x1 - $x0 < $width + 2 * $site_width} {
                continue
            }
            # Starts at filler edges take the fewest filler cells.
            set starts [list [expr {min(max([lindex $aim 0] - $width / 2, $x0 + $site_width), $x1 - $site_width - $width)}]]
            foreach filler [dict get $fillers $y] {
                lassign $filler f0 f1
                foreach start [list $f0 [expr {$f1 - $width}]] {
                    if {$start >= $x0 + $site_width && $start + $width <= $x1 - $site_width} {
                        lappend starts $start
                    }
                }
            }
            foreach x $starts {
                set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
                set taken 0
                foreach filler [dict get $fillers $y] {
                    lassign $filler f0 f1
                    if {$f1 > $x && $f0 < $x + $width} {
                        incr taken
                    }
                }
                set cost [expr {[distance [list [expr {$x + $width / 2}] $y] $aim] + $taken * $fill_cost}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y $names]
                }
            }
        }
    }
    if {$best eq {}} {
        error "no free run of filler sites near $name"
    }
    lassign $best cost x y names
    set kept {}
    foreach filler [dict get $fillers $y] {
        lassign $filler f0 f1 filler_name
        if {$f1 > $x && $f0 < $x + $width} {
            lappend removed_fill "$filler_name [[[$block findInst $filler_name] getMaster] getName]"
            odb::dbInst_destroy [$block findInst $filler_name]
        } else {
            lappend kept $filler
        }
    }
    dict set fillers $y $kept
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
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
# Every start cell is locked, so that the detailed placer can move only the new cells.
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend statuses $inst
    }
}
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
foreach inst $statuses {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement $fill_cells
global_connect

# CHANGED NETS
# Every net on a pin that the patch added, moved or left is routed again.
set changed_nets {}
foreach name $new_cells {
    foreach iterm [[find_object Inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] 1
        }
    }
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
set file [open $reports/eco1_changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    if {[find_object Net $name] ne "NULL"} {
        puts $file $name
    }
}
close $file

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
