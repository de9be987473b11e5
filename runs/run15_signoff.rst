Run 15: five levels signed off from one commit, the compact derivative included
===============================================================================

Run 15 is ``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean
clone of commit eccf893 with an empty build folder (88 min). It
rebuilt release 1.0 from the RTL, the ECOs of releases 1.1 and 1.2 on it, the
100 MHz grade of release 2.0 and the compact derivative of release 3.0 from the
RTL, and ran the five sign-off configurations with the project's checks on each
layout. Against run 14 the commit adds the compact level (its make targets,
arrangement, schedule, configuration and feed points), the macro arrangement
in a file per level with the floorplan stage's pin-edge assertion, the
floorplan check's bounds per level, the hand-off port check path by path, the
GDS written without dates, and each level's rebuilt feed-point file in its own
configuration.

Verdicts
--------

::

    signoff/ranging_channel.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco1.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco2.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_100mhz.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact.toml: SIGNOFF PASS, project checks passed

    SIGNOFF PASS ranging_channel: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS ranging_channel_eco1: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS ranging_channel_eco2: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS ranging_channel_100mhz: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS ranging_channel_compact: 29 passed; not applicable: lock, frozen, levels, faults, record

The make exited 0. Lock is not applicable in a clean clone, which has
no locked copy beside it to compare, and ``signoff lock`` passed in the working
repository. The record check wrote the compact's figures to
``runs/signoff.csv`` as a new row; the rows of the other four levels came out
unchanged.

Layouts
-------

.. list-table:: Final DEFs (sha256, first eight digits)
   :header-rows: 1

   * - level
     - run 14
     - run 15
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
     - (new)
     - f359b751

Releases 1.0 to 2.0 keep their layouts byte for byte: the arrangement moved
into its own file with the same computations, and the other changes are
checks, configurations and the GDS header. The compact's layout, rebuilt in
the working folder at THREADS=8 from the files of commit a6be4f3 (whose
changes since eccf893 are comments), gave the same final DEF (f359b751), the
same flow GDS (98ffee52) and the same hand-off GDS (39f9eeb8), so the same
layout gives the same GDS file.

The compact level
-----------------

::

    SIGNOFF PASS ranging_channel_compact: 29 passed; not applicable: lock, frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
   * - die, aspect
     - 2,191.44 x 1,572.16 um, 3,445,294 um2, 1.394
   * - utilization on placed cells (floorplan check)
     - 0.640 (0.60 to 0.68), 0.610 on the release's basis
   * - cells
     - 29,942 synthesized, 36,641 placed, 375,440 um2
   * - setup at ss, three modes
     - met; read latches borrow up to 1.28 ns
   * - hold, worst
     - +0.099 ns (capture, ff); func +0.153 ns at ff, +0.617 ns at ss
   * - insertion, skew outside the groups
     - 3.089 ns at ss, 1.176 ns at ff; 0.212 and 0.103 ns
   * - clock slew at tt
     - 146 ps (limit 150)
   * - hold cells
     - 0.65% (614 cells)
   * - IR drop, power
     - 0.34% (6.1 mV), 63.6 mW
   * - wire, vias
     - 1,587.7 mm, 292,984
   * - DRC, routing, antennas, LVS
     - clean

Worst setup paths at ss by class on the routed layout with sign-off's
extraction (``make compact_check CHECK=path_classes
PATH_CLASSES_DB=build/ranging_channel_compact/6_final.odb
PATH_CLASSES_SPEF=build/ranging_channel_compact/handoff/ranging_channel_CORNER.spef
PATHS_SLACK=6``), func; shift and capture have no class within 6 ns but the read
latches::

    class         failing     < 6    worst  worst path
    fold_din0           0     172    0.894  g_bin[5].u_bin_bank.capture_data[0]$_DFF_P_/Q -> g_bin[5].u_bin_bank.u_sram.u_macro/din0[19]
    macro_read          0     256    0.000  g_bin[3].u_bin_bank.u_sram.u_macro/dout0[21] -> g_bin[3].u_bin_bank.u_sram.read_data[21]$_DLATCH_N_/D
    latch_out           0     256    2.701  g_bin[5].u_bin_bank.u_sram.read_data[4]$_DLATCH_N_/Q -> g_bin[5].u_bin_bank.capture_data[4]$_DFF_P_/D
    lanes               0    2138    0.897  u_corr_sequencer.code_taps[36]$_DFFE_PP_/Q -> g_lane[36].u_corr_lane.accumulator[39]$_DFF_P_/D
    nco                 0      55    1.555  u_range_dll.freq_word[0]$_DFFE_PP1P_/Q -> u_code_nco.g_component[5].count[3]$_DFFE_PP0P_/D
    profile             0      94    2.376  u_profile_accum.s_global[0]$_DFF_P_/Q -> u_profile_accum.overflow$_DFFE_PP0P_/D
    cdc                 0     233    2.369  u_apb_regs.u_cdc_handshake.core_word[180]$_DFF_P_/Q -> u_acq_ctrl.rsp_rdata[6]$_DFF_P_/D
    ports               0      26    0.846  g_lane[27].u_corr_lane.accumulator[12]$_DFF_P_/Q -> scan_out[1]
    other               0     912    1.017  u_acq_ctrl.threshold[1]$_DFFE_PP0P_/Q -> u_peak_search.above_threshold[1]$_DFF_PP0_/D

    fold into din0 by start group and bank (endpoints within 6 ns, worst slack)
      CAPTURE bin5                30    0.894
      base bin0                   29    1.274
      base bin1                   28    1.096
      base bin2                   28    0.962
      base bin3                   29    1.041
      base bin4                   28    1.016

The fold into ``din0`` of bin 5, the farthest bank, is the least of the fold
paths: it starts in CAPTURE and pays the 0.6 ns MACRO advance. The worst read
latch borrows 1.28 ns of 5.50 ns allowed, and the latch-to-capture paths keep
+2.701 ns (DR-17).

Skew check on the routed tree (``make skew_check``), both corners::

    PASS insertion ss           3.089 ns at most (limit 3.50), 6218 sinks
    PASS outside skew ss        0.212 ns (limit 0.60), 2.711 to 2.922 ns, base planned 2.86, 3387 sinks
    PASS MACRO ss               planned 2.26 ns, 2.230 to 2.284, offset -0.603 from base, 264 pins
    PASS LANE ff                planned 1.17 ns, 1.122 to 1.176, offset +0.059 from base, 2167 pins

Every other project check passed on the compact: macro input slews (0.111 ns at
most), hold buffers, scan shift of the 8 chains, four-state reset, profile
overflow, floorplan (bus order of 7 buses, macro orientations of the compact's
arrangement), lanes at 16, 32 and 48, probes, hand-off port slacks within 3.2
ps of sign-off in the three modes at ss and ff, abstract (L-shaped outline of
3,355,294 um2), critical paths, the capture report (between the trees at ff:
hold +0.099 ns clk_core to pclk) and the capture check (25,172 bits, 0
masked).

``--release``
-------------

``signoff run signoff/ranging_channel_compact.toml --release -j 6 --out
build/signoff/compact_release`` in the clone after the make, on run 15's
compact layout (17 min), with an output folder of its own so that the make's
reports stay::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ranging_channel_compact: 30 passed; not applicable: lock, frozen, levels, faults

The goals include the die area (3,445,294 um2, at most 3,500,000) and the
aspect (1.394, 1.35 to 1.45). Coverage is 98.3% of lines and 96.6% of branches,
and the mutant draw is 100% overall and 17 of 20 in control logic. The control
survivors are the three probe-only mutants of release 1.0 (94, 95 and 103).
The run read the hand-off GDS with sha256 39f9eeb8... and the final DEF
f359b751...

Hand-off
--------

The compact's hand-off set was built by the make in
``build/ranging_channel_compact/handoff``: the GDS that sign-off read (sha256
39f9eeb8...), the L-shaped LEF, Liberty and SPEF at ss, tt and ff, the netlist,
the SDC of func, shift and capture at each corner (read back by the port
check), the clock latencies, the scan chain order and the skew schedule with
its check.

Noticed, not traced
-------------------

- The critical-path report reads the worst capture hold at ff as +0.072 ns
  (``apb_pwdata[8]`` into ``lock_tol[8]``), 27 ps below sign-off's +0.099 ns on
  the same layout. It times with the project's constraints rather than the
  hand-off constraints, whose port slacks agree with sign-off's within 3.2 ps.
- The flow's final report gives +0.511 ns of setup at registers with its own
  extraction, against +0.846 ns in the critical-path report with sign-off's.
  The path behind the flow's figure was not read.

Not run
-------

- CI was run once on a clean clone of commit 4a95f8f with an empty HOME
  (``.ci/run``, 15 min, exit 0), with the compact's lock and design checks,
  placement, floorplan check, equivalence of the placed netlist, early sign-off
  and floorplan faults. No earlier CI step was taken out. Commits after eccf893
  change documents, comments and the form of the west trial's macro plan.
- A third arrangement was not placed.
- Release 1.0's hand-off GDS was not run through DRC and LVS again.
