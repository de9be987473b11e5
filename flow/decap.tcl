# DECAP SETTINGS
set decap_masters {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}
set decap_target 10.0              ;# decap gate capacitance over switched capacitance per cycle
set decap_margin 1.5               ;# on the switching estimate below
set decap_gate_density 3.3         ;# fF per um2 of decap as placed, decap_12 to decap_3
# Switched capacitance per clk_core cycle, in fF per um2 of cell area, from release 3.0's sign-off
# power by instance: clock cells of drive 8 and 16, other clock buffers, inverters, delay cells and
# clock gates, the code NCO's registers, which step every cycle, other registers and other logic.
set decap_switching {clock_large 1.77 clock 0.71 nco 0.59 register 0.15 lane 0.076 other 0.055}
set decap_bin 50.0                 ;# um, square bins in which demand meets free sites
set decap_stretch 20.0             ;# um of free row that keeps a reserve of its own
set decap_reserve_sites 8          ;# least free sites in every stretch, a dlygate4sd3_1 or a buf_4 with room
set decap_reserve_share 0.20       ;# least share of a stretch kept free
set decap_base_share 0.50          ;# share kept free where the demand allows
set decap_hot_share 0.10           ;# share kept free where even the least reserve leaves too little decap
set decap_hot_sites 4              ;# least free sites there, a buf_2
set decap_clock_clearance 12       ;# sites kept free on each side of a clock cell, for the routed trim
set decap_lane_count 12            ;# lane registers that put a bin in the lane array
set decap_spare_margin 10.0        ;# um around every spare cluster without decap
set decap_spare_join 20.0          ;# um between spare cells of one cluster

# SPARE CLUSTERS
# Spare cells closer than decap_spare_join belong to one cluster, whose box grown by the margin
# takes no decap, so that a metal fix finds room for its buffers beside the spares. Boxes in
# database units.
proc decap_spare_clusters {block} {
    global decap_spare_join
    set clusters {}
    set reach [expr {round($decap_spare_join * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set joined [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set kept {}
        foreach cluster $clusters {
            lassign $cluster cx0 cy0 cx1 cy1
            lassign $joined jx0 jy0 jx1 jy1
            if {$cx0 - $reach <= $jx1 && $jx0 <= $cx1 + $reach && $cy0 - $reach <= $jy1 && $jy0 <= $cy1 + $reach} {
                set joined [list [expr {min($cx0, $jx0)}] [expr {min($cy0, $jy0)}] [expr {max($cx1, $jx1)}] [expr {max($cy1, $jy1)}]]
            } else {
                lappend kept $cluster
            }
        }
        set clusters [linsert $kept end $joined]
    }
    return $clusters
}

# OCCUPIED SPANS
# The spans of each row (by index from the lowest row) that take no decap: every cell, padded
# masters with their free site on each side, macros with their halo, though the rows are cut there
# already, clock cells with clock_clearance sites on each side, hard blockages, and every spare
# cluster's box grown by decap_spare_margin.
proc decap_occupied {block clock_clearance} {
    global decap_spare_margin npc_padded_cells macro_halo
    set dbu [$block getDbUnitsPerMicron]
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set row_base [lindex [lsort -integer [lmap row $rows {lindex [$row getOrigin] 1}]] 0]
    set halo [expr {round($macro_halo * $dbu)}]
    set occupied {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set master [$inst getMaster]
        set name [$master getName]
        set grow_x 0
        set grow_y 0
        if {[$master isBlock]} {
            set grow_x $halo
            set grow_y $halo
        } elseif {[regexp {__(clkbuf|clkinv|clkdlybuf|s?dlclkp)_} $name]} {
            set grow_x [expr {$clock_clearance * $site_width}]
        } elseif {$name in $npc_padded_cells} {
            set grow_x $site_width
        }
        set first [expr {max(0, ([$box yMin] - $grow_y - $row_base) / $row_height)}]
        set last [expr {([$box yMax] + $grow_y - $row_base - 1) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend occupied $index [list [expr {[$box xMin] - $grow_x}] [expr {[$box xMax] + $grow_x}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
        set last [expr {([$box yMax] - $row_base - 1) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend occupied $index [list [$box xMin] [$box xMax]]
        }
    }
    set margin [expr {round($decap_spare_margin * $dbu)}]
    foreach cluster [decap_spare_clusters $block] {
        lassign $cluster x0 y0 x1 y1
        set first [expr {max(0, ($y0 - $margin - $row_base) / $row_height)}]
        set last [expr {($y1 + $margin - $row_base - 1) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend occupied $index [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
        }
    }
    return $occupied
}

# FREE RUNS
# Each free run of a row between the occupied spans, row by row from west to east: the row, its
# first site and the site after its last.
proc decap_free_runs {block occupied} {
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set row_base [lindex [lsort -integer [lmap row $rows {lindex [$row getOrigin] 1}]] 0]
    set runs {}
    foreach row $rows {
        lassign [$row getOrigin] row_x row_y
        set index [expr {($row_y - $row_base) / $row_height}]
        set count [$row getSiteCount]
        set spans [expr {[dict exists $occupied $index] ? [lsort -integer -index 0 [dict get $occupied $index]] : {}}]
        set row_end [expr {$row_x + $count * $site_width}]
        set next 0
        foreach span [linsert $spans end [list $row_end $row_end]] {
            lassign $span x0 x1
            set start_site $next
            set end_site [expr {min($count, int(floor(($x0 - $row_x) / double($site_width))))}]
            set next [expr {max($next, int(ceil(($x1 - $row_x) / double($site_width))))}]
            if {$end_site > $start_site} {
                lappend runs [list $row $start_site $end_site]
            }
        }
    }
    return $runs
}

# MASTERS AND NEW CELLS
# Each decap master's width in sites of the rows, and the largest master that fits a room of so
# many sites (decap_masters runs from the largest down).
proc decap_sizes {block} {
    global decap_masters
    set db [ord::get_db]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set sizes {}
    foreach name $decap_masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "decap master $name is not in the libraries"
        }
        dict set sizes $name [expr {[$master getWidth] / $site_width}]
    }
    return $sizes
}

proc decap_fitting {sizes room} {
    global decap_masters
    foreach name $decap_masters {
        if {[dict get $sizes $name] <= $room} {
            break
        }
    }
    return $name
}

# A decap cell of the master at a site of the row, named stem_N with the first free N from number
# on, PLACED and dont_touch. Returns that N.
proc decap_create {block name row site stem number} {
    while {[$block findInst ${stem}_$number] ne "NULL"} {
        incr number
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] ${stem}_$number]
    $inst setOrient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    $inst setLocation [expr {$row_x + $site * [[$row getSite] getWidth]}] $row_y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $number
}

proc place_decap {reports} {
    global decap_masters decap_target decap_margin decap_gate_density decap_switching decap_bin
    global decap_stretch decap_reserve_sites decap_reserve_share decap_base_share decap_lane_count
    global decap_clock_clearance decap_hot_share decap_hot_sites
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # ROWS AND MASTERS
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set site_area [expr {$site_width * $row_height / double($dbu * $dbu)}]
    set sizes [decap_sizes $block]
    set smallest [lindex [lsort -integer [dict values $sizes]] 0]

    # OCCUPIED SPANS AND DEMAND
    # Clock cells keep decap_clock_clearance on each side, since the trim on the routed tree resizes
    # them and adds delay cells beside them, and with the rest of the row locked a delay cell landed
    # up to 160 um away. Every other cell adds its switching estimate to the demand of its bin.
    set occupied [decap_occupied $block $decap_clock_clearance]
    set demand {}
    set lane_registers {}
    set hot_cells {}
    set hot_bins {}
    set bin [expr {round($decap_bin * $dbu)}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {__(fill|tapvpwrvgnd|decap|diode)_} $name]} {
            continue
        }
        set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
        if {[regexp {__(clkbuf|clkinv)_(8|16)$} $name]} {
            set kind clock_large
            if {[string match *_16 $name]} {
                dict set hot_bins $key 1
            }
        } elseif {[regexp {__(clkbuf|clkinv|clkdlybuf|s?dlclkp)_} $name]} {
            set kind clock
        } elseif {[regexp {__(s?df|s?dl|edf)} $name]} {
            set kind register
            if {[string match u_code_nco* [$inst getName]]} {
                set kind nco
                lappend hot_cells $key
            } elseif {[string match g_lane* [$inst getName]]} {
                set kind lane
                dict incr lane_registers $key
            }
        } else {
            set kind other
        }
        set area [expr {[$box dx] * [$box dy] / double($dbu * $dbu)}]
        dict set demand $key [expr {([dict exists $demand $key] ? [dict get $demand $key] : 0.0)
            + $area * [dict get $decap_switching $kind] * $decap_target * $decap_margin / $decap_gate_density}]
    }
    foreach key [lsort -unique $hot_cells] {
        lassign $key column line
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                dict set hot_bins [list [expr {$column + $dx}] [expr {$line + $dy}]] 1
            }
        }
    }

    # FREE STRETCHES
    # Each free run of a row is cut into stretches of at most decap_stretch.
    set stretch_sites [expr {int($decap_stretch * $dbu / $site_width)}]
    set stretches {}
    set free {}
    set free_sites 0
    foreach run [decap_free_runs $block $occupied] {
        lassign $run row start_site end_site
        lassign [$row getOrigin] row_x row_y
        incr free_sites [expr {$end_site - $start_site}]
        set pieces [expr {int(ceil(($end_site - $start_site) / double($stretch_sites)))}]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            set first [expr {$start_site + $piece * ($end_site - $start_site) / $pieces}]
            set last [expr {$start_site + ($piece + 1) * ($end_site - $start_site) / $pieces}]
            set key [list [expr {($row_x + ($first + $last) / 2 * $site_width) / $bin}] [expr {($row_y + $row_height / 2) / $bin}]]
            lappend stretches [list $row $first $last $key]
            dict set free $key [expr {([dict exists $free $key] ? [dict get $free $key] : 0.0) + ($last - $first) * $site_area}]
        }
    }

    # SHARES BY BIN
    # A bin keeps half of its free sites where its demand allows, and down to a fifth where it does
    # not. Bins of the lane array keep a fifth. A bin whose demand exceeds even that, that holds a
    # clock driver of drive 16, or that holds or touches NCO registers keeps a tenth, in runs of at
    # least 4 sites. The class figures read these drivers low, since beside the profile stack the
    # NCO's taps and the upper tree levels switch about three times their class average.
    set shares {}
    dict for {key area} $free {
        set needed [expr {[dict exists $demand $key] ? [dict get $demand $key] / $area : 0.0}]
        set share [expr {max($decap_reserve_share, min($decap_base_share, 1.0 - $needed))}]
        set sites $decap_reserve_sites
        set kind [expr {$share < $decap_base_share ? "demand" : "base"}]
        if {[dict exists $lane_registers $key] && [dict get $lane_registers $key] >= $decap_lane_count} {
            set share $decap_reserve_share
            set kind lane
        }
        if {$needed > 1.0 - $decap_reserve_share || [dict exists $hot_bins $key]} {
            set share $decap_hot_share
            set sites $decap_hot_sites
            set kind hot
        }
        dict set shares $key [list $share $sites $kind]
    }

    # PLACEMENT
    # Every stretch keeps its share, and at least its bin's least run, free in one piece at its west
    # end, and decap takes the rest. Decap stays PLACED and dont_touch: repair never removes it, the
    # legalization after repair may shift it to make room, and the router's ECOs lock it with the
    # other cells that they leave alone.
    set number 0
    set placed {}
    foreach stretch $stretches {
        lassign $stretch row first last key
        lassign [dict get $shares $key] share sites kind
        set length [expr {$last - $first}]
        set reserve [expr {max($sites, int(ceil($share * $length)))}]
        set usable [expr {$length - $reserve}]
        set position [expr {$first + $reserve}]
        while {$usable >= $smallest} {
            set name [decap_fitting $sizes $usable]
            set number [decap_create $block $name $row $position decap $number]
            dict incr placed "$kind $name"
            incr position [dict get $sizes $name]
            incr usable -[dict get $sizes $name]
        }
    }
    global_connect

    # REPORT
    set file [open $reports/5_decap.rpt w]
    puts $file [format "spare clusters kept clear %d" [llength [decap_spare_clusters $block]]]
    puts $file [format "free sites before decap %d (%.0f um2)" $free_sites [expr {$free_sites * $site_area}]]
    set total_count 0
    set total_area 0.0
    foreach kind {hot lane demand base} {
        set bins [llength [lmap {key entry} $shares {expr {[lindex $entry 2] eq $kind ? $key : [continue]}}]]
        puts $file [format "%-6s bins %d" $kind $bins]
        foreach name $decap_masters {
            if {[dict exists $placed "$kind $name"]} {
                set count [dict get $placed "$kind $name"]
                set area [expr {$count * [dict get $sizes $name] * $site_area}]
                puts $file [format "%-6s %-28s %7d cells %10.0f um2" $kind $name $count $area]
                incr total_count $count
                set total_area [expr {$total_area + $area}]
            }
        }
    }
    puts $file [format "decap cells %d" $total_count]
    puts $file [format "decap area um2 %.0f" $total_area]
    puts $file [format "decap share of free sites %.3f" [expr {$free_sites ? $total_area / ($free_sites * $site_area) : 0}]]
    close $file
    puts [read [set file [open $reports/5_decap.rpt]]][close $file]
}
