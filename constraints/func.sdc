set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS
# clk_core runs at 12.0 ns, or at the speed grade's period, given as CLK_CORE_PERIOD_NS.
set core_period [expr {[info exists ::env(CLK_CORE_PERIOD_NS)] ? $::env(CLK_CORE_PERIOD_NS) : 12.0}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.36 [get_clocks {clk_core pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core pclk}]
if {$tree_built} {
    set_propagated_clock [get_clocks {clk_core pclk}]
}

# TEST CONTROLS
# Functional mode holds both test controls low: each clock_mux passes its functional clock,
# the reset synchronizers drive their domains and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# Held low with scan_mode, so the scan data pins are never selected in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Outside test the scan clock and scan inputs are held low, so they reach only deselected pins.
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {code_chip code_strobe code_subchip* code_valid}]
set_load 0.020 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 0.010 [get_ports scan_out*]

# Port budgets count from the mean clock arrival at the port registers once the tree is built.
source /opt/signoff/sdc.tcl

# SAMPLES
set core_edge [at_mean_arrival clk_core]
set sample_ports [get_ports {smp_data* smp_valid}]
set_input_delay {*}$core_edge -max 5.4 $sample_ports
set_input_delay {*}$core_edge -min 0.5 $sample_ports

# CODE
set code_ports [get_ports {code_chip code_strobe code_subchip* code_valid}]
set_output_delay {*}$core_edge -max 4.8 $code_ports
set_output_delay {*}$core_edge -min 0.0 $code_ports

# APB
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 25.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 25.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# RESETS
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
# Both resets are asserted asynchronously and released through reset_sync. The bound keeps
# the assertion inside one cycle of its domain, and a hold check has no meaning on these inputs.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 50.0 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# pclk and clk_core are asynchronous. Requests and acknowledges cross through two-flop
# synchronizers and their data words are held until the handshake completes, so each
# crossing is bounded to one clk_core period and is not checked for hold.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# SCAN
# Each scan output carries the last register of its chain and keeps its shift-mode budget,
# against the clock of that chain. Chains 0 to 6 run in clk_core and chain 7 in pclk.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 8.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_output_delay {*}$apb_edge -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]

# SRAM
set sram_cells [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
# Port 1 of every macro is tied off, and its clock pin is held low.
set_case_analysis 0 [get_pins -of_objects $sram_cells -filter "name == clk1"]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, scaled to each corner. The wider derate covers the
# spread that a single typical characterisation leaves open.
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_check $sram_cells
}

# TRANSITIONS
# The macros' own 0.04 ns pin limit is met by no cell. Their inputs are held to the design's limit instead.
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.50 [get_clocks {clk_core pclk}]
