source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] handoff_clock.tcl]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set sources [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT) capture $::env(SDC_CAPTURE)]
set libraries [dict create ss $::env(LIB_SLOW) tt $::env(LIB_TYPICAL) ff $::env(LIB_FAST)]
if {![dict exists $libraries $corner] || ![dict exists $sources $mode]} {
    error "HANDOFF_CORNER must be ss, tt or ff and HANDOFF_MODE func, shift or capture, not '$corner' and '$mode'"
}
set source_sdc [dict get $sources $mode]
set corner_name [regsub {^.*__} [file rootname [file tail [dict get $libraries $corner]]] {}]

# ONE CORNER
set_thread_count $::env(THREADS)
read_liberty [dict get $libraries $corner]
foreach macro $macro_masters {
    read_liberty $::env(VIEWS_DIR)/${macro}_$corner.lib
}
read_db $::env(DESIGN_DIR)/6_final.odb
read_spef $::env(HANDOFF_DIR)/${design}_$corner.spef

# RECORDING
# The constraints run in an interpreter of their own, in which each SDC command is recorded with its
# line. An object query returns a token that stands for its own text, and the sign-off helper's
# at_mean_arrival returns a token in place of its reference pin, which is resolved further down.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_latency
    set_clock_transition set_clock_groups set_clock_sense set_sense set_case_analysis set_driving_cell
    set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_timing_derate set_max_transition
    set_max_capacitance set_max_fanout set_operating_conditions group_path set_clock_gating_check
}
set query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers current_design
}
set queries {}
set recorded {}

proc query_token {command arguments} {
    set token @query[dict size $::queries]
    dict set ::queries $token [concat $command $arguments]
    return $token
}

proc record_call {frame command arguments} {
    if {[dict get $frame type] ne "source"} {
        error "$command is called from a procedure, which the hand-off constraints cannot follow"
    }
    lappend ::recorded [list [dict get $frame line] $command $arguments]
    return {}
}

set reader [interp create]
$reader alias record_call record_call
$reader alias query_token query_token
$reader eval {rename source source_file}
foreach command $sdc_commands {
    $reader eval [list proc $command args "record_call \[info frame -1\] $command \$args"]
}
foreach command $query_commands {
    $reader eval [list proc $command args "query_token $command \$args"]
}
$reader eval {
    proc source {path} {
        if {[file tail $path] ne "sdc.tcl" || [file tail [file dirname $path]] ne "signoff"} {
            error "the constraints source $path"
        }
        record_call [info frame -1] helper {}
    }
    proc at_mean_arrival {clock} {
        return [list -clock $clock -reference_pin @reference]
    }
    set ::clock_tree_built 1
}
$reader eval [list source_file $source_sdc]
interp delete $reader

# Sign-off times in on-chip variation analysis, which the derates need, so the hand-off constraints
# set it ahead of the first derate unless they set an analysis of their own.
set first_derate [lsearch -index 1 $recorded set_timing_derate]
if {$first_derate >= 0 && [lsearch -index 1 $recorded set_operating_conditions] < 0} {
    set line [lindex $recorded $first_derate 0]
    set recorded [linsert $recorded $first_derate [list $line analysis {-analysis_type on_chip_variation}]]
}

# PLAIN SDC
proc query_text {token} {
    join [lmap part [dict get $::queries $token] {plain $part}]
}

proc plain {word} {
    if {[dict exists $::queries $word]} {
        return "\[[query_text $word]\]"
    }
    if {[string match *@query* $word] || [string match *@reference* $word]} {
        error "'$word' cannot be written as plain SDC"
    }
    return [list $word]
}

proc plain_command {command arguments} {
    join [list $command {*}[lmap word $arguments {plain $word}]]
}

# CONSTRAINTS WITHOUT BUDGETS
# Everything but the budgets that count from a reference is applied as it will be written, so that
# the clocks, case analysis and derates stand when the tree is read.
foreach call $recorded {
    lassign $call line command arguments
    if {$command eq "helper" || "@reference" in $arguments} {
        continue
    }
    if {$command eq "analysis"} {
        set command set_operating_conditions
    }
    uplevel #0 [plain_command $command $arguments]
}
dict for {token query} $queries {
    if {![llength [uplevel #0 [query_text $token]]]} {
        error "$source_sdc: [plain $token] matches nothing"
    }
}

# REFERENCES
set references {}
foreach call $recorded {
    lassign $call line command arguments
    if {"@reference" in $arguments} {
        set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
        if {![dict exists $references $clock]} {
            dict set references $clock [clock_reference $clock]
            dict with references $clock {
                puts [format "reference %s %s: mean %.3f ns over %d sinks, %s %.3f to %.3f ns, source %s %.3f to %.3f ns" \
                    $clock $corner_name $mean $count $pin $early $late $source $source_early $source_late]
            }
        }
    }
}

# BUDGETS
# An input delay counts from the late arrival at the reference for -max and from the early one for
# -min, as the timer does with a reference pin. An output delay takes the same arrival away.
proc resolved_budget {command arguments} {
    set clock {}
    set sides {}
    set flags {}
    set positions {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -exact -- $word {
            -clock { set clock [lindex $arguments [incr index]] }
            -reference_pin { incr index }
            -max - -min { lappend sides [string range $word 1 end] }
            -clock_fall { error "$command: a budget from the falling edge of a reference is not resolved" }
            default {
                if {[string match -* $word]} {
                    lappend flags $word
                } else {
                    lappend positions $word
                }
            }
        }
    }
    lassign $positions budget objects
    if {![llength $sides]} {
        set sides {max min}
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set lines {}
    foreach side $sides {
        set kind [expr {$side eq "max" ? "late" : "early"}]
        set arrival [expr {[dict get $::references $clock $kind] - [dict get $::references $clock source_$kind]}]
        set delay [expr {$budget + $sign * $arrival}]
        set text [join [list $command -clock [list $clock] {*}$flags -$side [format %.3f $delay] [plain $objects]]]
        lappend lines [format "%s  ;# %.3f %s %.3f" $text $budget [expr {$sign > 0 ? "+" : "-"}] $arrival]
        uplevel #0 $text
    }
    return $lines
}

set written {}
foreach call $recorded {
    lassign $call line command arguments
    if {$command eq "helper"} {
        dict lappend written $line @helper
    } elseif {$command eq "analysis"} {
        dict lappend written $line "# The derates apply in on-chip variation analysis, as sign-off times." \
            [plain_command set_operating_conditions $arguments]
    } elseif {"@reference" in $arguments} {
        dict lappend written $line {*}[resolved_budget $command $arguments]
    } else {
        dict lappend written $line [plain_command $command $arguments]
    }
}

# REFERENCE NOTE
set note [list \
    "# PORT BUDGETS" \
    "# Port budgets count from the mean clock arrival at the block's registers, taken from the routed" \
    "# tree at $corner_name. Each input delay below is its budget plus the late arrival at the register" \
    "# nearest that mean for -max, and plus the early one for -min. Each output delay is its budget" \
    "# less the same arrival. The arrivals carry the derates below."]
dict for {clock reference} $references {
    dict with reference {
        lappend note [format "#   %-9s mean %.3f ns over %d registers, nearest %s at %.3f to %.3f ns" \
            $clock $mean $count $pin $early $late]
        if {$source ne ""} {
            lappend note [format "#   %-9s generated at %s, which its master reaches at %.3f to %.3f ns," \
                "" $source $source_early $source_late]
            lappend note "#             a part that the timer adds to the port delays itself and is taken off here"
        }
    }
}

# WRITING
# The source is copied line by line: comments and blank lines as they are, each SDC command as it was
# run, and the helper's line, with the comment above it, in place of the note.
set file [open $source_sdc]
set source_lines [split [read $file] \n]
close $file
set output {}
for {set line 1} {$line <= [llength $source_lines]} {incr line} {
    set text [string trim [lindex $source_lines $line-1]]
    if {[dict exists $written $line]} {
        foreach command [dict get $written $line] {
            if {$command eq "@helper"} {
                while {[string match #* [lindex $output end]]} {
                    set output [lrange $output 0 end-1]
                }
                lappend output {*}$note
                continue
            }
            lappend output $command
        }
    } elseif {[string match #* $text]} {
        lappend output $text
    } elseif {$text eq "" && [lindex $output end] ne ""} {
        lappend output ""
    }
}
while {[llength $output] && [lindex $output 0] eq ""} {
    set output [lrange $output 1 end]
}
set text [string trimright [join $output \n]]\n
if {[regexp -line {^\s*source\s|::|@query|@reference} $text match]} {
    error "the hand-off constraints still hold '$match'"
}
set file [open $::env(HANDOFF_SDC_OUTPUT) w]
puts -nonewline $file $text
close $file
puts "wrote $::env(HANDOFF_SDC_OUTPUT) from $source_sdc at $corner_name"
