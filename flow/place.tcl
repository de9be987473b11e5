source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_stage 2_floorplan.odb
set reports $::env(DESIGN_DIR)/reports
file mkdir $reports

# Cells whose npc layer breaks the npc.2 rule against some neighbours keep a site free on each side.
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# SCAN CHAINS
global_placement -skip_io -density $place_density
# Spare clusters come after the first global placement, so that the stitch chains their flops and
# legalization moves the logic around them.
if {$spares} {
    source [file join [file dirname [info script]] spares.tcl]
    place_spares $reports
}
stitch_scan_chains $reports/scan_chains.txt

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port meets a buffer of its own, so that the block's pins see one known load
# and drive.
buffer_ports -inputs -outputs
# buffer_ports leaves clock inputs alone, and the APB clock would meet its mux directly.
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net pclk -buffer_name pclk_port_buffer -net_name pclk_port
repair_design_with_scan_enable
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Channel density counts the cell area whose centre lies between the profile macros, over the channel area.
set profiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $profile_master} {
        lappend profiles [$inst getBBox]
    }
}
lassign $profiles upper lower
if {[$upper yMin] < [$lower yMin]} {
    lassign [list $upper $lower] lower upper
}
set channel [list [$lower xMin] [$lower yMax] [$upper xMax] [$upper yMin]]
lassign $channel channel_x0 channel_y0 channel_x1 channel_y1
set channel_cells 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]] && $x > $channel_x0 && $x < $channel_x1 && $y > $channel_y0 && $y < $channel_y1} {
        set channel_cells [expr {$channel_cells + [$box dx] * [$box dy] / double($dbu * $dbu)}]
    }
}
set channel_area [expr {($channel_x1 - $channel_x0) * ($channel_y1 - $channel_y0) / double($dbu * $dbu)}]

# SRAM read data is caught in latches that borrow up to the slack, so the worst slack at a flop
# is reported beside the overall figure.
estimate_parasitics -placement
set flop_slack {}
foreach path [find_timing_paths -path_delay max -corner ss -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[catch {get_property [get_cells -of_objects $endpoint] ref_name} cell]} {
        set cell port
    }
    if {![string match *__dl* $cell]} {
        set flop_slack [get_property $path slack]
        break
    }
}

set file [open $reports/3_place.rpt w]
puts $file [format "placed cells %d" $cell_count]
puts $file [format "cell area um2 %.0f" $cell_area]
if {$spares} {
    puts $file [format "spare cells %d" $spare_count]
    puts $file [format "spare cell area um2 %.0f" $spare_area]
}
puts $file [format "profile channel density %.3f" [expr {$channel_cells / $channel_area}]]
puts $file [format "worst setup slack ss ns %.3f" [worst_slack -max -corner ss]]
puts $file [format "worst setup slack ss at flops ns %.3f" $flop_slack]
puts $file [format "total negative slack ss ns %.1f" [total_negative_slack -max -corner ss]]
close $file
puts [read [set file [open $reports/3_place.rpt]]][close $file]
report_design_area
report_checks -path_delay max -corner ss -group_path_count 5 > $reports/3_place_setup.rpt

write_stage 3_place
write_def $::env(DESIGN_DIR)/3_place.def
