# -----------------------------------------------------------------------------
# test_block.py
# Transaction-level model of the block
# -----------------------------------------------------------------------------

import random
import unittest

from model import ckc_model as model


class BlockTest(unittest.TestCase):

    def setUp(self):
        generator = random.Random(24)
        self.key0 = generator.getrandbits(64)
        self.key1 = generator.getrandbits(64)
        self.generator = generator

    def line(self, address, failed=None):
        data = self.generator.getrandbits(512)
        line = model.encode_line(data, address, self.key0, self.key1)
        if failed is not None:
            line = model.inject(line, failed, self.generator.getrandbits(64) | 1)
        return line, data

    def test_inline_latency_and_trials(self):
        hints = (0, 0x16, 0, 0)
        block = model.Block(model.Config(self.key0, self.key1, hints))
        plan = [(0, None, 0), (2, 6, 1), (5, 4, 0), (8, 9, 3), (10, 6, 0)]
        reads = []
        expected = []
        for tag, (cycle, failed, rank) in enumerate(plan):
            address = self.generator.getrandbits(40)
            line, data = self.line(address, failed)
            reads.append(model.Read(cycle, tag, address, rank, line))
            expected.append((failed, data))

        responses = block.run(reads)
        self.assertEqual([response.tag for response in responses], list(range(len(plan))))
        self.assertEqual([response.data for response in responses],
                         [data for _, data in expected])
        self.assertEqual([response.status for response in responses],
                         [model.CLEAN, model.CORRECTED, model.CORRECTED, model.CORRECTED,
                          model.CORRECTED])
        self.assertEqual([response.device for response in responses], [0, 6, 4, 9, 6])
        self.assertEqual([response.inline for response in responses],
                         [True, True, False, True, False])
        self.assertEqual([response.cycle for response in responses], [14, 16, None, 22, None])

    def test_reads_closer_than_two_cycles_are_rejected(self):
        block = model.Block(model.Config(self.key0, self.key1))
        line, _ = self.line(0)
        with self.assertRaises(ValueError):
            block.run([model.Read(0, 1, 0, 0, line), model.Read(1, 2, 0, 0, line)])

    def test_one_hint_per_rank(self):
        with self.assertRaises(ValueError):
            model.Block(model.Config(hints=(0, 0)))


if __name__ == "__main__":
    unittest.main()
