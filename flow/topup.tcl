set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]
source [file join [file dirname [info script]] decap.tcl]

# DECAP TOP-UP ON THE CLOSED LAYOUT
# Where a level asks for it, decap takes free sites of the closed, routed layout in each window of
# the decap check that holds less than decap_target times decap_margin its switched charge, until
# the window reaches that or has no room left. The decap stage ahead of routing judges switching by
# cell area and class. The open timer's power by instance, on the layout's extracted wires, reads
# the clock drivers by their loads, where the class figures read the drivers of drive 16 beside
# the profile stack up to three times low. On run 19's layout, with default activities, it read
# the clock cells within 4% of sign-off's power on the workload in total, and the registers and
# other logic 2.5 and 1.5 times high.
# Clock cells keep no clearance here: the trim that needed it is done. Spare clusters keep
# decap_spare_margin, padded masters their free site and macros their halo. The new decap adds no
# wire: its supply pins lie on the rails. It stays out of runs shorter than the smallest decap,
# which the filler takes.
set topup_window 200.0           ;# um, the decap check's window, laid over the rows as the check lays it
set topup_voltage 1.8            ;# V at the typical corner, as the check takes it

set reports $::env(DESIGN_DIR)/reports
set_thread_count $::env(THREADS)
read_liberty $::env(LIB_TYPICAL)
foreach macro $macro_masters {
    read_liberty $::env(VIEWS_DIR)/${macro}_tt_flow.lib
}
read_db $::env(DESIGN_DIR)/$::env(TOPUP_INPUT_DB).odb
source $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_parasitics 5_topup [list tt]

# ROWS, MASTERS AND WINDOWS
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 0}]]
set y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
set x1 [tcl::mathfunc::max {*}[lmap row $rows {expr {[lindex [$row getOrigin] 0] + [$row getSiteCount] * $site_width}}]]
set y1 [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex [$row getOrigin] 1}]] + $row_height}]
set across [expr {max(1, round(($x1 - $x0) / double($dbu) / $topup_window))}]
set up [expr {max(1, round(($y1 - $y0) / double($dbu) / $topup_window))}]
set step_x [expr {($x1 - $x0) / double($across)}]
set step_y [expr {($y1 - $y0) / double($up)}]
proc window_of {x y} {
    global x0 y0 step_x step_y across up
    return [list [expr {min($across - 1, max(0, int(($x - $x0) / $step_x)))}] \
                 [expr {min($up - 1, max(0, int(($y - $y0) / $step_y)))}]]
}
set sizes [decap_sizes $block]
set smallest [lindex [lsort -integer [dict values $sizes]] 0]
set site_capacitance [expr {$site_width * $row_height / double($dbu * $dbu) * $decap_gate_density * 1e-15}]

# SWITCHED CHARGE AND DECAP BY WINDOW
# Switched capacitance per cycle is the instance's internal and switching power over V squared f,
# by the window that holds its centre, and by bin of decap_bin for the order of filling.
set frequency [expr {1e9 / $::env(CLK_CORE_PERIOD_NS)}]
set scale [expr {$topup_voltage * $topup_voltage * $frequency}]
set bin [expr {round($decap_bin * $dbu)}]
set switched {}
set bin_switched {}
set decap_before {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|tapvpwrvgnd)_} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [window_of $centre_x $centre_y]
    if {[string match *__decap_* [$master getName]]} {
        dict set decap_before $key [expr {([dict exists $decap_before $key] ? [dict get $decap_before $key] : 0.0)
            + [dict get $sizes [$master getName]] * $site_capacitance}]
        continue
    }
    lassign [sta::instance_power $cell [sta::cmd_corner]] internal switching
    set charge [expr {($internal + $switching) / $scale}]
    dict set switched $key [expr {([dict exists $switched $key] ? [dict get $switched $key] : 0.0) + $charge}]
    set bin_key [list [expr {$centre_x / $bin}] [expr {$centre_y / $bin}]]
    dict set bin_switched $bin_key [expr {([dict exists $bin_switched $bin_key] ? [dict get $bin_switched $bin_key] : 0.0) + $charge}]
}
if {![dict size $switched]} {
    error "the open timer gave no power for the layout's cells"
}

# FREE PIECES
# Free runs are cut at the window edges and into pieces of at most decap_stretch, each piece in the
# window that holds it. A window's pieces are taken from the busiest bin down.
set stretch_sites [expr {int($decap_stretch * $dbu / $site_width)}]
set pieces {}
foreach run [decap_free_runs $block [decap_occupied $block 0]] {
    lassign $run row start_site end_site
    lassign [$row getOrigin] row_x row_y
    set cuts [list $start_site $end_site]
    for {set column 1} {$column < $across} {incr column} {
        set edge [expr {int(round(($x0 + $column * $step_x - $row_x) / double($site_width)))}]
        if {$edge > $start_site && $edge < $end_site} {
            lappend cuts $edge
        }
    }
    set cuts [lsort -integer -unique $cuts]
    foreach first [lrange $cuts 0 end-1] last [lrange $cuts 1 end] {
        set count [expr {int(ceil(($last - $first) / double($stretch_sites)))}]
        for {set piece 0} {$piece < $count} {incr piece} {
            set from [expr {$first + $piece * ($last - $first) / $count}]
            set to [expr {$first + ($piece + 1) * ($last - $first) / $count}]
            if {$to - $from < $smallest} {
                continue
            }
            set centre_x [expr {$row_x + ($from + $to) * $site_width / 2}]
            set centre_y [expr {$row_y + $row_height / 2}]
            set bin_key [list [expr {$centre_x / $bin}] [expr {$centre_y / $bin}]]
            set busy [expr {[dict exists $bin_switched $bin_key] ? [dict get $bin_switched $bin_key] : 0.0}]
            dict lappend pieces [window_of $centre_x $centre_y] [list $busy $row $from $to]
        }
    }
}

# PLACEMENT
# Each piece takes the largest decap that fits, from its west end, until the window's need is met.
# Decap stays PLACED and dont_touch, as the decap stage leaves it.
set goal [expr {$decap_target * $decap_margin}]
set report {}
set number 0
set placed_total 0
set area_total 0.0
dict for {key charge} $switched {
    set before [expr {[dict exists $decap_before $key] ? [dict get $decap_before $key] : 0.0}]
    set need [expr {$goal * $charge - $before}]
    if {$need <= 0} {
        continue
    }
    set added 0.0
    set cells 0
    set ordered [lsort -real -decreasing -index 0 [expr {[dict exists $pieces $key] ? [dict get $pieces $key] : {}}]]
    foreach piece $ordered {
        lassign $piece busy row from to
        set position $from
        while {$added < $need && $to - $position >= $smallest} {
            set name [decap_fitting $sizes [expr {$to - $position}]]
            set number [decap_create $block $name $row $position decap_topup $number]
            incr position [dict get $sizes $name]
            set added [expr {$added + [dict get $sizes $name] * $site_capacitance}]
            incr cells
            set area_total [expr {$area_total + [dict get $sizes $name] * $site_width * $row_height / double($dbu * $dbu)}]
        }
        if {$added >= $need} {
            break
        }
    }
    incr placed_total $cells
    lappend report [list $key $charge $before $added $cells]
}
global_connect

# REPORT
set file [open $reports/5_topup.rpt w]
puts $file [format "Decap top-up: windows of %.0f x %.0f um, goal %.1f times the open timer's switched charge" \
    [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $goal]
puts $file [format "%-8s %11s %11s %11s %11s %6s %7s" window "switched pF" "before pF" "added pF" "after pF" cells ratio]
foreach entry [lsort -index 0 -command {apply {{a b} {
        lassign $a ac ar
        lassign $b bc br
        expr {$ar != $br ? $ar - $br : $ac - $bc}}}} $report] {
    lassign $entry key charge before added cells
    lassign $key column line
    puts $file [format "%-8s %11.3f %11.3f %11.3f %11.3f %6d %7.1f%s" c${column}r$line [expr {$charge * 1e12}] \
        [expr {$before * 1e12}] [expr {$added * 1e12}] [expr {($before + $added) * 1e12}] $cells \
        [expr {($before + $added) / $charge}] [expr {$before + $added < $goal * $charge ? "  room ran out" : ""}]]
}
puts $file [format "windows topped up %d of %d" [llength $report] [dict size $switched]]
puts $file [format "decap cells added %d, %.0f um2" $placed_total $area_total]
close $file
puts [read [set file [open $reports/5_topup.rpt]]][close $file]

check_placement -verbose
write_stage 5_topup
