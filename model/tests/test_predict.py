"""Intra predictor checks"""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from lane import Header, Lane  # noqa: E402
from predict import D45, D63, DC, TM, V, build_edges, predict  # noqa: E402

RAMP = [10, 20, 30, 40, 50, 60, 70, 80]

# Expected 4x4 blocks worked by hand from the formulas of the VP9 Bitstream
# & Decoding Process Specification, section 8.5.1, for an above row of
# 10..40 followed by 50..80 (real above-right) or by 40 repeated.
D45_WITH_RIGHT = [[20, 30, 40, 50], [30, 40, 50, 60], [40, 50, 60, 70], [50, 60, 70, 80]]
D45_REPEATED = [[20, 30, 38, 40], [30, 38, 40, 40], [38, 40, 40, 40], [40, 40, 40, 40]]
D63_WITH_RIGHT = [[15, 25, 35, 45], [20, 30, 40, 50], [25, 35, 45, 55], [30, 40, 50, 60]]
D63_REPEATED = [[15, 25, 35, 40], [20, 30, 38, 40], [25, 35, 40, 40], [30, 38, 40, 40]]


class EdgeRuleTest(unittest.TestCase):

    def test_no_above(self):
        above, left = build_edges(4, [1] * 4, [2] * 4, 3, False, True)
        self.assertEqual(above, [127] * 9)
        self.assertEqual(left, [2] * 4)

    def test_no_left(self):
        above, left = build_edges(4, RAMP[:4], [2] * 4, 3, True, False)
        self.assertEqual(above, [129] + RAMP[:4] + [40] * 4)
        self.assertEqual(left, [129] * 4)

    def test_above_right(self):
        above, _ = build_edges(4, RAMP[:4], [2] * 4, 3, True, True, RAMP[4:])
        self.assertEqual(above, [3] + RAMP)


class PredictorTest(unittest.TestCase):

    def test_d45_last_pixel(self):
        # The bottom-right pixel takes aboveRow[7], not a three-tap average (78)
        self.assertEqual(predict(D45, 4, [0] + RAMP, [0] * 4, True, True), D45_WITH_RIGHT)

    def test_d63(self):
        self.assertEqual(predict(D63, 4, [0] + RAMP, [0] * 4, True, True), D63_WITH_RIGHT)

    def test_dc_cases(self):
        above = [0] + [100] * 4 + [0] * 4
        left = [51] * 4
        self.assertEqual(predict(DC, 4, above, left, True, True)[0][0], (400 + 204 + 4) >> 3)
        self.assertEqual(predict(DC, 4, above, left, True, False)[0][0], 100)
        self.assertEqual(predict(DC, 4, above, left, False, True)[0][0], 51)
        self.assertEqual(predict(DC, 4, above, left, False, False)[0][0], 128)

    def test_tm_clips(self):
        pred = predict(TM, 4, [10, 250, 0, 5, 5] + [5] * 4, [255, 0, 10, 10], True, True)
        self.assertEqual(pred[0], [255, 245, 250, 250])
        self.assertEqual(pred[1], [240, 0, 0, 0])

    def test_vertical_8x8(self):
        above = [0] + list(range(16))
        self.assertEqual(predict(V, 8, above, [0] * 8, True, True)[7], list(range(8)))


class AboveRightInLaneTest(unittest.TestCase):
    """R6: D45 and D63 at 4x4 positions with and without above-right"""

    def setUp(self):
        self.lane = Lane()
        self.lane.above_memory[64:128] = RAMP + [90] * 56
        self.lane.above_rows[1] = 0
        self.lane.left_edge = [0] * 64
        self.lane.left_owner = (1, 0, True)
        self.lane.setup(Header(sb_col=1, sb_row=1, qindex=10, lambda_=1),
                        [[0] * 64 for _ in range(64)])
        self.lane.load_chains()

    def prediction(self, mode, x4, above_right=None):
        result = self.lane.eval_block(mode, mode, 0, x4, 0, above_right=above_right, write=False)
        return result.prediction

    def test_even_column_reads_above_right(self):
        self.assertEqual(self.prediction(D45, 0), D45_WITH_RIGHT)
        self.assertEqual(self.prediction(D63, 0), D63_WITH_RIGHT)

    def test_forced_off_repeats(self):
        self.assertEqual(self.prediction(D45, 0, above_right=False), D45_REPEATED)
        self.assertEqual(self.prediction(D63, 0, above_right=False), D63_REPEATED)

    def test_odd_column_repeats(self):
        # Above row 50..80 then 80 repeated, although column 8 onward holds 90
        expected_d45 = [[60, 70, 78, 80], [70, 78, 80, 80], [78, 80, 80, 80], [80, 80, 80, 80]]
        self.assertEqual(self.prediction(D45, 1), expected_d45)


if __name__ == "__main__":
    unittest.main(verbosity=2)
