==========================================
Run 9: the lock-lost ECO of release 1.1
==========================================

Release 1.1 adds STATUS bit 15 (``lock_lost``) to the signed-off layout of
release 1.0 without a new synthesis or layout. Run 9 is ``make signoff
THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean clone with an empty build
folder. The release part ran from commit a77893c. The ECO part was restarted in
the same clone from commit 12372c5, after the fix of its placement below. It rebuilt release 1.0 (the database of run 8, at the
same thread count), then the ECO on it, and ran both sign-off configurations
and the project checks on both layouts.

The patch
=========

``eco/rtl.patch`` gives ``range_dll`` an output ``lock_loss``, the update
that clears lock in the track state, and gives ``acq_ctrl`` the register
``lock_lost``, set by it and cleared by an accepted ACQUIRE and the core
reset. The model, testbench and case patches come with it (eight files, 28
kB). The patched RTL is synthesized with the release's script and settings
into ``build/ranging_channel_eco1/synth.v`` (29,950 cells, against 29,778).

``scripts/eco_patch.py`` simulates the routed netlist of release 1.0 and the
new netlist on the same 8,192 random values of every register, latch, clock
gate, macro output and input port, with ``scan_en`` at 0, and compares the
next state of each register:

::

    registers added      1
      u_acq_ctrl.lock_lost$_DFFE_PP0P_
    registers changed    1
      u_acq_ctrl.rsp_rdata[15]$_DFF_P_
    other sinks changed  0
    cells copied         37

The new synthesis differs from the old one well beyond the change (172
cells more for one register), so the cones are copied back only to routed
nets of the same function: a net of the new netlist whose random values are
balanced and equal to those of a routed net, or whose structure is the same
down to registers and ports, takes the routed net, and every other gate is
copied. Buffers and inverter pairs of the new netlist are not copied. The
random match is no proof. The proof is sign-off's equivalence of the final
netlist with the new synthesis, and its RTL check against the patched RTL.

Layout
======

``eco/eco1_place.tcl`` reads the routed database of release 1.0 and runs the
patch commands:

- It chooses for each input the routed net with a pin nearest to the new
  cell, once at the cell's aim and again once it is placed.
- The register ``u_acq_ctrl.rsp_rdata[15]`` takes the new cone on its D pin.
  Its old cone, five gates and four buffers, lost its last load and was
  swept.
- Every new cell goes into a run of filler cells near the mean of what it
  connects to, three sites from either end, and away from the routed li1 and
  met1 shapes of the start layout.
- The electrical repair holds every start cell and every net without a new
  cell on it.
- The new register takes the leaf net of the nearest base register that the
  new netlist clocks from the same net, and joins the chain hop between two
  base registers that passes nearest.
- Detailed placement runs with every start cell locked and moves nothing. The
  filler cells taken are refilled around the new cells.

``eco/eco1_route.tcl`` takes the wires off the changed nets, routes them
incrementally, checks antennas and writes the GDS in its hand-off form.

Results
=======

Release 1.0, rebuilt: the same DEF as run 8 (same checksum), ``SIGNOFF PASS
ranging_channel`` with 29 checks passed, and every project check passed. The
ECO built twice at eight threads gave the same DEF.

``ranging_channel_eco1``::

    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 3 pins over; worst eco1_cell1/C 0.768 ns (at most 0.75)
    SIGNOFF FAIL ranging_channel_eco1 (not signed off): 29 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 8)
     - ECO (run 9)
   * - cells added, removed, resized, moved
     -
     - 49, 9, 0, 0
   * - nets rerouted
     -
     - 111 (101 with changed pins, 9 removed, 1 neighbour)
   * - setup at registers, ss
     - +0.821 ns
     - +0.821 ns
   * - hold, worst (ff)
     - +0.136 ns
     - +0.136 ns
   * - insertion, outside skew at ss
     - 3.160 ns, 0.445 ns
     - 3.160 ns, 0.444 ns
   * - hold buffers
     - 0.52%
     - 0.52%
   * - placed cells, cell area
     - 36,263, 373,115 um2
     - 36,303, 373,398 um2
   * - DRC, LVS
     - clean
     - clean
   * - slew at ss
     - met
     - 0.768 ns on 3 pins (limit 0.75)

Every project check passed on the ECO layout: skew schedule at ss and ff,
macro inputs, hold buffers, scan shift through all eight chains with the new
register in chain 5, the four-state reset, profile overflow, floorplan, lane
counts, probes, hand-off port slacks (within 3.6 ps), the abstract and the
routing against the start (1 neighbour and the new register's leaf rerouted,
grid and trunks unchanged). The new register's latency is 3.08 ns at ss and
1.17 ns at ff. The patched bench passed on the patched RTL, on the
resynthesized netlist and the ECO's final netlist (gatesim), and the
unpatched bench passed on release 1.0.

Not run: ``signoff run signoff/ranging_channel_eco1.toml --release``, which
cannot pass with an open item. The electrical miss is the next work: repair
the new nets on sign-off's extraction after routing.

.. image:: ../doc/figures/eco1_patch.png

The picture is drawn by ``make eco_picture`` from the DEF of run 9's ECO: the
new cells highlighted over the start placement, 260 by 340 um around the
patch.


What failed on the way
======================

The first ECO layout (the 37 gates and the register, with no repair) passed
DRC, LVS, timing, equivalence and the frozen check in a sign-off run, but
failed ``electrical``: 37 pins over the slew limit at ss, worst 1.45 ns at
``eco1_cell0/A2``, behind a nor4b_1 that drives 80 um. An electrical repair of
the new nets followed, and with it a run of layouts in which the router took
up far more than the changed nets:

.. list-table::
   :header-rows: 1

   * - placement
     - first markers
     - neighbours rerouted
     - clock nets rerouted
     - slew misses
   * - no repair
     - 25
     - 16
     - 3 leaves
     - 37 pins
   * - repair, start cells held
     - detailed placement failed
     -
     -
     -
   * - repair, start-only nets held too
     - 112
     - 163
     - 1 trunk
     - 1 net
   * - away from routed met1, inputs chosen again once placed
     - 45 to 49
     - 101 to 103
     - 7 leaves
     - 1 net (0.82 ns)
   * - repair margin of 40%
     - 114
     - 225
     - 4 trunks
     - 2 nets
   * - buffers for new loads 50 or 100 um from their start net
     - 46 to 78
     - 112 to 146
     - up to 1 trunk
     - 2 nets
   * - start cells locked around the repair (run 9)
     - 2
     - 1
     - the new register's leaf
     - none

The repair legalizes what it changes. It left the start cells where they
were only when they were locked, and before that it had moved 36 of them by up
to 5 um, which the frozen check of a sign-off run on the ECO layout reported.
The router then rerouted the nets of every moved cell. Reading the routed
met1 shapes and choosing the inputs again are kept, since each took markers
off.

The clean run also found three faults of the build:

- A check target of the ECO's folder, run without a guard, rebuilt the whole
  release flow on the patched netlist in that folder. The ECO's make passes
  ``-o`` for its layout, netlist and the shared views.
- With ``-j 2`` the ECO's synthesis rebuilt the shared SRAM views while the
  release read them.
- The chain report of the release was named as an input of the ECO
  placement, and a clean build has no rule for it.

The patched testbench first read the unpatched case files, because the
sign-off bench runs from the project root. It now reads its cases two folders
above its own source file.
