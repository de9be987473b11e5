set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS
# In capture the tester drops scan_en for one scan_clk pulse while scan_mode stays high. Both
# clock muxes then pass scan_clk, so the two trees share one source and every path between them
# is timed as a synchronous path, for setup and for hold.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.36 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {$tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

# DOMAINS
# Each clock_mux output carries scan_clk under a name of its own, so that the port budgets count
# from the tree that clocks their registers. The generated clocks have the source's waveform and
# latency, and no exception lies between them: both trees are timed as one clock.
create_generated_clock -name capture_core -source [get_ports scan_clk] -combinational \
    [get_pins u_core_clock_mux.u_mux/X]
create_generated_clock -name capture_apb -source [get_ports scan_clk] -combinational \
    [get_pins u_apb_clock_mux.u_mux/X]
if {$tree_built} {
    set_propagated_clock [get_clocks {capture_core capture_apb}]
}
set_clock_uncertainty -setup 0.36 [get_clocks {capture_core capture_apb}]
set_clock_uncertainty -hold 0.05 [get_clocks {capture_core capture_apb}]

# TEST CONTROLS
# Capture holds scan_mode high, so each clock_mux passes scan_clk and the reset synchronizers
# stay inactive.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive through capture, as in shift. scan_mode also keeps the
# synchronized resets inactive, so no register sees these ports in either mode.
set_case_analysis 1 [get_ports {rst_core_n presetn}]
# The functional clocks are stopped during test, and each clock_mux has deselected them.
set_case_analysis 0 [get_ports {clk_core pclk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports scan_out*]
set_load 0.010 [get_ports {code_chip code_strobe code_subchip* code_valid}]
set_load 0.020 [get_ports {apb_prdata* apb_pready apb_pslverr}]

source /opt/signoff/sdc.tcl

# SCAN
# The scan ports keep their shift budgets, a fifth of the scan period on each side, each against
# the tree of its chain: chains 0 to 6 in clk_core and chain 7 in pclk.
set core_edge [at_mean_arrival capture_core]
set apb_edge [at_mean_arrival capture_apb]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 8.0 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 8.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]
# scan_en falls before the capture edge and rises again before the next shift edge, each time
# within the scan ports' budget after a scan_clk edge. It reaches every scan flip-flop and clock
# gate of both trees, and is timed from the core tree, which holds most of them.
set_input_delay {*}$core_edge -max 8.0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]

# FUNCTIONAL PORTS
# The tester drives the functional inputs and strobes the functional outputs with the scan
# ports' budget, a fifth of the scan period on each side, each against the tree of its registers.
set sample_inputs [get_ports {smp_data* smp_valid}]
set code_outputs [get_ports {code_chip code_strobe code_subchip* code_valid}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$core_edge -max 8.0 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs
set_output_delay {*}$core_edge -max 8.0 $code_outputs
set_output_delay {*}$core_edge -min 0.0 $code_outputs
set_input_delay {*}$apb_edge -max 8.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 8.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# SRAM
set sram_cells [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
# Port 1 of every macro is tied off, and its clock pin is held low.
set_case_analysis 0 [get_pins -of_objects $sram_cells -filter "name == clk1"]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Typical-only macro view, as in the other modes.
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_check $sram_cells
}

# TRANSITIONS
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.50 [get_clocks {scan_clk capture_core capture_apb}]
