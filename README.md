# Colima-RNG ranging channel

`ranging_channel` is the regenerative ranging channel of a deep-space transponder. It
acquires the CCSDS PN ranging code on the uplink by folding 12-bit samples into sub-chip
bins, correlating them in 48 lanes and resolving the code offset by the Chinese remainder
theorem, then tracks the range clock with a delay-locked loop and hands the regenerated
chip, strobe and sub-chip phase to the downlink modulator. It is one flat block in sky130hd
with eight sky130 SRAM macros, clocked at 83.33 MHz, with a 32-bit APB3 port at 20 MHz.

![Routed layout](doc/figures/layout.png)

The picture is the routed design of run 8 (see runs/).

## Status

The block is **signed off**. Run 8, `make signoff THREADS=8` on a clean clone of commit
d4e05d3 with an empty build folder, gave `SIGNOFF PASS ranging_channel` with 29 checks
passed, and every project check passed. `signoff/pending` is empty. Release 1.0 is that
layout ([release notes](doc/release_notes.rst)), and `signoff run --release` on it gave
SIGNOFF PASS with 31 checks, lock and record included. The commits after d4e05d3 change only
documents and the recorded figures in `runs/signoff.csv`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Correlation cycles (swap to last profile write) | inside the shortest dwell, 4,096 | 2,059 | sign-off bench |
| Dropped samples at one every four cycles | 0 | 0 | sign-off bench |
| Placed cells | about 34,000 | 36,263 (LANES = 48) | sign-off |
| Setup at ss, 5% OCV, 0.36 ns uncertainty, func and shift | no violation | met (0 at the borrowing read latches, +0.82 ns at registers) | sign-off, critical paths |
| Hold at ss and ff, 50 ps uncertainty | no violation | +0.136 ns worst (ff, func) | sign-off |
| Port budgets, skew at port registers | met | met (port skew 0.449 ns at ss) | sign-off |
| Slew, capacitance, fanout | met | met | sign-off |
| clk_core insertion delay | 3.5 ns or less | 3.160 ns at ss, 1.222 ns at ff | skew check |
| Skew outside the scheduled groups | 0.6 ns or less | 0.445 ns at ss, 0.180 ns at ff | skew check |
| Scheduled offsets against plan | within 150 ps | every pin within 80 ps at ss and 46 ps at ff | skew check |
| Macro input transition | 0.15 ns or less at ss | 0.110 ns worst (din0, addr0) | macro input check |
| Hold buffers | under 8% of cell area | 0.52% (475 cells) | hold-buffer check |
| Fold read-add-write | 4 cycles or less, no bypass | two edges from read to write, inside one 4-cycle slot | fold run of the testbench |
| Static IR drop per rail | 3% or less | 0.43% VDD, 0.39% VSS (estimate) | sign-off |
| Power, workload | none set | 63.2 mW (estimate) | sign-off |
| DRC, LVS, routing, antennas | clean | clean | sign-off |
| Equivalence, RTL match, gate simulation | pass | pass | sign-off |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 98.3% and 96.6%; 30 of 30 and 17 of 20 | sign-off |
| Scan shift through eight chains, four-state reset, profile overflow | pass | pass | project checks |
| Lane counts 16, 32 and 48 | correlation inside the shortest dwell in use | 5,475 of 5,704, 2,771 and 2,059 of 4,096 cycles | lanes check |
| Hand-off constraints and abstract | port slacks as sign-off, keep-out free | within 3.6 ps, keep-out free | hand-off checks |

Timing figures rest on the typical-only SRAM views derated by 2.2 at ss and 0.65 at ff, so
they are estimates, and the macro timing is read past the end of the kit's tables. IR drop
and power take the specification's 4 mW and 5 mW per macro. Three survivors of sign-off's
mutant draw change nothing at the ports in a short run and are caught by `make probe_check`
outside it (runs/mutants.rst).

## Use

The project needs the installed `signoff` command (the sign-off checks), the sky130A PDK in
`$PDK_ROOT`, OpenROAD, KLayout and the team tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's source, testbench, coverage and mutant checks of release 1.0 and of the patched sources of release 1.1, the model's unit tests, the lane-count and probe runs, synthesis, floorplan and placement, equivalence of the placed netlist, the early sign-off, and the floorplan, scan shift and reset checks |
| `make signoff -j2` | release 1.0 from the RTL to GDS, the ECO of release 1.1 on its routed database, both sign-off runs (side by side with `-j2`) and the project's own checks on both layouts (skew schedule, macro inputs, hold buffers, scan shift, four-state reset, profile overflow, floorplan, lane counts, probes, hand-off constraints and abstract, critical paths, and for the ECO its routing against the start) |
| `make finish` | release 1.0's layout only, in `build/ranging_channel` |
| `make eco_route` | release 1.1's layout: the patched sources, their synthesis, the functional patch, its placement and routing, in `build/ranging_channel_eco1` |
| `make handoff` | the hand-off set of release 1.1 below; `make handoff_release` builds release 1.0's |
| `make eco_check CHECK=NAME` | one project check on the ECO's layout |

build/ is a link to a cache folder and is never committed.

## Hand-off

`make handoff` writes the views for the transponder's top level into
`build/ranging_channel/handoff`: the GDS with the SRAM layouts merged, an L-shaped LEF that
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
