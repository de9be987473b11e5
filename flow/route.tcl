set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 4_cts.odb
set block [ord::get_db_block]
set reports $::env(DESIGN_DIR)/reports
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# DECAP
# Decap fills whitespace after the tree and its repair, ahead of global routing.
if {$decap} {
    source [file join [file dirname [info script]] decap.tcl]
    place_decap $reports
}

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose

set file [open $reports/5_global_route.rpt w]
foreach corner {ss ff} {
    puts $file [format "worst setup slack %s ns %.3f" $corner [worst_slack -max -corner $corner]]
    puts $file [format "worst setup slack at registers %s ns %.3f" $corner [register_setup_slack $corner]]
    puts $file [format "worst hold slack %s ns %.3f" $corner [worst_slack -min -corner $corner]]
    puts $file [format "total negative setup slack %s ns %.2f" $corner [total_negative_slack -max -corner $corner]]
}
close $file
puts [read [set file [open $reports/5_global_route.rpt]]][close $file]

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antennas.rpt

write_stage 5_route
