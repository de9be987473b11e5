# Planned clk_core latencies of the 100 MHz grade in ns at the register, latch and macro clock pins,
# at the slow (ss) and fast (ff) corners, as extracted from the routed tree, without the OCV
# derates of the constraints. Every clk_core sink outside the groups belongs to the base.
#
# At 10.0 ns the release's offsets were read again on the routed trial of release 1.1's function
# (the speed grade record, paths by class at 10.0 ns). The read latches left 2.4 ns of slack into
# the bank capture registers with the macros 0.61 ns early and the capture registers 0.42 ns late,
# while the fold into din0 had 0.17 ns and paid the whole macro advance. Every offset therefore
# returns to the base: the groups stay, so that their branches are built and checked as before,
# with latencies equal to the base's.

base -ss 3.20 -ff 1.20 -reason {
    The tree behind the clock mux at the clk_core pin, with a clock gate in front of most
    registers. The routed trial reached its base registers at 3.00 to 3.46 ns (ss) and 1.13 to
    1.30 ns (ff), above the release's 2.86 ns, so the plan takes the middle of that reading.
}

group MACRO -ss 3.20 -ff 1.20 -cells {
    *u_sram.u_macro
    *u_sram.read_data*
} -reason {
    No advance. The read data latches borrow into their open phase, and the latch-to-capture paths
    kept 2.4 ns at ss with the release's 0.61 ns advance; without it they keep about 1.4 ns with
    the capture registers at the base. Every path into din0, addr0, csb0 and web0 gains the
    advance, and the fold into din0 had the least slack of the macro paths. The macros stay on
    their own early branch, whose taps carry the delay up to the base.
}

group WRITE -ss 3.20 -ff 1.20 -cells {
    *u_sram.macro_select_n*
    *u_sram.macro_write_n*
    *u_sram.macro_address*
} -reason {
    At the base with the macros, and left on the base tree rather than the early branch, whose
    taps could not carry the 0.9 ns of delay that the base needs behind the trunk. The early
    launch returned input setup time that an early macro clock took, which no longer arises. The
    last register of scan chain 6 is a macro_write_n, and sign-off counts it among the port
    registers, which must lie within 0.5 ns of the mean arrival; the release's 0.3 ns advance put
    it 0.72 ns ahead at ss on the trial.
}

group CAPTURE -ss 3.20 -ff 1.20 -cells {
    *u_bin_bank.capture_data*
    u_profile_accum.g_macro*.capture_data*
} -reason {
    At the base. The read data reaches these registers with over a nanosecond to spare without a
    late clock, and their paths through the fold adder into din0 and into the broadcast register
    gain the time that a late clock took from them.
}

group NCO -ss 3.20 -ff 1.20 -cells {
    u_code_nco.phase*
    u_code_nco.g_component*.count*
} -reason {
    The one-cycle phase add and component advance launch the bin index and the code registers,
    so the loop is held to the base.
}

group LANE -ss 3.20 -ff 1.20 -cells {
    u_corr_sequencer.broadcast_copy*
    u_corr_sequencer.code_taps*
    u_corr_sequencer.lane_first*
    u_corr_sequencer.lane_last*
    g_lane*.u_corr_lane.accumulator*
} -reason {
    Keeps the broadcast register, its fan-out to every lane and the 40-bit accumulate loops in
    one group, at the base with the bank capture that feeds the broadcast register. Skew cannot
    help the accumulate loop, which lies inside the group.
}
