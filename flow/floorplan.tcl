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
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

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

# Profile stack against the east edge of the core
set profile_x [on_sites [expr {$core_right - $profile_width}] down]

# Bins 3 to 5 along the south edge, east of the keep-out
set south_top [aligned_top [expr {$core_bottom + $bin_height}] up]
set x [on_sites [expr {$keepout_size + $keepout_to_bin}] up]
set placements {}
foreach inst [lrange $bins 3 5] {
    lappend placements $inst $x [expr {$south_top - $bin_height}] R180
    set south_right [expr {$x + $bin_width}]
    set x [on_sites [expr {$x + $bin_width + $macro_channel}] up]
}

# Bins 0 to 2 along the north edge, west of the profile stack. The channel next to the stack is wider
# because the register file sits above the stack and its configuration bus runs through there.
set north_top [aligned_top $core_top down]
set north_bottom [expr {$north_top - $bin_height}]
set x [on_sites [expr {$profile_x - $apb_channel - 3 * $bin_width - 2 * $macro_channel}] down]
set north_left $x
foreach inst [lrange $bins 0 2] {
    lappend placements $inst $x $north_bottom R0
    set north_right [expr {$x + $bin_width}]
    set x [on_sites [expr {$x + $bin_width + $macro_channel}] up]
}

# Profile 0 above profile 1, pin edges facing across the channel, centred on the band between the rows
set profile_pitch [expr {ceil(($profile_height + $profile_channel) / $sram_top_pitch) * $sram_top_pitch}]
set stack_height [expr {$profile_pitch + $profile_height}]
set stack_bottom [expr {($south_top + $north_bottom - $stack_height) / 2}]
if {$profile_x < $south_right + $macro_channel} {
    set stack_bottom [expr {max($stack_bottom, $south_top + $macro_channel)}]
}
set profile1_top [aligned_top [expr {$stack_bottom + $profile_height}] up]
set profile0_top [expr {$profile1_top + $profile_pitch}]
lappend placements [lindex $profiles 0] $profile_x [expr {$profile0_top - $profile_height}] R0
lappend placements [lindex $profiles 1] $profile_x [expr {$profile1_top - $profile_height}] MX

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
if {$north_left - $core_left < $macro_channel} {
    lappend failures "no channel west of bin 0"
}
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
set profile1_bottom [expr {$profile1_top - $profile_height}]
set west_pins [concat [get_ports {clk_core rst_core_n}] [get_ports smp_*]]
set north_pins [concat [get_ports {pclk presetn}] [get_ports apb_*]]
set_io_pin_constraint -pin_names $west_pins \
    -region left:[expr {$keepout_size + $keepout_to_bin}]-$north_bottom
set_io_pin_constraint -pin_names [get_ports code_*] \
    -region right:[expr {$core_bottom + 10}]-[expr {$profile1_bottom - 10}]
set_io_pin_constraint -pin_names $north_pins \
    -region top:[expr {$north_right + 10}]-[expr {$core_right - 10}]
set_io_pin_constraint -pin_names [get_ports scan_*] \
    -region bottom:[expr {$south_right + 10}]-[expr {$core_right - 10}]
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
