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

# FINAL VIEWS
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $eco_dir/6_final.v

# GDS
# The stream is written in the hand-off form (no flow markings, boundary without the keep-out), so
# that the file that sign-off's decks read is the file that is delivered.
set technology $eco_dir/6_final.lyt
file copy -force $::env(PLATFORM_DIR)/sky130hd.lyt $technology
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [lmap macro $macro_masters {file normalize $::env(VIEWS_DIR)/$macro.lef}]]
set gds_files [concat $cell_gds [lmap macro $macro_masters {file join $sram_gds_dir $macro.gds}]]
exec klayout -zz -r $flow_dir/stream_gds.py \
    -rd tech=[file normalize $technology] -rd def_file=[file normalize $eco_dir/6_final.def] \
    -rd lefs=[join [lmap path $lefs {file normalize $path}]] -rd gds_files=[join $gds_files] \
    -rd out_file=[file normalize $eco_dir/6_final.stream.gds] >@ stdout 2>@ stderr
exec $::env(PYTHON_EXE) scripts/handoff_gds.py --input $eco_dir/6_final.stream.gds --output $eco_dir/6_final.tmp.gds \
    --layer-map $::env(PLATFORM_DIR)/sky130hd.lyt --keepout $keepout_size >@ stdout 2>@ stderr
file delete $eco_dir/6_final.stream.gds
file rename -force $eco_dir/6_final.tmp.gds $eco_dir/6_final.gds

# EXTRACTED TIMING
set file [open $reports/6_final.rpt w]
foreach {corner rules} {ss max ff min} {
    extract_parasitics -ext_model_file [dict get $rc_rules $rules]
    write_spef $eco_dir/6_final_$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/6_final_$corner.spef
}
foreach corner {ss ff} {
    foreach kind {max min} {
        puts $file [format "worst %s slack %s ns %.3f" [expr {$kind eq "max" ? "setup" : "hold"}] $corner \
            [worst_slack -$kind -corner $corner]]
    }
    puts $file [format "worst setup slack at registers %s ns %.3f" $corner [register_setup_slack $corner]]
    puts $file [format "total negative setup slack %s ns %.2f" $corner [total_negative_slack -max -corner $corner]]
    puts $file [format "total negative hold slack %s ns %.2f" $corner [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner ss -group_path_count 5 > $reports/6_final_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $reports/6_final_hold_ff.rpt
report_checks -path_delay max -corner ss -through [get_pins -of_objects [get_cells eco1_*]] \
    -group_path_count 5 > $reports/eco1_setup_ss.rpt
report_checks -path_delay min -corner ff -through [get_pins -of_objects [get_cells eco1_*]] \
    -group_path_count 5 > $reports/eco1_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.rpt
close $file
puts [read [set file [open $reports/6_final.rpt]]][close $file]
report_design_area

# NEW REGISTERS
# Their clock latency without the OCV derates, as the skew schedule counts it, read from the
# capture clock of the late path at ss and of the early path at ff.
unset_timing_derate
set period [get_property [get_clocks clk_core] period]
set file [open $reports/eco1_registers.rpt w]
foreach inst [get_cells -quiet {u_*lock_lost*}] {
    set data [get_pins -of_objects $inst -filter "name == D"]
    foreach {corner kind edge} [list ss max $period ff min 0.0] {
        with_output_to_variable text {
            report_checks -to $data -path_delay $kind -corner $corner -format full_clock_expanded
        }
        set arrival {}
        foreach line [split $text "\n"] {
            if {[string match "*[get_full_name $inst]/CLK *" $line]} {
                set arrival [expr {[lindex $line 1] - $edge}]
            }
        }
        set path [lindex [find_timing_paths -to $data -path_delay $kind -corner $corner] 0]
        puts $file [format "%s %s clock latency %.3f ns, %s slack at D %.3f ns" [get_full_name $inst] $corner \
            $arrival [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack]]
    }
}
close $file
puts [read [set file [open $reports/eco1_registers.rpt]]][close $file]
