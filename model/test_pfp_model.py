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


def period_field(times):
    """Record period of a least-squares fit of any number of edges."""
    n = len(times)
    sxy = sum(i * t for i, t in enumerate(times))
    sx = n * (n - 1) // 2
    sxx = (n - 1) * n * (2 * n - 1) // 6
    period = ((n * sxy - sx * sum(times)) * 256) // (n * sxx - sx * sx)
    return (period + 8) >> 4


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
        # release 1.0's rule, so that the lone edge shows in edge_count where it lands
        result = model.run(samples, config, count_unfitted=True)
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
        samples = idle(2) + pulse([200, 200, 0], [None, 9, None])
        for count_unfitted in (False, True):
            result = model.run(samples, config, count_unfitted=count_unfitted)
            self.assertIsNone(result.pulses[0].fit)
            self.assertEqual(result.records[0] >> 8 & 0xFFFFFF, 0)
            self.assertEqual(result.banks.res_sum, [0] * model.BINS)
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


# EDGES OF PULSES WITHOUT A FIT

def residual_counts(result, config):
    """Residuals added to each bin, counted from the pulses."""
    counts = [0] * result.banks.depth
    for p in result.tagged:
        if p.fit is None:
            continue
        for t in p.edge_times:
            bin_index = (t >> 12) // config.bin_width
            if bin_index < result.banks.depth:
                counts[bin_index] += 1
    return counts


def lone_edge_counts(result, config):
    """Edges of tagged one-edge pulses in each bin."""
    counts = [0] * result.banks.depth
    for p in result.tagged:
        if p.edge_total == 1:
            bin_index = (p.edge_times[0] >> 12) // config.bin_width
            if bin_index < result.banks.depth:
                counts[bin_index] += 1
    return counts


class UnfittedEdgeTest(unittest.TestCase):
    def test_rules_on_one_and_two_edges(self):
        config = Config(min_width=1, run_pulses=3)
        samples = (idle(2) + pulse([200, 200, 0], [None, 9, None]) + idle(100)
                   + pulse([200, 200, 0], [30, 40, None]) + idle(100)
                   + pulse([200, 200, 0]) + idle(2))
        fitted = model.run(samples, config)
        release = model.run(samples, config, count_unfitted=True)
        self.assertEqual([p.edge_total for p in fitted.tagged], [1, 2, 0])
        self.assertEqual(fitted.banks.edge_count[:3], [1, 1, 0])
        self.assertEqual(release.banks.edge_count[:3], [1, 2, 0])
        self.assertEqual(fitted.banks.sample_count[:3], [3, 3, 0])
        self.assertEqual(release.banks.sample_count, fitted.banks.sample_count)
        self.assertEqual(release.banks.env_sum, fitted.banks.env_sum)
        self.assertEqual(release.banks.env_sq, fitted.banks.env_sq)
        self.assertEqual(release.banks.res_sum, fitted.banks.res_sum)
        self.assertEqual(release.banks.res_sq, fitted.banks.res_sq)
        self.assertEqual(release.records, fitted.records)

    def test_untagged_one_edge_pulse(self):
        config = Config(min_width=1, run_pulses=1)
        samples = idle(2) + pulse([200, 200, 0], [5, 6, None]) + idle(100) + pulse([200, 0], [7, None]) + idle(2)
        for count_unfitted in (False, True):
            banks = model.run(samples, config, count_unfitted=count_unfitted).banks
            self.assertEqual(banks.edge_count[:2], [1, 1])

    def test_one_edge_case_bin_zero(self):
        words = {}
        for count_unfitted in (False, True):
            _, _, result = gen_cases.build("one_edge", count_unfitted)
            bank_words = result.banks.words()
            words[count_unfitted] = [bank_words[bank * 512] for bank in (2, 3, 4)]
        self.assertEqual(words[True], [0x00020002, 0x00000012, 0x00000144])
        self.assertEqual(words[False], [0x00010002, 0x00000012, 0x00000144])

    def test_edge_count_holds_the_residuals(self):
        for name in gen_cases.ALL_CASES:
            config, samples, fitted = gen_cases.build(name)
            release = gen_cases.run_case_model(name, samples, config, count_unfitted=True)
            residuals = residual_counts(fitted, config)
            lone = lone_edge_counts(fitted, config)
            self.assertEqual(fitted.banks.edge_count, residuals, name)
            self.assertEqual(release.banks.edge_count, [a + b for a, b in zip(residuals, lone)], name)

            # a fitted file is written exactly where a lone edge reaches a bin
            differs = fitted.banks.words() != release.banks.words()
            self.assertEqual(differs, any(lone), name)
            fitted_file = gen_cases.CASE_DIR / f"{name}.fitted.bank.hex"
            self.assertEqual(fitted_file.exists(), differs, name)


# LONG-BURST DERIVATIVE

class PartTest(unittest.TestCase):
    def test_sum_widths(self):
        self.assertEqual(model.Part(512).sum_bits(), {"S0": 37, "S1": 46, "Sx": 17, "Sxx": 26, "D": 33})
        self.assertEqual(model.Part(1024).sum_bits(), {"S0": 38, "S1": 48, "Sx": 19, "Sxx": 29, "D": 37})

    def test_ports_and_registers(self):
        release, long = model.Part(512), model.Part(1024)
        self.assertEqual((release.chip_id, long.chip_id), (0x50465031, 0x5046504C))
        self.assertEqual(release.bank_address(4, 511), 0x19FF)
        self.assertEqual(long.bank_address(4, 1023), 0x23FF)
        self.assertEqual(long.bank_address(1, 0), 0x1400)
        self.assertEqual((release.first_unmapped, long.first_unmapped), (0x1A00, 0x2400))
        self.assertEqual((release.ring_bits, long.ring_bits), (10, 11))
        self.assertEqual((release.clear_cycles, long.clear_cycles), (512, 1024))
        with self.assertRaises(AssertionError):
            model.Part(2048)


class LongDepthTest(unittest.TestCase):
    def test_edge_limit(self):
        config = Config(min_width=1, pretrig=0, bin_width=2, run_pulses=1)
        many = idle(1) + pulse([200] * 1100 + [0], [100] * 1100 + [None])
        for depth, kept in ((512, 512), (1024, 1024)):
            result = model.run(many, config, depth=depth)
            self.assertEqual(result.pulses[0].edge_total, kept)
            self.assertEqual(sum(result.banks.edge_count), kept)
            self.assertEqual(len(result.banks.words()), 5 * depth)

    def test_last_bins(self):
        # positions 16,368 to 16,383 fill bin 1,023, and 16,384 on are dropped
        config = Config(min_width=1, pretrig=0, bin_width=16, run_pulses=1)
        length = 16384 + 20
        times = [None] * length
        for k in (16367, 16368, 16383, 16384):
            times[k] = 5
        result = model.run(idle(1) + pulse([150] * length + [0], times + [None]), config, depth=1024)
        banks = result.banks
        self.assertEqual(banks.sample_count[1022:], [16, 16])
        self.assertEqual(banks.edge_count[1022:], [1, 2])
        self.assertEqual(sum(banks.sample_count), 16384)
        self.assertEqual(result.pulses[0].edge_total, 4)

    def test_widest_fit(self):
        times = [(65535 - 1023 + i) * 4096 + 4095 for i in range(1024)]
        fit = model.fit_edges(times, 1024)
        self.assertEqual(fit.period, 4096 * 256)
        self.assertEqual(fit.intercept, times[0] * 256)
        with self.assertRaises(AssertionError):
            model.fit_edges(times, 512)

    def test_ring_held(self):
        config = Config(min_width=1, run_pulses=4096)
        samples = idle(1)
        for _ in range(1027):
            samples += pulse([200, 0]) + idle(60)
        for depth in (512, 1024):
            result = model.run(samples, config, depth=depth, ring_held=True)
            self.assertEqual(len(result.records), depth)
            self.assertEqual(len(result.ring_dropped), 1027 - depth)
            self.assertEqual(result.records, [p.record() for p in result.finished[:depth]])
        self.assertEqual(len(model.run(samples, config, depth=1024).records), 1027)

    def test_release_cases_stand_at_long_depth(self):
        # every release case but edges gives the same records at depth 1,024,
        # with the bins above 511 clear, so the derivative's bench runs them
        for name, builder in gen_cases.CASES.items():
            config, stim = builder()
            release = model.run(stim.samples, config)
            long = model.run(stim.samples, config, depth=1024)
            words = long.banks.words()
            widened = []
            for bank in range(5):
                widened += release.banks.words()[bank * 512:(bank + 1) * 512] + [0] * 512
            same = release.records == long.records and widened == words
            self.assertEqual(same, name != "edges", name)

    def test_long_cases_reach_their_limits(self):
        _, _, sums = gen_cases.build("long_sums")
        times = sums.pulses[0].edge_times
        self.assertEqual(len(times), 1024)
        self.assertEqual(sum(times).bit_length(), 38)

        config, samples, edges = gen_cases.build("long_edges")
        last = edges.pulses[-1]
        self.assertEqual(last.edge_total, 1024)
        masked = (last.end - 1 - last.start + config.pretrig) * 4096 + samples[last.end - 1][1]
        self.assertNotEqual(period_field(last.edge_times + [masked]), last.record() >> 8 & 0xFFFFFF)
        self.assertEqual(period_field(last.edge_times), last.record() >> 8 & 0xFFFFFF)
        self.assertEqual([p.edge_total for p in edges.pulses if p.edge_total > 512], [1024, 1024, 1024])

        _, _, bins = gen_cases.build("long_bins")
        words = bins.banks.words()
        self.assertTrue(all(words[bank * 1024 + 1023] for bank in range(5)))

        for name in ("long_finish", "long_finish16"):
            _, _, finish = gen_cases.build(name)
            self.assertEqual([p.edge_total for p in finish.pulses], [2, 64, 512, 513, 1024])

        _, _, ring = gen_cases.build("long_ring")
        self.assertEqual((len(ring.records), len(ring.ring_dropped), len(ring.dropped)), (1024, 3, 0))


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

    def test_checker_rejects_perturbed_long_expectation(self):
        with tempfile.TemporaryDirectory() as folder:
            self.assertEqual(self.run_generator("long_clear", "--quick", "--out", folder), 0)
            bank = Path(folder) / "long_clear.bank.hex"
            lines = bank.read_text().splitlines(keepends=True)
            self.assertEqual(len(lines), 1 + 5 * 1024)
            lines[1 + 5 * 1024 - 1] = "00000001\n"
            bank.write_text("".join(lines))
            self.assertEqual(self.run_generator("long_clear", "--quick", "--check", "--out", folder), 1)
            self.assertEqual(self.run_generator("long_clear", "--depth", "512", "--quick", "--out", folder), 2)

    def test_checker_rejects_fitted_file_faults(self):
        with tempfile.TemporaryDirectory() as folder:
            self.assertEqual(self.run_generator("one_edge", "basic", "--quick", "--out", folder), 0)
            self.assertEqual(self.run_generator("one_edge", "basic", "--quick", "--check", "--out", folder), 0)
            fitted = Path(folder) / "one_edge.fitted.bank.hex"
            release = Path(folder) / "one_edge.bank.hex"
            self.assertNotEqual(fitted.read_text(), release.read_text())

            # missing
            text = fitted.read_text()
            fitted.unlink()
            self.assertEqual(self.run_generator("one_edge", "--quick", "--check", "--out", folder), 1)

            # release 1.0's words in its place
            fitted.write_text(release.read_text())
            self.assertEqual(self.run_generator("one_edge", "--quick", "--check", "--out", folder), 1)
            fitted.write_text(text)
            self.assertEqual(self.run_generator("one_edge", "--quick", "--check", "--out", folder), 0)

            # a case whose banks agree under both rules, and the writer removes the file
            stray = Path(folder) / "basic.fitted.bank.hex"
            shutil.copy(Path(folder) / "basic.bank.hex", stray)
            self.assertEqual(self.run_generator("basic", "--quick", "--check", "--out", folder), 1)
            self.assertEqual(self.run_generator("basic", "--quick", "--out", folder), 0)
            self.assertFalse(stray.exists())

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
