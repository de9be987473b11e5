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
clone of commit 132ed54 (record Run 14). The grade's layout is run 13's, byte
for byte.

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
  check on the same sources (record Lock edge cases at any clk_core period). Every run on both netlists.
- Capture test on the routed netlist: 25,172 bits over 4 patterns, 0 masked.
- Lock edge mutants: 11 of 12 hand mutants of the lock-lost logic are killed
  by the lock edge cases at 12.0 ns and each of them at 10.0 ns too.

Timing, power and IR rest on the derated typical-only SRAM views and are
estimates.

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
frozen table against release 1.0. Release 1.1 is signed off: run 10 built
both releases from a clean clone of commit 0b31c00 (``runs/run10_eco1.rst``).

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
  scan chain 5.
- The hand-off GDS is the file that sign-off's DRC and LVS read.
- Ports, pins, outline, port budgets, clocks and the skew schedule are
  unchanged. The Liberty arcs move by at most 11.4 ps at ss.

Figures
=======

From run 10 (``runs/run10_eco1.rst``). Timing, power and IR rest on the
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

Every other check passed as in run 8 (``runs/run8_release.rst``).
