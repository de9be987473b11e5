source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# NETLIST
read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $macro_masters {
    read_lef $::env(VIEWS_DIR)/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $design
source $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$fixed_cell_area ne ""} {
    set cell_area $fixed_cell_area
}

set site_master {}
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_master $found
    }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]

set keepout_in_core [expr {($keepout_size - $core_margin_x) * ($keepout_size - $core_margin_y)}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization + $keepout_in_core}]
set core_rows [expr {round(sqrt($core_area / $core_aspect) / $row_height)}]
set core_sites [expr {round($core_area / ($core_rows * $row_height) / $site_width)}]
# An arrangement may give the core's width and height in um instead, taken down to whole sites and rows.
if {$core_size ne ""} {
    set core_rows [expr {int(floor([lindex $core_size 1] / $row_height + 1e-6))}]
    set core_sites [expr {int(floor([lindex $core_size 0] / $site_width + 1e-6))}]
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um (%.0f um2, %.3f)" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_tracks
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]

# KEEP-OUT
set keepout [odb::dbBlockage_create $block 0 0 [dbu $keepout_size] [dbu $keepout_size]]
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer 0 0 [dbu $keepout_size] [dbu $keepout_size]
    }
}

# Rows are cut back to the east edge of the keep-out, since taps and rails ignore the blockage.
set site_step [$site_master getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $keepout_size] || [$box xMin] >= [dbu $keepout_size]} {
        continue
    }
    set skipped [expr {int(ceil(([dbu $keepout_size] - [$box xMin]) / double($site_step)))}]
    set sites [expr {[$row getSiteCount] - $skipped}]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site_master [expr {$row_x + $skipped * $site_step}] $row_y \
            $orientation HORIZONTAL $sites $site_step
    }
}

# MACROS
proc macro_index {inst} {
    regexp {[0-9]+} [$inst getName] index
    return $index
}

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [macro_index $inst] $inst]
        }
    }
    set indexes [lsort -unique -integer [lmap entry $found {lindex $entry 0}]]
    if {[llength $indexes] != [llength $found]} {
        error "macros of $master_name cannot be told apart by the first number in their names"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Top edges are moved to the SRAM routing grid, down for a row along the north edge and up otherwise.
proc aligned_top {top direction} {
    global sram_top_pitch sram_top_offset
    set steps [expr {($top - $sram_top_offset) / $sram_top_pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$steps * $sram_top_pitch + $sram_top_offset}]
}

proc on_sites {x direction} {
    set sites [expr {$x / $::site_width}]
    set sites [expr {$direction eq "down" ? floor($sites + 1e-6) : ceil($sites - 1e-6)}]
    return [expr {$sites * $::site_width}]
}

set bins [macros_of $bin_master]
set profiles [macros_of $profile_master]
if {[llength $bins] != 6 || [llength $profiles] != 2} {
    error "expected six bin and two profile macros, found [llength $bins] and [llength $profiles]"
}
set bin_width [um [[[lindex $bins 0] getMaster] getWidth]]
set bin_height [um [[[lindex $bins 0] getMaster] getHeight]]
set profile_width [um [[[lindex $profiles 0] getMaster] getWidth]]
set profile_height [um [[[lindex $profiles 0] getMaster] getHeight]]

arrange_macros

foreach {inst x y orientation} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# MACRO CHECKS
proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc gap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {max(max($bx0 - $ax1, $ax0 - $bx1), max($by0 - $ay1, $ay0 - $by1))}]
}

set macros [concat $bins $profiles]
set failures {}
foreach inst $macros {
    lassign [box_um $inst] x0 y0 x1 y1
    if {min(min($x0, $y0), min($die_width - $x1, $die_height - $y1)) < 10.0} {
        lappend failures "[$inst getName] is within 10 um of the die edge"
    }
    if {$x0 < $core_left || $y0 < $core_bottom || $x1 > $core_right || $y1 > $core_top} {
        lappend failures "[$inst getName] leaves the core"
    }
    set keepout_gap [gap [box_um $inst] [list 0 0 $keepout_size $keepout_size]]
    if {$keepout_gap < $keepout_to_bin - 0.01} {
        lappend failures "[$inst getName] is [format %.1f $keepout_gap] um from the keep-out"
    }
    set top_offset [expr {fmod($y1, $sram_top_pitch)}]
    if {abs($top_offset - $sram_top_offset) > 0.05} {
        lappend failures "[$inst getName] top edge is [format %.2f $top_offset] um above the SRAM grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set needed [expr {[lsearch $profiles $first] >= 0 && [lsearch $profiles $second] >= 0 ? \
            $profile_channel : $macro_channel}]
        if {[gap [box_um $first] [box_um $second]] < $needed - 1.0} {
            lappend failures "[$first getName] and [$second getName] are closer than $needed um"
        }
    }
}
# PIN EDGES
# Every macro edge that carries a used pin (a net that reaches another pin and is not driven by a tie cell)
# faces a channel of at least macro_channel to the next macro, the keep-out or the core edge, over
# the span of those pins. Every edge that carries only tie-offs keeps 10 um from the die edge and
# from the keep-out.
proc edge_of {inst iterm} {
    lassign [box_um $inst] x0 y0 x1 y1
    set box [$iterm getBBox]
    set px0 [um [$box xMin]]; set py0 [um [$box yMin]]; set px1 [um [$box xMax]]; set py1 [um [$box yMax]]
    set distances [list west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
    set edge west
    foreach {name distance} $distances {
        if {$distance < [dict get $distances $edge]} {
            set edge $name
        }
    }
    return [list $edge [expr {$edge in {west east} ? $py0 : $px0}] [expr {$edge in {west east} ? $py1 : $px1}]]
}

# Clear distance from an edge of a box outward over the span [low, high] to the first box in the
# list, or to the boundary box, whichever is nearer.
proc clearance {box edge low high obstacles boundary} {
    lassign $box x0 y0 x1 y1
    lassign $boundary bx0 by0 bx1 by1
    set distance [dict get [list west [expr {$x0 - $bx0}] east [expr {$bx1 - $x1}] \
        south [expr {$y0 - $by0}] north [expr {$by1 - $y1}]] $edge]
    foreach other $obstacles {
        lassign $other ox0 oy0 ox1 oy1
        if {$edge in {west east}} {
            if {$oy1 <= $low || $oy0 >= $high} { continue }
            set gap [expr {$edge eq "west" ? $x0 - $ox1 : $ox0 - $x1}]
        } else {
            if {$ox1 <= $low || $ox0 >= $high} { continue }
            set gap [expr {$edge eq "south" ? $y0 - $oy1 : $oy0 - $y1}]
        }
        if {$gap >= 0} {
            set distance [expr {min($distance, $gap)}]
        }
    }
    return $distance
}

set tie_masters [lsort -unique [list [lindex $tie_high 0] [lindex $tie_low 0]]]
set keepout_box [list 0 0 $keepout_size $keepout_size]
set edge_report {}
foreach inst $macros {
    set used {}
    set tied {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set tie 0
        set others [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                incr others
            }
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $tie_masters} {
                set tie 1
            }
        }
        # An output that nothing reads (dout1) is open.
        if {$others == 0} {
            continue
        }
        lassign [edge_of $inst $iterm] edge low high
        set kind [expr {$tie ? "tied" : "used"}]
        if {![dict exists [set $kind] $edge]} {
            dict set $kind $edge [list $low $high]
        } else {
            lassign [dict get [set $kind] $edge] old_low old_high
            dict set $kind $edge [list [expr {min($low, $old_low)}] [expr {max($high, $old_high)}]]
        }
    }
    set others [lmap other $macros {expr {$other eq $inst ? [continue] : [box_um $other]}}]
    dict for {edge span} $used {
        set channel [clearance [box_um $inst] $edge {*}$span [concat $others [list $keepout_box]] \
            [list $core_left $core_bottom $core_right $core_top]]
        lappend edge_report [format "%s %s used %.1f" [$inst getName] $edge $channel]
        if {$channel < $macro_channel - 1.0} {
            lappend failures [format "%s: used pins on its %s edge face %.1f um, under the %.0f um channel" \
                [$inst getName] $edge $channel $macro_channel]
        }
    }
    dict for {edge span} $tied {
        if {[dict exists $used $edge]} {
            continue
        }
        set margin [clearance [box_um $inst] $edge {*}$span [list $keepout_box] [list 0 0 $die_width $die_height]]
        lappend edge_report [format "%s %s tied %.1f" [$inst getName] $edge $margin]
        if {$margin < 10.0} {
            lappend failures [format "%s: its %s edge of tie-offs is %.1f um from the die edge or keep-out" \
                [$inst getName] $edge $margin]
        }
    }
}
puts "Macro pin edges, clear distance in um: [join $edge_report {; }]"

if {[llength $failures]} {
    error "floorplan does not fit:\n[join $failures \n]"
}

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the channels between neighbouring macros, whose mouths
# overflow in global routing when filled. The profile channel is left open for the capture, adder and
# write registers of the profile, and its density is held by the placement density and reported.
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId] || [gap [box_um $first] [box_um $second]] > 2 * $macro_channel} {
            continue
        }
        if {[lsearch $profiles $first] >= 0 && [lsearch $profiles $second] >= 0} {
            continue
        }
        lassign [box_um $first] ax0 ay0 ax1 ay1
        lassign [box_um $second] bx0 by0 bx1 by1
        if {min($ay1, $by1) > max($ay0, $by0)} {
            set box [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
        } elseif {min($ax1, $bx1) > max($ax0, $bx0)} {
            set box [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
        } else {
            continue
        }
        lassign $box x0 y0 x1 y1
        [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]] setSoft
    }
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_distance
tapcell -tapcell_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_distance

# PINS
set_routing_layers -signal $signal_layers -clock $clock_layers
constrain_pins
# A speed grade takes the pins of release 1.2 from its pin plan (PIN_PLAN), unchanged in shape,
# layer and order, so that it drops into the same top.
proc place_planned_pins {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set file [open $path]
    set planned 0
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        set fields [split [regsub -all { +} [string trim $line] { }] { }]
        switch -- [lindex $fields 0] {
            units {
                if {[lindex $fields 1] != [$block getDbUnitsPerMicron]} {
                    error "$path: units [lindex $fields 1] differ from the database's"
                }
            }
            pin {
                lassign $fields - name layer_name x0 y0 x1 y1
                set bterm [$block findBTerm $name]
                set layer [$tech findLayer $layer_name]
                if {$bterm eq "NULL" || $layer eq "NULL" || [llength $fields] != 7} {
                    error "$path: unread line '$line'"
                }
                foreach bpin [$bterm getBPins] {
                    odb::dbBPin_destroy $bpin
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
                $bpin setPlacementStatus PLACED
                incr planned
            }
            default {
                error "$path: unread line '$line'"
            }
        }
    }
    close $file
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "$path: port [$bterm getName] has no pin in the plan"
        }
    }
    puts "Pins: $planned placed from $path"
}

if {[info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) ne ""} {
    place_planned_pins $::env(PIN_PLAN)
} else {
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 15
}

# POWER GRID
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The met5 straps are the supply pins and are fed at both ends, so they run out to the die edge.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $met4_pitch \
    -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $met5_pitch \
    -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $macro_masters \
    -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen

# TIES
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

# SCAN FLOPS
swap_scan_flops
global_connect

write_db $::env(DESIGN_DIR)/2_floorplan.odb
