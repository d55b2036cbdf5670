import math
import os
import re
import sys
import unittest

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases
import ldpc_model as model

# copies run outside model/ (mutants) set LDPC_DEC_RTL
RTL = os.environ.get("LDPC_DEC_RTL", os.path.join(HERE, "..", "rtl"))
CONJUGATE = np.array([1, -1, -1, -1, -1, -1, -1, -1])


def inverse(y):
    return y * CONJUGATE / np.sum(y * y, axis=-1, keepdims=True)


def code_points(bits):
    return (1.0 - 2.0 * np.asarray(bits)) / math.sqrt(8.0)


def rtl_text(name):
    with open(os.path.join(RTL, name)) as handle:
        return handle.read()


def declared_width(name, signal):
    match = re.search(r"logic\s+(?:signed\s+)?\[(\d+):0\]\s+" + signal + r"\b", rtl_text(name))
    if match is None:
        raise AssertionError(f"no declaration of {signal} in {name}")
    return int(match.group(1)) + 1


def scaled_llr(product, divisor):
    """rnd(p D, 24) on Python integers."""
    magnitude = (abs(int(product)) * int(divisor) + (1 << 23)) >> 24
    return -magnitude if product < 0 else magnitude


def float_boxplus(a, b):
    return 2.0 * math.atanh(math.tanh(a / 2.0) * math.tanh(b / 2.0))


def one_layer(degree_one, edges):
    """Decode one lane of a single layer, one iteration, first-iteration messages."""
    layer = [(k, column, 0) for k, column in enumerate(range(len(edges)))]
    core = np.zeros((model.CORE_COLUMNS, 1), dtype=np.int64)
    for k, q in enumerate(edges):
        core[k, 0] = q
    l1 = np.zeros((model.LAYERS, 1), dtype=np.int64)
    l1[0, 0] = degree_one
    posterior, _ = model.decode(core, l1, [layer], 1, 1)
    return [int(posterior[k, 0]) - q for k, q in enumerate(edges)]


class NumberFormats(unittest.TestCase):

    def test_round_half_away_from_zero(self):
        cases = {
            (3 << 23, 24): 2, (-(3 << 23), 24): -2,
            ((1 << 23) - 1, 24): 0, (1 << 23, 24): 1, (-(1 << 23), 24): -1,
            (5, 1): 3, (-5, 1): -3, (6, 2): 2, (-6, 2): -2, (-2, 2): -1, (0, 24): 0,
        }
        for (x, k), expected in cases.items():
            self.assertEqual(int(model.rnd(x, k)), expected, (x, k))

    def test_symmetric_saturation(self):
        for width, limit in ((8, 127), (6, 31), (5, 15)):
            self.assertEqual(int(model.sat(1000, width)), limit)
            self.assertEqual(int(model.sat(-1000, width)), -limit)
            self.assertEqual(int(model.sat(-(limit + 1), width)), -limit)
            self.assertEqual(int(model.sat(limit, width)), limit)
            values = np.arange(-300, 301)
            np.testing.assert_array_equal(model.sat(-values, width), -model.sat(values, width))

    def test_llr_saturates_symmetrically(self):
        samples = np.array([[2047, 0, 0, 0, 0, 0, 0, 0], [-2047, 0, 0, 0, 0, 0, 0, 0]])
        coeffs = np.array([[2047, 0, 0, 0, 0, 0, 0, 0]] * 2)
        raw = model.front_end_llr(samples, coeffs, 0xFFFF)
        self.assertEqual(int(model.sat(raw[0, 0], 8)), 127)
        self.assertEqual(int(model.sat(raw[1, 0], 8)), -127)
        self.assertEqual(int(model.sat(raw[1, 0], 6)), -31)


SPEC_TRIPLES = ((1, 2, 3), (1, 4, 5), (1, 7, 6), (2, 4, 6), (2, 5, 7), (3, 4, 7), (3, 6, 5))


class Octonions(unittest.TestCase):

    def basis(self, i):
        vector = np.zeros(8, dtype=np.int64)
        vector[i] = 1
        return vector

    def test_triples(self):
        for i, j, k in SPEC_TRIPLES:
            for a, b, c in ((i, j, k), (j, k, i), (k, i, j)):
                np.testing.assert_array_equal(model.octonion_product(self.basis(a), self.basis(b)), self.basis(c))
                np.testing.assert_array_equal(model.octonion_product(self.basis(b), self.basis(a)), -self.basis(c))
        for i in range(1, 8):
            np.testing.assert_array_equal(model.octonion_product(self.basis(i), self.basis(i)), -self.basis(0))
            np.testing.assert_array_equal(model.octonion_product(self.basis(0), self.basis(i)), self.basis(i))

    def test_every_product_is_a_unit(self):
        sign, index = model.OCT_SIGN, model.OCT_INDEX
        for i in range(8):
            self.assertEqual(sorted(index[i].tolist()), list(range(8)))
            self.assertEqual(sorted(index[:, i].tolist()), list(range(8)))
        self.assertTrue(np.all(np.abs(sign) == 1))

    def test_norm_is_multiplicative(self):
        generator = np.random.default_rng(11)
        left = generator.integers(-2048, 2048, size=(2000, 8))
        right = generator.integers(-2048, 2048, size=(2000, 8))
        product = model.octonion_product(left, right)
        np.testing.assert_array_equal(
            np.sum(product.astype(object) ** 2, axis=1),
            np.sum(left.astype(object) ** 2, axis=1) * np.sum(right.astype(object) ** 2, axis=1))

    def test_rotation_recovers_code_word(self):
        # c x is about 2047 |x| u when c = 2047 u conj(x) / |x|
        generator = np.random.default_rng(12)
        x = generator.normal(size=(500, 8))
        u = np.where(generator.integers(0, 2, size=(500, 8)) == 1, -1.0, 1.0) / math.sqrt(8.0)
        norm = np.linalg.norm(x, axis=1, keepdims=True)
        conj = x * np.array([1, -1, -1, -1, -1, -1, -1, -1])
        c = model.octonion_product(np.round(u * 1e6).astype(np.int64), np.round(conj * 1e6).astype(np.int64))
        rotated = model.octonion_product(c, np.round(x * 1e6).astype(np.int64)) / 1e18
        np.testing.assert_allclose(rotated, u * norm ** 2, atol=1e-4)

    def test_front_end_scaling(self):
        samples = np.array([[2047, 0, 0, 0, 0, 0, 0, 0], [5, -700, 0, 30, 0, 0, 2047, -2048], [-1000, 0, 0, 0, 0, 0, 0, 0]])
        coeffs = np.array([[100, 0, 0, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 0, 0, 0], [3, 4, 0, 0, 0, 0, 0, 0]])
        self.assertEqual(model.scale_divisor(10000, 5000).tolist(), 32768)
        self.assertEqual(model.scale_divisor(0, 0).tolist(), 65535)
        self.assertEqual(model.scale_divisor(25, 25).tolist(), 65535)
        self.assertEqual(model.scale_divisor(26, 25).tolist(), 63015)
        self.assertEqual(model.scale_divisor(3, 2).tolist(), 43690)

        # M = 10000, 0 and 25 from the coefficients, whatever the samples' norm
        raw = model.front_end_llr(samples, coeffs, 5000)
        self.assertEqual(raw[0].tolist(), [int(model.rnd(204700 * 32768, 24)), 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(raw[1].tolist(), [0] * 8)
        self.assertEqual(raw[2, :2].tolist(), [int(model.rnd(-3000 * 65535, 24)), int(model.rnd(-4000 * 65535, 24))])

    def test_coefficients_multiply_from_the_left(self):
        samples = np.array([[0, 0, 1000, 0, 0, 0, 0, 0]])
        coeffs = np.array([[0, 100, 0, 0, 0, 0, 0, 0]])
        raw = model.front_end_llr(samples, coeffs, 0xFFFF)
        self.assertEqual(raw[0].tolist(), [0, 0, 0, int(model.rnd(100000 * 65535, 24)), 0, 0, 0, 0])

    def test_frame_layout_and_syndrome(self):
        lanes = 24
        samples = np.full((64 * lanes, 8), 700, dtype=np.int64)
        coeffs = np.zeros((64 * lanes, 8), dtype=np.int64)
        coeffs[:, 0] = 2000
        samples[4, 5] = -700
        samples[198, 5] = -700
        syndrome = np.zeros(448 * lanes, dtype=np.int64)
        syndrome[2 * lanes + 5] = 1
        syndrome[3 * lanes] = 1
        core, degree_one = model.front_end(samples, coeffs, 0xFFFF, syndrome, lanes)

        divisor = (0xFFFF << 16) // (2000 * 2000)
        llr = (1400000 * divisor + (1 << 23)) >> 24
        self.assertLess(llr, 127)
        self.assertEqual(core.shape, (64, lanes))
        self.assertEqual(degree_one.shape, (448, lanes))
        self.assertEqual(int(core[0, 0]), llr)
        self.assertEqual(int(core[37 // lanes, 37 % lanes]), -llr)
        self.assertEqual(int(np.sum(core < 0)), 1)

        # degree-one variable 64 Z + 2 Z + 5 is component 5 of vector 198
        self.assertEqual(int(degree_one[2, 5]), 31)
        self.assertEqual(int(degree_one[3, 0]), -31)
        self.assertEqual(int(np.sum(degree_one < 0)), 1)


class CoefficientNorm(unittest.TestCase):

    def far_end_coefficients(self, count, seed):
        """Coefficients of random code words and far-end vectors with |c|^2 <= 65535 (|x| >= 4)."""
        generator = np.random.default_rng(seed)
        x = generator.normal(size=(20000, 8))
        u = code_points(generator.integers(0, 2, size=(20000, 8)))
        coeffs = gen_cases.far_end_coefficients(u, gen_cases.SCALE * x)
        chosen = coeffs[np.sum(coeffs * coeffs, axis=1) <= 0xFFFF][:count]
        self.assertEqual(len(chosen), count)
        return chosen

    def test_blank_coefficients(self):
        for gain in (0, 1, gen_cases.GAIN, 0xFFFF):
            self.assertEqual(int(model.scale_divisor(0, gain)), 65535, gain)

        generator = np.random.default_rng(31)
        lanes = 24
        samples = generator.integers(-2048, 2048, size=(64 * lanes, 8))
        coeffs = np.zeros((64 * lanes, 8), dtype=np.int64)
        for gain in (0, gen_cases.GAIN, 0xFFFF):
            self.assertFalse(np.any(model.front_end_llr(samples, coeffs, gain)), gain)
        syndrome = generator.integers(0, 2, size=448 * lanes)
        core, degree_one = model.front_end(samples, coeffs, gen_cases.GAIN, syndrome, lanes)
        self.assertFalse(np.any(core))
        self.assertFalse(np.any(degree_one))

    def test_divisor_at_gain(self):
        coeffs = self.far_end_coefficients(100, 32)
        samples = np.random.default_rng(33).integers(-2047, 2048, size=(100, 8))
        products = model.octonion_product(coeffs, samples)
        visible = {0: 0, 1: 0}
        for vector, product in enumerate(products):
            norm = int(np.sum(coeffs[vector] ** 2))
            for below in (0, 1):
                gain = norm - below
                divisor = ((gain << 16) // norm) if below else 65535
                self.assertEqual(int(model.scale_divisor(norm, gain)), divisor, (norm, gain))
                raw = model.front_end_llr(samples[vector:vector + 1], coeffs[vector:vector + 1], gain)[0]
                self.assertEqual(raw.tolist(), [scaled_llr(p, divisor) for p in product], (norm, gain))

                # the LLRs must be able to tell D from its neighbours
                rounded = ((gain << 16) + norm // 2) // norm if below else 65536
                visible[below] += sum(scaled_llr(p, divisor) != scaled_llr(p, rounded) for p in product)
        self.assertGreater(visible[0], 0)
        self.assertGreater(visible[1], 0)


class RtlWidths(unittest.TestCase):

    def aligned(self, samples, component, magnitudes):
        """Coefficients that make every term of p_k = (c q)_k positive."""
        coeffs = np.zeros(8, dtype=np.int64)
        for i in range(8):
            j = int(np.flatnonzero(model.OCT_INDEX[i] == component)[0])
            coeffs[i] = magnitudes[i] * model.OCT_SIGN[i][j] * np.sign(samples[j])
        return coeffs

    def test_largest_scaled_product_fits(self):
        product_bits = declared_width("fe_oct.sv", "product")
        self.assertEqual(declared_width("fe_scale.sv", "product"), product_bits)
        magnitude_bits = declared_width("fe_scale.sv", "magnitude")
        factor_bits = declared_width("fe_scale.sv", "factor")
        total_bits = declared_width("fe_scale.sv", "total")
        rounded_bits = declared_width("fe_scale.sv", "rounded")
        norm_bits = declared_width("fe_norm.sv", "norm")

        # p and M over the whole 12-bit range
        self.assertLess(8 * 2048 * 2048, 1 << (product_bits - 1))
        self.assertLess(8 * 2048 * 2048, 1 << magnitude_bits)
        self.assertLess(8 * 2048 * 2048, 1 << norm_bits)
        full = np.full(8, -2048)
        for component in range(8):
            coeffs = np.clip(self.aligned(full, component, np.full(8, 2048)), -2048, 2047)
            product = model.octonion_product(coeffs, full)[component]
            self.assertEqual(int(product), 2048 * int(np.sum(np.abs(coeffs))))
            self.assertLess(abs(int(product)), 1 << magnitude_bits)

        # D over the norm range
        generator = np.random.default_rng(34)
        norms = np.concatenate([np.arange(0, 70000), generator.integers(0, 8 * 2048 * 2048 + 1, size=20000)])
        for gain in (0, 1, gen_cases.GAIN, 0xFFFF):
            divisor = model.scale_divisor(norms, gain)
            self.assertTrue(np.all((divisor >= 0) & (divisor < 1 << factor_bits)), gain)

        # |p_k| <= |c| |q| and D <= min(65535, G 2^16 / M), so |p_k| D <= |q| sqrt(G) 2^16
        gain = 0xFFFF
        bound = math.sqrt(8) * 2048 * math.sqrt(gain) * 65536
        self.assertLess(int(bound) + (1 << 23), 1 << total_bits)
        self.assertLess((int(bound) + (1 << 23)) >> 24, 1 << rounded_bits)

        # the bound is reached with |c|^2 just under G, every term of p_k adding
        magnitudes = np.array([91] * 4 + [90] * 4)
        self.assertLessEqual(int(np.sum(magnitudes ** 2)), gain)
        largest = 0
        for component in range(8):
            for samples in [full] + [generator.choice([-2048, 2047], size=8) for _ in range(20)]:
                coeffs = self.aligned(samples, component, generator.permutation(magnitudes))
                norm = int(np.sum(coeffs ** 2))
                divisor = int(model.scale_divisor(norm, gain))
                self.assertEqual(divisor, 65535)
                product = int(model.octonion_product(coeffs, samples)[component])
                partners = [int(np.flatnonzero(model.OCT_INDEX[i] == component)[0]) for i in range(8)]
                self.assertEqual(product, int(np.sum(np.abs(coeffs) * np.abs(samples[partners]))))
                self.assertLessEqual(abs(product) * divisor, bound)
                largest = max(largest, abs(product) * divisor)
                raw = model.front_end_llr(samples[None], coeffs[None], gain)[0, component]
                self.assertEqual(int(raw), scaled_llr(product, divisor))
        self.assertEqual(largest, 724 * 2048 * 65535)
        self.assertGreater(largest, 0.999 * bound)

    def test_gain_reset_is_the_operating_gain(self):
        match = re.search(r"GAIN_RESET\s*=\s*16'h([0-9a-fA-F_]+)", rtl_text("reg_file.sv"))
        self.assertIsNotNone(match)
        self.assertEqual(int(match.group(1).replace("_", ""), 16), gen_cases.GAIN)


class FarEnd(unittest.TestCase):

    def test_noise_gain(self):
        variance = (256 * 10 ** (-1 / 20)) ** 2
        self.assertAlmostEqual(variance, 52057.1, delta=0.05)
        self.assertAlmostEqual(gen_cases.noise_variance(), variance, delta=1e-6)
        self.assertEqual(gen_cases.K, 1 << 18)
        self.assertEqual(gen_cases.SCALE, 256)
        self.assertEqual(gen_cases.noise_gain(), 0x0E3E)
        self.assertEqual(gen_cases.GAIN, 0x0E3E)
        self.assertEqual(gen_cases.noise_gain(0.0), 2896)
        self.assertEqual(gen_cases.noise_gain(1.5), 4091)
        for snr in np.linspace(-3.0, 13.0, 33):
            variance = (256 * 10 ** (-snr / 20)) ** 2
            self.assertEqual(gen_cases.noise_gain(snr), round(2 ** 11 * 2 ** 18 / (math.sqrt(8) * variance)), snr)

        # G fits its 16 bits down to sigma^2 = 2^29 / (sqrt(8) 65535) = 2896.35 (sigma 53.8 LSB)
        floor = 2 ** 29 / (math.sqrt(8) * 0xFFFF)
        self.assertAlmostEqual(math.sqrt(floor), 53.8, delta=0.05)
        snr = 10 * math.log10(256 * 256 / floor)
        self.assertLessEqual(gen_cases.noise_gain(snr - 0.01), 0xFFFF)
        self.assertGreater(gen_cases.noise_gain(snr + 0.01), 0xFFFF)

    def test_inverse_undoes_the_vector(self):
        generator = np.random.default_rng(41)
        u = generator.normal(size=(5000, 8)) * 10.0 ** generator.uniform(-3, 3, size=(5000, 1))
        y = generator.normal(size=(5000, 8)) * 10.0 ** generator.uniform(-3, 3, size=(5000, 1))
        left = gen_cases.octonion_float(gen_cases.octonion_float(u, inverse(y)), y)
        right = gen_cases.octonion_float(y, gen_cases.octonion_float(inverse(y), u))
        for result in (left, right):
            error = np.linalg.norm(result - u, axis=1) / np.linalg.norm(u, axis=1)
            self.assertLess(float(error.max()), 1e-9)

    def test_coefficient_rounding_and_saturation(self):
        # y on the real axis at 256 gives c = 1024 u exactly
        targets = [1.5, -1.5, 2.5, -2.5, 0.49, -0.5, 7.5, 0.0,
                   2046.5, -2046.5, 2047.5, -2047.5, 3000.25, -5000.0, 2047.0, -2047.0]
        expected = [2, -2, 3, -3, 0, -1, 8, 0, 2047, -2047, 2047, -2047, 2047, -2047, 2047, -2047]
        y = np.zeros((2, 8))
        y[:, 0] = 256.0
        coeffs = gen_cases.far_end_coefficients(np.array(targets).reshape(2, 8) / 1024, y)
        self.assertEqual(coeffs.reshape(-1).tolist(), expected)

        # far-end vectors with |y| under 128 sample units, where components saturate
        generator = np.random.default_rng(42)
        x = generator.normal(size=(4000, 8))
        x *= generator.uniform(0.05, 0.6, size=(4000, 1)) / np.linalg.norm(x, axis=1, keepdims=True)
        u = code_points(generator.integers(0, 2, size=(4000, 8)))
        y = gen_cases.SCALE * x
        coeffs = gen_cases.far_end_coefficients(u, y)
        exact = gen_cases.K * gen_cases.octonion_float(u, inverse(y))
        over = np.abs(exact) > 2047
        self.assertGreater(int(np.sum(exact > 2047)), 100)
        self.assertGreater(int(np.sum(exact < -2047)), 100)
        np.testing.assert_array_equal(coeffs[over], 2047 * np.sign(exact[over]))
        self.assertLessEqual(float(np.abs(coeffs - exact)[~over].max()), 0.5)

    def test_coefficients_undo_the_far_end_vector(self):
        # c y = K u up to c's rounding, |c y - K u| = |c - c_exact| |y| <= sqrt(8) / 2 |y|
        generator = np.random.default_rng(43)
        x = generator.normal(size=(20000, 8))
        u = code_points(generator.integers(0, 2, size=(20000, 8)))
        y = gen_cases.SCALE * x
        coeffs = gen_cases.far_end_coefficients(u, y)
        self.assertLess(int(np.abs(coeffs).max()), 2047)
        error = np.linalg.norm(gen_cases.octonion_float(coeffs.astype(float), y) - gen_cases.K * u, axis=1)
        self.assertTrue(np.all(error <= math.sqrt(8) / 2 * np.linalg.norm(y, axis=1)))
        self.assertLess(float(np.mean(error / np.linalg.norm(y, axis=1))), 1.0)


class FloatReference(unittest.TestCase):
    """Model LLRs at 1.0 dB against L = 8 |y|^2 p_k / (sqrt(8) sigma^2 K) with the unrounded c."""

    @classmethod
    def setUpClass(cls):
        layers = gen_cases.small_code(24)
        frames = [gen_cases.make_frame(layers, 24, np.random.default_rng([50, seed]), snr_db=1.0) for seed in range(8)]
        cls.samples = np.concatenate([frame["samples"] for frame in frames])
        cls.coeffs = np.concatenate([frame["coeffs"] for frame in frames])
        y = np.concatenate([frame["y"] for frame in frames])
        u = code_points(np.concatenate([frame["bits"] for frame in frames]).reshape(-1, 8))

        cls.variance = (256 * 10 ** (-1 / 20)) ** 2
        cls.exact = gen_cases.K * gen_cases.octonion_float(u, inverse(y))
        cls.product = gen_cases.octonion_float(cls.exact, cls.samples.astype(float))
        squared = np.sum(y * y, axis=1, keepdims=True)
        cls.reference = 8 * squared * cls.product / (math.sqrt(8) * cls.variance * gen_cases.K)
        cls.gain = gen_cases.noise_gain()
        cls.llr = model.front_end_llr(cls.samples, cls.coeffs, cls.gain)

    def test_llrs_follow_float_reference(self):
        # the bound below holds for unsaturated coefficients and D under 65535
        norm = np.sum(self.coeffs * self.coeffs, axis=1, keepdims=True)
        self.assertLess(int(np.abs(self.coeffs).max()), 2047)
        self.assertTrue(np.all(norm > self.gain))

        # |L - L_f| <= 0.5 + (|c - c_f| |q| D + |p_f| |D - D_f|) / 2^24 with D_f = g 2^16 / M_f, where
        # |c - c_f| <= sqrt(8) / 2, |M - M_f| <= |c - c_f| (|c| + |c_f|) and D's floor adds 1
        exact_gain = 2.0 ** 29 / (math.sqrt(8) * self.variance)
        exact_norm = np.sum(self.exact ** 2, axis=1, keepdims=True)
        divisor = model.scale_divisor(norm[:, 0], self.gain)[:, None]
        rounding = math.sqrt(8) / 2
        norm_error = rounding * (2 * np.sqrt(exact_norm) + rounding)
        spread = 1 + 2 ** 16 * (abs(self.gain - exact_gain) / norm + exact_gain * norm_error / (norm * exact_norm))
        samples_norm = np.linalg.norm(self.samples, axis=1, keepdims=True)
        bound = 0.5 + (rounding * samples_norm * divisor + np.abs(self.product) * spread) / 2 ** 24
        difference = self.llr - self.reference
        self.assertTrue(np.all(np.abs(difference) <= bound), float(np.max(np.abs(difference) / bound)))

        # the LLR's rounding alone gives 0.25 on average, and c's rounding moves p and M by about 1/|c|
        self.assertLess(float(np.mean(np.abs(difference))), 0.3)
        large = np.abs(self.reference) >= 32
        self.assertGreater(int(np.sum(large)), 1000)
        self.assertLess(float(np.max(np.abs(difference[large]) / np.abs(self.reference[large]))), 0.03)

        # Systematic gain error: D's floor loses half an LSB on average and G is rounded, while c's
        # rounding is symmetric. A one-sided rounding of c shows up here at about 3e-3.
        weight = self.reference ** 2
        slope = np.sum(difference * self.reference) / np.sum(weight)
        expected = (self.gain - exact_gain) / exact_gain - np.sum(weight * norm / (2 * self.gain * 2 ** 16)) / np.sum(weight)
        self.assertLess(abs(slope - expected), 3e-4, (slope, expected))

    def test_llr_statistics_at_operating_point(self):
        core = np.abs(model.sat(self.llr, 8))
        degree_one = np.abs(model.sat(self.llr, 6))
        self.assertLess(abs(float(np.mean(core)) - 11.2), 0.3)
        self.assertLess(abs(float(np.mean(degree_one == 31)) - 0.038), 0.004)


class BoxPlus(unittest.TestCase):

    def test_correction_table(self):
        expected = {0: 3, 1: 2, 2: 2, 3: 2, 4: 1, 8: 1, 9: 0, 200: 0}
        for x, value in expected.items():
            self.assertEqual(int(model.correction(x)), value)
            self.assertEqual(value, round(4 * math.log1p(math.exp(-x / 4))))

    def test_examples(self):
        cases = {(0, 0): 0, (4, 4): 2, (4, -4): -2, (-4, -4): 2, (10, 3): 2, (31, 127): 31, (1, 1): 0, (0, -9): 0}
        for (a, b), expected in cases.items():
            self.assertEqual(int(model.boxplus(a, b)), expected, (a, b))
            self.assertEqual(int(model.boxplus(b, a)), expected, (b, a))

    def test_bounded_by_weaker_operand(self):
        values = np.arange(-127, 128)
        table = model.BOXPLUS_TABLE
        self.assertTrue(np.all(np.abs(table) <= np.minimum(np.abs(values)[:, None], np.abs(values)[None, :])))
        np.testing.assert_array_equal(table, table.T)
        np.testing.assert_array_equal(table[::-1, :], -table)

    def test_close_to_exact(self):
        for a in range(-40, 41):
            for b in range(-40, 41):
                exact = 4 * float_boxplus(a / 4, b / 4)
                self.assertLessEqual(abs(int(model.boxplus(a, b)) - exact), 1.5, (a, b))


class WeakEdge(unittest.TestCase):
    """A zero and a near-zero Q among strong edges, first iteration."""

    l1 = 12
    strong = [9, -14, 20]

    def direct(self, values):
        total = values[0]
        for value in values[1:]:
            total = int(model.boxplus(total, value))
        return total

    def test_weak_edge_keeps_extrinsic(self):
        for weak in (0, 1, -1):
            edges = [self.strong[0], weak] + self.strong[1:]
            messages = one_layer(self.l1, edges)

            # edge 1 sees F1 = L1 + Q0 and B2 = Q2 + Q3
            others = int(model.boxplus(self.direct([self.l1, self.strong[0]]),
                                       int(model.boxplus(self.strong[1], self.strong[2]))))
            self.assertEqual(messages[1], int(model.sat(others, 5)), weak)
            exact = 4 * float_boxplus(float_boxplus(self.l1 / 4, 9 / 4), float_boxplus(-14 / 4, 20 / 4))
            self.assertLessEqual(abs(messages[1] - exact), 1.5)
            self.assertLessEqual(messages[1], -4)

            # total-minus-edge would start from the layer total, which the weak edge pulls to 0 or 1
            total = self.direct([self.l1] + edges)
            self.assertLessEqual(abs(total), 1)

    def test_strong_edges_see_the_weak_one(self):
        messages = one_layer(self.l1, [9, 0, -14, 20])
        self.assertEqual(messages[0], 0)
        self.assertEqual(messages[2], 0)
        self.assertEqual(messages[3], 0)
        messages = one_layer(self.l1, [9, 4, -14, 20])
        backward = int(model.boxplus(4, model.boxplus(-14, 20)))
        self.assertEqual(messages[0], int(model.sat(model.boxplus(self.l1, backward), 5)))
        self.assertEqual(messages[3], int(model.sat(self.direct([self.l1, 9, 4, -14]), 5)))

    def test_single_edge_layer_gets_degree_one_llr(self):
        self.assertEqual(one_layer(-20, [5]), [-15])
        self.assertEqual(one_layer(7, [0]), [7])


class Decoder(unittest.TestCase):

    def test_second_iteration_subtracts_old_message(self):
        layer = [(0, 3, 1), (1, 5, 0)]
        core = np.zeros((model.CORE_COLUMNS, 2), dtype=np.int64)
        core[3] = [10, -6]
        core[5] = [8, 30]
        l1 = np.zeros((model.LAYERS, 2), dtype=np.int64)
        l1[0] = [20, -20]
        after_one, _ = model.decode(core, l1, [layer], 1, 2)
        after_two, _ = model.decode(core, l1, [layer], 2, 2)

        # lane 0 reads column 3 position 1 and column 5 position 0
        q3, q5 = -6, 8
        r3 = int(model.sat(model.boxplus(20, q5), 5))
        r5 = int(model.sat(model.boxplus(20, q3), 5))
        self.assertEqual(int(after_one[3, 1]), q3 + r3)
        self.assertEqual(int(after_one[5, 0]), q5 + r5)
        q3 = int(model.sat(after_one[3, 1] - r3, 8))
        q5 = int(model.sat(after_one[5, 0] - r5, 8))
        self.assertEqual(int(after_two[3, 1]), int(model.sat(q3 + model.sat(model.boxplus(20, q5), 5), 8)))
        self.assertEqual(int(after_two[5, 0]), int(model.sat(q5 + model.sat(model.boxplus(20, q3), 5), 8)))

    def test_posterior_saturates(self):
        self.assertEqual(one_layer(31, [127, 127]), [0, 0])
        layer = [(0, 0, 0)]
        core = np.full((model.CORE_COLUMNS, 1), -120, dtype=np.int64)
        l1 = np.full((model.LAYERS, 1), -31, dtype=np.int64)
        posterior, _ = model.decode(core, l1, [layer], 1, 1)
        self.assertEqual(int(posterior[0, 0]), -127)

    def test_q_saturates(self):
        # layers 0 and 2 share column 0 and pull it apart with opposite degree-one LLRs
        layers = [[(0, 0, 0)], [(1, 1, 0)], [(2, 0, 0)]]
        core = np.zeros((model.CORE_COLUMNS, 1), dtype=np.int64)
        core[0, 0] = -127
        l1 = np.zeros((model.LAYERS, 1), dtype=np.int64)
        l1[0, 0] = 31
        l1[2, 0] = -31
        first, _ = model.decode(core, l1, layers, 1, 1)
        self.assertEqual(int(first[0, 0]), -127)

        # iteration 2 reads Q = sat8(-127 - 15) = -127 in layer 0, so layer 2 ends at -112
        second, _ = model.decode(core, l1, layers, 2, 1)
        self.assertEqual(int(second[0, 0]), -112)

    def test_shift_direction(self):
        lanes = 8
        core = np.zeros((model.CORE_COLUMNS, lanes), dtype=np.int64)
        core[4] = np.arange(10, 10 + lanes)
        l1 = np.zeros((model.LAYERS, lanes), dtype=np.int64)
        l1[0] = np.arange(1, 1 + lanes)
        posterior, _ = model.decode(core, l1, [[(0, 4, 3)]], 1, lanes)

        # lane t reads and writes P[4][(t + 3) mod Z] and adds L1 of lane t
        for t in range(lanes):
            self.assertEqual(int(posterior[4, (t + 3) % lanes]), 10 + (t + 3) % lanes + min(t + 1, 15))

    def test_decision_beats(self):
        posterior = np.ones((model.CORE_COLUMNS, 32), dtype=np.int64)
        posterior[0, 0] = -1
        posterior[1, 31] = -5
        posterior[2, 0] = 0
        posterior[63, 31] = -127
        beats = model.decision_beats(model.decisions(posterior))
        self.assertEqual(len(beats), 32)
        self.assertEqual(beats[0], 1 | (1 << 63))
        self.assertEqual(beats[31], 1 << 63)
        self.assertTrue(all(beat == 0 for beat in beats[1:31]))


def scalar_boxplus(a, b):
    f = [3, 2, 2, 2, 1, 1, 1, 1, 1]
    table = lambda x: f[x] if x < len(f) else 0
    magnitude = max(0, min(abs(a), abs(b)) + table(abs(a) + abs(b)) - table(abs(abs(a) - abs(b))))
    return -magnitude if (a < 0) != (b < 0) else magnitude


def scalar_sat(x, width):
    limit = (1 << (width - 1)) - 1
    return max(-limit, min(limit, x))


def scalar_decode(core, degree_one, layers, iterations, lanes):
    """The decoder steps of the specification, one check at a time."""
    posterior = [list(row) for row in core]
    messages = {}
    for iteration in range(iterations):
        for number, layer in enumerate(layers):
            for t in range(lanes):
                places = [(column, (t + shift) % lanes) for _, column, shift in layer]
                old = [messages.get((index, t), 0) if iteration else 0 for index, _, _ in layer]
                q = [scalar_sat(posterior[c][j] - r, 8) for (c, j), r in zip(places, old)]
                forward = [degree_one[number][t]]
                for value in q:
                    forward.append(scalar_boxplus(forward[-1], value))
                backward = [0] * len(q)
                backward[-1] = q[-1]
                for k in range(len(q) - 2, -1, -1):
                    backward[k] = scalar_boxplus(q[k], backward[k + 1])
                for k, (index, _, _) in enumerate(layer):
                    extrinsic = forward[k] if k == len(q) - 1 else scalar_boxplus(forward[k], backward[k + 1])
                    message = scalar_sat(extrinsic, 5)
                    messages[(index, t)] = message
                    c, j = places[k]
                    posterior[c][j] = scalar_sat(q[k] + message, 8)
    return posterior


class Reference(unittest.TestCase):

    def random_case(self, seed, lanes):
        generator = np.random.default_rng(seed)
        layers, index = [], 0
        for _ in range(model.LAYERS):
            columns = generator.choice(model.CORE_COLUMNS, size=int(generator.integers(1, 5)), replace=False)
            layers.append([(index + k, int(column), int(generator.integers(0, lanes))) for k, column in enumerate(columns)])
            index += len(columns)
        core = generator.integers(-40, 41, size=(model.CORE_COLUMNS, lanes))
        degree_one = generator.integers(-31, 32, size=(model.LAYERS, lanes))
        return core, degree_one, layers

    def test_matches_scalar_decoder(self):
        lanes = 6
        core, degree_one, layers = self.random_case(21, lanes)
        posterior, _ = model.decode(core, degree_one, layers, 3, lanes)
        self.assertEqual(posterior.tolist(), scalar_decode(core.tolist(), degree_one.tolist(), layers, 3, lanes))

    def test_batch_matches_single_frames(self):
        lanes = 4
        first = self.random_case(22, lanes)
        second = self.random_case(23, lanes)
        layers = first[2]
        batch, history = model.decode(np.array([first[0], second[0]]), np.array([first[1], second[1]]), layers, 2, lanes)
        for number, case in enumerate((first, second)):
            single, _ = model.decode(case[0], case[1], layers, 2, lanes)
            np.testing.assert_array_equal(batch[number], single)
        self.assertEqual(len(history), 2)


class Frames(unittest.TestCase):

    def test_table_error_gives_zero_decisions(self):
        lanes = 24
        words = [model.table_word(0, 0, 1)] * 448
        samples = np.full((64 * lanes, 8), -500, dtype=np.int64)
        coeffs = np.full((64 * lanes, 8), 0, dtype=np.int64)
        coeffs[:, 0] = 2000
        syndrome = np.zeros(448 * lanes, dtype=np.int64)
        good = model.run_frame(words, 448, samples, coeffs, syndrome, 0x4000, 3, lanes)
        self.assertEqual(good["beats"], [(1 << 64) - 1] * lanes)
        self.assertEqual((good["code"], good["layer"], good["iterations"]), (0, 0, 3))
        bad = model.run_frame(words, 447, samples, coeffs, syndrome, 0x4000, 3, lanes)
        self.assertEqual(bad["beats"], [0] * lanes)
        self.assertEqual((bad["code"], bad["layer"], bad["iterations"]), (4, 446, 0))

    def test_status_word(self):
        result = {"code": 2, "layer": 300, "iterations": 0, "beats": []}
        self.assertEqual(model.status_word(result, framing=1, frame_number=0x12345), 0x2345_012C_0000_0012)
        result = {"code": 0, "layer": 0, "iterations": 500, "beats": []}
        self.assertEqual(model.status_word(result, dropped=1), 0x01F4_0020)


class TableChecks(unittest.TestCase):

    def table(self, degrees, lanes=32):
        words = []
        for degree in degrees:
            for k in range(degree):
                words.append(model.table_word(k, k % lanes, k == degree - 1))
        return words

    def test_well_formed(self):
        words = self.table([1] * 448)
        self.assertEqual(model.check_table(words, 448, 32), (0, 0))
        words = self.table([8] * 2 + [1] * 446)
        self.assertEqual(model.check_table(words, len(words), 32), (0, 0))
        words = self.table([8] * 228 + [2] * 4 + [1] * 216)
        self.assertEqual(len(words), 2048)
        self.assertEqual(model.check_table(words, 2048, 32), (0, 0))

    def test_errors(self):
        words = self.table([1] * 448)
        self.assertEqual(model.check_table(words, 0, 32), (4, 0))
        self.assertEqual(model.check_table(words + [0] * 2000, 2049, 32), (4, 0))
        self.assertEqual(model.check_table(words, 447, 32), (4, 446))
        self.assertEqual(model.check_table(words + [model.table_word(1, 0, 1)], 449, 32), (4, 448))
        extra = [model.table_word(1, 0, 1), model.table_word(2, 0, 1)]
        self.assertEqual(model.check_table(words + extra, 450, 32), (4, 448))
        unmarked = list(words)
        unmarked[447] = model.table_word(0, 0, 0)
        self.assertEqual(model.check_table(unmarked, 448, 32), (4, 447))

        repeat = self.table([1, 1, 1])
        repeat[1] = model.table_word(5, 0, 0)
        repeat.insert(2, model.table_word(5, 3, 1))
        self.assertEqual(model.check_table(repeat, 4, 32), (1, 1))

        long_layer = self.table([1, 9, 1])
        self.assertEqual(model.check_table(long_layer, 11, 32), (2, 1))
        self.assertEqual(model.check_table(self.table([1, 1]) + [model.table_word(2, 24, 1)], 3, 24), (3, 2))

    def test_lowest_code_wins(self):
        words = [model.table_word(k, 0, 0) for k in range(8)] + [model.table_word(3, 31, 1)]
        self.assertEqual(model.check_table(words, 9, 24), (1, 0))
        words[8] = model.table_word(9, 31, 1)
        self.assertEqual(model.check_table(words, 9, 24), (2, 0))
        self.assertEqual(model.check_table(words, 9, 32), (2, 0))


if __name__ == "__main__":
    unittest.main()
