# Planned clk_core latencies of the compact derivative in ns at the register, latch and macro clock
# pins, at the slow (ss) and fast (ff) corners, as extracted from the routed tree, without the OCV
# derates of the constraints. Every clk_core sink outside the groups belongs to the base. The fast
# column is the first routed reading, since the delay cells, the early trunks and the tree do not
# scale alike between the corners.
#
# The offsets were derived again on the compact's tree (the compact's clock tree record). The
# farthest macro clock pin, profile 1's clk0 in the southeast corner, lies about 2.2 mm of
# Manhattan distance from the clk_core pin, against 2.8 mm to bin 5 in the release. On the trial
# the early trunk reached bins 4 and 5 and both profiles at 2.17 to 2.31 ns at ss with no delay
# cell, so the trunk sets the macro latency at 2.26 ns, and the nearer banks take delay cells up
# to it. The release's latencies therefore hold at ss, and the routed fast reading of the trial
# fell within 50 ps of the release's fast column, which is kept.

base -ss 2.86 -ff 1.09 -reason {
    The tree behind the clock mux at the clk_core pin, with a clock gate in front of most
    registers. On the routed trial the base registers came at 2.71 to 2.92 ns (ss) and 1.01 to
    1.12 ns (ff).
}

group MACRO -ss 2.26 -ff 0.86 -cells {
    *u_sram.u_macro
    *u_sram.read_data*
} -reason {
    Read data comes after the falling edge of clk0, so an early macro clock gives each read more
    time. The advance is what the trunk to the farthest clk0 delivers: 2.26 ns with no delay cell
    (0.60 ns ahead of the base), routed at 2.23 to 2.28 ns (ss) and 0.82 to 0.86 ns (ff). The
    read data latches share the clock net of their macro and borrow up to 1.28 ns of their open
    phase at ss. The fold path into din0 of bin 5, the bank farthest from the fold engine, pays
    the advance and is reported as a path of its own.
}

group WRITE -ss 2.56 -ff 0.97 -cells {
    *u_sram.macro_select_n*
    *u_sram.macro_write_n*
    *u_sram.macro_address*
} -reason {
    Launches csb0, web0 and addr0 early, to return half of the input setup time that the early
    macro clock takes. Each bank's write_zero select stays at the base, since sign-off counts it
    among the registers on port paths, which must lie within 0.5 ns of the mean arrival. The
    profile's write_data register stays at the base, since it shares the drain pipeline's clock
    gate with the other drain registers.
}

group CAPTURE -ss 3.06 -ff 1.15 -cells {
    *u_bin_bank.capture_data*
    u_profile_accum.g_macro*.capture_data*
} -reason {
    More time for the read data through the latches, while the fold adder into din0 and the
    profile sum still have a full cycle. The delay is 0.2 ns, because the branches behind the
    clock gates reach about 3.1 ns and every sink must stay under the 3.5 ns insertion limit.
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
