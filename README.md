# Colima-RNG ranging channel

`ranging_channel` is the regenerative ranging channel of a deep-space transponder. It
acquires the CCSDS PN ranging code on the uplink by folding 12-bit samples into sub-chip
bins, correlating them in 48 lanes and resolving the code offset by the Chinese remainder
theorem, then tracks the range clock with a delay-locked loop and hands the regenerated
chip, strobe and sub-chip phase to the downlink modulator. It is one flat block in sky130hd
with eight sky130 SRAM macros, clocked at 83.33 MHz, with a 32-bit APB3 port at 20 MHz.

![Routed layout](doc/figures/layout.png)

The picture is the routed design of run 8 (see runs/). The ECO of release 1.1 changes 60 cells
of it, shown in [its record](runs/run10_eco1.rst).

## Status

Release 1.0 is **signed off** (run 8, [release notes](doc/release_notes.rst)). Release 1.1,
which adds STATUS bit 15 (`lock_lost`) as an ECO on release 1.0's routed database, is
**signed off** (run 10). Run 10 is `make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record` on a
clean clone of commit 0b31c00 with an empty build folder. It rebuilt release 1.0 with the same
figures as runs 8 and 9 and gave `SIGNOFF PASS ranging_channel`, then built the ECO on it and
gave `SIGNOFF PASS ranging_channel_eco1`, and every project check passed on both layouts.
`signoff run signoff/ranging_channel_eco1.toml --release` on the same ECO layout gave
`SIGNOFF PASS ranging_channel_eco1` (31 passed). `signoff/pending` is empty. The figures below come from run 10
([record](runs/run10_eco1.rst)); later commits change only documents and the recorded figures.

The table gives release 1.1, from run 10.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slew and capacitance at ss | 0.75 ns and Liberty's limits | met; every new net at most 93.6% of its limits on sign-off's extraction | sign-off, ECO repair report |
| Frozen against release 1.0 | ports, pins, pin order, outline, placement, clock tree | unchanged but the listed new register and 9 swept cells; 51 cells added, 0 moved, 0 resized, 113 nets rerouted | sign-off |
| Setup at ss, func and shift | no violation | met, +0.821 ns at registers | sign-off, critical paths |
| Hold at ss and ff | no violation | +0.136 ns worst (ff, func) | sign-off |
| Port budgets, hand-off port slacks | met, within 5 ps of sign-off | met, within 3.6 ps | sign-off, hand-off check |
| Liberty arcs against release 1.0 | none set | at most 11.4 ps at ss, 5.0 at tt, 2.7 at ff | Liberty comparison |
| clk_core insertion delay | 3.5 ns or less | 3.160 ns at ss, 1.222 ns at ff | skew check |
| Skew outside the groups, scheduled offsets | 0.6 ns, within 150 ps | 0.444 ns at ss; every group as in release 1.0 | skew check |
| Macro input transition | 0.15 ns or less | 0.110 ns worst | macro input check |
| Hold buffers | under 8% of cell area | 0.52% (475 cells) | hold-buffer check |
| Static IR drop per rail | 3% or less | 0.43% (estimate) | sign-off |
| Power, workload | none set | 63.2 mW (estimate) | sign-off |
| Placed cells, cell area | about 34,000 | 36,305, 373,413 um2 | sign-off |
| DRC, LVS, routing, antennas | clean | clean | sign-off |
| Equivalence with the resynthesized netlist, RTL match, gate simulation | pass | pass | sign-off |
| Coverage and mutants on the patched RTL | as release 1.0 | 98.3% and 96.6%; 30 of 30 and 17 of 20 | sign-off |
| Scan shift (8 chains, new register in chain 5), four-state reset, overflow, lanes, probes | pass | pass | project checks |
| Supply grid and clock trunks against release 1.0 | unchanged | unchanged; 1 neighbour and the new register's leaf rerouted | ECO routing check |

Timing figures rest on the typical-only SRAM views derated by 2.2 at ss and 0.65 at ff, so
they are estimates, and the macro timing is read past the end of the kit's tables. IR drop
and power take the specification's 4 mW and 5 mW per macro. Three survivors of sign-off's
mutant draw change nothing at the ports in a short run and are caught by `make probe_check`
outside it (runs/mutants.rst). The ECO's functional patch is larger than the change needs:
it copies the whole bit-15 read multiplexer (31 gates) where one gate on a routed STATUS read
select might do, which is not built or proved yet (runs/run10_eco1.rst).

## Releases

- Release 1.0: `make finish` builds its layout from `rtl/` in `build/ranging_channel`, and
  `signoff/ranging_channel.toml` signs it off.
- Release 1.1: `make eco_repair` applies the patches in `eco/` to a copy of the sources,
  resynthesizes it and patches release 1.0's routed database in `build/ranging_channel_eco1`,
  and `signoff/ranging_channel_eco1.toml` signs it off. `rtl/` stays release 1.0's.

## Use

The project needs the installed `signoff` command (the sign-off checks), the sky130A PDK in
`$PDK_ROOT`, OpenROAD, KLayout and the team tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's source, testbench, coverage and mutant checks of release 1.0 and of the patched sources of release 1.1, the model's unit tests, the lane-count and probe runs, synthesis, floorplan and placement, equivalence of the placed netlist, the early sign-off, and the floorplan, scan shift and reset checks |
| `make signoff -j2` | release 1.0 from the RTL to GDS, the ECO of release 1.1 on its routed database, both sign-off runs (side by side with `-j2`) and the project's own checks on both layouts (skew schedule, macro inputs, hold buffers, scan shift, four-state reset, profile overflow, floorplan, lane counts, probes, hand-off constraints and abstract, critical paths, and for the ECO its routing against the start) |
| `make finish` | release 1.0's layout only, in `build/ranging_channel` |
| `make eco_repair` | release 1.1's layout: the patched sources, their synthesis, the functional patch, its placement, routing and post-route repair, in `build/ranging_channel_eco1` |
| `make handoff` | the hand-off set of release 1.1 below; `make handoff_release` builds release 1.0's |
| `make eco_check CHECK=NAME` | one project check on the ECO's layout |

build/ is a link to a cache folder and is never committed.

## Hand-off

`make handoff` writes the views of release 1.1 for the transponder's top level into
`build/ranging_channel_eco1/handoff` (`make handoff_release` writes release 1.0's into
`build/ranging_channel/handoff`): the signed-off GDS with the SRAM layouts merged, an L-shaped LEF that
leaves the PLL keep-out free, Liberty and SPEF at ss, tt and ff, the netlist, self-contained
SDC of both modes at each corner, the clock latencies, the scan chain order, and the skew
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
