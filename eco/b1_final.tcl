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

# FINAL VIEWS AND GDS
write_final_views
