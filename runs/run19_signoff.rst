Run 19: release 3.4, the search threshold fix and the spare placement
=====================================================================

Run 19 is ``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean
clone of commit 51a8c48 with an empty build folder (159 min). Against
run 18 the commit adds the peak search's own copy of ``THRESHOLD``
(``eco/b1/rtl_threshold.patch``) and its testbench case ``cut_threshold``,
and B1 rates a spare spot by the bins off the macros (``SPARE_FREE_BINS=1``).
The spare placement is shared with B0, and the change is off for every level
but B1.

Verdicts
--------

::

    signoff/ranging_channel.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco1.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco2.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_100mhz.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact_b0.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact_b1.toml: SIGNOFF PASS, failed: spare_check decap_check

    SIGNOFF PASS ranging_channel_compact_b1: 30 passed; not applicable: lock, levels, faults, record
    make: *** [Makefile:204: signoff] Error 1

The make exited 2, on B1's spare and decap checks (Spare clusters and Decap
below). Every other project check passed on all seven layouts, B1's pin plan,
LEF against B0's, skew schedule and capture checks among them. The record
check wrote B1's figures over release 3.3's row of ``runs/signoff.csv``, and
the rows of the other six levels came out unchanged. ``signoff run
signoff/ranging_channel_compact_b1.toml --release`` with its own ``--out`` on
the same layout then gave ``SIGNOFF PASS ranging_channel_compact_b1: 31 passed; not
applicable: lock, levels, faults``. Its lock check had nothing to compare in
the clone's folder, and ``signoff lock`` in the working folder passed with
both rows of ``tb/pending``. The six control cases ran in
sign-off's bench on the RTL and its gate simulation on both netlists, and its
mutant check passed with them.

Layouts
-------

.. list-table:: Final DEFs (sha256, first eight digits)
   :header-rows: 1

   * - level
     - run 18
     - run 19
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
     - 5d21e295 (release 3.3)
     - 6b6679f0 (release 3.4)

The placement stage's spare code changed for every level, and releases 1.0
to 3.1 came out with the same final DEFs. B1's final DEF and hand-off GDS
(0174ce67) are those of the development build of the same files in the
working folder, which ran at eight threads, and the development build at four
threads gave the same spare figures.

Search threshold
----------------

Release 3.3 compares each profile word with ``acq_ctrl``'s configuration copy
of ``THRESHOLD`` when the peak search takes the word, two edges after
``result_valid``. An ACQUIRE replaces that copy on the edge that applies it,
and the words with ``result_valid`` high in the cycle before the command and
in its cycle are taken on the two edges after it, so they were flagged
against the new threshold. The search now copies ``THRESHOLD`` when it starts
(32 flops on its maximum gate) and compares with that copy. We read
``acq_ctrl``, ``profile_accum`` and the top's connections for other readers of
a configuration copy after the ACQUIRE that replaces it, and found none. The
profile pipeline applies ``CORR_SHIFT`` in the stage that the abort drops on
the next edge, and the resolver, the loop and the code NCO stop on the
command.

``cut_threshold`` cuts the last dwell with an ACQUIRE that carries
``THRESHOLD`` 0x7FFFFFFF, twelve times, one cycle later each time around the
first profile write of C1's pass and of C2's first pass, and fails unless the
sweep leaves 0, 1 and 2 written words of each pass. On release 3.3's RTL
(``make b1_fix_faults``)::

    BENCH FAIL cut_threshold: cut 2, C1: PEAK0 0x00000000 with bit 16 clear, and PEAKVAL0 -76551
    is a word written at THRESHOLD 0x80000000 (written words of C1: 1)

at 48 lanes, and the same line with PEAKVAL0 1238325 at 16 lanes. On release
3.4's RTL the case passes alone at 48 and 16 lanes, plain and with the RTL
probes (``make b1_fix_cases``), and in sign-off's bench on the RTL and its
gate simulation on both netlists, at the end of the profile run. That run's
simulated time grew from 1,282.7 to 1,862.5 us.

Spare clusters
--------------

Every cluster above the 95th percentile of routed met2 and met3 use in run 18
and in the first build of release 3.4 sat beside a macro edge: the profile
stack's west edge (x = 1,482 um) and north edge (y = 1,010 um) and bin 5's
west edge. The placement rates a spot by its footprint and a ring of one bin,
and a bin on a macro counted as zero demand, so spots beside a macro looked
quiet. Each build below is ``make b1_finish`` of release 3.4's RTL in a folder
of its own, with the spare check on its final layout (routing use, highest
cluster, and the farthest logic cell from a kind):

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - spare placement
     - clusters
     - above the 95th
     - reach
   * - B0's rules (release 3.3's, run 18, for comparison)
     - 93
     - c89 96.0, c62 95.3
     - 138.4 um
   * - B0's rules
     - 92
     - c68 98.5
     - 137.8 um
   * - A: demand from a timing-driven placement
     - 92
     - c70 97.5
     - 135.8 um
   * - C: demand from the routed use of build A
     - 101
     - c71 96.5, c82 95.1
     - 148.5 um
   * - C with the routed use of the build of B0's rules
     - 93
     - c66 97.1, c78 95.4
     - 151.6 um (fails)
   * - D: bins off the macros (``SPARE_FREE_BINS=1``)
     - 92
     - c68 95.9
     - 142.2 um
   * - C and D
     - 101
     - c67 97.5 and three more
     - 145.4 um
   * - A and D
     - 92
     - c69 96.7 and two more
     - 151.8 um (fails)

The builds ran at four threads, and D again at eight, as run 19 does, with the
same layout and figures. D is committed, the other ways were not. In each of
four routed layouts that we read (run 18's, B0's rules, A and D), every
sample point west of the profile stack and in the west end of its north
channel had a spot within 135 um below the 95th percentile, at worst between
the 85th and the 93rd. Those spots move with the placement. No spot near the
channel's west end stayed below the 95th in all six layouts read (B0's, run
18's, and the builds of B0's rules, A, C and D). With C the cover clusters
followed the map, but the use under a spot changed by tens of um per bin from
one build to the next, which the map cannot know.

The spare check on run 19's layout::

    FAIL routing_use      no cluster above percentile 95 of met2+met3 use, highest c68 at 95.9 {c68 at percentile 95.9}
         use c68   158.9 um, percentile  95.9
         use c73   152.2 um, percentile  94.8

The miss is the row of ``tb/pending``.

Decap
-----

The decap check fails on release 3.4's layout::

    c7r3      1392-1589    592-786        20176  0.377  0.307       2.181    21.198     9.7
    FAIL c7r3: decap 21.198 pF against 2.181 pF switched, 9.7x (clock cells switch 47% of it; 6178 um2 left to filler)
    FAIL decap check: 1 of 55 windows under 10x

In run 18 the same window held 23.624 pF against 1.162 pF switched, 20.3
times. Sign-off's power by instance, summed over the cells placed in the
window, gives the change (internal and switching power at the workload):

.. list-table::
   :header-rows: 1

   * - cells in c7r3
     - run 18
     - run 19
   * - clock buffers and inverters
     - 36 cells, 0.159 mW
     - 45 cells, 0.272 mW
   * - ``sdfrtp`` registers
     - 42 cells, 0.043 mW
     - 32 cells, 0.124 mW
   * - every cell
     - 2,602 cells, 0.311 mW
     - 2,689 cells, 0.567 mW

The busiest clock cells in run 19's window are the four WRITE taps of the
profile macros (``u_profile_accum_g_macro_*__write*``, ``clkbuf_16``) and two
``clkbuf_16`` leaf buffers. In run 18 one macro tap lay there. The window also
holds two spare clusters (c48 and c67), each kept 10 um clear of decap, where
run 18's held one (c71). Why the decap stage, which keeps 12 sites clear on
each side of a clock cell, left the window short was not traced. No fix was
tried, and the miss is the second row of ``tb/pending``. The decap check needs
sign-off's power by instance, so the development builds could not run it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.3 (run 18)
     - release 3.4 (run 19)
   * - setup at ss, registers (critical-path report)
     - +0.764 ns (``lane_first[1]`` to lane 8)
     - +0.816 ns (``code_taps[0]`` to lane 0)
   * - hold at ff, func and shift
     - +0.159 ns
     - +0.156 ns
   * - hold at ff, capture
     - +0.106 ns
     - +0.108 ns (``host_response[6]`` to ``apb_prdata[6]``)
   * - ``scan_en`` in capture: setup and hold at ss, at ff
     - +23.302 and +0.716 ns, +28.674 and +0.232 ns
     - +24.771 and +0.590 ns, +29.187 and +0.143 ns
   * - insertion at ss, skew outside the groups
     - 3.141 ns, 0.417 ns
     - 3.097 ns, 0.227 ns
   * - clock slew at tt
     - 133 ps
     - 140 ps
   * - hold cells
     - 0.72%
     - 0.58% (555 cells, 2,313 um2)
   * - IR drop, workload power
     - 0.34%, 65.8 mW
     - 0.34%, 66.0 mW
   * - synthesized cells, placed cells with the spares
     - 29,516, 38,086
     - 29,524, 37,859
   * - cell area with the spares
     - 393,530 um2
     - 396,405 um2
   * - spares, reach, routing use
     - 1,395, 138.4 um, 96.0th (fails)
     - 1,380, 142.2 um, 95.9th (fails)
   * - decap, least window
     - 1.84 nF, 10.9 times
     - 1.86 nF, 9.7 times (fails)
   * - wire, vias
     - 1,841.3 mm, 305,486
     - 1,811.7 mm, 305,325

CI
--

A clean clone of commit 51a8c48 ran ``.ci/run`` with an empty HOME in 23 min
at low priority beside run 19 and exited 0, with the six control cases, their
faults on releases 3.2 and 3.3's RTL, and B1's placement with its floorplan,
spare, equivalence and early checks.

Not run
-------

- The six control cases in the project's own Verilator build of a netlist.
  Sign-off's gate simulation ran them on both netlists.
- A fourth way of placing the spares. A relocation of the one cluster on the
  routed database was considered and not tried.
- The grade's code Doppler at 6,386 units.
