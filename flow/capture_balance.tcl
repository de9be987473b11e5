source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scripts handoff_clock.tcl]

# SCAN-MODE BALANCE OF THE TWO TREES
# In capture both clock muxes pass scan_clk, and every path between the clk_core and pclk trees is
# timed for hold. The pclk tree is much shorter than the scheduled clk_core tree, so scan_clk's
# branch into the pclk mux gets a buffer at its driver and a chain of delay cells beside the mux,
# sized in capture mode at ff, where the window between the two hold checks is narrowest. The
# functional clocks never pass this branch. The result at ss is read in a second session
# (CAPTURE_BALANCE_CORNER=ss, which changes nothing).
set corner [expr {[info exists ::env(CAPTURE_BALANCE_CORNER)] ? $::env(CAPTURE_BALANCE_CORNER) : "ff"}]
set reports $::env(DESIGN_DIR)/reports
set branch_master sky130_fd_sc_hd__clkbuf_16
# Delay cells from the longest; the chain takes the longest that still fits the remaining gap.
set balance_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1
}
set balance_tolerance 0.02   ;# ns of gap left between the hold slacks of the two crossings at ff
set balance_stages_max 16

set_thread_count $::env(THREADS)
read_liberty [dict get [dict create ss $::env(LIB_SLOW) ff $::env(LIB_FAST)] $corner]
foreach macro $macro_masters {
    read_liberty $::env(VIEWS_DIR)/${macro}_${corner}_flow.lib
}
read_db $::env(DESIGN_DIR)/4_cts.odb
set ::clock_tree_built 1
source $::env(SDC_CAPTURE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The state of the balance: each tree's mean scan-mode arrival without derates, and the worst
# hold slack of the paths from each tree into the other with the constraints' derates. The gap is
# half the difference of the two hold slacks, the amount by which the pclk tree should move later
# for both crossings to keep the same margin.
proc balance_state {} {
    estimate_parasitics -placement
    set state {}
    foreach {from to key} {capture_core capture_apb core_to_pclk capture_apb capture_core pclk_to_core} {
        set path [lindex [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 1] 0]
        if {$path eq ""} {
            error "no hold path from $from to $to"
        }
        dict set state $key [get_property $path slack]
    }
    unset_timing_derate
    foreach clock {capture_core capture_apb} {
        set total 0.0
        set sinks [clock_sinks $clock]
        dict for {pin entry} $sinks {
            lassign $entry edge early late
            set total [expr {$total + ($early + $late) / 2.0}]
        }
        dict set state $clock [expr {$total / [dict size $sinks]}]
    }
    source $::env(SDC_CAPTURE)
    dict set state gap [expr {([dict get $state core_to_pclk] - [dict get $state pclk_to_core]) / 2.0}]
    return $state
}

proc state_text {state} {
    format "clk_core tree %.3f ns, pclk tree %.3f ns; hold clk_core to pclk %+.3f ns, pclk to clk_core %+.3f ns, gap %+.3f ns" \
        [dict get $state capture_core] [dict get $state capture_apb] [dict get $state core_to_pclk] \
        [dict get $state pclk_to_core] [dict get $state gap]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

set start [balance_state]
set state $start
puts "Capture: $corner [state_text $state]"

set mux [$block findInst u_apb_clock_mux.u_mux]
if {$mux eq "NULL"} {
    error "no pclk clock mux u_apb_clock_mux.u_mux"
}
set scan_pin [$mux findITerm A1]
set added {}

if {$corner eq "ff"} {
    if {[$block findInst capture_balance_branch] ne "NULL"} {
        error "the scan branch is already balanced"
    }
    set scan_net [$scan_pin getNet]
    set driver_place {}
    foreach iterm [$scan_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            set driver_place [list [$box xMin] [$box yMin]]
        }
    }
    if {$driver_place eq {}} {
        foreach bterm [$scan_net getBTerms] {
            set box [lindex [$bterm getBPins] 0]
            set box [[lindex [$box getBoxes] 0] getBox]
            set driver_place [list [$box xMin] [$box yMin]]
        }
    }
    if {$driver_place eq {}} {
        error "the scan input of u_apb_clock_mux.u_mux has no driver"
    }
    set mux_box [$mux getBBox]
    set mux_place [list [$mux_box xMin] [$mux_box yMin]]

    proc add_stage {name master input_net location} {
        set block [ord::get_db_block]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$inst findITerm A] connect $input_net
        [output_pin $inst] connect $net
        return $net
    }
    # Each mux's branch gets a buffer of its own beside the driver, or beside the pin where the port
    # drives the net, so that the long wires to the muxes leave the shared net and later repair
    # finds nothing to buffer on either branch.
    # The clock tree stage holds both muxes untouchable; only their scan inputs are moved here.
    foreach {name branch_mux} {capture_balance_core u_core_clock_mux.u_mux capture_balance_branch u_apb_clock_mux.u_mux} {
        set inst [$block findInst $branch_mux]
        $inst setDoNotTouch 0
        set pin [$inst findITerm A1]
        $pin disconnect
        set net [add_stage $name $branch_master $scan_net $driver_place]
        $pin connect $net
        lappend added $name
    }
    $mux setDoNotTouch 0
    set tail_net [$scan_pin getNet]
    detailed_placement
    set state [balance_state]
    puts "Capture: branch buffers, [state_text $state]"

    # Each round adds the longest delay cell that does not carry the gap past the tolerance.
    set index 0
    while {[dict get $state gap] > $balance_tolerance && $index < $balance_stages_max} {
        set placed 0
        foreach master $balance_cells {
            set name capture_balance_delay$index
            $scan_pin disconnect
            set net [add_stage $name $master $tail_net $mux_place]
            $scan_pin connect $net
            detailed_placement
            set try [balance_state]
            if {[dict get $try gap] > -$balance_tolerance || $master eq [lindex $balance_cells end]} {
                if {[dict get $try gap] <= -$balance_tolerance} {
                    # Even the shortest cell passes the clk_core tree: leave it out.
                    $scan_pin disconnect
                    $scan_pin connect $tail_net
                    odb::dbInst_destroy [$block findInst $name]
                    odb::dbNet_destroy $net
                    detailed_placement
                    set state [balance_state]
                    set index $balance_stages_max
                    break
                }
                set tail_net $net
                set state $try
                lappend added $name
                puts "Capture: $name $master, [state_text $state]"
                set placed 1
                break
            }
            $scan_pin disconnect
            $scan_pin connect $tail_net
            odb::dbInst_destroy [$block findInst $name]
            odb::dbNet_destroy $net
        }
        if {!$placed} {
            break
        }
        incr index
    }
    if {abs([dict get $state gap]) > 0.1} {
        error [format "the crossings stay %.3f ns off centre at ff after %d delay cells" [dict get $state gap] [llength $added]]
    }
    foreach name [concat $added u_core_clock_mux.u_mux u_apb_clock_mux.u_mux] {
        [$block findInst $name] setDoNotTouch 1
    }
    check_placement -verbose
}

set file [open $reports/4_cts_capture_$corner.rpt w]
puts $file "# Written by flow/capture_balance.tcl: capture mode at $corner, placement parasitics. Tree arrivals"
puts $file "# are scan-mode means at the registers without derates; hold slacks carry the derates."
puts $file "[expr {$corner eq "ff" ? "before the balance" : "balanced at ff"}]: [state_text $start]"
if {$corner eq "ff"} {
    puts $file "balanced: [state_text $state]"
    puts $file "cells added [llength $added]"
    foreach name $added {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        puts $file [format "  %s %s %.2f %.2f" $name [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
close $file
puts [read [set file [open $reports/4_cts_capture_$corner.rpt]]][close $file]

if {$corner eq "ff"} {
    write_db $::env(DESIGN_DIR)/4_cts.odb
    write_verilog $::env(DESIGN_DIR)/4_cts.v
}
