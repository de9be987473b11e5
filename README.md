# Colima-RNG ranging channel

`ranging_channel` is the regenerative ranging channel of a deep-space transponder. It
acquires the CCSDS PN ranging code on the uplink by folding 12-bit samples into sub-chip
bins, correlating them in 48 lanes and resolving the code offset by the Chinese remainder
theorem, then tracks the range clock with a delay-locked loop and hands the regenerated
chip, strobe and sub-chip phase to the downlink modulator. It is one flat block in sky130hd
with eight sky130 SRAM macros, clocked at 83.33 MHz, with a 32-bit APB3 port at 20 MHz.

<img src="doc/figures/compact_b1_run21.png" alt="Routed layout of release 3.4 with its spare clusters" width="470">

Release 3.4, the compact's stepping B1 with six control fixes, as routed in run 21, with its 92
spare clusters boxed in yellow. The pictures of releases 1.0 to 3.3 are in the
[release notes](doc/release_notes.rst).

## Status

Releases 1.0, 1.1, 1.2, 2.0, 3.0 and 3.1 are **signed off**, and release 3.4 is signed off by the
`signoff` command but **misses one project check**. Run 21 is `make signoff THREADS=8 -j2
SIGNOFF_FLAGS=--record` on a clean clone of commit 293513a with an empty build folder
([record](runs/run21_signoff.rst)). It rebuilt releases 2.0, 3.0, 3.1 and 3.4 with a repair of their
long clock nets, on which clock pins had reached 0.718 ns at ss against the constraints'
clock-path limit of 0.50 ns (Known issues), and gave `SIGNOFF PASS` at all seven levels (`ranging_channel`,
`_eco1`, `_eco2`, `_100mhz`, `_compact`, `_compact_b0` and `_compact_b1`). Every project check, the
new clock slew check among them, passed on the seven layouts except the spare check on
`_compact_b1`, so the make exited 2. One spare cluster lies at the 95.9th percentile of met2 and
met3 use against the 95th, after three ways of placing the clusters missed, and the miss is a row of
`tb/pending`. `signoff run signoff/ranging_channel_compact_b1.toml --release` on the same layout
gave `SIGNOFF PASS`. Releases 1.0 to 1.2 kept their final DEFs (sha256 c137e4c5..., e92ab1f3... and
7cc9e4d7...), and releases 2.0, 3.0, 3.1 and 3.4 have new ones (e02743c6..., 1f197a61...,
ce09b5aa... and afc9d70f...). Only `SIGNOFF PASS` from the `signoff` command, with every project
check passing, counts as signed off. The figures below come from runs 8 to 21 as noted. Commits
after 293513a change only documents, pictures, `tb/pending` and `runs/signoff.csv`, which no layout
reads.

Release 3.4 (`ranging_channel_compact_b1`) is stepping B1's function with six control fixes,
placed and routed again from RTL with B0's settings, so every mask is new. It keeps B0's pins,
outline and abstract, its registers and ID (0x524E0230) are release 3.2's, and its capture
constraints time `scan_en` with the scan ports' budget of 0 to 8 ns. The fixes make it keep six
rules of the specification and interface that earlier releases break (specification, Compact
stepping B1, release 3.4). Release 3.3 (run 18) had five of them and is replaced. Release 3.2,
B0's metal-only fix, was signed off in run 17 from commit ee72d91, and its ECO (`eco/b1/metal.mk`,
the scripts `eco/b1_*.tcl`, `eco/b1/stored.patch`, `eco/b1/b0_release.txt` and
`signoff/ranging_channel_compact_b1.frozen.toml`) stays in the tree outside the build and CI,
and runs at commit 37a547d.

### Targets

| Target | Limit | 1.0 | 1.1 | 1.2 | 2.0 | 3.0 | 3.1 | 3.2 | 3.4 |
|---|---|---|---|---|---|---|---|---|---|
| clk_core period (ns) | by release | 12.0 | 12.0 | 12.0 | 10.0 | 12.0 | 12.0 | 12.0 | 12.0 |
| Setup at ss, registers (ns) | 0 or more | +0.821 | +0.821 | +0.821 | +0.477 | +0.878 | +0.813 | +0.815 | +0.794 |
| Port budgets | met | met | met | met | met | met | met | met | met |
| Hold, func and shift (ns) | 0 or more | +0.136 | +0.136 | +0.136 | +0.146 | +0.153 | +0.149 | +0.146 | +0.154 |
| Capture hold at ff (ns) | 0 or more | not timed | not timed | +0.067 | +0.098 | +0.099 | +0.106 | +0.105 | +0.103 |
| scan_en in capture, ss setup and ff hold (ns) | 0 or more | not timed | not timed | not timed | not timed | not timed | not timed | not timed | +24.770, +0.166 |
| Insertion at ss (ns) | 3.5 or less | 3.160 | 3.160 | 3.160 | 3.086 | 3.089 | 3.094 | 3.093 | 3.114 |
| Skew outside groups at ss (ns) | 0.6 or less | 0.445 | 0.444 | 0.444 | 0.201 | 0.210 | 0.347 | 0.346 | 0.231 |
| Group offsets (ps) | within 150 | met | met | met | met | met | met | met | met |
| Clock slew at tt (ps) | 150 or less | 123 | 123 | 123 | 132 | 148 | 139 | 139 | 137 |
| Clock-path slew at ss, worst mode (ns) | 0.50 or less | 0.491 | 0.491 | 0.491 | 0.446 | 0.417 | 0.425 | not measured | 0.472 |
| Hold cells (% of cell area) | under 8 | 0.52 | 0.52 | 0.53 | 1.02 | 0.66 | 0.65 | 0.62 | 0.60 |
| Static IR drop, worst rail (%) | 3 or less | 0.43 | 0.43 | 0.43 | 0.52 | 0.34 | 0.34 | 0.34 | 0.34 |
| Workload power (mW) | none | 63.2 | 63.2 | 63.2 | 76.1 | 63.6 | 66.4 | 66.3 | 66.0 |
| Correlation (cycles) | 4,096 or less | 2,059 | 2,059 | 2,059 | 2,059 | 2,059 | 2,059 | 2,059 | 2,059 |
| Dropped samples | none | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Die area (um2) | by release | 4,624,717 | 4,624,717 | 4,624,717 | 4,624,717 | 3,445,294 | 3,445,294 | 3,445,294 | 3,445,294 |
| Placed cells | about 34,000 | 36,263 | 36,305 | 36,310 | 37,797 | 36,666 | 37,088 | 37,075 | 36,507 |
| Placed cell area (um2) | | 373,115 | 373,413 | 373,472 | 382,058 | 375,509 | 381,902 | 381,646 | 384,101 |
| Spares: cells, um2, reach (um) | 150 or less | none | none | none | none | none | 1,380, 12,432, 140.1 | 32 used, 1,348 left | 1,380, 12,432, 142.2 |
| Spare clusters' met2+met3 use (percentile) | 95 or less | none | none | none | none | none | 92.9 | 98.6 at c69, used by the fix | **95.9 at c68, missed** |
| Decap: nF, least window (times) | 10 or more | none | none | none | none | none | 1.87, 12.0 | 1.87, 11.5 | 2.37, 15.6 |
| Masks changed | metal only in 3.2 | all | all | all | all | all | all | 6 (mcon to met3) | all |
| DRC, LVS, equivalence | clean, pass | met | met | met | met | met | met | met | met |

Releases 1.0 to 1.2 are given from runs 8, 10 and 11, 3.2 from run 17, and 2.0, 3.0, 3.1 and
3.4 from run 21, which rebuilt every layout and kept the earlier figures of releases 1.0 to 1.2.
The clock-path slew of every release but 3.2 is the clock slew check's in run 21. Release 3.3's
figures (run 18) are in the release notes. Setup at registers is read as sign-off times from run 16 on. Placed cells and area of 3.1 to 3.4 count the
logic and its buffers, and spares and decap are given apart. Releases 3.3 and 3.4 time `scan_en`.
Timing, IR drop and power rest on the
derated typical-only SRAM views and are estimates. Capture mode was first timed in release 1.2.
The die limit is 4,625,000 um2 up to release 2.0 and 3,500,000 um2 from 3.0.

### Known issues

Limits that the `signoff` command does not judge are listed here by the name of the sign-off item
that should hold them while they miss.

- The constraints' clock-path transition limit of 0.50 ns at ss
  (`ranging_channel_100mhz:electrical:slew/shift/ss_100C_1v60` and `.../capture/...`, and
  `ranging_channel_compact`, `_compact_b0` and `_compact_b1` `:electrical:slew/func/ss_100C_1v60`,
  `.../shift/...` and `.../capture/...`) is met at every level and mode in run 21, worst 0.472 ns
  on `_compact_b1`. The `signoff` command's electrical check does not report this limit, so the
  project's clock slew check (`make clock_slew_check`, in every level's project checks) stands in.
  It failed on run 20's layouts of the grade, the compact, B0 and B1, at up to 0.718 ns
  ([record](runs/run21_signoff.rst)).
- Release 3.2, B0's metal-only fix signed off as `ranging_channel_compact_b1` at commit 37a547d,
  was not rebuilt. Its clock nets are release 3.1's before the repair, which read 0.570 ns in
  shift and capture, so `ranging_channel_compact_b1:electrical:slew/shift/ss_100C_1v60` and
  `.../capture/...` miss on it. Its own layout was not measured.

### Open

The `signoff` command passes at every level. These stay listed, each with the run that shows it:

- Release 3.4 (run 21): the spare check fails on routing use. Cover cluster c68, west of the
  profile stack, lies at the 95.9th percentile of met2 and met3 use against the 95th. Three
  ways of placing the clusters missed, at the 97.5th, 96.5th and 95.9th (specification, Compact
  stepping B1, release 3.4). The miss is listed in `tb/pending`.
- Releases 1.0 to 3.2 keep the five control faults that release 3.3 fixed, and release 3.3 keeps
  the threshold fault that release 3.4 fixes. Releases 1.0 to 3.2 time `scan_en` in no mode.
  Releases 3.3 and 3.4 read the same ID as 3.2 (0x524E0230), so software can't tell them apart.
- The six control cases (runs 18 and 19): the first clear's sweep reaches the nine edges from 233
  to 250 cycles that an ACQUIRE can reach from pclk, not every edge. Sign-off's gate simulation
  ran all six on both netlists, and the project's simulator ran the first five on them, but none
  ran in the project's own Verilator build. The documents leave open PEAKn bit 16 of a component that took no word, whether a word
  written on the command's own edge counts as after it, the order of `DROPPED` when a valid
  meets an accepted ACQUIRE, and whether software may read the peaks of a cut acquisition, which
  never resolves. The sign-off bench's profile run fails at 16 lanes, since its dwell of 4,096
  cycles is below that lane count's `DWELL_MIN`, so `cut_threshold` runs at 16 lanes only alone.
- The grade's implied code Doppler is 6,386 units of the word, and the model and RTL ran at
  6,285 ([record](runs/loop_100mhz.rst)).

- Releases 1.0 to 1.2 carry no clock-path repair, so that their signed-off layouts stay, and
  their worst clock pin reads 0.491 ns at ss against 0.50 ns (run 21). The repair's margin of
  0.05 ns is held before the skew trim, whose later changes of load took B1's worst pin to
  0.472 ns.
- The scan outputs are timed in func with their 8.0 ns shift budget, the grade's least setup
  slack at 10.0 ns, +0.29 ns at sign-off (run 14).
- Every release's timing rests on the typical-only SRAM views derated by 2.2 at ss and 0.65 at
  ff, read past the end of the kit's tables, and is an estimate (runs 11 and 14). IR drop and
  power take 4 and 5 mW per macro at 83.33 MHz and 4.8 and 6.0 mW at 100 MHz.
- The grade's extra bench cases reach its testbench through links into build/, so `make
  grade_sources` must run first (run 14).
- From releases 1.0 to 1.2: three mutant survivors are caught only by `make probe_check` at
  12.0 ns, and the grade's draw leaves the same three (run 14); release 1.1's patch copies the
  whole bit-15 read multiplexer (run 10); the capture hold margin between the trees is 67 ps at
  ff (run 11); the capture check checks no timing; the component chips are compared with a
  vendor's listing only; release 1.0's hand-off GDS was not run through DRC and LVS again
  (run 10).
- The grade's loop: `LOCK_TOL` of 60,000 cannot see a loss in T2B at -6 dB, no code Doppler
  ramp was run, and the new cases did not run on a netlist ([record](runs/loop_100mhz.rst)).
  Software on the grade takes its dwell counts from the grade's T4B rule (integration notes).
- The compact (run 15): the clock slew at tt is 146 ps against 150 ps (B0 fixes its cause in
  its own settings). Global routing left 135 gcell edges over the reduced planning capacity
  north of the profile stack, which detailed routing cleared, and a third arrangement was not
  placed ([record](runs/compact_arrangement.rst)).
- Stepping B0 (run 16): the spare clusters' routing-use weighting was chosen on B0's own
  routed layouts, so another placement can move a cluster above the 95th percentile (highest
  92.9th); 11 sample points near the keep-out and the macros' edges have no cluster of every kind
  within 135 um, though every logic cell has one within 150 um (worst 140.1 um); the least decap
  window holds 11.5 times, west of the profile stack.
- Stepping B1 (run 17): around `apb_regs` the spares left reach less far (an inverter 266.4 um
  from the farthest logic cell), and cluster c69, which gave ten gates, lies at the 98.6th
  percentile of met2 and met3 use; the reset-settings case rests on a load cycle checked only
  by an RTL probe, with the bench's uniform noise against the model's Gaussian.

## Releases

Release 1.0 is `make finish` in `build/ranging_channel`. Releases 1.1 (`make eco_repair`) and 1.2
(`make eco2_final`) are ECOs on 1.0's routed database from the patches in `eco/`, in
`build/ranging_channel_eco1` and `_eco2`; `rtl/` stays 1.0's. Release 2.0 (`make grade_finish`),
the 100 MHz grade, and 3.0 (`make compact_finish`), the compact derivative, run the shared flow
on 1.1's patched sources with their own schedule and macro plan, in `build/ranging_channel_100mhz`
and `_compact`. Release 3.1 (`make b0_finish`), stepping B0, runs it with the compact's settings
and B0's own (`b0.mk`) in `build/ranging_channel_compact_b0`. Release 3.4 (`make b1_finish`),
stepping B1 with the control fixes, runs it with B0's settings on B0's sources and the patches in
`eco/b1` (`b1.mk`), in `build/ranging_channel_compact_b1`, with B0's pin plan, the capture
constraints of `constraints/capture_scan_en.sdc` and a decap top-up on the closed layout
(`flow/topup.tcl`). Release 3.2, the metal-only ECO of the same
level, runs at commit 37a547d. Each level is signed off by `signoff/LEVEL.toml`.

## Use

The project needs the installed `signoff` command (the sign-off checks), the sky130A PDK in
`$PDK_ROOT`, OpenROAD, KLayout and the team tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command, about 20 minutes. For releases 1.0 to 1.2, sign-off's source, testbench, coverage and mutant checks, the model's tests (B1's full code period too), the lane-count and probe runs, placement with equivalence and the early sign-off, and the floorplan, scan shift, capture and reset checks. For 2.0, 3.0 and 3.1, their lock, design (and testbench) checks and placement with equivalence and the early sign-off, with the lock edge mutants, the floorplan faults and B0's spare check, spare faults and capture spare fault. For 3.4, its lock, design and testbench checks, the five control cases' faults on release 3.2's RTL, `cut_threshold`'s fault on release 3.3's RTL, the six cases' runs at 48 and 16 lanes with and without the RTL probes, the reset-settings case's fault on B0's RTL, the loop-settings probe's fault, and placement with the floorplan and spare checks, equivalence and the early sign-off. Release 3.2's checks left CI with its ECO |
| `make signoff -j2` | all seven layouts from RTL or ECO to GDS, the seven sign-off runs and the project's checks on each layout (skew schedule, macro inputs, hold buffers, scan shift and capture, reset, profile overflow, floorplan, lanes, probes, hand-off constraints and abstract, critical paths, clock-path slew; B0 adds the spare and decap checks, the decap fault and its LEF against 3.0's; B1 adds the spare and decap checks, its pin plan against B0's final DEF and its LEF against B0's) |
| `make finish`, `make eco_repair`, `make eco2_final` | the layout of release 1.0, 1.1 or 1.2 |
| `make handoff_release`, `make eco_handoff`, `make handoff` | the hand-off set of release 1.0, 1.1 or 1.2 |
| `make grade_finish`, `compact_finish`, `b0_finish`, `b1_finish` | the layout of release 2.0, 3.0, 3.1 or 3.4 |
| `make grade_handoff`, `compact_handoff`, `b0_handoff`, `b1_handoff` | the hand-off set of release 2.0, 3.0, 3.1 or 3.4 |
| `make eco_check`, `eco2_check`, `grade_check`, `compact_check`, `b0_check` or `b1_check CHECK=NAME` | one project target on that level's layout (for example `path_classes`, `spare_check`, `b1_picture`) |
| `make grade_check CHECK=lock_edge_mutants` | the reacquire run with twelve hand mutants of the lock-lost logic at 12.0 and 10.0 ns |
| `make compact_floorplan_faults` | three floorplans that the floorplan stage or check must refuse |
| `make b1_fix_faults`, `make b1_fix_cases` | the six control cases alone on the release before their fix (3.2's RTL, 3.3's for `cut_threshold`), each of which must fail, and on 3.4's |
| `make b0_picture`, `make b1_picture` | B0's or release 3.4's layout picture with the spare clusters marked |

build/ is a link to a cache folder and is never committed.

## Hand-off

Each `*handoff` target writes a level's views for the transponder's top level into its
`handoff/` folder: the signed-off GDS with the SRAM layouts merged, an L-shaped LEF that leaves
the PLL keep-out free, Liberty and SPEF at ss, tt and ff, the netlist, self-contained SDC of the
func, shift and capture modes at each corner, the clock latencies, the scan chain order, and the
skew schedule with its check against the routed tree. B0's and release 3.4's add the spare map
(instance, kind, place, cluster, tie and clock nets, chain place), and release 3.4's capture SDC
times `scan_en`. The GDS is written without dates, so two builds of one layout give the same file
(runs 15 to 20). The [integration notes](doc/integration.rst)
describe each view and how the top uses it. The grade's LEF equals release 1.2's, and software on
it writes FREQ_NOM = 85,899,346 after every reset. The compact has its own outline, pins and
latencies. B0 keeps the compact's pins, outline and abstract, and its test patterns are
generated again from its own netlist and scan order. Release 3.4 keeps B0's pins, outline and
abstract, and its netlist, tree, latencies, chains and test patterns are its own.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Clock skew schedule](doc/skew_schedule.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Release notes](doc/release_notes.rst)
- [Runs](runs/index.rst)
