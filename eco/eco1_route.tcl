set ::clock_tree_built 1
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
read_libraries
read_db $::env(ECO_DIR)/eco1_place.odb
source $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports

# CHANGED NETS
# The incremental router takes a net as changed when one of its pins is connected again after
# the start, so each changed net has its wires taken out and its first pin connected anew.
set changed {}
set file [open $reports/eco1_changed_nets.txt]
while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the database"
    }
    lappend changed $net
}
close $file

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental
detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1

# ANTENNAS
# A repair adds diodes beside the pins, so it runs only when the new wires break a ratio.
set violations [check_antennas -report_file $reports/eco1_antennas.rpt]
puts "ECO: $violations antenna violations after routing"
if {$violations > 0} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1
    check_antennas -report_file $reports/eco1_antennas.rpt
}
check_placement -verbose
global_connect
drt::check_drc -output_file $reports/eco1_final_drc.rpt

# ROUTED DATABASE
# The post-route repair reads the routed patch on sign-off's extraction and writes the final views.
write_db $eco_dir/eco1_route.odb
