include = [
    "signoff/ranging_channel_100mhz.limits.toml",
    "signoff/ranging_channel.power.toml",
    "signoff/ranging_channel.common.toml",
]
design = "build/ranging_channel_100mhz/design.json"
patience = 3

[vars]
layout = "build/ranging_channel_100mhz"
pins_from = "build/ranging_channel_eco2"

# The GDS is the hand-off GDS (make grade_handoff), the flow's GDS without its blockage markings
# and with the boundary drawn without the keep-out, so that the delivered file is the one signed off.
[files]
synth = "$layout/synth.v"
def = "$layout/6_final.def"
gds = "$layout/handoff/ranging_channel.gds"

# The feed points of the supply straps are generated from the final DEF.
[[rebuilt]]
committed = "signoff/ranging_channel.power.toml"
built = "$layout/power_sources.toml"

# MODES
# The functional constraints take the grade's clk_core period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD_NS = "10.0" }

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

# DROP-IN
# The grade keeps release 1.2's ports, pin shapes, layers, pin order and outline. Its cells and
# its tree are its own.
[frozen]
start = "$pins_from/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """A new implementation of release 1.1's function at 10.0 ns, placed and routed afresh, that \
drops into the top of release 1.2: only the ports, pins, pin order and outline are held."""

# EXTRA BENCH
# One acquisition and lock at the 100 MHz frequency word (tracking), and five relative loads of the
# code NCO that each carry and borrow on their edge at 10.0 ns (offsets), which the locked runs miss
# at this period. The testbench reads its case from tests/cases two folders above its own source, so
# tests/grade/tb links to the grade's copy of the testbench (make grade_sources) and
# tests/grade/tests/cases holds the cases, written by tests/grade/generate.py and
# tests/grade/generate_loads.py.
[[extra_bench]]
top = "ranging_channel_tb"
files = ["tests/grade/tb/ranging_tb_pkg.sv", "tests/grade/tb/ranging_channel_tb.sv"]
timescale = "1ns/1ps"
plusargs = { acquisition_100mhz = "+test=tracking", loads_100mhz = "+test=offsets" }

# Acquisition and tracking at the grade's DLL_CFG and LOCK_CFG with the code Doppler that the
# specification implies, through a Doppler step and a lock loss (loop_100mhz), and a T4B acquisition
# with the grade's rule from a start state that the 83.33 MHz rule does not resolve (t4b_100mhz).
# tests/grade_loop/tb links to the grade's testbench as well, and tests/grade_loop/generate.py writes
# the cases.
[[extra_bench]]
top = "ranging_channel_tb"
files = ["tests/grade_loop/tb/ranging_tb_pkg.sv", "tests/grade_loop/tb/ranging_channel_tb.sv"]
timescale = "1ns/1ps"
plusargs = { loop_100mhz = "+test=tracking", t4b_100mhz = "+test=offsets" }
