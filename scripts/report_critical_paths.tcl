source [file join [file dirname [info script]] .. flow setup.tcl]

set path_count 10

proc group_of {pin} {
    global skew_schedule
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    set group [schedule_group_of $skew_schedule [get_full_name $cell]]
    return [expr {$group eq "" ? "base" : $group}]
}

# Latch borrow is read from the timer's own path report, the one place where it is given.
proc borrow_at {kind endpoint} {
    sta::redirect_string_begin
    report_checks -path_delay $kind -to $endpoint -format full
    set text [sta::redirect_string_end]
    if {[regexp {actual time borrow\s+(-?[0-9.]+)} $text -> borrow]} {
        return $borrow
    }
    if {[regexp {slack} $text]} {
        return {}
    }
    error "no path report for $endpoint"
}

proc is_latch {pin} {
    set cell [get_cells -of_objects $pin]
    return [expr {$cell ne "" && [string match *__dl* [get_property $cell ref_name]]}]
}

proc report_paths {file kind title} {
    global path_count
    puts $file $title
    puts $file [format "  %8s  %-9s %-9s %8s  %s" slack from to borrow "startpoint -> endpoint"]
    # Each path is read into names and figures before the next report, which frees the path ends
    # of the last search in the open timer.
    set rows {}
    foreach path [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {$kind eq "max" && [is_latch $end]} {
            continue
        }
        set start [get_property $path startpoint]
        lappend rows [list [get_property $path slack] [get_full_name $start] [group_of $start] \
            [get_full_name $end] [group_of $end]]
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]]
    if {[llength $rows] == 0} {
        error "no $kind path"
    }
    foreach row $rows {
        lassign $row slack start start_group end end_group
        set borrow [borrow_at $kind $end]
        puts $file [format "  %8.3f  %-9s %-9s %8s  %s -> %s" $slack $start_group $end_group \
            [expr {$borrow eq "" ? "-" : $borrow}] $start $end]
    }
}

proc check {} {
    global macro_masters
    set corner $::env(PATHS_CORNER)
    set mode $::env(PATHS_MODE)
    set libraries [dict create ss $::env(LIB_SLOW) ff $::env(LIB_FAST)]
    foreach file [list $::env(PATHS_DB) $::env(PATHS_SPEF) $::env(PATHS_SDC)] {
        if {![file readable $file]} {
            error "missing input $file"
        }
    }
    set_thread_count $::env(THREADS)
    read_liberty [dict get $libraries $corner]
    foreach macro $macro_masters {
        read_liberty $::env(VIEWS_DIR)/${macro}_$corner.lib
    }
    # The open timer reads the DEF. The layout tool's timer gives a port path whose delay counts from
    # a reference pin no reconvergence credit, 0.12 ns on apb_pwdata[8] in capture at ff.
    if {[file extension $::env(PATHS_DB)] eq ".def"} {
        read_lef $::env(TECH_LEF)
        read_lef $::env(SC_LEF)
        foreach macro $macro_masters {
            read_lef $::env(VIEWS_DIR)/$macro.lef
        }
        read_def $::env(PATHS_DB)
    } else {
        read_db $::env(PATHS_DB)
    }

    # The port budgets take the register nearest the mean clock arrival as their reference, so the
    # parasitics are read ahead of the constraints, as at sign-off. Read before them, the reference
    # came from unloaded wires and moved capture hold at ff by a few picoseconds. They are read
    # again after the constraints, whose loads do not reach the net models already built.
    read_spef $::env(PATHS_SPEF)
    set ::clock_tree_built 1
    source $::env(PATHS_SDC)
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_spef $::env(PATHS_SPEF)

    set file [open $::env(PATHS_REPORT) w]
    puts $file "# Written by scripts/report_critical_paths.tcl: mode $mode, corner $corner,"
    puts $file "# layout [file tail $::env(PATHS_DB)], parasitics [file tail $::env(PATHS_SPEF)]."
    puts $file "# Groups are those of the Clock skew schedule; port is a block port."
    if {$corner eq "ss"} {
        report_paths $file max "ten worst setup paths at registers, ports and macro pins (read latches below)"
        puts $file ""
        set macro_reads [get_pins -hierarchical *u_sram.read_data*/D]
        if {[llength $macro_reads] == 0} {
            error "no read data latch found"
        }
        set worst [lindex [find_timing_paths -path_delay max -to $macro_reads -sort_by_slack -group_path_count 1] 0]
        set slack [get_property $worst slack]
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        puts $file [format "worst macro read: slack %.3f, borrow %s, %s -> %s" $slack [borrow_at max $end] $start $end]
    } else {
        report_paths $file min "ten worst hold paths"
    }
    close $file
    puts [read [set file [open $::env(PATHS_REPORT)]]][close $file]
}

if {[catch check message]} {
    puts "FAIL critical paths: $message"
    exit 1
}
