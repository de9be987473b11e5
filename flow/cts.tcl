source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]
load_stage 3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(DESIGN_DIR)/reports
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# SCHEDULE GROUPS
set group_pins [schedule_pins]
dict for {group iterms} $group_pins {
    puts [format "Skew: group %-8s %5d clock pins, %.2f ns" $group [llength $iterms] \
        [dict get $skew_schedule groups $group ss]]
}
set schedule_cells {}

# CLOCK ROOT
# The clock mux is moved to the clk_core pin, so that the tree and the early branch both start
# at the edge and no stage is spent on the way back from the mux's place among its loads.
set mux [$block findInst u_core_clock_mux.u_mux]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
$mux setLocation [expr {[$pin_box xMax] + round(20 * $dbu)}] [$pin_box yMin]
detailed_placement
$mux setPlacementStatus FIRM
replace_cell [$mux getName] $clock_mux_cell
# The wider cell can reach over a tap cell or a neighbour from the place found for the one that
# synthesis chose, so it is placed again where it does.
if {[catch {check_placement} message]} {
    puts "Clock mux: $message, placed again"
    $mux setPlacementStatus PLACED
    detailed_placement
    $mux setPlacementStatus FIRM
}
# Repair may not clone or resize a clock mux, since the shift-mode clocks are defined on the
# outputs of these two cells.
set_dont_touch [get_cells {u_core_clock_mux.u_mux u_apb_clock_mux.u_mux}]
set root [[$mux findITerm X] getNet]

# BASE TREE
# The tree is built for sharper edges than the constraints ask, so that clock pins stay within the
# 150 ps that sign-off allows at the typical corner.
set_max_transition -clock_path $clock_slew_target [get_clocks {clk_core pclk}]
clock_tree_synthesis -buf_list $clock_tree_cells
set ::clock_tree_built 1
source $::env(SDC_FUNC)
estimate_parasitics -placement
unset_timing_derate

# EARLY SINKS
# Macro clocks and their write-launch flops come off the tree once it is built and hang on a
# branch of their own, whose taps are tuned to the schedule below. So do the NCO registers, which
# no clock gate drives, since the tree builder leaves its leaves up to 0.4 ns apart and the NCO
# group is held to the base. Leaf drivers left without loads go with their nets.
set early_pins {}
set left_nets {}
foreach group $early_groups {
    foreach iterm [dict get $group_pins $group] {
        if {$group eq "NCO"} {
            set source [tree_source [driver_of $iterm]]
            if {$source ne [$mux getName]} {
                error "[pin_name $iterm] of group NCO is driven through $source"
            }
            set wrapper u_code_nco
        } else {
            regsub {\.(u_sram\.|write_zero).*$} [[$iterm getInst] getName] {} wrapper
        }
        set pins [expr {[dict exists $early_pins $wrapper $group] ? [dict get $early_pins $wrapper $group] : {}}]
        dict set early_pins $wrapper $group [linsert $pins end $iterm]
        lappend left_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
}

proc remove_unloaded {net} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[llength [$net getITerms]] != 1 || $driver eq "NULL" || ![is_tree_cell $driver]} {
        return
    }
    set upper [[input_of $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    remove_unloaded $upper
}

foreach name [lsort -unique $left_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_unloaded $net
    }
}

# EARLY BRANCH
# A root driver beside the clock mux, a single load on the mux's own net, feeds a trunk to each
# macro, with a driver for every stretch of trunk_reach. Drivers amid the macro clock pin and the
# read data latches drive them, and the macro's write-launch flops hang on the same trunk behind
# drivers of their own. The macro clock pin has a driver of its own beside it, which keeps its
# edge inside the transition at which the macro timing is read.
proc macro_clock_pin {iterms} {
    foreach iterm $iterms {
        if {[[$iterm getMTerm] getName] eq "clk0"} {
            return $iterm
        }
    }
    error "no macro clock pin among [llength $iterms] pins"
}

proc add_trunk {stem source_net from to} {
    global trunk_cell trunk_reach dbu
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($length / $trunk_reach)))}]
    set net $source_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set share [expr {($stage - 1.0) / $stages}]
        set place [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
        set net [[output_of [add_driver $trunk_cell ${stem}_trunk$stage $net $place]] getNet]
    }
    return $net
}

# Pins are cut into runs along the macro edge, each with a driver of its own, so that clock edges at
# the latches stay sharp at the typical corner.
proc split_by_place {iterms size} {
    set placed [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [centre_of [list $iterm]] 0]}]]
    set count [expr {int(ceil([llength $placed] / double($size)))}]
    set chunks {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $placed] / $count}]
        set last [expr {($index + 1) * [llength $placed] / $count - 1}]
        lappend chunks [lmap entry [lrange $placed $first $last] {lindex $entry 0}]
    }
    return $chunks
}

set early_root [add_driver $trunk_cell clk_core_early $root [$mux getLocation]]
set early_net [[output_of $early_root] getNet]
set early_taps {}
dict for {wrapper pins} $early_pins {
    regsub -all {[^A-Za-z0-9]+} $wrapper _ stem
    if {[dict exists $pins MACRO]} {
        set trunk_end [centre_of [list [macro_clock_pin [dict get $pins MACRO]]]]
    } else {
        set trunk_end [centre_of [concat {*}[dict values $pins]]]
    }
    set trunk_net [add_trunk $stem $early_net [$mux getLocation] $trunk_end]
    foreach group [dict keys $pins] {
        set index 0
        set tap_pins [dict get $pins $group]
        set chunks {}
        if {$group eq "MACRO"} {
            set clock_pin [macro_clock_pin $tap_pins]
            lappend chunks [list $clock_pin]
            set tap_pins [lmap iterm $tap_pins {expr {$iterm eq $clock_pin ? [continue] : $iterm}}]
        }
        lappend chunks {*}[split_by_place $tap_pins [dict get $tap_fanout $group]]
        foreach chunk $chunks {
            set tap [add_driver $tap_cell ${stem}_[string tolower $group]$index $trunk_net [centre_of $chunk]]
            foreach iterm $chunk {
                $iterm connect [[output_of $tap] getNet]
            }
            lappend early_taps [list $wrapper $group [$tap getName] $chunk]
            incr index
        }
    }
}
estimate_parasitics -placement

# EARLY DELAYS
foreach tap $early_taps {
    lassign $tap wrapper group name iterms
    lassign [add_delay $name A $iterms [dict get $skew_schedule groups $group ss]] error master_name
    puts [format "Skew: %-32s %-8s delay %-32s %+.3f ns" $wrapper $group $master_name $error]
}

# LATE GATES
# Every clock gate whose registers all belong to a late group gets its delay in front of the gate.
set gate_groups {}
foreach group {CAPTURE LANE} {
    foreach iterm [dict get $group_pins $group] {
        dict set pin_group $iterm $group
    }
}
foreach inst [$block getInsts] {
    if {![regexp {dlclkp} [[$inst getMaster] getName]]} {
        continue
    }
    set groups {}
    set iterms [clock_sinks [[$inst findITerm GCLK] getNet]]
    foreach iterm $iterms {
        lappend groups [expr {[dict exists $pin_group $iterm] ? [dict get $pin_group $iterm] : "base"}]
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "base"} {
        dict set gate_groups [$inst getName] [list [lindex $groups 0] $iterms]
    }
}
dict for {name entry} $gate_groups {
    lassign $entry group iterms
    lassign [add_delay $name CLK $iterms [dict get $skew_schedule groups $group ss]] error master_name
    puts [format "Skew: %-40s %-8s delay %-32s %+.3f ns" $name $group $master_name $error]
}

# PLACEMENT OF THE NEW DRIVERS
detailed_placement
foreach name $schedule_cells {
    set_dont_touch $name
    set_dont_touch [[[output_of [$block findInst $name]] getNet] getName]
}
estimate_parasitics -placement

set file [open $reports/4_cts_schedule.rpt w]
report_schedule $file $group_pins
close $file
puts [read [set file [open $reports/4_cts_schedule.rpt]]][close $file]

# TIMING REPAIR
# The derates come back with the constraints, read again now that the tree is built.
source $::env(SDC_FUNC)
estimate_parasitics -placement
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_last_gasp
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set added [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]}}]
puts "Hold repair added [llength $added] cells: [lrange $added 0 5]"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
unset_timing_derate
set file [open $reports/4_cts_schedule.rpt a]
puts $file "after repair"
report_schedule $file $group_pins
close $file
source $::env(SDC_FUNC)
estimate_parasitics -placement

set file [open $reports/4_cts.rpt w]
foreach corner {ss ff} {
    puts $file [format "worst setup slack %s ns %.3f" $corner [worst_slack -max -corner $corner]]
    puts $file [format "worst setup slack at registers %s ns %.3f" $corner [register_setup_slack $corner]]
    puts $file [format "worst hold slack %s ns %.3f" $corner [worst_slack -min -corner $corner]]
    puts $file [format "total negative setup slack %s ns %.2f" $corner [total_negative_slack -max -corner $corner]]
}
close $file
puts [read [set file [open $reports/4_cts.rpt]]][close $file]
report_checks -path_delay max -corner ss -group_path_count 5 > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $reports/4_cts_hold.rpt
report_design_area

write_stage 4_cts
