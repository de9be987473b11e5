# LIBRARIES
set design ranging_channel
set bin_master sky130_sram_1kbyte_1rw1r_32x256_8
set profile_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_masters [list $bin_master $profile_master]

set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

# FLOORPLAN
set core_margin_x 11.04            ;# 24 sites
set core_margin_y 10.88            ;# 4 rows
set site unithd

# Cell area for the outline, fixed at RTL freeze from the synthesized netlist of 48 lanes, so
# that later netlists keep the die of 2541.5 x 1819.7 um.
set fixed_cell_area 287512

set keepout_size 300.0             ;# southwest corner of the die
set keepout_to_bin 20.0            ;# west edge of bin 3 carries port-1 pins
set macro_channel 60.0
set apb_channel 120.0              ;# north row to profile stack, crossed by the APB configuration bus
set profile_channel 150.0          ;# least distance between the stacked profile macros
set profile_channel_density 0.60   ;# most cell density between the profile macros
set macro_halo 2.0

# SRAM top edges sit this far above a multiple of the pitch; other offsets overflowed in global routing.
set sram_top_pitch 6.9
set sram_top_offset 0.8

# Each level's outline, macro arrangement and pin regions, in a file of its own (MACRO_ARRANGEMENT).
set arrangement_file [expr {[info exists ::env(MACRO_ARRANGEMENT)] && $::env(MACRO_ARRANGEMENT) ne ""
    ? $::env(MACRO_ARRANGEMENT) : [file join [file dirname [info script]] arrangement_release.tcl]}]
source $arrangement_file

set pin_hor_layer met3
set pin_ver_layer met2

set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_high {sky130_fd_sc_hd__conb_1 HI}
set tie_low {sky130_fd_sc_hd__conb_1 LO}
set tie_separation 3.0

# POWER GRID
set rail_width 0.48
set strap_width 1.6
set met4_pitch 54.28
set met5_pitch 40.8

# SCAN
set scan_chains_core 7
set scan_chains_apb 1
set scan_sync_patterns {*sync* *_reset.stage*}   ;# two-flop synchronizers of data and resets

# Skew groups in order of clock arrival, latest first, as {name offset_ns {instance patterns}}.
# Flops outside every group are at offset 0. Chains run from later to earlier groups only.
set skew_schedule_file [expr {[info exists ::env(SKEW_SCHEDULE)] && $::env(SKEW_SCHEDULE) ne ""
    ? $::env(SKEW_SCHEDULE) : [file join [file dirname [info script]] skew_schedule.tcl]}]
set scan_skew_groups {}

# PLACEMENT
# Some masters abutted in a row break the npc.2 spacing rule. The build reads every pair from the
# kit's cell layouts and picks the masters that keep a free site on each side (npc_padded_cells).
source [file join $::env(VIEWS_DIR) npc_padding.tcl]
set place_density 0.50
# Stepping B0 places the band at a lower density, to leave room for decap beside the logic.
if {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne ""} {
    set place_density $::env(PLACE_DENSITY)
}
# Stepping B0's base additions: spare clusters (flow/spares.tcl) and decap (flow/decap.tcl).
set spares [expr {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"}]
set decap [expr {[info exists ::env(DECAP)] && $::env(DECAP) eq "1"}]
set signal_layers met1-met4
set clock_layers met3-met4

# SKEW SCHEDULE
# The schedule file may hold only base and group lines, so it is read in an interpreter that knows
# no other command, and every figure is checked.
proc schedule_entry {kind args} {
    set name {}
    if {$kind eq "group"} {
        set args [lassign $args name]
        if {![regexp {^[A-Z][A-Z0-9_]*$} $name]} {
            error "skew schedule: bad group name '$name'"
        }
    }
    if {[llength $args] % 2} {
        error "skew schedule: $kind $name has an option without a value"
    }
    set allowed [expr {$kind eq "group" ? {-ss -ff -cells -reason} : {-ss -ff -reason}}]
    set entry {}
    foreach {option value} $args {
        if {$option ni $allowed} {
            error "skew schedule: $kind $name has an unknown option '$option'"
        }
        if {$option in {-ss -ff} && (![string is double -strict $value] || $value <= 0)} {
            error "skew schedule: $kind $name $option '$value' is not a latency"
        }
        dict set entry [string range $option 1 end] [string trim $value]
    }
    foreach option $allowed {
        if {![dict exists $entry [string range $option 1 end]]} {
            error "skew schedule: $kind $name has no $option"
        }
    }
    if {$kind eq "group" && [llength [dict get $entry cells]] == 0} {
        error "skew schedule: group $name names no cells"
    }
    if {[dict exists $::skew_schedule_read $kind $name]} {
        error "skew schedule: $kind $name is given twice"
    }
    dict set ::skew_schedule_read $kind $name $entry
}

proc read_skew_schedule {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set ::skew_schedule_read {}
    set reader [interp create -safe]
    foreach command [$reader eval {info commands}] {
        $reader hide $command
    }
    $reader alias base schedule_entry base
    $reader alias group schedule_entry group
    set failed [catch {$reader invokehidden eval $text} message]
    interp delete $reader
    if {$failed} {
        error "$path: $message"
    }
    if {![dict exists $::skew_schedule_read base {}] || ![dict exists $::skew_schedule_read group]} {
        error "$path: a base line and at least one group are needed"
    }
    return [dict create base [dict get $::skew_schedule_read base {}] groups [dict get $::skew_schedule_read group]]
}

proc schedule_group_of {schedule name} {
    dict for {group entry} [dict get $schedule groups] {
        foreach pattern [dict get $entry cells] {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return {}
}

set skew_schedule [read_skew_schedule $skew_schedule_file]
set scan_skew_groups {}
dict for {group entry} [dict get $skew_schedule groups] {
    lappend scan_skew_groups [list $group \
        [expr {round(100 * ([dict get $entry ss] - [dict get $skew_schedule base ss])) / 100.0}] \
        [dict get $entry cells]]
}
set scan_skew_groups [lsort -real -decreasing -index 1 $scan_skew_groups]

# CLOCK TREE
# Inverters beside the clock buffers take about half a nanosecond off the slow-corner tree, which
# the skew schedule needs under its insertion limit.
set clock_tree_cells {
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set clock_mux_cell sky130_fd_sc_hd__mux2_8   ;# drives the wire from the clk_core pin to the tree
# ns at the slow corner, under 0.15 at the typical one; a grade whose trim resizes many leaves may
# ask for a sharper edge (CLOCK_SLEW_TARGET)
set clock_slew_target [expr {[info exists ::env(CLOCK_SLEW_TARGET)] && $::env(CLOCK_SLEW_TARGET) ne "" ? $::env(CLOCK_SLEW_TARGET) : 0.25}]
# The skew trim sizes tap drivers and delay cells for latency, and passes over a choice whose edge
# is blunter than this at the slow corner. The typical corner's edge is about 0.61 of it, so a
# level whose taps the trim shrinks asks for a sharper bound than the tree's (CLOCK_TRIM_SLEW).
set clock_trim_slew [expr {[info exists ::env(CLOCK_TRIM_SLEW)] && $::env(CLOCK_TRIM_SLEW) ne "" ? $::env(CLOCK_TRIM_SLEW) : $clock_slew_target}]
set clock_trim_keeps_edge [expr {[info exists ::env(CLOCK_TRIM_SLEW)] && $::env(CLOCK_TRIM_SLEW) ne ""}]
set macro_clock_slew 0.12          ;# ns at the slow corner on the macro clock pins
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_reach 1500.0             ;# um of early trunk for each driver
set tap_cell sky130_fd_sc_hd__clkbuf_16
# Groups that hang on the early branch. A speed grade whose schedule puts a group at the base may
# leave it on the base tree (EARLY_GROUPS).
set early_groups [expr {[info exists ::env(EARLY_GROUPS)] && $::env(EARLY_GROUPS) ne "" ? $::env(EARLY_GROUPS) : {MACRO WRITE NCO}}]
set tap_fanout {MACRO 12 WRITE 6 NCO 12}   ;# pins for each driver of the early branch
set delay_threshold 0.06           ;# ns early before a delay cell is added
set delay_cells {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
}

# ROUTED TRIM
set trim_rounds 3                  ;# extractions of the routed tree, each followed by a trim
set trim_tolerance 0.03            ;# ns off at the worst pin before a cluster is trimmed
set trim_topology_rounds 2         ;# rounds that may add or take out a delay cell, the last resizes only
set driver_sizes {
    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
}
set trim_delay_cells [concat $delay_cells sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8]
set base_early_margin 0.15         ;# ns ahead of the base at which a leaf of the base tree is trimmed
set base_leaf_fanout 40            ;# most registers on a trimmed leaf of the base tree

# TIMING REPAIR
set setup_margin 0.05
set hold_margin 0.10               ;# extraction moves hold by a few tens of picoseconds at the fast corner
set hold_buffer_percent 8

# The functional constraints hold scan_en at 0, and repair leaves a net under case analysis
# alone, so the case is lifted while the design is repaired to give scan_en its buffer tree.
proc repair_design_with_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

# ROUTING
# Reserved share of each layer in global routing, most on the crowded lower layers.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.15 met4 0.10}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30              ;# percent below the antenna ratio limits

# FINISH
# Filler cells only, since decap cells put in after routing can break spacing to the wires.
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set finish_input [expr {[info exists ::env(FINISH_DB)] && $::env(FINISH_DB) ne "" ? "$::env(FINISH_DB).odb" : "5_eco.odb"}]
set kit_dir [file normalize [file join [file dirname $::env(LIB_SLOW)] .. .. ..]]
set cell_gds [file join $kit_dir libs.ref sky130_fd_sc_hd gds sky130_fd_sc_hd.gds]
set sram_gds_dir [file join $kit_dir libs.ref sky130_sram_macros gds]
set rc_rules [dict create \
    max [file join $kit_dir libs.tech openlane rules.openrcx.sky130A.max.calibre] \
    nom [file join $kit_dir libs.tech openlane rules.openrcx.sky130A.nom.calibre] \
    min [file join $kit_dir libs.tech openlane rules.openrcx.sky130A.min.calibre]]

# STAGE DATABASES
proc read_libraries {} {
    set_thread_count $::env(THREADS)
    define_corners ss ff
    read_liberty -corner ss $::env(LIB_SLOW)
    read_liberty -corner ff $::env(LIB_FAST)
    foreach macro $::macro_masters {
        read_liberty -corner ss $::env(VIEWS_DIR)/${macro}_ss_flow.lib
        read_liberty -corner ff $::env(VIEWS_DIR)/${macro}_ff_flow.lib
    }
}

proc load_stage {database} {
    global signal_layers clock_layers dont_use_cells
    read_libraries
    read_db $::env(DESIGN_DIR)/$database
    source $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# SRAM read data is caught in latches that borrow up to the slack, so the worst setup slack at a
# register is reported beside the overall figure.
proc register_setup_slack {corner} {
    foreach path [find_timing_paths -path_delay max -corner $corner -sort_by_slack \
            -group_path_count 3000 -endpoint_path_count 1] {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        if {$cell eq "" || ![string match *__dl* [get_property $cell ref_name]]} {
            return [get_property $path slack]
        }
    }
    return {}
}

# The ECO of release 1.1 reports its final layout with the parasitics of both corners read: the
# summary in REPORTS/6_final.rpt, which is also printed, the worst setup paths at ss, the worst hold paths at
# ff, and the limit violators.
proc write_final_timing {reports} {
    set file [open $reports/6_final.rpt w]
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
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.rpt
    close $file
    puts [read [set file [open $reports/6_final.rpt]]][close $file]
}

proc write_stage {name} {
    write_db $::env(DESIGN_DIR)/$name.odb
    write_verilog $::env(DESIGN_DIR)/$name.v
}
