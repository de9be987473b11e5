#!/usr/bin/env python3
import argparse
import importlib.util
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dll_study  # noqa: E402
import ranging_model as model  # noqa: E402
from test_speed_grade import GRADE_WORD, grade_samples  # noqa: E402

spec = importlib.util.spec_from_file_location("cases", os.path.join(ROOT, "tests", "cases", "generate.py"))
cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(cases)

DWELL_LEN = 0x1000
UPLINK_CYCLE = 100
COMMAND_CYCLE = 600
DRAWS = 4

# The core runs at the reset word until it applies the ACQUIRE, within 85 cycles of the command
# cycle at 10.0 ns (the testbench holds a core access to 16 pclk cycles).
APPLY_CYCLES = 86

STATUS_LOCK = 1 << 8
STATUS_CODE_VALID = 1 << 14
STATUS_LOCK_LOST = 1 << 15
ACQUISITION_FLAGS = cases.STATUS_ACQ_DONE | cases.STATUS_ACQ_FAIL | cases.STATUS_DWELL_ERROR | cases.STATUS_OVERFLOW

# Cycles that one register read takes across the crossing at 10.0 ns, with margin
READ_CYCLES = 100

# DOPPLER CASE
# T2B at the workload's level. The received code runs DOPPLER above the 100 MHz word through the
# acquisition and the first tracking window, then DOPPLER below it.
TRACK_LEAD = 8 * 271828 + 4  # sub-chips, half a chip from either edge at the middle of the apply window
TRACK_LEVEL = dll_study.Level("Doppler case", True, 1000, half_width=250)
TRACK_CYCLES = 16000
TOLERANCE_EIGHTHS = 4  # code edges from lock on, in eighths of a sub-chip
RELOCK_EIGHTHS = 8  # after a loss the loop locks while still pulling in, as in the released cases
SETTLE_CYCLES = 40000
LATE_CYCLES = 5000
LOSS_JUMP = 4

# T4B CASE
# The start state: the received code placed at cycle 100 so that the local code leads it by
# T4B_LEAD when the core takes the word in the middle of the apply window, with the command at cycle
# 600. From every apply cycle, dwell start and noise draw, the six dwells of the 83.33 MHz rule never
# give n = 150,449 here (677,129 in all but one, with C6 three chips off), and the eight of the
# 100 MHz rule always do.
T4B_LEAD = 8 * 150449 + 4
T4B_LEVEL = dll_study.Level("T4B case", False, 1000, half_width=100)


def released_dwells(level, per_dwell):
    return int(np.ceil(model.acquisition_samples(level.t2b, level.amplitude, level.sigma) / per_dwell))


def grade_dwells(level, per_dwell):
    return int(np.ceil(grade_samples(level.t2b, level.amplitude, level.sigma) / per_dwell))


def received_start(lead, received_word):
    """Received position at UPLINK_CYCLE such that the local code leads it by lead sub-chips when
    the core takes the word in the middle of the apply window."""
    reference = COMMAND_CYCLE + APPLY_CYCLES // 2
    return (reference * model.FREQ_NOM_RESET - (lead << 29) - (reference - UPLINK_CYCLE) * received_word) % model.SPAN


def first_samples():
    starts = np.arange(COMMAND_CYCLE + cases.CLEAR_MIN, COMMAND_CYCLE + cases.CLEAR_MAX + 1)
    return np.unique(starts + (UPLINK_CYCLE - starts) % cases.SPACING)


def resolutions(config, level, received, received_word, rng):
    """Offset n, sub-chip s and flag for every cycle at which the core may take the word, every
    first dwell start in the clear window and several draws of the testbench's noise, with the load
    error in sub-chips 2,000 cycles after the last dwell."""
    samples = config.dwell_count * config.dwell_len // cases.SPACING
    firsts = first_samples()
    uplink = (received + (firsts - UPLINK_CYCLE) * received_word) % model.SPAN
    uplink = model.batch_positions(uplink, samples, freq_word=received_word)
    aligned = np.zeros(firsts.size, dtype=np.int64)
    load = cases.SPACING * samples + 2000
    found = []
    for apply in range(COMMAND_CYCLE, COMMAND_CYCLE + APPLY_CYCLES):
        local = (apply * model.FREQ_NOM_RESET + (firsts - apply) * config.freq_nom) % model.SPAN
        positions = model.batch_positions(local, samples, freq_word=config.freq_nom)
        for _ in range(DRAWS):
            values = model.batch_samples(uplink, aligned, level.amplitude, level.noise(rng, positions.shape), level.t2b)
            _, _, offset, subchip, flag = model.batch_resolve(model.batch_profiles(positions, values))
            loaded = (local + load * config.freq_nom - ((model.SUBCHIPS * offset + subchip) << 29)) % model.SPAN
            error = (loaded - (uplink[:, 0] + load * received_word)) % model.SPAN
            error = np.where(error >= model.SPAN // 2, error - model.SPAN, error) / float(1 << 29)
            found.append(np.stack([offset, subchip, flag, error], axis=1))
    return np.concatenate(found)


def acquisition(stream, config, received, received_word, level, chip, found):
    """The uplink, configuration, command and the acquisition's checks."""
    low, high = int(found[:, 1].min()), int(found[:, 1].max())
    flagged = bool(found[:, 2].any())
    phase = received & model.PHASE_MASK
    flags = (1 if level.t2b else 0) | (level.half_width << 8)
    stream.emit(cases.OP_UPLINK, UPLINK_CYCLE, phase, received >> model.PHASE_BITS, received_word, level.amplitude,
                flags)
    stream.emit(cases.OP_CONFIG, *config.registers())
    stream.emit(cases.OP_COMMAND, COMMAND_CYCLE, cases.CMD_ACQUIRE)
    stream.emit(cases.OP_EXPECT_START, COMMAND_CYCLE + cases.CLEAR_MAX - cases.GUARD)
    end = COMMAND_CYCLE + cases.CLEAR_MAX + config.dwell_count * config.dwell_len
    stream.emit(cases.OP_WAIT_DONE, end + cases.CORRELATE_MAX)
    mask = 0x7 | ACQUISITION_FLAGS | STATUS_LOCK_LOST | (0 if flagged else cases.STATUS_SUBCHIP_FLAG)
    stream.emit(cases.OP_EXPECT_STATUS, mask, cases.STATE_TRACK | cases.STATUS_ACQ_DONE)
    stream.emit(cases.OP_EXPECT_NEAR, chip, low, high)
    stream.emit(cases.OP_EXPECT_REG, cases.ADDR_DWELL_DONE, 0xFF, config.dwell_count)
    return end


def finish(stream):
    stream.emit(cases.OP_COMMAND, 0, cases.CMD_STOP)
    stream.emit(cases.OP_EXPECT_STATUS, 0x7 | STATUS_LOCK | STATUS_CODE_VALID, cases.STATE_IDLE)
    stream.emit(cases.OP_EXPECT_REG, cases.ADDR_FREQ_WORD, 0xFFFFFFFF, GRADE_WORD)
    stream.emit(cases.OP_UPLINK_OFF)


def track(stream, settings, duration, eighths=TOLERANCE_EIGHTHS):
    block = cases.SPACING << settings.dll_len
    stream.emit(cases.OP_TRACK, 30000, duration, eighths, settings.lock_count * block - cases.SPACING + 1)


def check_loop(settings, level, found, word_offsets, jumps, step_block, jump_block, runs=200):
    """The model's loop from the load errors that the acquisition leaves, at random lattice
    phases: lock within the testbench's limit, the lead within the tolerance through each tracking
    window, lock held through the Doppler step, and a loss and a new lock after the jump."""
    block = cases.SPACING << settings.dll_len
    rng = np.random.default_rng(TRACK_LEAD)
    leads = rng.choice(found[:, 3], runs)
    trace = dll_study.simulate(GRADE_WORD, settings, level, runs, len(word_offsets), lead=leads,
                               word_offsets=word_offsets, seed=TRACK_LEAD, jumps=jumps)
    limit = TOLERANCE_EIGHTHS / 8.0
    window = TRACK_CYCLES // block + 2
    first_lock = np.argmax(trace.locked[:step_block], axis=0)
    if not trace.locked[:step_block].any(axis=0).all() or first_lock.max() * block > 30000 - 2 * block:
        raise RuntimeError("the model's loop does not lock within 30,000 cycles in every run")
    for run in range(runs):
        if np.abs(trace.leads[first_lock[run]:first_lock[run] + window, run]).max() > limit:
            raise RuntimeError("lead beyond %.2f sub-chips in the first tracking window" % limit)
    if not trace.locked[first_lock.max():jump_block].all():
        raise RuntimeError("the model's loop drops lock before the jump")
    after = trace.locked[jump_block:]
    lost = np.argmin(after, axis=0)
    if after[lost, np.arange(runs)].any() or lost.max() > settings.lock_count + 1:
        raise RuntimeError("the model's loop does not drop lock within LOCK_COUNT + 1 updates of the jump")
    relock = np.array([lost[run] + np.argmax(after[lost[run]:, run]) for run in range(runs)])
    if (relock - lost).max() * block > 30000 - 2 * block:
        raise RuntimeError("the model's loop does not lock again within 30,000 cycles")
    for run in range(runs):
        start = jump_block + relock[run]
        if np.abs(trace.leads[start:start + window, run]).max() > RELOCK_EIGHTHS / 8.0:
            raise RuntimeError("lead beyond %.2f sub-chips in the second tracking window" % (RELOCK_EIGHTHS / 8.0))
    worst = max(np.abs(trace.leads[first_lock[run]:jump_block, run]).max() for run in range(runs))
    print("%s: model loop locks after %d to %d updates, lead within %.3f sub-chips from lock to the jump, "
          "lock again %d to %d updates after the loss"
          % (level.name, first_lock.min() + 1, first_lock.max() + 1, worst, (relock - lost).min(),
             (relock - lost).max()))


def check_lock(settings, level, found, duration, runs=200):
    """The model's loop from the load errors of the acquisition, with no Doppler: lock within the
    testbench's limit and the lead within the tolerance through the tracking window."""
    block = cases.SPACING << settings.dll_len
    rng = np.random.default_rng(T4B_LEAD)
    window = duration // block + 2
    blocks = 30000 // block + window
    trace = dll_study.simulate(GRADE_WORD, settings, level, runs, blocks, lead=rng.choice(found[:, 3], runs),
                               seed=T4B_LEAD)
    first_lock = np.argmax(trace.locked, axis=0)
    if not trace.locked.any(axis=0).all() or first_lock.max() * block > 30000 - 2 * block:
        raise RuntimeError("the model's loop does not lock within 30,000 cycles in every run")
    worst = max(np.abs(trace.leads[first_lock[run]:first_lock[run] + window, run]).max() for run in range(runs))
    if worst > TOLERANCE_EIGHTHS / 8.0:
        raise RuntimeError("lead beyond %.2f sub-chips in the tracking window" % (TOLERANCE_EIGHTHS / 8.0))
    print("%s: model loop locks after %d to %d updates, lead within %.3f sub-chips through the window"
          % (level.name, first_lock.min() + 1, first_lock.max() + 1, worst))


def doppler_run(settings=dll_study.GRADE, check=True):
    """Acquisition at the implied Doppler, tracking through a Doppler step and a lock loss."""
    stream = cases.Stream("tracking", "acquisition and tracking through a Doppler step at the 100 MHz word")
    level = TRACK_LEVEL
    dwells = grade_dwells(level, DWELL_LEN // cases.SPACING)
    config = settings.config(GRADE_WORD, True)
    config.dwell_len = DWELL_LEN
    config.dwell_count = dwells
    fast = GRADE_WORD + dll_study.DOPPLER
    slow = GRADE_WORD - dll_study.DOPPLER
    received = received_start(TRACK_LEAD, fast)
    chip = TRACK_LEAD // model.SUBCHIPS

    found = resolutions(config, level, received, fast, np.random.default_rng(TRACK_LEAD))
    if (found[:, 0] != chip).any():
        raise RuntimeError("offset %d is not resolved in %d of %d runs"
                           % (chip, np.count_nonzero(found[:, 0] != chip), len(found)))
    print("doppler: %d runs resolve chip %d, sub-chip %d to %d, load error %+.2f to %+.2f sub-chips"
          % (len(found), chip, found[:, 1].min(), found[:, 1].max(), found[:, 3].min(), found[:, 3].max()))

    stream.note("T2B lead of %d sub-chips at FREQ_NOM %d, received code %+d, %d dwells, noise %d, %s"
                % (TRACK_LEAD, GRADE_WORD, dll_study.DOPPLER, dwells, level.half_width, settings))
    end = acquisition(stream, config, received, fast, level, chip, found)
    track(stream, settings, TRACK_CYCLES)

    # The testbench starts the stepped code on a new sample slot, which may drop one valid, so
    # DROPPED is read before the step.
    stream.emit(cases.OP_EXPECT_REG, cases.ADDR_DROPPED, 0xFFFF, 0)

    # The step falls at the earliest cycle at which the first tracking window can end, so the
    # testbench takes it late by the spread of the lock time and moves the received code back by
    # twice the Doppler over that delay, 0.12 sub-chips for LATE_CYCLES.
    block = cases.SPACING << settings.dll_len
    step = COMMAND_CYCLE + cases.CLEAR_MIN + dwells * DWELL_LEN + 2000 + settings.lock_count * block + TRACK_CYCLES
    position = (received + (step - UPLINK_CYCLE) * fast) % model.SPAN
    stream.note("received code %+d from cycle %d" % (-dll_study.DOPPLER, step))
    stream.emit(cases.OP_UPLINK, step, position & model.PHASE_MASK, position >> model.PHASE_BITS, slow,
                level.amplitude, 1 | (level.half_width << 8))
    stream.emit(cases.OP_WAIT, step + SETTLE_CYCLES)
    mask = 0x7 | STATUS_LOCK | STATUS_CODE_VALID | STATUS_LOCK_LOST
    stream.emit(cases.OP_EXPECT_STATUS, mask, cases.STATE_TRACK | STATUS_LOCK | STATUS_CODE_VALID)
    stream.emit(cases.OP_LOCK_LOSS, LOSS_JUMP, settings.lock_count, settings.dll_len, 30000)
    track(stream, settings, TRACK_CYCLES, RELOCK_EIGHTHS)
    finish(stream)

    # Model of the tracking: the step after the longest lock and first window, late by LATE_CYCLES,
    # and the jump after the settling time
    first = settings.lock_count + 3 + TRACK_CYCLES // block
    late = 2.0 * dll_study.DOPPLER * LATE_CYCLES / float(1 << 29)
    settle = SETTLE_CYCLES // block
    offsets = np.array([dll_study.DOPPLER] * first + [-dll_study.DOPPLER] * (settle + 40))
    if check:
        check_loop(settings, level, found, offsets, {first: late, first + settle: LOSS_JUMP}, first, first + settle)
    return stream


def t4b_run(dwell_count=None, check=True):
    """T4B acquisition of the named start state with the 100 MHz rule, then lock and tracking."""
    stream = cases.Stream("offsets", "T4B acquisition at the 100 MHz word with the grade's rule")
    level = T4B_LEVEL
    settings = dll_study.GRADE
    per_dwell = DWELL_LEN // cases.SPACING
    rule = grade_dwells(level, per_dwell)
    old = released_dwells(level, per_dwell)
    config = settings.config(GRADE_WORD, False)
    config.dwell_len = DWELL_LEN
    config.dwell_count = rule if dwell_count is None else dwell_count
    received = received_start(T4B_LEAD, GRADE_WORD)
    chip = T4B_LEAD // model.SUBCHIPS

    found = resolutions(config, level, received, GRADE_WORD, np.random.default_rng(T4B_LEAD))
    missed = np.count_nonzero(found[:, 0] != chip)
    print("t4b: %d dwells, %d of %d runs resolve chip %d (others: %s)"
          % (config.dwell_count, len(found) - missed, len(found), chip,
             " ".join(str(value) for value in np.unique(found[found[:, 0] != chip, 0]).astype(np.int64))))
    if check:
        if missed:
            raise RuntimeError("the grade's rule misses offset %d in %d runs" % (chip, missed))
        old_config = settings.config(GRADE_WORD, False)
        old_config.dwell_len = DWELL_LEN
        old_config.dwell_count = old
        before = resolutions(old_config, level, received, GRADE_WORD, np.random.default_rng(T4B_LEAD))
        if (before[:, 0] == chip).any():
            raise RuntimeError("the released rule's %d dwells resolve offset %d in %d runs"
                               % (old, chip, np.count_nonzero(before[:, 0] == chip)))
        print("t4b: the released rule's %d dwells give n = %s and never %d in %d runs"
              % (old, " ".join(str(value) for value in np.unique(before[:, 0]).astype(np.int64)), chip,
                 len(before)))
        check_lock(settings, level, found, 4000)

    stream.note("T4B lead of %d sub-chips at FREQ_NOM %d, %d dwells, noise %d, %s"
                % (T4B_LEAD, GRADE_WORD, config.dwell_count, level.half_width, settings))
    acquisition(stream, config, received, GRADE_WORD, level, chip, found)
    track(stream, settings, 4000)
    stream.emit(cases.OP_EXPECT_REG, cases.ADDR_DROPPED, 0xFFFF, 0)
    finish(stream)
    return stream


def write(stream, folder):
    path = os.path.join(folder, "tests", "cases", stream.name + ".hex")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("// Generated by tests/grade_loop/generate.py from the reference model. Do not edit.\n")
        handle.write("// " + stream.title + "\n")
        for number, text in enumerate(stream.notes):
            handle.write("// note %d: %s\n" % (number, text))
        for word in stream.words + [cases.OP_END]:
            handle.write("%08x\n" % word)
    print("%s: %d words" % (os.path.relpath(path, os.getcwd()), len(stream.words) + 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", choices=("reset-loop", "released-rule"),
                        help="write a case that must fail, for a run by hand")
    parser.add_argument("--output", default=HERE, help="folder whose tests/cases takes the case")
    arguments = parser.parse_args()
    if arguments.variant == "reset-loop":
        write(doppler_run(dll_study.RESET, check=False), arguments.output)
    elif arguments.variant == "released-rule":
        level = T4B_LEVEL
        write(t4b_run(released_dwells(level, DWELL_LEN // cases.SPACING), check=False), arguments.output)
    else:
        write(doppler_run(), arguments.output)
        write(t4b_run(), arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
