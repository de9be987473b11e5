Run 20: release 3.4 with the decap top-up
=========================================

Run 20 is ``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean
clone of commit d3f89c0 with an empty build folder (144 min). Against
run 19 the commit adds a decap top-up stage on B1's closed layout
(``flow/topup.tcl``, ``DECAP_TOPUP=1``, B1 only) and moves the decap stage's
search for occupied spans, spare clusters and free runs, its size table and
its new cell into procedures of their own, which the top-up shares. A first
start on commit 31edcbb, before the last of these procedures, was stopped
after 25 minutes, before any sign-off ran.

Verdicts
--------

::

    signoff/ranging_channel.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco1.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco2.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_100mhz.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact_b0.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact_b1.toml: SIGNOFF PASS, failed: spare_check

    SIGNOFF PASS ranging_channel_compact_b1: 30 passed; not applicable: lock, levels, faults, record
    make: *** [Makefile:206: signoff] Error 1

The make exited 2, on B1's spare check alone (Spare clusters below). Every
other project check passed on all seven layouts, B1's decap check, pin plan,
LEF against B0's, skew schedule and capture checks among them. The record
check wrote B1's row of ``runs/signoff.csv``, where only ``power_mw`` moved
(65.99 to 65.9901 mW, the new decap's leakage), and the rows of the other six
levels came out unchanged. ``signoff run
signoff/ranging_channel_compact_b1.toml --release`` with its own ``--out`` on
the same layout then gave ``SIGNOFF PASS ranging_channel_compact_b1: 31
passed; not applicable: lock, levels, faults``. Its lock check had nothing to
compare in the clone's folder, and ``signoff lock`` in the working folder
passed with the one row of ``tb/pending``. A clean clone of commit d3f89c0 ran
``.ci/run`` with an empty HOME at low priority beside run 20 and exited 0 in
22 min.

Layouts
-------

.. list-table:: Final DEFs (sha256, first eight digits)
   :header-rows: 1

   * - level
     - run 19
     - run 20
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
     - d6de6dd9
     - d6de6dd9
   * - ranging_channel_compact
     - f359b751
     - f359b751
   * - ranging_channel_compact_b0
     - 7f151705
     - 7f151705
   * - ranging_channel_compact_b1
     - 6b6679f0
     - 0afd5afb (decap top-up)

Releases 1.0 to 3.1 came out with the same final DEFs. B1's final DEF and
hand-off GDS (a23c4f10) are those of the development build in the working
folder, which ran at eight threads. B1's routed and closed databases
(``5_route.odb`` 519cfc0b, ``5_closure.odb`` b4490829) are run 19's, so the
top-up stage (``5_topup.odb`` 26e7dad0) is the only change to its layout.

Decap
-----

In run 19 the decap check failed in window c7r3 (x = 1,392 to 1,589 um, y =
592 to 786 um, west of the profile stack), at 9.7 times its switched charge
against 10. The decap stage ahead of global routing estimates switching per
50 um bin from cell area and class, with a margin of 1.5. Summed over the
cells whose centres lie in c7r3, with sign-off's power by instance of run 19:

.. list-table::
   :header-rows: 1

   * - class in c7r3
     - decap stage's estimate
     - sign-off's power, run 19
   * - clock buffers and inverters of drive 8 and 16
     - 649 fF
     - 901 fF
   * - other clock cells
     - 115 fF
     - 114 fF
   * - registers outside the lanes and the NCO
     - 434 fF
     - 813 fF
   * - lane registers
     - 92 fF
     - 108 fF
   * - other logic
     - 164 fF
     - 245 fF
   * - every cell
     - 1.45 pF
     - 2.18 pF

The estimate read the window 1.5 times low, which used up the stage's margin,
and the stage keeps reserves of free sites for the repair after it, so the
window came out short. The profile macros' four WRITE taps (``clkbuf_16``)
switch 73 to 108 fF each and the two busiest ``clkbuf_16`` leaf buffers 120
and 131 fF, where the class figure gives a ``clkbuf_16`` 44 fF.

The open timer's power by instance with default activities, on run 19's
final layout and its typical SPEF, summed over the block's cells against
sign-off's on the workload:

.. list-table::
   :header-rows: 1

   * - cells
     - open timer
     - sign-off
   * - clock cells (2,053)
     - 9.20 mW
     - 8.85 mW
   * - registers (6,797)
     - 15.52 mW
     - 6.14 mW
   * - other cells
     - 24.55 mW
     - 16.91 mW

It reads clock drivers by their loads, and reads the rest high, so the
top-up stage takes it as its estimate. After the closure, ``flow/topup.tcl``
extracts the closed layout with sign-off's settings at the typical corner,
lays the decap check's windows over the rows as the check does, and fills free
sites of each window with decap, from the busiest 50 um bin down, until the
window holds 15 times the estimate (the decap stage's target with its margin)
or has no room left. Clock cells keep no clearance at this stage, since the
routed trim is done, spare clusters keep their 10 um, padded masters their
free site and macros their halo. The decap's supply pins lie on the rails, so
no wire is added. Its report (``reports/5_topup.rpt``), in part::

    Decap top-up: windows of 197 x 194 um, goal 15.0 times the open timer's switched charge
    window   switched pF   before pF    added pF    after pF  cells   ratio
    c6r1           1.224       8.857       9.513      18.370    321    15.0
    c6r2           6.637      30.525      28.915      59.441   1108     9.0  room ran out
    c8r2           6.610      25.174      22.003      47.177    873     7.1  room ran out
    c7r3           4.317      20.409      13.473      33.882    567     7.8  room ran out
    windows topped up 25 of 55
    decap cells added 21767, 164550 um2

In 17 of the 25 windows the free sites ran out below 15 times the open
timer's figure; against sign-off's switching every window passes.

The decap check on run 20's layout::

    c7r3      1392-1589    592-786        20176  0.377  0.509       2.181    33.499    15.4
    c6r4      1194-1392    786-980        38021  0.359  0.357       3.029    47.126    15.6
    logic cells 37859, 396405 um2, switched 65.5 pF per cycle
    decap cells 70567, 702973 um2, 2367.7 pF
    ratio over the logic region 36.1
    PASS decap check: all 55 windows at 10x or more

c7r3 stays the least window, now at 15.4 times (9.7 in run 19), and the next
is c6r4 at 15.6, which the top-up did not touch. The decap row of
``tb/pending`` is removed.

The top-up was first run on a copy of the development build's closed layout,
and the decap check passed on its final DEF with run 19's power by instance,
at 15.4 times in c7r3. The development build of commit 8ac4d13 at eight
threads gave the same final DEF (0afd5afb), and sign-off passed on it with
DRC, LVS and the router's check clean before run 20 started.

Spare clusters
--------------

The top-up adds no wire, and B1's routing is run 19's, so the spare check
reads the same use::

    met2+met3 um per 10 um bin over 15084 bins: median 63.8, p90 133.8, p95 153.3, max 287.3
    use c68   158.9 um, percentile  95.9
    use c73   152.2 um, percentile  94.8
    FAIL routing_use      no cluster above percentile 95 of met2+met3 use, highest c68 at 95.9 {c68 at percentile 95.9}

Three ways of placing the clusters missed (record of run 19), and the miss
stays the row of ``tb/pending`` with run 20's figure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.4 (run 19)
     - release 3.4 (run 20)
   * - setup at ss at registers, hold at ff in func and shift, capture hold
       at ff
     - +0.816, +0.156, +0.108 ns
     - the same (critical-path reports equal)
   * - ``scan_en`` in capture: setup and hold at ss, at ff
     - +24.771 and +0.590 ns, +29.187 and +0.143 ns
     - the same
   * - insertion at ss, skew outside the groups, clock slew at tt
     - 3.097 ns, 0.227 ns, 140 ps
     - the same, and the same clock latencies
   * - hold cells
     - 0.58% (555 cells, 2,313 um2)
     - the same
   * - IR drop, workload power
     - 0.34%, 65.990 mW (leakage 92.88 uW)
     - 0.34%, 65.990 mW (leakage 92.95 uW)
   * - placed cells and cell area with the spares
     - 37,859, 396,405 um2
     - the same
   * - decap cells, area, gate capacitance
     - 48,800, 538,423 um2, 1.86 nF
     - 70,567, 702,973 um2, 2.37 nF
   * - decap, least window
     - c7r3, 9.7 times (fails)
     - c7r3, 15.4 times
   * - spares, reach, routing use
     - 1,380, 142.2 um, 95.9th (fails)
     - the same (fails)
   * - routed wire, vias
     - 1,811.7 mm, 305,325
     - the same

Picture
-------

Run 20's hand-off GDS of B1 was drawn by ``make b1_picture`` with the spare
clusters boxed in yellow. Run 21's drawing of the rebuilt layout replaces it
in the documents.
