include = [
    "signoff/ranging_channel_compact_b1.limits.toml",
    "signoff/ranging_channel_compact_b1.power.toml",
    "signoff/ranging_channel.common.toml",
]
design = "build/ranging_channel_compact_b1/design.json"
patience = 3

[vars]
layout = "build/ranging_channel_compact_b1"
pins_from = "build/ranging_channel_compact_b0"

# The GDS is the hand-off GDS (make b0_handoff), the flow's GDS without its blockage markings
# and with the boundary drawn without the keep-out, so that the delivered file is the one signed off.
[files]
synth = "$layout/synth.v"
def = "$layout/6_final.def"
gds = "$layout/handoff/ranging_channel.gds"

# The feed points of the supply straps are generated from the final DEF.
[[rebuilt]]
committed = "signoff/ranging_channel_compact_b1.power.toml"
built = "$layout/power_sources.toml"

# B1 takes B0's slot at the top: its ports, pins, pin order and outline are held against B0's final
# layout.
[frozen]
start = "$pins_from/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """B1's function with six control fixes, placed and routed again from RTL with B0's settings, \
that takes B0's slot at the top: only the ports, pins, pin order and outline are held."""

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture_scan_en.sdc"]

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

# scan_en switches in capture only, before the capture edge and before the next shift edge.
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
