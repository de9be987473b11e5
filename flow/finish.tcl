set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage $finish_input
set block [ord::get_db_block]
set reports $::env(DESIGN_DIR)/reports

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
check_antennas -report_file $reports/6_final_antennas.rpt
drt::check_drc -output_file $reports/6_final_drc.rpt

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(DESIGN_DIR)/6_final.odb
write_def $::env(DESIGN_DIR)/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $::env(DESIGN_DIR)/6_final.v

# GDS
set technology $::env(DESIGN_DIR)/6_final.lyt
file copy -force $::env(PLATFORM_DIR)/sky130hd.lyt $technology
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [lmap macro $macro_masters {file normalize $::env(VIEWS_DIR)/$macro.lef}]]
set gds_files [concat $cell_gds [lmap macro $macro_masters {file join $sram_gds_dir $macro.gds}]]
exec klayout -zz -r [file join [file dirname [info script]] stream_gds.py] \
    -rd tech=[file normalize $technology] -rd def_file=[file normalize $::env(DESIGN_DIR)/6_final.def] \
    -rd lefs=[join [lmap path $lefs {file normalize $path}]] -rd gds_files=[join $gds_files] \
    -rd out_file=[file normalize $::env(DESIGN_DIR)/6_final.tmp.gds] >@ stdout 2>@ stderr
file rename -force $::env(DESIGN_DIR)/6_final.tmp.gds $::env(DESIGN_DIR)/6_final.gds

# EXTRACTED TIMING
# The final figures are taken as sign-off takes them: the open extractor with sign-off's settings on
# the DEF, and the open timer with one corner a session, the parasitics read ahead of the
# constraints. The in-session extraction carried 9% more wire capacitance, and with both corners
# in one session and the constraints read first, the port budgets counted from another register
# and their paths got no reconvergence credit, so setup read 0.38 ns short of sign-off's.
set flow_dir [file dirname [info script]]
set def $::env(DESIGN_DIR)/6_final.def
foreach corner {ss tt ff} {
    set spef $::env(DESIGN_DIR)/6_final_$corner.spef
    file delete -force $spef $reports/6_final_$corner.txt
    exec env EXTRACT_CORNER=$corner EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
        openroad -no_splash -exit -threads $::env(THREADS) [file join $flow_dir extract.tcl] \
        > $::env(DESIGN_DIR)/logs/6_final_extract_$corner.log 2>@1
    exec env FINAL_CORNER=$corner FINAL_DEF=$def FINAL_SPEF=$spef FINAL_REPORTS=$reports \
        openroad -no_splash -exit -threads $::env(THREADS) [file join $flow_dir .. scripts final_timing.tcl] \
        > $::env(DESIGN_DIR)/logs/6_final_timing_$corner.log 2>@1
}

set summary [open $reports/6_final.rpt w]
foreach corner {ss tt ff} {
    set part [open $reports/6_final_$corner.txt]
    puts -nonewline $summary [read $part]
    close $part
}
close $summary
puts [read [set summary [open $reports/6_final.rpt]]][close $summary]
report_design_area
