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
