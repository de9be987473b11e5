set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports

# SCRATCH SESSION
# The router takes up and moves the wires of nets next to the ones it routes, the clock trunks
# and met4 too, whatever their wire type. So this session reads the edited DEF and holds every
# other net as special wiring, which it can't move, routes the changed nets on met1 to met3, and
# writes them for the splice into the edited layout.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $macro_masters {
    read_lef $::env(VIEWS_DIR)/$macro.lef
}
read_def $eco_dir/b1_edit.def
set block [ord::get_db_block]

set changed {}
set file [open $reports/b1_changed_nets.txt]
while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "changed net $name is missing or still has wires"
    }
    dict set changed $name 1
}
close $file

# HELD NETS
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    if {[set wire [$net getWire]] eq "NULL"} {
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO: $held nets held as special wiring, [dict size $changed] nets to route"

# ROUTE ON MET1 TO MET3
# No diode or repeater can be added, so the router cures an antenna by layer changes alone, and
# the stage stops if one is left.
set_routing_layers -signal met1-met3 -clock met1-met3
foreach {layer adjustment} $layer_adjustments {
    if {$layer ne "met4"} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -guide_file $eco_dir/b1_route.guide
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -no_timing -bridge_antennas \
    -output_drc $reports/b1_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/b1_route_antennas.rpt]
set opens [check_wiring -verbose]
puts "ECO: $antennas antenna violations and $opens wiring faults after routing"
if {$antennas || $opens} {
    error "the changed nets leave $antennas antenna violations and $opens wiring faults"
}

# Only the changed nets may have regular wiring here, and none above met3.
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    if {![dict exists $changed [$net getName]]} {
        error "net [$net getName] was routed but is not a changed net"
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getName] ni {li1 met1 met2 met3}} {
            error "net [$net getName] has wire on [$layer getName]"
        }
    }
}
# The held shapes are dropped before the DEF is written, since only the changed nets are taken
# from it.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
    }
}
write_def $eco_dir/b1_route_scratch.def
