# Colima-RNG ranging channel

`ranging_channel` is the regenerative ranging channel of a deep-space transponder. It
acquires the CCSDS PN ranging code on the uplink by folding 12-bit samples into sub-chip
bins, correlating them in 48 lanes and resolving the code offset by the Chinese remainder
theorem, then tracks the range clock with a delay-locked loop and hands the regenerated
chip, strobe and sub-chip phase to the downlink modulator. It is one flat block in sky130hd
with eight sky130 SRAM macros, clocked at 83.33 MHz, with a 32-bit APB3 port at 20 MHz.

<img src="doc/figures/compact_run15.png" alt="Routed layout of the compact derivative" width="470">

Release 3.0, the compact derivative, as routed in run 15 (see runs/). The pictures of releases
1.0 to 2.0 are in the [release notes](doc/release_notes.rst).

## Status

Releases 1.0, 1.1, 1.2, 2.0 and 3.0 are **signed off**. Run 15 is `make signoff THREADS=8 -j2
SIGNOFF_FLAGS=--record` on a clean clone of commit eccf893 with an empty build folder
([record](runs/run15_signoff.rst)). It gave `SIGNOFF PASS` for `ranging_channel`,
`ranging_channel_eco1`, `ranging_channel_eco2`, `ranging_channel_100mhz` and
`ranging_channel_compact`, and every project check passed on the five layouts. Releases 1.0 to
2.0 kept their final DEFs (sha256 c137e4c5..., e92ab1f3..., 7cc9e4d7... and d6de6dd9...).
`signoff run signoff/ranging_channel_compact.toml --release` on run 15's compact layout gave
`SIGNOFF PASS`. Only `SIGNOFF PASS` from the `signoff` command, with every project check passing,
counts as signed off. `tb/pending` is empty. The figures below come from runs 8 to 15 as noted.
Later commits change only documents, comments and the form of the west trial's macro plan, which
no signed-off level reads. Each release's full figures are in the
[release notes](doc/release_notes.rst).

Release 3.0, the compact derivative (`ranging_channel_compact`), has release 1.1's function and
release 1.2's three modes at 12.0 ns in a die of 2,191.4 by 1,572.2 um (3,445,294 um2, 1.394),
25.5% under release 1.2's. Its macros were arranged again after two placed and routed trials
([record](runs/compact_arrangement.rst)), and it is not pin-compatible with release 1.2.

### Targets

| Target | Limit | 1.0 | 1.1 | 1.2 | 2.0 | 3.0 |
|---|---|---|---|---|---|---|
| clk_core period (ns) | by release | 12.0 | 12.0 | 12.0 | 10.0 | 12.0 |
| Setup at ss, registers (ns) | 0 or more | +0.821 | +0.821 | +0.821 | +0.475 | +0.894 |
| Port budgets | met | met | met | met | met | met |
| Hold, func and shift (ns) | 0 or more | +0.136 | +0.136 | +0.136 | +0.146 | +0.153 |
| Capture hold at ff (ns) | 0 or more | not timed | not timed | +0.067 | +0.101 | +0.099 |
| Insertion at ss (ns) | 3.5 or less | 3.160 | 3.160 | 3.160 | 3.085 | 3.089 |
| Skew outside groups at ss (ns) | 0.6 or less | 0.445 | 0.444 | 0.444 | 0.201 | 0.212 |
| Group offsets (ps) | within 150 | met | met | met | met | met |
| Clock slew at tt (ps) | 150 or less | 123 | 123 | 123 | 131 | 146 |
| Hold cells (% of cell area) | under 8 | 0.52 | 0.52 | 0.53 | 0.99 | 0.65 |
| Static IR drop, worst rail (%) | 3 or less | 0.43 | 0.43 | 0.43 | 0.52 | 0.34 |
| Workload power (mW) | none | 63.2 | 63.2 | 63.2 | 76.0 | 63.6 |
| Correlation (cycles) | 4,096 or less | 2,059 | 2,059 | 2,059 | 2,059 | 2,059 |
| Dropped samples | none | 0 | 0 | 0 | 0 | 0 |
| Die area (um2) | by release | 4,624,717 | 4,624,717 | 4,624,717 | 4,624,717 | 3,445,294 |
| Synthesized cells | | 29,770 | 29,942 | 29,942 | 30,624 | 29,942 |
| Placed cells | about 34,000 | 36,263 | 36,305 | 36,310 | 37,722 | 36,641 |
| Placed cell area (um2) | | 373,115 | 373,413 | 373,472 | 381,990 | 375,440 |
| DRC and LVS | clean | clean | clean | clean | clean | clean |
| Equivalence | pass | pass | pass | pass | pass | pass |

Releases 1.0 to 1.2 are given from runs 8, 10 and 11, 2.0 from run 14, and 3.0 from run 15,
which rebuilt every layout and kept the figures of releases 1.0 to 2.0. The clock slew of 1.0 to
1.2 and the grade's placed cells were first recorded by run 15, on the same layouts. Timing, IR drop and power rest on the derated typical-only
SRAM views and are estimates. Capture mode was first timed in release 1.2. The die limit is
4,625,000 um2 for release 2.0, which keeps the outline of 1.0 to 1.2, and 3,500,000 um2 for 3.0.

### Open

Nothing is open in sign-off. These stay listed, each with the run that shows it:

- The scan outputs are timed in func with their 8.0 ns shift budget, which leaves them the
  grade's least setup slack at 10.0 ns, +0.29 ns at sign-off (run 14) and +0.07 to +0.31 ns in
  the critical-path report.
- Every release's timing rests on the typical-only SRAM views derated by 2.2 at ss and 0.65 at
  ff, read past the end of the kit's tables, and is an estimate (runs 11 and 14). IR drop and
  power take 4 and 5 mW per macro at 83.33 MHz and 4.8 and 6.0 mW at 100 MHz.
- The grade's extra testbench cases reach its copy of the testbench through links into build/
  (`tests/grade/tb`, `tests/grade_loop/tb`), so `make grade_sources` must run first (run 14).
- Carried over from releases 1.0 to 1.2:
  - Three survivors of sign-off's mutant draw change nothing at the ports in a short run and
    are caught only by `make probe_check` at 12.0 ns (record Better tests for the seven
    surviving mutants). The grade's draw at 10.0 ns leaves the same three (run 14).
  - Release 1.1's patch copies the whole bit-15 read multiplexer (31 gates) where one gate on a
    routed STATUS read select might do. That patch is not built or proved (run 10).
  - The capture hold margin between the trees is 67 ps at ff, in a window that the derates leave
    0.14 ns wide (run 11).
  - The capture check sets the macros' read words and checks no timing.
  - The component chips are compared with a vendor's listing only.
  - Release 1.0's hand-off GDS was not run through DRC and LVS again after its non-mask layers
    changed (run 10).
- On the grade's loop, `LOCK_TOL` of 60,000 cannot see a loss in T2B at -6 dB and sees one only
  beyond 1.5 sub-chips at the 400/400 level, at both clocks. A code Doppler ramp was not run,
  only a step, and the T4B case starts from one state. The model leaves out the four cycles that
  the RTL takes to apply a new word, and neither new case ran on a netlist
  ([record](runs/loop_100mhz.rst)).
- The released T4B rule of the 83.33 MHz word resolves 0.979 of start states at the 100 MHz word,
  so software on the grade takes its dwell counts from the grade's rule (integration notes).
- On the compact (run 15): the clock slew at tt is 146 ps against 150 ps, the least margin of its
  targets. Global routing leaves 135 gcell edges over the reduced planning capacity between the
  profile stack's top and the north row (none over the real capacity), which detailed routing
  cleared. The critical-path report reads the capture hold at ff 27 ps below sign-off's, which
  was not traced. A third arrangement was not placed ([record](runs/compact_arrangement.rst)).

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
  `grade/*.patch`, of which there is none) to a copy of the sources and runs the shared flow at
  10.0 ns with the grade's schedule (`grade/skew_schedule.tcl`) and release 1.2's pin plan
  (`grade/pins.txt`) in `build/ranging_channel_100mhz`. `signoff/ranging_channel_100mhz.toml`
  signs it off in the func, shift and capture modes.
- Release 3.0, the compact derivative: `make compact_finish` applies release 1.1's patches to a
  copy of the sources and runs the shared flow at 12.0 ns with the compact's arrangement
  (`flow/arrangement_compact.tcl`) and schedule (`compact/skew_schedule.tcl`) in
  `build/ranging_channel_compact`. `signoff/ranging_channel_compact.toml` signs it off in the
  func, shift and capture modes with a die of at most 3,500,000 um2 at 1.35 to 1.45.

## Use

The project needs the installed `signoff` command (the sign-off checks), the sky130A PDK in
`$PDK_ROOT`, OpenROAD, KLayout and the team tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command. Sign-off's source, testbench, coverage and mutant checks of release 1.0 and of the patched sources of 1.1 and 1.2, the model's unit tests, the lane-count and probe runs, the flow through placement with equivalence of the placed netlist and the early sign-off, and the floorplan, scan shift, scan capture and reset checks. For the grade, its lock, design and testbench checks, the lock edge mutants, and its flow through placement with equivalence and the early sign-off. For the compact, its lock and design checks, its flow through placement with the floorplan check, equivalence and the early sign-off, and the floorplan faults. No check left CI to make room |
| `make signoff -j2` | release 1.0, the grade and the compact from the RTL to GDS, the ECO of release 1.1 on 1.0's routed database and that of 1.2 on 1.1's, the five sign-off runs (two at a time with `-j2`) and the project's checks on each layout. These are the skew schedule, macro inputs, hold buffers, scan shift, four-state reset, profile overflow, floorplan, lane counts, probes, hand-off constraints and abstract, and critical paths. The ECOs add their routing and Liberty views against the start, release 1.2, the grade and the compact the capture report and scan capture check, and the grade its abstract and pin plan against release 1.2 and the lock edge mutants at 12.0 and 10.0 ns |
| `make finish` | release 1.0's layout only, in `build/ranging_channel` |
| `make eco_repair` | release 1.1's layout: the patched sources, their synthesis, the functional patch, its placement, routing and post-route repair, in `build/ranging_channel_eco1` |
| `make eco2_final` | release 1.2's layout: the scan clock delay on release 1.1's, in `build/ranging_channel_eco2` |
| `make handoff`, `make eco_handoff`, `make handoff_release` | the hand-off set of release 1.2, 1.1 or 1.0 (below) |
| `make eco_check CHECK=NAME`, `make eco2_check CHECK=NAME` | one project check on the layout of release 1.1 or 1.2 |
| `make grade_finish`, `make grade_handoff`, `make grade_check CHECK=NAME` | the 100 MHz grade's layout, its hand-off set, and one target in its folder (for example `path_classes`, the setup paths by class) |
| `make grade_check CHECK=lock_edge_mutants` | the reacquire run with twelve hand mutants of the lock-lost logic at 12.0 and 10.0 ns |
| `make compact_finish`, `make compact_handoff`, `make compact_check CHECK=NAME` | the compact's layout, its hand-off set, and one target in its folder (for example `floorplan_check`, `path_classes` or `congestion_regions`) |
| `make compact_floorplan_faults` | the floorplan stage on a bin 0 facing the die edge and a tie-off edge 5 um from the keep-out, and the floorplan check on an outline at 55%, each of which must fail |

build/ is a link to a cache folder and is never committed.

## Hand-off

`make handoff` writes the views of release 1.2 for the transponder's top level into
`build/ranging_channel_eco2/handoff` (`make eco_handoff` and `make handoff_release` write those of
1.1 and 1.0): the signed-off GDS with the SRAM layouts merged, an L-shaped LEF that leaves the PLL
keep-out free, Liberty and SPEF at ss, tt and ff, the netlist, self-contained SDC of the
func, shift and capture modes at each corner, the clock latencies, the scan chain order, and the
skew schedule with its check against the routed tree. The [integration notes](doc/integration.rst)
describe each view and how the top uses it.

`make grade_handoff` writes the same set for the 100 MHz grade into
`build/ranging_channel_100mhz/handoff`. Its LEF equals release 1.2's in outline and pins, and its
SDC give clk_core at 10.0 ns. The registers do not identify the grade, so software on it must
write FREQ_NOM = 85,899,346 after every reset and take the loop settings and dwell counts of the
release notes for 2.0.

`make compact_handoff` writes the set of the compact derivative into
`build/ranging_channel_compact/handoff`. It has its own outline, pins in bus order and clock
latencies, which the integration notes give. The GDS is written without dates, so two builds of
one layout give the same file (run 15).

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Clock skew schedule](doc/skew_schedule.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Release notes](doc/release_notes.rst)
- [Runs](runs/index.rst)
