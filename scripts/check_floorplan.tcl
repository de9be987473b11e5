source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]
source [file join [file dirname [info script]] .. flow spares.tcl]

if {[[ord::get_db] getChip] eq "NULL"} {
    error "no database: open the placed database at startup (-db)"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set failures 0
proc result {name pass value} {
    puts [format "%-4s %-24s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $value]
    if {!$pass} {
        incr ::failures
    }
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set keepout [expr {round($keepout_size * $dbu)}]

# UTILIZATION
# The logic and its buffers only: spares and decap are counted apart.
set cell_area 0.0
set macro_area 0.0
set added {spares {0 0.0} decap {0 0.0}}
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[is_spare $inst] || [is_decap $inst]} {
        set kind [expr {[is_spare $inst] ? "spares" : "decap"}]
        lassign [dict get $added $kind] count kind_area
        dict set added $kind [list [incr count] [expr {$kind_area + $area}]]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]] - \
    [um [expr {$keepout - [$core xMin]}]] * [um [expr {$keepout - [$core yMin]}]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set release_basis [expr {($fixed_cell_area + $macro_area) / $core_area}]
lassign $utilization_bounds utilization_min utilization_max
result utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
    [format "%.3f on placed cells (bounds %.2f to %.2f), %.3f on the release's basis (outline %.2f), %s" \
        $utilization $utilization_min $utilization_max $release_basis $core_utilization [file tail $arrangement_file]]
result placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] instances unplaced [lrange $unplaced 0 4]"
dict for {kind entry} $added {
    puts [format "     %-24s %d cells, %.0f um2, apart from the logic's %.0f um2" $kind {*}$entry $cell_area]
}

set width [um [$die dx]]
set height [um [$die dy]]
lassign $aspect_bounds aspect_min aspect_max
set aspect [expr {$width / $height}]
result aspect [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
    [format "%.1f x %.1f um, %.3f (bounds %.2f to %.2f)" $width $height $aspect $aspect_min $aspect_max]
if {$die_area_max ne ""} {
    result die_area [expr {$width * $height <= $die_area_max}] [format "%.0f um2 (at most %.0f)" [expr {$width * $height}] $die_area_max]
}

# KEEP-OUT
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] 0 0 $keepout $keepout]} {
        lappend intruders [$inst getName]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps $shape 0 0 $keepout $keepout]} {
                lappend intruders "[$net getName] [[$shape getTechLayer] getName] strap"
            }
        }
    }
    # A routed net counts when one of its wire or via shapes reaches the keep-out. The box of the
    # whole net is too coarse on a routed layout, where a net that runs round the keep-out's corner
    # spans it without a shape inside.
    set wire [$net getWire]
    if {$wire ne "NULL" && [overlaps [$wire getBBox] 0 0 $keepout $keepout]} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape xMin] < $keepout && [$shape yMin] < $keepout && [$shape xMax] > 0 && [$shape yMax] > 0} {
                lappend intruders "[$net getName] wire"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[overlaps $shape 0 0 $keepout $keepout]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
result keepout_free [expr {[llength $intruders] == 0}] "[llength $intruders] objects [lrange $intruders 0 4]"

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout && [$box yMax] >= $keepout} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set routing_layers [lmap layer [[$block getTech] getLayers] {
    expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set open_layers [lmap layer $routing_layers {expr {$layer in $blocked ? [continue] : $layer}}]
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout && [$box yMax] >= $keepout} {
        set placement_blocked 1
    }
}
result keepout_blockages [expr {$placement_blocked && [llength $open_layers] == 0}] \
    "placement [expr {$placement_blocked ? "blocked" : "open"}], layers without obstruction: $open_layers"

# PIN SIDES
proc expected_side {name} {
    switch -glob -- $name {
        clk_core - rst_core_n - smp_* { return west }
        code_* { return east }
        pclk - presetn - apb_* { return north }
        scan_* { return south }
        VDD - VSS { return west_east }
    }
    return unknown
}

set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set expected [expected_side [regsub {\[.*} $name {}]]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set side inside
            if {[$shape xMin] <= [$die xMin]} {
                set side west
            } elseif {[$shape xMax] >= [$die xMax]} {
                set side east
            } elseif {[$shape yMax] >= [$die yMax]} {
                set side north
            } elseif {[$shape yMin] <= [$die yMin]} {
                set side south
            }
            set good [expr {$side eq $expected || ($expected eq "west_east" && $side in {west east})}]
            if {$name in {clk_core rst_core_n} || [string match smp_* $name]} {
                set good [expr {$good && [$shape yMin] >= $keepout}]
            }
            if {!$good} {
                lappend misplaced "$name $side"
            }
        }
    }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their side [lrange $misplaced 0 5]"

# BUS ORDER
# Where the arrangement asks for it, each bus lies along its edge in bit order, bit 0 first (west
# to east, south to north), with no other pin between its bits.
if {$pins_in_bus_order} {
    set edge_pins {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            set vertical [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]
            set side [expr {$vertical ? ([$box xMin] <= [$die xMin] ? "west" : "east") : ([$box yMax] >= [$die yMax] ? "north" : "south")}]
            set position [expr {$vertical ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
            dict lappend edge_pins $side [list $position [$bterm getName]]
        }
    }
    set order_faults {}
    set buses 0
    dict for {side pins} $edge_pins {
        set names [lmap entry [lsort -integer -index 0 $pins] {lindex $entry 1}]
        set runs {}
        foreach name $names {
            if {[regexp {^(.*)\[([0-9]+)\]$} $name - base bit]} {
                dict lappend runs $base $bit
            }
        }
        dict for {base bits} $runs {
            incr buses
            set first [lsearch -exact $names "$base\[[lindex $bits 0]\]"]
            set contiguous [expr {[lrange $names $first [expr {$first + [llength $bits] - 1}]] eq [lmap bit $bits {set x "$base\[$bit\]"}]}]
            if {$bits ne [lsort -integer $bits] || [lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1 || !$contiguous} {
                lappend order_faults "$side $base: [lrange $bits 0 5]"
            }
        }
    }
    result bus_order [expr {[llength $order_faults] == 0 && $buses > 0}] \
        "$buses buses in bit order along their edges [lrange $order_faults 0 4]"
}

set supply_layers {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        lappend supply_layers "$net none"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lappend supply_layers [[$shape getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result supply_pins [expr {$supply_layers eq "met5"}] "layers $supply_layers"

# MACROS
proc macro_boxes {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            regexp {[0-9]+} [$inst getName] index
            lappend found [list $index $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc gap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {max(max($bx0 - $ax1, $ax0 - $bx1), max($by0 - $ay1, $ay0 - $by1))}]
}

set bins [macro_boxes $bin_master]
set profiles [macro_boxes $profile_master]
result macro_count [expr {[llength $bins] == 6 && [llength $profiles] == 2}] \
    "[llength $bins] bins, [llength $profiles] profiles"

# Each macro in the orientation that the level's arrangement gives, against the core edges it names.
set orientation_faults {}
set planned 0
foreach {kind index orientation edges} $macro_plan {
    set inst [lindex [expr {$kind eq "bin" ? $bins : $profiles}] $index]
    if {$inst eq ""} {
        lappend orientation_faults "no $kind $index"
        continue
    }
    incr planned
    lassign [box_um $inst] x0 y0 x1 y1
    set away [dict create north [expr {[um [$core yMax]] - $y1}] south [expr {$y0 - [um [$core yMin]]}] \
        east [expr {[um [$core xMax]] - $x1}] west [expr {$x0 - [um [$core xMin]]}]]
    if {[$inst getOrient] ne $orientation} {
        lappend orientation_faults "[$inst getName] [$inst getOrient]"
    }
    foreach edge $edges {
        if {[dict get $away $edge] > $sram_top_pitch} {
            lappend orientation_faults [format "%s %.1f um off the %s edge" [$inst getName] [dict get $away $edge] $edge]
        }
    }
}
if {$planned != [llength $bins] + [llength $profiles]} {
    lappend orientation_faults "$planned of [expr {[llength $bins] + [llength $profiles]}] macros in the plan"
}
result macro_orientation [expr {[llength $orientation_faults] == 0}] \
    "as [file tail $arrangement_file] places them; faults: $orientation_faults"

lassign $profiles upper lower
if {[[$upper getBBox] yMin] < [[$lower getBBox] yMin]} {
    lassign [list $upper $lower] lower upper
}

set macros [concat $bins $profiles]
set spacing_faults {}
set closest 1e9
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set distance [gap [box_um $first] [box_um $second]]
        set needed [expr {[lsearch $profiles $first] >= 0 && [lsearch $profiles $second] >= 0 ? \
            $profile_channel : $macro_channel}]
        if {$distance < $needed - 1.0} {
            lappend spacing_faults "[$first getName] [$second getName] [format %.1f $distance]"
        }
        set closest [expr {min($closest, $distance)}]
    }
}
set channel [gap [box_um $upper] [box_um $lower]]
result macro_spacing [expr {[llength $spacing_faults] == 0}] \
    [format "closest %.1f um, profile channel %.1f um %s" $closest $channel $spacing_faults]

set margin_faults {}
set edge_margin 1e9
foreach inst $macros {
    lassign [box_um $inst] x0 y0 x1 y1
    set margin [expr {min(min($x0, $y0), min($width - $x1, $height - $y1))}]
    set edge_margin [expr {min($edge_margin, $margin)}]
    if {$margin < 10.0} {
        lappend margin_faults "[$inst getName] die [format %.1f $margin]"
    }
    set keepout_gap [gap [box_um $inst] [list 0 0 $keepout_size $keepout_size]]
    if {$keepout_gap < $keepout_to_bin - 0.01} {
        lappend margin_faults "[$inst getName] keep-out [format %.1f $keepout_gap]"
    }
    set top_offset [expr {fmod($y1, $sram_top_pitch)}]
    if {abs($top_offset - $sram_top_offset) > 0.05} {
        lappend margin_faults "[$inst getName] top [format %.2f $top_offset]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend margin_faults "[$inst getName] [$inst getPlacementStatus]"
    }
}
set bin3_gap [gap [box_um [lindex $bins 3]] [list 0 0 $keepout_size $keepout_size]]
result macro_margins [expr {[llength $margin_faults] == 0}] \
    [format "die edge %.1f um, bin 3 to keep-out %.1f um %s" $edge_margin $bin3_gap $margin_faults]

set short_rows 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $tap_distance} {
        incr short_rows
    }
}
result row_length [expr {$short_rows == 0}] "$short_rows rows under $tap_distance um"

# PROFILE CHANNEL
set x0 [[$lower getBBox] xMin]
set y0 [[$lower getBBox] yMax]
set x1 [[$upper getBBox] xMax]
set y1 [[$upper getBBox] yMin]
set channel_cells 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && ![is_spare $inst] && ![is_decap $inst]
        && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set channel_cells [expr {$channel_cells + [um [$box dx]] * [um [$box dy]]}]
    }
}
set density [expr {$channel_cells / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]
result channel_density [expr {$density < $profile_channel_density}] \
    [format "%.3f (under %.2f)" $density $profile_channel_density]

# SCAN CHAINS
set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict set scan_flops $inst [clock_root [$inst findITerm CLK]]
    }
}
set first_stages {}
foreach inst [dict keys $scan_flops] {
    if {![is_synchronizer $inst]} {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    foreach load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        # A synchronizer output that feeds another domain's synchronizer is a crossing, not a pair.
        set other [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [is_synchronizer $other] && [dict exists $scan_flops $other]
            && [dict get $scan_flops $other] eq [dict get $scan_flops $inst]} {
            dict set first_stages $inst $other
        }
    }
}

# Scan data may pass repair buffers between flops, so loads are followed through single-input cells.
proc scan_loads {net} {
    set flops {}
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set inputs [lmap candidate [$inst getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
        set outputs [lmap candidate [$inst getITerms] {expr {[$candidate isOutputSignal] ? $candidate : [continue]}}]
        if {$pin eq "SCD"} {
            lappend flops $inst
        } elseif {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
            lassign [scan_loads [[lindex $outputs 0] getNet]] more_flops more_ports
            lappend flops {*}$more_flops
            lappend ports {*}$more_ports
        }
    }
    return [list $flops $ports]
}

set chain_faults {}
set chained 0
set domains {}
set chain_count [expr {$scan_chains_core + $scan_chains_apb}]
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
        lassign [scan_loads $net] next out
        if {[llength $next] != 1} {
            break
        }
        set inst [lindex $next 0]
        if {[llength $chain] > [dict size $scan_flops]} {
            lappend chain_faults "chain $index loops"
            break
        }
        lappend chain $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {"scan_out\[$index\]" ni $out || [llength $next] > 1} {
        lappend chain_faults "chain $index ends at {$out} with [llength $next] more loads"
    }
    set roots [lsort -unique [lmap inst $chain {dict get $scan_flops $inst}]]
    lappend domains $roots
    set expected [expr {$index < $scan_chains_core ? "clk_core" : "pclk"}]
    if {$roots ne $expected} {
        lappend chain_faults "chain $index in {$roots}"
    }
    set previous_offset 1e9
    set previous {}
    foreach inst $chain {
        set offset [skew_offset [$inst getName]]
        if {$offset > $previous_offset} {
            lappend chain_faults "chain $index goes to a later skew group at [$inst getName]"
        }
        if {$previous ne "" && [dict exists $first_stages $previous] && [dict get $first_stages $previous] ne $inst} {
            lappend chain_faults "chain $index leaves synchronizer stage [$previous getName]"
        }
        set previous_offset $offset
        set previous $inst
    }
    if {[dict exists $first_stages $previous]} {
        lappend chain_faults "chain $index ends on synchronizer stage [$previous getName]"
    }
    incr chained [llength $chain]
}
if {$chained != [dict size $scan_flops]} {
    lappend chain_faults "$chained of [dict size $scan_flops] scan flops in chains"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
    "$chain_count chains over $chained flops, domains $domains [lrange $chain_faults 0 4]"

# ROUTING LAYERS
result layer_settings [expr {$signal_layers eq "met1-met4" && $clock_layers eq "met3-met4"}] \
    "signals $signal_layers, clocks $clock_layers"
set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] ni {li1 met1 met2 met3 met4}} {
            lappend high_wires [$net getName]
            break
        }
    }
}
result signal_wires [expr {[llength $high_wires] == 0}] "[llength $high_wires] nets above met4 [lrange $high_wires 0 4]"

if {$failures} {
    error "$failures floorplan checks failed"
}
puts "floorplan checks passed"
