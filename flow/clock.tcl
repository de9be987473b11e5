# CLOCK NETWORK
proc clock_pin {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sky130_sram_* $master]} {
        return [$inst findITerm clk0]
    }
    foreach name {CLK GATE_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_tree_cell {inst} {
    return [regexp {__(clkbuf|clkinv|inv|buf|clkdlybuf4s)[0-9_]} [[$inst getMaster] getName]]
}

proc driver_of {iterm} {
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return NULL
}

# The first cell above a sink that is not a buffer or inverter of the tree: a clock gate or the
# clock mux.
proc tree_source {inst} {
    while {$inst ne "NULL" && [is_tree_cell $inst]} {
        set inst [driver_of [input_of $inst]]
    }
    return [expr {$inst eq "NULL" ? "NULL" : [$inst getName]}]
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            # An antenna load that the router's repair hangs on a clock net drives nothing.
            set output [output_of $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend sinks {*}[clock_sinks [$output getNet]]
            }
        } elseif {[regexp {dlclkp} [[$inst getMaster] getName]]} {
            lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latencies are the late arrivals at the slow corner with the derates taken off, the figures of
# the schedule.
proc latency {iterm} {
    set vertex [lindex [[sta::find_pin [pin_name $iterm]] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    return [expr {[$path arrival] * 1e9}]
}

# A cluster is judged by its worst pin, the one farthest from the target, since every pin of a
# group has to lie within the same tolerance of its latency.
proc cluster_error {iterms target} {
    set values [lsort -real [lmap iterm $iterms {latency $iterm}]]
    set low [expr {[lindex $values 0] - $target}]
    set high [expr {[lindex $values end] - $target}]
    return [expr {abs($low) > abs($high) ? $low : $high}]
}

# The macro clock pins keep a sharper edge than the registers, since the macro timing tables end
# at a short input transition.
proc cluster_slew_limit {iterms} {
    global clock_trim_slew macro_clock_slew
    foreach iterm $iterms {
        if {[[$iterm getMTerm] getName] eq "clk0"} {
            return [expr {min($clock_trim_slew, $macro_clock_slew)}]
        }
    }
    return $clock_trim_slew
}

# The bluntest edge among the pins of a cluster.
proc cluster_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set slew [get_property [get_pins [pin_name $iterm]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc add_driver {master_name name input_net location} {
    global schedule_cells
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [output_of $inst] connect $net
    lappend schedule_cells $name
    return $inst
}

# DELAY CELLS
# A tap or clock gate that comes earlier than its group's target gets the delay cell in front of
# its clock input that brings its worst pin closest, or two in a row where they come closer.
# Each choice names a master for every cell in the list, and a choice that blunts the clock edge
# past the trim's slew bound is passed over. Under a level's own trim bound, a cluster whose edge is
# already past it may still take a choice that leaves the edge no blunter, where it would otherwise
# keep its cells however far it is from its target.
proc try_delays {cells choices iterms target} {
    set slew_limit [cluster_slew_limit $iterms]
    if {$::clock_trim_keeps_edge} {
        set slew_limit [expr {max($slew_limit, [cluster_slew $iterms])}]
    }
    set best {}
    foreach choice $choices {
        foreach cell $cells master_name $choice {
            replace_cell $cell $master_name
        }
        set error [cluster_error $iterms $target]
        if {[llength $choices] > 1 && [cluster_slew $iterms] > $slew_limit} {
            continue
        }
        if {$best eq "" || abs($error) < abs([lindex $best 0])} {
            set best [list $error $choice]
        }
    }
    if {$best eq ""} {
        set best [list {} [lindex $choices 0]]
    }
    foreach cell $cells master_name [lindex $best 1] {
        replace_cell $cell $master_name
    }
    if {[lindex $best 0] eq ""} {
        lset best 0 [cluster_error $iterms $target]
    }
    return $best
}

# New names are built from letters, digits and underscores alone, since an escaped bracket
# in a net name breaks the SPEF that the sign-off extraction writes.
proc insert_delay {driver_name input_pin stage} {
    global delay_cells
    regsub -all {[^A-Za-z0-9]+} $driver_name _ stem
    set inst [insert_buffer -buffer_cell [lindex $delay_cells 0] \
        -load_pins [get_pins $driver_name/$input_pin] -buffer_name ${stem}_delay$stage \
        -net_name ${stem}_delay$stage]
    update_parasitics
    return [[sta::sta_to_db_inst $inst] getName]
}

proc remove_delay {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input [[input_of $inst] getNet]
    set output [[output_of $inst] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    update_parasitics
}

# Before routing the new nets get placement estimates. On the routed tree the extracted figures
# stay, and a new net is read without wire until the next extraction.
set parasitics_source placement
proc update_parasitics {} {
    if {$::parasitics_source eq "placement"} {
        estimate_parasitics -placement
    }
}

proc add_delay {driver_name input_pin iterms target} {
    global delay_cells delay_threshold schedule_cells
    set untouched [cluster_error $iterms $target]
    if {$untouched > -$delay_threshold} {
        return [list $untouched none]
    }
    set first [insert_delay $driver_name $input_pin 0]
    lassign [try_delays [list $first] [lmap master_name $delay_cells {list $master_name}] $iterms $target] error choice
    if {abs($error) >= abs($untouched)} {
        remove_delay $first
        return [list $untouched none]
    }
    replace_cell $first [lindex $delay_cells 0]
    set shortest [cluster_error $iterms $target]
    replace_cell $first [lindex $choice 0]
    lappend schedule_cells $first

    if {abs($error) > $delay_threshold && $shortest < -$delay_threshold} {
        set second [insert_delay $driver_name $input_pin 1]
        set pairs [concat {*}[lmap one $delay_cells {lmap other $delay_cells {list $one $other}}]]
        lassign [try_delays [list $second $first] $pairs $iterms $target] pair_error pair
        if {abs($pair_error) < abs($error)} {
            lappend schedule_cells $second
            return [list $pair_error [join $pair +]]
        }
        remove_delay $second
        replace_cell $first [lindex $choice 0]
    }
    return [list $error [lindex $choice 0]]
}

# SCHEDULE GROUPS
proc schedule_pins {} {
    global skew_schedule
    set group_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set group [schedule_group_of $skew_schedule [$inst getName]]
        if {$group eq ""} {
            continue
        }
        set iterm [clock_pin $inst]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "[$inst getName] of skew group $group has no clock pin"
        }
        dict lappend group_pins $group $iterm
    }
    dict for {group entry} [dict get $skew_schedule groups] {
        if {![dict exists $group_pins $group]} {
            error "skew group $group matches no cell"
        }
    }
    return $group_pins
}

# SCHEDULE REPORT
proc report_schedule {file group_pins} {
    global skew_schedule
    set mux [[ord::get_db_block] findInst u_core_clock_mux.u_mux]
    set grouped {}
    dict for {group iterms} $group_pins {
        foreach iterm $iterms {
            dict set grouped $iterm 1
        }
        set values [lsort -real [lmap iterm $iterms {latency $iterm}]]
        puts $file [format "%-8s planned %.2f ns  min %.3f  max %.3f  pins %d" $group \
            [dict get $skew_schedule groups $group ss] [lindex $values 0] [lindex $values end] [llength $values]]
    }
    set values {}
    foreach iterm [clock_sinks [[$mux findITerm X] getNet]] {
        if {![dict exists $grouped $iterm]} {
            lappend values [latency $iterm]
        }
    }
    set values [lsort -real $values]
    puts $file [format "%-8s planned %.2f ns  min %.3f  max %.3f  pins %d" base \
        [dict get $skew_schedule base ss] [lindex $values 0] [lindex $values end] [llength $values]]
}
