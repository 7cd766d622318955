"""Quantizer limits at full-swing residuals"""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from lane import Chain, Header, Lane  # noqa: E402
from predict import DC, V  # noqa: E402
from transforms import fwd_2d, quantize  # noqa: E402
from vp9_tables import AC_Q, DC_Q  # noqa: E402

WHITE = 255
INT16_MAX = 32767
TSIZE = {4: 0, 8: 1, 16: 2, 32: 3}


def wrap16(value):
    return (value + 32768) % 65536 - 32768


def stripe(x):
    """Column pattern with the signs of the 32-point DCT basis 16"""
    return WHITE if x % 4 in (0, 3) else 0


def evaluate(qindex, dc_delta, n, mode, source, above):
    """One block at the superblock's top-left corner, with both edges available"""
    lane = Lane()

    # tag the edges as written by the superblocks above and to the left
    lane.above_rows[1] = 0
    lane.left_owner = (1, 0, True)
    lane.setup(Header(sb_col=1, sb_row=1, qindex=qindex, dc_delta=dc_delta), source)
    chain = Chain()
    chain.above = list(above)
    return lane.eval_block(chain, mode, TSIZE[n], 0, 0, write=False)


def white_block(qindex, dc_delta, n):
    """White block with black neighbours, predicted by DC"""
    return evaluate(qindex, dc_delta, n, DC, [[WHITE] * 64 for _ in range(64)], [0] * 64)


def stripe_block(qindex, n):
    """Stripes predicted by V from their complement above"""
    source = [[WHITE - stripe(x) for x in range(64)] for _ in range(64)]
    return evaluate(qindex, 0, n, V, source, [stripe(x) for x in range(64)])


def rounded_level(magnitude, step, n):
    """Level before the limit"""
    if n == 32:
        return (2 * magnitude + (3 * step) // 8) // step
    return (magnitude + (3 * step) // 8) // step


class CaseETest(unittest.TestCase):
    """White 16x16 at qindex 251, where the DC step is 1,139"""

    def test_level_and_dequantized_value(self):
        result = white_block(251, 0, 16)
        coefficient = result.coefficients[0][0]
        self.assertEqual(coefficient, 32639)

        # 32,639 + 427 gives level 29, whose 33,031 reads as -32,505 in 16 bits
        self.assertEqual(rounded_level(coefficient, 1139, 16), 29)
        self.assertEqual(wrap16(29 * 1139), -32505)

        self.assertEqual(result.levels[0][0], 28)
        self.assertEqual(result.dequantized[0][0], 31892)
        self.assertLessEqual(result.dequantized[0][0], INT16_MAX)

    def test_reconstruction_stays_white(self):
        result = white_block(251, 0, 16)
        self.assertEqual(result.reconstruction, [[249] * 16 for _ in range(16)])
        self.assertEqual(sum(1 for row in result.levels for level in row if level), 1)


class LargeBlockTest(unittest.TestCase):
    """32x32 blocks, whose dequantized value is halved"""

    def test_dc_at_dc_index_249(self):
        # qindex 255 with dc_delta -6 selects DC step 1,058, the one step
        # at which a white 32x32 meets the limit
        result = white_block(255, -6, 32)
        self.assertEqual(rounded_level(result.coefficients[0][0], 1058, 32), 62)
        self.assertGreater((62 * 1058) >> 1, INT16_MAX)
        self.assertEqual(result.levels[0][0], 61)
        self.assertEqual(result.dequantized[0][0], 32269)
        self.assertEqual(result.reconstruction, [[252] * 32 for _ in range(32)])

    def test_ac_at_qindex_255(self):
        result = stripe_block(255, 32)
        coefficient = result.coefficients[0][16]
        self.assertEqual(coefficient, -32639)
        self.assertEqual(rounded_level(-coefficient, 1828, 32), 36)
        self.assertGreater((36 * 1828) >> 1, INT16_MAX)
        self.assertEqual(result.levels[0][16], -35)
        self.assertEqual(result.dequantized[0][16], -31990)
        nonzero = [(r, c) for r in range(32) for c in range(32) if result.levels[r][c]]
        self.assertEqual(nonzero, [(0, 16)])

    def test_largest_dc_delta_needs_no_limit(self):
        # DC index 255 (step 1,336) leaves every white block below the limit
        for n, level in ((16, 24), (32, 49)):
            result = white_block(255, 15, n)
            self.assertEqual(result.levels[0][0], level)
            self.assertEqual(rounded_level(result.coefficients[0][0], 1336, n), level)


class EveryStepTest(unittest.TestCase):
    """The largest DC and AC levels at every step of the 8-bit tables"""

    def full_swing(self, n):
        """Coefficients of flat and striped residuals of +-255, DCT in both directions"""
        blocks = []
        for sign in (1, -1):
            flat = [[sign * WHITE] * n for _ in range(n)]
            columns = [[sign * (2 * stripe(x) - WHITE) for x in range(n)] for _ in range(n)]
            rows = [list(line) for line in zip(*columns)]
            for residual in (flat, columns, rows):
                blocks.append(fwd_2d(0, n, residual))
        return blocks

    def test_levels_are_the_largest_that_fit(self):
        for n in (4, 8, 16, 32):
            limit = 65535 if n == 32 else INT16_MAX
            blocks = self.full_swing(n)
            for steps in zip(DC_Q, AC_Q):
                for coefficients in blocks:
                    levels, dequantized = quantize(coefficients, n, *steps)
                    for r in range(n):
                        for c in range(n):
                            value = coefficients[r][c]
                            if not value:
                                continue
                            step = steps[0] if r == 0 and c == 0 else steps[1]
                            expected = min(rounded_level(abs(value), step, n), limit // step)
                            self.assertEqual(abs(levels[r][c]), expected, (n, step, r, c))
                            self.assertLessEqual(abs(dequantized[r][c]), INT16_MAX)

    def test_limit_is_reached(self):
        # Both DC and AC levels meet the limit at 16x16 and 32x32, never below
        reached = set()
        for n in (4, 8, 16, 32):
            limit = 65535 if n == 32 else INT16_MAX
            for coefficients in self.full_swing(n):
                for steps in zip(DC_Q, AC_Q):
                    for r, c in ((0, 0), (0, n // 2), (n // 2, 0)):
                        value = coefficients[r][c]
                        step = steps[0] if (r, c) == (0, 0) else steps[1]
                        if rounded_level(abs(value), step, n) * step > limit:
                            reached.add((n, "dc" if (r, c) == (0, 0) else "ac"))
        self.assertEqual(reached, {(16, "dc"), (16, "ac"), (32, "dc"), (32, "ac")})


if __name__ == "__main__":
    unittest.main()
