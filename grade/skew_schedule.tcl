# Planned clk_core latencies in ns at the register, latch and macro clock pins, at the slow (ss)
# and fast (ff) corners, as extracted from the routed tree. They are the tree's own delays,
# without the OCV derates of the constraints. Every clk_core sink outside the groups belongs to the
# base. The fast column is the first routed reading, since the delay cells, the early trunks and
# the tree do not scale alike between the corners.

base -ss 2.86 -ff 1.09 -reason {
    The tree behind the clock mux at the clk_core pin, with a clock gate in front of most
    registers.
}

group MACRO -ss 2.26 -ff 0.86 -cells {
    *u_sram.u_macro
    *u_sram.read_data*
} -reason {
    Read data comes after the falling edge of clk0, so an early macro clock gives each read more
    time. The advance is 0.6 ns rather than 1.0 ns. The trunk to bin 5, 2.8 mm from the clock pin,
    arrives only about that far ahead of the tree, and the read data latches borrow 1.1 to 1.3 ns
    of their 5.5 ns open phase, so the read keeps time in hand. The latches share the clock net of
    their macro.
}

group WRITE -ss 2.56 -ff 0.97 -cells {
    *u_sram.macro_select_n*
    *u_sram.macro_write_n*
    *u_sram.macro_address*
} -reason {
    Launches csb0, web0 and addr0 early, to return half of the input setup time that the early
    macro clock takes. Each bank's write_zero select stays at the base, since sign-off counts
    it among the registers on port paths, which must lie within 0.5 ns of the mean arrival. The profile's write_data register stays at the base, since it shares the
    drain pipeline's clock gate with the other drain registers and its path into din0 keeps over
    8 ns of slack.
}

group CAPTURE -ss 3.06 -ff 1.15 -cells {
    *u_bin_bank.capture_data*
    u_profile_accum.g_macro*.capture_data*
} -reason {
    More time for the read data through the latches, while the fold adder into din0 and the
    profile sum still have a full cycle. The delay is 0.2 ns rather than 0.3 ns, because the
    branches behind the clock gates already reach 3.3 ns and every sink must stay under the
    3.5 ns insertion limit after routing.
}

group NCO -ss 2.90 -ff 1.10 -cells {
    u_code_nco.phase*
    u_code_nco.g_component*.count*
} -reason {
    The one-cycle phase add and component advance launch the bin index and the code registers,
    so the loop is held to the base.
}

group LANE -ss 3.06 -ff 1.17 -cells {
    u_corr_sequencer.broadcast_copy*
    u_corr_sequencer.code_taps*
    u_corr_sequencer.lane_first*
    u_corr_sequencer.lane_last*
    g_lane*.u_corr_lane.accumulator*
} -reason {
    Keeps the broadcast register, its fan-out to every lane and the 40-bit accumulate loops in
    one group, as late as the bank capture that feeds the broadcast register.
}
