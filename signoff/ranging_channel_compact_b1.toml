include = [
    "signoff/ranging_channel_compact_b1.limits.toml",
    "signoff/ranging_channel_compact_b1.power.toml",
    "signoff/ranging_channel_compact_b1.frozen.toml",
    "signoff/ranging_channel.common.toml",
]
design = "build/ranging_channel_compact_b1/design.json"
patience = 3

[vars]
layout = "build/ranging_channel_compact_b1"
start = "build/ranging_channel_compact_b0"

# The GDS is the hand-off GDS (make b1_handoff), the flow's GDS without its blockage markings
# and with the boundary drawn without the keep-out, so that the delivered file is the one signed off.
[files]
synth = "$layout/synth.v"
def = "$layout/6_final.def"
gds = "$layout/handoff/ranging_channel.gds"

# The feed points of the supply straps are generated from the final DEF, and the nets that the
# frozen check excepts from the ECO's own list.
[[rebuilt]]
committed = "signoff/ranging_channel_compact_b1.power.toml"
built = "$layout/power_sources.toml"

[[rebuilt]]
committed = "signoff/ranging_channel_compact_b1.frozen.toml"
built = "$layout/frozen_except.toml"

# Stepping B1 changes metal only: the same cells in the same places as B0's final layout. On met1
# to met3 and their vias only the ECO's own nets may change (the generated except list), and the
# mask list holds every other layer to the released B0.
[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["mcon", "met1", "via", "met2", "via2", "met3"]
reason = """New reset values of DLL_CFG and LOCK_CFG and ID version 2, made from B0's spare cells. \
Fifteen registers store the complement behind two spare inverting cells each, and ID bits 8 and 9 \
come from the ID decode through two spare muxes. The nets excepted are those whose pins the ECO \
moved: the registers' D and Q nets, the new nets of the spares, the ties of the clusters used, the \
ID decode and the two read data nets that the muxes take."""

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 73

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Each clock_mux output carries scan_clk under a name of its own in capture, as in shift.
[[timing.clock]]
name = "capture_core"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "capture_apb"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# The tester drives and strobes the functional ports in capture with the scan ports' budget, a
# fifth of the scan period on each side.
[[timing.port]]
name = "smp_*"
modes = ["capture"]
input_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "code_*"
modes = ["capture"]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
