=============
Design review
=============

Each finding below is a concrete case worked through the plan, with its fix
in the Ranging channel specification. The covering tests are runs of the
testbench (``+test=NAME``), the project checks of ``make signoff`` and the
sign-off command's own checks.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - With separate write flops for ``din0``, a bin read at edge r is
       written at r+3. At one sample every four cycles the write of one
       sample lands on the edge of the next sample's read, and a sample in
       the last cycle of a dwell is still writing when the correlator starts.
     - high
     - ``din0`` is logic from the capture register, so the write comes two
       edges after the read. The profile keeps its own capture and write
       registers (distance three, reads and writes alternate).
     - ``fold`` run (valid every four cycles, frequency word 0, a valid in
       every slot of the dwell including the last cycle), the SRAM wrapper
       assertion of one access per cycle, capture-to-``din0`` paths in the
       sign-off timing at ss
   * - DR-02
     - The macros have no reset and scan shift writes them. The first dwell
       after power-up, a core reset, a shift or a re-acquire folds into old
       words. A C6 correlation of random bins is about 1e10 against at most
       2.1e6 for a clean dwell, and it passes any threshold.
     - high
     - Both bin sets are cleared (240 cycles, six banks at once) after the
       core reset and on every ACQUIRE. Samples are not folded until the
       clear ends.
     - ``reacquire`` run (ACQUIRE in the middle of a large signal's dwell,
       exact profile, then ACQUIRE during tracking), the four-state reset
       check from unknown macro contents. The bench can't preload the
       macros, so the large first signal stands in for random contents.
   * - DR-03
     - A delay of 63.5 sub-chips puts C1 between phases 15 and 0 and C2
       between 7 and 8. Rounding each component alone gives residues
       (0, 0, 7, 7, 7, 7) and n = 504,742 instead of 7 or 8. With noise about
       a quarter of all delays can fail this way.
     - high
     - s = p_1 mod 8 from the range clock, every d_k rounded against it,
       and a flag when a component disagrees by about half a chip.
     - ``offsets`` run (every sub-chip step across the code wrap, where every
       component wraps, 63.5 and -0.5 sub-chips, 61 to 66 with noise,
       expecting exactly n), the model's unit tests
   * - DR-04
     - With the local code leading by 100 chips the resolver gives n = 100,
       and loading each counter with n mod L_k puts the local code at
       position 100, not at the received position. The result is also
       up to 2,149 cycles old when it is loaded (at 48 lanes).
     - high
     - A relative correction of the live counters in one cycle, with a
       borrow from the sub-chip phase. n is reported in status.
     - ``tracking`` and ``workload`` runs (random received offsets and
       start states, ``code_chip`` checked against the received composite
       in every cycle of tracking)
   * - DR-05
     - Reading early as a template delayed by two sub-chips, a local code
       leading by one sub-chip gives a positive error, the frequency rises
       and the loop settles one chip off with an inverted range clock.
     - medium
     - The sign convention is fixed. Early is the local range clock advanced
       by two sub-chips, and a positive E - L means the local code lags.
     - ``tracking`` run and the model's unit tests, from offsets of -3, -1,
       +1 and +3 sub-chips (sign and value of the first update, convergence
       within one sub-chip, lock)
   * - DR-06
     - A status read is acknowledged, then the core reset clears the
       acknowledge and the response word while the pclk synchronizer still
       shows the acknowledge, so the access ends OKAY with wrong data. An APB
       reset can likewise clear a write word that the core has already seen
       requested.
     - medium
     - The held request and response words have no reset. An acknowledged
       access completes with its data, any other ends with PSLVERR, and a
       command is applied once with its value or not at all.
     - ``reset_core``, ``reset_apb`` and ``reset_both`` runs (each reset at
       its minimum length at every clk_core step through a whole read and a
       whole command)
   * - DR-07
     - Results drain one per cycle during the next pass. At 32 lanes the
       last C5 pass leaves 24 results and a following C1 pass lasts 16
       cycles, so 8 profile words are lost. At 48 lanes any order that does
       not start with C1 loses 32.
     - medium
     - Passes run C1 to C6, so every pass lasts at least as long as the
       previous pass's drain for LANES from 16 to 48. The shadow is never
       loaded while results wait.
     - ``profile`` run (616 words against the model after four dwells at
       the built 48 lanes), assertion in ``profile_accum`` that the shadow
       is never loaded with results waiting. The bench can't change LANES,
       so 16 and 32 lanes are not covered by a project test.
   * - DR-08
     - Clock buffers are 0.36 to 0.46 times as slow at the fast corner as at
       the slow one. A -1.0 ns offset built at ss reads about -0.43 ns at ff,
       0.57 ns off a single-column plan, and the other groups miss by 0.17
       to 0.28 ns.
     - medium
     - The schedule gives each group's latency at both corners, and each
       corner is checked against its own column.
     - ``make skew_check`` on the routed tree, one session for each corner
   * - DR-09
     - A 60 um channel between the profile macros is 41,000 um2 for 33,000
       to 40,000 um2 of cells and 70 met4 pins from each macro, 80 to 97%
       density, which does not route on met1 to met4.
     - medium
     - A channel of at least 150 um holds only the capture, adder and write
       registers. Drain, shift and saturate sit west of the stack.
     - ``make floorplan_check`` (channel density 0.10 after placement),
       global routing with no overflow over the real capacity
   * - DR-10
     - The port-1 tie-off pins sit on the top and right macro edges. Bin 3
       in R180 against the keep-out faces it with ``csb1``, and macros
       against the north and south edges put ``clk1`` and ``addr1`` on the
       die edge, so the tie nets stay open.
     - medium
     - Bin 3 stands at least 20 um from the keep-out, and every edge that
       carries tie-off pins keeps 10 um of routing room from the die edge
       and the keep-out.
     - sign-off ``routing`` (no opens), ``make floorplan_check`` (margins)

Second review
=============

These cases were found in a second reading of the plan as fixed above.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - With MACRO at -1.0 ns and CAPTURE at +0.3 ns, the capture of read
       data happens 1.3 ns after the macro's next rising edge (0.56 ns at
       ff). The macro may change ``dout0`` after that edge, and the
       Liberty view, which gives one delay from the falling edge, can't
       show it, so timing passes while the capture is wrong.
     - high
     - A latch in each SRAM wrapper, transparent while ``clk0`` is low,
       holds ``dout0`` from the rising edge until ``clk0`` falls again.
     - sign-off timing at ss and ff of the paths through the latches, and
       every bench run on the RTL and netlists with the kit's macro model,
       which drives ``dout0`` unknown 1 ns after each rising edge
   * - R2-2
     - Profile sums that wrap turn the largest peak negative after enough
       dwells, and the resolver loads a wrong n with no sign of it.
     - high
     - Profile sums saturate at signed 32 bits. A saturated sum sets the
       overflow flag and the counters are not loaded.
     - ``overflow`` run (full-scale samples over 65 dwells of 65,535
       cycles, expecting the flag and no load), run by ``make overflow_check``
       outside the sign-off bench because it takes 4.3 million cycles
   * - R2-3
     - The combining rule enters C3, C4 and C6 negated, so their true phase
       gives a negative correlation. A peak search for the largest value
       picks a wrong phase for those three components.
     - high
     - The correlator reference carries the sign of each term, so every
       component peaks positive at its true phase.
     - ``profile`` run (a noise-free T4B uplink at offset 0 gives p = 0 for
       all six components), the model's check of the composite's
       correlation with each component
   * - R2-4
     - After a reset of one domain alone it was not defined which
       configuration the core uses. After an APB reset the registers read
       their reset values while the core may still run with older ones.
     - medium
     - Each ACQUIRE carries the complete configuration to the core. The
       core keeps its copy through an APB reset, and software programs the
       registers again before the next ACQUIRE.
     - ``registers`` run (the configuration travels only with ACQUIRE), and
       the ``reset_apb`` and ``reset_core`` runs

Capture mode
============

This case was found when the capture mode was first timed, on the routed
layout of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - In capture both clock muxes pass scan_clk, and the pclk tree reached
       its registers 2.5 ns (ss) and 0.9 ns (ff) before the clk_core tree. A
       pclk register that feeds a clk_core register through a short path
       (the request word, the core-alive flag) failed hold by up to 1.89 ns,
       so the tester would capture a wrong value. Neither func nor shift
       times these paths for hold.
     - high
     - A clkbuf_16 and four delay cells on scan_clk's branch into the pclk
       clock mux move the pclk tree later in scan mode only (release 1.2).
     - sign-off timing of the ``capture`` mode at ss and ff, the capture
       report by path class, and ``make capture_check``, which compares the
       bits that the routed netlist captures with the synthesized netlist's
       next state

Speed grade: 100 MHz
====================

These cases were found in a reading of the speed grade plan against the
released specification, skew schedule, worst paths, RTL and testbench. Their
fixes are in the specification's section Speed grade: 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-11
     - The eight worst fold paths start at ``fold_sample[0]`` (base group,
       not CAPTURE) and end at ``din0`` of bins 2 and 5, the farthest from
       the fold engine, at +0.821 ns at 12.0 ns, so -1.179 ns at 10.0 ns. A
       register after the adder in the WRITE group recovers about 0.3 ns of
       schedule, under 0.1 ns of macro setup and 0.1 to 0.2 ns of tail,
       0.6 ns at most, and leaves the route and the carry chain in the cycle
       at about -0.6 ns.
     - medium
     - ``din0`` stays unregistered. The MACRO advance is taken back to the
       base, which the read latches allow (+1.67 ns from latch to capture
       register as routed), and every path into ``din0`` gains it. The
       copy of the sample in each bank slice was not needed: placed at
       10.0 ns the fold had +0.378 ns with the released offsets and
       +0.978 ns with the grade's, and the routed trial +0.808 ns.
     - trial placement at 10.0 ns at ss with scan, clock gates, OCV and
       uncertainty, reporting the fold paths by start group and bank before
       and after the change, and the routed trials (run record Speed grade
       trial and closure)
   * - DR-12
     - With a read-to-write distance of three edges, the order R1, W2 of the
       previous sample, R2, W1 puts the last sample's W2 at port edge c+6
       after a swap in cycle c, where the correlator's second C1 read of the
       same bank arrives. The one-access assertion fires, the C1 pass reads
       one bin twice and another never, and half of all swaps at the full
       sample rate hit it. No order of two reads and two writes at three
       edges each fits one four-cycle slot, and the next sample reloads the
       held set and address registers before the old W2 issues.
     - high
     - The released access order and an unregistered ``din0`` stay (DR-11).
       A register after the adder is ruled out.
     - ``fold`` and ``workload`` runs of the testbench as locked, with
       samples at the full rate across every swap and the wrapper's
       one-access assertion on, on the grade's RTL and routed netlist
       (sign-off's ``bench`` and ``gatesim`` checks of
       ``ranging_channel_100mhz``)
   * - DR-13
     - At 48 lanes the correlator makes 16 passes and reads for 2,008
       cycles, so ``DWELL_MIN`` = 4 + 2,008 + 240 + 4 = 2,256. The testbench
       expects 2,255 to be refused and two dwells at 2,256 to complete, and
       bounds the correlation at 2,076 cycles (2,059 released). One added
       cycle per pass either moves ``DWELL_MIN`` to 2,272, so the
       testbench's ACQUIRE at 2,256 is refused, or, with ``DWELL_MIN`` kept,
       runs the clear sweep 12 cycles past the next swap and leaves C2 bins
       uncleared. At 16 lanes (41 passes) it is worse.
     - high
     - The passes stay back to back and the correlator reads in the released
       cycles: the grade has no RTL change, since the lane loop closes at
       10.0 ns (+0.366 ns placed, about +0.3 ns routed). A split 40-bit add,
       had it been needed, would resolve its last carry on the way into the
       shadow while the accumulator takes the next pass's first bin, within
       the 17 cycles of room at 48 lanes.
     - ``errors`` and ``lanes`` runs (``DWELL_MIN`` and the correlation
       bound) and ``make lanes_check`` at 16, 32 and 48 lanes on the grade's
       RTL, and ``FIGURE correlate_cycles`` of the ``workload`` run
   * - DR-14
     - The reset ``FREQ_NOM`` (0x0624DD2F, 103,079,215) gives 2.4 Mcps at
       100 MHz. A release 1.2 driver that keeps the reset word slips
       0.4 Mcps x 40.96 us, about 16 chips in every dwell of 4,096 cycles,
       and never acquires. ID is unchanged because the testbench pins it, so
       software cannot tell the grades apart.
     - high
     - Reset values stay. The interface and integration notes state that the
       100 MHz grade needs ``FREQ_NOM`` = 85,899,346 for 2 Mcps, written
       after every reset, and that the registers do not identify the grade.
     - model run at the 100 MHz word (unit test ``test_speed_grade``) and an
       RTL acquisition at that word (run record Acquisition at the 100 MHz
       word)

Compact derivative
==================

These cases were found in a reading of the compact derivative's plan against
the macro views, the release's floorplan and skew schedule, and the floorplan
check. Their fixes are in the specification's section Compact derivative and
in the Clock skew schedule.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - Four bins with 60, 60 and 120 um channels make a north row of
       2,159 um in a core of 2,170 um. In R0, bin 0's nine port-0 pins
       (``addr0``, ``csb0``, ``web0``) on its left edge face a strip of 11
       to 22 um at the die edge, with no rows for their registers or
       buffers. A 60 um channel there makes the row 2,219 um, wider than the
       core, and the release's arrangement needs about 2,420 um.
     - high
     - Bin 0 is mirrored (MY), its address pins facing bin 1's across their
       channel and its tie-off edge 11.0 um from the die edge. The other fix,
       a channel west of bin 0 in a die of 2,251.7 by 1,553.1 um, was placed
       and routed as well and lost on paths, overflow and wire length. The
       APB channel stays at least 120 um.
     - the floorplan stage's assertion of a channel on every used pin edge
       and 10 um on every tie-off edge, seen to stop on bin 0 in R0 and on a
       tie-off edge 5 um from the keep-out (``make
       compact_floorplan_faults``, in CI); the two placed and routed trials
       with overflow at bin 0 and in the APB channel (run record Compact
       arrangement trials); sign-off ``routing`` and ``drc`` on the compact
       layout (run 15)
   * - DR-16
     - The compact's core is sized at 61% on the release's basis, 64% on
       placed cells, while the floorplan check passed only between 44% and
       50% and runs in CI. A check that merely reported utilization would
       hold nothing.
     - medium
     - The die area limit (at most 3,500,000 um2, width over height 1.35 to
       1.45) replaces the 45% for this level alone. The level's arrangement
       file gives its own bounds, 0.60 to 0.68 on placed cells, and the
       check fails outside them. The released levels keep 0.44 to 0.50.
     - ``make compact_check CHECK=floorplan_check`` on the compact's
       placement in CI and in ``make signoff`` (0.640), seen to fail on an
       outline at 55% (0.578, and 3,807,265 um2 over the die limit);
       sign-off's goals on die area and aspect (run 15)
   * - DR-17
     - In the release the MACRO offset of -0.6 ns was set by the 2.8 mm
       trunk to bin 5, while the fold paths kept +0.821 ns and did not
       borrow. Deriving the advance from the fold slack would ask for about
       -1.3 ns in the compact, which a trunk of 1.8 to 2.6 mm to the
       farthest ``clk0`` cannot deliver.
     - medium
     - MACRO comes from the trunk's arrival at the farthest ``clk0`` (2.17
       to 2.31 ns at ss with no delay cell, so 2.26 ns) and from the read
       latches' borrow of their open phase. The fold path into ``din0`` of
       bin 5, the farthest bank, pays the advance and is reported as a path.
     - ``make skew_check`` on the routed tree at ss and ff, and the paths by
       class at ss on the routed layout with the fold into bin 5 and the
       latches' borrow listed (run 15 record)

Compact stepping B0
===================

These cases were found in a reading of the plan for stepping B0 against the
released specification, release 3.0's run records, the flow and check scripts
and the kit's decap netlist. Their fixes are in the specification's section
Compact stepping B0.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - The capture check builds its patterns from the synthesized netlist and
       stops on a chain register that is not in it. Spares are created after
       global placement, so every spare stitched into a chain would stop it,
       and B0's sign-off with it. A spare whose reset pin is tied low like
       its other inputs is held in reset and shows as a stuck bit in the
       scan shift check.
     - high
     - Spare reset pins are tied high. The capture check takes the spares
       from the spare map by name and expects each spare flip-flop to
       capture its tie value. The placed-netlist equivalence holds the chains
       at rest (``scan_en`` low), where a spare's output reaches no compared
       point, and proved B0's placed netlist with the spares in it.
     - the scan shift and capture checks on B0's layout with the spares in
       the chains; ``make b0_check CHECK=capture_spare_fault``, in CI,
       seen to stop on a map without ``spare_c00_flop0``; equivalence of
       B0's placed netlist in CI (run 16)
   * - DR-19
     - The stitch runs straight after the first global placement and stops
       on a scan flop whose clock traces to no root, so spares need a clock
       before any tree exists. On a clock gate's net in the lane array one
       base spare keeps the tree stage from delaying that gate, and its LANE
       registers land at the base latency. On an early tap the spare sits at
       the MACRO latency and the spread outside the groups passes 0.6 ns.
     - high
     - Spare flip-flops hang on the ungated root net of their domain, the
       clock mux output, before the stitch, and the tree builder balances
       them as base sinks.
     - ``make skew_check`` on B0's routed tree at ss and ff with the spares
       among the 3,561 base sinks; the spare check's clock and chain
       lines (run 16)
   * - DR-20
     - At the release's density the lane array and the clock buffers cannot
       hold ten times their switched capacitance in decap beside them, and
       a macro counted in a window would need a whole window of decap.
     - medium
     - The band is placed at a density of 0.40, decap is placed by demand
       with the repair's reserve kept, and macros are left out of the
       window sums. The switched capacitance was about half the plan's
       estimate, which counted macro power that the report does not hold.
     - the decap check's table by window on B0's routed layout, seen to fail
       on release 3.0's layout without decap (``make b0_check
       CHECK=decap_fault``); the placed paths by class at 0.50 and 0.40
       (run records Stepping B0 trials and run 16)
   * - DR-21
     - B0 runs placement, the tree and the stitch again with more flip-flops,
       so the chains are longer and reordered and the clock arrivals move.
       Treating B0 as a drop-in would reuse release 3.0's test patterns and
       latencies.
     - medium
     - The integration notes say that B0 keeps release 3.0's pins, outline
       and abstract, and that its netlist, Liberty, SPEF, clock latencies and
       chain order are its own, so test patterns are generated again.
     - sign-off's frozen check against release 3.0's final DEF (ports, pins,
       pin order, outline), ``make b0_check CHECK=b0_lef_check`` against
       release 3.0's hand-off LEF, and the integration notes' table of
       latencies and chains (run 16)
   * - DR-22
     - The critical-path report read capture hold at ff 27 ps below
       sign-off's and the gap was put down to two constraint sets, but both
       read the same file. Comparing constraint sets finds nothing, or
       changes the file that sign-off reads.
     - low
     - The two sessions were compared. The parasitics were the same, the
       constraint order took 2 ps, and the router's timer gave the port path
       no reconvergence credit (25 ps). The report now runs in the open
       timer with the parasitics first, and the constraints are unchanged.
     - ``make critical_paths`` against sign-off's worst capture hold at ff on
       B0 and on release 3.0 (run 16)

Compact stepping B1
===================

These cases were found in a reading of the plan for stepping B1 against the
released B0, its run record and the ECO and check scripts. Their fixes are in
the specification's section Compact stepping B1.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-23
     - With no GDS or DEF of the released B0 kept, ``make`` rebuilds B0, and
       the frozen check and the mask list compare B1 with that rebuild. If
       the router or a setting moved between the releases, one cell a site
       away or one met4 segment moved passes both, and B1's new met1 to met3
       masks miss the released base.
     - high
     - The released B0's digests (final DEF, hand-off GDS and each GDS
       layer) are committed as text. The ECO's first step compares the
       rebuilt B0 with them and stops on a mismatch, and the mask list
       compares B1 with the released per-layer digests.
     - ``make b1_digests`` as the first step of the ECO, seen to fail on
       release 3.0's layout as the base (``b1_digest_fault``); the mask
       list (run 17)
   * - DR-24
     - B0 sets dont_touch on every spare gate and tie net, and a pin edit on
       such an instance is refused. Clearing it on every spare lets a repair
       resize or buffer them, which the frozen check rejects.
     - high
     - The ECO clears dont_touch only on the spares that it takes and on
       their clusters' tie nets, by name from the spare map, sets it again
       after the edits, and runs no repair, resizing or buffering command.
     - sign-off's frozen check (base_layers, 0 cells added, removed, moved
       or resized); the spare check's dont_touch and ties items on the
       spares left (run 17)
   * - DR-25
     - A net that needs met4 could be listed and routed there. If the frozen
       check names met4 too, nothing else guards it, and B1 becomes eight
       masks, one of them the grid's strap layer.
     - high
     - The ECO routes on met1 to met3 and their vias only, in a session that
       holds every other wire, the frozen check's ``layers`` names only
       those with the ECO's nets excepted, and the mask list fails on any
       other changed layer. No net needed met4.
     - the frozen check; the mask list, seen to fail on a hand-off GDS with
       one met4 wire moved by 0.46 um (``b1_mask_list_fault``) (run 17)
   * - DR-26
     - Each of the fifteen Q nets loses most of its load to the new
       inverter, so its clock-to-Q at ff gets faster while it still drives
       the next flop's scan input, where no hold buffer can be added.
     - low
     - The ECO's timing reads shift hold at ff on these fifteen scan paths
       after the route, on sign-off's extraction. The worst is +0.208 ns and
       the largest loss 48 ps, so no path needed a fix.
     - ``make b1_check CHECK=b1_scan_hold`` against B0; sign-off's hold in
       shift at ff (run 17)
   * - DR-27
     - DLL_LEN 9 gives about 49 chips an update, so 200 updates cover about
       9,830 of the 1,009,470 chips. The largest E - L at lock may lie
       outside the part that the case runs, and the case passes where lock
       is lost elsewhere in the period.
     - medium
     - The model tracks at the new reset settings over one full period and
       records the largest E - L after lock and its offset (29,731 in T2B,
       a margin of 30,269 to LOCK_TOL). The testbench case places the loop
       on that block.
     - the model's full-period test in ``make model_check`` (in CI); the
       case ``reset_tracking`` in sign-off's bench on B1's RTL and netlist,
       seen to fail on B0's RTL (``make b1_case_fault``, in CI) (run 17)
