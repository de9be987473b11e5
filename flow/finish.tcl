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
# Slow setup with the widest wires, fast hold with the narrowest.
foreach {corner rules} {ss max ff min} {
    extract_parasitics -ext_model_file [dict get $rc_rules $rules]
    write_spef $::env(DESIGN_DIR)/6_final_$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $::env(DESIGN_DIR)/6_final_$corner.spef
}
write_final_timing $reports
report_design_area
