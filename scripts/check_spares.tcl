source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]
source [file join [file dirname [info script]] spare_map.tcl]

if {[[ord::get_db] getChip] eq "NULL"} {
    error "no database: open the layout at startup (-db)"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed [expr {[info exists ::env(SPARE_CHECK_ROUTED)] && $::env(SPARE_CHECK_ROUTED) eq "1"}]
set use_percentile 95.0            ;# no cluster above this percentile of met2 and met3 use
set use_bin 10.0                   ;# um, square bins of the use map

set failures 0
proc result {name pass value} {
    puts [format "%-4s %-16s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $value]
    if {!$pass} {
        incr ::failures
    }
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]]
}

set records [spare_records]
set used [spare_used_roles]
set spare_insts {}
foreach record $records {
    dict set spare_insts [dict get $record instance] [$block findInst [dict get $record instance]]
}

# MIX
set expected {}
foreach {label master_name count} $spare_mix {
    dict incr expected $master_name $count
}
dict incr expected $spare_tie_master
set clusters {}
foreach record $records {
    dict lappend clusters [dict get $record cluster] $record
}
set mix_faults {}
dict for {cluster members} $clusters {
    set found {}
    foreach record $members {
        dict incr found [dict get $record master]
    }
    dict for {master_name count} $expected {
        set present [expr {[dict exists $found $master_name] ? [dict get $found $master_name] : 0}]
        if {$present != $count} {
            lappend mix_faults "$cluster has $present [regsub {^sky130_fd_sc_hd__} $master_name {}]"
        }
    }
    if {[dict size $found] != [dict size $expected]} {
        lappend mix_faults "$cluster has masters outside the mix"
    }
}
set spare_area 0.0
dict for {name inst} $spare_insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set logic_area 0.0
set logic {}
foreach inst [$block getInsts] {
    if {[spare_reach_cell $inst]} {
        set master [$inst getMaster]
        set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend logic $inst
    }
}
result mix [expr {[dict size $clusters] > 0 && ![llength $mix_faults]}] \
    [format "%d clusters, %d spares, %.0f um2 (%.2f%% of %.0f um2 of logic) %s" [dict size $clusters] [llength $records] \
        $spare_area [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0}] $logic_area [lrange $mix_faults 0 4]]

# PLACEMENT
set core [$block getCoreArea]
set keepout [expr {round($keepout_size * $dbu)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set place_faults {}
set halo [expr {round($macro_halo * $dbu)}]
dict for {name inst} $spare_insts {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend place_faults "$name [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend place_faults "$name outside the core"
    }
    if {[$box xMin] < $keepout && [$box yMin] < $keepout} {
        lappend place_faults "$name in the keep-out"
    }
    foreach macro $macros {
        if {[$box xMin] < [$macro xMax] + $halo && [$box xMax] > [$macro xMin] - $halo
            && [$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo} {
            lappend place_faults "$name on a macro"
        }
    }
}
result placement [expr {![llength $place_faults]}] "every spare fixed in the core, off the macros and the keep-out [lrange $place_faults 0 4]"

# REACH
# Every logic cell against the nearest spare of each kind, centre to centre. Clusters are taken
# in order of the distance to their box until no nearer spare can remain.
set kinds [lmap {label master_name count} $spare_mix {set master_name}]
set cluster_boxes {}
set cluster_places {}
dict for {cluster members} $clusters {
    set xs {}
    set ys {}
    foreach record $members {
        if {[dict exists $used [dict get $record instance]]} {
            continue
        }
        set inst [dict get $spare_insts [dict get $record instance]]
        lassign [centre_of $inst] x y
        lappend xs $x
        lappend ys $y
        dict lappend cluster_places $cluster [list [dict get $record master] $x $y]
    }
    dict set cluster_boxes $cluster [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set worst {}
foreach kind $kinds {
    dict set worst $kind [list -1 -]
}
foreach inst $logic {
    lassign [centre_of $inst] x y
    set order {}
    dict for {cluster box} $cluster_boxes {
        lappend order [list [box_distance $x $y $box] $cluster]
    }
    set nearest {}
    foreach entry [lsort -real -index 0 $order] {
        lassign $entry distance cluster
        if {[dict size $nearest] == [llength $kinds] && $distance >= [tcl::mathfunc::max {*}[dict values $nearest]]} {
            break
        }
        foreach place [dict get $cluster_places $cluster] {
            lassign $place master_name spare_x spare_y
            if {$master_name ni $kinds} {
                continue
            }
            set reach [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {![dict exists $nearest $master_name] || $reach < [dict get $nearest $master_name]} {
                dict set nearest $master_name $reach
            }
        }
    }
    foreach kind $kinds {
        set reach [expr {[dict exists $nearest $kind] ? [dict get $nearest $kind] : 1e9}]
        if {$reach > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $reach [$inst getName]]
        }
    }
}
set reach_faults {}
foreach kind $kinds {
    lassign [dict get $worst $kind] reach name
    set short [regsub {^sky130_fd_sc_hd__} $kind {}]
    puts [format "     reach %-10s worst %7.1f um at %s" $short $reach $name]
    if {$reach > $spare_reach} {
        lappend reach_faults [format "%s %.1f um at %s" $short $reach $name]
    }
}
# After a metal fix the reach of the spares left is reported, since the fix uses up the spares
# nearest its logic by intent.
if {[dict size $used]} {
    puts [format "NOTE reach_left       %d logic cells against the %d spares left, beyond %.0f um: %s" [llength $logic] \
        [expr {[llength $records] - [dict size $used]}] $spare_reach [expr {[llength $reach_faults] ? $reach_faults : "none"}]]
} else {
    result reach [expr {[llength $logic] > 0 && ![llength $reach_faults]}] \
        "[llength $logic] logic cells within $spare_reach um of each kind [lrange $reach_faults 0 4]"
}

# Each domain's scan flops against the spare flops of that domain, for a register added later.
set domain_flops {}
foreach record $records {
    if {[string match *sdf* [dict get $record master]]} {
        set inst [dict get $spare_insts [dict get $record instance]]
        dict lappend domain_flops [dict get $record domain] [centre_of $inst]
    }
}
set domain_faults {}
set domain_worst {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [is_spare $inst]} {
        continue
    }
    set domain [clock_root [$inst findITerm CLK]]
    lassign [centre_of $inst] x y
    set reach 1e9
    foreach place [expr {[dict exists $domain_flops $domain] ? [dict get $domain_flops $domain] : {}}] {
        set reach [expr {min($reach, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
    }
    if {![dict exists $domain_worst $domain] || $reach > [lindex [dict get $domain_worst $domain] 0]} {
        dict set domain_worst $domain [list $reach [$inst getName]]
    }
}
dict for {domain entry} $domain_worst {
    lassign $entry reach name
    puts [format "     reach flops of %-8s worst %7.1f um at %s" $domain $reach $name]
    if {$reach > $spare_reach} {
        lappend domain_faults [format "%s %.1f um at %s" $domain $reach $name]
    }
}
result domain_reach [expr {![llength $domain_faults]}] \
    "every scan flop within $spare_reach um of a spare flop of its domain [lrange $domain_faults 0 3]"

# TIES
# Inputs other than the clock and scan pins go to the tie cell of their own cluster, the flops'
# reset pins to its high output.
set tie_faults {}
foreach record $records {
    set name [dict get $record instance]
    set inst [dict get $spare_insts $name]
    if {[dict get $record master] eq $spare_tie_master || [dict exists $used $name]} {
        continue
    }
    set tie spare_[dict get $record cluster]_tie
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in {CLK SCD SCE}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend tie_faults "$name/$pin floating"
            continue
        }
        set driver -
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver "[[$other getInst] getName]/[[$other getMTerm] getName]"
            }
        }
        if {![string match $tie/* $driver]} {
            lappend tie_faults "$name/$pin on [$net getName] from $driver"
        } elseif {$pin eq "RESET_B" && $driver ne "$tie/HI"} {
            lappend tie_faults "$name/RESET_B held in reset from $driver"
        }
    }
}
result ties [expr {![llength $tie_faults]}] "every input of the [expr {[llength $records] - [dict size $used]}] spares left tied in its cluster [lrange $tie_faults 0 4]"

# USED SPARES
# A spare taken by a metal fix has every input on a driven net and drives loads of its own.
if {[dict size $used]} {
    set use_faults {}
    dict for {name role} $used {
        if {![dict exists $spare_insts $name]} {
            lappend use_faults "$name is no spare of the layout"
            continue
        }
        foreach iterm [[dict get $spare_insts $name] getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend use_faults "$name/$pin floating"
            } elseif {[$iterm isInputSignal]} {
                set drivers [llength [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]]
                if {$drivers != 1 && ![llength [$net getBTerms]]} {
                    lappend use_faults "$name/$pin on [$net getName] with $drivers drivers"
                }
            } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
                lappend use_faults "$name/$pin drives nothing"
            }
        }
    }
    result used [expr {![llength $use_faults]}] "[dict size $used] spares in use, every pin connected [lrange $use_faults 0 4]"
}

# DONT_TOUCH
set touch_faults {}
foreach record $records {
    set inst [dict get $spare_insts [dict get $record instance]]
    set flop [string match *sdf* [dict get $record master]]
    if {$flop && [$inst isDoNotTouch]} {
        lappend touch_faults "[$inst getName] dont_touch"
    } elseif {!$flop && ![$inst isDoNotTouch]} {
        lappend touch_faults "[$inst getName] free"
    }
}
result dont_touch [expr {![llength $touch_faults]}] "gates and tie cells dont_touch, flops free [lrange $touch_faults 0 4]"

# CLOCKS AND CHAINS
# A spare flop hangs on the base tree of its domain: its clock pin traces to the domain's clock mux
# through buffers and inverters alone, past no clock gate and not through the early branch.
set clock_faults {}
set chain_faults {}
set roots {}
set chained {}
foreach record $records {
    if {![string match *sdf* [dict get $record master]]} {
        continue
    }
    set name [dict get $record instance]
    set inst [dict get $spare_insts $name]
    lassign [spare_clock_trace [$inst findITerm CLK]] domain root cells
    if {$domain eq ""} {
        lappend clock_faults "$name clock [dict get $record clock_net] reaches no clock mux"
    }
    foreach cell $cells {
        set master_name [[[$block findInst $cell] getMaster] getName]
        if {[regexp {dlclkp} $master_name] || [string match clk_core_early* $cell]} {
            lappend clock_faults "$name behind $cell"
        }
    }
    dict lappend roots "$domain [dict get $record root]" $name
    set chain [dict get $record chain]
    if {$chain eq "-"} {
        lappend chain_faults "$name in no chain"
    } elseif {($chain < $scan_chains_core ? "clk_core" : "pclk") ne $domain} {
        lappend chain_faults "$name of $domain in chain $chain"
    } else {
        dict lappend chained $chain [dict get $record position]
    }
}
dict for {root names} $roots {
    puts [format "     clock %-24s %3d spare flops" $root [llength $names]]
}
result clocks [expr {[dict size $roots] > 0 && ![llength $clock_faults]}] \
    "spare flops on the base tree of their domain [lrange $clock_faults 0 4]"
dict for {chain positions} [lsort -stride 2 -integer -index 0 $chained] {
    puts [format "     chain %d   %3d spare flops, first at %d" $chain [llength $positions] [tcl::mathfunc::min {*}$positions]]
}
result chains [expr {![llength $chain_faults]}] "every spare flop in a chain of its domain [lrange $chain_faults 0 4]"

# MET2 AND MET3 USE
# Wire length on met2 and met3 in square bins over the logic (bins clear of the macros and the
# keep-out), and each cluster's mean over the bins under it, ranked in that distribution.
if {$routed} {
    array set use {}
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
            continue
        }
        incr wired
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer {}
        set last {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                                $odb::dbWireDecoder_VWIRE]} {
                set layer [[$decoder getLayer] getName]
                set last {}
            } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                set layer [[$decoder getLayer] getName]
            } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne "" && $layer in {met2 met3}} {
                    lassign $last x0 y0
                    lassign $point x1 y1
                    set x0 [expr {$x0 / double($dbu)}]
                    set x1 [expr {$x1 / double($dbu)}]
                    set y0 [expr {$y0 / double($dbu)}]
                    set y1 [expr {$y1 / double($dbu)}]
                    if {$y0 == $y1} {
                        set low [expr {min($x0, $x1)}]
                        set high [expr {max($x0, $x1)}]
                        set row [expr {int($y0 / $use_bin)}]
                        for {set column [expr {int($low / $use_bin)}]} {$column * $use_bin < $high} {incr column} {
                            set length [expr {min($high, ($column + 1) * $use_bin) - max($low, $column * $use_bin)}]
                            set use($column,$row) [expr {([info exists use($column,$row)] ? $use($column,$row) : 0.0) + $length}]
                        }
                    } else {
                        set low [expr {min($y0, $y1)}]
                        set high [expr {max($y0, $y1)}]
                        set column [expr {int($x0 / $use_bin)}]
                        for {set row [expr {int($low / $use_bin)}]} {$row * $use_bin < $high} {incr row} {
                            set length [expr {min($high, ($row + 1) * $use_bin) - max($low, $row * $use_bin)}]
                            set use($column,$row) [expr {([info exists use($column,$row)] ? $use($column,$row) : 0.0) + $length}]
                        }
                    }
                }
                set last $point
            }
        }
        odb::delete_dbWireDecoder $decoder
    }
    set spares::core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
        [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
    set spares::blocked [list [list 0.0 0.0 $keepout_size $keepout_size]]
    foreach macro $macros {
        lappend spares::blocked [list [expr {[$macro xMin] / double($dbu)}] [expr {[$macro yMin] / double($dbu)}] \
            [expr {[$macro xMax] / double($dbu)}] [expr {[$macro yMax] / double($dbu)}]]
    }
    set values {}
    for {set column [expr {int([$core xMin] / $dbu / $use_bin)}]} {($column + 1) * $use_bin <= [$core xMax] / double($dbu)} {incr column} {
        for {set row [expr {int([$core yMin] / $dbu / $use_bin)}]} {($row + 1) * $use_bin <= [$core yMax] / double($dbu)} {incr row} {
            set box [list [expr {$column * $use_bin}] [expr {$row * $use_bin}] [expr {($column + 1) * $use_bin}] [expr {($row + 1) * $use_bin}]]
            if {[spares::box_is_free $box]} {
                lappend values [expr {[info exists use($column,$row)] ? $use($column,$row) : 0.0}]
            }
        }
    }
    set values [lsort -real $values]
    set count [llength $values]
    proc percentile {values share} {
        return [lindex $values [expr {min([llength $values] - 1, int($share / 100.0 * [llength $values]))}]]
    }
    if {$wired == 0 || $count == 0 || [lindex $values end] == 0} {
        result routing_use 0 "no met2 or met3 wiring in a database that should be routed"
    } else {
        puts [format "     met2+met3 um per %.0f um bin over %d bins: median %.1f, p90 %.1f, p95 %.1f, max %.1f" \
            $use_bin $count [percentile $values 50] [percentile $values 90] [percentile $values $use_percentile] [lindex $values end]]
        set use_faults {}
        set highest {0 -}
        set fix_notes {}
        set fixed_clusters {}
        dict for {name role} $used {
            dict set fixed_clusters [lindex [split $name _] 1] 1
        }
        dict for {cluster box} $cluster_boxes {
            lassign $box x0 y0 x1 y1
            set sum 0.0
            set bins 0
            for {set column [expr {int($x0 / $use_bin)}]} {$column <= int($x1 / $use_bin)} {incr column} {
                for {set row [expr {int($y0 / $use_bin)}]} {$row <= int($y1 / $use_bin)} {incr row} {
                    set sum [expr {$sum + ([info exists use($column,$row)] ? $use($column,$row) : 0.0)}]
                    incr bins
                }
            }
            set mean [expr {$sum / $bins}]
            set below 0
            foreach value $values {
                if {$value >= $mean} {
                    break
                }
                incr below
            }
            set rank [expr {100.0 * $below / $count}]
            puts [format "     use %-4s %6.1f um, percentile %5.1f" $cluster $mean $rank]
            if {$rank > [lindex $highest 0] && ![dict exists $fixed_clusters $cluster]} {
                set highest [list $rank $cluster]
            }
            if {$rank > $use_percentile && [dict exists $fixed_clusters $cluster]} {
                lappend fix_notes [format "%s at percentile %.1f" $cluster $rank]
            } elseif {$rank > $use_percentile} {
                lappend use_faults [format "%s at percentile %.1f" $cluster $rank]
            }
        }
        # The wires of a metal fix run to the clusters that it takes from, so those are reported.
        if {[dict size $used]} {
            puts [format "NOTE routing_use      clusters used by the fix above percentile %.0f: %s" $use_percentile \
                [expr {[llength $fix_notes] ? $fix_notes : "none"}]]
        }
        result routing_use [expr {![llength $use_faults]}] \
            [format "no cluster%s above percentile %.0f of met2+met3 use, highest %s at %.1f %s" \
                [expr {[dict size $used] ? " left untouched by the fix" : ""}] $use_percentile \
                [lindex $highest 1] [lindex $highest 0] [lrange $use_faults 0 4]]
    }
} else {
    puts "     routing_use not measured on a placed database"
}

# SPARE MAP
if {[info exists ::env(SPARE_CHECK_MAP)] && $::env(SPARE_CHECK_MAP) ne ""} {
    write_spare_map $::env(SPARE_CHECK_MAP) $records
}

if {$failures} {
    puts "SPARE CHECK FAIL: $failures checks failed"
    exit 1
}
puts "SPARE CHECK PASS"
