import shutil
import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases
import pfp_model as model
from pfp_model import Config

GENERATOR = Path(__file__).resolve().parent / "gen_cases.py"


def idle(count):
    return [(0, 0, 0)] * count


def pulse(envs, times=None):
    times = times or [None] * len(envs)
    return [(0, 0, env) if time is None else (1, time, env) for env, time in zip(envs, times)]


# SOLVE AND REPLAY

class FitTest(unittest.TestCase):
    def test_two_edges(self):
        fit = model.fit_edges([1000, 5000])
        self.assertEqual(fit.period, 4000 * 256)
        self.assertEqual(fit.intercept, 1000 * 256)
        self.assertEqual(fit.length, 20)
        self.assertEqual(model.residual_fractions([1000, 5000], fit), [0, 0])

    def test_three_edges_floor(self):
        # Sx = 3, Sxx = 5, D = 6, S0 = 4, Sxy = 7, Na = 9, Nb = -1
        fit = model.fit_edges([0, 1, 3])
        self.assertEqual(fit.period, 384)
        self.assertEqual(fit.intercept, -43)   # floor(-256 / 6), not -42
        self.assertEqual(fit.length, 9)
        self.assertEqual(fit.reciprocal, (1 << 25) // 3)
        # residuals 43, -85, 43 in 2^-8 LSB against a period of 384
        self.assertEqual(model.residual_fractions([0, 1, 3], fit), [57, -113, 57])

    def test_perfect_line(self):
        times = [123456 + 4100 * i for i in range(50)]
        fit = model.fit_edges(times)
        self.assertEqual(fit.period, 4100 * 256)
        self.assertEqual(fit.intercept, 123456 * 256)
        self.assertEqual(model.residual_fractions(times, fit), [0] * 50)

    def test_fraction_close_to_exact(self):
        times = [4096 * i + (37 * i * i) % 900 for i in range(40)]
        fit = model.fit_edges(times)
        for i, t in enumerate(times):
            exact = Fraction(t * 256 - fit.intercept - i * fit.period, fit.period) * 512
            fraction = model.residual_fraction(t, i, fit)
            self.assertLessEqual(abs(fraction - exact), 1)

    def test_outlier_clamped(self):
        times = [4096 * i for i in range(8)]
        times[7] += 6000
        fit = model.fit_edges(times)
        fractions = model.residual_fractions(times, fit)
        self.assertEqual(fractions[7], 255)
        self.assertTrue(all(-255 <= f <= 255 for f in fractions))


# DETECTOR AND BANKS

class DetectorTest(unittest.TestCase):
    def test_single_pulse(self):
        config = Config(min_width=2, pretrig=3, bin_width=1, run_pulses=1)
        samples = idle(3) + pulse([0], [500]) + idle(1) + pulse([200, 100, 0], [10, 20, None]) + idle(2)
        result = model.run(samples, config)
        self.assertEqual(len(result.pulses), 1)
        only = result.pulses[0]
        self.assertEqual((only.start, only.end, only.gate_open, only.peak), (5, 7, 6, 200))

        # positions count from sample 2, and the edge at sample 3 is masked
        self.assertEqual(only.edge_times, [3 * 4096 + 10, 4 * 4096 + 20])
        banks = result.banks
        self.assertEqual(banks.sample_count[:6], [1, 1, 1, 1, 1, 0])
        self.assertEqual(banks.edge_count[:6], [0, 0, 0, 1, 1, 0])
        self.assertEqual(banks.env_sum[:5], [0, 0, 0, 200, 100])
        self.assertEqual(banks.env_sq[3], 40000)

        period = (4096 + 10) * 256
        expected = (5 << 44) | (2 << 32) | (((period + 8) >> 4) << 8) | 200
        self.assertEqual(result.records, [expected])

    def test_discard_before_min_width(self):
        config = Config(min_width=3, run_pulses=1)
        samples = idle(2) + pulse([200, 200, 10, 200, 90, 90, 0]) + idle(1)
        result = model.run(samples, config)
        self.assertEqual(result.discarded, 1)
        self.assertEqual([p.start for p in result.pulses], [5])
        self.assertEqual(result.pulses[0].width, 3)

    def test_pretrig_clipped_at_previous_end(self):
        config = Config(min_width=1, pretrig=4, bin_width=1, run_pulses=2)
        samples = idle(10) + pulse([200, 0, 0, 150, 0]) + idle(1)
        result = model.run(samples, config)
        self.assertEqual([(p.start, p.end) for p in result.pulses], [(10, 11), (13, 14)])
        # first pulse covers positions 0..4, second starts at sample 11 = position 2
        self.assertEqual(result.banks.sample_count[:6], [1, 1, 2, 2, 2, 0])
        self.assertEqual(result.banks.env_sum[:5], [0, 0, 0, 0, 350])

    def test_pretrig_clipped_at_sample_zero(self):
        # the pulse opens at sample 2 with H = 4, so e_prev = 0 after reset leaves
        # positions 0 and 1 out of the live stream
        config = Config(min_width=1, pretrig=4, bin_width=1, run_pulses=1)
        samples = idle(2) + pulse([200, 150, 0], [None, 77, None]) + idle(1)
        result = model.run(samples, config)
        only = result.pulses[0]
        self.assertEqual((only.start, only.end), (2, 4))
        self.assertEqual(only.edge_times, [5 * 4096 + 77])
        banks = result.banks
        self.assertEqual(banks.sample_count[:7], [0, 0, 1, 1, 1, 1, 0])
        self.assertEqual(banks.env_sum[:6], [0, 0, 0, 0, 200, 150])
        self.assertEqual(banks.edge_count[:6], [0, 0, 0, 0, 0, 1])

    def test_edge_limits(self):
        config = Config(min_width=1, pretrig=0, bin_width=16, run_pulses=1)
        length = 65540
        times = [None] * length
        for k in (65534, 65535, 65536, 65537):
            times[k] = 7
        samples = idle(1) + pulse([200] * length + [0], times + [None])
        result = model.run(samples, config)
        self.assertEqual(result.pulses[0].edge_total, 2)
        self.assertEqual(result.records[0] >> 32 & 0xFFF, 4095)

        many = pulse([200] * 700 + [0], [100] * 700 + [None])
        result = model.run(idle(1) + many, config)
        self.assertEqual(result.pulses[0].edge_total, 512)
        self.assertEqual(sum(result.banks.edge_count), 512)
        self.assertEqual(sum(result.banks.sample_count), 700)

    def test_one_edge_keeps_residual_banks(self):
        config = Config(min_width=1, run_pulses=1)
        result = model.run(idle(2) + pulse([200, 200, 0], [None, 9, None]), config)
        self.assertIsNone(result.pulses[0].fit)
        self.assertEqual(result.records[0] >> 8 & 0xFFFFFF, 0)
        self.assertEqual(sum(result.banks.edge_count), 1)
        self.assertEqual(result.banks.res_sq, [0] * model.BINS)

    def test_untagged_pulse_has_record_only(self):
        config = Config(min_width=1, run_pulses=1)
        samples = idle(2) + pulse([200, 0]) + idle(200) + pulse([210, 0]) + idle(1)
        result = model.run(samples, config)
        self.assertEqual([p.tagged for p in result.pulses], [True, False])
        self.assertEqual(len(result.records), 2)
        self.assertEqual(sum(result.banks.sample_count), 1)

    def test_echoes_after_long_pulse(self):
        config = Config(min_width=1, run_pulses=2)
        samples = (idle(2) + pulse([200] * 100 + [0], [50] * 100 + [None]) + idle(3)
                   + pulse([200, 0]) + idle(3) + pulse([200, 0]) + idle(1))
        for drain in (1, 40, 200):
            result = model.run(samples, config, drain_cycles=drain)
            self.assertEqual([p.dropped for p in result.pulses], [False, False, True])
        self.assertEqual(len(result.records), 2)

    def test_full_bin(self):
        config, stim = gen_cases.case_full()
        banks = model.run(stim.samples, config).banks
        words = banks.words()
        self.assertEqual(banks.sample_count[0], 65536)
        self.assertEqual(banks.edge_count[0], 65536)
        self.assertEqual(words[0], (1 << 25) | (1 << 24) | 65536 * 255)
        self.assertEqual(words[512], 65536 * 255 * 255)
        self.assertEqual(words[1024], 0)
        self.assertEqual(banks.sample_count[1:], [0] * 511)


# CASE FILES

class CaseFileTest(unittest.TestCase):
    def run_generator(self, *args):
        return subprocess.run([sys.executable, str(GENERATOR), *args],
                              capture_output=True, text=True).returncode

    def test_checker_rejects_perturbed_expectation(self):
        with tempfile.TemporaryDirectory() as folder:
            self.assertEqual(self.run_generator("basic", "--quick", "--out", folder), 0)
            self.assertEqual(self.run_generator("basic", "--quick", "--check", "--out", folder), 0)

            bank = Path(folder) / "basic.bank.hex"
            lines = bank.read_text().splitlines(keepends=True)
            lines[1 + 2 * 512 + 3] = f"{int(lines[1 + 2 * 512 + 3], 16) + 1:08x}\n"
            bank.write_text("".join(lines))
            self.assertEqual(self.run_generator("basic", "--quick", "--check", "--out", folder), 1)

    def test_committed_cases_match_model(self):
        folder = gen_cases.CASE_DIR
        if not folder.exists():
            self.fail(f"{folder} is missing")
        self.assertEqual(self.run_generator("--quick", "--check", "--out", str(folder)), 0)


if __name__ == "__main__":
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    outcome = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(outcome.failures) + len(outcome.errors)
    print(f"{outcome.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed or not outcome.testsRun else 0)
