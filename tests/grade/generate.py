#!/usr/bin/env python3
import importlib.util
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ranging_model as model  # noqa: E402
from test_speed_grade import GRADE_WORD, grade_samples  # noqa: E402

# The released generator gives the stream format, the timing that the testbench relies on and the
# tracking settings.
spec = importlib.util.spec_from_file_location("cases", os.path.join(ROOT, "tests", "cases", "generate.py"))
cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(cases)

# The testbench reads its cases from tests/cases two folders above its own source, so tb here
# links to the grade's testbench and the case is written below.
OUTPUT = os.path.join(HERE, "tests", "cases", "tracking.hex")

DWELL_LEN = 0x1000

STATUS_LOCK = 1 << 8
STATUS_CODE_VALID = 1 << 14
STATUS_LOCK_LOST = 1 << 15

# A command is applied before its access ends. The testbench starts the access on the first pclk
# falling edge after the command cycle and fails a core access that lasts over 16 pclk cycles, so
# the core takes the new word within 85 clk_core cycles of the command cycle.
APPLY_CYCLES = 86

UPLINK_CYCLE = 100
COMMAND_CYCLE = 600
LEAD = 8 * 314159 + 4  # sub-chips, half a chip from either edge at the middle of the apply window
AMPLITUDE = 1000
HALF_WIDTH = 100
DRAWS = 4


def uplink_start(reference):
    """Received position at UPLINK_CYCLE such that the local code leads it by LEAD when the core
    takes the new word at the reference cycle."""
    local = reference * model.FREQ_NOM_RESET
    return (local - (LEAD << 29) - (reference - UPLINK_CYCLE) * GRADE_WORD) % model.SPAN


def resolutions(config, received, rng):
    """Offset n, sub-chip s and flag for every cycle at which the core may take the word, every
    first dwell start in the clear window and several draws of the testbench's noise. The received
    code runs at 2 Mcps and the local code at FREQ_NOM."""
    samples = config.dwell_count * config.dwell_len // cases.SPACING
    starts = np.arange(COMMAND_CYCLE + cases.CLEAR_MIN, COMMAND_CYCLE + cases.CLEAR_MAX + 1)
    firsts = np.unique(starts + (UPLINK_CYCLE - starts) % cases.SPACING)
    uplink = (received + (firsts - UPLINK_CYCLE) * GRADE_WORD) % model.SPAN
    uplink = model.batch_positions(uplink, samples, freq_word=GRADE_WORD)
    aligned = np.zeros(firsts.size, dtype=np.int64)
    found = []
    for apply in range(COMMAND_CYCLE, COMMAND_CYCLE + APPLY_CYCLES):
        local = (apply * model.FREQ_NOM_RESET + (firsts - apply) * config.freq_nom) % model.SPAN
        local = model.batch_positions(local, samples, freq_word=config.freq_nom)
        for _ in range(DRAWS):
            noise = rng.integers(-HALF_WIDTH, HALF_WIDTH + 1, local.shape)
            values = model.batch_samples(uplink, aligned, AMPLITUDE, noise, config.t2b)
            _, _, offset, subchip, flag = model.batch_resolve(model.batch_profiles(local, values))
            found.append(np.stack([offset, subchip, flag], axis=1))
    return np.concatenate(found)


def tracking_run():
    """T2B at the grade's word, with samples every four cycles from the start. The core runs at the
    reset word until it takes the ACQUIRE, so the model covers every cycle at which it may do so,
    and the testbench checks the offset, the sub-chip range that those cycles give, the lock and
    the code outputs against the received chip."""
    stream = cases.Stream("tracking", "acquisition and tracking at the 100 MHz word")
    sigma = cases.uniform_sigma(HALF_WIDTH)
    dwells = int(np.ceil(grade_samples(True, AMPLITUDE, sigma) / (DWELL_LEN // cases.SPACING)))
    config = cases.tracking_config(freq_nom=GRADE_WORD, dwell_len=DWELL_LEN, dwell_count=dwells)
    received = uplink_start(COMMAND_CYCLE + APPLY_CYCLES // 2)

    found = resolutions(config, received, np.random.default_rng(LEAD))
    chip = LEAD // model.SUBCHIPS
    if (found[:, 0] != chip).any():
        raise RuntimeError("offset %d is not resolved in %d of %d runs"
                           % (chip, np.count_nonzero(found[:, 0] != chip), len(found)))
    low, high = int(found[:, 1].min()), int(found[:, 1].max())
    flagged = bool(found[:, 2].any())
    print("tracking: %d runs resolve chip %d, sub-chip %d to %d, %s flagged"
          % (len(found), chip, low, high, "some" if flagged else "none"))

    stream.note("T2B lead of %d sub-chips, %d dwells at FREQ_NOM %d, noise %d" % (LEAD, config.dwell_count,
                                                                                  GRADE_WORD, HALF_WIDTH))
    phase = received & model.PHASE_MASK
    stream.emit(cases.OP_UPLINK, UPLINK_CYCLE, phase, received >> model.PHASE_BITS, GRADE_WORD, AMPLITUDE,
                1 | (HALF_WIDTH << 8))
    stream.emit(cases.OP_CONFIG, *config.registers())
    stream.emit(cases.OP_COMMAND, COMMAND_CYCLE, cases.CMD_ACQUIRE)
    stream.emit(cases.OP_EXPECT_START, COMMAND_CYCLE + cases.CLEAR_MAX - cases.GUARD)
    end = COMMAND_CYCLE + cases.CLEAR_MAX + config.dwell_count * config.dwell_len
    stream.emit(cases.OP_WAIT_DONE, end + cases.CORRELATE_MAX)

    mask = 0x7 | cases.STATUS_ACQ_DONE | cases.STATUS_ACQ_FAIL | cases.STATUS_DWELL_ERROR | cases.STATUS_OVERFLOW
    mask |= STATUS_LOCK_LOST | (0 if flagged else cases.STATUS_SUBCHIP_FLAG)
    stream.emit(cases.OP_EXPECT_STATUS, mask, cases.STATE_TRACK | cases.STATUS_ACQ_DONE)
    stream.emit(cases.OP_EXPECT_NEAR, chip, low, high)
    stream.emit(cases.OP_EXPECT_REG, cases.ADDR_DWELL_DONE, 0xFF, config.dwell_count)

    cases.track(stream, config, 4000)
    stream.emit(cases.OP_EXPECT_REG, cases.ADDR_DROPPED, 0xFFFF, 0)
    stream.emit(cases.OP_COMMAND, 0, cases.CMD_STOP)
    stream.emit(cases.OP_EXPECT_STATUS, 0x7 | STATUS_LOCK | STATUS_CODE_VALID | STATUS_LOCK_LOST, cases.STATE_IDLE)
    stream.emit(cases.OP_EXPECT_REG, cases.ADDR_FREQ_WORD, 0xFFFFFFFF, GRADE_WORD)
    stream.emit(cases.OP_UPLINK_OFF)
    return stream


def write(stream, path):
    with open(path, "w") as handle:
        handle.write("// Generated by tests/grade/generate.py from the reference model. Do not edit.\n")
        handle.write("// " + stream.title + "\n")
        for number, text in enumerate(stream.notes):
            handle.write("// note %d: %s\n" % (number, text))
        for word in stream.words + [cases.OP_END]:
            handle.write("%08x\n" % word)
    return len(stream.words) + 1


def main():
    words = write(tracking_run(), OUTPUT)
    print("%s: %d words" % (os.path.relpath(OUTPUT, os.getcwd()), words))


if __name__ == "__main__":
    main()
