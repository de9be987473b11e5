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
