set tolerance [expr {$::env(CHECK_TOLERANCE_PS) / 1000.0}]   ;# ns
set report $::env(CHECK_REPORT)
set constraints $::env(CHECK_SDC)

proc fail {message} {
    puts "PORT SLACK FAIL: $message"
    exit 1
}

# INPUTS
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $constraints $report] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}

# The hand-off constraints must load without the flow: no sourced file, no global variable.
set file [open $constraints]
set text [read $file]
close $file
if {[regexp -line {^\s*(source|read_sdc|include)\s.*|.*\$::.*|.*::\w+.*} $text line]} {
    fail "$constraints is not self-contained: '[string trim $line]'"
}

# SIGN-OFF FIGURES
# Sign-off lists the worst path of every endpoint as 'slack SIDE ROLE PORT? SLACK ENDPOINT STARTPOINT'.
# A port's figure is the worst of the endpoints that are the port or whose worst path starts at it.
proc note_port {figures side port slack} {
    upvar $figures table
    if {![dict exists $table $port $side] || $slack < [dict get $table $port $side]} {
        dict set table $port $side $slack
    }
}

set signoff {}
set port_paths {}
set complete 0
set number 0
set file [open $report]
while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    switch -exact -- [lindex $fields 0] {
        end {
            set complete 1
        }
        slack {
            lassign $fields kind side role at_port slack endpoint startpoint
            if {[llength $fields] != 7 || $side ni {max min} || $at_port ni {0 1}
                    || ![string is double -strict $slack]} {
                close $file
                fail "$report:$number cannot be read: $line"
            }
            if {$at_port} {
                note_port signoff $side $endpoint $slack
                lappend port_paths [list $side $endpoint $endpoint $startpoint $slack]
            } elseif {![string match */* $startpoint]} {
                note_port signoff $side $startpoint $slack
                lappend port_paths [list $side $startpoint $endpoint $startpoint $slack]
            }
        }
    }
}
close $file
if {!$complete} {
    fail "$report has no closing line, so the sign-off run did not finish"
}
if {![dict size $signoff]} {
    fail "$report names no port path"
}

# CLEAN SESSION
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(CHECK_SPEF)
read_sdc $constraints
# Sign-off times recovery, removal and clock gating checks too.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# HAND-OFF FIGURES
# Each path that sign-off lists at a port is timed again between the same start and end. Taking the
# worst path of each endpoint instead would let a register path within a few picoseconds of the
# port's path stand in for it in one session and not in the other.
proc pin_or_port {name} {
    set found [get_ports -quiet $name]
    if {$found eq ""} {
        set found [get_pins -quiet $name]
    }
    if {$found eq ""} {
        fail "the hand-off netlist has no pin or port $name"
    }
    return $found
}

set handoff {}
foreach path $port_paths {
    lassign $path side port endpoint startpoint slack
    set from [expr {[string match */* $startpoint] ? [list -through [pin_or_port $startpoint]] : [list -from [pin_or_port $startpoint]]}]
    set found [find_timing_paths -path_delay $side {*}$from -to [pin_or_port $endpoint] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found]} {
        note_port handoff $side $port [get_property [lindex $found 0] slack]
    }
}

# COMPARISON
set failures {}
set worst 0.0
puts [format "%-18s %10s %10s %8s   %10s %10s %8s" port "setup so" "setup ho" "diff ps" "hold so" "hold ho" "diff ps"]
foreach port [lsort -dictionary [lsort -unique [concat [dict keys $signoff] [dict keys $handoff]]]] {
    set row [list $port]
    foreach side {max min} {
        set ours [expr {[dict exists $handoff $port $side] ? [dict get $handoff $port $side] : ""}]
        set theirs [expr {[dict exists $signoff $port $side] ? [dict get $signoff $port $side] : ""}]
        if {$ours eq "" && $theirs eq ""} {
            lappend row - - -
            continue
        }
        if {$ours eq "" || $theirs eq ""} {
            lappend row [expr {$theirs eq "" ? "-" : [format %.4f $theirs]}] \
                [expr {$ours eq "" ? "-" : [format %.4f $ours]}] missing
            lappend failures "$port $side: found only in [expr {$ours eq "" ? "sign-off" : "the hand-off session"}]"
            continue
        }
        set difference [expr {$ours - $theirs}]
        set worst [expr {max($worst, abs($difference))}]
        lappend row [format %.4f $theirs] [format %.4f $ours] [format %+.1f [expr {$difference * 1000}]]
        if {abs($difference) > $tolerance} {
            lappend failures [format "%s %s: %.4f ns against sign-off's %.4f" $port $side $ours $theirs]
        }
    }
    puts [format "%-18s %10s %10s %8s   %10s %10s %8s" {*}$row]
}

set summary [format "%d ports, worst difference %.1f ps, tolerance %.1f ps" \
    [llength [lsort -unique [concat [dict keys $signoff] [dict keys $handoff]]]] [expr {$worst * 1000}] \
    [expr {$tolerance * 1000}]]
if {[llength $failures]} {
    foreach failure $failures {
        puts "miss $failure"
    }
    fail "[llength $failures] misses, $summary"
}
puts "PORT SLACK PASS: $summary"
