include = [
    "signoff/ranging_channel_eco1.limits.toml",
    "signoff/ranging_channel.power.toml",
    "signoff/ranging_channel.common.toml",
]
design = "build/ranging_channel_eco1/design.json"
patience = 3

[vars]
layout = "build/ranging_channel_eco1"
start = "build/ranging_channel"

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

[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new register and the gates that the patch left without a load, from the placement report
# of the ECO. Filler cells are not counted by the check.
except = [
    "u_acq_ctrl.lock_lost$_DFFE_PP0P_",
    "_25812_", "_25813_", "_25814_", "_25815_", "_25816_",
    "rebuffer3525", "rebuffer3624", "rebuffer3697", "rebuffer3754",
]
reason = """The lock-lost flag adds one register, clocked from a base leaf of the tree beside it. The old \
read multiplexer of STATUS bit 15 (five gates and four buffers) loses its last load when the register \
u_acq_ctrl.rsp_rdata[15] takes the new cone, and is removed."""

# TARGETS OF THE ECO
# Set from the reports of the placement and the post-route repair, ahead of the sign-off run. The
# patch copies 37 gates and adds one register, the electrical repair of the placement adds 11
# buffers, and the post-route repair adds 2 buffers for new loads on start nets. Two more cells are
# allowed for antenna diodes on the new wires.
[[goal]]
figure = "cells_added"
max = 53

# The sweep takes out the nine cells of the old read multiplexer of bit 15 and nothing else.
[[goal]]
figure = "cells_removed"
max = 9

# Every start cell is locked around the repair and the detailed placement, and none is resized.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch and the post-route repair change the pins of 103 nets and remove 9. The router may
# take up neighbours to clear its markers, bounded at 48, under half as many as the changed nets.
[[goal]]
figure = "nets_rerouted"
max = 160
