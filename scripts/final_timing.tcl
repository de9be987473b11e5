source [file join [file dirname [info script]] .. flow setup.tcl]

proc is_latch {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    return [expr {$cell ne "" && [string match *__dl* [get_property $cell ref_name]]}]
}

proc worst_setup_at_registers {} {
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 3000 -endpoint_path_count 1] {
        if {![is_latch [get_property $path endpoint]]} {
            return [get_property $path slack]
        }
    }
    error "no setup path outside the read latches"
}

proc worst_clock_slew {} {
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc check {} {
    global macro_masters
    set corner $::env(FINAL_CORNER)
    set reports $::env(FINAL_REPORTS)
    set libraries [dict create ss $::env(LIB_SLOW) tt $::env(LIB_TYPICAL) ff $::env(LIB_FAST)]
    if {![dict exists $libraries $corner]} {
        error "FINAL_CORNER must be ss, tt or ff, not '$corner'"
    }
    set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [lmap macro $macro_masters {file join $::env(VIEWS_DIR) $macro.lef}]]
    set libs [concat [dict get $libraries $corner] [lmap macro $macro_masters {file join $::env(VIEWS_DIR) ${macro}_$corner.lib}]]
    foreach file [concat $lefs $libs $::env(FINAL_DEF) $::env(FINAL_SPEF) $::env(SDC_FUNC)] {
        if {![file readable $file]} {
            error "missing input $file"
        }
    }

    # LAYOUT AND PARASITICS
    set_thread_count $::env(THREADS)
    foreach lef $lefs {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_def $::env(FINAL_DEF)
    read_spef $::env(FINAL_SPEF)

    # CONSTRAINTS
    # The port budgets pick their reference register from the clock arrivals, so the parasitics are
    # read before the constraints. They are read once more after them, because a set_load in the
    # constraints does not reach the net models that the arrivals were computed with.
    set ::clock_tree_built 1
    source $::env(SDC_FUNC)
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_spef $::env(FINAL_SPEF)

    # SLEW DRIVERS
    # For the closure: the driver of every net with a pin over FINAL_SLEW_LIMIT, one a line, in
    # place of the summary. Clock pins and macro pins keep limits of their own and are left out.
    if {[info exists ::env(FINAL_SLEW_DRIVERS)] && $::env(FINAL_SLEW_DRIVERS) ne ""} {
        set limit [format %.2f $::env(FINAL_SLEW_LIMIT)]
        set_max_transition $limit [current_design]
        set listing $::env(FINAL_SLEW_DRIVERS).limits
        report_check_types -max_slew -violators > $listing
        set text [read [set file [open $listing]]][close $file]
        set drivers {}
        foreach line [split $text "\n"] {
            if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name pin_limit]} {
                continue
            }
            if {[format %.2f $pin_limit] ne $limit} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
                lappend drivers [get_full_name [get_cells -of_objects $driver]]
            }
        }
        set file [open $::env(FINAL_SLEW_DRIVERS) w]
        puts $file [join [lsort -unique $drivers] "\n"]
        close $file
        return
    }

    # SUMMARY
    set file [open $reports/6_final_$corner.txt w]
    puts $file [format "worst setup slack %s ns %.3f" $corner [worst_slack -max]]
    puts $file [format "worst hold slack %s ns %.3f" $corner [worst_slack -min]]
    puts $file [format "worst setup slack at registers %s ns %.3f" $corner [worst_setup_at_registers]]
    puts $file [format "total negative setup slack %s ns %.2f" $corner [total_negative_slack -max]]
    puts $file [format "total negative hold slack %s ns %.2f" $corner [total_negative_slack -min]]
    puts $file [format "worst clock slew at registers %s ns %.3f" $corner [worst_clock_slew]]
    close $file

    # PATHS AND LIMITS
    if {$corner eq "ss"} {
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/6_final_setup_ss.rpt
    } elseif {$corner eq "ff"} {
        report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/6_final_hold_ff.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits_$corner.rpt
}

if {[catch check message]} {
    puts "FAIL final timing: $message"
    exit 1
}
