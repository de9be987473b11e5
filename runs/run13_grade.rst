Run 13: four levels from one commit, the 100 MHz grade open on the testbench's guard
====================================================================================

Run 13 is ``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean
clone of commit 29facf0 with an empty build folder. It rebuilt release 1.0
from the RTL, the ECOs of releases 1.1 and 1.2 on it, and the 100 MHz grade of
release 2.0 from the RTL, and ran the four sign-off configurations with the
project's checks on each layout. Run 12 was the same command on commit
f4d1940, before the grade's function stand-in and its second extra bench case
were added; its layouts and figures were the same, and it is not listed
separately below. A first start of run 13 on commit b3d6898 was stopped
during release 1.0's sign-off, when CI showed that the grade's sign-off would
stop with SIGNOFF ERROR on a ``tb/pending`` row for the probe check under the
grade's own name; the row now stands under the key ``project``.

Verdicts
--------

::

    signoff/ranging_channel.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco1.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco2.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_100mhz.toml: SIGNOFF OPEN, failed: probe_check

    SIGNOFF OPEN ranging_channel_100mhz (not signed off): 26 passed; open: bench,
    coverage, mutants, gatesim; not applicable: lock, levels, faults, record

The make exits 2, because the grade's probe check fails (below). The grade's
open items are the rows of ``tb/pending``; each comes from the reacquire run of
the locked testbench, which stops itself at any clk_core period but 12 ns::

    BENCH FAIL the lock edge cases need a clk_core period of 12 ns (test
    reacquire, 387300.0 ns, cycle 38667), after: acquisition done at cycle 38507

- bench: 16 of 17 items, the reacquire run failing.
- coverage and mutants: no figure, since both need every run to pass.
- gatesim: 22 of 24, the reacquire run failing on both netlists from every
  start.
- probe check (the project's): 11 of 12 runs, the reacquire run failing.

``make grade_function_check`` ran among the grade's project checks and gave
sign-off's coverage and mutant checks on the grade's sources at 10.0 ns
without the reacquire run: lines 98.5%, branches 96.9%, mutants 30 of 30 and
17 of 20 in control logic (survivors 94, 95 and 103, caught by the probe check
at 12.0 ns; runs/mutants.rst).

Releases 1.0 to 1.2 rebuilt exactly
-----------------------------------

.. list-table:: Final DEFs (sha256, first eight digits)
   :header-rows: 1

   * - level
     - run 11
     - run 13
   * - ranging_channel
     - c137e4c5
     - c137e4c5
   * - ranging_channel_eco1
     - e92ab1f3
     - e92ab1f3
   * - ranging_channel_eco2
     - 7cc9e4d7
     - 7cc9e4d7
   * - ranging_channel_100mhz
     -
     - d6de6dd9

The flow's new settings (period, schedule, pin plan, scan-mode balance,
early groups, clock edge, closure) are unset for the releases, and their
layouts come out byte for byte as in run 11.

The grade
---------

Timing at 10.0 ns, every mode and corner (sign-off):

.. list-table::
   :header-rows: 1

   * - item
     - ss
     - tt
     - ff
   * - setup, func (read latches borrow)
     - 0
     - 0
     - 0
   * - scan outputs, func setup
     - +0.291
     - +0.913
     - +1.161
   * - hold, func
     - +0.599
     - +0.273
     - +0.146
   * - hold, shift
     - +0.615
     - +0.273
     - +0.146
   * - hold, capture
     - +0.507
     - +0.185
     - +0.101

The ten worst setup paths at ss in func (``make critical_paths``) are the
seven scan outputs (+0.070 to +0.306 ns against the port reference of the
report's session) and then the lane loop, from +0.475 ns
(``u_corr_sequencer.lane_first[0]`` to ``g_lane[7]`` accumulator bit 37).
The capture report finds no hold miss in any class at ss or ff.

Clocks (skew check on the routed tree, hand-off SPEF):

::

    PASS insertion ss           3.085 ns at most (limit 3.50), 6218 sinks
    PASS outside skew ss        0.201 ns (limit 0.60), 2.851 to 3.052 ns, base planned 3.00, 3469 sinks
    PASS MACRO ss               planned 3.00 ns, 2.919 to 3.070, offset -0.006 from base, 264 pins
    PASS CAPTURE ss             planned 3.00 ns, 2.957 to 3.041, offset -0.001 from base, 256 pins
    PASS NCO ss                 planned 3.00 ns, 3.002 to 3.026, offset +0.014 from base, 62 pins
    PASS LANE ss                planned 3.00 ns, 2.891 to 3.085, offset -0.012 from base, 2167 pins
    PASS insertion ff           1.192 ns at most (limit 3.50), 6218 sinks
    PASS outside skew ff        0.108 ns (limit 0.60), 1.074 to 1.183 ns, base planned 1.13, 3469 sinks

Every group lies within its plan at ff too. Sign-off's port skew is at most
0.082 ns (clk_core at ss, against 0.5), and the clock slew at tt is 131 ps.

Closure stage (``flow/closure.tcl``, sign-off's extraction):

- slew at ss: no pin over a limit before or after; three cells resized or
  added by the repair to 0.65 ns;
- capture hold at ff: worst -0.090 ns (clk_core to pclk) before, +0.066 ns
  after 51 hold buffers; at tt +0.142 ns and at ss +0.376 ns, nothing added.

Scan-mode balance in the clock tree stage: the branch buffers and four delay
cells before the pclk mux moved the crossings' hold slacks at ff from +0.760
and -0.752 ns to +0.036 and +0.046 ns on placement estimates.

Other figures: hold cells 0.99% (878 cells, 3,787 um2); macro input transition
0.109 ns at most against 0.15; IR drop 0.52% (VDD) and 0.46% (VSS) with 4.8 and
6.0 mW per macro; power 76.0 mW on the workload at 10.0 ns; 30,624 synthesized
cells, 381,990 um2 of placed cells; DRC, LVS, routing and antennas clean on the
hand-off GDS (sha256 57a2c461..., the file that sign-off read); frozen ports,
pins, pin order and outline unchanged against release 1.2's final DEF; the
hand-off LEF equal to release 1.2's in outline and 125 pins; the pin plan equal
to release 1.2's; hand-off port slacks within 4.5 ps of sign-off's in func,
shift and capture; lanes at 16, 32 and 48 lanes pass (2,059 cycles at 48);
scan shift, four-state reset, overflow and the capture check (25,172 bits, 0
masked) pass.

``--release``
-------------

``signoff run signoff/ranging_channel_100mhz.toml --release -j 8`` on run
13's grade layout, after the make::

    SIGNOFF FAIL ranging_channel_100mhz (not signed off): 27 passed; failed: bench,
    coverage, mutants, gatesim; not applicable: lock, levels, faults

At a release nothing may be open, so the four open items of the testbench's
12 ns guard fail it; every other check passed, record included.

Layout
------

.. image:: ../doc/figures/grade_100mhz_run13.png

The grade's routed layout from run 13 (``make grade_check CHECK=picture
PICTURE_STAGE=6_final``): release 1.2's outline, keep-out and macro places.
