include = [
    "signoff/ranging_channel.limits.toml",
    "signoff/ranging_channel.power.toml",
    "signoff/ranging_channel.common.toml",
]
design = "design.json"
patience = 3

[vars]
layout = "build/ranging_channel"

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
