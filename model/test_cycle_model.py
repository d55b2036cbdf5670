import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cycle_model


def run(sequence, iterations=1, **options):
    result = cycle_model.simulate(sequence, iterations, **options)
    return result, result["circulant list"]


class Timing(unittest.TestCase):

    def test_single_layer(self):
        result, edges = run([[0, 1, 2]])
        self.assertEqual([edge.message_read for edge in edges], [0, 2, 4])
        self.assertEqual([edge.post_read for edge in edges], [1, 3, 5])

        # last edge written first, five cycles after its read, then one edge every two cycles
        self.assertEqual([edge.issue for edge in edges], [14, 12, 10])
        self.assertEqual(result["returns"], {0: 5})
        self.assertTrue(all(edge.message_write % 2 == 1 for edge in edges))

    def test_iterations_back_to_back(self):
        # 16 layers of 2 without shared columns, one circulant every two cycles
        sequence = [[2 * n % 64, (2 * n + 1) % 64] for n in range(16)]
        result, edges = run(sequence, iterations=3)
        self.assertEqual(result["periods"], [64, 64])
        self.assertEqual(result["stalls"], {"scoreboard": 0, "stack half": 0})


class Rules(unittest.TestCase):

    def test_shared_column_second_uses_bypass(self):
        result, edges = run([[0, 1], [2, 1]])
        self.assertEqual(result["bypass"]["in time"], 1)
        self.assertEqual(result["stalls"]["scoreboard"], 0)
        self.assertEqual(edges[3].word, edges[1].data)

    def test_shared_column_first_waits(self):
        result, edges = run([[0, 1], [1, 2]])
        self.assertEqual(result["stalls"]["scoreboard"], 2)
        self.assertEqual(edges[2].word, edges[1].data)
        self.assertEqual(edges[2].word - edges[2].post_read, 3)

    def test_read_waits_for_backward_pass(self):
        # column 1 is the first edge of layer 0, so its write comes last
        result, edges = run([[1, 0, 2], [3, 1]])
        self.assertEqual(edges[4].word, edges[0].data)
        self.assertEqual(edges[4].word - edges[4].post_read, 5)
        self.assertEqual(result["bypass"]["after a wait"], 1)

    def test_first_write_goes_first(self):
        result, _ = run(cycle_model.synthetic((8, 2), 10, True))
        self.assertEqual(set(result["returns"].values()), {5})

    def test_stack_half_wait(self):
        result, edges = run([[0, 1, 2, 3, 4, 5, 6, 7], [8, 9, 10, 11], [12, 13, 14, 15]])
        third = edges[12]
        self.assertEqual(result["stalls"], {"scoreboard": 0, "stack half": 8})
        self.assertGreaterEqual(third.message_read, edges[0].pop)
        self.assertEqual(third.message_read, edges[11].message_read + 10)

    def test_stack_overwrite_is_caught(self):
        with self.assertRaisesRegex(AssertionError, "overwrites the stack entry"):
            run([[0, 1, 2, 3, 4, 5, 6, 7], [8, 9, 10, 11], [12, 13, 14, 15]], stack_rule=False)

    def test_repeated_column_hangs(self):
        with self.assertRaisesRegex(AssertionError, "deadlock"):
            run([[0, 1, 0], [5, 6]])

    def test_write_waits_for_bank_read(self):
        # every column in bank 0, and the short layers' backward passes on the other parity
        long_layer = [0, 2, 4, 6, 8, 10, 12, 14]
        result, edges = run([long_layer, [16, 18, 20, 22], [24, 26, 28, 30, 32, 34, 36, 38], [40, 42, 44, 46]])
        self.assertGreater(result["write waits"]["bank read"], 0)
        for edge in edges:
            reads = {other.post_read for other in edges if other.from_memory and other.column % 2 == edge.column % 2}
            self.assertNotIn(edge.issue, reads)
        self.assertEqual(len({edge.issue for edge in edges}), len(edges))


class Limits(unittest.TestCase):

    def test_sequences_keep_the_return_limit(self):
        for label, degrees, repeats, shared, iterations in cycle_model.SEQUENCES:
            result = cycle_model.simulate(cycle_model.synthetic(degrees, repeats, shared), iterations)
            self.assertLessEqual(max(result["returns"].values()), cycle_model.RETURN_LIMIT, label)

    def test_limits_fail(self):
        result = cycle_model.simulate(cycle_model.synthetic((8, 1), 20, "early"), 2)
        _, per_circulant, worst = cycle_model.summary("early", result)
        self.assertGreater(worst, cycle_model.RETURN_LIMIT)
        self.assertGreater(per_circulant, cycle_model.CYCLES_PER_CIRCULANT_LIMIT)


if __name__ == "__main__":
    unittest.main()
