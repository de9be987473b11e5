set ::clock_tree_built 1
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source [file join [file dirname [info script]] eco1_common.tcl]
open_eco_stage $::env(ECO_START_DB)

# SCAN CLOCK DELAY
# In capture both clock muxes pass scan_clk, and the pclk tree reached its registers 2.48 ns (ss)
# and 0.94 ns (ff) before the clk_core tree. A delay on scan_clk's branch into the pclk mux moves
# the whole pclk tree later in scan mode only, since the mux deselects that input in func.
# Release 1.1 left this window for the delay D, with the 5% OCV derates on the new cells:
#   pclk to clk_core hold  -1.890 ss  -0.832 ff   (needs 0.95 D above it)
#   clk_core to pclk hold  +3.046 ss  +1.063 ff   (needs 1.05 D below it)
# The window is 0.14 ns wide at ff. The chain below, with the branch buffer, was set from the
# hold slacks of the routed layout on sign-off's extraction, which came out at +0.069 and +0.067 ns
# at ff and +0.495 and +0.421 ns at ss. The last clkbuf_1 adds about 68 ps at ff.
set delay_masters {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkbuf_1
}

# The branch runs 510 um north from its buf_6 to the mux and was at 97% of the clock slew limit at
# ss. A clkbuf_16 beside the buf_6 takes the long wire off the shared net, and the delay chain
# sits beside the mux, where its own wires are short.
set branch_master sky130_fd_sc_hd__clkbuf_16

set mux [find_object Inst u_apb_clock_mux.u_mux]
if {$mux eq "NULL"} {
    error "no pclk clock mux u_apb_clock_mux.u_mux"
}
set scan_pin [$mux findITerm A1]
set scan_net [$scan_pin getNet]
set branch_driver {}
foreach iterm [$scan_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set branch_driver [$iterm getInst]
    }
}
if {$branch_driver eq {}} {
    error "the scan input of u_apb_clock_mux.u_mux has no driver"
}
puts "ECO: scan clock branch [$scan_net getName] from [$branch_driver getName]"

set stages [list [list eco2_scan_branch $branch_master [location_of $branch_driver]]]
set index 0
foreach master $delay_masters {
    lappend stages [list eco2_scan_delay$index $master [location_of $mux]]
    incr index
}

set new_cells {}
set new_nets {}
set aims {}
set previous $scan_net
$scan_pin disconnect
foreach stage $stages {
    lassign $stage name master aim
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType [$scan_net getSigType]
    [$inst findITerm A] connect $previous
    [$inst findITerm X] connect $net
    lappend new_cells $name
    lappend new_nets [$net getName]
    dict set aims $name $aim
    set previous $net
}
$scan_pin connect $previous

# PLACEMENT
read_free_sites [dict values $aims]
place_in_fill $aims
legalize_new_cells

# REPORT
set changed [concat [list [$scan_net getName]] $new_nets]
set file [open $reports/eco2_place.rpt w]
puts $file "cells added [llength $new_cells]"
foreach name $new_cells {
    set inst [$block findInst $name]
    lassign [location_of $inst] x y
    puts $file [format "  %s %s %.2f %.2f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $file "filler cells removed [llength $removed_fill]"
foreach entry $removed_fill {
    puts $file "  $entry"
}
puts $file "nets changed [llength $changed]"
foreach name $changed {
    puts $file "  $name"
}
# The scan clock nets that the check of the routing lets change: the branch and the chain.
puts $file "clock"
foreach name $changed {
    puts $file "  u_apb_clock_mux.u_mux $name"
}
close $file
puts [read [set file [open $reports/eco2_place.rpt]]][close $file]
write_net_list $reports/eco2_changed_nets.txt $changed

write_db $eco_dir/eco2_place.odb
