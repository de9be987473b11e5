source [file join [file dirname [info script]] .. flow setup.tcl]

# SCAN PATHS OF THE INVERTED REGISTERS
# Hold in shift at ff from each register's clock pin to the scan input that its Q drives, on one
# layout, read with sign-off's extraction.
foreach file [list $::env(PATHS_DEF) $::env(PATHS_SPEF) $::env(SDC_SHIFT) $::env(PATHS_REGISTERS)] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
set_thread_count $::env(THREADS)
read_liberty $::env(LIB_FAST)
foreach macro $macro_masters {
    read_liberty $::env(VIEWS_DIR)/${macro}_ff.lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $macro_masters {
    read_lef $::env(VIEWS_DIR)/$macro.lef
}
read_def $::env(PATHS_DEF)
# Parasitics ahead of the constraints, whose port budgets take their reference from the clock
# arrivals, and again after them.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(SDC_SHIFT)
read_spef $::env(PATHS_SPEF)

set block [ord::get_db_block]
set out [open $::env(PATHS_REPORT) w]
puts $out "# shift hold at ff, layout $::env(PATHS_DEF), parasitics $::env(PATHS_SPEF)"
puts $out [format "%-36s %-44s %9s" register "scan input" slack_ns]
set worst 1e9
set file [open $::env(PATHS_REGISTERS)]
while {[gets $file name] >= 0} {
    set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$flop eq "NULL"} {
        set flop [$block findInst $name]
    }
    if {$flop eq "NULL"} {
        error "register $name is not in the layout"
    }
    set scan_inputs {}
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend scan_inputs "[[$iterm getInst] getName]/SCD"
        }
    }
    if {[llength $scan_inputs] != 1} {
        error "$name drives [llength $scan_inputs] scan inputs"
    }
    set to [lindex $scan_inputs 0]
    set paths [find_timing_paths -path_delay min -from [get_pins [$flop getName]/CLK] -through [get_pins [$flop getName]/Q] \
        -to [get_pins $to] -group_path_count 1]
    if {![llength $paths]} {
        error "no shift path from $name to $to"
    }
    set slack [get_property [lindex $paths 0] slack]
    set worst [expr {min($worst, $slack)}]
    puts $out [format "%-36s %-44s %9.3f" [regsub {\$.*$} $name {}] [regsub {\$[^/]*} [string map {\\ {}} $to] {}] $slack]
}
close $file
puts $out [format "worst %.3f" $worst]
close $out
puts [read [set file [open $::env(PATHS_REPORT)]]][close $file]
