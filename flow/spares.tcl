# SPARE MIX
# Each cluster holds these kinds, as {label master count}, from the kinds that synthesis used at
# drive 1. The netlist holds mux2_1 beside its two clock muxes, so a select fix takes the spare
# mux2_1 directly, where an a22o_1 would also take one of the cluster's inverters.
set spare_mix {
    flop sky130_fd_sc_hd__sdfrtp_1 2
    inv  sky130_fd_sc_hd__inv_1    2
    nand sky130_fd_sc_hd__nand2_1  2
    nor  sky130_fd_sc_hd__nor2_1   2
    aoi  sky130_fd_sc_hd__a21oi_1  1
    oai  sky130_fd_sc_hd__o21ai_1  1
    xor  sky130_fd_sc_hd__xor2_1   1
    xnor sky130_fd_sc_hd__xnor2_1  1
    mux  sky130_fd_sc_hd__mux2_1   1
    buf  sky130_fd_sc_hd__buf_4    1
}
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_reach 150.0              ;# um, Manhattan, from every logic cell to each kind
set spare_pitch 120.0              ;# um between neighbours of the diagonal lattice
set spare_cover 135.0              ;# um from every point of the region to each kind of a cluster
set spare_sample 20.0              ;# um between the points of the region that are covered
set spare_shift 40.0               ;# um that a lattice cluster may move to a quiet spot
set spare_cover_shift 80.0         ;# um that a cover cluster may move, keeping its point covered
set spare_quiet 70.0               ;# percentile of bin demand below which a spot counts as quiet
set spare_rows 3
set spare_channel_gap 200.0        ;# um, widest gap between macro edges that counts as a pin channel
set spare_channel_pins 20          ;# pins that make a macro edge a pin edge
set spare_channel_margin 150.0     ;# um around a pin channel where demand is weighted
set spare_channel_weight 3.0       ;# weight of demand around a pin channel
set spare_clock_muxes {clk_core u_core_clock_mux.u_mux pclk u_apb_clock_mux.u_mux}

# Spares are told from the logic by name, decap by name or master.
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc is_decap {inst} {
    return [expr {[string match decap* [$inst getName]] || [string match *__decap_* [[$inst getMaster] getName]]}]
}

# Cells that spares must reach. Tie cells are left out, since a changed tie-off takes the tie
# cell's other output.
proc spare_reach_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] eq "CORE" && ![is_spare $inst] && ![is_decap $inst]
        && ![regexp {__(tapvpwrvgnd|fill|diode|conb)_} [$master getName]]}]
}

proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
}

# PLACEMENT PROCEDURES
namespace eval spares {
    variable core_box {}
    variable blocked {}
    variable segments {}
    variable occupied {}
    variable row_cells {}
    variable footprint {}
    variable bin 10.0
    variable quiet 0.0
    variable demand
    array set demand {}
}

proc spares::box_is_free {box} {
    variable core_box
    variable blocked
    lassign $box x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
        return 0
    }
    foreach other $blocked {
        lassign $other bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

proc spares::centred_box {x y} {
    variable footprint
    lassign $footprint width height
    return [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
}

# The free footprint nearest to a point, searched outwards in steps, as its centre.
proc spares::nearest_free {x y step steps} {
    for {set radius 0} {$radius <= $steps} {incr radius} {
        for {set dx -$radius} {$dx <= $radius} {incr dx} {
            foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
                set centre [list [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
                if {[box_is_free [centred_box {*}$centre]]} {
                    return $centre
                }
            }
        }
    }
    return {}
}

proc spares::add_demand {column row length} {
    variable demand
    if {[info exists demand($column,$row)]} {
        set demand($column,$row) [expr {$demand($column,$row) + $length}]
    } else {
        set demand($column,$row) $length
    }
}

# Mean demand over a footprint and a ring of one bin around it, since the logic still moves.
# SPARE_FREE_BINS=1 leaves out the bins whose centre lies on a macro or in the keep-out. They carry
# no demand and would make a spot beside a macro edge look quiet.
proc spares::box_demand {box} {
    variable bin
    variable demand
    lassign $box x0 y0 x1 y1
    set free_only [expr {[info exists ::env(SPARE_FREE_BINS)] && $::env(SPARE_FREE_BINS) eq "1"}]
    set sum 0.0
    set count 0
    for {set column [expr {int($x0 / $bin) - 1}]} {$column <= int($x1 / $bin) + 1} {incr column} {
        for {set row [expr {int($y0 / $bin) - 1}]} {$row <= int($y1 / $bin) + 1} {incr row} {
            set x [expr {($column + 0.5) * $bin}]
            set y [expr {($row + 0.5) * $bin}]
            if {$free_only && ![box_is_free [list $x $y $x $y]]} {
                continue
            }
            if {[info exists demand($column,$row)]} {
                set sum [expr {$sum + $demand($column,$row)}]
            }
            incr count
        }
    }
    if {!$count} {
        error "no free bin around the spot $box"
    }
    return [expr {$sum / $count}]
}

proc spares::row_fits {x0 x1 row_y} {
    variable segments
    variable occupied
    set inside 0
    foreach segment [dict get $segments $row_y] {
        if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $occupied $row_y]} {
        foreach interval [dict get $occupied $row_y] {
            if {$x0 < [lindex $interval 1] && $x1 > [lindex $interval 0]} {
                return 0
            }
        }
    }
    return 1
}

# A cluster near a centre, moved within a shift to a footprint whose rows take every cell of the
# mix on free sites, with a free site between cells and clear of the taps. Quiet footprints come
# first, nearest the centre first, then the rest by demand. A cluster placed for a point keeps every
# kind within a distance of it and takes the quietest such footprint, since the estimate is weakest
# in the crowded spots where such clusters are needed. Returns {demand box cells}, each cell as
# {label master x y} in database units, or nothing.
proc spares::legal_cluster {centre_x centre_y shift quiet_only {point {}} {distance 0.0}} {
    global spare_rows
    variable quiet
    variable segments
    variable occupied
    variable row_cells
    variable footprint
    variable core_origin
    variable site_width
    variable row_height
    variable dbu
    set candidates {}
    for {set dx -$shift} {$dx <= $shift} {set dx [expr {$dx + 5.0}]} {
        for {set dy -$shift} {$dy <= $shift} {set dy [expr {$dy + 5.0}]} {
            set box [centred_box [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]]
            if {![box_is_free $box] || ($point ne "" && [box_distance {*}$point $box] > $distance)} {
                continue
            }
            set demand [box_demand $box]
            if {$quiet_only && $demand > $quiet} {
                continue
            }
            set key [expr {$point eq "" && $demand <= $quiet ? abs($dx) + abs($dy) : 1e6 + $demand}]
            lappend candidates [list $key $demand {*}$box]
        }
    }
    lassign $core_origin x_origin y_origin
    set overrun [expr {round([lindex $footprint 0] * $dbu)}]
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate key score x0 y0
        set x [expr {$x_origin + round(($x0 * $dbu - $x_origin) / $site_width) * $site_width}]
        set y [expr {$y_origin + round(($y0 * $dbu - $y_origin) / $row_height) * $row_height}]
        set placed {}
        for {set row 0} {$row < $spare_rows && $placed ne "failed"} {incr row} {
            set row_y [expr {$y + $row * $row_height}]
            if {![dict exists $segments $row_y]} {
                set placed failed
                break
            }
            set next $x
            foreach cell [lindex $row_cells $row] {
                set width [[lindex $cell 1] getWidth]
                while {![row_fits [expr {$next - $site_width}] [expr {$next + $width + $site_width}] $row_y]} {
                    incr next $site_width
                    if {$next - $x > $overrun} {
                        set placed failed
                        break
                    }
                }
                if {$placed eq "failed"} {
                    break
                }
                lappend placed [list {*}$cell $next $row_y]
                incr next [expr {$width + $site_width}]
            }
        }
        if {$placed eq "failed" || ($point ne "" && [kind_distance $point $placed] > $distance)} {
            continue
        }
        set xs {}
        foreach cell $placed {
            lassign $cell label master cell_x cell_y
            dict lappend occupied $cell_y [list [expr {$cell_x - $site_width}] [expr {$cell_x + [$master getWidth] + $site_width}]]
            lappend xs $cell_x [expr {$cell_x + [$master getWidth]}]
        }
        set box [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {$y / double($dbu)}] \
            [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {($y + $spare_rows * $row_height) / double($dbu)}]]
        return [list $score $box $placed]
    }
    return {}
}

# The Manhattan distance from a point to the farthest kind of a cluster, centre to centre.
proc spares::kind_distance {point placed} {
    variable dbu
    variable row_height
    lassign $point x y
    set nearest {}
    foreach cell $placed {
        lassign $cell label master cell_x cell_y
        set distance [expr {abs(($cell_x + [$master getWidth] / 2.0) / $dbu - $x) + abs(($cell_y + $row_height / 2.0) / $dbu - $y)}]
        set kind [$master getName]
        if {![dict exists $nearest $kind] || $distance < [dict get $nearest $kind]} {
            dict set nearest $kind $distance
        }
    }
    return [tcl::mathfunc::max {*}[dict values $nearest]]
}

# Points that a cluster covers: every kind within a distance.
proc spares::covered_points {cluster distance} {
    variable points
    lassign $cluster origin score box placed
    set found {}
    foreach index [points_near $box $distance] {
        if {[kind_distance [lindex $points $index] $placed] <= $distance} {
            lappend found $index
        }
    }
    return $found
}

# Points of the region within a distance of a box, from points sorted into buckets of 50 um.
proc spares::points_near {box distance} {
    variable buckets
    variable points
    lassign $box x0 y0 x1 y1
    set found {}
    for {set column [expr {int(floor(($x0 - $distance) / 50.0))}]} {$column <= int(floor(($x1 + $distance) / 50.0))} {incr column} {
        for {set row [expr {int(floor(($y0 - $distance) / 50.0))}]} {$row <= int(floor(($y1 + $distance) / 50.0))} {incr row} {
            if {![info exists buckets($column,$row)]} {
                continue
            }
            foreach index $buckets($column,$row) {
                if {[box_distance {*}[lindex $points $index] $box] <= $distance} {
                    lappend found $index
                }
            }
        }
    }
    return $found
}

proc place_spares {reports} {
    global spare_mix spare_tie_master spare_reach spare_pitch spare_cover spare_sample spare_rows
    global spare_shift spare_cover_shift
    global spare_clock_muxes spare_quiet keepout_size macro_halo layer_adjustments
    global spare_channel_gap spare_channel_pins spare_channel_margin spare_channel_weight
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set spares::dbu $dbu

    # GEOMETRY
    set core [$block getCoreArea]
    set spares::core_origin [list [$core xMin] [$core yMin]]
    set spares::core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
        [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
    lassign $spares::core_box cx0 cy0 cx1 cy1
    set spares::blocked [list [list 0.0 0.0 $keepout_size $keepout_size]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend spares::blocked [list [expr {[$box xMin] / double($dbu) - $macro_halo}] \
                [expr {[$box yMin] / double($dbu) - $macro_halo}] \
                [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
        }
    }
    set spares::segments {}
    set row_orient {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spares::segments [$box yMin] [list [$box xMin] [$box xMax]]
        dict set row_orient [$box yMin] [$row getOrient]
        set spares::site_width [[$row getSite] getWidth]
        set spares::row_height [[$row getSite] getHeight]
    }
    set spares::occupied {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend spares::occupied [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    # CLUSTER LAYOUT
    # The mix is shared out over spare_rows rows, widest cells first, each to the shortest row.
    set cells {}
    foreach {label master_name count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $label$index [$db findMaster $master_name]]
        }
    }
    lappend cells [list tie [$db findMaster $spare_tie_master]]
    set spares::row_cells [lrepeat $spare_rows {}]
    set row_width [lrepeat $spare_rows 0]
    foreach cell [lsort -integer -decreasing -index 1 [lmap cell $cells {list $cell [[lindex $cell 1] getWidth]}]] {
        set shortest 0
        for {set row 1} {$row < $spare_rows} {incr row} {
            if {[lindex $row_width $row] < [lindex $row_width $shortest]} {
                set shortest $row
            }
        }
        lset spares::row_cells $shortest [linsert [lindex $spares::row_cells $shortest] end [lindex $cell 0]]
        lset row_width $shortest [expr {[lindex $row_width $shortest] + [lindex $cell 1] + $spares::site_width}]
    }
    # The tie cell goes between two spares, since conb_1 beside some logic masters breaks npc.2.
    for {set row 0} {$row < $spare_rows} {incr row} {
        set members [lindex $spares::row_cells $row]
        set position [lsearch -index 0 $members tie]
        if {$position >= 0} {
            set tie [lindex $members $position]
            lset spares::row_cells $row [linsert [lreplace $members $position $position] 1 $tie]
        }
    }
    set spares::footprint [list [expr {[tcl::mathfunc::max {*}$row_width] / double($dbu)}] \
        [expr {$spare_rows * $spares::row_height / double($dbu)}]]

    # REGION
    # The clusters cover the whole logic region, sampled every spare_sample um, since the logic of
    # the first global placement still moves in the timing-driven one and repair adds buffers.
    set logic_area 0.0
    foreach inst [$block getInsts] {
        if {[spare_reach_cell $inst]} {
            set box [$inst getBBox]
            set logic_area [expr {$logic_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
        }
    }
    set spares::points {}
    array unset spares::buckets
    for {set x [expr {$cx0 + $spare_sample / 2}]} {$x < $cx1} {set x [expr {$x + $spare_sample}]} {
        for {set y [expr {$cy0 + $spare_sample / 2}]} {$y < $cy1} {set y [expr {$y + $spare_sample}]} {
            if {[spares::box_is_free [list $x $y $x $y]]} {
                lappend spares::buckets([expr {int(floor($x / 50.0))}],[expr {int(floor($y / 50.0))}]) [llength $spares::points]
                lappend spares::points [list $x $y]
            }
        }
    }

    # WIRE DEMAND
    # A global route of the first global placement gives the met2 and met3 use per bin, as guide
    # length along each guide's own direction. The guides are cleared afterwards, so that the stages
    # after placement see no routing from here.
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    array unset spares::demand
    set bin $spares::bin
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni {met2 met3}} {
                continue
            }
            set box [$guide getBox]
            set x0 [expr {[$box xMin] / double($dbu)}]
            set y0 [expr {[$box yMin] / double($dbu)}]
            set x1 [expr {[$box xMax] / double($dbu)}]
            set y1 [expr {[$box yMax] / double($dbu)}]
            if {$layer eq "met3"} {
                set row [expr {int(($y0 + $y1) / 2 / $bin)}]
                for {set column [expr {int($x0 / $bin)}]} {$column * $bin < $x1} {incr column} {
                    spares::add_demand $column $row [expr {min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)}]
                }
            } else {
                set column [expr {int(($x0 + $x1) / 2 / $bin)}]
                for {set row [expr {int($y0 / $bin)}]} {$row * $bin < $y1} {incr row} {
                    spares::add_demand $column $row [expr {min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)}]
                }
            }
        }
        $net clearGuides
    }

    # PIN CHANNELS
    # Two macros whose pin edges face each other across a narrow gap draw the logic that drives
    # them into the gap and its mouths once timing-driven placement and repair have run. The route of
    # the first placement ranks these spots too low (the west side of the profile stack was among the
    # busiest after routing), so demand around such a channel is weighted up.
    set macro_edges {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set edges {W 0 E 0 S 0 N 0}
        foreach iterm [$inst getITerms] {
            if {(![$iterm isInputSignal] && ![$iterm isOutputSignal]) || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set gaps [list W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
            set nearest W
            dict for {edge gap} $gaps {
                if {$gap < [dict get $gaps $nearest]} {
                    set nearest $edge
                }
            }
            dict incr edges $nearest
        }
        lappend macro_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $edges]
    }
    set channels {}
    foreach lower $macro_edges {
        lassign $lower lx0 ly0 lx1 ly1 lower_edges
        foreach upper $macro_edges {
            lassign $upper ux0 uy0 ux1 uy1 upper_edges
            if {[dict get $lower_edges N] >= $spare_channel_pins && [dict get $upper_edges S] >= $spare_channel_pins
                    && $uy0 > $ly1 && $uy0 - $ly1 <= $spare_channel_gap && min($lx1, $ux1) > max($lx0, $ux0)} {
                lappend channels [list [expr {max($lx0, $ux0)}] $ly1 [expr {min($lx1, $ux1)}] $uy0]
            }
            if {[dict get $lower_edges E] >= $spare_channel_pins && [dict get $upper_edges W] >= $spare_channel_pins
                    && $ux0 > $lx1 && $ux0 - $lx1 <= $spare_channel_gap && min($ly1, $uy1) > max($ly0, $uy0)} {
                lappend channels [list $lx1 [expr {max($ly0, $uy0)}] $ux0 [expr {min($ly1, $uy1)}]]
            }
        }
    }
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        puts [format "Spares: pin channel %.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1]
        for {set column [expr {int(($x0 - $spare_channel_margin) / $bin)}]} {$column * $bin < $x1 + $spare_channel_margin} {incr column} {
            for {set row [expr {int(($y0 - $spare_channel_margin) / $bin)}]} {$row * $bin < $y1 + $spare_channel_margin} {incr row} {
                if {[info exists spares::demand($column,$row)] && ![info exists doubled($column,$row)]} {
                    set spares::demand($column,$row) [expr {$spare_channel_weight * $spares::demand($column,$row)}]
                    set doubled($column,$row) 1
                }
            }
        }
    }

    set values {}
    for {set column [expr {int(ceil($cx0 / $bin))}]} {($column + 1) * $bin <= $cx1} {incr column} {
        for {set row [expr {int(ceil($cy0 / $bin))}]} {($row + 1) * $bin <= $cy1} {incr row} {
            if {[spares::box_is_free [list [expr {$column * $bin}] [expr {$row * $bin}] [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}]]]} {
                lappend values [expr {[info exists spares::demand($column,$row)] ? $spares::demand($column,$row) : 0.0}]
            }
        }
    }
    set values [lsort -real $values]
    set spares::quiet [lindex $values [expr {int($spare_quiet / 100.0 * ([llength $values] - 1))}]]
    puts [format "Spares: met2+met3 guide um per %.0f um bin over %d bins: median %.1f, quiet below %.1f, p95 %.1f" \
        $bin [llength $values] [lindex $values [expr {[llength $values] / 2}]] $spares::quiet \
        [lindex $values [expr {int(0.95 * ([llength $values] - 1))}]]]

    # LATTICE
    # A diagonal lattice, whose diamonds of radius spare_pitch tile the plane. A point on a macro or
    # in the keep-out goes to the nearest free spot within half a pitch, and each cluster then moves
    # to a quiet spot. A point with no quiet spot within spare_shift gets no cluster, and the cover
    # below fills its gap from the quietest spots that reach it.
    set clusters {}
    set step [expr {$spare_pitch / 12.0}]
    for {set i 0} {$cx0 + $i * $spare_pitch <= $cx1 + $spare_pitch / 2} {incr i} {
        for {set j 0} {$cy0 + $j * $spare_pitch <= $cy1 + $spare_pitch / 2} {incr j} {
            if {($i + $j) % 2} {
                continue
            }
            set centre [spares::nearest_free [expr {$cx0 + $i * $spare_pitch}] [expr {$cy0 + $j * $spare_pitch}] $step 6]
            if {$centre eq "" || ![llength [spares::points_near [spares::centred_box {*}$centre] $spare_reach]]} {
                continue
            }
            set cluster [spares::legal_cluster {*}$centre $spare_shift 1]
            if {$cluster ne ""} {
                lappend clusters [list lattice {*}$cluster]
            }
        }
    }

    # COVER
    # A point is covered when one cluster holds every kind within spare_cover of it. A cell can lie
    # up to 20 um from its nearest point, and repair buffers land anywhere, so spare_cover stays
    # well inside spare_reach. Uncovered points get a cluster of their own, at the uncovered point
    # whose cluster would cover most of the others.
    set reach_estimate [expr {$spare_cover - [lindex $spares::footprint 0] / 2}]
    set tried {}
    while {1} {
        set covered {}
        foreach cluster $clusters {
            foreach index [spares::covered_points $cluster $spare_cover] {
                dict set covered $index 1
            }
        }
        set uncovered {}
        for {set index 0} {$index < [llength $spares::points]} {incr index} {
            if {![dict exists $covered $index]} {
                lappend uncovered $index
            }
        }
        if {![llength $uncovered]} {
            break
        }
        set best {}
        set best_point {}
        set best_count 0
        foreach index [lrange $uncovered 0 199] {
            set centre [spares::nearest_free {*}[lindex $spares::points $index] $step 6]
            if {$centre eq "" || [dict exists $tried $centre]} {
                continue
            }
            set count 0
            foreach near [spares::points_near [spares::centred_box {*}$centre] $reach_estimate] {
                incr count [expr {![dict exists $covered $near]}]
            }
            if {$count > $best_count} {
                set best $centre
                set best_point [lindex $spares::points $index]
                set best_count $count
            }
        }
        if {$best eq ""} {
            puts "Spares: [llength $uncovered] points without every kind within $spare_cover um, and no cluster fits near them"
            break
        }
        dict set tried $best 1
        set cluster [spares::legal_cluster {*}$best $spare_cover_shift 0 $best_point $spare_cover]
        if {$cluster ne ""} {
            lappend clusters [list cover {*}$cluster]
        }
    }

    # REDUNDANT CLUSTERS
    # A cluster whose points are all covered by others is taken out, those that cover fewest first.
    set reached {}
    set counts {}
    foreach cluster $clusters {
        set indices [spares::covered_points $cluster $spare_cover]
        lappend reached $indices
        foreach index $indices {
            dict incr counts $index
        }
    }
    set order {}
    foreach indices $reached {
        lappend order [list [llength $order] [llength $indices]]
    }
    set order [lsort -integer -index 1 $order]
    set kept {}
    foreach entry $order {
        set position [lindex $entry 0]
        set needed 0
        foreach index [lindex $reached $position] {
            if {[dict get $counts $index] < 2} {
                set needed 1
                break
            }
        }
        if {$needed} {
            lappend kept $position
        } else {
            foreach index [lindex $reached $position] {
                dict incr counts $index -1
            }
        }
    }
    set clusters [lmap position [lsort -integer $kept] {lindex $clusters $position}]

    # DOMAINS
    # A cluster clocks its flops from the domain of most scan flops in its reach: pclk around
    # apb_regs, clk_core elsewhere. Where both domains have flops in reach, the second spare flop
    # takes the other domain, so that a register added later finds a spare of its own clock.
    set domain_flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            lassign [$inst getLocation] x y
            dict lappend domain_flops [clock_root [$inst findITerm CLK]] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    set roots {}
    foreach {domain mux_name} $spare_clock_muxes {
        dict set roots $domain [[[$block findInst $mux_name] findITerm X] getNet]
    }
    set scan_enable [[$block findBTerm scan_en] getNet]

    # INSTANCES
    # Spares are fixed from here on, so that the timing-driven placement, every legalization and the
    # tree stage leave them where the map puts them. Gates and tie cells are dont_touch, and so are
    # the tie nets. The flops are not, since the tree builder reconnects their clock pins.
    set file [open $reports/spares.rpt w]
    puts $file [format "%-7s %9s %9s %-17s %7s %s" cluster x_um y_um domains demand origin]
    set spare_area 0.0
    set spare_count 0
    set domain_count {clk_core 0 pclk 0}
    set number 0
    foreach cluster $clusters {
        lassign $cluster origin score box placed
        set name [format c%02d $number]
        incr number
        lassign $box x0 y0 x1 y1
        set centre_x [expr {($x0 + $x1) / 2}]
        set centre_y [expr {($y0 + $y1) / 2}]
        set near {clk_core 0 pclk 0}
        dict for {domain places} $domain_flops {
            foreach place $places {
                if {abs([lindex $place 0] - $centre_x) + abs([lindex $place 1] - $centre_y) <= $spare_reach} {
                    dict incr near $domain
                }
            }
        }
        set domain [expr {[dict get $near pclk] > [dict get $near clk_core] ? "pclk" : "clk_core"}]
        set other [expr {$domain eq "pclk" ? "clk_core" : "pclk"}]
        set flop_domains [list $domain [expr {[dict get $near $other] ? $other : $domain}]]
        dict incr domain_count $domain

        set low [odb::dbNet_create $block spare_${name}_lo]
        set high [odb::dbNet_create $block spare_${name}_hi]
        foreach cell $placed {
            lassign $cell label master x y
            set inst [odb::dbInst_create $block $master spare_${name}_$label]
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            incr spare_count
            # SCD is left to the stitch, which chains the flop.
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$label eq "tie"} {
                    switch -- $pin {
                        LO { $iterm connect $low }
                        HI { $iterm connect $high }
                    }
                    continue
                }
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch -- $pin {
                    CLK     { $iterm connect [dict get $roots [lindex $flop_domains [string index $label end]]] }
                    RESET_B { $iterm connect $high }
                    SCE     { $iterm connect $scan_enable }
                    SCD     {}
                    default { $iterm connect $low }
                }
            }
            if {![string match flop* $label]} {
                $inst setDoNotTouch 1
            }
        }
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        puts $file [format "%-7s %9.1f %9.1f %-17s %7.4f %s" $name $centre_x $centre_y [join [lsort -unique $flop_domains] +] $score $origin]
    }
    set summary [format "Spares: %d clusters (%d clk_core, %d pclk), %d cells, %.0f um2, %.2f%% of the logic's %.0f um2" \
        [llength $clusters] [dict get $domain_count clk_core] [dict get $domain_count pclk] $spare_count $spare_area \
        [expr {100.0 * $spare_area / $logic_area}] $logic_area]
    puts $file $summary
    close $file
    puts $summary
}
