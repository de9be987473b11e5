===================
Clock skew schedule
===================

clk_core is built with planned useful skew. Most sinks sit at a common base
latency, and five groups are placed early or late against it to give the SRAM
reads and writes more of the 12 ns cycle. pclk and scan_clk have no schedule
and are balanced.

A latency here is the delay of the routed, extracted tree from the
``clk_core`` port to a clock pin, without the OCV derates of the constraints.
Each corner is compared with its own column, because the delay cells, the
early trunks and the buffered tree do not scale alike between the corners.
The fast column is the first routed reading. Every timing figure that rests on
the derated SRAM views is an estimate.

The schedule is held in ``flow/skew_schedule.tcl``, which the clock-tree stage
builds to and ``scripts/check_skew.tcl`` checks against.

Schedule
========

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 10 10 10

   * - group
     - sinks
     - latency ss (ns)
     - offset ss (ns)
     - latency ff (ns)
     - plan offset ss (ns)
   * - base
     - every other clk_core sink
     - 2.86
     - 0
     - 1.09
     - 0 (2.9 ns)
   * - MACRO
     - ``clk0`` of the eight SRAMs and their ``dout0`` latches
     - 2.26
     - -0.60
     - 0.86
     - -1.0
   * - WRITE
     - ``macro_select_n``, ``macro_write_n``, ``macro_address`` in both
       wrappers
     - 2.56
     - -0.30
     - 0.97
     - -0.5
   * - CAPTURE
     - ``capture_data`` of the banks and of the profile macros
     - 3.06
     - +0.20
     - 1.15
     - +0.3
   * - NCO
     - ``u_code_nco.phase`` and the component counters
     - 2.90
     - 0
     - 1.10
     - 0
   * - LANE
     - broadcast copies, code taps, lane markers, lane accumulators
     - 3.06
     - +0.20
     - 1.17
     - +0.3

Every pin of a group must lie within 150 ps of its latency, every sink within
3.5 ns, and the base within 0.6 ns of skew.

Reasons
=======

- MACRO: read data comes after the falling edge of ``clk0``, so an early macro
  clock gives each read more time. The trunk to bin 5, 2.8 mm from the clock
  pin, arrives only about 0.6 ns ahead of the tree, so we took -0.6 ns in
  place of the plan's -1.0 ns. The read-data latches then borrow 1.1 to
  1.3 ns of their 5.5 ns open phase, so the reads keep time in hand. The
  latches hang on their macro's clock net.
- WRITE: launches ``csb0``, ``web0`` and ``addr0`` early, to return half of
  the input setup time that the early macro clock takes. Each bank's
  ``write_zero`` select stays at the base, because sign-off counts it among
  the registers on port paths, which must lie within 0.5 ns of the mean
  arrival (it missed by 0.05 ns in the WRITE group). The profile's
  ``write_data`` register stays at the base, because it shares the drain
  pipeline's clock gate with the other drain registers and its path into
  ``din0`` keeps over 8 ns of slack at ss.
- CAPTURE: more time for read data through the latches, while the fold adder
  into ``din0`` and the profile sum still have a full cycle. The branches
  behind the clock gates already reach 3.3 ns, so the delay is +0.2 ns in
  place of +0.3 ns to keep every sink under 3.5 ns after routing.
- NCO: its one-cycle phase add and component advance launch the bin index and
  the code registers, so it is held to the base.
- LANE: keeps the broadcast register, its fan-out to every lane and the 40-bit
  accumulate loops in one group, as late as the bank capture that feeds the
  broadcast register.

Paths from an earlier to a later group need hold buffers, so the scan chains
are stitched within a group or from later to earlier groups.

How it is built
===============

- The clock mux is placed at the ``clk_core`` pin and the base tree is built
  with inverters and buffers for 0.25 ns edges, which keeps clock pins under
  150 ps at the typical corner.
- The MACRO, WRITE and NCO sinks are taken off the tree after it is built.
  One driver beside the mux feeds a trunk for each macro and one for the NCO.
  Each ``clk0`` has a strong buffer of its own beside the pin, which keeps its
  edge under the 0.15 ns at which the macro timing is read. The 32 read-data
  latches of a macro share three buffers, the write-launch flops two, and the
  NCO registers six.
- The NCO registers have no clock gate. On the base tree their leaves came
  out up to 0.17 ns late, because the tree builder leaves its leaves about
  0.4 ns apart, so they hang on the early branch and are trimmed to their
  latency like the macro groups.
- Each clock gate whose registers are all CAPTURE or LANE gets a delay cell in
  front of it.
- On the grade, the compact, B0 and B1, the routed clock nets with a pin within
  0.05 ns of the constraints' clock-path limit of 0.5 ns at ss get a repeater,
  or their trunk stage moves toward its loads, before the trim (specification,
  Clocking).
- After routing, the tree is extracted and trimmed in three rounds
  (``flow/eco.tcl``), and the changed nets are routed again after each. Every
  cluster, a tap of the early branch, a late clock gate or an early leaf of
  the base tree, is judged by its worst pin. The trim picks the masters of the
  delay cells in front of it and the drive strength of the tap or gate, and
  adds or takes out a delay cell only where the fit comes closer. The
  placement estimates read the tree 0.1 to 0.2 ns slower than extraction, so
  without this step every group missed its latency.
- Hold is repaired once more on the trimmed tree, with the derates of the
  constraints.

Measured
========

Run 8 (``runs/``), the clean build of release 1.0, on the routed tree with
sign-off's extraction. ``make skew_check`` writes the same figures into the
hand-off folder.

.. list-table::
   :header-rows: 1

   * - check
     - ss
     - ff
     - limit
   * - insertion delay
     - 3.160 ns
     - 1.222 ns
     - 3.5 ns
   * - skew outside the groups
     - 0.445 ns
     - 0.180 ns
     - 0.6 ns
   * - MACRO
     - 2.230 to 2.302 ns
     - 0.814 to 0.868 ns
     - within 150 ps
   * - WRITE
     - 2.537 to 2.590 ns
     - 0.943 to 0.992 ns
     - within 150 ps
   * - CAPTURE
     - 3.049 to 3.114 ns
     - 1.156 to 1.195 ns
     - within 150 ps
   * - NCO
     - 2.898 to 2.910 ns
     - 1.074 to 1.078 ns
     - within 150 ps
   * - LANE
     - 2.994 to 3.140 ns
     - 1.137 to 1.209 ns
     - within 150 ps

Every pin lies within 80 ps of its group's latency at ss and within 46 ps at
ff. The LANE clusters come closest to the bound, because the delay steps in
front of a clock gate are about 0.11 ns apart.

Compact derivative
==================

The compact derivative of release 3.0 keeps the five groups and their
latencies, held in ``compact/skew_schedule.tcl``. They were derived again on
the compact's tree, whose distances differ: the farthest macro clock pin,
profile 1's ``clk0`` in the southeast corner, lies about 2.2 mm of Manhattan
distance from the ``clk_core`` pin, against 2.8 mm to bin 5 in the release.

- MACRO comes from the trunk and the read latches, not from the fold path. On
  the compact's tree the early trunk reached bins 4 and 5 and both profiles at
  2.17 to 2.31 ns at ss with no delay cell, so it sets MACRO at 2.26 ns, 0.6 ns
  ahead of the base, and the nearer banks take delay cells up to it. The read
  latches borrow up to 1.28 ns of their open phase at ss (5.50 ns allowed),
  so the read keeps time in hand.
- The fold path into ``din0`` of bin 5, the bank farthest from
  ``fold_engine``, starts in CAPTURE and pays the whole advance. It keeps
  +0.894 ns at ss on the routed layout, the least of the macro paths.
- WRITE, CAPTURE, NCO and LANE keep their offsets. The fast column keeps the
  release's figures, since the compact's first routed reading fell within
  50 ps of them.

Run 15, on the routed tree with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - check
     - ss
     - ff
     - limit
   * - insertion delay
     - 3.089 ns
     - 1.176 ns
     - 3.5 ns
   * - skew outside the groups
     - 0.212 ns
     - 0.103 ns
     - 0.6 ns
   * - MACRO
     - 2.230 to 2.284 ns
     - 0.820 to 0.860 ns
     - within 150 ps
   * - WRITE
     - 2.536 to 2.586 ns
     - 0.933 to 0.989 ns
     - within 150 ps
   * - CAPTURE
     - 3.042 to 3.086 ns
     - 1.136 to 1.171 ns
     - within 150 ps
   * - NCO
     - 2.889 to 2.924 ns
     - 1.087 to 1.108 ns
     - within 150 ps
   * - LANE
     - 3.033 to 3.089 ns
     - 1.122 to 1.176 ns
     - within 150 ps

Compact stepping B0
===================

Stepping B0 of release 3.1 keeps the compact's schedule file, groups and
latencies. Its tree is built again with 184 spare flip-flops on the root nets,
which the tree builder balances as base sinks, and its routed trim passes over
a choice whose edge is blunter than 0.22 ns at ss (specification, Compact
stepping B0). Run 16, on the routed tree with sign-off's extraction and the
spares among the 3,561 base sinks:

.. list-table::
   :header-rows: 1

   * - check
     - ss
     - ff
     - limit
   * - insertion delay
     - 3.093 ns
     - 1.182 ns
     - 3.5 ns
   * - skew outside the groups
     - 0.345 ns
     - 0.140 ns
     - 0.6 ns
   * - MACRO
     - 2.238 to 2.310 ns
     - 0.817 to 0.869 ns
     - within 150 ps
   * - WRITE
     - 2.540 to 2.588 ns
     - 0.936 to 0.974 ns
     - within 150 ps
   * - CAPTURE
     - 3.044 to 3.072 ns
     - 1.139 to 1.157 ns
     - within 150 ps
   * - NCO
     - 2.872 to 2.914 ns
     - 1.064 to 1.086 ns
     - within 150 ps
   * - LANE
     - 2.986 to 3.093 ns
     - 1.117 to 1.182 ns
     - within 150 ps

The base spans 2.706 to 3.051 ns at ss against 2.711 to 2.922 ns in release
3.0, so the skew outside the groups grew from 0.212 to 0.345 ns, inside the
limit of 0.6 ns.
