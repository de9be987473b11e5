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

## Status

Release 1.0 is **signed off** (run 8, [release notes](doc/release_notes.rst)), and so is release
1.1, which adds STATUS bit 15 (`lock_lost`) as an ECO on release 1.0's routed database (run 10).
Release 1.2 times the scan capture mode and closes its hold misses between the clock trees as an
ECO on release 1.1's routed database, with no functional change. It is **signed off** (run 11).
Run 11 is `make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record` on a clean clone of commit
d165bb0 with an empty build folder. It rebuilt the three releases and gave `SIGNOFF PASS` for
`ranging_channel`, `ranging_channel_eco1` and `ranging_channel_eco2`, and every project check
passed on the three layouts. `signoff run signoff/ranging_channel_eco2.toml --release` on the
same 1.2 layout gave `SIGNOFF PASS ranging_channel_eco2` (31 passed). `signoff/pending` is
empty. The figures below come from run 11 ([record](runs/run11_eco2.rst)); later commits change
only documents and the recorded figures.

The table gives release 1.2, from run 11.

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

Timing figures rest on the typical-only SRAM views derated by 2.2 at ss and 0.65 at ff, so
they are estimates, and the macro timing is read past the end of the kit's tables. IR drop
and power take the specification's 4 mW and 5 mW per macro. Three survivors of sign-off's
mutant draw change nothing at the ports in a short run and are caught by `make probe_check`
outside it (runs/mutants.rst). Release 1.1's functional patch is larger than the change needs:
it copies the whole bit-15 read multiplexer (31 gates) where one gate on a routed STATUS read
select might do, which is not built or proved yet (runs/run10_eco1.rst). The capture hold margin
between the trees is 67 ps at ff, where the derates leave a window of 0.14 ns for the delay. The
capture check sets the macros' read words in both of its simulations and checks no timing.

## Releases

- Release 1.0: `make finish` builds its layout from `rtl/` in `build/ranging_channel`, and
  `signoff/ranging_channel.toml` signs it off.
- Release 1.1: `make eco_repair` applies the patches in `eco/` to a copy of the sources,
  resynthesizes it and patches release 1.0's routed database in `build/ranging_channel_eco1`,
  and `signoff/ranging_channel_eco1.toml` signs it off. `rtl/` stays release 1.0's.
- Release 1.2: `make eco2_final` adds the scan clock delay to release 1.1's routed database in
  `build/ranging_channel_eco2`, and `signoff/ranging_channel_eco2.toml` signs it off in the
  func, shift and capture modes.

## Use

The project needs the installed `signoff` command (the sign-off checks), the sky130A PDK in
`$PDK_ROOT`, OpenROAD, KLayout and the team tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's source, testbench, coverage and mutant checks of release 1.0 and of the patched sources of releases 1.1 and 1.2, the model's unit tests, the lane-count and probe runs, synthesis, floorplan and placement, equivalence of the placed netlist, the early sign-off, and the floorplan, scan shift, scan capture and reset checks |
| `make signoff -j2` | release 1.0 from the RTL to GDS, the ECO of release 1.1 on its routed database and that of release 1.2 on 1.1's, the three sign-off runs (two side by side with `-j2`) and the project's own checks on each layout (skew schedule, macro inputs, hold buffers, scan shift, four-state reset, profile overflow, floorplan, lane counts, probes, hand-off constraints and abstract, critical paths, and for the ECOs their routing and Liberty views against the start; for release 1.2 also the capture report and the scan capture check) |
| `make finish` | release 1.0's layout only, in `build/ranging_channel` |
| `make eco_repair` | release 1.1's layout: the patched sources, their synthesis, the functional patch, its placement, routing and post-route repair, in `build/ranging_channel_eco1` |
| `make eco2_final` | release 1.2's layout: the scan clock delay on release 1.1's, in `build/ranging_channel_eco2` |
| `make handoff` | the hand-off set of release 1.2 below; `make eco_handoff` and `make handoff_release` build those of 1.1 and 1.0 |
| `make eco_check CHECK=NAME`, `make eco2_check CHECK=NAME` | one project check on the layout of release 1.1 or 1.2 |

build/ is a link to a cache folder and is never committed.

## Hand-off

`make handoff` writes the views of release 1.2 for the transponder's top level into
`build/ranging_channel_eco2/handoff` (`make eco_handoff` and `make handoff_release` write those of
1.1 and 1.0): the signed-off GDS with the SRAM layouts merged, an L-shaped LEF that
leaves the PLL keep-out free, Liberty and SPEF at ss, tt and ff, the netlist, self-contained
SDC of the func, shift and capture modes at each corner, the clock latencies, the scan chain order, and the skew
schedule with its check against the routed tree. The [integration notes](doc/integration.rst)
describe each view and how the top uses it.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Clock skew schedule](doc/skew_schedule.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Release notes](doc/release_notes.rst)
- [Runs](runs/index.rst)
