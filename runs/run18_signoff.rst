Run 18: release 3.3, stepping B1 with five control fixes, placed and routed again
==================================================================================

Run 18 is ``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean
clone of commit 1fc2a83 with an empty build folder (136.2 min). Against run
17 the commit builds the B1 level from RTL with B0's settings instead of the
metal ECO, adds the five control fixes and their testbench cases, times
``scan_en`` in B1's capture mode, places B1's pins from B0's plan, and changes
three flow stages in ways that leave every earlier layout as it was.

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
    make: *** [Makefile:204: signoff] Error 1

The make exited 2, on B1's spare check (Spare clusters below). Every other
project check passed on all seven layouts, B1's pin plan, LEF against B0's,
skew schedule, decap and capture checks among them. The record check wrote
B1's figures over release 3.2's row of ``runs/signoff.csv``, and the rows of
the other six levels came out unchanged. ``signoff run
signoff/ranging_channel_compact_b1.toml --release`` with its own ``--out`` on
the same layout, built in the working folder, then gave ``SIGNOFF PASS
ranging_channel_compact_b1: 32 passed; not applicable: levels, faults``.
The five control cases ran in sign-off's bench on the RTL and its gate
simulation on both netlists, and its mutant check passed with them.

Layouts
-------

.. list-table:: Final DEFs (sha256, first eight digits)
   :header-rows: 1

   * - level
     - run 17
     - run 18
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
     - c43a1405 (release 3.2)
     - 5d21e295 (release 3.3)

The clock tree, closure and trim stages changed for every level, and releases
1.0 to 3.1 came out with the same final DEFs. B1's final DEF and hand-off GDS
(2ad848f7) are the same as those of the development build of the same files
in the working folder.

Development runs
----------------

Four builds of B1 in the working folder led to the commit. Each failed on one
thing, which the next fixed:

.. list-table::
   :header-rows: 1

   * - build
     - failure
     - cause and fix
   * - 1
     - clock tree stage stopped: ``DPL-0033``, tap cell overlaps
       ``u_core_clock_mux.u_mux``
     - the mux is legalized at its synthesized size and then resized to
       mux2_8, which reached over a tap. The stage now places it again when
       the placement check fails after the resize.
   * - 2
     - sign-off ``frozen``: 21 pins moved by up to 24 um against B0
     - the pin placer follows the netlist. The floorplan now places B0's pins
       from ``compact/b0_pins.txt``, generated from B0's final DEF.
   * - 3
     - closure stopped: ``ODB-0368``, resize of dont_touch
       ``capture_balance_core``
     - the slew step listed a held clkbuf_16 that drives the scan clock across
       the die (0.69 ns at ss against the step's 0.65 ns margin). Held drivers
       and those at their strongest size are now kept and reported.
   * - 4
     - skew check: CAPTURE at ss 2.999 to 3.223 ns against a plan of 3.06 ns
     - bin 5's capture gate, an sdlclkp_4, sat behind a clkbuf_4 that drove it
       alone. With ``CLOCK_TRIM_BYPASS=1`` the trim took that buffer out
       (+0.161 to -0.102 ns at the gate's worst pin), and the group spans
       2.959 to 3.097 ns.

Build 3's sign-off (``build/signoff/b1_dev2``) failed only on ``record``,
whose figures were release 3.2's (timed endpoints 48,796 against 42,005 with
``scan_en`` timed), and build 4's the same.

Spare clusters
--------------

The spare check fails on routing use on B1's layout::

    FAIL routing_use      no cluster above percentile 95 of met2+met3 use, highest c89 at 96.0
                          {c62 at percentile 95.3} {c89 at percentile 96.0}

Both are cover clusters at x = 1,482 um, y = 931 and 986 um, west of the
mouth of the profile stack's pin channel, where B0 had one (c65, 969.7 um).
Their estimated demand, weighted three times near the channel, was 744.6 and
883.5 um per bin against a 95th percentile of 1,140.9, so the placement did
not rank them busy. One trial kept cover clusters below the estimate's 89th
percentile (690.3): it placed 91 clusters, left 74 sample points uncovered,
and failed the reach check (logic cells 250.4 um from an sdfrtp_1 and 252.3 um
from a nor2_1, scan flops 244.8 um from a spare flop). That trial was not
committed, and no other was run.

Scan enable
-----------

Capture mode at B1 reads ``constraints/capture_scan_en.sdc``, in which
``scan_en`` has no case analysis and an input delay of 0 to 8 ns from the core
tree's mean arrival. The hand-off constraint check reads it against sign-off
(slack in ns, sign-off then hand-off)::

    capture ss  scan_en  setup 23.3027 23.3023  hold 0.7159 0.7205
    capture ff  scan_en  setup 28.6744 28.6747  hold 0.2319 0.2330

Sign-off's timed endpoints went from 42,005 (release 3.2) to 48,796, and its
exceptions from 30 to 29, the case analysis that capture no longer sets. The
closure stage's hold repair in capture at ff added 176 cells (66 on B0), none
of them on an SE or SCE pin: 168 drive D pins, 3 SCD pins and 5 gate inputs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.2 (run 17)
     - release 3.3 (run 18)
   * - setup at ss, registers (critical-path report)
     - +0.815 ns
     - +0.764 ns (``lane_first[1]`` to lane 8)
   * - hold at ff, func and shift
     - +0.146 ns
     - +0.159 ns
   * - hold at ff, capture
     - +0.105 ns
     - +0.106 ns (``host_response[5]`` to ``apb_prdata[5]``)
   * - insertion at ss, skew outside the groups
     - 3.093 ns, 0.346 ns
     - 3.141 ns, 0.417 ns
   * - clock slew at tt
     - 139 ps
     - 133 ps
   * - hold cells
     - 0.62%
     - 0.72% (701 cells, 2,820 um2)
   * - IR drop, workload power
     - 0.34%, 66.3 mW
     - 0.34%, 65.8 mW
   * - synthesized cells, placed cells with the spares
     - 29,941, 38,455
     - 29,516, 38,086
   * - cell area with the spares
     - 394,078 um2
     - 393,530 um2
   * - spares, reach, routing use
     - 1,348 left, 266.4 um (inverter near ``apb_regs``), 98.6th
     - 1,395, 138.4 um, 96.0th (fails)
   * - decap, least window
     - 1.87 nF, 11.5 times
     - 1.84 nF, 10.9 times
   * - wire, vias
     - 1,814.6 mm, 304,415
     - 1,841.3 mm, 305,486

CI
--

A clean clone of commit 1fc2a83 ran ``.ci/run`` with an empty HOME in 20.1
min and exited 0, with B1's control cases, their faults on release 3.2's RTL,
and B1's placement with its floorplan, spare, equivalence and early checks.

Not run
-------

- The five control cases in the project's own Verilator build of a netlist.
  Sign-off's gate simulation ran them on both netlists.
- The grade's code Doppler at 6,386 units.
