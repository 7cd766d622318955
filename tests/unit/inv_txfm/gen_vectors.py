#!/usr/bin/env python3
"""Stimulus and expected cycles for the inv_txfm unit testbench"""

import argparse
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import transforms as tm  # noqa: E402

SIZES = (4, 8, 16, 32)

# VP9 transform type of each mode (DCT_DCT 0, ADST_DCT 1, DCT_ADST 2, ADST_ADST 3)
MODE_TYPE = (0, 1, 2, 0, 3, 1, 2, 2, 1, 3)

# Pipeline reset at an abandonment, and its earliest distance to the next
# superblock's first beat. The lane issues that beat at slot cycle 64, and
# the stages ahead of this unit only add to the distance.
RESET_CYCLES = 16
RESTART = 64


def latencies(package):
    """lat_inv of each size, read from the package the RTL is built with"""
    text = Path(package).read_text()
    body = re.search(r"function automatic int lat_inv.*?endfunction", text, re.S).group(0)
    values = [int(v) for v in re.findall(r"return (\d+);", body)]
    return dict(zip(SIZES, values))


def tag_word(final_pass, above_right, n, mode, x, y, beat):
    tsize = tm.TSIZE_OF[n]
    return ((final_pass << 23) | (above_right << 22) | (tsize << 20) | (mode << 16)
            | (x << 12) | (y << 8) | beat)


def coefficients(rng, n, style):
    """Dequantized coefficients, row r and column c"""
    block = [[0] * n for _ in range(n)]
    if style == "dc":
        block[0][0] = rng.randint(-32768, 32767)
    elif style == "sparse":
        for _ in range(rng.randint(1, max(2, n * n // 16))):
            r = min(n - 1, int(rng.expovariate(4.0 / n)))
            c = min(n - 1, int(rng.expovariate(4.0 / n)))
            block[r][c] = rng.randint(-2000, 2000)
    elif style == "extreme":
        for r in range(n):
            for c in range(n):
                block[r][c] = rng.choice((-32768, 32767, -32767, 0, 16384, -16384))
    elif style == "wide":
        for r in range(n):
            for c in range(n):
                block[r][c] = rng.randint(-32768, 32767)
    else:
        for r in range(n):
            for c in range(n):
                if rng.random() < 0.25:
                    block[r][c] = rng.randint(-400, 400)
    return block


def plan(rng):
    """Blocks as (size, mode, style, gap before)

    A gap is None for a block that follows the previous one at once, "hold"
    or "drain" for the waits of the sequencer, "alone" for a final pass block,
    or ("abandon", cut) for the first block of a superblock that follows an
    abandoned one. The pipeline reset of the abandonment starts cut cycles
    after the last beat of the previous block, or inside its beats when cut is
    negative.
    """
    styles = ("dc", "sparse", "extreme", "wide", "dense")
    blocks = []

    # evaluation passes, back to back, with a hold at each change of size
    for n, count in ((32, 10), (16, 40), (8, 80), (4, 240)):
        for i in range(count):
            blocks.append((n, i % 10, styles[rng.randrange(len(styles))], None if i else "hold"))

    # final pass, one block at a time, mixed sizes
    for _ in range(40):
        n = rng.choice(SIZES)
        blocks.append((n, rng.randrange(10), styles[rng.randrange(len(styles))], "alone"))

    # a second round of short passes, in the order that the sequencer runs
    # them, once the final pass has drained
    for n, count in ((16, 6), (8, 12), (4, 30), (32, 3)):
        for i in range(count):
            gap = None if i else ("hold" if blocks[-1][3] != "alone" else "drain")
            blocks.append((n, rng.randrange(10), styles[rng.randrange(len(styles))], gap))

    # Superblocks abandoned in each pass and in the final pass, each followed
    # by the first 32x32 blocks of the next superblock. The first reset comes
    # one cycle after the last beat of a 32x32 block, as an early src_slot in
    # the bench run stream_errors gives. Negative cuts end a block's beats
    # early, because the quantizer ahead is reset in the same cycle.
    def next_superblock(cut):
        blocks.append((32, 0, styles[rng.randrange(len(styles))], ("abandon", cut)))
        for mode in range(1, 4):
            blocks.append((32, mode, styles[rng.randrange(len(styles))], None))

    next_superblock(1)
    abandoned = (
        ([(32, 2)], 40),
        ([(16, 5)], 3),
        ([(16, 2), (8, 7)], 0),
        ([(8, 2)], 12),
        ([(16, 1), (8, 1), (4, 9)], 1),
        ([(32, 1)], -100),
        ([(16, 3)], -1),
        ([(8, 4), (4, 2)], -2),
    )
    for passes, cut in abandoned:
        for n, count in passes:
            for i in range(count):
                first = None if i or n == 32 else "hold"
                blocks.append((n, (4 + i) % 10, styles[rng.randrange(len(styles))], first))
        next_superblock(cut)
    for n in (8, 32, 16, 4):
        blocks.append((n, rng.randrange(10), styles[rng.randrange(len(styles))], "alone"))
        next_superblock(rng.randint(-3, 6))
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--break-vector", action="store_true",
                        help="flip one expected residual, to see the check fail")
    parser.add_argument("--reset-cycles", type=int, default=RESET_CYCLES,
                        help="length of the pipeline reset at an abandonment")
    parser.add_argument("--keep-dropped", action="store_true",
                        help="still expect the beats of abandoned blocks, to see the check fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lat = latencies(args.package)
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    inputs = {}
    expected = {}
    resets = []
    start = 20
    previous = None
    count = {n: 0 for n in SIZES}
    dropped = 0
    cut_inputs = 0
    for n, mode, style, gap in plan(rng):
        beats = n * n // 4
        if previous is not None:
            p_start, p_n = previous
            p_beats = p_n * p_n // 4
            if gap is None:
                start = p_start + p_beats
            elif gap == "hold":
                start = p_start + p_beats + max(0, lat[p_n] - lat[n]) + rng.randint(0, 3)
            elif isinstance(gap, tuple):
                reset = p_start + p_beats + gap[1]
                start = reset + RESTART + rng.randint(0, 20)
            else:
                start = p_start + lat[p_n] + p_beats + rng.randint(0, 5)
        previous = (start, n)
        count[n] += 1

        # The pipeline reset drops every beat that would enter or leave after
        # its first cycle. A beat in that cycle still enters and is lost.
        first_block = isinstance(gap, tuple)
        if first_block:
            assert any(cycle > reset for cycle in expected), "reset with no block in flight"
            resets.append(reset)
            for cycle in [c for c in inputs if c > reset]:
                del inputs[cycle]
                cut_inputs += 1
            for cycle in [c for c in expected if c > reset]:
                dropped += 1
                if not args.keep_dropped:
                    del expected[cycle]

        tx_type = MODE_TYPE[mode] if n < 32 else 0
        dq = coefficients(rng, n, style)
        residual = tm.inv_2d(tx_type, n, dq)
        final_pass = 1 if gap == "alone" else 0
        above_right = rng.randint(0, 1)
        x, y = rng.randrange(16), rng.randrange(16)

        # a superblock's first block is a 32x32 DC at the origin
        if first_block:
            final_pass, x, y = 0, 0, 0
        groups = n // 4
        for beat in range(beats):
            r, g = divmod(beat, groups)
            tag = tag_word(final_pass, above_right, n, mode, x, y, beat)
            inputs[start + beat] = (tag, dq[r][4 * g:4 * g + 4])
            c, g = divmod(beat, groups)
            lanes = [residual[4 * g + k][c] for k in range(4)]
            expected[start + lat[n] + beat] = (tag, lanes)

    if args.break_vector:
        cycle = sorted(expected)[len(expected) // 2]
        tag, lanes = expected[cycle]
        expected[cycle] = (tag, [lanes[0] + 1] + lanes[1:])

    last = max(expected) + 10
    with open(out_dir / "stimulus.txt", "w") as f:
        for cycle in range(last):
            if cycle in inputs:
                tag, data = inputs[cycle]
                f.write("1 %d %s\n" % (tag, " ".join(str(v) for v in data)))
            else:
                f.write("0 0 0 0 0 0\n")
    with open(out_dir / "expected.txt", "w") as f:
        for cycle in range(last):
            if cycle in expected:
                tag, data = expected[cycle]
                f.write("1 %d %s\n" % (tag, " ".join(str(v) for v in data)))
            else:
                f.write("0 0 0 0 0 0\n")
    with open(out_dir / "reset.txt", "w") as f:
        for cycle in resets:
            f.write("%d %d\n" % (cycle, args.reset_cycles))
    print("vectors: %d cycles, blocks %s, latencies %s" % (
        last, " ".join("%dx%d:%d" % (n, n, count[n]) for n in SIZES), lat))
    print("vectors: %d resets of %d cycles drop %d input and %d residual beats of abandoned blocks%s"
          % (len(resets), args.reset_cycles, cut_inputs, dropped,
             ", still expected" if args.keep_dropped else ""))


if __name__ == "__main__":
    main()
