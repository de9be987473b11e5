# Planned clk_core latencies of the 100 MHz grade in ns at the register, latch and macro clock pins,
# at the slow (ss) and fast (ff) corners, as extracted from the routed tree, without the OCV
# derates of the constraints. Every clk_core sink outside the groups belongs to the base.
#
# At 10.0 ns the release's offsets were read again on the routed trial of release 1.1's function
# (the speed grade record, paths by class at 10.0 ns). The read latches left 2.4 ns of slack into
# the bank capture registers with the macros 0.61 ns early and the capture registers 0.42 ns late,
# while the fold into din0 had 0.17 ns and paid the whole macro advance. Every offset therefore
# returns to the base. The groups that have branches of their own stay, so that those branches are
# built and checked as before, with latencies equal to the base's. The release's WRITE group, whose
# early launch returned the input setup time that an early macro clock took, is dropped: its
# registers are base registers again, on leaves that the routed trim reaches. On the trial its
# registers stayed 0.43 ns ahead on untrimmed leaves, and the last register of scan chain 6, a
# macro_write_n that sign-off counts among the port registers, must lie within 0.5 ns of the mean
# arrival.

base -ss 3.00 -ff 1.13 -reason {
    The tree behind the clock mux at the clk_core pin, with a clock gate in front of most
    registers. On the routed trial, before the trim, the base registers came at 2.62 to 3.09 ns
    (ss) and the gated branches at 2.95 to 3.22 ns; a base of 3.20 ns made the trim delay some
    560 leaves. The plan takes 3.00 ns, near the gated branches, so that fewer leaves are trimmed
    and the edges stay sharp.
}

group MACRO -ss 3.00 -ff 1.13 -cells {
    *u_sram.u_macro
    *u_sram.read_data*
} -reason {
    No advance. The read data latches borrow into their open phase, and the latch-to-capture paths
    kept 2.4 ns at ss with the release's 0.61 ns advance; without it they keep about 1.4 ns with
    the capture registers at the base. Every path into din0, addr0, csb0 and web0 gains the
    advance, and the fold into din0 had the least slack of the macro paths. The macros stay on
    their own early branch, whose taps carry the delay up to the base.
}

group CAPTURE -ss 3.00 -ff 1.13 -cells {
    *u_bin_bank.capture_data*
    u_profile_accum.g_macro*.capture_data*
} -reason {
    At the base. The read data reaches these registers with over a nanosecond to spare without a
    late clock, and their paths through the fold adder into din0 and into the broadcast register
    gain the time that a late clock took from them.
}

group NCO -ss 3.00 -ff 1.13 -cells {
    u_code_nco.phase*
    u_code_nco.g_component*.count*
} -reason {
    The one-cycle phase add and component advance launch the bin index and the code registers,
    so the loop is held to the base.
}

group LANE -ss 3.00 -ff 1.13 -cells {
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
