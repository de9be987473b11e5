import argparse
import fractions
import math
import multiprocessing
import sys
import time

import numpy as np

import ranging_model as model

SUBCHIP = 1 << 29
BATCH_SAMPLES = 1 << 22  # samples per process and batch, about 200 MB of arrays
C4_MATRIX = model.reference_matrix(3)


# SAMPLING LATTICE
class Lattice:
    """Samples every four cycles at a frequency word. At the nominal word one sample falls every
    0.768 sub-chips, 96/125 exactly, so the lattice repeats every 125 samples (12 chips) and its
    phase against the received code has 96 classes of 1/125 sub-chip. The clock is the one at
    which the word gives 2 Mcps."""

    def __init__(self, freq_word):
        step = fractions.Fraction(4 * freq_word, SUBCHIP).limit_denominator(1000)
        self.freq_word = freq_word
        self.step = step.numerator / step.denominator
        self.repeat = step.denominator  # samples
        self.classes = step.numerator
        span = math.lcm(step.numerator, model.SUBCHIPS * model.LENGTHS[3], model.SUBCHIPS * model.LENGTHS[0])
        self.pattern_chips = span // model.SUBCHIPS
        self.sample_rate = round(2e6 * (1 << 32) / freq_word) / 4


NOMINAL = Lattice(model.FREQ_NOM_RESET)
SAMPLE_RATE = NOMINAL.sample_rate
LATTICE_CLASSES = NOMINAL.classes
PATTERN_CHIPS = NOMINAL.pattern_chips  # lcm of the lattice (12 chips), C4 (15) and C1 (2)


# START STATES
def random_states(rng, runs, fractional=False):
    """Local positions at the first sample, uniform over the code period, and leads of the local
    code in 2^-29 sub-chip, whole sub-chips unless fractional."""
    starts = rng.integers(0, model.SPAN, runs)
    if fractional:
        leads = rng.integers(0, model.SPAN, runs)
    else:
        leads = rng.integers(0, model.SUBCHIPS * model.PERIOD, runs) * SUBCHIP
    return starts, leads


def lattice_class(received, lattice=NOMINAL):
    """Class of the sampling lattice against the received code, from the received position of any
    sample."""
    return (np.asarray(received, dtype=np.int64) * lattice.repeat // SUBCHIP) % lattice.classes


def lattice_states(classes, residues, rng, lattice=NOMINAL):
    """Received positions at the first sample for each pair of lattice class and chip residue
    modulo the pattern, at a random place in the code period, half a class step inside the class."""
    classes = np.asarray(classes, dtype=np.int64)
    residues = np.asarray(residues, dtype=np.int64)
    pattern = lattice.pattern_chips
    chips = residues + pattern * rng.integers(0, model.PERIOD // pattern, classes.size)
    received = chips * model.SUBCHIPS * SUBCHIP
    steps = (classes - lattice_class(received, lattice)) % lattice.classes
    return received + (2 * steps + 1) * SUBCHIP // (2 * lattice.repeat)


# RUNS
def deviations(phases, leads):
    """Peak of each component less its true phase, in sub-chips from -4L to 4L - 1."""
    sizes = model.SUBCHIPS * np.array(model.LENGTHS, dtype=np.int64)
    true = np.rint(np.asarray(leads)[:, None] / SUBCHIP).astype(np.int64) % sizes
    return (phases - true + sizes // 2) % sizes - sizes // 2


def wrong_chips(deviations):
    """Components whose peak lies outside the rounding window around the range clock's."""
    relative = deviations - deviations[:, :1]
    return (relative < -4) | (relative > 3)


def resolved(offset, subchip, leads, fractional=False):
    """Integer leads must give n and s exactly. A fractional lead must be loaded to within one
    sub-chip."""
    loaded = (model.SUBCHIPS * offset + subchip) * SUBCHIP
    if not fractional:
        return loaded == np.asarray(leads)
    error = (loaded - np.asarray(leads)) % model.SPAN
    error = np.minimum(error, model.SPAN - error)
    return error <= SUBCHIP


def acquire(starts, leads, samples, amplitude, sigma, t2b, rng, freq_word=model.FREQ_NOM_RESET):
    positions = model.batch_positions(starts, samples, freq_word=freq_word)
    noise = np.rint(rng.normal(0.0, sigma, positions.shape)).astype(np.int64) if sigma else 0
    values = model.batch_samples(positions, leads, amplitude, noise, t2b)
    return model.batch_resolve(model.batch_profiles(positions, values))


def integration_batch(task):
    t2b, samples, amplitude, sigma, runs, seed, fractional, freq_word = task
    rng = np.random.default_rng(seed)
    starts, leads = random_states(rng, runs, fractional)
    phases, _, offset, subchip, flag = acquire(starts, leads, samples, amplitude, sigma, t2b, rng, freq_word)
    return (int(resolved(offset, subchip, leads, fractional).sum()), runs,
            wrong_chips(deviations(phases, leads)).sum(axis=0), int(flag.sum()))


def integration_fraction(pool, t2b, samples, amplitude, sigma, runs, seed, fractional=False,
                         freq_word=model.FREQ_NOM_RESET):
    """Fraction of random start states and noise seeds that resolve, and failures by component."""
    per_batch = max(1, BATCH_SAMPLES // samples)
    tasks = []
    for number, first in enumerate(range(0, runs, per_batch)):
        tasks.append((t2b, samples, amplitude, sigma, min(per_batch, runs - first), (seed, number), fractional,
                      freq_word))
    good = total = flagged = 0
    wrong = np.zeros(6, dtype=np.int64)
    for batch_good, batch_total, batch_wrong, batch_flagged in pool.map(integration_batch, tasks):
        good += batch_good
        total += batch_total
        wrong += batch_wrong
        flagged += batch_flagged
    return good, total, wrong, flagged


def lower_bound(good, total, z=1.645):
    """One-sided 95% Wilson bound of a fraction."""
    if total == 0:
        return 0.0
    fraction = good / total
    centre = fraction + z * z / (2 * total)
    spread = z * math.sqrt(fraction * (1 - fraction) / total + z * z / (4 * total * total))
    return (centre - spread) / (1 + z * z / total)


# INTEGRATION TABLE
def snr_db(amplitude, sigma):
    return 10 * math.log10(amplitude * amplitude / (sigma * sigma))


def pr_n0_dbhz(amplitude, sigma, sample_rate=SAMPLE_RATE):
    """Code power over the one-sided noise density at the sampler, with independent samples at a
    quarter of the clock."""
    return snr_db(amplitude, sigma) + 10 * math.log10(sample_rate / 2)


def sample_search(pool, t2b, amplitude, sigma, runs, seed, target, step=256, limit=1 << 20,
                  freq_word=model.FREQ_NOM_RESET):
    """Fewest folded samples, in multiples of step, whose resolved fraction has a lower bound of at
    least target: doubling until one passes, then bisection."""
    tried = {}

    def passes(samples):
        if samples not in tried:
            tried[samples] = integration_fraction(pool, t2b, samples, amplitude, sigma, runs, (seed, 0, samples),
                                                  freq_word=freq_word)
        good, total = tried[samples][:2]
        return lower_bound(good, total) >= target

    high = step
    while not passes(high):
        if high >= limit:
            raise RuntimeError("no integration up to %d samples meets the target" % limit)
        high *= 2
    low = high // 2 if high > step else 0
    while high - low > step:
        middle = (low + high) // 2 // step * step
        if passes(middle):
            high = middle
        else:
            low = middle
    return high, tried


# Sample levels of the study: the testbench's level, 0 dB and -6 dB per sample.
LEVELS = ((1000, 150), (400, 400), (300, 600))

# DWELL_LEN of each table row, by mode and level
DWELL_LENS = {(True, 0): 4096, (True, 1): 4096, (True, 2): 4096,
              (False, 0): 4096, (False, 1): 16384, (False, 2): 16384}


def fit_rule(minima):
    """N_self and N_noise of N = N_self + N_noise / SNR that cover every measured minimum, from the
    highest level for N_self, rounded up to 256 and 100."""
    levels = sorted(minima, key=lambda item: -item[0])
    snr, samples = levels[0]
    self_part = int(math.ceil(samples / 256.0)) * 256
    noise_part = max((needed - self_part) * ratio for ratio, needed in levels[1:])
    return self_part, int(math.ceil(max(noise_part, 0) / 100.0)) * 100


def integration_table(pool, runs, seed, target, check_runs, lattice=NOMINAL):
    freq_word = lattice.freq_word
    rules = {}
    for t2b in (True, False):
        minima = []
        for amplitude, sigma in LEVELS:
            started = time.time()
            needed, tried = sample_search(pool, t2b, amplitude, sigma, runs, seed, target, freq_word=freq_word)
            ratio = amplitude * amplitude / float(sigma * sigma)
            minima.append((ratio, needed))
            below = max([samples for samples in tried if samples < needed] or [0])
            print("%s at %d/%d (%.1f dB): %d samples pass, %s fail, tried %s, %.0f s"
                  % ("T2B" if t2b else "T4B", amplitude, sigma, snr_db(amplitude, sigma), needed,
                     below or "none", ",".join(str(samples) for samples in sorted(tried)), time.time() - started),
                  flush=True)
        rules[t2b] = fit_rule(minima)
        print("%s rule: N = %d + %d / SNR" % (("T2B" if t2b else "T4B",) + rules[t2b]), flush=True)

    print("mode  amplitude  sigma  SNR(dB)  Pr/N0(dB-Hz)  rule N  DWELL_LEN  DWELL_COUNT  samples  resolved  "
          "lower bound  fractional  wrong chips C2..C6")
    rule_check(pool, rules, seed, check_runs, lattice)

    # The testbench's cases take their dwells from the model's rule, so it is checked as well
    # wherever the search gives another.
    if rules != model.ACQUISITION_RULE:
        print("model's rule: T2B N = %d + %d / SNR, T4B N = %d + %d / SNR"
              % (model.ACQUISITION_RULE[True] + model.ACQUISITION_RULE[False]), flush=True)
        rule_check(pool, model.ACQUISITION_RULE, seed, check_runs, lattice)


def rule_check(pool, rules, seed, check_runs, lattice):
    freq_word = lattice.freq_word
    for t2b in (True, False):
        for level, (amplitude, sigma) in enumerate(LEVELS):
            dwell_len = DWELL_LENS[(t2b, level)]
            self_part, noise_part = rules[t2b]
            needed = self_part + noise_part * sigma * sigma / float(amplitude * amplitude)
            count = int(math.ceil(4 * needed / dwell_len))
            samples = dwell_len * count // 4
            good, total, wrong, _ = integration_fraction(pool, t2b, samples, amplitude, sigma, check_runs,
                                                         (seed, 2, samples), freq_word=freq_word)
            fractional = integration_fraction(pool, t2b, samples, amplitude, sigma, check_runs, (seed, 3, samples),
                                              fractional=True, freq_word=freq_word)
            print("%-4s  %9d  %5d  %7.1f  %12.1f  %6d  %9d  %11d  %7d  %8.4f  %11.4f  %10.4f  %s"
                  % ("T2B" if t2b else "T4B", amplitude, sigma, snr_db(amplitude, sigma),
                     pr_n0_dbhz(amplitude, sigma, lattice.sample_rate), needed, dwell_len, count, samples,
                     good / total, lower_bound(good, total), fractional[0] / float(fractional[1]),
                     " ".join(str(value) for value in wrong[1:])), flush=True)


# C4 AGAINST THE LATTICE
def c4_mean_profile(lattice_class, t2b=False, fraction=0.0, lattice=NOMINAL):
    """Profile of C4 over one pattern of a lattice class (60 chips at the nominal word), with the
    composite replaced by its mean over the code period for each chip residue modulo 30. This is
    the limit of a long integration, where C2, C3, C5 and C6 average out and only C1, C4 and the
    lattice remain. A fraction moves the local code ahead of the received code by that part of a
    sub-chip."""
    composite = model.composite_table(t2b)
    means = composite.reshape(-1, 30).mean(axis=0)
    samples = lattice.pattern_chips * model.SUBCHIPS * lattice.repeat // lattice.classes
    received = (2 * lattice_class + 1) / (2 * lattice.repeat) + lattice.step * np.arange(samples)
    chips = np.floor(received / model.SUBCHIPS).astype(np.int64)
    bins = np.zeros(model.SUBCHIPS * 15)
    local = np.floor(received + fraction).astype(np.int64) % (model.SUBCHIPS * 15)
    np.add.at(bins, local, means[chips % 30])
    return C4_MATRIX @ bins


def c4_far_sidelobe(fractions=8, lattice=NOMINAL):
    """Highest limit-profile value more than one chip from the peak, over the peak, for every
    lattice class and lead fraction in steps of 1/fractions sub-chip."""
    worst = 0.0
    for lattice_class in range(lattice.classes):
        for step in range(fractions):
            profile = c4_mean_profile(lattice_class, fraction=step / float(fractions), lattice=lattice)
            peak = int(np.argmax(profile))
            distance = (np.arange(profile.size) - peak) % profile.size
            far = profile[(distance >= model.SUBCHIPS) & (distance <= profile.size - model.SUBCHIPS)]
            worst = max(worst, far.max() / profile.max())
    return worst


def c4_mean_offsets(t2b=False, lattice=NOMINAL):
    """Peak of the limit profile against the true phase for every lattice class, and the margin:
    the highest phase outside the rounding window [-4, 3] over the peak."""
    offsets = []
    margins = []
    for lattice_class in range(lattice.classes):
        profile = c4_mean_profile(lattice_class, t2b, lattice=lattice)
        peak = int(np.argmax(profile))
        offsets.append(peak if peak < 60 else peak - 120)
        margins.append(1 - profile[4:116].max() / profile.max())
    return np.array(offsets), np.array(margins)


def start_state_batch(task):
    classes, residues, samples, t2b, seed, fractional, lattice = task
    rng = np.random.default_rng(seed)
    received = lattice_states(classes, residues, rng, lattice)
    if fractional:
        leads = rng.integers(0, model.SPAN, received.size)
    else:
        leads = rng.integers(0, model.SUBCHIPS * model.PERIOD, received.size) * SUBCHIP
    starts = (received + leads) % model.SPAN
    phases, _, offset, subchip, flag = acquire(starts, leads, samples, 1000, 0.0, t2b, rng, lattice.freq_word)
    good = resolved(offset, subchip, leads, fractional)
    return deviations(phases, leads), good, flag


def start_states(pool, samples, t2b=False, seed=4, fractional=False, residues=None, lattice=NOMINAL):
    """Every lattice class with every chip residue modulo the pattern (or the first few), noise-free."""
    residues = lattice.pattern_chips if residues is None else residues
    classes, chips = np.meshgrid(np.arange(lattice.classes), np.arange(residues), indexing="ij")
    classes = classes.ravel()
    chips = chips.ravel()
    per_batch = max(1, BATCH_SAMPLES // samples)
    tasks = [(classes[first:first + per_batch], chips[first:first + per_batch], samples, t2b, (seed, first),
              fractional, lattice) for first in range(0, classes.size, per_batch)]
    parts = pool.map(start_state_batch, tasks) if pool else [start_state_batch(task) for task in tasks]
    devs = np.concatenate([part[0] for part in parts])
    good = np.concatenate([part[1] for part in parts])
    flag = np.concatenate([part[2] for part in parts])
    return classes, chips, devs, good, flag


def c4_report(pool, sample_counts, seed, lattice=NOMINAL):
    offsets, margins = c4_mean_offsets(lattice=lattice)
    print("limit profile of C4 by lattice class (1/%d sub-chip steps from 0 to %g):"
          % (lattice.repeat, lattice.step))
    counts = ["%+d in %d classes" % (value, np.count_nonzero(offsets == value)) for value in (-1, 0, 1)]
    print("  peak " + ", ".join(counts))
    print("  classes at -1: %s" % " ".join(str(value) for value in np.flatnonzero(offsets == -1)))
    print("  classes at +1: %s" % " ".join(str(value) for value in np.flatnonzero(offsets == 1)))
    print("  margin to the rounding window: %.3f at least (class %d)" % (margins.min(), int(np.argmin(margins))))
    t2b_offsets, _ = c4_mean_offsets(True, lattice)
    print("  T2B limit peaks off in %d classes" % np.count_nonzero(t2b_offsets))
    print("  highest phase a chip or more from the peak: %.3f of the peak (-1/15 with samples spread evenly)"
          % c4_far_sidelobe(lattice=lattice))
    for fractional in (False, True):
        for samples in sample_counts:
            started = time.time()
            classes, chips, devs, good, flag = start_states(pool, samples, seed=seed, fractional=fractional,
                                                            lattice=lattice)
            c4 = devs[:, 3] - devs[:, 0]
            values, counts = np.unique(np.clip(c4, -9, 9), return_counts=True)
            histogram = " ".join("%+d:%d" % (value, count) for value, count in zip(values, counts))
            agree = np.mean(c4 == offsets[classes]) if not fractional else float("nan")
            wrong = " ".join(str(value) for value in wrong_chips(devs).sum(axis=0)[1:])
            print("%s leads, %d samples, %d states: resolved %d, flagged %d, C4 against C1 %s, "
                  "C4 on the limit peak %.3f, wrong chips C2..C6 %s (%.0f s)"
                  % ("fractional" if fractional else "whole", samples, good.size, int(good.sum()),
                     int(flag.sum()), histogram, agree, wrong, time.time() - started))
            for index in np.flatnonzero(~good)[:8]:
                print("    unresolved: class %d, residue %d, deviations %s"
                      % (classes[index], chips[index], " ".join(str(value) for value in devs[index])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("study", choices=("integration", "c4"))
    parser.add_argument("--runs", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--target", type=float, default=0.99)
    parser.add_argument("--check-runs", type=int, default=10000)
    parser.add_argument("--samples", type=int, nargs="*", default=[6144, 16384])
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--freq-word", type=lambda text: int(text, 0), default=model.FREQ_NOM_RESET)
    arguments = parser.parse_args()
    lattice = Lattice(arguments.freq_word)
    with multiprocessing.Pool(min(arguments.processes, 4)) as pool:
        if arguments.study == "integration":
            integration_table(pool, arguments.runs, arguments.seed, arguments.target, arguments.check_runs,
                              lattice)
        else:
            c4_report(pool, arguments.samples, arguments.seed, lattice)
    return 0


if __name__ == "__main__":
    sys.exit(main())
