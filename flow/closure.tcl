set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]

# CLOSURE ON THE ROUTED LAYOUT
# The last misses are repaired on the routed database with sign-off's extraction, one corner a
# session (CLOSURE_STEP), each step starting from the last one's database:
#   slew        ss, functional constraints: repair of slew, capacitance and fanout, since routed
#               port nets can come out slower than their placement estimate;
#   capture_ff  ff, capture constraints: hold buffers on the crossing paths that still miss after
#               the clock tree stage balanced the trees on placement estimates;
#   capture_tt  tt, and capture_ss at ss, the same;
#   slew_signoff  ss, functional constraints, where a level asks for it: the drivers of nets that
#               the open timer reads over the slew margin, as sign-off reads them, are sized up.
# The capture clocks are generated clocks, whose latencies mix corners in a session with several.
set step $::env(CLOSURE_STEP)
set steps [dict create \
    slew [list ss $::env(SDC_FUNC) 5_eco.odb] \
    capture_ff [list ff $::env(SDC_CAPTURE) 5_closure.odb] \
    capture_tt [list tt $::env(SDC_CAPTURE) 5_closure.odb] \
    capture_ss [list ss $::env(SDC_CAPTURE) 5_closure.odb] \
    slew_signoff [list ss $::env(SDC_FUNC) 5_closure.odb]]
if {![dict exists $steps $step]} {
    error "CLOSURE_STEP must be slew, capture_ff, capture_tt, capture_ss or slew_signoff, not '$step'"
}
lassign [dict get $steps $step] corner sdc input
set libraries [dict create ff $::env(LIB_FAST) tt $::env(LIB_TYPICAL) ss $::env(LIB_SLOW)]
set reports $::env(DESIGN_DIR)/reports
set capture_hold_margin 0.03
set closure_slew_limit 0.65     ;# ns, 0.1 under the constraints' limit of 0.75

set_thread_count $::env(THREADS)
read_liberty [dict get $libraries $corner]
foreach macro $macro_masters {
    read_liberty $::env(VIEWS_DIR)/${macro}_${corner}_flow.lib
}
read_db $::env(DESIGN_DIR)/$input
source $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
set block [ord::get_db_block]

proc crossing_slacks {} {
    set slacks {}
    foreach {from to} {capture_core capture_apb capture_apb capture_core} {
        set path [lindex [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 1] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    }
    return $slacks
}

read_parasitics 5_closure_$step [list $corner]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set file [open $reports/5_closure_$step.rpt w]
puts $file "# Written by flow/closure.tcl: step $step at $corner on sign-off's extraction."
if {$step eq "slew"} {
    # Violations as the extracted parasitics give them. Repair sizes by its own wire estimate, which
    # read the long routed nets of the trial 0.1 ns faster than extraction, so it works to a limit
    # 0.1 ns under the constraints' and the result is read on a fresh extraction.
    proc limit_violations {name} {
        global reports
        set path $reports/5_closure_${name}_limits.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
        set text [read [set in [open $path]]][close $in]
        return [regexp -all {VIOLATED} $text]
    }
    puts $file "before: [limit_violations slew_before] pins over a slew, capacitance or fanout limit"
    set_max_transition $closure_slew_limit [current_design]
    repair_design_with_scan_enable
    source $sdc
} elseif {$step eq "slew_signoff"} {
    # This session's timer read a 740 um scan input net of B0 under 0.65 ns where sign-off read
    # 0.86 ns, so the nets come from the open timer on the same extraction, and their drivers take
    # the strongest size of their kind.
    proc signoff_slew_drivers {name} {
        global flow_dir closure_slew_limit
        set drivers $::env(DESIGN_DIR)/reports/5_closure_${name}_drivers.txt
        exec env FINAL_CORNER=ss FINAL_DEF=$::env(DESIGN_DIR)/5_closure_$name.def \
            FINAL_SPEF=$::env(DESIGN_DIR)/5_closure_${name}_ss.spef FINAL_REPORTS=$::env(DESIGN_DIR)/reports \
            FINAL_SLEW_DRIVERS=$drivers FINAL_SLEW_LIMIT=$closure_slew_limit \
            openroad -no_splash -exit -threads $::env(THREADS) [file join $flow_dir .. scripts final_timing.tcl] \
            > $::env(DESIGN_DIR)/logs/5_closure_${name}_drivers.log 2>@1
        return [lsearch -all -inline -not [split [read [set in [open $drivers]]][close $in] "\n"] {}]
    }
    set drivers [signoff_slew_drivers $step]
    puts $file "before: [llength $drivers] drivers of nets over $closure_slew_limit ns: $drivers"
    foreach name $drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [string match *_16 $master]} {
            puts $file "  $name ($master) is held or at its strongest size and keeps it"
        } elseif {[regexp {^(sky130_fd_sc_hd__(clkbuf|buf|inv|clkinv))_[0-9]+$} $master -> family]} {
            replace_cell $name ${family}_16
        } else {
            puts $file "  $name ($master) is not a buffer or inverter and keeps its size"
        }
    }
} else {
    puts $file [format "before: worst hold slack %.3f ns; clk_core to pclk %s ns, pclk to clk_core %s ns" \
        [worst_slack -min] {*}[crossing_slacks]]
    # With one corner loaded, hold repair sizes drivers down wherever this corner's setup allows,
    # which on the trial broke the slew limit at ss (a clkbuf_8 on a 0.5 mm net became a buf_2),
    # even with -skip_size_down. The cells in place are held untouchable, so that it only adds
    # buffers.
    set held {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    repair_timing -hold -hold_margin $capture_hold_margin -max_buffer_percent $hold_buffer_percent
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    eco_route $changed
    read_parasitics 5_closure_${step}_after [list $corner]
}
check_antennas -report_file $reports/5_closure_${step}_antennas.rpt
if {$step eq "slew"} {
    puts $file "after: [limit_violations slew_after] pins over a slew, capacitance or fanout limit"
} elseif {$step eq "slew_signoff"} {
    if {![llength $changed]} {
        read_parasitics 5_closure_${step}_after [list $corner]
    }
    set drivers [signoff_slew_drivers ${step}_after]
    puts $file "after: [llength $drivers] drivers of nets over $closure_slew_limit ns: $drivers"
} else {
    puts $file [format "after: worst hold slack %.3f ns; clk_core to pclk %s ns, pclk to clk_core %s ns" \
        [worst_slack -min] {*}[crossing_slacks]]
}
puts $file "cells added or resized [llength $changed]"
foreach name $changed {
    puts $file "  $name [[[$block findInst $name] getMaster] getName]"
}
close $file
puts [read [set file [open $reports/5_closure_$step.rpt]]][close $file]

write_db $::env(DESIGN_DIR)/5_closure.odb
write_verilog $::env(DESIGN_DIR)/5_closure.v
