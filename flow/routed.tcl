# ROUTED DATABASE
# Procedures of the stages that change a routed database.

# The open extractor with sign-off's settings reads the DEF of the database, and the SPEF of each
# corner is read back.
set flow_dir [file dirname [info script]]
proc read_parasitics {name {corners {ss ff}}} {
    global flow_dir
    set def $::env(DESIGN_DIR)/$name.def
    write_def $def
    foreach corner $corners {
        set spef $::env(DESIGN_DIR)/${name}_$corner.spef
        exec env EXTRACT_CORNER=$corner EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
            openroad -no_splash -exit -threads $::env(THREADS) [file join $flow_dir extract.tcl] \
            > $::env(DESIGN_DIR)/logs/${name}_$corner.log 2>@1
        if {[llength $corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
}

# ECO ROUTE
# Cells outside the change are locked, so that only new and resized cells move, and every net on
# a pin of a changed cell is routed again.
proc eco_route {changed} {
    global block reports
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
    foreach name $changed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
}
