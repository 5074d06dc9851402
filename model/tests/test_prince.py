# -----------------------------------------------------------------------------
# test_prince.py
# PRINCE against its published test vectors
# -----------------------------------------------------------------------------

import unittest

from model import ckc_model as model

# Borghoff et al., "PRINCE - A Low-latency Block Cipher for Pervasive
# Computing Applications", ASIACRYPT 2012, Appendix A.
VECTORS = (
    # plaintext            k0                    k1                    ciphertext
    (0x0000000000000000, 0x0000000000000000, 0x0000000000000000, 0x818665aa0d02dfda),
    (0xffffffffffffffff, 0x0000000000000000, 0x0000000000000000, 0x604ae6ca03c20ada),
    (0x0000000000000000, 0xffffffffffffffff, 0x0000000000000000, 0x9fb51935fc3df524),
    (0x0000000000000000, 0x0000000000000000, 0xffffffffffffffff, 0x78a54cbe737bb7ef),
    (0x0123456789abcdef, 0x0000000000000000, 0xfedcba9876543210, 0xae25ad3ca8fa9ccf),
)


class PrinceTest(unittest.TestCase):

    def test_published_vectors(self):
        for plaintext, key0, key1, ciphertext in VECTORS:
            with self.subTest(plaintext=f"{plaintext:016x}", key0=f"{key0:016x}",
                              key1=f"{key1:016x}"):
                self.assertEqual(model.prince(plaintext, key0, key1), ciphertext)

    def test_whitening_key(self):
        self.assertEqual(model.prince_whitening(0x0000000000000001), 0x8000000000000000)
        self.assertEqual(model.prince_whitening(0x8000000000000000), 0x4000000000000001)
        self.assertEqual(model.prince_whitening(0xffffffffffffffff), 0xfffffffffffffffe)

    def test_alpha_reflection(self):
        # RC_i ^ RC_(11-i) is the same constant for every i.
        alpha = model.ROUND_CONSTANTS[0] ^ model.ROUND_CONSTANTS[11]
        for index in range(12):
            self.assertEqual(model.ROUND_CONSTANTS[index] ^ model.ROUND_CONSTANTS[11 - index],
                             alpha)

    def test_sbox_inverse(self):
        for value in range(16):
            self.assertEqual(model.SBOX_INVERSE[model.SBOX[value]], value)

    def test_m_prime_is_an_involution(self):
        for state in (1, 0x8000000000000000, 0x0123456789abcdef, 0xdeadbeefcafef00d):
            self.assertEqual(model._apply(model._M_PRIME, model._apply(model._M_PRIME, state)),
                             state)

    def test_layer_inverse(self):
        for state in (1, 0x0123456789abcdef, 0xfedcba9876543210):
            layered = model._apply(model._M_LAYER, state)
            self.assertEqual(model._apply(model._M_LAYER_INVERSE, layered), state)


if __name__ == "__main__":
    unittest.main()
