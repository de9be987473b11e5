source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] handoff_clock.tcl]

set classes {core pclk pclk_to_core core_to_pclk ports macros clock_gating}
set modes [dict create capture $::env(SDC_CAPTURE) func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]

proc tree_of {clock} {
    switch -glob -- $clock {
        capture_core - scan_core - clk_core { return core }
        capture_apb - scan_apb - pclk { return pclk }
        "" { return none }
        default { error "clock $clock belongs to no tree" }
    }
}

proc on_macro {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    return [string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc on_clock_gate {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    return [string match *clkp* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Clock gates first, then macros and ports, then the trees of the launch and capture clocks.
proc class_of {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[on_clock_gate $end]} {
        return clock_gating
    }
    if {[on_macro $start] || [on_macro $end]} {
        return macros
    }
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return ports
    }
    set from [tree_of [get_name [get_property $path startpoint_clock]]]
    set to [tree_of [get_name [get_property $path endpoint_clock]]]
    return [expr {$from eq $to ? $from : "${from}_to_$to"}]
}

proc load_design {corner} {
    global macro_masters
    set_thread_count $::env(THREADS)
    read_liberty [dict get [dict create ss $::env(LIB_SLOW) ff $::env(LIB_FAST)] $corner]
    foreach macro $macro_masters {
        read_liberty $::env(VIEWS_DIR)/${macro}_$corner.lib
    }
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach macro $macro_masters {
        read_lef $::env(VIEWS_DIR)/$macro.lef
    }
    read_def $::env(PATHS_DEF)
}

# CAPTURE
# Every failing endpoint of the mode, by class, with its worst path. The pairs go to a list that the
# other modes time again.
proc report_capture {corner report pairs} {
    global classes
    set out [open $report w]
    set pair_file [open $pairs w]
    puts $out "# Written by scripts/report_capture_paths.tcl: mode capture, corner $corner,"
    puts $out "# layout $::env(PATHS_DEF), parasitics $::env(PATHS_SPEF)."
    foreach kind {max min} {
        set found [dict create]
        foreach class $classes {
            dict set found $class {}
        }
        foreach path [find_timing_paths -path_delay $kind -sort_by_slack -slack_max -0.0005 \
                -group_path_count 1000000 -endpoint_path_count 1] {
            dict lappend found [class_of $path] $path
        }
        puts $out ""
        puts $out "[expr {$kind eq "max" ? "setup" : "hold"}] $corner"
        puts $out [format "  %-13s %6s %9s  %s" class count worst "worst path"]
        foreach class $classes {
            set paths [dict get $found $class]
            if {[llength $paths] == 0} {
                puts $out [format "  %-13s %6d %9s" $class 0 -]
                continue
            }
            set worst [lindex $paths 0]
            puts $out [format "  %-13s %6d %9.3f  %s -> %s" $class [llength $paths] [get_property $worst slack] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
            foreach path $paths {
                puts $pair_file [join [list $kind $class [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
            }
        }
        foreach class $classes {
            set paths [dict get $found $class]
            if {[llength $paths]} {
                set worst [lindex $paths 0]
                puts $out ""
                puts $out "worst $class path, [expr {$kind eq "max" ? "setup" : "hold"}] $corner"
                sta::redirect_string_begin
                report_checks -path_delay $kind -from [get_property $worst startpoint] \
                    -to [get_property $worst endpoint] -format full_clock_expanded -digits 3
                puts $out [sta::redirect_string_end]
            }
        }
    }
    close $pair_file
    report_margins $out
    report_latency $out
    close $out
}

# Worst slack between and within the trees, failing or not, which bounds any delay added to one tree.
proc report_margins {out} {
    puts $out ""
    puts $out "worst slack between the trees, failing or not"
    puts $out [format "  %-13s %9s %9s" trees setup hold]
    foreach {from to} {capture_core capture_core capture_apb capture_apb capture_apb capture_core capture_core capture_apb} {
        set slacks {}
        foreach kind {max min} {
            set path [lindex [find_timing_paths -path_delay $kind -from [get_clocks $from] -to [get_clocks $to]] 0]
            lappend slacks [expr {$path eq "" ? "-" : [format %.3f [get_property $path slack]]}]
        }
        set name [expr {$from eq $to ? [tree_of $from] : "[tree_of $from]_to_[tree_of $to]"}]
        puts $out [format "  %-13s %9s %9s" $name {*}$slacks]
    }
    puts $out ""
    foreach clock {capture_core capture_apb} {
        puts $out [format "mean clock arrival at the registers of %s: %.3f ns" $clock [mean_clock_arrival $clock]]
    }
}

# Scan clock latency of each tree, from the clock pin with the constraints' input driver and
# without the OCV derates, as the hand-off gives the functional clocks' latency.
proc report_latency {out} {
    unset_timing_derate
    puts $out ""
    puts $out "scan clock latency without derates (ns)"
    puts $out [format "  %-13s %9s %7s %8s %7s" clock registers mean earliest latest]
    foreach clock {capture_core capture_apb} {
        set latencies {}
        dict for {pin entry} [clock_sinks $clock] {
            lassign $entry edge early late
            lappend latencies [expr {($early + $late) / 2.0}]
        }
        puts $out [format "  %-13s %9d %7.3f %8.3f %7.3f" $clock [llength $latencies] \
            [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
            [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    }
}

# OTHER MODES
# The same start and end pins timed in this mode: its worst slack for that pair, or untimed where
# case analysis or an exception leaves no path.
proc report_shared {mode corner report pairs} {
    set out [open $report w]
    puts $out "# Written by scripts/report_capture_paths.tcl: the failing capture pairs timed in mode $mode, corner $corner."
    puts $out [join {kind class capture_slack mode_slack start end} \t]
    set file [open $pairs]
    set count 0
    while {[gets $file line] >= 0} {
        lassign [split $line \t] kind class slack start end
        set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
        set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
        set path [lindex [find_timing_paths -path_delay $kind -from $from -to $to] 0]
        set timed [expr {$path eq "" ? "untimed" : [format %.3f [get_property $path slack]]}]
        puts $out [join [list $kind $class $slack $timed $start $end] \t]
        incr count
    }
    close $file
    close $out
    puts "$mode $corner: $count pairs timed again"
}

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
foreach file [list $::env(PATHS_DEF) $::env(PATHS_SPEF) [dict get $modes $mode]] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
load_design $corner
set ::clock_tree_built 1
source [dict get $modes $mode]
read_spef $::env(PATHS_SPEF)
if {$mode eq "capture"} {
    report_capture $corner $::env(PATHS_REPORT) $::env(PATHS_PAIRS)
    puts [read [set file [open $::env(PATHS_REPORT)]]][close $file]
} else {
    report_shared $mode $corner $::env(PATHS_REPORT) $::env(PATHS_PAIRS)
}
