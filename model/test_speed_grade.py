import unittest

import numpy as np

import acquisition_study as study
import dll_study
import ranging_model as model

GRADE_WORD = 85899346  # 2 Mcps at 100 MHz
GRADE = study.Lattice(GRADE_WORD)

# Folded samples N = N_self + N_noise * sigma^2 / A^2 that resolve 0.99 of start states at 100 MHz.
# N_self is set by the chips that the samples span, so it is larger than at 83.33 MHz, and N_noise
# is not.
GRADE_RULE = {False: (7424, 8200), True: (2304, 400)}


def grade_samples(t2b, amplitude, sigma):
    self_part, noise_part = GRADE_RULE[bool(t2b)]
    return int(np.ceil(self_part + noise_part * (sigma / float(amplitude)) ** 2))


def resolved_fraction(t2b, samples, amplitude, sigma, runs, seed, freq_nom=GRADE_WORD):
    """Random start states with the received code at 2 Mcps and the local NCO at freq_nom."""
    rng = np.random.default_rng(seed)
    starts, leads = study.random_states(rng, runs)
    local = model.batch_positions(starts, samples, freq_word=freq_nom)
    received = model.batch_positions((starts - leads) % model.SPAN, samples, freq_word=GRADE_WORD)
    noise = np.rint(rng.normal(0.0, sigma, local.shape)).astype(np.int64)
    values = model.batch_samples(received, np.zeros(runs, dtype=np.int64), amplitude, noise, t2b)
    _, _, found, subchip, _ = model.batch_resolve(model.batch_profiles(local, values))
    return np.mean(study.resolved(found, subchip, leads))


class GradeRuleTest(unittest.TestCase):

    def test_rule_at_bench_level(self):
        """At amplitude 1000 and sigma 150 the grade's integration resolves at least 0.98 of 1,000
        random start states in each mode, and half of it resolves less than 0.95."""
        for t2b in (True, False):
            samples = grade_samples(t2b, 1000, 150.0)
            self.assertGreaterEqual(resolved_fraction(t2b, samples, 1000, 150.0, 1000, 31), 0.98)
            self.assertLess(resolved_fraction(t2b, samples // 2, 1000, 150.0, 1000, 32), 0.95)

    def test_released_dwells_fall_short(self):
        """The six T4B dwells of 4,096 cycles that the released rule gives at this level resolve
        under 0.99 at 100 MHz, because they span a sixth fewer chips."""
        dwells = int(np.ceil(model.acquisition_samples(False, 1000, 150.0) / 1024))
        self.assertEqual(dwells, 6)
        self.assertLess(resolved_fraction(False, 1024 * dwells, 1000, 150.0, 1000, 33), 0.99)

    def test_reset_word_never_acquires(self):
        """With FREQ_NOM left at its reset value the local code runs at 2.4 Mcps and slips about 16
        chips a dwell, so no start state resolves."""
        samples = grade_samples(True, 1000, 150.0)
        fraction = resolved_fraction(True, samples, 1000, 150.0, 200, 34, freq_nom=model.FREQ_NOM_RESET)
        self.assertLess(fraction, 0.01)


class GradeLatticeTest(unittest.TestCase):
    """One sample every 0.64 sub-chips, 16/25 exactly: the lattice repeats every 25 samples (2 chips)
    and shares no factor with C4."""

    def test_lattice(self):
        self.assertEqual((GRADE.classes, GRADE.repeat, GRADE.pattern_chips), (16, 25, 30))

    def test_c4_limit_profile(self):
        """C4 peaks on its true phase in all 16 lattice classes, in both modes, and every phase
        outside the rounding window stays at least 0.45 below the peak."""
        offsets, margins = study.c4_mean_offsets(lattice=GRADE)
        self.assertFalse(offsets.any())
        self.assertGreater(margins.min(), 0.45)
        self.assertFalse(study.c4_mean_offsets(True, GRADE)[0].any())

    def test_every_start_state(self):
        """Every lattice class at every chip residue modulo 30, noise-free over 16 dwells: n and s
        are resolved, and C4 sits on the range clock, or one sub-chip from it with a fractional
        lead."""
        for fractional in (False, True):
            classes, chips, deviations, good, _ = study.start_states(None, 16384, seed=6, fractional=fractional,
                                                                     lattice=GRADE)
            self.assertEqual(good.size, 480)
            self.assertTrue(good.all(), "unresolved in %d of %d states" % (np.count_nonzero(~good), good.size))
            c4 = deviations[:, 3] - deviations[:, 0]
            self.assertLessEqual(np.abs(c4).max(), 1 if fractional else 0)


class GradeLoopTest(unittest.TestCase):
    """DLL_CFG and LOCK_CFG at the 100 MHz word against 83.33 MHz."""

    def test_block_simulation_matches_model(self):
        """The study's block-at-a-time loop gives the model's updates exactly, noise-free."""
        level = dll_study.Level("check", True, 1500)
        for _, _, word in dll_study.CLOCKS:
            for settings in (dll_study.RELEASED, dll_study.RESET):
                start = model.CodeNco(word, 0x12345678, 4321)
                dll, _ = model.track(settings.config(word, True), 1.0, 4 * settings.samples * 12, amplitude=1500,
                                     start=start)
                trace = dll_study.simulate(word, settings, level, 1, 12, lead=1.0, starts=[start.position()])
                self.assertEqual([update[0] for update in dll.updates], list(trace.errors[:, 0]))
                self.assertEqual([update[1] for update in dll.updates], list(trace.words[:, 0]))
                self.assertEqual([update[2] for update in dll.updates], list(trace.locked[:, 0]))

    def test_same_loop_per_update(self):
        """The slope of the model's E - L and the loop per update are those of 83.33 MHz, so the
        bandwidth in Hz follows the clock."""
        self.assertEqual(dll_study.CLOCKS[1][2], GRADE_WORD)
        level = dll_study.TESTBENCH_LEVELS[0]
        settings = dll_study.GRADE
        loops = [dll_study.linear_loop(settings, level, period_ns) for _, period_ns, _ in dll_study.CLOCKS]
        self.assertTrue(np.allclose(loops[0].matrix, loops[1].matrix))
        self.assertAlmostEqual(loops[1].noise_bandwidth() / loops[0].noise_bandwidth(), 1.2, places=6)
        rng = np.random.default_rng(9)
        quiet = dll_study.Level("check", True, 1500)
        for _, _, word in dll_study.CLOCKS:
            local = model.batch_positions(rng.integers(0, model.SPAN, 2000), settings.samples, freq_word=word)
            lag = dll_study.errors(local, np.full(2000, -(1 << 28)), quiet, rng).mean()
            lead = dll_study.errors(local, np.full(2000, 1 << 28), quiet, rng).mean()
            self.assertAlmostEqual((lag - lead) / loops[0].gain, 1.0, delta=0.03)

    def test_lattice_staircase(self):
        """At one lattice phase E - L steps every 0.32 sub-chips at the 100 MHz word, against 0.064 at
        83.33 MHz."""
        self.assertEqual(dll_study.lattice_steps(dll_study.CLOCKS[0][2]), (0.064, 125))
        self.assertEqual(dll_study.lattice_steps(GRADE_WORD), (0.32, 25))

    def test_grade_settings_hold(self):
        """The released values lock at the 100 MHz word and stay locked over 300 updates at the
        testbench's T4B level, where the staircase is highest against LOCK_TOL, and at -6 dB."""
        settings = dll_study.GRADE
        for level in (dll_study.TESTBENCH_LEVELS[1], dll_study.SPECIFICATION_LEVELS[2]):
            loop = dll_study.linear_loop(settings, level, 10.0)
            settle = dll_study.settle_updates(loop)
            trace = dll_study.simulate(GRADE_WORD, settings, level, 60, settle + 300, lead=1.0, seed=21)
            figures = dll_study.LockFigures(GRADE_WORD, settings, level, trace, settle)
            self.assertEqual(figures.locked, 1.0)
            self.assertEqual(figures.losses, 0)
            self.assertLess(figures.largest, 0.85 * settings.lock_tol)
            self.assertGreater(figures.margin, 4.5)

    def test_reset_settings_lose_lock(self):
        """The reset values of DLL_CFG and LOCK_CFG lose lock again and again at either word."""
        settings = dll_study.RESET
        level = dll_study.SPECIFICATION_LEVELS[0]
        for _, period_ns, word in dll_study.CLOCKS:
            loop = dll_study.linear_loop(settings, level, period_ns)
            settle = dll_study.settle_updates(loop)
            trace = dll_study.simulate(word, settings, level, 40, settle + 300, lead=1.0, seed=22)
            self.assertGreater(trace.losses(settle), 40)

    def test_doppler(self):
        """The implied Doppler moves the code one sub-chip from the middle of the longest
        integration to its load. The -6 dB T4B row then still loads within two sub-chips, and with
        twice that Doppler it does not. In tracking the loop lags by Doppler / slope."""
        self.assertEqual(dll_study.DOPPLER, 6285)
        level = dll_study.Level("rule", False, 300, 600.0)
        samples = dll_study.LONGEST_INTEGRATION // 4
        within = [np.mean(np.abs(dll_study.doppler_loads(GRADE_WORD, offset, False, samples, level, 300)) <= 2)
                  for offset in (dll_study.DOPPLER, 2 * dll_study.DOPPLER)]
        self.assertGreater(within[0], 0.97)
        self.assertLess(within[1], 0.7)
        level = dll_study.TESTBENCH_LEVELS[3]
        settings = dll_study.GRADE
        trace = dll_study.simulate(GRADE_WORD, settings, level, 60, 64, word_offsets=dll_study.DOPPLER, seed=23)
        expected = dll_study.DOPPLER / dll_study.slope(settings, level)
        self.assertAlmostEqual(-trace.leads[16:].mean() / expected, 1.0, delta=0.4)
        self.assertTrue(trace.locked[8:].all())


if __name__ == "__main__":
    unittest.main()
