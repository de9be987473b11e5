# Takes out every spare cluster whose tie cell lies west of bin 3, between the keep-out and the
# north row, with the tie nets of those clusters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [list 0 [expr {300 * $dbu}] [expr {320 * $dbu}] [expr {1160 * $dbu}]]

set removed {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_tie$} [$inst getName] - cluster]} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend removed $cluster
    }
}
if {![llength $removed]} {
    error "no spare cluster in the region"
}

# The tie nets are dont_touch, which stops the removal of their pins.
foreach cluster $removed {
    foreach suffix {lo hi} {
        set net [$block findNet spare_${cluster}_$suffix]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
    foreach inst [$block getInsts] {
        if {[string match spare_${cluster}_* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
    foreach suffix {lo hi} {
        set net [$block findNet spare_${cluster}_$suffix]
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
puts "removed clusters [join $removed { }]"
write_db $::env(SPARE_FAULT_OUT)
