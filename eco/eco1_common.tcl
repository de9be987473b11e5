# Procedures shared by the ECO's placement, routing and post-route repair. They work on the
# database in $block, place new cells only in runs of filler cells, and route only the nets given.

# STAGE
# A stage reads the libraries of both corners, its start database and the functional constraints,
# or the constraints of the mode given.
proc open_eco_stage {database {sdc ""}} {
    global block eco_dir reports signal_layers clock_layers dont_use_cells
    read_libraries
    read_db $database
    source [expr {$sdc eq "" ? $::env(SDC_FUNC) : $sdc}]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set block [ord::get_db_block]
    set eco_dir $::env(ECO_DIR)
    set reports $eco_dir/reports
}

# NAMES
# The netlists write hierarchical names with plain brackets, the database keeps them escaped.
proc find_object {kind name} {
    global block
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}

# The names given that are nets of the database, sorted, one a line.
proc write_net_list {path names} {
    set file [open $path w]
    foreach name [lsort $names] {
        if {[find_object Net $name] ne "NULL"} {
            puts $file $name
        }
    }
    close $file
}

# The lines of one section of a stage's report, trimmed.
proc report_section {path heading} {
    set lines {}
    set inside 0
    set found 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\S} $line]} {
            set inside [string match "$heading*" $line]
            incr found $inside
        } elseif {$inside && [string trim $line] ne ""} {
            lappend lines [string trim $line]
        }
    }
    close $file
    if {!$found} {
        error "$path has no section '$heading'"
    }
    return $lines
}

proc net_of {name} {
    global block
    set net [find_object Net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# The nets on a pin of a new cell, sorted.
proc new_nets {} {
    global new_cells
    set nets {}
    foreach name $new_cells {
        foreach iterm [[find_object Inst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [lsort [dict keys $nets]]
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# FREE SITES
# New cells go into runs of filler cells only. Filler sites are kept at each end of a run, so
# that no new cell abuts a master that the spacing rule pads, and so that the router reaches the
# new pins without taking up the wires of the neighbours.

# The filler runs of the layout, and the routed li1 and met1 shapes within 150 um of the aims.
proc read_free_sites {aims} {
    global block fill_cells site_width fill_margin fillers row_orient row_shapes
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set fill_margin [expr {3 * $site_width}]
    set fillers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $fill_cells $master] >= 0} {
            set box [$inst getBBox]
            dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
    set row_orient {}
    foreach row [$block getRows] {
        dict set row_orient [[$row getBBox] yMin] [$row getOrient]
    }
    set aim_x [lmap aim $aims {lindex $aim 0}]
    set aim_y [lmap aim $aims {lindex $aim 1}]
    set region_x0 [expr {[tcl::mathfunc::min {*}$aim_x] - 150000}]
    set region_x1 [expr {[tcl::mathfunc::max {*}$aim_x] + 150000}]
    set region_y0 [expr {[tcl::mathfunc::min {*}$aim_y] - 150000}]
    set region_y1 [expr {[tcl::mathfunc::max {*}$aim_y] + 150000}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set row_shapes {}
    foreach shape [met1_shapes $region_x0 $region_y0 $region_x1 $region_y1] {
        lassign $shape sx0 sy0 sx1 sy1
        foreach y [dict keys $row_orient] {
            if {$sy1 > $y && $sy0 < $y + $row_height} {
                dict lappend row_shapes $y [list $sx0 $sx1]
            }
        }
    }
    puts "ECO: [llength [concat {*}[dict values $row_shapes]]] routed li1 and met1 shapes read near the patch"
}

proc filler_runs {y} {
    global fillers
    set runs {}
    set start {}
    set end {}
    set names {}
    foreach cell [lsort -integer -index 0 [dict get $fillers $y]] {
        lassign $cell x0 x1 name
        if {$end ne {} && $x0 == $end} {
            set end $x1
            lappend names $name
        } else {
            if {$start ne {}} {
                lappend runs [list $start $end $names]
            }
            lassign [list $x0 $x1 [list $name]] start end names
        }
    }
    if {$start ne {}} {
        lappend runs [list $start $end $names]
    }
    return $runs
}

set removed_fill {}
set fill_cost 5000                 ;# 5 um of distance for each filler cell taken
set wire_cost 100000               ;# 100 um for each routed met1 shape over the cell

# ROUTED MET1
# Signal wires and vias of the start layout may pass over filler cells on li1 and met1, where a
# new cell's pins would short them, and the router would then take up the neighbours' wires. The
# shapes near the patch are read once, and a place over one of them is avoided.
proc met1_shapes {x0 y0 x1 y1} {
    global block
    set shapes {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
            continue
        }
        $decoder begin $wire
        set previous {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
                    || $opcode == $odb::dbWireDecoder_SHORT} {
                set previous {}
            } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                set layer [$decoder getLayer]
                if {$previous ne {} && $layer ne "NULL" && [$layer getName] in {li1 met1}} {
                    lassign $previous xa ya
                    lassign $point xb yb
                    lappend shapes [list [expr {min($xa, $xb) - 200}] [expr {min($ya, $yb) - 200}] \
                                         [expr {max($xa, $xb) + 200}] [expr {max($ya, $yb) + 200}]]
                }
                set previous $point
            } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA && $previous ne {}} {
                if {[[[$decoder getTechVia] getBottomLayer] getName] in {li1 met1}} {
                    lassign $previous xa ya
                    lappend shapes [list [expr {$xa - 300}] [expr {$ya - 300}] [expr {$xa + 300}] [expr {$ya + 300}]]
                }
            }
        }
    }
    return $shapes
}

# Widest cells first, each at the start in a filler run that is nearest its aim.
proc place_in_fill {aims} {
    global block fillers row_orient site_width fill_margin removed_fill fill_cost wire_cost row_shapes
    set names [lsort -command {apply {{a b} {
        global block
        expr {[[[$block findInst $b] getMaster] getWidth] - [[[$block findInst $a] getMaster] getWidth]}}}} [dict keys $aims]]
    foreach name $names {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        set aim [dict get $aims $name]
        set best {}
        foreach y [dict keys $fillers] {
            if {abs($y - [lindex $aim 1]) > 100000} {
                continue
            }
            foreach run [filler_runs $y] {
                lassign $run x0 x1
                if {$x1 - $x0 < $width + 2 * $fill_margin} {
                    continue
                }
                # Starts at filler edges take the fewest filler cells.
                set starts [list [expr {min(max([lindex $aim 0] - $width / 2, $x0 + $fill_margin), $x1 - $fill_margin - $width)}]]
                foreach filler [dict get $fillers $y] {
                    lassign $filler f0 f1
                    foreach start [list $f0 [expr {$f1 - $width}]] {
                        if {$start >= $x0 + $fill_margin && $start + $width <= $x1 - $fill_margin} {
                            lappend starts $start
                        }
                    }
                }
                foreach x $starts {
                    set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
                    set taken 0
                    foreach filler [dict get $fillers $y] {
                        lassign $filler f0 f1
                        if {$f1 > $x && $f0 < $x + $width} {
                            incr taken
                        }
                    }
                    set crossed 0
                    if {[dict exists $row_shapes $y]} {
                        foreach span [dict get $row_shapes $y] {
                            if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
                                incr crossed
                            }
                        }
                    }
                    set cost [expr {[distance [list [expr {$x + $width / 2}] $y] $aim] + $taken * $fill_cost
                                    + $crossed * $wire_cost}]
                    if {$best eq {} || $cost < [lindex $best 0]} {
                        set best [list $cost $x $y]
                    }
                }
            }
        }
        if {$best eq {}} {
            error "no free run of filler sites near $name"
        }
        lassign $best cost x y
        set kept {}
        foreach filler [dict get $fillers $y] {
            lassign $filler f0 f1 filler_name
            if {$f1 > $x && $f0 < $x + $width} {
                lappend removed_fill "$filler_name [[[$block findInst $filler_name] getMaster] getName]"
                odb::dbInst_destroy [$block findInst $filler_name]
            } else {
                lappend kept $filler
            }
        }
        dict set fillers $y $kept
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# LEGALITY
# Every cell outside the list of new cells is locked, so that the detailed placer can move only
# the new cells, and the filler cells are put back around them.
proc legalize_new_cells {} {
    global block new_cells npc_padded_cells fill_cells
    set new {}
    foreach name $new_cells {
        dict set new $name 1
    }
    set statuses {}
    foreach inst [$block getInsts] {
        if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend statuses $inst
        }
    }
    set_placement_padding -masters $npc_padded_cells -left 1 -right 1
    detailed_placement
    foreach inst $statuses {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    filler_placement $fill_cells
    global_connect
}

# INCREMENTAL ROUTING
# The incremental router takes a net as changed when one of its pins is connected again after
# the start, so each net has its wires taken out and its first pin connected anew. A repair adds
# diodes beside the pins, so it runs only when the new wires break an antenna ratio.
proc reroute_nets {nets drc_report antenna_report} {
    global layer_adjustments diode_cell antenna_margin
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    set violations [check_antennas -report_file $antenna_report]
    puts "ECO: $violations antenna violations after routing"
    if {$violations > 0} {
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        detailed_route -output_drc $drc_report -verbose 1
        check_antennas -report_file $antenna_report
    }
}

# SIGN-OFF'S EXTRACTION
# The open extractor with sign-off's settings reads the DEF in a session of its own, as in the
# release's routed trim. The layout tool's own extractor reads the far ends of long nets a few
# percent faster, and is read beside it for the record only.
proc read_signoff_parasitics {name} {
    global eco_dir flow_dir
    set def $eco_dir/$name.def
    write_def $def
    foreach corner {ss ff} {
        set spef $eco_dir/${name}_$corner.spef
        exec env EXTRACT_CORNER=$corner EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
            openroad -no_splash -exit -threads $::env(THREADS) [file join $flow_dir extract.tcl] \
            > $eco_dir/logs/${name}_$corner.log 2>@1
        read_spef -corner $corner $spef
    }
}

# LIMITS
# The slew at the worst pin and the capacitance at the driver of each net, each with its limit,
# read from the timer's limit report at ss. A net with neither in the report stops the stage.
proc net_limits {name} {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        set net [get_nets -quiet [string map {\\ {}} $name]]
    }
    if {$net eq ""} {
        error "new net $name is not in the timing graph"
    }
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -net $net -verbose -corner ss -digits 4
    }
    set result {}
    set section {}
    set pin {}
    foreach line [split $text \n] {
        if {[regexp {^max slew\s*$} $line]} {
            set section slew
        } elseif {[regexp {^max capacitance\s*$} $line]} {
            set section cap
        } elseif {[regexp {^Pin (\S+) } $line -> pin]} {
        } elseif {[regexp {^max (slew|capacitance)\s+([-0-9.]+)\s*$} $line -> kind limit]} {
            dict set result ${section}_limit $limit
            dict set result ${section}_pin $pin
        } elseif {[regexp {^(slew|capacitance)\s+([-0-9.]+)\s*$} $line -> kind value]} {
            dict set result $section $value
        } elseif {[regexp {^(Slack|-+)|^\s*$} $line]} {
        } else {
            error "unparsed line in the limit report of $name: '$line'"
        }
    }
    if {![dict exists $result slew] && ![dict exists $result cap]} {
        error "the limit report of $name has no slew and no capacitance check"
    }
    return $result
}

# FINAL VIEWS AND GDS
# The stream is written in the hand-off form (no flow markings, boundary without the keep-out), so
# that the file that sign-off's decks read is the file that is delivered.
proc write_final_views {} {
    global eco_dir flow_dir fill_cells tap_master macro_masters cell_gds sram_gds_dir keepout_size
    write_db $eco_dir/6_final.odb
    write_def $eco_dir/6_final.def
    write_verilog -remove_cells [concat $fill_cells $tap_master] $eco_dir/6_final.v

    set technology $eco_dir/6_final.lyt
    file copy -force $::env(PLATFORM_DIR)/sky130hd.lyt $technology
    set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [lmap macro $macro_masters {file normalize $::env(VIEWS_DIR)/$macro.lef}]]
    set gds_files [concat $cell_gds [lmap macro $macro_masters {file join $sram_gds_dir $macro.gds}]]
    exec klayout -zz -r $flow_dir/stream_gds.py \
        -rd tech=[file normalize $technology] -rd def_file=[file normalize $eco_dir/6_final.def] \
        -rd lefs=[join [lmap path $lefs {file normalize $path}]] -rd gds_files=[join $gds_files] \
        -rd out_file=[file normalize $eco_dir/6_final.stream.gds] >@ stdout 2>@ stderr
    exec $::env(PYTHON_EXE) scripts/handoff_gds.py --input $eco_dir/6_final.stream.gds --output $eco_dir/6_final.tmp.gds \
        --layer-map $::env(PLATFORM_DIR)/sky130hd.lyt --keepout $keepout_size >@ stdout 2>@ stderr
    file delete $eco_dir/6_final.stream.gds
    file rename -force $eco_dir/6_final.tmp.gds $eco_dir/6_final.gds
}
