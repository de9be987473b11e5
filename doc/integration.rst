=================
Integration notes
=================

``ranging_channel`` is one flat hard block in sky130hd, 2,541.5 um by
1,819.68 um, with eight SRAM macros inside. ``make handoff`` builds the views
below for release 1.2 from the layout of its ECO into
``build/ranging_channel_eco2/handoff``, and the owner of the transponder's top
level receives that folder. ``make eco_handoff`` builds release 1.1's set into
``build/ranging_channel_eco1/handoff`` and ``make handoff_release`` release
1.0's into ``build/ranging_channel/handoff``. Release 2.0, the 100 MHz speed
grade, has its own set (Release 2.0: 100 MHz speed grade), as have release
3.0, the compact derivative, and release 3.1, its stepping B0 (sections
below). The macros have a typical Liberty view only, which we derate by 2.2 at
ss and 0.65 at ff, so every timing figure that rests on them is an estimate.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content and what it rests on
   * - ``ranging_channel.gds``
     - The final layout with the kit's cell and SRAM layouts merged. Pins are
       on the pin purpose (datatype 16) with a drawing copy (20) and a label
       (5). The boundary (235/4) is the die less the keep-out. The flow's
       blockage markings are left out, since they are no mask data. From
       release 1.1 each ECO writes its GDS in this form, and the hand-off file
       is a copy of the file that sign-off's DRC and LVS ran on. Release 1.0's
       hand-off GDS was converted after sign-off and no deck read it.
   * - ``ranging_channel.lef``
     - Abstract with an L-shaped outline (see Outline and keep-out).
   * - ``ranging_channel_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models, each written in a session that loads its own corner
       alone, from the functional constraints of that corner without the
       input driving cells. The SRAM arcs in them are estimates.
   * - ``ranging_channel.v``
     - The routed netlist without fill and tap cells.
   * - ``ranging_channel_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of the final layout with the kit's max, nominal and min
       rules and its cut resistances, the same files that sign-off extracts
       and times.
   * - ``ranging_channel_func.sdc``, ``ranging_channel_shift.sdc``,
       ``ranging_channel_capture.sdc``
     - Constraints of each mode, with the port budgets resolved against the
       routed tree at ss. Release 1.0 and 1.1 have no capture file. The files ending in ``_tt.sdc`` and ``_ff.sdc``
       resolve them at the other corners.
   * - ``ranging_channel_clock_latency.txt``
     - Clock arrivals at every corner (see Clocks).
   * - ``ranging_channel_scan_chains.txt``
     - Flops of each chain in order from ``scan_in[i]`` to ``scan_out[i]``,
       with database names.
   * - ``ranging_channel_skew_schedule.txt``,
       ``ranging_channel_skew_check_ss.txt``, ``_ff.txt``
     - The skew schedule and its check against the routed tree at ss and ff,
       written by the skew check. The Clock skew schedule gives the reasons.

Outline and keep-out
====================

The synthesizer's PLL goes into a keep-out of 300 by 300 um at the southwest
corner. The block has no cell, wire, strap or pin there, in the layout or the
abstract. The abstract obstructs the wells, li1 and met1 to met5 over the
rest of the block, and gives the outline as an ``OVERLAP`` polygon of the die
less the keep-out. ``SIZE`` stays the bounding box, 2,541.5 by 1,819.68 um.

- A tool whose technology defines an ``OVERLAP`` layer reads the L-shaped
  outline and lets the PLL abut the block.
- The kit's technology LEF has no ``OVERLAP`` layer. OpenROAD then warns
  (ODB-0176), ignores the outline and keeps the obstructions, which stand
  ahead of it in the file. The top places the PLL as a fixed macro inside the
  keep-out and takes the overlap of the two bounding boxes as intended.
- The router sees no obstruction of the block inside the keep-out, so the top
  may route there on every layer.

``make handoff_abstract_check`` holds the LEF and the GDS to the netlist's
ports, the pin plan and the keep-out.

Pins
====

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west, north of the keep-out
     - ``clk_core``, ``rst_core_n``, ``smp_data[11:0]``, ``smp_valid``
     - met3
   * - east
     - ``code_chip``, ``code_strobe``, ``code_subchip[2:0]``, ``code_valid``
     - met3
   * - north
     - ``pclk``, ``presetn``, ``apb_*``
     - met2
   * - south
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - met2
   * - west and east
     - ``VDD``, ``VSS`` (the met5 straps)
     - met5

Signals use met1 to met4 inside the block.

Timing
======

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - ``smp_data``, ``smp_valid``
     - clk_core
     - 5.4 max, 0.5 min
     -
   * - ``code_*``
     - clk_core
     -
     - 4.8 max, 0 min
   * - ``apb_*``
     - pclk
     - 25 max, 0 min
     - 25 max, 0 min
   * - ``scan_out[6:0]`` (func)
     - clk_core
     -
     - 8 max, 0 min
   * - ``scan_out[7]`` (func)
     - pclk
     -
     - 8 max, 0 min
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` (shift)
     - scan_clk in the clk_core tree
     - 8 max, 0 min
     - 8 max, 0 min
   * - ``scan_in[7]``, ``scan_out[7]`` (shift)
     - scan_clk in the pclk tree
     - 8 max, 0 min
     - 8 max, 0 min
   * - ``smp_*``, ``code_*``, ``scan_in[6:0]``, ``scan_out[6:0]`` (capture)
     - scan_clk in the clk_core tree
     - 8 max, 0 min
     - 8 max, 0 min
   * - ``apb_*``, ``scan_in[7]``, ``scan_out[7]`` (capture)
     - scan_clk in the pclk tree
     - 8 max, 0 min
     - 8 max, 0 min
   * - ``scan_en`` (capture, releases 3.3 and 3.4)
     - scan_clk in the clk_core tree
     - 8 max, 0 min
     -

The budgets count from the mean arrival of the clock at the block's
registers. Each SDC gives them as plain numbers for its corner. An input
delay is the budget plus the late arrival at the register nearest that mean
(``-max``) or the early one (``-min``), and an output delay is the budget less
the same arrival. The scan clocks of the shift and capture modes are
generated at the clock muxes, and the timer adds the arrival at the mux to their port delays
itself, so that part is taken off. A comment above the budgets names the
register and its arrivals. The files source nothing and read no variable of
the flow.

- The constraints set on-chip variation analysis, with 5% derates and 10% on
  the macros. Sign-off also times recovery, removal and clock gating checks,
  which are timer settings (in OpenSTA, ``sta_recovery_removal_checks_enabled``
  and ``sta_gated_clock_checks_enabled``).
- Time each corner with its own file, ss with ``ranging_channel_func.sdc``
  and ff with ``ranging_channel_func_ff.sdc``. Budgets resolved at ss would
  move the hold checks at ff by up to 1.8 ns.
- ``make handoff_sdc_check SIGNOFF_RUN=...`` times the netlist, the SPEF and
  the SDC of each corner in a session of their own and compares every port's
  worst setup and hold slack with the sign-off run's. In run 8 they agreed
  within 3.6 ps in both modes at ss and ff.

The hand-off SPEF is the extraction that sign-off makes, for the same layout.
The router's own extraction moved port slacks by up to 127 ps (setup of
``apb_paddr[9]``) and 49 ps of hold against it, so a top timed with it would
not see the figures that sign-off judged.

Clocks
======

.. list-table:: Clock arrivals from the clock pin (ns)
   :header-rows: 1

   * - clock
     - corner
     - register mean
     - registers
     - SRAM ``clk0``
   * - clk_core
     - ss
     - 3.006
     - 2.368 to 3.160
     - 2.233 to 2.302
   * - clk_core
     - tt
     - 1.693
     - 1.322 to 1.788
     - 1.230 to 1.286
   * - clk_core
     - ff
     - 1.148
     - 0.860 to 1.222
     - 0.814 to 0.851
   * - pclk
     - ss
     - 1.948
     - 1.922 to 1.973
     -
   * - pclk
     - tt
     - 1.037
     - 1.025 to 1.048
     -
   * - pclk
     - ff
     - 0.690
     - 0.682 to 0.697
     -

The arrivals are those of run 8, the build of release 1.0, read from the
routed tree in each corner's session, with the
``sky130_fd_sc_hd__buf_4`` driver of the constraints on the clock pin and
without the derates. clk_core's insertion delay is 3.160 ns at most at ss,
within the 3.5 ns that matches the datapath neighbours. The spread of clk_core
is the planned useful skew. pclk is 20 MHz and asynchronous to clk_core.

Run 21 rebuilt releases 2.0, 3.0, 3.1 and 3.4 with repeaters on their long
clock nets, which keep every clock pin under the constraints' 0.5 ns
clock-path limit at ss (specification, Clocking). Their hand-off sets, clock
latency files and SDC come from run 21. The latency tables of those releases
below give the runs named in them, and against them run 21 moved the mean
register arrivals by 6 ps at most and the SRAM ``clk0`` arrivals by
26 ps at most (the compact's latest at ss).

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - constraint
   * - ``rst_core_n``
     - 24 ns (2 clk_core cycles)
     - 12 ns from the pin, no hold check
   * - ``presetn``
     - 100 ns (2 pclk cycles)
     - 50 ns from the pin, no hold check
   * - both together
     - 100 ns
     -

Both are asynchronous and active low, asserted at once and released through
the block's own synchronizers, so the top may release them in any cycle. Each
may be applied alone. A core access on APB is served when its setup phase
starts 300 ns or more after ``rst_core_n`` rises.

Test
====

The block is full scan with eight chains, and only the scan clock is used in
test. Both test modes are constrained and signed off from release 1.2.

.. list-table::
   :header-rows: 1

   * - chains
     - tree
     - flops
   * - 0, 2, 4, 5
     - clk_core
     - 851
   * - 1, 3, 6
     - clk_core
     - 850
   * - 7
     - pclk
     - 339

To shift, the tester:

- holds ``scan_mode`` and ``scan_en`` at 1, ``rst_core_n`` and ``presetn`` at
  1 and ``clk_core`` and ``pclk`` at 0,
- keeps the sample and APB inputs still, and ignores the code and APB outputs,
- clocks ``scan_clk`` at up to 25 MHz, driving ``scan_in[i]`` and sampling
  ``scan_out[i]`` within the budgets above.

To capture, the tester keeps ``scan_mode``, the resets and the functional
clocks as in shift, applies the pattern's sample and APB inputs, drops
``scan_en`` to 0 for exactly one ``scan_clk`` pulse and raises it again
before the next rising edge. Each change of ``scan_en`` comes 0 to 8 ns after
a rising edge of ``scan_clk``, the budget with which releases 3.3 and 3.4
time it in capture. Earlier releases hold it by case analysis in every mode and do not
time it. Every register and clock gate then takes its
functional next state once, and the next shift unloads it. The functional
inputs and outputs have the scan ports' budget in capture (the table above).

ATPG must model:

- the SRAM macros as memories or black boxes whose outputs are unknown, since
  shift and capture clock them with whatever address and enables the chains
  hold, and their contents are never loaded,
- the read latch on each macro's ``dout0`` (``u_sram.read_data``), transparent
  while ``clk0`` is low, between the macro and the read-capture registers,
- the clock gates (sdlclkp) with their test enable on ``scan_en``, open in
  shift and following the functional enable in capture,
- the held resets: ``scan_mode`` blocks both asynchronous resets and holds the
  synchronized resets inactive, so no reset pin can be tested and the
  synchronizer flops shift and capture like any other register,
- both clock muxes selecting ``scan_clk``, so the functional clock inputs are
  untestable.

Scan clock latency in release 1.2, from the ``scan_clk`` pin with the
constraints' ``sky130_fd_sc_hd__buf_4`` driver and without derates, read in
the capture mode's session of each corner on the routed layout of run 11
(``reports/capture_capture_ss.rpt`` and ``_ff.rpt`` of
``build/ranging_channel_eco2``):

.. list-table:: Scan clock arrivals (ns)
   :header-rows: 1

   * - tree
     - corner
     - register mean
     - registers
   * - clk_core
     - ss
     - 5.553
     - 4.261 to 5.735
   * - pclk
     - ss
     - 5.581
     - 5.555 to 5.605
   * - clk_core
     - ff
     - 1.999
     - 1.544 to 2.081
   * - pclk
     - ff
     - 2.011
     - 2.004 to 2.018

In release 1.0 and 1.1 the pclk tree reached its registers about 2.5 ns (ss)
and 0.9 ns (ff) before the clk_core tree in scan mode, and capture was not
timed. The scan-mode arrivals of release 1.2 differ from the functional ones
in the Clocks table, because ``scan_clk`` enters in the south and reaches the
muxes through its own buffers.

Shift writes the SRAM macros, so their contents are unknown after scan. The
block clears the bins after the next core reset or ACQUIRE. In functional use
``scan_mode`` and ``scan_en`` must be tied to 0.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the met5 straps, 1.6 um wide at a
40.8 um pitch, running to the west and east die edges. The top connects every
strap at its ends, where the IR analysis feeds them. Straps south of the
keep-out's top edge start east of it and are fed at the east end alone.

The static IR limit is 3% of 1.8 V, 54 mV per rail, for the block and the
chip grid together. The block keeps 36 mV, measured from the strap ends, and
the top's grid may drop at most 18 mV up to those ends. The SRAM power in the
analysis is 4 mW per 256x32 macro and 5 mW per 512x32 macro, an estimate.

Release 1.1
===========

Release 1.1 adds STATUS bit 15 (``lock_lost``, see the Ranging channel
interface) as an ECO on the routed database of release 1.0. The top sees the
same block:

- Ports, pin shapes, pin order, outline and the placement of every start cell
  are those of release 1.0. Sign-off's frozen check compares them with the
  release's routed layout.
- The LEF of release 1.1 is byte for byte the LEF of release 1.0, and the
  abstract check passes on it and the new GDS.
- Port budgets, constraints, clocks and the skew schedule are unchanged. The
  hand-off port slack check times the new views against sign-off's run of the
  ECO. Against release 1.0, measured on the final layout of run 10 by ``make
  eco_check CHECK=eco_liberty_report``, the Liberty arcs move by at most
  11.4 ps at ss, 5.0 ps at tt and 2.7 ps at ff. The largest change is the
  clock-to-output of ``scan_out[7]``, the end of the pclk chain, by 11.4 ps
  at ss; every other arc moves by 4.1 ps or less. The ECO net ``eco1_net5``
  runs on the next met2 track beside ``net6883``, which a ``buf_1`` drives on
  that path, and adds 0.52 fF to it (Run 11 record).
- Insertion delay, skew outside the groups and every group of the schedule
  are as in release 1.0 within 1 ps. The new register hangs on a leaf of the
  base tree (3.12 ns at ss, 1.20 ns at ff).
- The supply grid and the clock trunks are unchanged. ``make eco_check
  CHECK=eco_routing_check`` lists every net whose wiring differs from release
  1.0.

What changed for the top:

- The netlist, the SPEF and the GDS, with 51 cells added and 9 removed around
  ``u_acq_ctrl``, ``u_range_dll`` and ``u_peak_search``.
- The scan chain order. The new register ``u_acq_ctrl.lock_lost`` sits in
  chain 5, which now holds 851 flops, between ``u_acq_ctrl.lock_tol[1]`` and
  ``u_acq_ctrl.dwell_count[4]``. A tester's patterns for chain 5 need one more
  shift cycle.

Release 1.2
===========

Release 1.2 times the capture mode and closes it as an ECO on the routed
database of release 1.1. There is no functional change, and ``rtl/`` stays
release 1.0's. The top sees the same block:

- Ports, pin shapes, pin order, outline, the placement of every start cell
  and the functional clock trees are those of release 1.1. Sign-off's frozen
  check compares them with release 1.1's routed layout.
- The LEF is byte for byte the LEF of release 1.1.
- Port budgets, the functional constraints, clocks and the skew schedule are
  unchanged. Against release 1.1, measured on the final layout of run 11 by
  ``make eco2_check CHECK=eco_liberty_report``, the Liberty arcs move by at
  most 10.5 ps at ss, 8.0 ps at tt and 4.8 ps at ff. The largest are the
  clock-to-output arcs of ``apb_prdata[16]`` (+10.5 ps) and
  ``apb_prdata[23]`` (-10.4 ps) at ss. The branch's wire moved, so the
  extracted capacitance of 129 nets changed by more than 0.1 fF, the largest
  neighbour by 2.8 fF. Which of them moves these arcs was not traced.

What changed for the top:

- The netlist, the SPEF and the GDS, with five cells added on ``scan_clk``'s
  branch into the pclk clock mux: a ``clkbuf_16`` (``eco2_scan_branch``) by
  the branch's buffer at the south end, and ``eco2_scan_delay0`` to ``3``
  (two ``clkdlybuf4s50_1``, a ``clkdlybuf4s18_1`` and a ``clkbuf_1``) beside
  ``u_apb_clock_mux.u_mux``.
- The scan-mode arrival of the pclk tree, which is now that of the clk_core
  tree (the table under Test), and the capture constraints, which are new.
- The scan chains are those of release 1.1.

Release 2.0: 100 MHz speed grade
================================

Release 2.0 runs clk_core at 10.0 ns (100 MHz) and is signed off as
``ranging_channel_100mhz``. It is a new implementation of release 1.1's
function from RTL to GDS, not an ECO, with the func, shift and capture modes
of release 1.2. ``make grade_handoff`` builds its views into
``build/ranging_channel_100mhz/handoff``. For the top it drops in for release
1.2, and only the clock changes:

- Ports, pin shapes, layers, pin order, the L-shaped outline of the LEF and
  the keep-out are those of release 1.2. Sign-off's frozen check compares the
  ports, pins, pin order and outline with release 1.2's final layout.
- The hand-off constraints come in the same files for the same modes and
  corners, with clk_core at 10.0 ns in func. The port budgets of the Timing
  section stand in ns. The bounds on the crossing and on ``rst_core_n`` are
  one clk_core period, so the reset has 10 ns from the pin.
- pclk (50 ns) and scan_clk (40 ns) are unchanged, and so are the minimum
  reset lengths in ns (24 ns is 2.4 clk_core cycles at 100 MHz).
- clk_core's insertion delay stays within 3.5 ns, to match the datapath
  neighbours.
- The IR limit and its split stay as in the Power section (36 mV for the
  block, 18 mV for the chip grid up to the strap ends). The analysis takes
  4.8 mW per 256x32 macro and 6.0 mW per 512x32 macro, the figures at
  83.33 MHz scaled to the clock, and they are estimates.

The netlist, SPEF, GDS, Liberty views, clock arrivals, skew schedule and scan
chain order are the grade's own, so a tester's patterns come from its chain
file.

Software on the 100 MHz grade must write ``FREQ_NOM`` = 85,899,346 after every
reset, before the next ACQUIRE. The reset value 0x0624DD2F (103,079,215)
gives 2.4 Mcps at 100 MHz, and a driver of release 1.2 that keeps it never
acquires. The registers, ID included, do not identify the grade, so software
must know the grade from outside the block. The Ranging channel interface
gives the rule in full.

Software sets the registers below with every ACQUIRE. The dwell count for N
folded samples is ``ceil(4 * N / DWELL_LEN)``, with N from the acquisition rule
of the grade's word (specification, Sample lattice at the 100 MHz word), and
the loop settings come from the specification's Loop and lock settings. The rule of the
83.33 MHz word falls short for T4B at this word (0.979 of start states at
16.5 dB, against 0.99). The reset values of ``DLL_CFG`` and ``LOCK_CFG`` lose
lock at either clock, so both are written on every grade.

.. list-table:: What software writes, and the rule for the dwell count
   :header-rows: 1

   * - register
     - 100 MHz grade
     - releases 1.0 to 1.2 (83.33 MHz)
   * - ``FREQ_NOM``
     - 85,899,346 (0x051EB852)
     - 103,079,215 (0x0624DD2F, the reset value)
   * - ``DLL_CFG``
     - 0x00090C00 (KP 0, KI 12, 512 samples an update)
     - 0x00090C00
   * - ``LOCK_CFG``
     - 0x0300EA60 (LOCK_TOL 60,000, LOCK_COUNT 3)
     - 0x0300EA60
   * - rule, T2B
     - N = 2,304 + 400 / SNR
     - N = 1,792 + 600 / SNR
   * - rule, T4B
     - N = 7,424 + 8,200 / SNR
     - N = 5,888 + 8,600 / SNR
   * - ``DWELL_COUNT``, T2B at 16.5 dB, ``DWELL_LEN`` 4,096
     - 3
     - 2
   * - ``DWELL_COUNT``, T4B at 16.5 dB, ``DWELL_LEN`` 4,096
     - 8
     - 6
   * - ``DWELL_COUNT``, T4B at 0 dB and -6 dB, ``DWELL_LEN`` 16,384
     - 4 and 10
     - 4 and 10

With these settings the loop kept lock with a code Doppler of 146 chips/s
(6,285 units of the word) that ``FREQ_NOM`` leaves, and lags by under a tenth
of a sub-chip at A = 1000 in T2B. The largest code Doppler that the
specification implies is 149 chips/s (6,386 units), which was not run. Because of the sample lattice at the grade's word, the locked
code may stand up to about 0.2 sub-chips from the received code at high SNR,
against 0.05 at 83.33 MHz (specification, Loop and lock settings).

Clock arrivals and hand-off figures of release 2.0
--------------------------------------------------

.. list-table:: Clock arrivals of the 100 MHz grade from the clock pin (ns), run 13
   :header-rows: 1

   * - clock
     - corner
     - register mean
     - registers
     - SRAM ``clk0``
   * - clk_core
     - ss
     - 2.960
     - 2.851 to 3.277
     - 2.983 to 3.070
   * - clk_core
     - tt
     - 1.657
     - 1.589 to 1.795
     - 1.657 to 1.767
   * - clk_core
     - ff
     - 1.122
     - 1.074 to 1.192
     - 1.093 to 1.183
   * - pclk
     - ss
     - 2.093
     - 2.072 to 2.113
     -
   * - pclk
     - tt
     - 1.120
     - 1.103 to 1.127
     -
   * - pclk
     - ff
     - 0.741
     - 0.723 to 0.752
     -

The arrivals are read from the routed tree of the grade in each corner's
session, with the ``sky130_fd_sc_hd__buf_4`` driver of the constraints on the
clock pin and without the derates, as for the Clocks table. Every group of the
grade's schedule lies at the base, so the SRAM clocks arrive with the
registers rather than 0.6 ns ahead of them. In scan mode the two trees are
balanced for hold between them, not for equal arrival: the mean scan clock
arrival is 3.980 ns at the clk_core registers and 4.556 ns at the pclk
registers at ss, and 1.510 and 1.681 ns at ff. The hand-off constraints of the
three modes read back every port slack within 4.5 ps of sign-off's.

Release 3.0: compact derivative
===============================

Release 3.0 is signed off as ``ranging_channel_compact``: the function of
release 1.1 with the func, shift and capture modes of release 1.2 at 12.0 ns,
in a smaller die. ``make compact_handoff`` builds its views into
``build/ranging_channel_compact/handoff``. It is not pin-compatible with
release 1.2, and the top changes three things: the outline, the pins and the
clock latencies. The port budgets of the Timing section, the constraints of the
three modes, the IR limit and its split, and the Test section stand as written.
The registers and the software settings are release 1.1's.

Outline
-------

The die is 2,191.44 by 1,572.16 um (3,445,294 um2), against 2,541.5 by
1,819.68 um for releases 1.0 to 2.0. The keep-out of 300 by 300 um stays at the
southwest corner, and the abstract gives the outline as an ``OVERLAP`` polygon
of the die less the keep-out (3,355,294 um2) with ``SIZE`` the bounding box,
as described under Outline and keep-out.

Pins
----

The sides and layers are release 1.2's. Each edge takes its ports as one
group in bus order, bit 0 first, at the least pitch of the pin layer, so that
the top can route them as buses. The figures are pin centres in um from the
die's lower left corner, from run 15's final layout.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - layer
     - span
   * - west
     - ``clk_core``, ``rst_core_n``, ``smp_data[0]`` to ``[11]``,
       ``smp_valid``
     - met3
     - y = 1,058.42 to 1,077.46
   * - east
     - ``code_chip``, ``code_strobe``, ``code_subchip[0]`` to ``[2]``,
       ``code_valid``
     - met3
     - y = 1,033.94 to 1,040.74
   * - north
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``,
       ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``
     - met2
     - x = 1,576.19 to 1,651.63
   * - south
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
     - met2
     - x = 1,350.79 to 1,367.35
   * - west and east
     - ``VDD``, ``VSS`` (the met5 straps, fed at their west and east ends)
     - met5
     - every strap

The north pins lie in the 129.7 um channel between bins 2 and 5, the east
pins between the profile stack's top and the north row, and the south pins in
the channel between bin 4 and profile 1. The hand-off LEF is the reference,
and ``make compact_check CHECK=handoff_abstract_check`` holds it and the GDS
to the netlist's ports and the keep-out.

Clock latencies
---------------

.. list-table:: Clock arrivals of the compact from the clock pin (ns), run 15
   :header-rows: 1

   * - clock
     - corner
     - register mean
     - registers
     - SRAM ``clk0``
   * - clk_core
     - ss
     - 2.888
     - 2.367 to 3.089
     - 2.230 to 2.282
   * - clk_core
     - tt
     - 1.614
     - 1.321 to 1.739
     - 1.242 to 1.289
   * - clk_core
     - ff
     - 1.088
     - 0.860 to 1.176
     - 0.820 to 0.858
   * - pclk
     - ss
     - 1.898
     - 1.853 to 1.911
     -
   * - pclk
     - tt
     - 1.012
     - 0.993 to 1.019
     -
   * - pclk
     - ff
     - 0.668
     - 0.653 to 0.674
     -

The arrivals are read as for the Clocks table, with the
``sky130_fd_sc_hd__buf_4`` driver of the constraints on the clock pin and
without the derates. The SRAM clocks come 0.6 ns ahead of the base at ss, as in
releases 1.0 to 1.2, and the skew schedule of the hand-off set gives each
group. In scan mode the two trees are balanced for hold between them: the mean
scan clock arrival is 3.734 ns at the clk_core registers and 4.163 ns at the
pclk registers at ss, and 1.409 and 1.550 ns at ff. The hand-off constraints of
the three modes read back every port slack within 3.2 ps of sign-off's.

Release 3.1: compact stepping B0
================================

Release 3.1 is signed off as ``ranging_channel_compact_b0``, the compact's
second base, with spare cells and decap in its base layers. ``make
b0_handoff`` builds its views into ``build/ranging_channel_compact_b0/handoff``.
It keeps release 3.0's pins, outline and abstract, so it takes release 3.0's
slot at the top unchanged: sign-off's frozen check holds its ports, pins, pin
order and outline to release 3.0's final DEF, and ``make b0_check
CHECK=b0_lef_check`` finds its hand-off LEF equal to release 3.0's in outline
and in all 125 pins. The function, registers, software settings, port budgets
and constraints are release 3.0's.

Placement, the clock tree and the scan stitch were run again, so the netlist,
Liberty, SPEF, clock latencies and scan chain order are B0's own. The top
takes them from B0's hand-off set and does not reuse release 3.0's, and test
patterns are generated again from B0's netlist and chain order.

Clock latencies and chains
--------------------------

.. list-table:: Clock arrivals from the clock pin (ns), mean and range at the registers
   :header-rows: 1

   * - clock
     - corner
     - release 3.0 (run 15)
     - B0 (run 16)
   * - clk_core
     - ss
     - 2.888 (2.367 to 3.089)
     - 2.883 (2.392 to 3.093)
   * - clk_core
     - tt
     - 1.614 (1.321 to 1.739)
     - 1.604 (1.325 to 1.742)
   * - clk_core
     - ff
     - 1.088 (0.860 to 1.176)
     - 1.081 (0.860 to 1.182)
   * - pclk
     - ss
     - 1.898 (1.853 to 1.911)
     - 2.097 (2.082 to 2.143)
   * - pclk
     - tt
     - 1.012 (0.993 to 1.019)
     - 1.128 (1.115 to 1.156)
   * - pclk
     - ff
     - 0.668 (0.653 to 0.674)
     - 0.747 (0.734 to 0.761)

The SRAM clocks arrive at 2.242 to 2.278 ns at ss (1.241 to 1.282 at tt, 0.821
to 0.854 at ff), 0.6 ns ahead of the base as in release 3.0. The arrivals are
read as for the Clocks table.

.. list-table:: Scan chains (flops from ``scan_in[i]`` to ``scan_out[i]``)
   :header-rows: 1

   * - chain
     - clock
     - release 3.0
     - B0
     - spares in B0
   * - 0
     - clk_core
     - 851
     - 876
     - 0
   * - 1
     - clk_core
     - 851
     - 875
     - 0
   * - 2
     - clk_core
     - 850
     - 876
     - 23
   * - 3
     - clk_core
     - 851
     - 875
     - 25
   * - 4
     - clk_core
     - 850
     - 876
     - 54
   * - 5
     - clk_core
     - 851
     - 875
     - 32
   * - 6
     - clk_core
     - 850
     - 875
     - 40
   * - 7
     - pclk
     - 339
     - 349
     - 10

The chains hold 6,477 flops in B0 against 6,293 in release 3.0, the
difference being the 184 spare flip-flops. The stitch balances the seven
clk_core chains on their length with the spares counted, so every chain was
reordered, and chains 0 and 1 hold no spare.

Spare map
---------

``ranging_channel_spare_map.tsv`` lists each spare cell with its kind, place
(um), cluster, tie nets, clock net and chain place. A metal fix takes its
gates from it, and a spare flip-flop's chain place tells the tester where a
register added later will sit. Every spare flip-flop captures its tie value
(0) in scan capture.

Release 3.2: compact stepping B1
================================

Release 3.2 was signed off in run 17 as ``ranging_channel_compact_b1``, a
metal-only fix of B0 (specification, Compact stepping B1). At commit 37a547d
``make b1_handoff`` builds its views into
``build/ranging_channel_compact_b1/handoff``. B1 takes B0's slot at
the top unchanged: sign-off's frozen check holds its cells and fill, ports,
pins, pin order, outline and clock tree to B0's final DEF, and ``make b1_check
CHECK=b1_lef_check`` finds its hand-off LEF equal to B0's in outline and in
all 125 pins. The port budgets, constraints and modes are B0's.

What the top takes from B1's own hand-off set:

- The netlist, Liberty and SPEF, since 71 nets and 32 spare cells changed.
- New test patterns, because fifteen registers of ``apb_regs`` capture the
  complement of their functional value. The hand-off scan order marks them
  ``inverted``, and the chains and their order are B0's.
- The spare map, whose columns ``use`` and ``output`` give each spare that B1
  took its role and its new net, and the mask list, which names the six
  masks that B1 remakes: mcon, met1, via, met2, via2 and met3.

For software, ``DLL_CFG`` and ``LOCK_CFG`` now reset to 0x00090C00 and
0x0300EA60, which track and hold lock at 83.33 MHz, and ID reads 0x524E0230
(version 0x02). The other registers must still be programmed for the uplink
in use. The 100 MHz grade (release 2.0) is unchanged and keeps the reset
values of release 1.1.

Clock latencies
---------------

The tree is B0's. New wires beside some pclk leaves add up to 6 ps there.

.. list-table:: Clock arrivals from the clock pin (ns), mean and range at the registers
   :header-rows: 1

   * - clock
     - corner
     - B0 (run 16)
     - B1 (run 17)
   * - clk_core
     - ss
     - 2.883 (2.392 to 3.093)
     - 2.883 (2.392 to 3.093)
   * - clk_core
     - tt
     - 1.604 (1.325 to 1.742)
     - 1.604 (1.325 to 1.742)
   * - clk_core
     - ff
     - 1.081 (0.860 to 1.182)
     - 1.081 (0.860 to 1.182)
   * - pclk
     - ss
     - 2.097 (2.082 to 2.143)
     - 2.101 (2.084 to 2.145)
   * - pclk
     - tt
     - 1.128 (1.115 to 1.156)
     - 1.129 (1.121 to 1.157)
   * - pclk
     - ff
     - 0.747 (0.734 to 0.761)
     - 0.748 (0.737 to 0.761)

The SRAM clocks arrive within 3 ps of B0's.

Release 3.4: compact stepping B1 with control fixes
===================================================

Release 3.4 is ``ranging_channel_compact_b1``, B1's function with six control
fixes, placed and routed again with B0's settings (specification, Compact
stepping B1, release 3.4). It replaces release 3.3, whose views the top must
not use: release 3.3 sets PEAKn bit 16 against the wrong threshold after an
ACQUIRE that cuts the last dwell. ``make b1_handoff`` builds release 3.4's
views into ``build/ranging_channel_compact_b1/handoff``. It takes B0's slot at
the top: sign-off's frozen check holds its ports, pins, pin order and outline
to B0's final DEF, and ``make b1_check CHECK=b1_lef_check`` finds its hand-off
LEF equal to B0's in outline and in all 125 pins. The ``signoff`` command
passes on it, and one project check misses (README, Status): a spare cluster
lies at the 95.9th percentile of met2 and met3 use against the 95th, which
leaves a metal fix near it less free routing.

What the top takes from release 3.4's own hand-off set:

- The netlist, Liberty, SPEF, clock latencies and skew schedule check, since
  placement, the tree and routing are new.
- The scan chain order and new test patterns, since the chains are stitched
  again, and the spare map of its own spare clusters.
- Capture constraints that time ``scan_en`` (``ranging_channel_capture*.sdc``).
  The tester must change ``scan_en`` between 0 and 8 ns after a ``scan_clk``
  rising edge (Timing and Test above).

For software, the registers, reset values and ID (0x524E0230) are release
3.2's, so software can't tell releases 3.2, 3.3 and 3.4 apart from the block.
The six rules that release 3.4 keeps and earlier releases break are listed in
the specification, and software on earlier releases must allow for them:
an ACQUIRE that meets the end of a clear, a STOP that meets the end of the
resolver, OFFSET and SUBCHIP read before acq_done, PEAKn bit 16 after a new
THRESHOLD, the peak of a dwell cut by a command, and PEAKn bit 16 after an
ACQUIRE that cuts the last dwell.

Clock latencies
---------------

The tree is built again, so the latencies are release 3.4's own.

.. list-table:: Clock arrivals from the clock pin (ns), mean and range at the registers
   :header-rows: 1

   * - clock
     - corner
     - B0 (run 16)
     - release 3.4 (run 20)
   * - clk_core
     - ss
     - 2.883 (2.392 to 3.093)
     - 2.897 (2.354 to 3.097)
   * - clk_core
     - tt
     - 1.604 (1.325 to 1.742)
     - 1.617 (1.311 to 1.735)
   * - clk_core
     - ff
     - 1.081 (0.860 to 1.182)
     - 1.090 (0.857 to 1.171)
   * - pclk
     - ss
     - 2.097 (2.082 to 2.143)
     - 2.149 (2.135 to 2.173)
   * - pclk
     - tt
     - 1.128 (1.115 to 1.156)
     - 1.157 (1.137 to 1.189)
   * - pclk
     - ff
     - 0.747 (0.734 to 0.761)
     - 0.772 (0.750 to 0.790)
