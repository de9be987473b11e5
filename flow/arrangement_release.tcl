# OUTLINE
# The requirements' outline: 45% starting utilization at 1.4:1, on the cell area fixed at RTL freeze.
set core_utilization 0.45          ;# cells and macros over the core less the keep-out
set core_aspect 1.4                ;# width over height
set core_size {}                   ;# from the utilization and aspect
# Floorplan check: utilization on placed cells (scan, taps and repair on top of the outline's
# share) and die width over height.
set utilization_bounds {0.44 0.50}
set aspect_bounds {1.35 1.45}
set die_area_max {}
set pins_in_bus_order 0

# Expected placement, for the floorplan check: kind, index, orientation and the core edges that
# the macro lies against.
set macro_plan {
    bin 0 R0 north
    bin 1 R0 north
    bin 2 R0 north
    bin 3 R180 south
    bin 4 R180 south
    bin 5 R180 south
    profile 0 R0 east
    profile 1 MX east
}

# MACROS
# The floorplan stage finds the macros by master and calls arrange_macros and then constrain_pins.
# Their bodies run at global level, beside the stage's outline variables and helpers.
# Bins 0 to 2 along the north edge west of the APB channel, bins 3 to 5 along the south edge east
# of the keep-out, and the profile stack at the east end. Sets placements {inst x y orientation}.
proc arrange_macros {} {
    uplevel #0 {
        # Profile stack against the east edge of the core
        set profile_x [on_sites [expr {$core_right - $profile_width}] down]

        # Bins 3 to 5 along the south edge, east of the keep-out
        set south_top [aligned_top [expr {$core_bottom + $bin_height}] up]
        set x [on_sites [expr {$keepout_size + $keepout_to_bin}] up]
        set placements {}
        foreach inst [lrange $bins 3 5] {
            lappend placements $inst $x [expr {$south_top - $bin_height}] R180
            set south_right [expr {$x + $bin_width}]
            set x [on_sites [expr {$x + $bin_width + $macro_channel}] up]
        }

        # Bins 0 to 2 along the north edge, west of the profile stack. The channel next to the stack is wider
        # because the register file sits above the stack and its configuration bus runs through there.
        set north_top [aligned_top $core_top down]
        set north_bottom [expr {$north_top - $bin_height}]
        set x [on_sites [expr {$profile_x - $apb_channel - 3 * $bin_width - 2 * $macro_channel}] down]
        set north_left $x
        foreach inst [lrange $bins 0 2] {
            lappend placements $inst $x $north_bottom R0
            set north_right [expr {$x + $bin_width}]
            set x [on_sites [expr {$x + $bin_width + $macro_channel}] up]
        }

        # Profile 0 above profile 1, pin edges facing across the channel, centred on the band between the rows
        set profile_pitch [expr {ceil(($profile_height + $profile_channel) / $sram_top_pitch) * $sram_top_pitch}]
        set stack_height [expr {$profile_pitch + $profile_height}]
        set stack_bottom [expr {($south_top + $north_bottom - $stack_height) / 2}]
        if {$profile_x < $south_right + $macro_channel} {
            set stack_bottom [expr {max($stack_bottom, $south_top + $macro_channel)}]
        }
        set profile1_top [aligned_top [expr {$stack_bottom + $profile_height}] up]
        set profile0_top [expr {$profile1_top + $profile_pitch}]
        lappend placements [lindex $profiles 0] $profile_x [expr {$profile0_top - $profile_height}] R0
        lappend placements [lindex $profiles 1] $profile_x [expr {$profile1_top - $profile_height}] MX
    }
}

# PINS
# Clock and samples west north of the keep-out, code east below the stack, APB north east of the
# north row, scan south east of the south row.
proc constrain_pins {} {
    uplevel #0 {
        set profile1_bottom [expr {$profile1_top - $profile_height}]
        set west_pins [concat [get_ports {clk_core rst_core_n}] [get_ports smp_*]]
        set north_pins [concat [get_ports {pclk presetn}] [get_ports apb_*]]
        set_io_pin_constraint -pin_names $west_pins \
            -region left:[expr {$keepout_size + $keepout_to_bin}]-$north_bottom
        set_io_pin_constraint -pin_names [get_ports code_*] \
            -region right:[expr {$core_bottom + 10}]-[expr {$profile1_bottom - 10}]
        set_io_pin_constraint -pin_names $north_pins \
            -region top:[expr {$north_right + 10}]-[expr {$core_right - 10}]
        set_io_pin_constraint -pin_names [get_ports scan_*] \
            -region bottom:[expr {$south_right + 10}]-[expr {$core_right - 10}]
    }
}
