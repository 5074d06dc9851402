# -----------------------------------------------------------------------------
# test_field.py
# GF(2^16) arithmetic
# -----------------------------------------------------------------------------

import random
import unittest

from model import ckc_model as model


class FieldTest(unittest.TestCase):

    def setUp(self):
        self.random = random.Random(16)
        self.samples = [self.random.randrange(1 << 16) for _ in range(300)]

    def test_polynomial_reduction(self):
        self.assertEqual(model.gf_alpha(16), 0x100B)
        self.assertEqual(model.gf_alpha(15), 0x8000)

    def test_alpha_is_primitive(self):
        self.assertEqual(len(set(model.EXP[:model.FIELD_ORDER])), model.FIELD_ORDER)
        self.assertEqual(model.gf_alpha(model.FIELD_ORDER), 1)

    def test_tables_against_shift_and_add(self):
        for a, b in zip(self.samples, reversed(self.samples)):
            self.assertEqual(model.gf_mul(a, b), model.gf_mul_slow(a, b))

    def test_ring_laws(self):
        s = self.samples
        for a, b, c in zip(s, s[1:], s[2:]):
            self.assertEqual(model.gf_mul(a, b), model.gf_mul(b, a))
            self.assertEqual(model.gf_mul(model.gf_mul(a, b), c),
                             model.gf_mul(a, model.gf_mul(b, c)))
            self.assertEqual(model.gf_mul(a, b ^ c), model.gf_mul(a, b) ^ model.gf_mul(a, c))
            self.assertEqual(model.gf_mul(a, 1), a)
            self.assertEqual(model.gf_mul(a, 0), 0)

    def test_inverse(self):
        for a in self.samples:
            if a:
                self.assertEqual(model.gf_mul(a, model.gf_inv(a)), 1)
        with self.assertRaises(ZeroDivisionError):
            model.gf_inv(0)

    def test_negative_powers(self):
        for device in range(model.DEVICES):
            self.assertEqual(model.gf_mul(model.gf_alpha(device), model.gf_alpha(-device)), 1)


if __name__ == "__main__":
    unittest.main()
