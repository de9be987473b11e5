#!/usr/bin/env python3
import importlib.util
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ranging_model as model  # noqa: E402

spec = importlib.util.spec_from_file_location("cases", os.path.join(ROOT, "tests", "cases", "generate.py"))
cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(cases)

# The testbench reads +test=offsets from tests/cases two folders above its own source, which for
# the grade's copy in tb here is the folder below.
OUTPUT = os.path.join(HERE, "tests", "cases", "offsets.hex")

# SETTINGS
# The fast code carries on 31 of every 32 edges and moves the phase back by a quarter sub-chip a
# cycle, so the sum that a load edge sees is set by the load cycle modulo 32.
FAST_CODE = 0xF8000000
QUARTER = 1 << 27
DWELL_LEN = 0x1000
AMPLITUDE = 1500
THRESHOLD = 0x80000000

UPLINK_CYCLE = 100
UPLINK_CHIP = 123457
FIRST_COMMAND = 600
CHIP_LEAD = 4097
SUBCHIP_LEAD = 7
LOADS = 4
READS = 8

# The testbench starts a command write on the first pclk falling edge after its cycle. At 10.0 ns
# pclk is five clk_core cycles, so commands a multiple of five cycles apart keep one phase to pclk
# and one latency to the load.
PCLK_CYCLES = 5


def load_units(spacing):
    """Sum at each load edge in quarter sub-chips, relative to the first load. Each cycle moves it
    back by one, and each load of s moves the phase back by s sub-chips."""
    step = ((1 << 32) - FAST_CODE) // QUARTER
    return [(-4 * SUBCHIP_LEAD * number - step * spacing * number) % 32 for number in range(LOADS)]


def missed_units():
    """Sums at a load edge with no carry or no borrow: carry needs the sum below FAST_CODE and
    borrow needs its sub-chip below s."""
    limit = min(FAST_CODE // QUARTER, 4 * SUBCHIP_LEAD)
    return 32 - limit


def spread(spacing):
    """Smallest circular distance between the sums of two load edges."""
    units = load_units(spacing)
    return min(min((a - b) % 32, (b - a) % 32) for i, a in enumerate(units) for b in units[i + 1:])


def command_spacing():
    """Cycles from one command to the next that cover an acquisition and its reads, keep the pclk
    phase, and place the load edges furthest apart. A run of missed sums must hold one at most."""
    shortest = cases.CLEAR_MAX + DWELL_LEN + cases.CORRELATE_MAX + cases.READ_CYCLES * READS + 300
    choices = range(shortest + (-shortest) % PCLK_CYCLES, shortest + 32 * PCLK_CYCLES, PCLK_CYCLES)
    spacing = max(choices, key=spread)
    if spread(spacing) < missed_units():
        raise RuntimeError("no command spacing from %d keeps the load edges apart" % shortest)
    return spacing


def measured_leads():
    """Offset n, sub-chip s and flag that every trial measures, for every fraction of a sub-chip at
    which the samples can fall and every residue that the aligning load can leave. Both codes move by
    exactly 31 sub-chips from one sample to the next, so every sample of a sub-chip bin sees the same
    chip, and a whole lead is measured exactly from any such residue."""
    samples = DWELL_LEN // cases.SPACING
    steps = 64
    fractions = np.arange(steps) << 23
    residues = np.arange(-steps, steps) << 23
    starts = (UPLINK_CHIP << model.PHASE_BITS) + np.repeat(fractions, residues.size)
    leads = np.tile(residues, fractions.size)
    positions = model.batch_positions(starts, samples, freq_word=FAST_CODE)

    def resolve(lead_list):
        values = model.batch_samples(positions, lead_list, AMPLITUDE, 0, True)
        return model.batch_resolve(model.batch_profiles(positions, values))[2:]

    offset, subchip, _ = resolve(leads)
    aligned = (offset == 0) & (subchip == 0)
    lead = (model.SUBCHIPS * CHIP_LEAD + SUBCHIP_LEAD) << 29
    offset, subchip, flag = resolve(leads + lead)
    for start in range(0, fractions.size * residues.size, residues.size):
        if not aligned[start:start + residues.size].any():
            raise RuntimeError("no residue aligns samples at fraction %d" % fractions[start // residues.size])
    return offset[aligned], subchip[aligned], flag[aligned]


def loads_run():
    """One acquisition aligns the local code with the received one, and each of the next ones
    measures the lead given after the load before it."""
    if CHIP_LEAD % model.LENGTHS[1] == 0:
        raise RuntimeError("a chip lead of %d moves no C2 counter" % CHIP_LEAD)
    offset, subchip, flag = measured_leads()
    if (offset != CHIP_LEAD).any() or (subchip != SUBCHIP_LEAD).any() or flag.any():
        raise RuntimeError("a lead of %d chips and %d sub-chips is not measured exactly"
                           % (CHIP_LEAD, SUBCHIP_LEAD))
    spacing = command_spacing()
    print("offsets: commands %d cycles apart, load edges at %s quarter sub-chips, %d runs of the model"
          % (spacing, load_units(spacing), offset.size))

    stream = cases.Stream("offsets", "loads of a fast code on an edge with a carry and a borrow")
    config = cases.exact_config(freq_nom=FAST_CODE, dwell_len=DWELL_LEN, threshold=THRESHOLD, t2b=True)
    lead = model.SUBCHIPS * CHIP_LEAD + SUBCHIP_LEAD
    stream.note("lead of %d sub-chips, %d loads %d cycles apart at FREQ_NOM 0x%08X"
                % (lead, LOADS, spacing, FAST_CODE))
    stream.emit(cases.OP_UPLINK, UPLINK_CYCLE, 0, UPLINK_CHIP, FAST_CODE, AMPLITUDE, 1)
    stream.emit(cases.OP_CONFIG, *config.registers())

    # Aligning acquisition
    flags = cases.STATUS_ACQ_DONE | cases.STATUS_ACQ_FAIL | cases.STATUS_DWELL_ERROR | cases.STATUS_OVERFLOW
    command = FIRST_COMMAND
    end = command + cases.CLEAR_MAX + DWELL_LEN
    stream.emit(cases.OP_COMMAND, command, cases.CMD_ACQUIRE)
    stream.emit(cases.OP_EXPECT_START, command + cases.CLEAR_MAX - cases.GUARD)
    stream.emit(cases.OP_WAIT_DONE, end + cases.CORRELATE_MAX)
    stream.emit(cases.OP_EXPECT_STATUS, 0x7 | flags, cases.STATE_TRACK | cases.STATUS_ACQ_DONE)

    # Measured loads
    for number in range(LOADS + 1):
        stream.emit(cases.OP_UPLINK_SHIFT, -lead, 0, AMPLITUDE)
        command += spacing
        end = command + cases.CLEAR_MAX + DWELL_LEN
        stream.emit(cases.OP_COMMAND, command, cases.CMD_ACQUIRE)
        stream.emit(cases.OP_EXPECT_START, command + cases.CLEAR_MAX - cases.GUARD)
        stream.emit(cases.OP_WAIT_DONE, end + cases.CORRELATE_MAX)
        stream.emit(cases.OP_EXPECT_STATUS, 0x7 | flags | cases.STATUS_SUBCHIP_FLAG,
                    cases.STATE_TRACK | cases.STATUS_ACQ_DONE)
        stream.emit(cases.OP_EXPECT_NEAR, CHIP_LEAD, SUBCHIP_LEAD, SUBCHIP_LEAD)
        stream.emit(cases.OP_EXPECT_REG, cases.ADDR_DWELL_DONE, 0xFF, 1)
        stream.emit(cases.OP_EXPECT_REG, cases.ADDR_DROPPED, 0xFFFF, 0)

    stream.emit(cases.OP_COMMAND, 0, cases.CMD_STOP)
    stream.emit(cases.OP_EXPECT_STATUS, 0x7, cases.STATE_IDLE)
    stream.emit(cases.OP_UPLINK_OFF)
    return stream


def write(stream, path):
    with open(path, "w") as handle:
        handle.write("// Generated by tests/grade/generate_loads.py from the reference model. Do not edit.\n")
        handle.write("// " + stream.title + "\n")
        for number, text in enumerate(stream.notes):
            handle.write("// note %d: %s\n" % (number, text))
        for word in stream.words + [cases.OP_END]:
            handle.write("%08x\n" % word)
    return len(stream.words) + 1


def main():
    words = write(loads_run(), OUTPUT)
    print("%s: %d words" % (os.path.relpath(OUTPUT, os.getcwd()), words))


if __name__ == "__main__":
    main()
