Run 16: six levels signed off from one commit, stepping B0 included
===================================================================

Run 16 is ``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean
clone of commit f393c15 with an empty build folder (106 min). It
rebuilt release 1.0 from the RTL, the ECOs of releases 1.1 and 1.2 on it, the
100 MHz grade of release 2.0, the compact derivative of release 3.0 and its
stepping B0 of release 3.1 from the RTL, and ran the six sign-off
configurations with the project's checks on each layout. Against run 15 the
commit adds the B0 level (its make targets, configuration, spare clusters,
decap, the trim's slew bound and the closure's slew step), the spare and decap
checks with their faults, the capture check and CI's equivalence with the
spare map, and the flow's final report and the critical-path report timed in
the open timer one corner a session, as sign-off times.

Verdicts
--------

::

    signoff/ranging_channel.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco1.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_eco2.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_100mhz.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact.toml: SIGNOFF PASS, project checks passed
    signoff/ranging_channel_compact_b0.toml: SIGNOFF PASS, project checks passed

    SIGNOFF PASS ranging_channel: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS ranging_channel_eco1: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS ranging_channel_eco2: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS ranging_channel_100mhz: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS ranging_channel_compact: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS ranging_channel_compact_b0: 30 passed; not applicable: lock, levels, faults, record

The make exited 0. Lock is not applicable in a clean clone, which has no
locked copy beside it to compare; ``signoff run --only lock`` passed at all
six levels in the working repository. The record check wrote B0's figures to
``runs/signoff.csv`` as a new row; the rows of the other five levels came out
unchanged.

Layouts
-------

.. list-table:: Final DEFs (sha256, first eight digits)
   :header-rows: 1

   * - level
     - run 15
     - run 16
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
     - (new)
     - 7f151705

Releases 1.0 to 3.0 keep their layouts byte for byte: B0's settings are its
own, and the changes to the final stage and the reports read the layouts
without writing them. B0's layout, rebuilt by ``make b0_handoff THREADS=8`` in
the working folder from the same files, gave the same final DEF (7f151705),
the same flow GDS (5e2639bf) and the same hand-off GDS (1571bf76), the file
that sign-off read.

Stepping B0
-----------

::

    SIGNOFF PASS ranging_channel_compact_b0: 30 passed; not applicable: lock, levels, faults, record
    PASS  frozen       4 of 4 items passed, 131 s
    PASS  goals        5 of 5 items passed, 0 s

The frozen check holds B0's ports, pins, pin order and outline to release
3.0's final DEF (f359b751). The goals are release 3.0's, the die area
(3,445,294 um2, at most 3,500,000) and the aspect (1.394) among them.

.. list-table:: Flow and sign-off on B0's layout
   :header-rows: 1

   * - figure
     - flow's final report
     - sign-off or the critical-path report
   * - setup at ss, registers
     - +0.815 ns
     - +0.815 ns (critical-path report)
   * - hold at ss, func
     - +0.498 ns
     - +0.498 ns
   * - hold at ff, func
     - +0.146 ns
     - +0.146 ns
   * - capture hold at ff
     - (not reported)
     - +0.108 ns in both
   * - clock slew at tt
     - 139 ps
     - 139.3 ps

On release 3.0's layout the same reports read +0.890 ns at registers, +0.617
and +0.153 ns of hold at ss and ff, 146 ps of slew and +0.099 ns of capture
hold at ff, equal to its sign-off figures. The flow's final report and the
critical-path report take the hand-off extraction, which equals sign-off's
SPEF but for its date line.

.. list-table:: B0's figures
   :header-rows: 1

   * - figure
     - run 16
   * - cells
     - 29,942 synthesized; 38,455 placed with the spares, 37,075 without;
       394,078 um2 with the spares, 381,646 um2 without
   * - utilization on placed cells (floorplan check)
     - 0.641 (0.60 to 0.68), 0.610 on the release's basis
   * - hold, worst
     - +0.108 ns (capture, ff); func +0.146 ns at ff, +0.498 ns at ss
   * - insertion, skew outside the groups
     - 3.093 ns at ss, 1.182 ns at ff; 0.345 and 0.140 ns
   * - clock slew at tt
     - 139 ps (limit 150)
   * - hold cells
     - 0.62% (630 cells)
   * - IR drop, power
     - 0.34% (6.18 mV), 66.3 mW
   * - wire, vias
     - 1,810.5 mm, 303,949
   * - DRC, routing, antennas, LVS
     - clean

Ten worst setup paths at ss in func, from the critical-path report
(``reports/paths_func_ss.txt``), first five::

     slack  from      to          borrow  startpoint -> endpoint
     0.815  LANE      LANE             -  u_corr_sequencer.lane_first[3]$_DFF_P_/Q -> g_lane[28].u_corr_lane.accumulator[39]$_DFF_P_/D
     0.819  LANE      LANE             -  u_corr_sequencer.lane_first[2]$_DFF_P_/Q -> g_lane[16].u_corr_lane.accumulator[39]$_DFF_P_/D
     0.839  LANE      LANE             -  u_corr_sequencer.code_taps[23]$_DFFE_PP_/Q -> g_lane[23].u_corr_lane.accumulator[39]$_DFF_P_/D
     0.886  LANE      LANE             -  u_corr_sequencer.broadcast_copy[1][0]$_DFF_P_/Q -> g_lane[11].u_corr_lane.accumulator[39]$_DFF_P_/D
     0.905  CAPTURE   MACRO            -  g_bin[4].u_bin_bank.capture_data[0]$_DFF_P_/Q -> g_bin[4].u_bin_bank.u_sram.u_macro/din0[18]

    worst macro read: slack 0.000, borrow 1.41, u_profile_accum.g_macro[1].u_sram.u_macro/dout0[8] -> u_profile_accum.g_macro[1].u_sram.read_data[8]$_DLATCH_N_/D

Worst capture hold at ff (``reports/paths_capture_ff.txt``), first three::

     slack  from      to          borrow  startpoint -> endpoint
     0.108  base      base             -  u_apb_regs.u_cdc_handshake.host_response[13]$_DFF_P_/Q -> u_apb_regs.apb_prdata[13]$_DFF_PP0_/D
     0.109  base      base             -  u_apb_regs.u_cdc_handshake.host_response[4]$_DFF_P_/Q -> u_apb_regs.apb_prdata[4]$_DFF_PP0_/D
     0.110  base      base             -  u_apb_regs.u_cdc_handshake.host_response[25]$_DFF_P_/Q -> u_apb_regs.apb_prdata[25]$_DFF_PP0_/D

The setup paths by class were read after the make, on the rebuilt layout with
the same final DEF (``make b0_check CHECK=path_classes
PATH_CLASSES_DB=build/ranging_channel_compact_b0/6_final.odb
PATH_CLASSES_SPEF=build/ranging_channel_compact_b0/handoff/ranging_channel_CORNER.spef
PATHS_SLACK=6``), func; they run in the router's timer::

    class         failing     < 6    worst  worst path
    fold_din0           0     171    0.908  g_bin[4].u_bin_bank.capture_data[0]$_DFF_P_/Q -> g_bin[4].u_bin_bank.u_sram.u_macro/din0[18]
    lanes               0    2000    0.814  u_corr_sequencer.lane_first[3]$_DFF_P_/Q -> g_lane[28].u_corr_lane.accumulator[39]$_DFF_P_/D
    nco                 0      55    1.248  u_range_dll.freq_word[0]$_DFFE_PP1P_/Q -> u_code_nco.g_component[0].count[0]$_DFFE_PP0P_/D
    ports               0      26    0.652  u_range_dll.integral[22]$_DFFE_PP0P_/Q -> scan_out[4]
    other               0     892    1.065  u_range_dll.integral[0]$_DFFE_PP0P_/Q -> u_range_dll.correction[32]$_DFFE_PP0P_/D

The router's timer reads the port path to ``scan_out[4]`` at +0.652 ns, and
the critical-path report lists no port path among its ten worst, down to
+0.928 ns; this gap was not traced path by path.

Skew check on the routed tree (``make skew_check``), with the spares among the
base sinks::

    PASS insertion ss           3.093 ns at most (limit 3.50), 6392 sinks
    PASS outside skew ss        0.345 ns (limit 0.60), 2.706 to 3.051 ns, base planned 2.86, 3561 sinks
    PASS MACRO ss               planned 2.26 ns, 2.238 to 2.310, offset -0.586 from base, 264 pins
    PASS WRITE ss               planned 2.56 ns, 2.540 to 2.588, offset -0.296 from base, 82 pins
    PASS LANE ss                planned 3.06 ns, 2.986 to 3.093, offset +0.180 from base, 2167 pins
    PASS outside skew ff        0.140 ns (limit 0.60), 1.003 to 1.143 ns, base planned 1.09, 3561 sinks

Spare check (``make b0_check CHECK=spare_check``, part of the make), excerpt::

    PASS mix              92 clusters, 1380 spares, 12432 um2 (3.26% of 381065 um2 of logic)
    PASS placement        every spare fixed in the core, off the macros and the keep-out
         reach mux2_1     worst   140.1 um at _26520_
    PASS reach            36905 logic cells within 150.0 um of each kind
    PASS domain_reach     every scan flop within 150.0 um of a spare flop of its domain
    PASS ties             every spare input tied in its cluster
    PASS dont_touch       gates and tie cells dont_touch, flops free
         clock clk_core _00521_         174 spare flops
         clock pclk _00636_              10 spare flops
    PASS clocks           spare flops on the base tree of their domain
    PASS chains           every spare flop in a chain of its domain
         met2+met3 um per 10 um bin over 15084 bins: median 64.4, p90 134.5, p95 155.7, max 270.2
    PASS routing_use      no cluster above percentile 95 of met2+met3 use, highest c71 at 92.9
    SPARE CHECK PASS

The spare check's logic area leaves out the tap cells that sign-off's cell
area holds. The capture check compared 25,172 register bits over 4 patterns
and 736 spare flop bits with their tie values (184 spare flops), with none
masked, and the scan shift check passed the 8 chains (876 flops at most).

Decap check (``make b0_check CHECK=decap_check``, part of the make). The table
lists the 55 windows that hold logic; 33 windows hold none and are left out::

    Windows of 197 x 194 um over the logic region, V = 1.8 V, f = 83.33 MHz, target 10x
    window          x um        y um region um2  logic  decap switched pF  decap pF   ratio
    c1r0       208-405      11-205         3822  0.003  0.381       0.000     4.953   >1000
    c4r0       800-997      11-205        11376  0.027  0.345       0.058    13.351   229.3
    c6r0      1194-1392     11-205        10049  0.027  0.355       0.032    12.371   385.6
    c7r0      1392-1589     11-205        20072  0.016  0.421       0.164    29.322   179.1
    c0r1        11-208     205-398        19109  0.016  0.388       0.155    25.772   166.6
    c1r1       208-405     205-398        12416  0.012  0.410       0.029    17.653   604.7
    c4r1       800-997     205-398        10864  0.032  0.470       0.161    17.774   110.6
    c6r1      1194-1392    205-398         9506  0.045  0.310       0.200    10.082    50.4
    c7r1      1392-1589    205-398        20176  0.081  0.484       0.788    34.427    43.7
    c0r2        11-208     398-592        38218  0.005  0.452       0.150    60.347   402.2
    c1r2       208-405     398-592        36565  0.245  0.356       1.027    45.035    43.8
    c2r2       405-603     398-592        34475  0.411  0.282       2.733    33.205    12.2
    c3r2       603-800     398-592        34475  0.231  0.352       0.900    42.389    47.1
    c4r2       800-997     398-592        35714  0.226  0.363       1.079    44.826    41.5
    c5r2       997-1194    398-592        34475  0.416  0.298       2.380    35.080    14.7
    c6r2      1194-1392    398-592        35406  0.390  0.305       1.793    36.856    20.6
    c7r2      1392-1589    398-592        34219  0.376  0.314       2.437    37.019    15.2
    c8r2      1589-1786    398-592        29747  0.350  0.287       1.215    29.507    24.3
    c9r2      1786-1983    398-592        29898  0.051  0.407       0.778    42.807    55.0
    c10r2     1983-2180    398-592        29747  0.023  0.383       0.229    39.513   172.2
    c0r3        11-208     592-786        38218  0.013  0.430       0.173    57.170   331.2
    c1r3       208-405     592-786        38218  0.381  0.289       1.843    37.740    20.5
    c2r3       405-603     592-786        38218  0.419  0.274       2.179    35.843    16.4
    c3r3       603-800     592-786        38218  0.242  0.394       1.850    53.088    28.7
    c4r3       800-997     592-786        38412  0.418  0.265       2.546    34.660    13.6
    c5r3       997-1194    592-786        38218  0.338  0.355       1.251    47.236    37.8
    c6r3      1194-1392    592-786        38218  0.308  0.314       0.897    41.378    46.2
    c7r3      1392-1589    592-786        20176  0.428  0.241       0.739    16.124    21.8
    c0r4        11-208     786-980        38021  0.010  0.427       0.064    56.417   875.8
    c1r4       208-405     786-980        38021  0.372  0.305       1.533    39.634    25.9
    c2r4       405-603     786-980        38021  0.410  0.282       1.730    36.540    21.1
    c3r4       603-800     786-980        38021  0.349  0.322       1.812    42.068    23.2
    c4r4       800-997     786-980        38214  0.406  0.288       2.449    37.599    15.4
    c5r4       997-1194    786-980        38021  0.315  0.397       2.325    52.731    22.7
    c6r4      1194-1392    786-980        38021  0.360  0.391       3.430    51.683    15.1
    c7r4      1392-1589    786-980        20072  0.380  0.379       2.252    25.967    11.5
    c0r5        11-208     980-1174       35657  0.031  0.452       3.299    56.846    17.2
    c1r5       208-405     980-1174       35657  0.340  0.311       2.576    38.063    14.8
    c2r5       405-603     980-1174       36385  0.401  0.310       2.275    38.461    16.9
    c3r5       603-800     980-1174       35657  0.354  0.299       2.269    36.659    16.2
    c4r5       800-997     980-1174       35838  0.325  0.309       2.100    38.092    18.1
    c5r5       997-1194    980-1174       36385  0.092  0.505       1.692    65.490    38.7
    c6r5      1194-1392    980-1174       35657  0.312  0.387       2.550    48.418    19.0
    c7r5      1392-1589    980-1174       33527  0.404  0.323       2.400    36.830    15.3
    c8r5      1589-1786    980-1174       32162  0.432  0.319       1.209    35.372    29.3
    c9r5      1786-1983    980-1174       30888  0.224  0.345       0.900    37.253    41.4
    c10r5     1983-2180    980-1174       30732  0.024  0.411       0.281    43.957   156.7
    c2r6       405-603    1174-1367       10864  0.059  0.334       0.279    12.392    44.4
    c5r6       997-1194   1174-1367       10864  0.039  0.397       0.180    14.766    81.9
    c7r6      1392-1589   1174-1367        2910  0.343  0.189       0.049     1.847    37.8
    c8r6      1589-1786   1174-1367       21340  0.423  0.257       0.762    18.717    24.6
    c2r7       405-603    1367-1561       10864  0.014  0.402       0.029    14.866   509.8
    c5r7       997-1194   1367-1561       10864  0.015  0.408       0.029    15.020   514.4
    c7r7      1392-1589   1367-1561        2910  0.114  0.335       0.126     3.231    25.6
    c8r7      1589-1786   1367-1561       21340  0.097  0.420       0.354    31.336    88.5
    
    logic cells 38455, 394078 um2, switched 66.7 pF per cycle
    decap cells 48752, 539225 um2, 1865.8 pF
    filler and tap cells 133700, 594564 um2
    ratio over the logic region 28.0
    PASS decap check: all 55 windows at 10x or more

The least window is ``c7r4``, west of the profile stack, where the code NCO
and the upper tree levels switch most: 11.5 times. No window falls short. The
decap fault in the make read release 3.0's layout, which has no decap, and
failed as it must, with 44 of 55 windows under 10 times; a missing power
report and a cut line were refused too.

Every other project check passed on B0: macro input slews (0.099 ns at most),
hold buffers, four-state reset, profile overflow, floorplan (0.641, spares
reported apart), lanes at 16, 32 and 48, probes, hand-off port slacks within
2.9 ps of sign-off in the three modes at ss and ff, abstract (L-shaped outline
of 3,355,294 um2), critical paths, the capture report and the hand-off LEF's
125 pins and outline against release 3.0's.

``--release``
-------------

``signoff run signoff/ranging_channel_compact_b0.toml --release -j 6 --out
build/signoff/b0_release`` in the clone, started once the make had written
B0's record row and while the make ran the last sign-off runs, on run 16's B0
layout (16 min), with an output folder of its own so that the make's reports
stay::

    PASS  frozen       4 of 4 items passed, 128 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ranging_channel_compact_b0: 31 passed; not applicable: lock, levels, faults

Coverage is 98.3% of lines and 96.6% of branches, and the mutant draw is 100%
overall and 17 of 20 in control logic. The control survivors are the three
probe-only mutants of release 1.0 (94, 95 and 103). The run read the hand-off
GDS with sha256 1571bf76... and the final DEF 7f151705...

Hand-off
--------

B0's hand-off set was built by the make in
``build/ranging_channel_compact_b0/handoff``: the GDS that sign-off read
(sha256 1571bf76...), the L-shaped LEF, Liberty and SPEF at ss, tt and ff, the
netlist, the SDC of func, shift and capture at each corner (read back by the
port check), the clock latencies, the scan chain order, the skew schedule with
its check and the spare map (1,380 rows). Each Liberty view was written in a
session with one corner loaded.

Not run
-------

- CI was run once on a clean clone of commit 82c9de2 with an empty HOME
  (``.ci/run``, 15 min, exit 0), with B0's lock and design checks, placement
  with the spares, floorplan check, spare check and its two faults, the
  capture check's spare fault, equivalence of the placed netlist and early
  sign-off. No earlier CI step was taken out. Commits after f393c15 change
  documents, B0's record row and the layout picture, which no build step
  reads.
- The setup paths by class are not part of the make; they were read on the
  rebuilt layout, whose final DEF equals run 16's.
- Release 1.0's hand-off GDS was not run through DRC and LVS again.
- No metal-only fix was chosen or prepared, so no spare was used in a trial
  fix.
