set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]
load_stage 5_route.odb
set block [ord::get_db_block]
set reports $::env(DESIGN_DIR)/reports
set parasitics_source extracted
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# EXTRACTED TREE
# Placement estimates read the routed clock trunks 0.1 to 0.2 ns slower than extraction does, so
# the delay cells of the schedule are trimmed again on the routed tree, in rounds with a fresh
# extraction each, since a new delay cell has no wire until its net is routed and extracted. The
# open extractor with sign-off's settings reads the layout (read_parasitics), so that the trim
# aims at the latencies that sign-off and the skew check measure.
source [file join [file dirname [info script]] routed.tcl]

# CLOCK-PATH TRANSITIONS
# An early trunk runs up to 1.7 mm from its driver to its taps, and each scan branch from its
# buffer beside the scan_clk pin to a clock mux. At ss their far pins came out over the
# constraints' clock-path limit of 0.5 ns. Where a level asks for it (CLOCK_PATH_REPAIR), each net
# with a pin within clock_path_margin of that limit, in any mode, is repaired ahead of the trim,
# which then fits the delay cells to the new latencies. The pins come from the clock slew check on
# this stage's extraction, one mode a session.
#   - A trunk stage fed by another stage moves toward its loads, to the point that shares the wire
#     between the two stretches. A further stage there made the profile macros 0.2 ns late, with
#     no delay cell left in front of them to take out.
#   - Any other net gets a repeater halfway to the centre of its loads.
set clock_path_repair [expr {[info exists ::env(CLOCK_PATH_REPAIR)] && $::env(CLOCK_PATH_REPAIR) eq "1"}]
set clock_path_margin 0.05
set clock_path_rounds 2

proc clock_slew_pins {name} {
    global flow_dir clock_path_margin
    read_parasitics $name {ss}
    set pins {}
    foreach {mode variable} {func SDC_FUNC shift SDC_SHIFT capture SDC_CAPTURE} {
        set listing $::env(DESIGN_DIR)/reports/${name}_clock_slew_$mode.txt
        set log $::env(DESIGN_DIR)/logs/${name}_clock_slew_$mode.log
        exec env CLOCK_SLEW_MODE=$mode CLOCK_SLEW_SDC=$::env($variable) CLOCK_SLEW_DEF=$::env(DESIGN_DIR)/$name.def \
            CLOCK_SLEW_SPEF=$::env(DESIGN_DIR)/${name}_ss.spef CLOCK_SLEW_MARGIN=$clock_path_margin \
            CLOCK_SLEW_LISTING=$listing openroad -no_splash -exit -threads $::env(THREADS) \
            [file join $flow_dir .. scripts check_clock_slew.tcl] > $log 2>@1
        lappend pins {*}[lsearch -all -inline -not [split [read [set file [open $listing]]][close $file] "\n"] {}]
    }
    return [lsort -unique $pins]
}

proc pin_net {name} {
    global block
    set inst [$block findInst [file dirname $name]]
    return [[$inst findITerm [file tail $name]] getNet]
}

proc net_driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre_of [list $iterm]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "clock net [$net getName] has no driver"
}

# A point along the line from driver to loads outside the macros and the hard blockages, since the
# legaliser would carry a cell inside one far away.
proc keepouts {} {
    global block
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend keepouts [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend keepouts [$blockage getBBox]
        }
    }
    return $keepouts
}

proc is_free {place keepouts} {
    lassign $place x y
    foreach box $keepouts {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 0
        }
    }
    return 1
}

proc point_at {from to share} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
}

proc repeater_place {from to} {
    set keepouts [keepouts]
    foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75} {
        set place [point_at $from $to $share]
        if {[is_free $place $keepouts]} {
            return $place
        }
    }
    error "no free place for a repeater between $from and $to"
}

# The stretch behind a place is read as the distance from the stage before, and the stretch ahead
# as the half-perimeter of the place with the loads.
proc stage_place {from loads} {
    set keepouts [keepouts]
    set xs [lmap iterm $loads {lindex [centre_of [list $iterm]] 0}]
    set ys [lmap iterm $loads {lindex [centre_of [list $iterm]] 1}]
    set best {}
    for {set step 10} {$step <= 95} {incr step} {
        set place [point_at $from [centre_of $loads] [expr {$step / 100.0}]]
        if {![is_free $place $keepouts]} {
            continue
        }
        lassign $place x y
        lassign $from x0 y0
        set behind [expr {abs($x - $x0) + abs($y - $y0)}]
        set ahead [expr {max($x, [tcl::mathfunc::max {*}$xs]) - min($x, [tcl::mathfunc::min {*}$xs]) \
            + max($y, [tcl::mathfunc::max {*}$ys]) - min($y, [tcl::mathfunc::min {*}$ys])}]
        set difference [expr {abs($ahead - $behind)}]
        if {$best eq {} || $difference < [lindex $best 0]} {
            set best [list $difference $place]
        }
    }
    if {$best eq {}} {
        error "no free place for a trunk stage between $from and its loads"
    }
    return [lindex $best 1]
}

# The driver of a net when it is a trunk stage whose input comes from another stage.
proc fed_trunk_stage {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set previous [driver_of [input_of $inst]]
            if {[regexp {_trunk[0-9]+$} [$inst getName]] && $previous ne "NULL"
                    && [regexp {_trunk[0-9]+$} [$previous getName]]} {
                return $inst
            }
        }
    }
    return NULL
}

proc move_stage {inst} {
    set net [[output_of $inst] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set previous [driver_of [input_of $inst]]
    $inst setLocation {*}[stage_place [centre_of [list [output_of $previous]]] $loads]
    $inst setPlacementStatus PLACED
    return [$inst getName]
}

proc add_repeater {net} {
    global block trunk_cell
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    regsub -all {[^A-Za-z0-9]+} [$net getName] _ stem
    set name ${stem}_repeater
    for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
        set name ${stem}_repeater$index
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set inst [add_driver $trunk_cell $name $net [repeater_place [net_driver_place $net] [centre_of $loads]]]
    set output [[output_of $inst] getNet]
    # Untouchable loads, the delay cells and the clock muxes, are released for the move and held again.
    foreach iterm $loads {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output
        $load setDoNotTouch $held
    }
    $net setDoNotTouch $net_held
    return $name
}

if {$clock_path_repair} {
    set file [open $reports/5_eco_clock_slew.rpt w]
    for {set round 1} {$round <= $clock_path_rounds} {incr round} {
        set pins [clock_slew_pins 5_eco_clock_slew$round]
        puts $file "round $round: [llength $pins] pins within $clock_path_margin ns of the clock-path limit"
        if {![llength $pins]} {
            break
        }
        set nets [lsort -unique [lmap pin $pins {[pin_net $pin] getName}]]
        set added {}
        foreach name $nets {
            set net [$block findNet $name]
            set stage [fed_trunk_stage $net]
            if {$stage ne "NULL"} {
                lappend added [move_stage $stage]
                set microns [lmap value [$stage getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
                puts $file [format "  %s: %s moved to %.1f %.1f um" $name [$stage getName] {*}$microns]
                continue
            }
            set repeater [add_repeater $net]
            puts $file "  $name: $repeater"
            lappend added $repeater
        }
        flush $file
        eco_route $added
    }
    if {[llength $pins]} {
        puts $file "after: [llength [clock_slew_pins 5_eco_clock_slew_after]] pins within $clock_path_margin ns of the limit"
    }
    close $file
    puts [read [set file [open $reports/5_eco_clock_slew.rpt]]][close $file]
}

# SCHEDULE CLUSTERS
# A cluster is a tap of the early branch, a late clock gate, or a leaf of the base tree whose
# earliest register runs ahead of the base, each with the delay cells in front of its clock input.
proc delay_chain {inst input_pin} {
    regsub -all {[^A-Za-z0-9]+} [$inst getName] _ stem
    set prefix ${stem}_delay
    set chain {}
    set iterm [$inst findITerm $input_pin]
    while 1 {
        set driver NULL
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL" || ![string equal -length [string length $prefix] $prefix [$driver getName]]} {
            return $chain
        }
        lappend chain [$driver getName]
        set iterm [input_of $driver]
    }
}

proc find_clusters {group_pins} {
    global block skew_schedule base_early_margin base_leaf_fanout early_groups
    set clusters {}
    foreach group $early_groups {
        set taps {}
        foreach iterm [dict get $group_pins $group] {
            dict lappend taps [[driver_of $iterm] getName] $iterm
        }
        dict for {name iterms} $taps {
            lappend clusters [list $name A $group $iterms]
        }
    }

    set pin_group {}
    dict for {group iterms} $group_pins {
        foreach iterm $iterms {
            dict set pin_group $iterm $group
        }
    }
    foreach inst [$block getInsts] {
        if {![regexp {dlclkp} [[$inst getMaster] getName]]} {
            continue
        }
        set iterms [clock_sinks [[$inst findITerm GCLK] getNet]]
        set groups [lsort -unique [lmap iterm $iterms \
            {expr {[dict exists $pin_group $iterm] ? [dict get $pin_group $iterm] : "base"}}]]
        if {[llength $groups] == 1 && $groups in {CAPTURE LANE}} {
            lappend clusters [list [$inst getName] CLK $groups $iterms]
        }
    }

    set mux [$block findInst u_core_clock_mux.u_mux]
    set limit [expr {[dict get $skew_schedule base ss] - $base_early_margin}]
    set leaves {}
    foreach iterm [clock_sinks [[$mux findITerm X] getNet]] {
        if {[dict exists $pin_group $iterm] || [latency $iterm] >= $limit} {
            continue
        }
        set driver [driver_of $iterm]
        if {$driver eq "NULL"} {
            continue
        }
        if {[regexp {dlclkp} [[$driver getMaster] getName]]} {
            dict set leaves [$driver getName] CLK
        } elseif {[is_tree_cell $driver]} {
            dict set leaves [$driver getName] A
        }
    }
    dict for {name input_pin} $leaves {
        set inst [$block findInst $name]
        set iterms [clock_sinks [[output_of $inst] getNet]]
        if {[llength $iterms] > $base_leaf_fanout || [llength [lmap iterm $iterms \
                {expr {[dict exists $pin_group $iterm] ? $iterm : [continue]}}]]} {
            continue
        }
        lappend clusters [list $name $input_pin base $iterms]
    }
    return $clusters
}

# TRIM
# Each cluster takes the masters for its delay chain and its driver that bring its worst pin
# closest to the group's latency. A cluster still early by more than the tolerance gets one more
# delay cell, and one still late loses one.
proc cluster_target {group} {
    global skew_schedule
    if {$group eq "base"} {
        return [dict get $skew_schedule base ss]
    }
    return [dict get $skew_schedule groups $group ss]
}

proc chain_choices {length} {
    global trim_delay_cells
    set choices {{}}
    for {set index 0} {$index < $length} {incr index} {
        set choices [concat {*}[lmap choice $choices {lmap master_name $trim_delay_cells {linsert $choice end $master_name}}]]
    }
    return $choices
}

proc next_delay_stage {name} {
    global block
    regsub -all {[^A-Za-z0-9]+} $name _ stem
    set stage 0
    while {[$block findInst ${stem}_delay$stage] ne "NULL"} {
        incr stage
    }
    return $stage
}

proc release {names} {
    global block
    foreach name $names {
        set inst [$block findInst $name]
        set objects [list $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend objects [[$iterm getNet] getName]
            }
        }
        unset_dont_touch $objects
    }
}

# The cells whose masters a trim may choose: the delay chain, and the driver where it is a clock
# buffer or a clock gate, which then takes another drive strength of its own kind.
proc cluster_cells {name input_pin} {
    global block driver_sizes
    set inst [$block findInst $name]
    set cells [delay_chain $inst $input_pin]
    set driver_choices {{}}
    foreach sizes $driver_sizes {
        if {[[$inst getMaster] getName] in $sizes} {
            lappend cells $name
            set driver_choices [lmap master_name $sizes {list $master_name}]
        }
    }
    return [list $cells $driver_choices]
}

proc masters_of {cells} {
    global block
    return [lmap cell $cells {[[$block findInst $cell] getMaster] getName}]
}

proc fit_cluster {name input_pin iterms target} {
    global block
    lassign [cluster_cells $name $input_pin] cells driver_choices
    set chain_length [expr {[llength $cells] - ([llength [lindex $driver_choices 0]] ? 1 : 0)}]
    set current [masters_of $cells]
    set choices [list $current]
    foreach chain_choice [chain_choices $chain_length] {
        foreach driver_choice $driver_choices {
            lappend choices [concat $chain_choice $driver_choice]
        }
    }
    lassign [try_delays $cells $choices $iterms $target] error choice
    set changed [lmap cell $cells old $current new $choice {expr {$old eq $new ? [continue] : $cell}}]
    return [list $error $choice $chain_length $changed]
}

proc restore {cells masters} {
    foreach cell $cells master_name $masters {
        replace_cell $cell $master_name
    }
}

# A delay cell is added or taken out only where the fit then comes closer, and only in the first
# rounds, since a new net is timed without its wire until the next extraction. A late cluster may
# also do better with two shorter cells than with one long one.
proc try_added_delay {name input_pin iterms target error} {
    global block
    lassign [cluster_cells $name $input_pin] cells
    set masters [masters_of $cells]
    set added [insert_delay $name $input_pin [next_delay_stage $name]]
    lassign [fit_cluster $name $input_pin $iterms $target] added_error added_choice
    if {abs($added_error) < abs($error)} {
        return [list $added_error $added_choice [concat $added $name $cells]]
    }
    remove_delay $added
    restore $cells $masters
    return {}
}

proc try_removed_delay {name input_pin iterms target error} {
    global block
    set inst [$block findInst $name]
    lassign [cluster_cells $name $input_pin] cells
    set masters [masters_of $cells]
    set removed [lindex [delay_chain $inst $input_pin] 0]
    set removed_master [[[$block findInst $removed] getMaster] getName]
    remove_delay $removed
    lassign [fit_cluster $name $input_pin $iterms $target] removed_error removed_choice
    if {abs($removed_error) < abs($error)} {
        return [list $removed_error $removed_choice [concat $name [lindex [cluster_cells $name $input_pin] 0]]]
    }
    set back [insert_delay $name $input_pin [next_delay_stage $name]]
    replace_cell $back $removed_master
    restore [lmap cell $cells {expr {$cell eq $removed ? $back : $cell}}] $masters
    return [list $error {} [list $back $name]]
}

# A late clock gate at its strongest size can sit behind a leaf buffer that drives it alone. Where
# the level asks for it (CLOCK_TRIM_BYPASS), that buffer is taken out when the fit then comes
# closer, and a later round may put delay cells in its place.
set trim_bypass [expr {[info exists ::env(CLOCK_TRIM_BYPASS)] && $::env(CLOCK_TRIM_BYPASS) eq "1"}]

proc try_bypassed_leaf {name input_pin iterms target error} {
    global block
    set inst [$block findInst $name]
    set leaf [driver_of [$inst findITerm $input_pin]]
    if {$leaf eq "NULL" || ![regexp {__(clkbuf|buf)_[0-9]+$} [[$leaf getMaster] getName]]} {
        return {}
    }
    set loads [lmap iterm [[[output_of $leaf] getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1} {
        return {}
    }
    lassign [cluster_cells $name $input_pin] cells
    set masters [masters_of $cells]
    set leaf_name [$leaf getName]
    set leaf_master [[$leaf getMaster] getName]
    release [list $leaf_name]
    remove_delay $leaf_name
    lassign [fit_cluster $name $input_pin $iterms $target] bypass_error bypass_choice
    if {abs($bypass_error) < abs($error)} {
        return [list $bypass_error $bypass_choice [concat $name [lindex [cluster_cells $name $input_pin] 0]] $leaf_name]
    }
    set back [insert_delay $name $input_pin [next_delay_stage $name]]
    replace_cell $back $leaf_master
    restore $cells $masters
    return [list $error {} [list $back $name] {}]
}

proc trim_cluster {name input_pin group iterms topology} {
    global block trim_tolerance
    set target [cluster_target $group]
    set before [cluster_error $iterms $target]
    if {abs($before) <= $trim_tolerance} {
        return {}
    }
    set inst [$block findInst $name]
    release [concat $name [delay_chain $inst $input_pin]]
    lassign [fit_cluster $name $input_pin $iterms $target] error choice chain_length changed

    if {$topology && abs($error) > $trim_tolerance && $chain_length < 2} {
        set result [try_added_delay $name $input_pin $iterms $target $error]
        if {[llength $result]} {
            lassign $result error choice cells
            lappend changed {*}$cells
            incr chain_length
        }
    }
    if {$topology && $error > $trim_tolerance && $chain_length > 0} {
        lassign [try_removed_delay $name $input_pin $iterms $target $error] removed_error removed_choice cells
        lappend changed {*}$cells
        if {[llength $removed_choice]} {
            lassign [list $removed_error $removed_choice] error choice
        }
    }
    set bypassed {}
    if {$topology && $::trim_bypass && $error > $trim_tolerance && $chain_length == 0 && $input_pin eq "CLK"} {
        lassign [try_bypassed_leaf $name $input_pin $iterms $target $error] bypass_error bypass_choice cells bypassed
        if {[llength $cells]} {
            lappend changed {*}$cells
        }
        if {[llength $bypass_choice]} {
            lassign [list $bypass_error $bypass_choice] error choice
        }
    }
    foreach cell [concat $name [delay_chain $inst $input_pin]] {
        set_dont_touch $cell
    }
    return [list [format "%-48s %-8s %+.3f -> %+.3f ns  %s%s" $name $group $before $error [join $choice +] \
        [expr {$bypassed eq "" ? "" : ", $bypassed taken out"}]] [lsort -unique $changed]]
}

set group_pins [schedule_pins]
set file [open $reports/5_eco_schedule.rpt w]
for {set round 1} {$round <= $trim_rounds} {incr round} {
    read_parasitics 5_eco_round$round
    unset_timing_derate
    puts $file "round $round"
    report_schedule $file $group_pins

    set changed {}
    foreach cluster [find_clusters $group_pins] {
        set result [trim_cluster {*}$cluster [expr {$round <= $trim_topology_rounds}]]
        if {[llength $result]} {
            puts $file [lindex $result 0]
            lappend changed {*}[lindex $result 1]
        }
    }
    flush $file
    set changed [lsort -unique $changed]
    puts "Skew trim round $round: [llength $changed] cells changed or added"
    if {[llength $changed] == 0} {
        break
    }
    eco_route $changed
}

# HOLD
# A trimmed tree moves the capture clocks by up to a tenth of a nanosecond, so hold is repaired
# once more on the extracted design with the derates of the constraints.
read_parasitics 5_eco_hold
source $::env(SDC_FUNC)
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set added [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]}}]
puts "Hold repair on the routed tree added [llength $added] cells"
if {[llength $added]} {
    eco_route $added
}
check_antennas -report_file $reports/5_eco_antennas.rpt

# REPORTS
read_parasitics 5_eco_after
unset_timing_derate
puts $file "trimmed"
report_schedule $file $group_pins
close $file
puts [read [set file [open $reports/5_eco_schedule.rpt]]][close $file]

write_stage 5_eco
