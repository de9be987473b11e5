set ::clock_tree_built 1
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source [file join [file dirname [info script]] eco1_common.tcl]
open_eco_stage $::env(ECO_DIR)/eco1_route.odb

# POST-ROUTE REPAIR OF THE NEW NETS
# The placement's repair sizes the new nets on placement estimates. This stage reads the routed
# patch as sign-off reads it and repairs each new net that is not at least 5% under its slew and
# capacitance limits at ss. A new net is a net with a pin on a new cell. Only the ECO's own cells
# change: a new driver is upsized, and the new loads of a net that a start cell drives get a buffer
# beside the net's start pin nearest to them. Every start cell stays where it is, and only the
# nets that the repair touched are routed again.
set limit_share 0.95               ;# highest share of a slew or capacitance limit on a new net
set repair_rounds 3                ;# extractions, each followed by a repair, before the last one
set repair_buffer sky130_fd_sc_hd__buf_4

# NEW CELLS
# The cells that the placement added, read from its report, and the clock leaf of the new register.
set new_cells {}
foreach line [report_section $reports/eco1_place.rpt "cells added"] {
    set name [lindex $line 0]
    if {[find_object Inst $name] eq "NULL"} {
        error "new cell $name of the placement report is not in the routed database"
    }
    lappend new_cells [[find_object Inst $name] getName]
}
set clock_nets [lmap line [report_section $reports/eco1_place.rpt "clock"] {lindex $line 1}]
puts "ECO repair: [llength $new_cells] new cells, clock nets [join $clock_nets]"

proc is_new {inst} {
    global new_cells
    return [expr {[lsearch -exact $new_cells [$inst getName]] >= 0}]
}


proc read_stage_parasitics {} {
    global rc_rules
    foreach {corner rules} {ss max ff min} {
        extract_parasitics -ext_model_file [dict get $rc_rules $rules]
        set spef [file join $::env(ECO_DIR) eco1_repair_stage_$corner.spef]
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

# The share of its limits that each new net takes, worst first.
proc measure {label} {
    global limit_share clock_nets
    set rows {}
    foreach name [new_nets] {
        set limits [net_limits $name]
        set share 0.0
        foreach kind {slew cap} {
            if {[dict exists $limits $kind]} {
                set share [expr {max($share, [dict get $limits $kind] / [dict get $limits ${kind}_limit])}]
            }
        }
        lappend rows [list $name $share $limits]
    }
    set rows [lsort -real -decreasing -index 1 $rows]
    set over [lmap row $rows {expr {[lindex $row 1] > $limit_share ? [lindex $row 0] : [continue]}}]
    set worst_slew {}
    foreach row $rows {
        set limits [lindex $row 2]
        if {[dict exists $limits slew] && [lindex $row 0] ni $clock_nets
                && ($worst_slew eq {} || [dict get $limits slew] > [lindex $worst_slew 0])} {
            set worst_slew [list [dict get $limits slew] [dict get $limits slew_pin]]
        }
    }
    puts [format "ECO repair: %s: %d new nets, %d over %.0f%% of a limit, worst share %.3f on %s, worst data slew %.4f ns at %s" \
        $label [llength $rows] [llength $over] [expr {100 * $limit_share}] [lindex $rows 0 1] [lindex $rows 0 0] \
        {*}$worst_slew]
    return [list $rows $over $worst_slew]
}

# UPSIZING
# The next drive strength of the same function, among the cells that the flow may use.
set families {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set usable [expr {[get_lib_cells -quiet */$name] ne ""}]
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable && [regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} $name -> base drive]} {
            dict lappend families $base [list $drive $name]
        }
    }
}

proc next_size {master} {
    global families
    if {![regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} $master -> base drive] || ![dict exists $families $base]} {
        return {}
    }
    foreach entry [lsort -integer -index 0 [dict get $families $base]] {
        if {[lindex $entry 0] > $drive} {
            return [lindex $entry 1]
        }
    }
    return {}
}

# REPAIR ROUND
set repaired {}
set rerouted {}
set buffer_index 0

proc repair_net {name} {
    global block repair_buffer buffer_index new_cells repaired
    set net [find_object Net $name]
    set driver {}
    set new_loads {}
    set start_pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[is_new [$iterm getInst]]} {
            lappend new_loads $iterm
        } else {
            lappend start_pins [location_of [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend start_pins [list [$box xMin] [$box yMin]]
    }
    # A new driver takes the next drive strength, and goes into a filler run near where it stood.
    if {$driver ne {} && [is_new [$driver getInst]]} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set larger [next_size $master]
        if {$larger eq {}} {
            puts "ECO repair: $name: $master has no larger drive strength, left as it is"
            return {}
        }
        $inst swapMaster [[ord::get_db] findMaster $larger]
        lappend repaired "[$inst getName] $master to $larger"
        return [dict create [$inst getName] [location_of $inst]]
    }
    # The new loads of a start net go behind a buffer beside the start pin nearest to them.
    if {$new_loads eq {} || ($driver ne {} && [lsearch -exact [lmap load $new_loads {[$load getInst] getName}] \
            [[$driver getInst] getName]] >= 0)} {
        puts "ECO repair: $name: no new load to take off the start net, left as it is"
        return {}
    }
    if {$driver ne {}} {
        lappend start_pins [location_of [$driver getInst]]
    }
    set x 0
    set y 0
    foreach load $new_loads {
        lassign [location_of [$load getInst]] lx ly
        incr x $lx
        incr y $ly
    }
    set centre [list [expr {$x / [llength $new_loads]}] [expr {$y / [llength $new_loads]}]]
    set aim {}
    foreach point $start_pins {
        if {$aim eq {} || [distance $point $centre] < [distance $aim $centre]} {
            set aim $point
        }
    }
    set buffer_name eco1_repair_buf$buffer_index
    set buffer_net [odb::dbNet_create $block eco1_repair_net$buffer_index]
    incr buffer_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $repair_buffer] $buffer_name]
    lappend new_cells $buffer_name
    foreach load $new_loads {
        $load disconnect
        $load connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    lappend repaired "$buffer_name $repair_buffer added on $name for [llength $new_loads] new loads"
    return [dict create $buffer_name $aim]
}

# Every net on a pin of a changed cell is routed again.
proc reroute {changed} {
    global block reports rerouted
    set nets {}
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    reroute_nets [dict values $nets] $reports/eco1_repair_drc.rpt $reports/eco1_repair_antennas.rpt
    foreach name [dict keys $nets] {
        if {[lsearch -exact $rerouted $name] < 0} {
            lappend rerouted $name
        }
    }
}

set record {}
read_stage_parasitics
lappend record [list "routed, the stage's extraction" [measure "routed, the stage's extraction"]]
for {set round 1} {1} {incr round} {
    read_signoff_parasitics eco1_repair_round$round
    set label [expr {$round == 1 ? "routed, sign-off's extraction" : "repair round [expr {$round - 1}], sign-off's extraction"}]
    set result [measure $label]
    lappend record [list $label $result]
    lassign $result rows over
    set over [lmap name $over {expr {$name in $clock_nets ? [continue] : $name}}]
    if {$over eq {} || $round > $repair_rounds} {
        break
    }
    set moved {}
    foreach name $over {
        set moved [dict merge $moved [repair_net $name]]
    }
    if {$moved eq {}} {
        break
    }
    # Changed cells go into filler runs; every start cell is locked while the placement is checked.
    read_free_sites [dict values $moved]
    place_in_fill $moved
    legalize_new_cells
    reroute [dict keys $moved]
}
check_placement -verbose
drt::check_drc -output_file $reports/eco1_final_drc.rpt
read_stage_parasitics
lappend record [list "final, the stage's extraction" [measure "final, the stage's extraction"]]
read_signoff_parasitics eco1_final
lappend record [list "final, sign-off's extraction" [measure "final, sign-off's extraction"]]

# RECORD
# The worst new net before and after, at the layout tool's extraction and at sign-off's, with
# every new net of the final layout and its share of the limits.
set file [open $reports/eco1_repair.rpt w]
puts $file "limit share [format %.2f $limit_share]"
puts $file "worst new data net"
foreach entry $record {
    lassign $entry label result
    lassign $result rows over worst_slew
    puts $file [format "  %-38s share %.3f on %s, slew %.4f ns at %s, %d nets over" $label [lindex $rows 0 1] \
        [lindex $rows 0 0] {*}$worst_slew [llength $over]]
}
puts $file "cells added [llength [lmap entry $repaired {expr {[string match "* added *" $entry] ? $entry : [continue]}}]]"
foreach entry $repaired {
    if {[string match "* added *" $entry]} {
        puts $file "  $entry"
    }
}
puts $file "cells resized [llength [lmap entry $repaired {expr {[string match "* to *" $entry] ? $entry : [continue]}}]]"
foreach entry $repaired {
    if {[string match "* to *" $entry]} {
        puts $file "  $entry"
    }
}
puts $file "nets rerouted [llength $rerouted]"
foreach name [lsort $rerouted] {
    puts $file "  $name"
}
puts $file "new nets [llength [lindex $record end 1 0]]"
foreach row [lindex $record end 1 0] {
    lassign $row name share limits
    set fields {}
    foreach kind {slew cap} {
        if {[dict exists $limits $kind]} {
            lappend fields [format "%s %.4f of %.4f" $kind [dict get $limits $kind] [dict get $limits ${kind}_limit]]
        }
    }
    puts $file [format "  %-40s %.3f  %s" $name $share [join $fields ", "]]
}
close $file
puts [read [set file [open $reports/eco1_repair.rpt]]][close $file]

# The routing check reads every net that the placement or this stage changed.
set changed {}
set file [open $reports/eco1_changed_nets.txt]
while {[gets $file name] >= 0} {
    dict set changed $name 1
}
close $file
foreach name $rerouted {
    dict set changed $name 1
}
write_net_list $reports/eco1_final_changed_nets.txt [dict keys $changed]

# FINAL VIEWS AND GDS
write_final_views

# EXTRACTED TIMING
# Timed on sign-off's extraction of the final layout, read above.
write_final_timing $reports
report_checks -path_delay max -corner ss -through [get_pins -of_objects [get_cells eco1_*]] \
    -group_path_count 5 > $reports/eco1_setup_ss.rpt
report_checks -path_delay min -corner ff -through [get_pins -of_objects [get_cells eco1_*]] \
    -group_path_count 5 > $reports/eco1_hold_ff.rpt
report_design_area

# NEW REGISTERS
# Their clock latency without the OCV derates, as the skew schedule counts it, read from the
# capture clock of the late path at ss and of the early path at ff.
unset_timing_derate
set period [get_property [get_clocks clk_core] period]
set file [open $reports/eco1_registers.rpt w]
foreach inst [get_cells -quiet {u_*lock_lost*}] {
    set data [get_pins -of_objects $inst -filter "name == D"]
    foreach {corner kind edge} [list ss max $period ff min 0.0] {
        with_output_to_variable text {
            report_checks -to $data -path_delay $kind -corner $corner -format full_clock_expanded
        }
        set arrival {}
        foreach line [split $text "\n"] {
            if {[string match "*[get_full_name $inst]/CLK *" $line]} {
                set arrival [expr {[lindex $line 1] - $edge}]
            }
        }
        set path [lindex [find_timing_paths -to $data -path_delay $kind -corner $corner] 0]
        puts $file [format "%s %s clock latency %.3f ns, %s slack at D %.3f ns" [get_full_name $inst] $corner \
            $arrival [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack]]
    }
}
close $file
puts [read [set file [open $reports/eco1_registers.rpt]]][close $file]
