# The grade's coverage and mutant draw without the reacquire run, which the locked testbench refuses
# at any clk_core period but 12 ns. A stand-in for the two open items of the grade's sign-off, run
# by make grade_function_check; it signs nothing off.
include = [
    "signoff/ranging_channel_100mhz.limits.toml",
    "signoff/ranging_channel.power.toml",
    "signoff/ranging_channel.common.toml",
]
design = "build/ranging_channel_100mhz/function/design.json"
patience = 3

[vars]
layout = "build/ranging_channel_100mhz"

[[extra_bench]]
top = "ranging_channel_tb"
files = ["tests/grade/tb/ranging_tb_pkg.sv", "tests/grade/tb/ranging_channel_tb.sv"]
timescale = "1ns/1ps"
plusargs = { acquisition_100mhz = "+test=tracking", loads_100mhz = "+test=offsets" }
