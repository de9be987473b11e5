set ::clock_tree_built 1
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source [file join [file dirname [info script]] eco1_common.tcl]
open_eco_stage $::env(ECO_DIR)/eco2_place.odb

# CHANGED NETS
set changed {}
set file [open $reports/eco2_changed_nets.txt]
while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the database"
    }
    lappend changed $net
}
close $file
reroute_nets $changed $reports/eco2_route_drc.rpt $reports/eco2_antennas.rpt
check_placement -verbose
global_connect
drt::check_drc -output_file $reports/eco2_route_check_drc.rpt

write_db $eco_dir/eco2_route.odb
