# -----------------------------------------------------------------------------
# test_code.py
# Line format, syndromes, check symbols and erasure
# -----------------------------------------------------------------------------

import random
import unittest

from model import ckc_model as model


class CodeTest(unittest.TestCase):

    def setUp(self):
        self.random = random.Random(640)

    def encoded(self):
        key0 = self.random.getrandbits(64)
        key1 = self.random.getrandbits(64)
        address = self.random.getrandbits(40)
        data = self.random.getrandbits(512)
        return model.encode_line(data, address, key0, key1), data

    def test_data_bit_positions(self):
        for _ in range(64):
            device = self.random.randrange(model.DATA_DEVICES)
            beat = self.random.randrange(16)
            dq = self.random.randrange(4)
            line = 1 << (64 * device + 4 * beat + dq)
            self.assertEqual(model.line_to_data(line), 1 << (32 * beat + 4 * device + dq))

    def test_data_round_trip(self):
        for _ in range(20):
            data = self.random.getrandbits(512)
            self.assertEqual(model.line_to_data(model.data_to_line(data)), data)

    def test_symbol_positions(self):
        line = 0xABCD << (64 * 7 + 16 * 2)
        self.assertEqual(model.symbol(line, 7, 2), 0xABCD)
        self.assertEqual(model.symbol(line, 7, 1), 0)

    def test_tweak(self):
        self.assertEqual(model.tweak(0xFF_FFFF_FFFF, 7), (1 << 43) - 1)
        self.assertEqual(model.tweak(1, 0), 8)
        self.assertEqual(model.tweak(0, 5), 5)

    def test_mac_placement(self):
        key0, key1, address = 3, 5, 0x12_3456_789A
        data = self.random.getrandbits(512)
        line = model.encode_line(data, address, key0, key1)
        self.assertEqual((line >> 512) & model.MASK64, model.mac(data, address, key0, key1))

    def test_encoded_lines_have_zero_syndromes(self):
        for _ in range(30):
            line, _ = self.encoded()
            self.assertEqual(model.syndromes(line), (0, 0, 0, 0))

    def test_single_device_syndromes(self):
        line, _ = self.encoded()
        for device in range(model.DEVICES):
            error = self.random.getrandbits(64) | 1
            syndrome = model.syndromes(model.inject(line, device, error))
            for index in range(model.SYMBOLS):
                part = (error >> (16 * index)) & model.MASK16
                self.assertEqual(syndrome[index], model.gf_mul(model.gf_alpha(device), part))

    def test_erasure_rebuilds_any_device(self):
        for device in range(model.DEVICES):
            line, _ = self.encoded()
            damaged = model.inject(line, device, self.random.getrandbits(64) | 1)
            self.assertEqual(model.erase(damaged, device), line)

    def test_erasure_of_a_good_line_changes_nothing(self):
        line, _ = self.encoded()
        for device in range(model.DEVICES):
            self.assertEqual(model.erase(line, device), line)


if __name__ == "__main__":
    unittest.main()
