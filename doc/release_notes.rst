=================
Release notes 3.4
=================

Release 3.4 is stepping B1 of the compact derivative with six control fixes,
placed and routed again from RTL. It replaces release 3.3, whose fix of PEAKn
bit 16 left out the words that reach the peak search after an ACQUIRE that
cuts the last dwell. It keeps release 3.2's registers, reset values and ID
(0x524E0230), and B0's pins, outline and abstract, so it takes B0's slot at
the top. Every mask is new. It is built by ``make b1_finish`` in
``build/ranging_channel_compact_b1`` and signed off by
``signoff/ranging_channel_compact_b1.toml``. Run 21 gave ``SIGNOFF PASS`` on
it with releases 1.0 to 3.1 from a clean clone of commit 293513a (the record
of run 21). Its spare check misses on routing use (Open).

.. image:: figures/compact_b1_run21.png

Release 3.4's hand-off GDS from run 21, drawn by ``make b1_picture``, with its
92 spare clusters boxed in yellow.

Changes
=======

- The peak search copies ``THRESHOLD`` when it starts and sets PEAKn bit 16
  against that copy (``eco/b1/rtl_threshold.patch``, specification, Compact
  stepping B1, release 3.4).
- The testbench case ``cut_threshold`` at the end of the sign-off bench's
  profile run (``eco/b1/bench_fixes.patch``). It fails alone on release 3.3's
  RTL at 48 and 16 lanes (``make b1_fix_faults``).
- The spare placement averages a spot's demand over the bins off the macros
  (``SPARE_FREE_BINS``, B1 only), which moved the clusters away from the macro
  edges where the routed use is highest.
- A decap top-up on the closed layout (``flow/topup.tcl``, ``DECAP_TOPUP``, B1
  only) fills free sites of each decap window up to 15 times the open timer's
  switched charge, or as room allows. It adds 21,767 decap cells and no wire,
  and the least window holds 15.4 times its switched charge.
- A repair of the long clock nets in the skew trim stage (``CLOCK_PATH_REPAIR``,
  also on releases 2.0, 3.0 and 3.1) keeps every clock pin under the
  constraints' clock-path limit of 0.5 ns at ss (specification, Clocking). Run
  20's layout read 0.618 ns in shift and capture and 0.575 ns in func, and run
  21's reads 0.472 ns.

Figures
=======

From run 21, read by sign-off and the project checks on the final layout.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 3.3 (run 18)
     - release 3.4 (run 21)
   * - setup at ss, registers
     - 0 or more
     - +0.764 ns
     - +0.794 ns (``code_taps[0]`` to lane 0)
   * - hold at ff, func and shift
     - 0 or more
     - +0.159 ns
     - +0.154 ns
   * - capture hold at ff
     - 0 or more
     - +0.106 ns
     - +0.103 ns (``host_response[0]`` to ``apb_prdata[0]``)
   * - ``scan_en`` in capture, setup at ss and hold at ff
     - 0 or more
     - +23.302 ns, +0.232 ns
     - +24.770 ns, +0.166 ns
   * - clock slew at tt, insertion at ss
     - 150 ps, 3.5 ns
     - 133 ps, 3.141 ns
     - 137 ps, 3.114 ns
   * - skew outside the groups at ss, group offsets
     - 0.6 ns, 150 ps
     - 0.417 ns, met
     - 0.231 ns, met
   * - hold cells
     - under 8%
     - 0.72%
     - 0.60%
   * - static IR drop, workload power
     - 3%, none set
     - 0.34%, 65.8 mW
     - 0.34%, 66.0 mW
   * - spares: cells, reach, routing use
     - 150 um, 95th percentile
     - 1,395, 138.4 um, 96.0th (missed)
     - 1,380, 142.2 um, 95.9th (missed)
   * - clock-path slew at ss, every mode
     - 0.50 ns
     - not measured
     - 0.472 ns
   * - decap, least window
     - 10 times
     - 1.84 nF, 10.9
     - 2.37 nF, 15.6
   * - routed wire, vias
     - none set
     - 1,841.3 mm, 305,486
     - 1,811.4 mm, 305,526
   * - DRC, LVS, antennas, routing, equivalence
     - clean, pass
     - clean, pass
     - clean, pass

Hand-off
========

``make b1_handoff`` builds release 3.4's set into
``build/ranging_channel_compact_b1/handoff``: the GDS that sign-off read, the
LEF, whose 125 pins and outline ``make b1_check CHECK=b1_lef_check`` finds
equal to B0's, Liberty and SPEF at ss, tt and ff, the netlist, the SDC of the
three modes at each corner, read back against sign-off, the skew schedule
with its check, the clock arrivals, the scan order and the spare map. The top
takes all of these but the LEF anew, and test patterns are generated again
(integration notes, Release 3.4).

Open
====

- The spare check fails on routing use: cover cluster c68, west of the
  profile stack, lies at the 95.9th percentile of met2 and met3 use against
  the 95th. Three ways of placing the clusters missed (specification, Compact
  stepping B1, release 3.4). The miss stands on the testbench's pending list.
- Release 3.4 reads the ID of release 3.2.
- Release 3.3's list no longer applies, and release 3.1's list stands.

=================
Release notes 3.3
=================

Release 3.3 is stepping B1 of the compact derivative with five control fixes,
placed and routed again from RTL. Release 3.4 replaces it. It keeps release 3.2's registers, reset
values and ID (0x524E0230), and B0's pins, outline and abstract, so it takes
B0's slot at the top. Every mask is new, and the netlist, clock tree, scan
chains, spare clusters and decap are its own. It is built by ``make
b1_finish`` in ``build/ranging_channel_compact_b1`` with B0's settings and
signed off by ``signoff/ranging_channel_compact_b1.toml``, which includes B0's
limits and holds ports, pins, pin order and outline to B0's final DEF. Run 18
signed it off with releases 1.0 to 3.1 from a clean clone of commit 1fc2a83
(the record of run 18), but its spare check misses on routing use (Open).

.. image:: figures/compact_b1_run18.png

Release 3.3's hand-off GDS from run 18, drawn by ``make b1_picture``, with its
93 spare clusters boxed in yellow.

Changes
=======

- Five control fixes, as ``eco/b1/rtl_fixes.patch`` on B1's sources
  (specification, Compact stepping B1, release 3.3): an ACQUIRE on the edge
  that ends a clear runs its own clear, a STOP on the edge that ends the
  resolver changes no flag, ``OFFSET`` and ``SUBCHIP`` change together with
  ``acq_done``, PEAKn bit 16 is set with the maximum, and a command that cuts
  the last dwell writes no further profile word. The flag is still compared
  with the configuration copy of ``THRESHOLD``, which an ACQUIRE that cuts the
  last dwell replaces before the last two words reach the search. Release 3.4
  fixes that.
- Five testbench cases, one per fix, at the end of five sign-off runs
  (``eco/b1/bench_fixes.patch``). Each fails alone on release 3.2's RTL at 48
  and 16 lanes (``make b1_fix_faults``).
- Capture mode times ``scan_en`` with the scan ports' budget of 0 to 8 ns
  (``constraints/capture_scan_en.sdc``), and the integration notes give the
  tester that figure.
- The floorplan places B0's pins from a plan of B0's final DEF, and the
  routed-tree trim may take out a leaf buffer that drives a late clock gate
  alone.
- Release 3.2's metal ECO leaves the build and CI, and runs at commit 37a547d.

Figures
=======

From run 18, read by sign-off and the project checks on the final layout.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 3.2 (run 17)
     - release 3.3 (run 18)
   * - setup at ss, registers
     - 0 or more
     - +0.815 ns
     - +0.764 ns (lanes, ``lane_first[1]`` to lane 8)
   * - hold at ff, func and shift
     - 0 or more
     - +0.146 ns
     - +0.159 ns
   * - capture hold at ff
     - 0 or more
     - +0.105 ns
     - +0.106 ns (``host_response[5]`` to ``apb_prdata[5]``)
   * - ``scan_en`` in capture, setup at ss and hold at ff
     - 0 or more
     - not timed
     - +23.302 ns, +0.232 ns
   * - clock slew at tt, insertion at ss
     - 150 ps, 3.5 ns
     - 139 ps, 3.093 ns
     - 133 ps, 3.141 ns
   * - skew outside the groups at ss, group offsets
     - 0.6 ns, 150 ps
     - 0.346 ns, met
     - 0.417 ns, met
   * - hold cells
     - under 8%
     - 0.62%
     - 0.72%
   * - static IR drop, workload power
     - 3%, none set
     - 0.34%, 66.3 mW
     - 0.34%, 65.8 mW
   * - spares: cells, reach, routing use
     - 150 um, 95th percentile
     - 1,348 left
     - 1,395, 138.4 um, 96.0th (missed)
   * - decap, least window
     - 10 times
     - 1.87 nF, 11.5
     - 1.84 nF, 10.9
   * - routed wire, vias
     - none set
     - 1,814.6 mm, 304,415
     - 1,841.3 mm, 305,486
   * - DRC, LVS, antennas, routing, equivalence
     - clean, pass
     - clean, pass
     - clean, pass

Hand-off
========

``make b1_handoff`` builds release 3.3's set into
``build/ranging_channel_compact_b1/handoff``: the GDS that sign-off read, the
LEF, whose 125 pins and outline ``make b1_check CHECK=b1_lef_check`` finds
equal to B0's, Liberty and SPEF at ss, tt and ff, the netlist, the SDC of the
three modes at each corner, read back against sign-off, the skew schedule
with its check, the clock arrivals, the scan order and the spare map. The top
takes all of these but the LEF anew, and test patterns are generated again
(integration notes, Release 3.3).

Open
====

- The spare check fails on routing use: cover clusters c89 and c62 lie at the
  96.0th and 95.3rd percentile of met2 and met3 use against the 95th. Keeping
  cover clusters out of the busiest bins of the estimate left logic cells
  250 um from a spare.
- Release 3.3 reads the ID of release 3.2.
- The rest of release 3.2's list applies to release 3.2 only, and release
  3.1's list stands.

=================
Release notes 3.2
=================

Release 3.2 is stepping B1 of the compact derivative, a metal-only fix of B0.
``DLL_CFG`` and ``LOCK_CFG`` reset to 0x00090C00 and 0x0300EA60, the settings
with which the testbench tracks, so a channel acquired before software writes
them holds lock at 83.33 MHz, and ID reads 0x524E0230 (version 0x02). Every
other register, reset value and behaviour is B0's, and B1 takes B0's slot at
the top with the same pins, outline, abstract and clock tree. The fix is an
ECO on B0's routed database, built at commit 37a547d by ``make b1_finish`` in
``build/ranging_channel_compact_b1`` and signed off by
``signoff/ranging_channel_compact_b1.toml``, which includes B0's limits and
goals, holds B1's cells, fill, pins, outline and clock tree to B0's final DEF
and excepts only the ECO's own nets on met1 to met3. Run 17 signed it off with
releases 1.0 to 3.1 from a clean clone of commit ee72d91 (the record of run
17).

.. image:: figures/compact_b1_fix_run17.png

B1's routed layout around ``apb_regs`` from run 17 (x 1,540 to 1,860 um, y 990
to 1,360 um), drawn by ``make b1_check CHECK=b1_picture B1_PICTURE_AREA="1540
990 1860 1360"``: the 73 nets that the ECO routed (yellow) and the 32 spares
that it took, with the profile macros in pink.

Changes
=======

- Fifteen register bits of ``DLL_CFG`` and ``LOCK_CFG`` store the complement
  of their value: a spare inverting cell between the D net and the D pin, and
  a second that drives the former Q loads. Their scan paths are B0's
  (specification, Compact stepping B1).
- ID bits 8 and 9 pass through two spare MUX2 selected by the ID decode,
  which the ECO finds by evaluating every word.
- The 73 changed nets are routed on met1 to met3 in a session that holds every
  other wire, and spliced into B0's layout. No cell is added, removed, moved or
  resized.
- The ECO's first step compares the rebuilt B0 with the released B0's
  committed digests (final DEF, hand-off GDS and each GDS layer), and the
  mask list compares B1's GDS with them.
- The RTL, model and testbench changes are patches in ``eco/b1``. The RTL
  states the fifteen registers as the silicon stores them, because sign-off's
  RTL equivalence matched two of them only so.
- The testbench's ``reset_apb`` run goes on to a case that acquires and
  tracks with both registers at reset, from the model's worst code offset,
  and the model tracks a full code period at those settings.
- Checks of the project's own: the digest check with a fault on release
  3.0's layout, the mask list with a fault on one moved met4 wire, the capture
  check with the inverted registers from the ECO's record and a fault on a
  list without one, the spare check with the spares in use, shift hold on the
  fifteen scan paths, and B1's LEF pins against B0's.
- The setup paths by class read the parasitics ahead of the constraints, as
  sign-off does, which closes the gap on the port path that release 3.1
  listed.

Figures
=======

From run 17, read by sign-off and the project checks on B1's final layout.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - B0 (run 16)
     - B1 (run 17)
   * - cells, fill, pins, outline, clock tree
     - B0's
     -
     - equal (frozen check, 0 cells added, removed, moved or resized)
   * - masks changed
     - mcon, met1, via, met2, via2, met3 at most
     -
     - those six (mask list)
   * - setup at ss, registers
     - 0 or more
     - +0.815 ns
     - +0.815 ns (lanes, ``lane_first[3]`` to lane 28)
   * - hold at ff, func and shift
     - 0 or more
     - +0.146 ns (func), +0.152 ns (shift)
     - +0.146 ns (func), +0.152 ns (shift)
   * - capture hold at ff
     - 0 or more
     - +0.108 ns
     - +0.105 ns (``host_response[4]`` to ``apb_prdata[4]``)
   * - shift hold at ff, the fifteen scan paths
     - 0 or more
     - +0.200 ns
     - +0.208 ns (``lock_tol[9]``)
   * - clock slew at tt, insertion at ss
     - 150 ps, 3.5 ns
     - 139 ps, 3.093 ns
     - 139 ps, 3.093 ns
   * - static IR drop, workload power
     - 3%, none set
     - 0.34%, 66.3 mW
     - 0.34% (6.18 mV), 66.3 mW
   * - routed wire, vias
     - none set
     - 1,810.5 mm, 303,949
     - 1,814.6 mm, 304,415
   * - DRC, LVS, antennas, routing, equivalence
     - clean, pass
     - clean, pass
     - clean, pass

Hand-off
========

At commit 37a547d ``make b1_handoff`` builds the set into
``build/ranging_channel_compact_b1/handoff``: the GDS that sign-off read
(sha256 00921a37... in run 17, and the same from a second build of the same files), the LEF, whose pins ``make b1_check CHECK=b1_lef_check`` compares
with B0's, Liberty and SPEF at ss, tt and ff, the netlist, the SDC of the
three modes at each corner, read back against sign-off, the skew schedule with
its check, the clock arrivals, the scan order with the fifteen inverted
registers marked, the spare map with the spares in use and their nets, and the
mask list. The top takes B1's netlist, Liberty and SPEF, and test patterns are
generated again (integration notes, Release 3.2: compact stepping B1).

Open
====

- The spares left near ``apb_regs`` reach less far: the farthest logic cell
  from an inverter is 266.4 um away, against 150 um in B0, so a second fix there
  takes its inverting cells from farther clusters or from other kinds.
- Cluster c69, which gave ten of its gates, now lies at the 98.6th percentile
  of met2 and met3 use, above the 95th that B0's clusters keep. Its buffer and
  two flip-flops are left.
- The testbench case's alignment with the model's worst block rests on a
  load cycle measured on the RTL and checked only by an RTL probe, and the
  case uses the bench's uniform noise (sigma 147.5) against the model's
  Gaussian 150.
- The rest of release 3.1's list stands, but for the port path by class,
  which is closed.

=================
Release notes 3.1
=================

Release 3.1 is stepping B0 of the compact derivative: release 3.0's function,
its func, shift and capture modes at 12.0 ns, every target, the outline,
keep-out, macro arrangement, pins and skew groups, with spare cells and decap
in the base layers. A fix found after B0's masks are made can then change
metal only, as a release of its own, and the supply has decoupling beyond what
the cells and macros hold. No such fix is chosen, so the spare set is not tuned
to one. B0 is built by ``make b0_finish`` in
``build/ranging_channel_compact_b0`` with the compact's settings and four of
its own (``b0.mk``), and signed off by
``signoff/ranging_channel_compact_b0.toml``, which includes release 3.0's
limits and goals and freezes its ports, pins, pin order and outline against
release 3.0's final DEF. Run 16 signed it off with releases 1.0 to 3.0 from a
clean clone of commit f393c15 (the record of run 16).

Run 21 rebuilt its layout from a clean clone of commit 293513a with the
repair of long clock nets for the constraints' clock-path limit of 0.5 ns at
ss (specification, Clocking), and signed it off again. Its final DEF is
ce09b5aa, and its worst clock pin reads 0.425 ns at ss where run 20's layout read
0.570 ns. The figures below are those of run 16. Run 21's are in the
README and the record of run 21.


.. image:: figures/compact_b0_run16.png

B0's routed layout from run 16, drawn by ``make b0_picture``: the compact's
arrangement, with each of the 92 spare clusters boxed in yellow. A box is
drawn 12 to 20 um beyond its cluster's cells so that it shows at this scale.

Changes
=======

- Spare clusters of 15 cells (two scan flip-flops with reset, two inverters,
  two NAND2, two NOR2, AOI21, OAI21, XOR2, XNOR2, MUX2, a buffer of drive 4
  and a tie cell) are placed after the first global placement on a diagonal
  lattice of 120 um with cover clusters at the edges, kept off the busiest met2
  and met3 gcells, fixed and dont_touch but for the flip-flops. Inputs are tied
  low through the cluster's tie cell, resets high. The flip-flops hang on the
  clock mux output of their domain and are stitched into the chains with their
  D tied (specification, Compact stepping B0).
- Decap is placed after the clock tree and its repair, ahead of global
  routing, by switching demand, with free sites kept beside every clock cell,
  around every cluster and in every row for the post-route repair.
- The band is placed at a global density of 0.40 in place of 0.50 (run record
  Stepping B0 trials).
- The routed skew trim takes no choice whose edge at ss is blunter than
  0.22 ns, which fixes the clock slew at tt that reached 146 ps in release
  3.0 (specification, Compact stepping B0, Clock slew at the typical corner).
- The closure ends with a slew step that sizes up the drivers of nets that
  the open timer reads over 0.65 ns.
- The flow's final report and the critical-path report now time as sign-off
  does, in the open timer, one corner a session, with the hand-off extraction
  read before the constraints. Releases 1.0 to 3.0 keep their layouts; only
  their reports changed.
- Checks of the project's own: the spare check (reach per kind, placement,
  ties, dont_touch, clocks, chains, routing use) with two faults, the decap
  check by window with a fault on release 3.0's layout, the capture check and
  CI's equivalence with the spares taken from the spare map by name and a fault
  on a map without one chained spare, and B0's LEF pins against release 3.0's.
- ``rtl/`` stays release 1.0's, and B0's sources are release 3.0's.

Figures
=======

From run 16, read by sign-off and the project checks on B0's final layout.
Timing, IR drop and power rest on the derated typical-only SRAM views and are
estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 3.0
     - B0 (run 16)
   * - die area, width over height
     - 3,500,000 um2 or less, 1.35 to 1.45
     - 3,445,294 um2, 1.394
     - the same outline (frozen check)
   * - ports, pins, pin order
     - release 3.0's
     - 123 ports, 125 pins
     - equal (frozen check, hand-off LEF pins)
   * - utilization on placed cells
     - 0.60 to 0.68 (floorplan check)
     - 0.640
     - 0.641, logic and its buffers only
   * - setup at ss, registers
     - 0 or more
     - +0.890 ns (fold into ``din0`` of bin 5)
     - +0.815 ns (lanes, ``lane_first[3]`` to lane 28)
   * - hold at ff, func and shift
     - 0 or more
     - +0.153 ns
     - +0.146 ns (func), +0.152 ns (shift)
   * - capture hold at ff
     - 0 or more
     - +0.099 ns
     - +0.108 ns (``host_response[13]`` to ``apb_prdata[13]``)
   * - clk_core insertion delay at ss
     - 3.5 ns or less
     - 3.089 ns
     - 3.093 ns
   * - skew outside the groups at ss
     - 0.6 ns or less
     - 0.212 ns
     - 0.345 ns
   * - group offsets
     - within 150 ps of plan
     - met
     - met, every group within 74 ps (LANE at ss)
   * - clock slew at tt
     - 150 ps or less
     - 146 ps
     - 139 ps
   * - hold cells
     - under 8% of cell area
     - 0.65%
     - 0.62% (630 cells)
   * - static IR drop, worst rail
     - 3% or less
     - 0.34%
     - 0.34% (6.18 mV)
   * - workload power
     - none set
     - 63.6 mW
     - 66.3 mW
   * - correlation, dropped samples
     - 4,096 cycles, none
     - 2,059, 0
     - 2,059, 0
   * - cells, cell area
     - about 34,000
     - 29,942 synthesized, 36,641 placed, 375,440 um2
     - 29,942 synthesized, 37,075 placed, 381,646 um2
   * - routed wire, vias
     - none set
     - 1,587.7 mm
     - 1,810.5 mm, 303,949
   * - DRC, LVS, antennas, routing, equivalence
     - clean, pass
     - clean, pass
     - clean, pass

B0's placed cells and cell area count the logic and its buffers, as the
floorplan check does; sign-off's figures (38,455 cells, 394,078 um2) hold the
spares as well, and neither holds decap or filler. Setup at registers is read by the
critical-path report, which times as sign-off does, on both layouts. Release
3.0's figures are run 15's, but for setup at registers, which is run 16's
critical-path report on release 3.0's unchanged layout (run 15 read +0.894 ns
in the router's timer).

Spares and decap
================

.. list-table::
   :header-rows: 1

   * - figure
     - B0 (run 16)
     - requirement
   * - spare clusters
     - 92 (86 on clk_core, 6 on pclk)
     - about 60 as a first estimate
   * - spare cells, area
     - 1,380 cells, 12,432 um2, 3.3% of the logic
     - about 2% as a first estimate
   * - reach, worst kind
     - 140.1 um (``mux2_1``); every one of 36,905 logic cells within 150 um
       of each kind
     - 150 um or less
   * - spare flip-flops
     - 184, on the clock mux outputs, in chains 2 to 7
     - on the ungated root, chained
   * - routing use at the clusters
     - highest at the 92.9th percentile of met2 and met3 use (``c71``)
     - off the busiest gcells
   * - decap cells, area
     - 48,752 cells, 539,225 um2
     -
   * - decap gate capacitance
     - 1.87 nF, 28.0 times the logic's 66.7 pF switched per cycle
     -
   * - least window
     - 11.5 times (``c7r4``, west of the profile stack), 55 windows
     - 10 times or more

The specification's section Compact stepping B0 derives the spare mix, the
reach and the decap model. The run record of run 16 gives the decap table by
window and the spare check's lines.

Hand-off
========

``make b0_handoff`` builds the set into
``build/ranging_channel_compact_b0/handoff``: the GDS that sign-off read
(sha256 1571bf76... in run 16, and the same from a second build of the same
files), the L-shaped LEF, whose pins ``make b0_check CHECK=b0_lef_check``
compares with release 3.0's, Liberty and SPEF at ss, tt and ff, the netlist,
the SDC of the three modes at each corner, read back against sign-off, the
skew schedule with its check on B0's tree, the clock arrivals, the scan chain
order and the spare map. B0 keeps release 3.0's pins, outline and abstract.
Its netlist, Liberty, SPEF, clock latencies and chain order are its own, so
test patterns are generated again (integration notes, Release 3.1: compact
stepping B0).

Open
====

- The spare clusters' routing-use weighting was chosen on B0's own routed
  layouts, so another placement can move a cluster above the 95th percentile.
- 11 sample points near the keep-out and the macros' edges have no cluster of
  every kind within 135 um, and no cluster fits near them. Every logic cell
  has each kind within 150 um.
- Spare flip-flops have their reset tied high, so a fix that needs a reset
  register must bring the reset to it in metal.
- The setup paths by class are read in the router's timer, which puts the
  worst port path at +0.652 ns (``scan_out[4]``); the critical-path report,
  timed as sign-off does, lists no port path among its ten worst, down to
  +0.928 ns.
- As in release 3.0, the SRAM timing is the derated typical-only view, and the
  component chips are compared with a vendor's listing only.
- No metal-only fix is chosen or prepared.

=================
Release notes 3.0
=================

Release 3.0 is a compact derivative of the ranging channel: the function of
release 1.1 with the func, shift and capture modes of release 1.2, at 12.0 ns,
in a die of 2,191.4 by 1,572.2 um (3,445,294 um2, 1.394), 25.5% under release
1.2's 4,624,717 um2. It is a new implementation from RTL to GDS, built by the
compact's make targets in ``build/ranging_channel_compact`` and signed off with
its own configuration, ``signoff/ranging_channel_compact.toml``, which includes
release 1.2's targets at 12.0 ns with limits on the die area and aspect. Run 15
signed it off with releases 1.0 to 2.0 from a clean clone of commit eccf893
(the record of run 15).

Run 21 rebuilt its layout from a clean clone of commit 293513a with the
repair of long clock nets for the constraints' clock-path limit of 0.5 ns at
ss (specification, Clocking), and signed it off again. Its final DEF is
1f197a61, and its worst clock pin reads 0.417 ns at ss where run 20's layout read
0.595 ns. The figures below are those of run 15. Run 21's are in the
README and the record of run 21.


.. image:: figures/compact_run15.png

The compact's routed layout from run 15: bins 0, 1, 2 and 5 along the north
edge with bin 0 mirrored, bins 3 and 4 along the south edge east of the
keep-out, and the profile stack in the southeast corner.

Changes
=======

- The outline is sized at 61% on the release's basis in place of 45%, so the
  die is 3,445,294 um2 against the limit of 3,500,000 um2. The keep-out, the
  pin sides, the layers and every timing target are release 1.2's.
- The macros are arranged again (specification, Compact macro arrangement).
  Two arrangements were placed and routed, and the one with bin 0 mirrored was
  taken (run record Compact arrangement trials).
- The pins are new: each edge takes its ports in bus order, bit 0 first. The
  derivative is not pin-compatible with release 1.2, and the top changes its
  outline, pins and clock latencies (integration notes, Release 3.0: compact
  derivative).
- The skew schedule keeps the release's groups and latencies, derived again on
  the compact's tree: the trunk to the farthest ``clk0`` sets the MACRO
  advance of 0.6 ns.
- The floorplan stage stops on a macro edge with used pins and no channel, or a
  tie-off edge within 10 um of the die edge or the keep-out. The floorplan
  check takes each level's own bounds, 0.60 to 0.68 on placed cells for the
  compact.
- The GDS is written without dates, so that the same layout gives the same
  file. The hand-off port check times each of sign-off's port paths again
  between the same start and end.
- ``rtl/`` stays release 1.0's, and the compact's sources are release 1.1's
  patches with no patch of their own.

Figures
=======

From run 15, read by sign-off and the project checks on the compact's final
layout. Timing, IR drop and power rest on the derated typical-only SRAM views
and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - die area, width over height
     - 3,500,000 um2 or less, 1.35 to 1.45
     - 3,445,294 um2 (2,191.44 x 1,572.16 um), 1.394
   * - utilization on placed cells
     - 0.60 to 0.68 (floorplan check)
     - 0.640 after placement, 0.610 on the release's basis
   * - setup at ss, func, shift and capture
     - no violation
     - met; worst at registers and ports +0.846 ns (``scan_out[1]``), fold
       into ``din0`` of bin 5 +0.894 ns, read latches borrowing 1.28 ns
   * - hold at ss, tt and ff, three modes
     - no violation
     - +0.099 ns worst (ff, capture, clk_core to pclk); func +0.153 ns at ff
   * - ports
     - samples 5.4/0.5 ns, code 4.8 ns, APB 25 ns
     - met; hand-off port slacks within 3.2 ps of sign-off in the three modes
   * - clk_core insertion delay
     - 3.5 ns or less
     - 3.089 ns at ss, 1.176 ns at ff
   * - skew outside the groups, group offsets
     - 0.6 ns, within 150 ps
     - 0.212 ns at ss, 0.103 ns at ff; every group within 50 ps of plan
   * - clock slew at tt
     - 150 ps
     - 146 ps
   * - hold cells
     - under 8% of cell area
     - 0.65% (614 cells)
   * - static IR drop per rail, 4 and 5 mW per macro
     - 3% or less
     - 0.34% (6.1 mV)
   * - power, workload
     - none set
     - 63.6 mW
   * - correlation, dropped samples
     - within 4,096 cycles, none
     - 2,059 cycles, 0
   * - cells, cell area
     - about 34,000
     - 29,942 synthesized, 36,641 placed, 375,440 um2
   * - routed wire
     - none set
     - 1,587.7 mm
   * - DRC, LVS, antennas, routing
     - clean
     - clean
   * - equivalence, RTL match
     - pass
     - pass

Hand-off
========

``make compact_handoff`` builds the set into
``build/ranging_channel_compact/handoff``: the GDS that sign-off checked
(sha256 39f9eeb8... in run 15), the L-shaped LEF with the keep-out free,
Liberty and SPEF at ss, tt and ff, the netlist, the SDC of the three modes at
each corner, read back against sign-off, the skew schedule with its check on
the routed tree, the clock arrivals and the scan chain order.

Open
====

- The clock slew at tt is 146 ps against 150 ps, the least margin of the
  compact's targets.
- Global routing leaves 135 gcell edges over the reduced planning capacity
  in the passage between the stack's top and the north row, none over the real
  capacity, and detailed routing cleared them.
- As in release 1.2, the SRAM timing is the derated typical-only view, and the
  component chips are compared with a vendor's listing only.
- A third arrangement was not placed, since the first closed.

=================
Release notes 2.0
=================

Release 2.0 is a speed grade of the ranging channel at 100 MHz, with clk_core
at 10.0 ns in place of 12.0 ns. It has the function of release 1.1 and the
func, shift and capture modes of release 1.2, and it drops in for release 1.2
with the same ports, pin shapes, pin order, outline and keep-out. It is a new
implementation from RTL to GDS, not an ECO, built by the grade's make targets
in ``build/ranging_channel_100mhz`` and signed off with its own configuration,
``signoff/ranging_channel_100mhz.toml``, which includes the same targets with
clk_core at 10.0 ns and a frozen table against release 1.2. Run 14 signed it
off with releases 1.0 to 1.2 from a clean clone of commit 132ed54 (the record
of run 14).

Run 21 rebuilt its layout from a clean clone of commit 293513a with the
repair of long clock nets for the constraints' clock-path limit of 0.5 ns at
ss (specification, Clocking), and signed it off again. Its final DEF is
e02743c6, and its worst clock pin reads 0.446 ns at ss where run 20's layout read
0.718 ns. The figures below are those of run 14. Run 21's are in the
README and the record of run 21.


.. image:: figures/grade_100mhz_run13.png

The grade's routed layout from run 13, which run 14 rebuilt byte for byte. It
is the same function as release 1.2, implemented anew from the RTL on the same
outline and pins.

Changes
=======

- clk_core is 10.0 ns (100 MHz). pclk and scan_clk are unchanged, and every
  port budget stands in ns.
- Software must write ``FREQ_NOM`` = 85,899,346 after every reset for 2 Mcps.
  The reset value 0x0624DD2F gives 2.4 Mcps at 100 MHz, and the registers, ID
  included, do not identify the grade (Ranging channel interface).
- Software writes ``DLL_CFG`` = 0x00090C00 and ``LOCK_CFG`` = 0x0300EA60 at
  both clocks, the values with which the testbench tracks. They hold at the
  100 MHz word with the same damping and lock tolerance in sub-chips and 1.2
  times the bandwidth in Hz. The register reset values lose lock at either
  clock (specification, Loop and lock settings).
- Dwell counts come from the acquisition rule at the 100 MHz word, T2B
  2,304 + 400 / SNR and T4B 7,424 + 8,200 / SNR folded samples (integration
  notes, Release 2.0: 100 MHz speed grade).
- ``rtl/`` stays release 1.0's. The grade's sources are release 1.1's patches
  and no patch of the grade's own: the paths at 10.0 ns closed with release
  1.1's RTL once the flow repaired at the new period and the schedule was
  derived again (specification, Speed grade: 100 MHz, Pipeline of the grade).
- The testbench's lock edge cases take their launch span from the clock
  periods, 25 clk_core cycles at 12.0 ns and 5 at 10.0 ns, in place of a guard
  that stopped the reacquire run at any period but 12 ns. Release 1.1's runs
  at 12.0 ns print the same lines as before, with one line more naming the
  span. No case or check changed.
- The grade's testbench has four extra cases: an acquisition at the 100 MHz
  word, relative loads of the code NCO on carry and borrow edges, tracking
  through a code Doppler step, and a T4B acquisition with the grade's rule from
  a start state that the 83.33 MHz rule resolves wrongly.
- The skew schedule puts every group at the base (3.00 ns at ss, 1.13 ns at
  ff): the macro advance came back, since the read latches had over a
  nanosecond to spare, and the WRITE group was dropped.
- The trees are balanced in scan mode in the clock tree stage, and the last
  slew and capture hold misses are repaired on the routed layout with
  sign-off's extraction, in the flow's closure stage.
- The static IR analysis takes 4.8 mW per 256x32 macro and 6.0 mW per 512x32
  macro.
- The hand-off set is built by ``make grade_handoff`` and holds the same kinds
  of views as release 1.2 (Integration notes, Release 2.0: 100 MHz speed
  grade).

Figures
=======

From run 14, ``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean
clone of commit 132ed54 with an empty build folder (record Run 14). The grade's
layout is run 13's, byte for byte. Releases 1.0 to 1.2 kept run 11's final
DEFs (sha256 c137e4c5..., e92ab1f3... and 7cc9e4d7...) and the grade run 13's
(d6de6dd9...). Later commits change only documents and the recorded figures.

The grade passes release 1.1's testbench at 10.0 ns. The testbench's lock edge
cases take their launch phase from the clock periods instead of stopping at
any period but 12 ns (record Lock edge cases at any clk_core period), and the
grade keeps the loop settings of 83.33 MHz, derived again for the 100 MHz word
(record DLL and lock settings at the 100 MHz word). ``tb/pending`` is empty.

- Sign-off: ``SIGNOFF PASS ranging_channel_100mhz`` (30 passed) in the make,
  and ``SIGNOFF PASS`` from ``--release`` on the same layout (31 passed).
  Every project check passed, the probe check at 10.0 ns included.
- Setup met in func, shift and capture at ss, tt and ff; +0.475 ns at
  registers at ss (the lane loop), the read latches borrowing, and +0.070 to
  +0.306 ns at the scan outputs. Hold +0.101 ns worst (capture at ff), func
  +0.146 ns at ff.
- clk_core insertion 3.085 ns at ss and 1.192 ns at ff; skew outside the
  groups 0.201 ns; every group within its plan at ss and ff. Clock slew 131 ps
  at tt.
- Hold cells 0.99% of cell area (878 cells). IR drop 0.52% (VDD) and 0.46%
  (VSS); power 76.0 mW on the workload at 10.0 ns. Both are estimates.
- 30,624 synthesized cells, 381,990 um2 of placed cells, on release 1.2's
  outline; pins, pin order and outline unchanged against release 1.2, and the
  hand-off LEF equal to release 1.2's in outline and pins.
- Correlation 2,059 cycles (20.59 us), no dropped sample.
- Testbench at 10.0 ns: every run, the lock edge cases included, and four
  extra cases. Coverage 98.5% of lines and 96.9% of branches; mutants 29 of
  30 by the design's own testbench at ``--release`` and 17 of 20 in control
  logic. With the extra cases the same draw gave 30 of 30 in a run of the
  check on the same sources (record Lock edge cases at any clk_core period).
  Every run on both netlists.
- Capture test on the routed netlist: 25,172 bits over 4 patterns, 0 masked.
- Lock edge mutants: 11 of 12 hand mutants of the lock-lost logic are killed
  by the lock edge cases at 12.0 ns and each of them at 10.0 ns too.

- The hand-off GDS is the file that sign-off checked (sha256 0f2c42d3... in
  run 14). The dates in its headers change from run to run.

Timing, power and IR rest on the derated typical-only SRAM views and are
estimates.

Targets from run 14
===================

.. list-table:: Release 2.0 against its targets, run 14
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - clk_core period
     - 10.0 ns
     - 10.0 ns in func; pclk 50 ns, scan_clk 40 ns
     - sign-off
   * - Setup at ss, func, shift and capture
     - no violation
     - met; +0.475 ns at registers (lanes), read latches borrowing
     - sign-off, critical paths
   * - Ports at ss, func
     - samples 5.4/0.5 ns, code 4.8 ns, APB 25 ns
     - met; scan outputs +0.29 ns (sign-off), hand-off port slacks within 4.5 ps of sign-off in the three modes
     - sign-off, hand-off check
   * - Hold at ss, tt and ff, three modes
     - no violation
     - +0.101 ns worst (ff, capture); func +0.146 ns at ff
     - sign-off
   * - Capture hold between the trees
     - no violation
     - no miss at ss or ff in the capture report
     - capture report
   * - clk_core insertion delay
     - 3.5 ns or less
     - 3.085 ns at ss, 1.192 ns at ff
     - skew check
   * - Skew outside the groups, group offsets
     - 0.6 ns, within 150 ps
     - 0.201 ns at ss; every group within plan at ss and ff
     - skew check
   * - Clock slew at tt
     - 150 ps
     - 131 ps
     - sign-off
   * - Hold cells
     - under 8% of cell area
     - 0.99% (878 cells)
     - hold-buffer check
   * - Static IR drop per rail, 4.8 and 6.0 mW per macro
     - 3% or less
     - 0.52% VDD, 0.46% VSS (estimate)
     - sign-off
   * - Power, workload at 10.0 ns
     - none set
     - 76.0 mW (estimate)
     - sign-off
   * - Correlation, dropped samples
     - within 4,096 cycles (40.96 us), none
     - 2,059 cycles (20.59 us), 0
     - sign-off bench figures
   * - Die area
     - 4,625,000 um2 or less
     - 4,624,717 um2 (2,541.5 x 1,819.68 um), release 1.2's outline
     - sign-off
   * - Pins and outline against release 1.2
     - unchanged
     - unchanged (frozen check; abstract and pin plan checks)
     - sign-off, project checks
   * - Cells, cell area
     - about 34,000
     - 30,624 synthesized, 381,990 um2 placed
     - sign-off
   * - DRC, LVS, routing, antennas on the hand-off GDS
     - clean
     - clean
     - sign-off
   * - Equivalence, RTL match
     - pass
     - pass
     - sign-off
   * - Testbench at 10.0 ns
     - every run
     - 12 of 12, the reacquire run's lock edge cases included; four extra cases pass
     - sign-off
   * - Coverage and mutants at 10.0 ns
     - 90%, 26 of 30 and 14 of 20
     - 98.5% lines, 96.9% branches; 29 of 30 by the design's own testbench at ``--release`` (the extra cases catch the thirtieth), 17 of 20
     - sign-off
   * - Gate-level runs
     - every run from every start
     - 24 of 24 on both netlists
     - sign-off
   * - Scan shift, capture, four-state reset, overflow, lanes
     - pass
     - pass; capture 25,172 bits, 0 masked
     - project checks
   * - Probe check, lock edge mutants
     - every run; each mutant killed at 12.0 ns killed at 10.0 ns
     - 12 of 12; 11 of 12 killed at both periods, the twelfth by other runs
     - project checks

Open
====

- The scan outputs keep their shift budget of 8.0 ns in func and have the
  least setup slack at 10.0 ns (+0.29 ns).
- As in release 1.2, the SRAM timing is the derated typical-only view, and the
  component chips are compared with a vendor's listing only.
- ``LOCK_TOL`` = 60,000 cannot see a loss in T2B at -6 dB, at either clock.
  A code Doppler ramp was not run, only a step, and the new cases did not run
  on a netlist.
- The extra cases reach the grade's testbench through links into build/.

=================
Release notes 1.2
=================

Release 1.2 times the scan capture mode and closes what that timing found. In
capture both clock muxes pass ``scan_clk``, and the pclk tree reached its
registers 2.5 ns (ss) and 0.9 ns (ff) before the clk_core tree, so up to 238
endpoints of the crossing from pclk into clk_core missed hold, by up to
1.89 ns. Release
1.2 delays ``scan_clk``'s branch into the pclk clock mux, as an ECO on the
routed database of release 1.1 made by ``make eco2_final``. It is signed off
with its own configuration, ``signoff/ranging_channel_eco2.toml``, which has
all three modes and a frozen table against release 1.1. Run 11 built
releases 1.0, 1.1 and 1.2 from a clean clone of commit d165bb0
(the record of run 11).

Changes
=======

- The ``capture`` mode (``constraints/capture.sdc``): ``scan_mode`` 1 and
  ``scan_en`` 0, both trees timed from ``scan_clk`` with no exception between
  them, the functional ports against the tester with a fifth of the scan
  period on each side, and the resets held inactive.
- Layout: a ``clkbuf_16`` at the start of the branch and four delay cells
  beside the mux, 5 cells added, none removed, no start cell moved or
  resized, 6 nets rerouted. The functional trees and the scan chains are
  unchanged.
- A capture check (``make capture_check``) shifts patterns through all eight
  chains of the routed netlist, pulses one capture and compares every
  captured bit with the synthesized netlist's next state.
- The hand-off set adds the capture constraints at each corner. The
  integration notes gain a Test section with the capture procedure, what ATPG
  must model and the scan clock latencies.
- No RTL, model, testbench or interface change.

The record of run 11 has a picture of the five cells on the scan clock's
branch into the pclk clock mux.

Figures
=======

From run 11. Timing, power and IR rest on the
derated typical-only SRAM views and are estimates.

- ``SIGNOFF PASS ranging_channel_eco2``, with capture timed at ss, tt and
  ff, and ``SIGNOFF PASS`` from ``--release`` on the same layout
  (31 checks passed). Every project check passed.
- Capture hold +0.258 ns at ss, +0.143 at tt and +0.067 at ff. Between the
  trees: +0.495 and +0.421 ns at ss, +0.069 and +0.067 ns at ff (pclk into
  clk_core, clk_core into pclk).
- Func and shift slacks as in release 1.1 within 2 ps. Hold buffers 0.53%
  (480 cells, the new cells counted).
- Every new net at most 37.9% of its slew and capacitance limits at ss on
  sign-off's extraction, and the branch net that now ends at the buffer
  72.4% (it was 96.8% in release 1.1).
- Liberty arcs against release 1.1: at most 10.5 ps at ss, 8.0 at tt and
  4.8 at ff.

Targets from run 11
===================

Runs 13 and 14 rebuilt the same layout.

.. list-table:: Release 1.2 against its targets, run 11
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup at ss, func, shift and capture
     - no violation
     - met, +0.821 ns at registers (func)
     - sign-off, critical paths
   * - Hold at ss, tt and ff, three modes
     - no violation
     - +0.067 ns worst (ff, capture); func +0.136 ns, shift +0.144 ns
     - sign-off
   * - Capture hold between the trees
     - no violation
     - +0.069 and +0.067 ns at ff, +0.495 and +0.421 ns at ss
     - sign-off, capture report
   * - Port budgets, hand-off port slacks
     - met, within 5 ps of sign-off
     - met, within 3.0 ps in the three modes
     - sign-off, hand-off check
   * - Capture test on the routed netlist
     - every captured bit
     - 25,172 bits over 4 patterns, 0 masked, both crossings, open and closed gates
     - capture check
   * - Frozen against release 1.1
     - ports, pins, pin order, outline, placement, clock tree
     - unchanged but the listed scan branch cells and the pclk mux's scan input; 5 cells added, 0 removed, 0 moved, 0 resized, 6 nets rerouted
     - sign-off
   * - Slew and capacitance at ss
     - 0.75 ns, 0.5 ns on clocks, Liberty's limits
     - met; every new net at most 37.9% of its limits on sign-off's extraction
     - sign-off, ECO final report
   * - Liberty arcs against release 1.1
     - none set
     - at most 10.5 ps at ss, 8.0 at tt, 4.8 at ff
     - Liberty comparison
   * - clk_core insertion delay
     - 3.5 ns or less
     - 3.160 ns at ss, 1.222 ns at ff
     - skew check
   * - Skew outside the groups, scheduled offsets
     - 0.6 ns, within 150 ps
     - 0.444 ns at ss; every group as in release 1.1
     - skew check
   * - Scan arrival of pclk against clk_core
     - none set
     - +0.028 ns at ss, +0.012 ns at ff (was -2.475 and -0.936)
     - capture report
   * - Macro input transition
     - 0.15 ns or less
     - 0.110 ns worst
     - macro input check
   * - Hold cells
     - under 8% of cell area
     - 0.53% (480 cells, the scan delay counted)
     - hold-buffer check
   * - Static IR drop per rail
     - 3% or less
     - 0.43% (estimate)
     - sign-off
   * - Power, workload
     - none set
     - 63.2 mW (estimate)
     - sign-off
   * - Placed cells, cell area
     - about 34,000
     - 36,310, 373,472 um2
     - sign-off
   * - DRC, LVS, routing, antennas
     - clean
     - clean
     - sign-off
   * - Equivalence with release 1.1's synthesized netlist, RTL match, gate simulation
     - pass
     - pass
     - sign-off
   * - Scan shift, four-state reset, overflow, lanes, probes
     - pass
     - pass
     - project checks
   * - Supply grid and clock trunks against release 1.1
     - unchanged
     - unchanged; no neighbour rerouted
     - ECO routing check

Open
====

- As in release 1.1: the three mutant survivors caught only by
  ``make probe_check``, the derated typical-only SRAM timing, the component
  chips compared with a vendor's listing only, the acquisition rule measured
  at the nominal word only, and the bit-15 read patch larger than needed.
- The capture hold margin between the trees is 67 ps at ff. The delay was set
  from the measured window, which the OCV derates leave 0.14 ns wide at ff.
- The capture check sets the macros' read words in both runs, which a tester
  can't do, and checks no timing.

=================
Release notes 1.1
=================

Release 1.1 adds STATUS bit 15, ``lock_lost``, which software reads to tell a
loss of lock in tracking from a STOP or a re-acquire. It is an ECO on the
routed database of release 1.0, made by ``make eco_repair`` from the patches
in ``eco/`` and signed off with its own configuration,
``signoff/ranging_channel_eco1.toml``, which includes the same limits and a
frozen table against release 1.0. Release 1.1 is signed off. Run 10 built
both releases from a clean clone of commit 0b31c00 (record Run 10).

Changes
=======

- STATUS bit 15 with its reset, set and clear rules, and its outcome where a
  loss of lock meets a STOP, an ACQUIRE or a STATUS read (Ranging channel
  interface).
- The RTL, model, testbench and cases of release 1.0 are unchanged in the
  repository. Their 1.1 versions are patches in ``eco/``.
- Layout: 51 cells added around ``u_acq_ctrl``, ``u_range_dll`` and
  ``u_peak_search`` (37 copied gates, the register, 11 buffers of the
  placement's repair and 2 of the post-route repair), 9 cells of the old read
  multiplexer removed, no start cell moved or resized. The new register is in
  scan chain 5. The record of run 10 has a picture of the 60 changed cells.
- The hand-off GDS is the file that sign-off's DRC and LVS read.
- Ports, pins, outline, port budgets, clocks and the skew schedule are
  unchanged. The Liberty arcs move by at most 11.4 ps at ss.

Figures
=======

From run 10 (record Run 10). Timing, power and IR rest on the
derated typical-only SRAM views and are estimates.

- ``SIGNOFF PASS ranging_channel_eco1``, and ``SIGNOFF PASS`` (31 checks passed) from
  ``--release`` on the same layout. Every project check passed.
- Frozen against release 1.0: no start cell moved or resized, 51 cells added,
  9 removed, 113 nets rerouted, supply grid and clock trunks unchanged.
- Every new net at most 93.6% of its slew and capacitance limits at ss on
  sign-off's extraction.
- Setup +0.821 ns at registers, hold +0.136 ns, insertion 3.160 ns at ss,
  every skew group as in release 1.0, hold buffers 0.52%, IR 0.43%, power
  63.2 mW, DRC and LVS clean.
- The new register is clocked from a base leaf, 3.12 ns at ss and 1.20 ns at
  ff.

Open
====

- As in release 1.0: the three mutant survivors caught only by
  ``make probe_check``, the derated typical-only SRAM timing, the component
  chips compared with a vendor's listing only, capture mode untimed, and the
  acquisition rule measured at the nominal word only.
- The functional patch matches nets by random simulation and structure. The
  proof of the result is sign-off's equivalence of the final netlist with the
  resynthesized one. It copies the whole bit-15 read multiplexer (31 gates),
  where one gate on a routed STATUS read select might do; that smaller patch
  is not built or proved.

=================
Release notes 1.0
=================

Release 1.0 is the ranging channel ``ranging_channel`` at 48 lanes, routed in
sky130hd on a die of 2,541.5 by 1,819.7 um with eight SRAM macros, and
signed off at 83.33 MHz. The layout is that of run 8, built by
``make signoff THREADS=8`` from commit d4e05d3 on a clean clone. The release
commit differs from it only in documents and in the recorded figures of
``runs/signoff.csv``.

.. image:: figures/layout.png

Release 1.0 as routed in run 8. The ECO of release 1.1 changes 60 cells of it,
and the ECO of release 1.2 adds five cells on the scan clock's branch into the
pclk clock mux, each shown in its run record.

Delivered
=========

- The RTL and its testbench, the reference model and the generated cases.
- Constraints for the func and shift modes, and the Tcl flow from synthesis
  to GDS with the routed skew trim, driven by make.
- The hand-off set of ``make handoff``: GDS, L-shaped LEF, Liberty and SPEF at
  ss, tt and ff, the netlist, self-contained SDC of both modes at each corner,
  clock latencies, scan chain order, and the skew schedule with its check
  against the routed tree. The Integration notes describe each view.
- The specification, interface, clock skew schedule, integration notes and
  design review in ``doc/``, and the run records in ``runs/``.

Figures
=======

All from run 8. Timing, power and IR figures rest on the derated
typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 8
   * - setup at ss, func and shift
     - no violation
     - met, +0.82 ns at registers, read latches borrow up to 1.26 ns
   * - hold at ss and ff
     - no violation
     - +0.136 ns worst
   * - clk_core insertion delay
     - 3.5 ns or less
     - 3.160 ns at ss, 1.222 ns at ff
   * - skew outside the groups
     - 0.6 ns or less
     - 0.445 ns at ss
   * - scheduled groups
     - within 150 ps
     - within 80 ps at ss, 46 ps at ff
   * - hold buffers
     - under 8% of cell area
     - 0.52%
   * - static IR drop
     - 3% per rail
     - 0.43% VDD, 0.39% VSS
   * - power, workload
     -
     - 63.2 mW
   * - placed cells, cell area
     -
     - 36,263, 373,115 um2
   * - DRC, LVS, antennas, routing
     - clean
     - clean

Changes since run 6
===================

- The npc.2 padding comes from every abutted pair of the kit's cells, read
  from their layouts, and the DRC is clean.
- The routed trim judges every cluster by its worst pin on sign-off's
  extraction, each ``clk0`` has a driver of its own, and the NCO registers
  hang on the early branch. Every skew group is within 80 ps.
- Every macro input is driven to 0.12 ns, and the specification states the
  transition at which the macro timing is read.
- The testbench kills the seven survivors of run 6 and runs at 16, 32 and 48
  lanes. The specification gives the acquisition integration and the rule for
  C4 at the nominal word.
- The hand-off constraints are self-contained, and the abstract leaves the
  keep-out free.

Open
====

- Three survivors of sign-off's mutant draw (94, 95, 103) change nothing at
  the ports in a short run. ``make probe_check`` catches them on the RTL,
  outside sign-off.
- The SRAM timing is the kit's typical view derated, and read past the end of
  its tables (0.110 ns against 0.04 ns).
- The component chips agree with a vendor's listing but were not compared with
  the text of the CCSDS standard.
- Capture mode has no constraints of its own and was not timed. The hand-off
  GDS was not run through DRC and LVS again (it differs in non-mask layers
  only), and no top-level placement with the PLL was tried.
- The acquisition rule was measured at the nominal frequency word only.

Release check
=============

``signoff run signoff/ranging_channel.toml --release`` on run 8's layout, from
the project's checkout at commit 5ebd659, with the locked limits and the
recorded figures::

    PASS  lock         2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ranging_channel: 31 passed; not applicable: frozen, levels, faults

Every other check passed as in run 8 (record Run 8).
