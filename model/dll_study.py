import argparse
import fractions
import math
import sys

import numpy as np

import ranging_model as model

SUBCHIP = 1 << 29
SPACING = 4
RANGE_PERIOD = 2 * model.SUBCHIPS  # sub-chips

# CLOCKS
# Each clock with the frequency word that gives 2 Mcps on it
CLOCKS = (("83.33 MHz", 12.0, model.FREQ_NOM_RESET), ("100 MHz", 10.0, 85899346))


# SETTINGS
class LoopSettings:

    def __init__(self, kp, ki, dll_len, lock_tol, lock_count):
        self.kp = kp
        self.ki = ki
        self.dll_len = dll_len
        self.lock_tol = lock_tol
        self.lock_count = lock_count

    @classmethod
    def from_registers(cls, dll_cfg, lock_cfg):
        return cls(dll_cfg & 0x1F, (dll_cfg >> 8) & 0x1F, (dll_cfg >> 16) & 0xF, lock_cfg & 0xFFFFFF, lock_cfg >> 24)

    def registers(self):
        dll_cfg = self.kp | (self.ki << 8) | (self.dll_len << 16)
        return dll_cfg, self.lock_tol | (self.lock_count << 24)

    @property
    def samples(self):
        return 1 << self.dll_len

    def config(self, freq_nom, t2b):
        return model.Config(freq_nom=freq_nom, kp=self.kp, ki=self.ki, dll_len=self.dll_len, lock_tol=self.lock_tol,
                            lock_count=self.lock_count, t2b=t2b)

    def __str__(self):
        return "DLL_CFG 0x%08X, LOCK_CFG 0x%08X" % self.registers()


# The register reset values, and the values with which every tracking case of the released
# testbench runs at 83.33 MHz. The specification and the integration notes give software no
# others.
RESET = LoopSettings.from_registers(0x00080A04, 0x04001000)
RELEASED = LoopSettings.from_registers(0x00090C00, 0x0300EA60)

# The 100 MHz grade keeps the released values, which hold at its word.
GRADE = RELEASED


# SAMPLE LEVELS
class Level:
    """A sample amplitude with Gaussian noise, or the testbench's uniform noise of half width W."""

    def __init__(self, name, t2b, amplitude, sigma=0.0, half_width=None):
        self.name = name
        self.t2b = t2b
        self.amplitude = amplitude
        self.half_width = half_width
        self.sigma = math.sqrt(half_width * (half_width + 1) / 3.0) if half_width else sigma

    def noise(self, rng, shape):
        if self.half_width:
            return rng.integers(-self.half_width, self.half_width + 1, shape)
        if self.sigma:
            return np.rint(rng.normal(0.0, self.sigma, shape)).astype(np.int64)
        return np.zeros(shape, dtype=np.int64)

    def __str__(self):
        noise = "W %d" % self.half_width if self.half_width else "sigma %g" % self.sigma
        return "%s %s A %d %s" % (self.name, "T2B" if self.t2b else "T4B", self.amplitude, noise)


TESTBENCH_LEVELS = (
    Level("tracking", True, 1500, 150.0),
    Level("tracking", False, 1500, 150.0),
    Level("lock", True, 1000, half_width=100),
    Level("workload", True, 1000, half_width=250),
)
SPECIFICATION_LEVELS = tuple(Level("rule", t2b, amplitude, sigma) for t2b in (True, False)
                             for amplitude, sigma in ((1000, 150.0), (400, 400.0), (300, 600.0)))
LEVELS = TESTBENCH_LEVELS + SPECIFICATION_LEVELS


# DISCRIMINATOR
# E - L weight of a sample at each phase of the local range clock, from the model's own early and
# late chips
WEIGHTS = np.array([(model.dll_chip(phi + 2) - model.dll_chip(phi - 2)) // 2 for phi in range(RANGE_PERIOD)])


def weights(positions):
    phi = model.SUBCHIPS * ((positions >> model.PHASE_BITS) % 2) + ((positions >> 29) & 7)
    return WEIGHTS[phi]


def range_clock_share(t2b):
    """Correlation of the composite chip with the range clock over the code period."""
    chips = np.arange(model.PERIOD)
    return float(np.mean(model.composite_table(t2b) * np.where(chips % 2 == 0, 1, -1)))


def slope(settings, level):
    """E - L of one update per sub-chip of lag. A sample lands in each of the two four-sub-chip
    windows with probability 1/4, and a lag of x moves x/4 of that window's samples to the other
    sign, each by 2 A rho."""
    return settings.samples * level.amplitude * range_clock_share(level.t2b) / 4.0


def errors(local, lead, level, rng):
    """E - L of one block per row: local positions of its samples and the lead of the local code in
    2^-29 sub-chip."""
    received = (local - np.asarray(lead, dtype=np.int64)[:, None]) % model.SPAN
    values = model.batch_samples(received, np.zeros(local.shape[0], dtype=np.int64), level.amplitude,
                                 level.noise(rng, local.shape), level.t2b)
    return (values * weights(local)).sum(axis=1)


def lattice_steps(freq_word):
    """Tread of the E - L staircase at one lattice phase, in sub-chips, and the samples of one
    lattice period. Samples sit at fixed places against the range clock, and the sign of one of
    them flips each time an edge of the received code crosses it."""
    step = fractions.Fraction(SPACING * freq_word, SUBCHIP).limit_denominator(1000)
    places = {(k * step) % model.SUBCHIPS for k in range(step.denominator)}
    return model.SUBCHIPS / float(len(places)), step.denominator


def lock_tolerance(freq_word, settings, level, starts=32, blocks=8, seed=3):
    """Smallest lag and lead (sub-chips) at which the mean |E - L| of one update reaches LOCK_TOL,
    noise-free, for random lattice phases. The mean runs over consecutive blocks so that the code's
    own cross-correlation averages out. Returns the lowest and highest over the phases, inf where
    the discriminator never reaches it."""
    rng = np.random.default_rng(seed)
    quiet = Level(level.name, level.t2b, level.amplitude)
    samples = settings.samples * blocks
    first = rng.integers(0, model.SPAN, starts)
    local = model.batch_positions(first, samples, freq_word=freq_word)
    offsets = np.arange(1, 81) / 32.0
    found = []
    for sign in (1, -1):
        crossing = np.full(starts, np.inf)
        for offset in offsets:
            lead = np.full(starts, int(sign * offset * SUBCHIP))
            mean = errors(local, lead, quiet, rng) / float(blocks)
            hit = (np.abs(mean) >= settings.lock_tol) & np.isinf(crossing)
            crossing[hit] = offset
        found.append(crossing)
    crossings = np.minimum(*found)
    return crossings.min(), crossings.max()


# LINEAR LOOP
class LinearLoop:
    """The loop equations of the specification with the discriminator replaced by its slope. The
    state at each update is the lead at the next block's first sample, the correction in use and
    the integrator. A block measures the lead averaged over its samples, and the new correction
    holds from the update on. The input is the received code's word above the nominal word."""

    def __init__(self, settings, gain, period_ns):
        samples = settings.samples
        step = SPACING / float(SUBCHIP)
        middle = (samples - 1) / 2.0
        proportional = 2.0 ** -settings.kp
        integral = 2.0 ** -settings.ki
        both = proportional + integral
        self.samples = samples
        self.gain = gain
        self.update_s = SPACING * samples * period_ns * 1e-9
        self.kp = gain * SPACING * samples / SUBCHIP * proportional
        self.ki = gain * SPACING * samples / SUBCHIP * integral

        # E - L of the next block from the state and the input
        error = np.array([-gain, -gain * step * middle, 0.0])
        error_input = gain * step * middle
        self.matrix = np.array([
            np.array([1.0, step * (samples - 1), step]) + step * both * error,
            np.array([0.0, 0.0, 1.0]) + both * error,
            np.array([0.0, 0.0, 1.0]) + integral * error,
        ])
        self.input = np.array([-step * samples + step * both * error_input, both * error_input,
                               integral * error_input])
        self.noise = np.array([step * both, both, integral])

    def poles(self):
        return np.linalg.eigvals(self.matrix)

    def natural(self):
        """Natural frequency (Hz) and damping of the continuous loop with the same gains per update:
        w_n^2 = Ki' / T^2 and 2 zeta w_n = Kp' / T."""
        omega = math.sqrt(self.ki) / self.update_s
        return omega / (2 * math.pi), self.kp / (2 * math.sqrt(self.ki))

    def lead_response(self, lead, updates, word_offset=0.0):
        """Lead at each block's first sample, from a starting lead."""
        state = np.array([lead, 0.0, 0.0])
        trace = []
        for _ in range(updates):
            trace.append(state[0])
            state = self.matrix @ state + self.input * word_offset
        return np.array(trace)

    def jitter_gain(self):
        """Sum of the squared impulse response of the lead to noise on E - L, from the discrete
        Lyapunov equation P = A P A' + b b'."""
        size = self.matrix.shape[0]
        kron = np.eye(size * size) - np.kron(self.matrix, self.matrix)
        covariance = np.linalg.solve(kron, np.outer(self.noise, self.noise).ravel()).reshape(size, size)
        return float(covariance[0, 0])

    def noise_bandwidth(self):
        """One-sided loop noise bandwidth in Hz: lead noise of variance v per update gives a
        tracking variance of v * 2 B_L T."""
        return self.gain ** 2 * self.jitter_gain() / (2 * self.update_s)


def linear_loop(settings, level, period_ns):
    return LinearLoop(settings, slope(settings, level), period_ns)


# LOOP SIMULATION
class Trace:
    def __init__(self, blocks, runs):
        self.errors = np.zeros((blocks, runs), dtype=np.int64)
        self.leads = np.zeros((blocks, runs))
        self.locked = np.zeros((blocks, runs), dtype=bool)
        self.words = np.zeros((blocks, runs), dtype=np.int64)
        self.quiet = np.zeros((blocks, runs), dtype=np.int64)  # the same blocks without the sample noise

    def losses(self, first=0):
        return int(np.count_nonzero(self.locked[first:-1] & ~self.locked[first + 1:]))


def simulate(freq_word, settings, level, runs, blocks, lead=0.0, word_offsets=0, starts=None, seed=1, pauses=None,
             jumps=None):
    """The model's loop (RangeDll) for many runs at once, one block of 2^DLL_LEN samples at a
    time, with a sample every four cycles. The received code runs word_offsets above freq_word,
    one value or one per block. Before a block in pauses both codes run that many cycles with no
    sample, the received code at the previous block's word. Before a block in jumps the received
    code moves back by that many sub-chips. Leads are in sub-chips at each block's first sample,
    one starting lead or one per run."""
    rng = np.random.default_rng(seed)
    samples = settings.samples
    pauses = pauses or {}
    jumps = jumps or {}
    if starts is None:
        starts = rng.integers(0, model.SPAN, runs)
    local = np.asarray(starts, dtype=np.int64) % model.SPAN
    lead = np.rint(np.broadcast_to(np.asarray(lead, dtype=np.float64), (runs,)) * SUBCHIP).astype(np.int64)
    received = (local - lead) % model.SPAN
    offsets = np.broadcast_to(np.asarray(word_offsets, dtype=np.int64), (blocks,))
    integral = np.zeros(runs, dtype=np.int64)
    word = np.full(runs, freq_word, dtype=np.int64)
    good = np.zeros(runs, dtype=np.int64)
    bad = np.zeros(runs, dtype=np.int64)
    locked = np.zeros(runs, dtype=bool)
    needed = max(settings.lock_count, 1)
    steps = SPACING * np.arange(samples, dtype=np.int64)
    table = model.composite_table(level.t2b)
    trace = Trace(blocks, runs)
    for block in range(blocks):
        if block in pauses:
            local = (local + pauses[block] * word) % model.SPAN
            received = (received + pauses[block] * (freq_word + offsets[max(block - 1, 0)])) % model.SPAN
        if block in jumps:
            received = (received - int(round(jumps[block] * SUBCHIP))) % model.SPAN
        difference = (local - received) % model.SPAN
        trace.leads[block] = np.where(difference >= model.SPAN // 2, difference - model.SPAN, difference) / SUBCHIP
        positions = (local[:, None] + steps[None, :] * word[:, None]) % model.SPAN
        received_word = freq_word + offsets[block]
        incoming = (received[:, None] + steps[None, :] * received_word) % model.SPAN
        values = np.clip(level.amplitude * table[incoming >> model.PHASE_BITS]
                         + level.noise(rng, positions.shape), -2048, 2047)
        window = weights(positions)
        error = np.clip((values * window).sum(axis=1), -(1 << 31), (1 << 31) - 1)
        quiet = np.clip(level.amplitude * table[incoming >> model.PHASE_BITS], -2048, 2047)
        trace.quiet[block] = (quiet * window).sum(axis=1)
        integral = np.clip(integral + (error >> settings.ki), -(1 << 31), (1 << 31) - 1)
        word = np.clip(freq_word + (error >> settings.kp) + integral, 0, model.PHASE_MASK)
        inside = np.abs(error) <= settings.lock_tol
        good = np.where(inside, good + 1, 0)
        bad = np.where(inside, 0, bad + 1)
        locked = np.where(good >= needed, True, np.where(bad >= needed, False, locked))
        trace.errors[block] = error
        trace.locked[block] = locked
        trace.words[block] = word
        local = (positions[:, -1] + SPACING * word) % model.SPAN
        received = (incoming[:, -1] + SPACING * received_word) % model.SPAN
    return trace


# FIGURES
def q_function(x):
    return 0.5 * math.erfc(x / math.sqrt(2.0))


def block_noise(freq_word, settings, level, runs=400, seed=7):
    """Spread of E - L per update at zero lead and a fixed lattice phase, from the sample noise and
    the code's own cross-correlation."""
    rng = np.random.default_rng(seed)
    starts = rng.integers(0, model.SPAN, runs)
    values = []
    for block in range(8):
        local = model.batch_positions(starts + block * SPACING * settings.samples * freq_word, settings.samples,
                                      freq_word=freq_word)
        values.append(errors(local, np.zeros(runs, dtype=np.int64), level, rng))
    values = np.array(values)
    return float(np.std(values - values.mean(axis=0)))


def riser(freq_word, settings, level):
    """Step of E - L between two treads of the staircase at one lattice phase."""
    _, repeat = lattice_steps(freq_word)
    return 2 * level.amplitude * range_clock_share(level.t2b) * settings.samples / float(repeat)


class LockFigures:
    """A locked loop against LOCK_TOL. Each update's E - L is the same block without the sample
    noise, which holds the lattice's tread and the code's own cross-correlation, plus the noise of
    2^DLL_LEN / 2 samples in the windows. The margin is the smallest distance of the quiet E - L to
    LOCK_TOL in standard deviations of that noise, and a false loss needs LOCK_COUNT updates in a
    row beyond LOCK_TOL, each with its own Gaussian tail."""

    def __init__(self, freq_word, settings, level, trace, settle):
        errors = trace.errors[settle:]
        quiet = trace.quiet[settle:].astype(np.float64)
        leads = trace.leads[settle:]
        self.noise = level.sigma * math.sqrt(settings.samples / 2.0)
        self.spread = float(np.std(errors - errors.mean(axis=0)))
        self.quiet_largest = float(np.abs(quiet).max())
        if self.noise:
            self.margin = (settings.lock_tol - self.quiet_largest) / self.noise
            beyond = np.vectorize(q_function)((settings.lock_tol - quiet) / self.noise)
            beyond += np.vectorize(q_function)((settings.lock_tol + quiet) / self.noise)
        else:
            self.margin = math.inf if self.quiet_largest <= settings.lock_tol else -math.inf
            beyond = (np.abs(quiet) > settings.lock_tol).astype(np.float64)
        count = max(settings.lock_count, 1)
        runs = beyond[:beyond.shape[0] - count + 1].copy()
        for k in range(1, count):
            runs *= beyond[k:beyond.shape[0] - count + 1 + k]
        self.false_loss = float(runs.mean())
        self.locked = float(np.mean(trace.locked[settle:]))
        self.losses = trace.losses(settle)
        self.updates = errors.size
        self.largest = int(np.abs(errors).max())
        self.lead_sigma = float(np.std(leads - leads.mean(axis=0)))
        self.lead_offset = float(np.abs(leads.mean(axis=0)).max())


def settle_updates(loop):
    """Five time constants of the lead's decay, 2 / Kp' updates each."""
    return max(200, int(math.ceil(10.0 / loop.kp)))


# DOPPLER
# The specification gives no code Doppler. The longest integration of the rule tables at either
# word is T4B at -6 dB, ten dwells of 16,384 cycles, and the load comes about 3,500 cycles after the
# last dwell. The profile measures the lead at the middle of the integration, so a Doppler moves the
# loaded code by its drift over half the integration and the resolver's time. The rule counts a
# fractional lead as resolved within one sub-chip and the discriminator is linear to two, which
# leaves one sub-chip to the Doppler.
LONGEST_INTEGRATION = 10 * 16384
RESOLVE_CYCLES = 3500
DOPPLER_SPAN = LONGEST_INTEGRATION // 2 + RESOLVE_CYCLES
DOPPLER = int(round(SUBCHIP / float(DOPPLER_SPAN)))  # units of the frequency word


def doppler_hz(word_offset, period_ns):
    return word_offset / float(1 << 32) * 1e9 / period_ns


def doppler_loads(freq_word, word_offset, t2b, samples, level, runs, seed=11):
    """Load error (sub-chips) of acquisitions from random states and fractional leads when the
    received code runs word_offset above the local word: the loaded local code against the
    received code at the load."""
    rng = np.random.default_rng(seed)
    starts = rng.integers(0, model.SPAN, runs)
    leads = rng.integers(0, model.SPAN, runs)
    local = model.batch_positions(starts, samples, freq_word=freq_word)
    first = (starts - leads) % model.SPAN
    received = model.batch_positions(first, samples, freq_word=freq_word + word_offset)
    values = model.batch_samples(received, np.zeros(runs, dtype=np.int64), level.amplitude,
                                 level.noise(rng, local.shape), t2b)
    _, _, offset, subchip, _ = model.batch_resolve(model.batch_profiles(local, values))
    load = SPACING * samples + RESOLVE_CYCLES
    loaded = (starts + load * freq_word - ((model.SUBCHIPS * offset + subchip) << 29)) % model.SPAN
    error = (loaded - (first + load * (freq_word + word_offset))) % model.SPAN
    return np.where(error >= model.SPAN // 2, error - model.SPAN, error) / float(SUBCHIP)


# REPORT
def tolerance_text(value):
    return "none" if math.isinf(value) else "%.2f" % value


def loop_table(settings):
    print("%s: KP %d, KI %d, 2^%d samples an update, LOCK_TOL %d, LOCK_COUNT %d"
          % ((settings,) + (settings.kp, settings.ki, settings.dll_len, settings.lock_tol, settings.lock_count)))
    print("  level                          clock      E-L/sub-chip  Kp'/update  Ki'/update  f_n(Hz)  damping  "
          "B_L(Hz)  lock tolerance (sub-chips)")
    for level in LEVELS:
        for name, period_ns, freq_word in CLOCKS:
            loop = linear_loop(settings, level, period_ns)
            natural, damping = loop.natural()
            low, high = lock_tolerance(freq_word, settings, level)
            print("  %-30s %-9s  %12.0f  %10.4f  %10.2e  %7.1f  %7.2f  %7.1f  %.2f linear, %s to %s model"
                  % (level, name, loop.gain, loop.kp, loop.ki, natural, damping, loop.noise_bandwidth(),
                     settings.lock_tol / loop.gain, tolerance_text(low), tolerance_text(high)), flush=True)


def lock_table(settings, runs, updates):
    print("%s in lock, %d runs of %d updates after five time constants" % (settings, runs, updates))
    print("  level                          clock      E-L sd  quiet max/TOL  |E-L|max/TOL  margin(sd)  "
          "P(loss)/update  locked  losses  lead sd (linear)  lead offset")
    for number, level in enumerate(LEVELS):
        for name, period_ns, freq_word in CLOCKS:
            loop = linear_loop(settings, level, period_ns)
            settle = settle_updates(loop)
            trace = simulate(freq_word, settings, level, runs, settle + updates, lead=1.0, seed=number)
            figures = LockFigures(freq_word, settings, level, trace, settle)
            linear = block_noise(freq_word, settings, level) * math.sqrt(loop.jitter_gain())
            chance = "below 1e-30" if figures.false_loss < 1e-30 else "%.1e" % figures.false_loss
            print("  %-30s %-9s  %6.0f  %13.2f  %12.2f  %10.1f  %14s  %6.3f  %6d  %.3f (%.3f)     %.3f"
                  % (level, name, figures.spread, figures.quiet_largest / settings.lock_tol,
                     figures.largest / float(settings.lock_tol), figures.margin, chance, figures.locked,
                     figures.losses, figures.lead_sigma, linear, figures.lead_offset), flush=True)


def lattice_table(settings):
    print("E - L staircase at one lattice phase, %s" % settings)
    for name, period_ns, freq_word in CLOCKS:
        tread, repeat = lattice_steps(freq_word)
        for level in TESTBENCH_LEVELS[:1] + SPECIFICATION_LEVELS[3:4]:
            print("  %-9s lattice of %3d samples, tread %.3f sub-chips, riser %6.0f for %s"
                  % (name, repeat, tread, riser(freq_word, settings, level), level))


def response_table(settings, level, runs):
    """The linear lead response from one sub-chip against the mean of the simulated loop."""
    print("lead after n updates from +1 sub-chip, %s, %s: linear / simulated mean" % (settings, level))
    for name, period_ns, freq_word in CLOCKS:
        loop = linear_loop(settings, level, period_ns)
        linear = loop.lead_response(1.0, 64)
        simulated = simulate(freq_word, settings, level, runs, 64, lead=1.0).leads.mean(axis=1)
        points = ("n=%d %.3f/%.3f" % (n, linear[n], simulated[n]) for n in (1, 2, 4, 8, 16, 32, 63))
        print("  %-9s %s" % (name, "  ".join(points)))


def doppler_table(settings, level, runs):
    print("Doppler of %d word units (%.1f chips/s at 100 MHz, %.1f ppm of 2 Mcps): one sub-chip over %d cycles"
          % (DOPPLER, doppler_hz(DOPPLER, 10.0), doppler_hz(DOPPLER, 10.0) / 2.0, DOPPLER_SPAN))
    grade_word = CLOCKS[1][2]
    lowest = Level("rule", False, 300, 600.0)
    for offset in (0, DOPPLER, 2 * DOPPLER):
        error = doppler_loads(grade_word, offset, False, LONGEST_INTEGRATION // SPACING, lowest, runs)
        near = error[np.abs(error) <= 2]
        print("  T4B at -6 dB, %d samples, Doppler %5d: load within 1 sub-chip %.4f, within 2 %.4f, mean of those "
              "%+.3f" % (LONGEST_INTEGRATION // SPACING, offset, np.mean(np.abs(error) <= 1),
                         np.mean(np.abs(error) <= 2), float(np.mean(near))))
    print("  tracking at %s, %s: lag before the integrator takes the Doppler over" % (level, settings))
    for name, period_ns, freq_word in CLOCKS:
        loop = linear_loop(settings, level, period_ns)
        expected = DOPPLER * 2.0 ** settings.kp / loop.gain
        trace = simulate(freq_word, settings, level, 200, 96, lead=0.0, word_offsets=DOPPLER)
        lead = trace.leads[32:]
        print("  %-9s linear %.3f sub-chips, simulated mean %.3f, worst %.3f, E-L mean %.0f, integrator time "
              "constant %d updates (%.0f ms), losses %d"
              % (name, -expected, float(lead.mean()), float(np.abs(lead).max()), float(trace.errors[32:].mean()),
                 2 ** (settings.ki - settings.kp), 2 ** (settings.ki - settings.kp) * loop.update_s * 1e3,
                 trace.losses()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=int, default=200)
    parser.add_argument("--updates", type=int, default=1000)
    parser.add_argument("--doppler-runs", type=int, default=2000)
    arguments = parser.parse_args()
    for settings in (RELEASED, RESET):
        loop_table(settings)
    for settings in (RELEASED, RESET):
        lock_table(settings, arguments.runs, arguments.updates)
    lattice_table(RELEASED)
    response_table(RELEASED, TESTBENCH_LEVELS[0], arguments.runs)
    response_table(RESET, SPECIFICATION_LEVELS[3], arguments.runs)
    doppler_table(GRADE, TESTBENCH_LEVELS[3], arguments.doppler_runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
