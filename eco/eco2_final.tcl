set ::clock_tree_built 1
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source [file join [file dirname [info script]] eco1_common.tcl]

# The new nets carry a clock only in scan mode, so they are read against the capture constraints.
open_eco_stage $::env(ECO_DIR)/eco2_route.odb $::env(SDC_CAPTURE)
set limit_share 0.95               ;# highest share of a slew or capacitance limit on a new net

set new_cells {}
foreach line [report_section $reports/eco2_place.rpt "cells added"] {
    set inst [find_object Inst [lindex $line 0]]
    if {$inst eq "NULL"} {
        error "new cell [lindex $line 0] of the placement report is not in the routed database"
    }
    lappend new_cells [$inst getName]
}
set changed [report_section $reports/eco2_place.rpt "nets changed"]

# NEW NETS ON SIGN-OFF'S EXTRACTION
# The chain and the branch that feeds it must each stay 5% under their limits at ss. The chain is
# not repaired here: a net over the bar stops the stage, since its cells and their delay are set
# from the capture window in the placement.
check_placement -verbose
drt::check_drc -output_file $reports/eco2_final_drc.rpt
read_signoff_parasitics eco2_final
set rows {}
set over {}
foreach name [lsort -unique [concat $changed [new_nets]]] {
    set limits [net_limits $name]
    set share 0.0
    set fields {}
    foreach kind {slew cap} {
        if {[dict exists $limits $kind]} {
            set share [expr {max($share, [dict get $limits $kind] / [dict get $limits ${kind}_limit])}]
            lappend fields [format "%s %.4f of %.4f" $kind [dict get $limits $kind] [dict get $limits ${kind}_limit]]
        }
    }
    lappend rows [format "  %-28s %.3f  %s" $name $share [join $fields ", "]]
    if {$share > $limit_share} {
        lappend over $name
    }
}

set file [open $reports/eco2_final.rpt w]
puts $file "limit share [format %.2f $limit_share]"
puts $file "new nets [llength $rows], sign-off's extraction at ss"
puts $file [join $rows \n]
puts $file "nets over the limit share [llength $over]"
close $file
puts [read [set file [open $reports/eco2_final.rpt]]][close $file]
if {[llength $over]} {
    error "new nets over [expr {100 * $limit_share}]% of a limit: $over"
}
write_net_list $reports/eco2_final_changed_nets.txt $changed

# FINAL VIEWS AND GDS
write_final_views
