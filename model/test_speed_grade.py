import unittest

import numpy as np

import acquisition_study as study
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


if __name__ == "__main__":
    unittest.main()
