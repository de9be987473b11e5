set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]

# CAPTURE HOLD ON THE ROUTED TREE
# The clock tree stage balances the two trees in scan mode on placement estimates. On the routed
# layout, with sign-off's extraction, the crossing paths that still miss hold in capture get hold
# buffers, one corner a session (CAPTURE_HOLD_CORNER), since the capture clocks are generated
# clocks whose latencies mix corners in a session with several. The fast corner runs first on the
# routed database, and the typical one on its result.
set corner $::env(CAPTURE_HOLD_CORNER)
set libraries [dict create ff $::env(LIB_FAST) tt $::env(LIB_TYPICAL) ss $::env(LIB_SLOW)]
if {![dict exists $libraries $corner]} {
    error "CAPTURE_HOLD_CORNER must be ff, tt or ss, not '$corner'"
}
set input [expr {$corner eq "ff" ? "5_eco.odb" : "5_capture.odb"}]
set reports $::env(DESIGN_DIR)/reports
set capture_hold_margin 0.03

set_thread_count $::env(THREADS)
read_liberty [dict get $libraries $corner]
foreach macro $macro_masters {
    read_liberty $::env(VIEWS_DIR)/${macro}_${corner}_flow.lib
}
read_db $::env(DESIGN_DIR)/$input
source $::env(SDC_CAPTURE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
set block [ord::get_db_block]

proc crossing_slacks {} {
    set slacks {}
    foreach {from to} {capture_core capture_apb capture_apb capture_core} {
        set path [lindex [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 1] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    }
    return $slacks
}

read_parasitics 5_capture_$corner [list $corner]
set before_slack [worst_slack -min]
set before_crossings [crossing_slacks]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $capture_hold_margin -max_buffer_percent $hold_buffer_percent
set added [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]}}]
if {[llength $added]} {
    eco_route $added
    read_parasitics 5_capture_${corner}_after [list $corner]
}
check_antennas -report_file $reports/5_capture_${corner}_antennas.rpt

set file [open $reports/5_capture_$corner.rpt w]
puts $file "# Written by flow/capture_hold.tcl: capture mode at $corner on sign-off's extraction."
puts $file [format "before: worst hold slack %.3f ns; clk_core to pclk %s ns, pclk to clk_core %s ns" \
    $before_slack {*}$before_crossings]
puts $file [format "after: worst hold slack %.3f ns; clk_core to pclk %s ns, pclk to clk_core %s ns" \
    [worst_slack -min] {*}[crossing_slacks]]
puts $file "hold buffers added [llength $added]"
foreach name $added {
    puts $file "  $name [[[$block findInst $name] getMaster] getName]"
}
close $file
puts [read [set file [open $reports/5_capture_$corner.rpt]]][close $file]

write_db $::env(DESIGN_DIR)/5_capture.odb
write_verilog $::env(DESIGN_DIR)/5_capture.v
