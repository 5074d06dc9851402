# -----------------------------------------------------------------------------
# test_decode.py
# Inline verdicts, trial passes and hypothesis order
# -----------------------------------------------------------------------------

import itertools
import random
import unittest
from unittest import mock

from model import ckc_model as model


class DecodeTest(unittest.TestCase):

    def setUp(self):
        self.random = random.Random(2012)

    def encoded(self):
        key0 = self.random.getrandbits(64)
        key1 = self.random.getrandbits(64)
        address = self.random.getrandbits(40)
        data = self.random.getrandbits(512)
        return model.encode_line(data, address, key0, key1), data, address, key0, key1

    def error(self):
        return self.random.getrandbits(64) | (1 << self.random.randrange(64))

    # clean and inline
    def test_clean_line(self):
        for hint in (0, 0x13, 0x19, 0x1F):
            line, data, address, key0, key1 = self.encoded()
            outcome = model.decide(line, address, hint, key0, key1)
            self.assertEqual((outcome.status, outcome.device, outcome.data, outcome.inline),
                             (model.CLEAN, 0, data, True))

    def test_check_device_without_hint_is_inline(self):
        line, data, address, key0, key1 = self.encoded()
        outcome = model.decide(model.inject(line, 9, self.error()), address, 0, key0, key1)
        self.assertEqual((outcome.status, outcome.device, outcome.data, outcome.inline),
                         (model.CORRECTED, 9, data, True))

    # single device failed
    def test_every_single_device_error_is_corrected(self):
        for device, hinted, _ in itertools.product(range(model.DEVICES), (False, True), range(3)):
            with self.subTest(device=device, hinted=hinted):
                line, data, address, key0, key1 = self.encoded()
                hint = 0x10 | device if hinted else 0
                outcome = model.decide(model.inject(line, device, self.error()), address, hint,
                                       key0, key1)
                self.assertEqual((outcome.status, outcome.device, outcome.data),
                                 (model.CORRECTED, device, data))
                self.assertEqual(outcome.inline, hinted or device == model.CHECK_DEVICE)
                if not outcome.inline:
                    self.assertEqual(outcome.passes[-1], device)

    def test_single_symbol_error(self):
        for device in range(model.DEVICES):
            line, data, address, key0, key1 = self.encoded()
            index = self.random.randrange(model.SYMBOLS)
            damaged = model.inject(line, device, self.random.randrange(1, 1 << 16) << (16 * index))
            outcome = model.decide(damaged, address, 0, key0, key1)
            self.assertEqual((outcome.status, outcome.device, outcome.data),
                             (model.CORRECTED, device, data))

    def test_stale_hint_goes_to_trials(self):
        for failed, hinted in ((1, 6), (7, 2), (9, 3), (8, 0), (4, 9)):
            line, data, address, key0, key1 = self.encoded()
            outcome = model.decide(model.inject(line, failed, self.error()), address,
                                   0x10 | hinted, key0, key1)
            self.assertEqual((outcome.status, outcome.device, outcome.data, outcome.inline),
                             (model.CORRECTED, failed, data, False))
            self.assertNotIn(hinted, outcome.passes)

    def test_hint_without_a_device_counts_as_none(self):
        for hint in (0x1A, 0x1F, 0x05):
            line, data, address, key0, key1 = self.encoded()
            outcome = model.decide(model.inject(line, 3, self.error()), address, hint, key0, key1)
            self.assertEqual(outcome.passes, (0, 1, 2, 3))
            self.assertEqual(model.inline_hypothesis(hint), model.CHECK_DEVICE)

    # poisoned
    def test_mac_only_corruption_is_poisoned_inline(self):
        for device, hint in ((0, 0), (5, 0), (8, 0), (5, 0x15), (2, 0x17)):
            line, _, address, key0, key1 = self.encoded()
            damaged = model.inject(line, device, self.error())
            damaged = model.set_device(damaged, model.CHECK_DEVICE, model.check_device(damaged))
            self.assertEqual(model.syndromes(damaged), (0, 0, 0, 0))
            outcome = model.decide(damaged, address, hint, key0, key1)
            self.assertEqual((outcome.status, outcome.device, outcome.inline),
                             (model.POISONED, 0, True))
            self.assertEqual(outcome.data, model.line_to_data(damaged))

    def test_two_device_errors_are_poisoned(self):
        for first, second in itertools.combinations(range(model.DEVICES), 2):
            with self.subTest(first=first, second=second):
                line, _, address, key0, key1 = self.encoded()
                damaged = model.inject(model.inject(line, first, self.error()),
                                       second, self.error())
                outcome = model.decide(damaged, address, 0, key0, key1)
                self.assertEqual((outcome.status, outcome.device, outcome.inline),
                                 (model.POISONED, 0, False))
                self.assertEqual(outcome.data, model.line_to_data(damaged))
                self.assertEqual(outcome.passes, tuple(range(9)))

    def test_wrong_key_is_poisoned(self):
        line, _, address, key0, key1 = self.encoded()
        outcome = model.decide(line, address, 0, key0 ^ 1, key1)
        self.assertEqual((outcome.status, outcome.inline), (model.POISONED, True))

    # hypothesis order
    def test_order_skips_the_inline_hypothesis(self):
        self.assertEqual(model.hypothesis_order(9), list(range(9)))
        self.assertEqual(model.hypothesis_order(0), list(range(1, 10)))
        self.assertEqual(model.hypothesis_order(4), [0, 1, 2, 3, 5, 6, 7, 8, 9])

    def test_first_match_in_ascending_order_wins(self):
        line, _, address, key0, key1 = self.encoded()
        damaged = model.inject(line, 5, self.error())
        calls = []

        # Hypotheses 3, 7 and 8 match except in the inline pass, so the trials
        # must skip 3 and stop at 7.
        def fake(line, device, address, key0, key1, syndrome=None):
            calls.append(device)
            return device in (3, 7, 8) and len(calls) > 1, device

        with mock.patch.object(model, "test_hypothesis", side_effect=fake):
            outcome = model.decide(damaged, address, 0x13, key0, key1)
        self.assertEqual(calls, [3, 0, 1, 2, 4, 5, 6, 7])
        self.assertEqual((outcome.status, outcome.device, outcome.passes),
                         (model.CORRECTED, 7, (0, 1, 2, 4, 5, 6, 7)))


if __name__ == "__main__":
    unittest.main()
