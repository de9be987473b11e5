source [file join [file dirname [info script]] .. flow setup.tcl]

# Setup paths of one mode at ss by class, on a placed or routed database. Before the tree is built
# the skew schedule stands as ideal clock latencies: each group's offset from the base on its clock
# pins, the base at zero, so that port budgets keep their reference.
#
# PATHS_DB      database (3_place.odb or later)
# PATHS_MODE    func, shift or capture
# PATHS_REPORT  report file
# PATHS_SPEF    optional parasitics; without it the placement estimate is used
# PATHS_SLACK   paths up to this slack are classed (default 1.0 ns)

set classes {fold_din0 macro_inputs macro_read latch_out lanes nco profile cdc ports clock_gating other}
set class_text {
    fold_din0     "fold into din0 of the bin macros, by start group and bank"
    macro_inputs  "macro inputs other than din0 (address, select, write enable, mask)"
    macro_read    "macro reads into the read data latches"
    latch_out     "read data latches to their capture registers"
    lanes         "lanes and the correlator (broadcast, first select, accumulators)"
    nco           "code NCO"
    profile       "profile read, shift, saturate and add"
    cdc           "crossings between clk_core and pclk"
    ports         "block ports"
    clock_gating  "clock gate enables"
    other         "other registers"
}

proc is_port {pin} { return [get_property $pin is_port] }

proc cell_of {pin} {
    if {[is_port $pin]} {
        return {}
    }
    return [get_cells -of_objects $pin]
}

proc ref_of {pin} {
    set cell [cell_of $pin]
    return [expr {$cell eq "" ? "" : [get_property $cell ref_name]}]
}

proc group_of {pin} {
    global skew_schedule
    if {[is_port $pin]} {
        return port
    }
    set group [schedule_group_of $skew_schedule [get_full_name [cell_of $pin]]]
    return [expr {$group eq "" ? "base" : $group}]
}

proc bank_of {pin} {
    if {[regexp {g_bin\[([0-9]+)\]} [get_full_name $pin] -> bank]} {
        return bin$bank
    }
    if {[regexp {g_macro\[([0-9]+)\]} [get_full_name $pin] -> bank]} {
        return profile$bank
    }
    return -
}

proc class_of {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock [get_name [get_property $path endpoint_clock]]
    set end_ref [ref_of $end]
    set start_ref [ref_of $start]
    set end_name [get_full_name $end]
    if {[string match sky130_sram_* $end_ref]} {
        if {[regexp {/din0} $end_name] && [string match *g_bin* $end_name]} {
            return fold_din0
        }
        return macro_inputs
    }
    if {[string match *clkp* $end_ref]} {
        return clock_gating
    }
    if {[is_port $start] || [is_port $end]} {
        return ports
    }
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return cdc
    }
    if {[string match sky130_sram_* $start_ref] && [string match *__dl* $end_ref]} {
        return macro_read
    }
    if {[string match *__dl* $start_ref]} {
        return latch_out
    }
    if {[regexp {^(g_lane|u_corr_sequencer)} $end_name]} {
        return lanes
    }
    if {[string match u_code_nco* $end_name]} {
        return nco
    }
    if {[string match u_profile_accum* $end_name]} {
        return profile
    }
    return other
}

proc apply_schedule {} {
    global skew_schedule
    set base [dict get $skew_schedule base ss]
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        lappend pins $pin
    }
    foreach pin [get_pins -hierarchical */GATE_N] {
        lappend pins $pin
    }
    foreach pin [get_pins -hierarchical */clk0] {
        lappend pins $pin
    }
    set counts {}
    foreach pin $pins {
        set group [schedule_group_of $skew_schedule [get_full_name [get_cells -of_objects $pin]]]
        if {$group eq ""} {
            continue
        }
        set offset [expr {[dict get $skew_schedule groups $group ss] - $base}]
        set_clock_latency $offset $pin
        dict incr counts $group
    }
    return $counts
}

proc report {} {
    global classes class_text
    set mode $::env(PATHS_MODE)
    set sdc [dict get [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT) capture $::env(SDC_CAPTURE)] $mode]
    set limit [expr {[info exists ::env(PATHS_SLACK)] ? $::env(PATHS_SLACK) : 1.0}]
    set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
    foreach file [concat $::env(PATHS_DB) $sdc $spef] {
        if {![file readable $file]} {
            error "missing input $file"
        }
    }
    set_thread_count $::env(THREADS)
    read_liberty $::env(LIB_SLOW)
    foreach macro $::macro_masters {
        read_liberty $::env(VIEWS_DIR)/${macro}_ss.lib
    }
    read_db $::env(PATHS_DB)

    # On a routed database the parasitics are read ahead of the constraints too, as at sign-off,
    # because the port budgets take their reference register from the clock arrivals. Read after
    # them, the reference came from the unloaded tree, a WRITE flop 0.6 ns early on stepping B0,
    # and the port to scan_out[4] read 0.57 ns short of sign-off.
    if {$spef ne ""} {
        set ::clock_tree_built 1
        read_spef $spef
    }
    source $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set scheduled {}
    if {$spef ne ""} {
        read_spef $spef
    } else {
        set scheduled [apply_schedule]
        estimate_parasitics -placement
    }

    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $limit]
    set found {}
    foreach path $paths {
        set class [class_of $path]
        set slack [get_property $path slack]
        set key $class
        if {$class eq "fold_din0"} {
            append key " [group_of [get_property $path startpoint]] [bank_of [get_property $path endpoint]]"
        }
        if {![dict exists $found $class]} {
            dict set found $class [dict create count 0 near 0 worst $slack path $path keys {}]
        }
        dict with found $class {
            incr near
            if {$slack < 0} {
                incr count
            }
            if {$slack < $worst} {
                set worst $slack
                set path $path
            }
        }
        if {$class eq "fold_din0"} {
            set keys [dict get $found $class keys]
            if {![dict exists $keys $key] || $slack < [lindex [dict get $keys $key] 1]} {
                set n [expr {[dict exists $keys $key] ? [lindex [dict get $keys $key] 0] : 0}]
                dict set keys $key [list [expr {$n + 1}] $slack]
            } else {
                lassign [dict get $keys $key] n worst_key
                dict set keys $key [list [expr {$n + 1}] $worst_key]
            }
            dict set found $class keys $keys
        }
    }

    set file [open $::env(PATHS_REPORT) w]
    puts $file "# Written by scripts/report_path_classes.tcl: mode $mode at ss, [file tail $::env(PATHS_DB)],"
    if {$spef eq ""} {
        puts $file "# placement parasitics, skew schedule as ideal offsets from the base:\
            [join [lmap {g n} $scheduled {format "%s %d pins" $g $n}] {, }]."
    } else {
        puts $file "# parasitics [file tail $spef], propagated clocks."
    }
    puts $file "# clocks [join [lmap clock [all_clocks] {format "%s %.1f ns" [get_name $clock] [get_property $clock period]}] {, }]; endpoints with setup slack up to $limit ns are classed."
    puts $file [format "worst setup slack %.3f ns, total negative slack %.2f ns" [worst_slack -max] [total_negative_slack -max]]
    puts $file ""
    puts $file [format "%-13s %7s %7s %8s  %s" class failing "< $limit" worst "worst path"]
    foreach class $classes {
        if {![dict exists $found $class]} {
            puts $file [format "%-13s %7d %7d %8s  %s" $class 0 0 - "none within $limit ns"]
            continue
        }
        dict with found $class {
            puts $file [format "%-13s %7d %7d %8.3f  %s -> %s" $class $count $near $worst \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    puts $file ""
    foreach {class text} $class_text {
        puts $file [format "  %-13s %s" $class $text]
    }
    if {[dict exists $found fold_din0]} {
        puts $file ""
        puts $file "fold into din0 by start group and bank (endpoints within $limit ns, worst slack)"
        foreach key [lsort [dict keys [dict get $found fold_din0 keys]]] {
            lassign [dict get $found fold_din0 keys $key] n worst
            puts $file [format "  %-24s %5d %8.3f" [lrange $key 1 end] $n $worst]
        }
    }
    puts $file ""
    puts $file "worst path of each class"
    foreach class $classes {
        if {[dict exists $found $class]} {
            puts $file ""
            puts $file "== $class"
            sta::redirect_string_begin
            sta::report_path_end [dict get $found $class path]
            puts $file [sta::redirect_string_end]
        }
    }
    close $file
    puts [read [set file [open $::env(PATHS_REPORT)]]][close $file]
}

if {[catch report message]} {
    puts "FAIL path classes: $message"
    exit 1
}
