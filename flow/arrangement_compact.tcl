# OUTLINE
# The die area limit of the derivative replaces the 45% starting utilization: 61% on the release's
# basis (the cell area fixed at RTL freeze and the macros, over the core less the keep-out) at
# 1.4:1 gives a core of 2,169.4 by 1,550.4 um and a die of 2,191.4 by 1,572.2 um (3,445,294 um2).
set core_utilization 0.61
set core_aspect 1.4
set core_size {}
# Floorplan check: utilization on placed cells, die width over height, and die area.
set utilization_bounds {0.60 0.68}
set aspect_bounds {1.35 1.45}
set die_area_max 3500000
set pins_in_bus_order 1

# Bin 0 at the west end of the north row: mirrored, its address pins facing bin 1's across their
# channel and its tie-off edge at the core edge (mirrored), or in R0 with a channel to its west,
# which needs a wider core (west).
set bin0_side mirrored

# Expected placement, for the floorplan check: kind, index, orientation and the core edges that
# the macro lies against.
set macro_plan {
    bin 0 MY {north west}
    bin 1 R0 north
    bin 2 R0 north
    bin 5 R0 {north east}
    bin 3 R180 south
    bin 4 R180 south
    profile 1 MX {south east}
    profile 0 R0 east
}

# MACROS
# The floorplan stage finds the macros by master and calls arrange_macros and then constrain_pins.
# Their bodies run at global level, beside the stage's outline variables and helpers.
# North row, west to east: bins 0, 1 and 2 with 60 um channels, the APB channel, and bin 5 against
# the east edge. Bins 3 and 4 (R180) along the south edge east of the keep-out. The profile stack
# in the southeast corner, profile 1 (MX) at the bottom and profile 0 (R0) above, their data edges
# facing each other across the profile channel. Sets placements {inst x y orientation} and the
# edges that constrain_pins uses.
proc arrange_macros {} {
    uplevel #0 {
        set placements {}
        set north_top [aligned_top $core_top down]
        set north_bottom [expr {$north_top - $bin_height}]
        set bin0_orientation [expr {$bin0_side eq "mirrored" ? "MY" : "R0"}]
        set x [expr {$bin0_side eq "mirrored" ? $core_left : [on_sites [expr {$core_left + $macro_channel}] up]}]
        foreach inst [list [lindex $bins 0] [lindex $bins 1] [lindex $bins 2]] \
                orientation [list $bin0_orientation R0 R0] {
            lappend placements $inst $x $north_bottom $orientation
            set bin2_right [expr {$x + $bin_width}]
            set x [on_sites [expr {$x + $bin_width + $macro_channel}] up]
        }
        set bin5_left [on_sites [expr {$core_right - $bin_width}] down]
        if {$bin5_left - $bin2_right < $apb_channel} {
            error [format "the north row needs %.1f um more for the APB channel" \
                [expr {$apb_channel - ($bin5_left - $bin2_right)}]]
        }
        lappend placements [lindex $bins 5] $bin5_left $north_bottom R0

        set south_top [aligned_top [expr {$core_bottom + $bin_height}] up]
        set x [on_sites [expr {$keepout_size + $keepout_to_bin}] up]
        foreach inst [list [lindex $bins 3] [lindex $bins 4]] {
            lappend placements $inst $x [expr {$south_top - $bin_height}] R180
            set bin4_right [expr {$x + $bin_width}]
            set x [on_sites [expr {$x + $bin_width + $macro_channel}] up]
        }

        set profile_x [on_sites [expr {$core_right - $profile_width}] down]
        if {$profile_x - $bin4_right < $macro_channel} {
            error [format "bin 4 and the profile stack are %.1f um apart" [expr {$profile_x - $bin4_right}]]
        }
        set profile_pitch [expr {ceil(($profile_height + $profile_channel) / $sram_top_pitch) * $sram_top_pitch}]
        set profile1_top [aligned_top [expr {$core_bottom + $profile_height}] up]
        set profile0_top [expr {$profile1_top + $profile_pitch}]
        if {$north_bottom - $profile0_top < $apb_channel} {
            error [format "the profile stack clears the north row by %.1f um" [expr {$north_bottom - $profile0_top}]]
        }
        lappend placements [lindex $profiles 0] $profile_x [expr {$profile0_top - $profile_height}] R0
        lappend placements [lindex $profiles 1] $profile_x [expr {$profile1_top - $profile_height}] MX
    }
}

# PINS
# Each edge takes its ports as one group in bus order, bit 0 first (west to east, south to north),
# so that the top can route them as buses: clock, reset and samples west between the keep-out and
# the north row, code east in the gap between the stack and the north row, APB north in the APB
# channel, scan south in the channel between bin 4 and the stack.
proc bus_order {names} {
    set ordered {}
    foreach name $names {
        set bits {}
        foreach port [get_ports -quiet ${name}*] {
            if {[get_name $port] eq $name} {
                lappend bits [list -1 $port]
            } elseif {[regexp {^(.*)\[([0-9]+)\]$} [get_name $port] - base bit] && $base eq $name} {
                lappend bits [list $bit $port]
            }
        }
        if {[llength $bits] == 0} {
            error "no port $name"
        }
        foreach entry [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $entry 1]
        }
    }
    return $ordered
}

proc constrain_pins {} {
    uplevel #0 {
        set pin_groups [list \
            left [list [expr {$keepout_size + $keepout_to_bin}] [expr {$north_bottom - 10}]] \
                {clk_core rst_core_n smp_data smp_valid} \
            right [list [expr {$profile0_top + 10}] [expr {$north_bottom - 10}]] \
                {code_chip code_strobe code_subchip code_valid} \
            top [list [expr {$bin2_right + 5}] [expr {$bin5_left - 5}]] \
                {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr} \
            bottom [list [expr {$bin4_right + 10}] [expr {$profile_x - 10}]] \
                {scan_clk scan_mode scan_en scan_in scan_out}]
        foreach {edge span names} $pin_groups {
            set_io_pin_constraint -group -order -pin_names [bus_order $names] \
                -region $edge:[lindex $span 0]-[lindex $span 1]
        }
    }
}
