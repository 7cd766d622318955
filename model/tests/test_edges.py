"""Edge tags: stale neighbours, core resets and late source beats"""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from lane import COST_MAX, Header, Lane, header_word, superblock_beats  # noqa: E402
from test_lane import sample_bank  # noqa: E402

ERROR = 1 << 63
MISSING = 1 << 61
EXTRA = 1 << 60
SUBSTITUTED = 1 << 56


def tile_picture(width, height, seed):
    generator = random.Random(seed)
    return [[min(255, max(0, (3 * x + 2 * y) % 200 + generator.randint(-20, 20))) for x in range(width)]
            for y in range(height)]


def superblock(picture, row, col):
    pixels = [line[64 * col:64 * col + 64] for line in picture[64 * row:64 * row + 64]]
    return superblock_beats(Header(sb_col=col, sb_row=row, qindex=90, lambda_=70), pixels)


def position(word):
    return (word >> 46) & 0x3FF, (word >> 40) & 0x3F


class HeaderWordTest(unittest.TestCase):

    def test_substituted_is_not_an_error(self):
        word = header_word({"edge_substituted": 1}, 2, 1, 12345)
        self.assertEqual(word >> 56, 1)
        self.assertEqual(word & COST_MAX, 12345)

    def test_substituted_beside_an_error(self):
        word = header_word({"missing": 1, "edge_substituted": 1}, 2, 1, 12345)
        self.assertEqual(word >> 56, 0b10100001)
        self.assertEqual(word & COST_MAX, 0)


class CurrencyTest(unittest.TestCase):
    """Which tags make an edge current"""

    def setUp(self):
        self.lane = Lane()

    def currency(self, row, col):
        return self.lane.edge_currency(Header(sb_row=row, sb_col=col))

    def test_picture_top_and_tile_left(self):
        self.lane.above_rows = [0] * 64
        self.lane.left_owner = (0, 0, True)
        self.assertEqual(self.currency(0, 0), (False, False))
        self.lane.left_owner = (3, 63, True)
        self.assertEqual(self.currency(3, 0), (False, False))

    def test_above_needs_the_row_directly_above(self):
        self.lane.above_rows[5] = 1
        self.assertEqual(self.currency(2, 5), (True, False))
        self.assertEqual(self.currency(3, 5), (False, False))
        self.assertEqual(self.currency(1, 5), (False, False))

    def test_left_needs_the_superblock_directly_left(self):
        self.lane.left_owner = (4, 2, True)
        self.assertEqual(self.currency(4, 3), (False, True))
        self.assertEqual(self.currency(4, 4), (False, False))
        self.assertEqual(self.currency(5, 3), (False, False))

    def test_stale_corner_matters_only_with_above(self):
        self.lane.left_owner = (4, 2, False)
        self.assertEqual(self.currency(4, 3), (False, True))
        self.lane.above_rows[3] = 3
        self.assertEqual(self.currency(4, 3), (True, False))

    def test_core_reset_clears_tags(self):
        self.lane.above_rows[3] = 3
        self.lane.left_owner = (4, 2, True)
        self.lane.core_reset()
        self.assertEqual(self.currency(4, 3), (False, False))


class StaleNeighbourTest(unittest.TestCase):
    """Superblock (1, 1) of a tile column 192 wide loses a beat"""

    ORDER = [(0, 1), (0, 2), (1, 0), (1, 1), (1, 2), (2, 0), (2, 1), (2, 2)]

    @classmethod
    def setUpClass(cls):
        lane = Lane()
        lane.load_bank(0, sample_bank())
        picture = tile_picture(192, 192, 7)
        cls.bursts = {}
        cls.edges = {}
        previous = None
        for key in cls.ORDER + [None]:
            beats = superblock(picture, *key) if key else []
            if key == (1, 1):
                beats = beats[:-1]
            burst = lane.run_slot(beats)
            if previous:
                cls.bursts[previous] = burst
                cls.edges[previous] = (lane.have_above_edge, lane.have_left_edge)
            previous = key

    def test_lost_beat_is_an_error(self):
        word = self.bursts[1, 1][0]
        self.assertEqual(word & (ERROR | MISSING | SUBSTITUTED), ERROR | MISSING)

    def test_right_neighbour_substitutes_left_and_corner(self):
        word = self.bursts[1, 2][0]
        self.assertEqual(self.edges[1, 2], (True, False))
        self.assertEqual(word >> 56, 1)
        self.assertGreater(word & COST_MAX, 0)

    def test_next_row_substitutes_above(self):
        self.assertEqual(self.edges[2, 1], (False, True))
        self.assertEqual(self.bursts[2, 1][0] >> 56, 1)

    def test_stale_corner_substitutes_left(self):
        self.assertEqual(self.edges[2, 2], (True, False))
        self.assertEqual(self.bursts[2, 2][0] >> 56, 1)

    def test_current_edges_are_not_flagged(self):
        self.assertEqual(self.edges[0, 2], (False, True))
        self.assertEqual(self.bursts[0, 2][0] >> 56, 0)
        self.assertEqual(self.edges[2, 0], (True, False))
        self.assertEqual(self.bursts[2, 0][0] >> 56, 0)

    def test_never_written_segment_is_substituted(self):
        self.assertEqual(self.edges[1, 0], (False, False))
        self.assertEqual(self.bursts[1, 0][0] >> 56, 1)


class CoreResetTest(unittest.TestCase):

    def test_reset_in_mid_frame(self):
        lane = Lane()
        picture = tile_picture(128, 64, 8)
        lane.load_bank(0, sample_bank())
        lane.run_slot(superblock(picture, 0, 0))
        lane.run_slot([])
        self.assertEqual(lane.edge_currency(Header(sb_row=0, sb_col=1)), (False, True))
        self.assertEqual(lane.edge_currency(Header(sb_row=1, sb_col=0)), (True, False))

        # Reload the bank and continue the frame
        lane.core_reset()
        lane.load_bank(0, sample_bank())
        self.assertIsNone(lane.run_slot(superblock(picture, 0, 1)))
        burst = lane.run_slot([])
        self.assertEqual((lane.have_above_edge, lane.have_left_edge), (False, False))
        self.assertEqual(burst[0] >> 56, 1)


class LateBeatTest(unittest.TestCase):
    """The last beat of (0, 1) arrives after the next src_slot"""

    def test_late_beat(self):
        lane = Lane()
        picture = tile_picture(256, 64, 9)
        lane.load_bank(0, sample_bank())
        lane.run_slot(superblock(picture, 0, 0))
        short = superblock(picture, 0, 1)
        false_header = Header(sb_col=2, sb_row=0, qindex=90, lambda_=70).pack()
        late = (short[-1] >> 59 << 59) | false_header

        lane.run_slot(short[:-1])
        missing = lane.run_slot([late] + superblock(picture, 0, 2))
        extra = lane.run_slot(superblock(picture, 0, 3))
        self.assertEqual(missing[0] >> 56, (ERROR | MISSING) >> 56)
        self.assertEqual(position(missing[0]), (0, 1))
        self.assertEqual(extra[0] >> 56, (ERROR | EXTRA) >> 56)
        self.assertEqual(position(extra[0]), (0, 2))

        # Neither edge belongs to (0, 2), so (0, 3) takes substitutes
        self.assertEqual(lane.left_owner, (0, 0, False))
        self.assertIsNone(lane.above_rows[2])
        decided = lane.run_slot([])
        self.assertEqual((lane.have_above_edge, lane.have_left_edge), (False, False))
        self.assertEqual(decided[0] >> 56, 1)
        self.assertGreater(decided[0] & COST_MAX, 0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
