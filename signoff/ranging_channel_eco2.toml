include = [
    "signoff/ranging_channel_eco2.limits.toml",
    "signoff/ranging_channel.power.toml",
    "signoff/ranging_channel.common.toml",
]
design = "build/ranging_channel_eco1/design.json"
patience = 3

[vars]
layout = "build/ranging_channel_eco2"
start = "build/ranging_channel_eco1"

[files]
synth = "$layout/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The feed points of the supply straps are generated from the final DEF.
[[rebuilt]]
committed = "signoff/ranging_channel.power.toml"
built = "$layout/power_sources.toml"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CAPTURE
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

[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The scan clock's branch into the pclk clock mux, from the placement report of the ECO: the
# buffer and the delay chain, and the mux, whose scan input now comes from the chain. The check
# names cells, so the nets that changed with them (net6859, which now ends at the buffer, and the
# five nets of the buffer and the chain) are given in the reason.
except = [
    "eco2_scan_branch", "eco2_scan_delay0", "eco2_scan_delay1", "eco2_scan_delay2", "eco2_scan_delay3",
    "u_apb_clock_mux.u_mux",
]
reason = """In capture both clock muxes pass scan_clk, and the pclk tree reached its registers 2.5 ns \
(ss) and 0.9 ns (ff) before the clk_core tree. A clkbuf_16 at the start of scan_clk's branch into the \
pclk mux (eco2_scan_branch) and four delay cells beside the mux (eco2_scan_delay0 to 3) move the pclk \
tree later in scan mode only. The mux u_apb_clock_mux.u_mux keeps its place and its functional input, \
and its scan input A1 now comes from the chain. The branch net net6859 now ends at the buffer, and \
the buffer and the chain drive nets of their own. The functional trees from clk_core and pclk are \
unchanged."""

# TARGETS OF THE ECO
# Set from the reports of the placement and the final stage, ahead of the sign-off run. The ECO adds
# a clkbuf_16 and four delay cells. Two more cells are allowed for antenna diodes on the new wires.
[[goal]]
figure = "cells_added"
max = 7

# No cell is taken out.
[[goal]]
figure = "cells_removed"
max = 0

# Every start cell is locked around the detailed placement, and none is resized.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO changes the pins of the branch net and adds five nets, and the router took up no
# neighbour. Four neighbours are allowed.
[[goal]]
figure = "nets_rerouted"
max = 10
