set limit 0.08                     ;# hold buffers over standard-cell area
# Names that hold repair gives its cells, and the scan clock delay of release 1.2, which mends hold
# between the trees in capture.
set hold_patterns {hold* eco2_scan_*}
set physical_pattern {*__fill_* *__decap_* *__tapvpwrvgnd_*}

proc check {} {
    global limit hold_patterns physical_pattern
    set database $::env(HOLD_DB)
    if {![file readable $database]} {
        error "missing input $database"
    }
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set physical 0
        foreach pattern $physical_pattern {
            if {[string match $pattern [$master getName]]} {
                set physical 1
            }
        }
        if {$physical} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        set hold 0
        foreach pattern $hold_patterns {
            if {[string match $pattern [$inst getName]]} {
                set hold 1
            }
        }
        if {$hold} {
            if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
                error "[$inst getName] is named as a hold cell but is a [$master getName]"
            }
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    if {$cell_area == 0} {
        error "no standard cells in $database"
    }
    set share [expr {$hold_area / $cell_area}]
    puts [format "%-4s hold buffers %d cells, %.0f of %.0f um2 standard-cell area, %.2f%% (limit %.0f%%)" \
        [expr {$share < $limit ? "PASS" : "FAIL"}] $hold_count $hold_area $cell_area [expr {100 * $share}] \
        [expr {100 * $limit}]]
    return [expr {$share < $limit}]
}

if {[catch check passed]} {
    puts "FAIL hold buffer check: $passed"
    exit 1
}
if {!$passed} {
    exit 1
}
