source [file join [file dirname [info script]] .. flow setup.tcl]

# CLOCK-PATH LIMITS
# The timer's limit report leaves out set_max_transition -clock_path, so the limits are recorded
# as the constraints set them, and every pin of a clock network is held to the tightest limit among
# the clocks that reach it.
set clock_path_limits {}
rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
    global clock_path_limits
    if {[lindex $args 0] eq "-clock_path"} {
        lassign $args option limit clocks
        foreach clock $clocks {
            dict set clock_path_limits [get_property $clock full_name] $limit
        }
    }
    constraints_set_max_transition {*}$args
}

proc check {} {
    global clock_path_limits macro_masters

    # INPUTS
    # The flow's repair lists the pins within a margin of the limit (CLOCK_SLEW_MARGIN).
    set mode $::env(CLOCK_SLEW_MODE)
    set margin [expr {[info exists ::env(CLOCK_SLEW_MARGIN)] ? $::env(CLOCK_SLEW_MARGIN) : 0.0}]
    set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [lmap macro $macro_masters {file join $::env(VIEWS_DIR) $macro.lef}]]
    set libs [concat $::env(LIB_SLOW) [lmap macro $macro_masters {file join $::env(VIEWS_DIR) ${macro}_ss.lib}]]
    foreach file [concat $lefs $libs $::env(CLOCK_SLEW_DEF) $::env(CLOCK_SLEW_SPEF) $::env(CLOCK_SLEW_SDC)] {
        if {![file readable $file]} {
            error "missing input $file"
        }
    }
    set_thread_count $::env(THREADS)
    foreach lef $lefs {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_def $::env(CLOCK_SLEW_DEF)
    read_spef $::env(CLOCK_SLEW_SPEF)
    set ::clock_tree_built 1
    source $::env(CLOCK_SLEW_SDC)
    read_spef $::env(CLOCK_SLEW_SPEF)
    if {[dict size $clock_path_limits] == 0} {
        error "the $mode constraints set no clock-path transition limit"
    }

    # CLOCK NETWORK PINS
    set pins 0
    set over {}
    set worst {0.0 none}
    # The clock ports take their edge from the constraints' driving cell, and the cell pins on their
    # nets are held here.
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} {
            continue
        }
        set limits {}
        foreach clock [get_property $pin clocks] {
            set name [get_property $clock full_name]
            if {[dict exists $clock_path_limits $name]} {
                lappend limits [dict get $clock_path_limits $name]
            }
        }
        if {![llength $limits]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "no transition at [get_full_name $pin]"
        }
        incr pins
        set limit [expr {[tcl::mathfunc::min {*}$limits] - $margin}]
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin] $limit]
        }
        if {$slew > $limit} {
            lappend over [list $slew [get_full_name $pin] $limit]
        }
    }
    if {$pins == 0} {
        error "no pin of a limited clock network in $mode"
    }

    # RESULT
    set over [lsort -real -decreasing -index 0 $over]
    if {$::listing ne ""} {
        set file [open $::listing w]
        foreach entry $over {
            puts $file [lindex $entry 1]
        }
        close $file
    }
    lassign $worst slew name limit
    puts [format "clock pins in %s at ss: %d, worst %.4f ns at %s (limit %.2f)" $mode $pins $slew $name $limit]
    foreach entry $over {
        lassign $entry slew name limit
        puts [format "FAIL %s %.4f ns (limit %.2f) at %s" $mode $slew $limit $name]
    }
    return [llength $over]
}

# The flow's repair asks for a listing of the pins over the limit (CLOCK_SLEW_LISTING), and a
# listing that was written passes.
set listing [expr {[info exists ::env(CLOCK_SLEW_LISTING)] ? $::env(CLOCK_SLEW_LISTING) : ""}]
if {[catch check failures]} {
    puts "FAIL clock slew check: $failures"
    exit 1
}
if {$failures && $listing eq ""} {
    puts "clock slew check: $failures pins over the clock-path limit"
    exit 1
}
puts "PASS clock slew check"
