# Colima-RNG ranging channel

`ranging_channel` is the regenerative ranging channel of a deep-space transponder. It
acquires the CCSDS PN ranging code on the uplink by folding 12-bit samples into sub-chip
bins, correlating them in 48 lanes and resolving the code offset by the Chinese remainder
theorem, then tracks the range clock with a delay-locked loop and hands the regenerated
chip, strobe and sub-chip phase to the downlink modulator. It is one flat block in sky130hd
with eight sky130 SRAM macros, clocked at 83.33 MHz, with a 32-bit APB3 port at 20 MHz.

![Routed layout](doc/figures/layout.png)

The picture is the routed design of run 8 (see runs/). The ECO of release 1.1 changes 60 cells
of it, shown in [its record](runs/run10_eco1.rst), and the ECO of release 1.2 adds five cells on
the scan clock's branch into the pclk clock mux, shown in [its record](runs/run11_eco2.rst).

Release 2.0 is a 100 MHz speed grade of the same function, a new implementation from the RTL on
the same outline and pins. The picture below is its routed layout from run 13, which run 14
rebuilt byte for byte.

![Routed layout of the 100 MHz grade](doc/figures/grade_100mhz_run13.png)

## Status

Releases 1.0, 1.1, 1.2 and 2.0 are **signed off**. Run 14 is `make signoff THREADS=8 -j2
SIGNOFF_FLAGS=--record` on a clean clone of commit 132ed54 with an empty build folder
([record](runs/run14_signoff.rst)). It gave `SIGNOFF PASS` for `ranging_channel`,
`ranging_channel_eco1`, `ranging_channel_eco2` and `ranging_channel_100mhz`, and every project
check passed on the four layouts. Releases 1.0 to 1.2 kept run 11's final DEFs (sha256
c137e4c5..., e92ab1f3... and 7cc9e4d7...) and the grade run 13's (d6de6dd9...).
`signoff run signoff/ranging_channel_100mhz.toml --release` on run 14's grade layout gave
`SIGNOFF PASS`. `tb/pending` is empty.

Release 2.0, the 100 MHz grade (`ranging_channel_100mhz`, clk_core at 10.0 ns), passes release
1.1's testbench at 10.0 ns. The testbench's lock edge cases take their launch phase from the clock
periods instead of stopping at any period but 12 ns ([record](runs/lock_edge_100mhz.rst)), and the
grade keeps the loop settings of 83.33 MHz, derived again for the 100 MHz word
([record](runs/loop_100mhz.rst)). The figures below come from run 14; later commits change only
documents and the recorded figures.

### Release 2.0 (100 MHz grade), from run 14

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core period | 10.0 ns | 10.0 ns in func; pclk 50 ns, scan_clk 40 ns | sign-off |
| Setup at ss, func, shift and capture | no violation | met; +0.475 ns at registers (lanes), read latches borrowing | sign-off, critical paths |
| Ports at ss, func | samples 5.4/0.5 ns, code 4.8 ns, APB 25 ns | met; scan outputs +0.29 ns (sign-off), hand-off port slacks within 4.5 ps of sign-off in the three modes | sign-off, hand-off check |
| Hold at ss, tt and ff, three modes | no violation | +0.101 ns worst (ff, capture); func +0.146 ns at ff | sign-off |
| Capture hold between the trees | no violation | no miss at ss or ff in the capture report | capture report |
| clk_core insertion delay | 3.5 ns or less | 3.085 ns at ss, 1.192 ns at ff | skew check |
| Skew outside the groups, group offsets | 0.6 ns, within 150 ps | 0.201 ns at ss; every group within plan at ss and ff | skew check |
| Clock slew at tt | 150 ps | 131 ps | sign-off |
| Hold cells | under 8% of cell area | 0.99% (878 cells) | hold-buffer check |
| Static IR drop per rail, 4.8 and 6.0 mW per macro | 3% or less | 0.52% VDD, 0.46% VSS (estimate) | sign-off |
| Power, workload at 10.0 ns | none set | 76.0 mW (estimate) | sign-off |
| Correlation, dropped samples | within 4,096 cycles (40.96 us), none | 2,059 cycles (20.59 us), 0 | sign-off bench figures |
| Die area | 4,625,000 um2 or less | 4,624,717 um2 (2,541.5 x 1,819.68 um), release 1.2's outline | sign-off |
| Pins and outline against release 1.2 | unchanged | unchanged (frozen check; abstract and pin plan checks) | sign-off, project checks |
| Cells, cell area | about 34,000 | 30,624 synthesized, 381,990 um2 placed | sign-off |
| DRC, LVS, routing, antennas on the hand-off GDS | clean | clean | sign-off |
| Equivalence, RTL match | pass | pass | sign-off |
| Testbench at 10.0 ns | every run | 12 of 12, the reacquire run's lock edge cases included; four extra cases pass | sign-off |
| Coverage and mutants at 10.0 ns | 90%, 26 of 30 and 14 of 20 | 98.5% lines, 96.9% branches; 29 of 30 by the design's own testbench at `--release` (the extra cases catch the thirtieth), 17 of 20 | sign-off |
| Gate-level runs | every run from every start | 24 of 24 on both netlists | sign-off |
| Scan shift, capture, four-state reset, overflow, lanes | pass | pass; capture 25,172 bits, 0 masked | project checks |
| Probe check, lock edge mutants | every run; each mutant killed at 12.0 ns killed at 10.0 ns | 12 of 12; 11 of 12 killed at both periods, the twelfth by other runs | project checks |

### Release 1.2, from run 11

The table gives release 1.2, from run 11; runs 13 and 14 rebuilt the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at ss, func, shift and capture | no violation | met, +0.821 ns at registers (func) | sign-off, critical paths |
| Hold at ss, tt and ff, three modes | no violation | +0.067 ns worst (ff, capture); func +0.136 ns, shift +0.144 ns | sign-off |
| Capture hold between the trees | no violation | +0.069 and +0.067 ns at ff, +0.495 and +0.421 ns at ss | sign-off, capture report |
| Port budgets, hand-off port slacks | met, within 5 ps of sign-off | met, within 3.0 ps in the three modes | sign-off, hand-off check |
| Capture test on the routed netlist | every captured bit | 25,172 bits over 4 patterns, 0 masked, both crossings, open and closed gates | capture check |
| Frozen against release 1.1 | ports, pins, pin order, outline, placement, clock tree | unchanged but the listed scan branch cells and the pclk mux's scan input; 5 cells added, 0 removed, 0 moved, 0 resized, 6 nets rerouted | sign-off |
| Slew and capacitance at ss | 0.75 ns, 0.5 ns on clocks, Liberty's limits | met; every new net at most 37.9% of its limits on sign-off's extraction | sign-off, ECO final report |
| Liberty arcs against release 1.1 | none set | at most 10.5 ps at ss, 8.0 at tt, 4.8 at ff | Liberty comparison |
| clk_core insertion delay | 3.5 ns or less | 3.160 ns at ss, 1.222 ns at ff | skew check |
| Skew outside the groups, scheduled offsets | 0.6 ns, within 150 ps | 0.444 ns at ss; every group as in release 1.1 | skew check |
| Scan arrival of pclk against clk_core | none set | +0.028 ns at ss, +0.012 ns at ff (was -2.475 and -0.936) | capture report |
| Macro input transition | 0.15 ns or less | 0.110 ns worst | macro input check |
| Hold cells | under 8% of cell area | 0.53% (480 cells, the scan delay counted) | hold-buffer check |
| Static IR drop per rail | 3% or less | 0.43% (estimate) | sign-off |
| Power, workload | none set | 63.2 mW (estimate) | sign-off |
| Placed cells, cell area | about 34,000 | 36,310, 373,472 um2 | sign-off |
| DRC, LVS, routing, antennas | clean | clean | sign-off |
| Equivalence with release 1.1's synthesized netlist, RTL match, gate simulation | pass | pass | sign-off |
| Scan shift, four-state reset, overflow, lanes, probes | pass | pass | project checks |
| Supply grid and clock trunks against release 1.1 | unchanged | unchanged; no neighbour rerouted | ECO routing check |

### Open

Nothing is open in sign-off. These stay listed, each with the run that shows it:

- The scan outputs are timed in func with their shift budget of 8.0 ns, which leaves them the
  least setup slack of the grade at 10.0 ns: +0.29 ns at sign-off (run 14), +0.07 to +0.31 ns in
  the critical-path report's session.
- Timing figures of every release rest on the typical-only SRAM views derated by 2.2 at ss and
  0.65 at ff, and the macro timing is read past the end of the kit's tables, so they are
  estimates (runs 11 and 14). IR drop and power take 4 and 5 mW per macro at 83.33 MHz and 4.8
  and 6.0 mW at 100 MHz.
- The grade's extra testbench cases reach the grade's copy of the testbench through links into
  build/ (`tests/grade/tb`, `tests/grade_loop/tb`), so `make grade_sources` must run before them
  (run 14).
- Carry-overs of releases 1.0 to 1.2: three survivors of sign-off's mutant draw change nothing at
  the ports in a short run and are caught only by `make probe_check` at 12.0 ns (record Better tests for the
  seven surviving mutants), and the grade's draw at 10.0 ns leaves the same three (run 14); release 1.1's functional patch copies the whole bit-15 read multiplexer (31 gates)
  where one gate on a routed STATUS read select might do, which is not built or proved (run 10);
  the capture hold margin between the trees is 67 ps at ff, where the derates leave a window of
  0.14 ns for the delay (run 11); the capture check sets the macros' read words and checks no
  timing; the component chips are compared with a vendor's listing only; release 1.0's hand-off
  GDS was not run through DRC and LVS again after its non-mask layers changed (run 10).
- On the grade's loop: `LOCK_TOL` of 60,000 cannot see a loss in T2B at -6 dB and sees one only
  beyond 1.5 sub-chips at the 400/400 level, at both clocks; a code Doppler ramp was not run, only
  a step; the T4B case starts from one state; the model leaves out the four cycles that the RTL
  takes to apply a new word; neither new case ran on a netlist ([record](runs/loop_100mhz.rst)).
- The released T4B rule of the 83.33 MHz word resolves 0.979 of start states at the 100 MHz word,
  so software on the grade takes its dwell counts from the grade's rule (integration notes).

## Releases

- Release 1.0: `make finish` builds its layout from `rtl/` in `build/ranging_channel`, and
  `signoff/ranging_channel.toml` signs it off.
- Release 1.1: `make eco_repair` applies the patches in `eco/` to a copy of the sources,
  resynthesizes it and patches release 1.0's routed database in `build/ranging_channel_eco1`,
  and `signoff/ranging_channel_eco1.toml` signs it off. `rtl/` stays release 1.0's.
- Release 1.2: `make eco2_final` adds the scan clock delay to release 1.1's routed database in
  `build/ranging_channel_eco2`, and `signoff/ranging_channel_eco2.toml` signs it off in the
  func, shift and capture modes.
- Release 2.0, the 100 MHz grade: `make grade_finish` applies release 1.1's patches (and any
  `grade/*.patch`, of which there is none) to a copy of the sources and runs the shared flow with
  clk_core at 10.0 ns, the grade's schedule (`grade/skew_schedule.tcl`) and release 1.2's pin plan
  (`grade/pins.txt`) in `build/ranging_channel_100mhz`, and `signoff/ranging_channel_100mhz.toml`
  signs it off in the func, shift and capture modes.

## Use

The project needs the installed `signoff` command (the sign-off checks), the sky130A PDK in
`$PDK_ROOT`, OpenROAD, KLayout and the team tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's source, testbench, coverage and mutant checks of release 1.0 and of the patched sources of releases 1.1 and 1.2, the model's unit tests, the lane-count and probe runs, synthesis, floorplan and placement, equivalence of the placed netlist, the early sign-off, and the floorplan, scan shift, scan capture and reset checks; for the 100 MHz grade its lock, design and testbench checks, the lock edge mutants, its flow through placement, equivalence of the placed netlist and the early sign-off. Nothing of releases 1.0 to 1.2 left CI to make room |
| `make signoff -j2` | release 1.0 from the RTL to GDS, the ECO of release 1.1 on its routed database and that of release 1.2 on 1.1's, the 100 MHz grade from the RTL to GDS, the four sign-off runs (two side by side with `-j2`) and the project's own checks on each layout (skew schedule, macro inputs, hold buffers, scan shift, four-state reset, profile overflow, floorplan, lane counts, probes, hand-off constraints and abstract, critical paths, and for the ECOs their routing and Liberty views against the start; for release 1.2 and the grade also the capture report and the scan capture check; for the grade the abstract and pin plan against release 1.2 and the lock edge mutants at 12.0 and 10.0 ns) |
| `make finish` | release 1.0's layout only, in `build/ranging_channel` |
| `make eco_repair` | release 1.1's layout: the patched sources, their synthesis, the functional patch, its placement, routing and post-route repair, in `build/ranging_channel_eco1` |
| `make eco2_final` | release 1.2's layout: the scan clock delay on release 1.1's, in `build/ranging_channel_eco2` |
| `make handoff` | the hand-off set of release 1.2 below; `make eco_handoff` and `make handoff_release` build those of 1.1 and 1.0 |
| `make eco_check CHECK=NAME`, `make eco2_check CHECK=NAME` | one project check on the layout of release 1.1 or 1.2 |
| `make grade_finish`, `make grade_handoff`, `make grade_check CHECK=NAME` | the 100 MHz grade's layout, its hand-off set, and one target in its folder (for example `path_classes`, the setup paths by class) |
| `make grade_check CHECK=lock_edge_mutants` | the reacquire run with twelve hand mutants of the lock-lost logic at 12.0 and 10.0 ns |

build/ is a link to a cache folder and is never committed.

## Hand-off

`make handoff` writes the views of release 1.2 for the transponder's top level into
`build/ranging_channel_eco2/handoff` (`make eco_handoff` and `make handoff_release` write those of
1.1 and 1.0): the signed-off GDS with the SRAM layouts merged, an L-shaped LEF that
leaves the PLL keep-out free, Liberty and SPEF at ss, tt and ff, the netlist, self-contained
SDC of the func, shift and capture modes at each corner, the clock latencies, the scan chain order, and the skew
schedule with its check against the routed tree. The [integration notes](doc/integration.rst)
describe each view and how the top uses it.

`make grade_handoff` writes the same set for the 100 MHz grade into
`build/ranging_channel_100mhz/handoff`. Its GDS is the file that sign-off checked (sha256
0f2c42d3... in run 14; the dates in its headers change from run to run), its LEF equals
release 1.2's in outline and pins, and its SDC give clk_core at 10.0 ns. Software on the grade
writes FREQ_NOM = 85,899,346 after every reset, with DLL_CFG = 0x00090C00 and LOCK_CFG = 0x0300EA60,
and takes its dwell counts from the grade's acquisition rule; the registers do not identify the
grade.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Clock skew schedule](doc/skew_schedule.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Release notes](doc/release_notes.rst)
- [Runs](runs/index.rst)
