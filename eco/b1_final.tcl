set ::clock_tree_built 1
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source [file join [file dirname [info script]] eco1_common.tcl]
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports

# ROUTED LAYOUT
read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $macro_masters {
    read_lef $::env(VIEWS_DIR)/$macro.lef
}
read_def $eco_dir/b1_route.def
set block [ord::get_db_block]
set file [open $eco_dir/b1_dont_touch.txt]
set count 0
while {[gets $file line] >= 0} {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "dont_touch $kind $name is not in the routed layout"
    }
    $object setDoNotTouch 1
    incr count
}
close $file
puts "ECO: dont_touch set again on $count cells and nets"

# PORT ORDER
# The DEF lists ports by name, while B0's database holds the supply ports last, as the abstract and
# the netlist do. Both supply ports are made again at the end with the same shapes.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set io_type [$bterm getIoType]
    set sig_type [$bterm getSigType]
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io_type
    $bterm setSigType $sig_type
    $bterm setSpecial
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus $status
        foreach box $boxes {
            odb::dbBox_create $bpin {*}$box
        }
    }
}

# CHECKS
check_placement -verbose
set antennas [check_antennas -report_file $reports/b1_final_antennas.rpt]
set opens [check_wiring -verbose]
if {$antennas || $opens} {
    error "the routed layout has $antennas antenna violations and $opens wiring faults"
}

# CHANGED NETS ON SIGN-OFF'S EXTRACTION
# No repair may run, so every changed net must stay 5% under its slew and capacitance limits at ss
# as routed, and the stage stops on one that does not.
set ::clock_tree_built 1
source $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_signoff_parasitics b1_final
set limit_share 0.95
set rows {}
set over {}
set file [open $reports/b1_changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed {
    set limits [net_limits $name]
    set share 0.0
    set fields {}
    foreach kind {slew cap} {
        if {[dict exists $limits $kind]} {
            set share [expr {max($share, [dict get $limits $kind] / [dict get $limits ${kind}_limit])}]
            lappend fields [format "%s %.4f of %.4f" $kind [dict get $limits $kind] [dict get $limits ${kind}_limit]]
        }
    }
    lappend rows [format "  %-30s %.3f  %s" $name $share [join $fields ", "]]
    if {$share > $limit_share} {
        lappend over $name
    }
}
set file [open $reports/b1_final.rpt w]
puts $file "limit share [format %.2f $limit_share]"
puts $file "changed nets [llength $rows], sign-off's extraction at ss"
puts $file [join [lsort -real -decreasing -index 1 $rows] \n]
puts $file "nets over the limit share [llength $over]"
close $file
puts [read [set file [open $reports/b1_final.rpt]]][close $file]
if {[llength $over]} {
    error "changed nets over [expr {100 * $limit_share}]% of a limit: $over"
}

# FINAL VIEWS AND GDS
write_final_views
