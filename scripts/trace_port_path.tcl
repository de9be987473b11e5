source [file join [file dirname [info script]] .. flow setup.tcl]

# ONE PORT PATH IN ONE TIMER
# The worst func setup path at ss into a port, with the reference pin and latency of its budget,
# so that the router's timer and the open timer can be set side by side on one layout.
foreach file [list $::env(PATHS_LAYOUT) $::env(PATHS_SPEF) $::env(SDC_FUNC)] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
set_thread_count $::env(THREADS)
read_liberty $::env(LIB_SLOW)
foreach macro $macro_masters {
    read_liberty $::env(VIEWS_DIR)/${macro}_ss.lib
}
if {[string match *.odb $::env(PATHS_LAYOUT)]} {
    read_db $::env(PATHS_LAYOUT)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach macro $macro_masters {
        read_lef $::env(VIEWS_DIR)/$macro.lef
    }
    read_def $::env(PATHS_LAYOUT)
}
# Parasitics ahead of the constraints, whose port budgets take their reference from the clock
# arrivals, and again after them.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(SDC_FUNC)
read_spef $::env(PATHS_SPEF)

set port [get_ports $::env(PATHS_PORT)]
set out [open $::env(PATHS_REPORT) w]
puts $out "# $::env(PATHS_PORT), layout $::env(PATHS_LAYOUT), parasitics $::env(PATHS_SPEF)"
foreach clock {clk_core pclk} {
    lassign [at_mean_arrival $clock] - - - reference
    if {$reference ne ""} {
        puts $out "reference pin of $clock: [get_full_name $reference]"
    }
    puts $out [format "mean arrival of %s: %.4f ns" $clock [mean_clock_arrival $clock ss]]
}
close $out
report_checks -to $port -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3 >> $::env(PATHS_REPORT)
report_checks -to $port -path_delay min -format full_clock_expanded -digits 3 >> $::env(PATHS_REPORT)
puts [read [set file [open $::env(PATHS_REPORT)]]][close $file]
