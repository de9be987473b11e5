import argparse
import json
import os
import random
import re
import sys

parser = argparse.ArgumentParser(description="write the capture test's patterns and the testbench includes")
parser.add_argument("--chains", required=True, help="chain report")
parser.add_argument("--netlist", required=True, help="netlist under test, with the chains")
parser.add_argument("--reference", required=True, help="synthesized netlist before scan")
parser.add_argument("--models", required=True, help="register models of the reference simulation")
parser.add_argument("--patterns", type=int, default=4)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--output", required=True, help="folder for the generated files")
parser.add_argument("--spare-map", help="spare map of a layout with spare cells")
parser.add_argument("--inverted", help="registers that a metal fix stores inverted, one a line")
arguments = parser.parse_args()

GATE_CELL = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
FLOP_CELL = re.compile(r"sky130_fd_sc_hd__s?e?df\w+$")
MACRO_CELL = re.compile(r"sky130_sram_\w+$")

# Ones in each pattern's loaded bits, in turn. Sparse and dense loads close and open more
# clock gates than an even load does.
DENSITIES = (0.5, 0.2, 0.8)

# CROSSING BIAS
# Random loads rarely leave a request taken by the core or a read answer waiting on the APB
# side, so even patterns load both. The core then captures from the held request word, and
# apb_prdata from the held response word. A profile read answer would take the core's reply
# register instead, so none is due. Names are registers without the synthesis suffix.
CROSSING_BIAS = {
    "u_profile_accum.read_valid": "0",
    "u_apb_regs.u_cdc_handshake.core_valid": "1",
    "u_apb_regs.u_cdc_handshake.request": "1",
    "u_apb_regs.u_cdc_handshake.refused": "0",
    "u_apb_regs.u_cdc_handshake.u_acknowledge_sync.data_out": "1",
    "u_apb_regs.pending": "1",
    "u_apb_regs.pending_write": "0",
}

# The held request word is {write, address, write data, configuration}, with the address at
# bits 183:172, of which synthesis keeps bits 183:174. The request is a read of FREQ_WORD, which
# the core answers from its own registers.
REQUEST_WORD = "u_apb_regs.u_cdc_handshake.core_word[%d]"
READ_ADDRESS = 0x0D4
CROSSING_BIAS[REQUEST_WORD % 184] = "0"
for address_bit in range(2, 12):
    CROSSING_BIAS[REQUEST_WORD % (172 + address_bit)] = str(READ_ADDRESS >> address_bit & 1)


def fail(message):
    print("CAPTURE FAIL: " + message)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]*$", "", name)


# NETLISTS
# Every instance with its cell and pin connections. Escaped names end at white space.
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (match.group(1), pins)
    if not instances:
        fail("no cells found in %s" % path)
    return instances


# CHAIN REPORT
def read_chains(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read the chain report %s: %s" % (path, error))
    for line in lines:
        header = re.match(r"chain (\d+) (\S+) (\d+)\s*$", line)
        if header:
            if int(header.group(1)) != len(chains):
                fail("chain %s out of order in %s" % (header.group(1), path))
            chains.append({"domain": header.group(2), "length": int(header.group(3)), "registers": []})
        elif line.strip():
            if not chains:
                fail("register before the first chain line in %s" % path)
            chains[-1]["registers"].append(unescape(line.strip()))
    if not chains:
        fail("no chains in %s" % path)
    for index, chain in enumerate(chains):
        if len(chain["registers"]) != chain["length"]:
            fail("chain %d lists %d registers, its header says %d" % (index, len(chain["registers"]), chain["length"]))
    return chains


# SPARE MAP
# Spare flops are added in placement, so the reference has none. The map gives each one's chain
# place and the value that it captures, its D tie.
SPARE_COLUMNS = ("instance", "master", "chain", "position", "capture")


def read_spare_map(path):
    spares = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read the spare map %s: %s" % (path, error))
    if not lines:
        fail("the spare map %s is empty" % path)
    header = lines[0].split("\t")
    missing = [column for column in SPARE_COLUMNS if column not in header]
    if missing:
        fail("the spare map %s has no column %s" % (path, ", ".join(missing)))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail("line %d of %s has %d fields, its header %d" % (number, path, len(fields), len(header)))
        record = dict(zip(header, fields))
        if not FLOP_CELL.match(record["master"]):
            continue
        if record["chain"] == "-":
            fail("spare flop %s of %s is in no chain" % (record["instance"], path))
        if record["capture"] not in ("0", "1") or not record["chain"].isdigit() or not record["position"].isdigit():
            fail("line %d of %s has no chain place or capture value for %s" % (number, path, record["instance"]))
        spares[record["instance"]] = (int(record["chain"]), int(record["position"]), record["capture"])
    return spares


chains = read_chains(arguments.chains)
spares = read_spare_map(arguments.spare_map) if arguments.spare_map else {}
netlist = read_netlist(arguments.netlist)
reference = read_netlist(arguments.reference)
modeled = set(re.findall(r"^module\s+(\w+)", open(arguments.models).read(), re.MULTILINE))

# INVERTED REGISTERS
# A metal fix may store a register as its complement behind two inverters. The reference holds
# the functional value, so it loads the complement of the scanned bit and gives the complement of
# what it captures.
inverted = set()
if arguments.inverted:
    try:
        inverted = {unescape(line.strip()) for line in open(arguments.inverted) if line.strip()}
    except OSError as error:
        fail("cannot read the inverted registers %s: %s" % (arguments.inverted, error))
    if not inverted:
        fail("%s lists no register" % arguments.inverted)

# REGISTERS
gates = sorted(name for name, (cell, _) in reference.items() if GATE_CELL.match(cell))
gate_of_net = {reference[name][1].get("GCLK"): name for name in gates}
chained = set()
referenced = set()
reference_bases = {}
for other, (cell, _) in reference.items():
    if FLOP_CELL.match(cell):
        reference_bases.setdefault(register_base(other), []).append(other)
registers = []
for chain_index, chain in enumerate(chains):
    for position, name in enumerate(chain["registers"]):
        if name in chained:
            fail("%s stands twice in the chain report" % name)
        chained.add(name)
        if name not in netlist or not FLOP_CELL.match(netlist[name][0]):
            fail("chain %d register %s is not a flop of %s" % (chain_index, name, arguments.netlist))
        if name in spares:
            if spares[name][:2] != (chain_index, position):
                fail("spare %s stands at chain %d position %d, the spare map says chain %d position %d"
                     % ((name, chain_index, position) + spares[name][:2]))
            registers.append({"name": name, "chain": chain_index, "position": position, "gate": None,
                              "spare": spares[name][2]})
            continue
        # Synthesis names a register by its reset value too, so a register whose reset value a metal
        # fix changed is found by its base name.
        reference_name = name
        if name not in reference and len(reference_bases.get(register_base(name), [])) == 1:
            reference_name = reference_bases[register_base(name)][0]
        if reference_name not in reference:
            fail("chain %d register %s is missing from %s and from the spare map"
                 % (chain_index, name, arguments.reference))
        referenced.add(reference_name)
        cell, pins = reference[reference_name]
        if cell not in modeled:
            fail("no register model for %s (%s) in %s" % (cell, name, arguments.models))
        registers.append({"name": name, "reference": reference_name, "chain": chain_index, "position": position,
                          "gate": gate_of_net.get(pins.get("CLK")), "inverted": name in inverted})

unmatched = sorted(inverted - chained)
if unmatched:
    fail("%d inverted registers are in no chain, first %s" % (len(unmatched), unmatched[0]))

unlisted = sorted(set(spares) - chained)
if unlisted:
    fail("%d spare flops of the spare map are in no chain of the report, first %s" % (len(unlisted), unlisted[0]))
unchained = sorted(name for name, (cell, _) in reference.items() if FLOP_CELL.match(cell) and name not in referenced)
if unchained:
    fail("%d registers of %s are in no chain, first %s" % (len(unchained), arguments.reference, unchained[0]))
macros = sorted(name for name, (cell, _) in reference.items() if MACRO_CELL.match(cell))
missing_macros = [name for name in macros if name not in netlist or netlist[name][0] != reference[name][0]]
if missing_macros:
    fail("%d macros of the reference are missing from %s, first %s"
         % (len(missing_macros), arguments.netlist, missing_macros[0]))
missing_gates = [name for name in gates if name not in netlist or not GATE_CELL.match(netlist[name][0])]
if missing_gates:
    fail("%d clock gates of the reference are missing from %s, first %s"
         % (len(missing_gates), arguments.netlist, missing_gates[0]))

# PATTERNS
if arguments.patterns < 1:
    fail("at least one pattern is needed")
biased = {}
for register in registers:
    value = CROSSING_BIAS.get(register_base(register["name"]))
    if value is not None:
        biased[(register["chain"], register["position"])] = value
if len(biased) != len(CROSSING_BIAS):
    fail("%d of the %d biased registers found in the chains" % (len(biased), len(CROSSING_BIAS)))

generator = random.Random(arguments.seed)
patterns = []
for index in range(arguments.patterns):
    density = DENSITIES[index % len(DENSITIES)]
    loads = []
    for chain_index, chain in enumerate(chains):
        bits = ["1" if generator.random() < density else "0" for _ in range(chain["length"])]
        if index % 2 == 0:
            for (bias_chain, position), value in biased.items():
                if bias_chain == chain_index:
                    bits[position] = value
        loads.append("".join(bits))
    inputs = {
        "smp_data": generator.getrandbits(12),
        "smp_valid": generator.getrandbits(1),
        "apb_psel": generator.getrandbits(1),
        "apb_penable": generator.getrandbits(1),
        "apb_pwrite": generator.getrandbits(1),
        "apb_paddr": generator.getrandbits(10) << 2,
        "apb_pwdata": generator.getrandbits(32),
    }
    reads = [generator.getrandbits(32) for _ in macros]
    patterns.append({"density": density, "biased": index % 2 == 0, "inputs": inputs, "loads": loads,
                     "reads": reads})

# OUTPUT FILES
os.makedirs(arguments.output, exist_ok=True)
with open(os.path.join(arguments.output, "patterns.txt"), "w") as file:
    file.write("chains %d\n" % len(chains))
    for index, chain in enumerate(chains):
        file.write("chain %d %s %d\n" % (index, chain["domain"], chain["length"]))
    file.write("gates %d\n" % len(gates))
    file.write("macros %d\n" % len(macros))
    file.write("patterns %d\n" % len(patterns))
    for index, pattern in enumerate(patterns):
        inputs = pattern["inputs"]
        file.write("pattern %d\n" % index)
        file.write("inputs %03x %x %x %x %x %03x %08x\n" % (
            inputs["smp_data"], inputs["smp_valid"], inputs["apb_psel"], inputs["apb_penable"],
            inputs["apb_pwrite"], inputs["apb_paddr"], inputs["apb_pwdata"]))
        file.write("reads %s\n" % " ".join("%08x" % word for word in pattern["reads"]))
        for chain_index, load in enumerate(pattern["loads"]):
            file.write("load %d %s\n" % (chain_index, load))

with open(os.path.join(arguments.output, "capture_gates.svh"), "w") as file:
    file.write("task automatic sample_gates(output string states);\n")
    file.write("  states = \"\";\n")
    for name in gates:
        file.write("  states = {states, bit_text(dut.\\%s .GCLK)};\n" % name)
    file.write("endtask\n")

with open(os.path.join(arguments.output, "capture_macros.svh"), "w") as file:
    file.write("task automatic deposit_macros(input int pattern);\n")
    for index, name in enumerate(macros):
        file.write("  dut.\\%s .dout0 = read_words[pattern][%d];\n" % (name, index))
    file.write("endtask\n")

# The reference holds no spare flop, so the testbench keeps a state for each, which takes its tie
# value at the capture edge.
spare_registers = [register for register in registers if "spare" in register]
spare_index = {register["name"]: index for index, register in enumerate(spare_registers)}
with open(os.path.join(arguments.output, "capture_registers.svh"), "w") as file:
    if spare_registers:
        file.write("logic spare_state [%d];\n\n" % len(spare_registers))
        file.write("always @(posedge scan_clk) begin\n")
        for index, register in enumerate(spare_registers):
            file.write("  spare_state[%d] <= 1'b%s;\n" % (index, register["spare"]))
        file.write("end\n\n")
    file.write("task automatic deposit_registers();\n")
    for register in registers:
        if "spare" in register:
            file.write("  spare_state[%d] = loaded[%d][%d];\n"
                       % (spare_index[register["name"]], register["chain"], register["position"]))
        else:
            file.write("  dut.\\%s .register.state = %sloaded[%d][%d];\n"
                       % (register["reference"], "~" if register["inverted"] else "", register["chain"], register["position"]))
    file.write("endtask\n\n")
    file.write("task automatic sample_registers();\n")
    for register in registers:
        if "spare" in register:
            file.write("  present[%d][%d] = spare_state[%d];\n"
                       % (register["chain"], register["position"], spare_index[register["name"]]))
            file.write("  upcoming[%d][%d] = 1'b%s;\n" % (register["chain"], register["position"], register["spare"]))
        else:
            invert = "~" if register["inverted"] else ""
            file.write("  present[%d][%d] = %sdut.\\%s .register.state;\n"
                       % (register["chain"], register["position"], invert, register["reference"]))
            file.write("  upcoming[%d][%d] = %sdut.\\%s .register.next_state;\n"
                       % (register["chain"], register["position"], invert, register["reference"]))
    file.write("endtask\n")

with open(os.path.join(arguments.output, "plan.json"), "w") as file:
    json.dump({"seed": arguments.seed, "chains": chains, "gates": gates, "macros": macros, "registers": registers,
               "patterns": patterns}, file, indent=1)

print("%d patterns (seed %d) for %d registers in %d chains (%d spares, %d inverted), %d clock gates, %d registers behind them, %d macros"
      % (len(patterns), arguments.seed, len(registers), len(chains), len(spare_registers), len(inverted), len(gates),
         sum(1 for register in registers if register.get("gate")), len(macros)))
