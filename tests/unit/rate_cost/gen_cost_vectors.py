#!/usr/bin/env python3
"""Synthetic level and reconstruction streams for rate_cost, expected results from the model"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from lane import COST_MAX, Header, Lane, build_bank, parse_bank, saturate, z_position  # noqa: E402
from transforms import rate  # noqa: E402
from vp9_tables import MODE_TX_TYPE, SCANS  # noqa: E402

TX_SIZES = (4, 8, 16, 32)
MODES = 10
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "rtl", "intra_pkg.sv")


def package_latencies(path, function):
    """Return the four values of a lat_* function of the package, in transform size order"""
    with open(path) as source:
        text = source.read()
    body = text.split("function automatic int %s" % function)[1].split("endfunction")[0]
    values = [int(line.split("return")[1].strip(" ;")) for line in body.splitlines() if "return" in line]
    assert len(values) == 4, "%s: %d cases" % (function, len(values))
    return tuple(values)


LAT_FWD = package_latencies(PACKAGE, "lat_fwd")
LAT_INV = package_latencies(PACKAGE, "lat_inv")


def first_beats(tsize):
    """Cycle of a block's first beat at each stage output, from its issue"""
    prediction = 2
    coefficients = prediction + LAT_FWD[tsize]
    quantized = coefficients + 6
    returned = quantized + LAT_INV[tsize]
    return (prediction, coefficients, quantized, returned, returned + 1)


# hold before the pass of each size, after the first beat of the last block of the pass before it
HOLD = {tsize + 1: max(old + 4 ** (tsize + 2) - new for old, new in zip(first_beats(tsize + 1), first_beats(tsize)))
        for tsize in range(3)}
TABLE_BASE = (256, 512)


def tag(final_pass, tsize, mode, x4, y4, beat):
    return (final_pass << 23 | tsize << 20 | mode << 16 | x4 << 12 | y4 << 8 | beat)


def pack(values, width):
    word = 0
    for e, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * e)
    return word


# Cost tables

def random_tables(rng, profile):
    if profile == "ties":
        token = [[[0] * 12 for _ in range(6)] for _ in range(4)]
        for tsize in range(4):
            for band in range(6):
                token[tsize][band][11] = 1 << (2 * tsize)
        modes = [0] * MODES
        partition = [[5, 5], [9, 9], [0, 0], [40, 40]]
        return token, modes, partition
    top = 4095 if profile == "heavy" else 700
    token = [[[rng.randint(0, top) for _ in range(12)] for _ in range(6)] for _ in range(4)]
    for tsize in range(4):
        for band in range(6):
            token[tsize][band][0] = rng.randint(0, top // 8)
    if profile == "heavy":
        for tsize in range(4):
            for band in range(6):
                token[tsize][band][10] = 4095
    modes = [rng.randint(0, 600) for _ in range(MODES)]
    if profile == "modeties":
        modes = [modes[0]] * MODES
    partition = [[rng.randint(0, 4095), rng.randint(0, 4095)] for _ in range(4)]
    return token, modes, partition


# Block content

def random_levels(rng, n, tx_type, style):
    size = n * n
    flat = [0] * size
    scan = SCANS[TX_SIZES.index(n)][tx_type]
    if style == "empty":
        return flat
    if style == "heavy":
        for p in range(size):
            flat[p] = rng.choice((-1, 1)) * rng.randint(67, 16383)
        return flat
    if style == "full":
        count = size
    elif style == "dense":
        count = rng.randint(size // 4, size)
    else:
        count = rng.randint(1, min(size, 12))
    reach = rng.randint(1, size)
    for _ in range(count):
        i = min(int(rng.expovariate(3.0 / reach)), size - 1)
        kind = rng.random()
        if kind < 0.6:
            magnitude = rng.randint(1, 4)
        elif kind < 0.9:
            magnitude = rng.randint(5, 66)
        else:
            magnitude = rng.randint(67, 16383)
        flat[scan[i]] = rng.choice((-1, 1)) * magnitude
    if style == "full":
        flat[scan[size - 1]] = rng.choice((-1, 1)) * rng.randint(1, 70)
    return flat


def block_content(rng, profile, n, tx_type, source, x0, y0):
    if profile == "ties":
        style = "empty"
    elif profile == "heavy":
        style = "heavy"
    else:
        style = rng.choice(("empty", "sparse", "sparse", "sparse", "dense", "full"))
    levels = random_levels(rng, n, tx_type, style)
    if profile == "ties":
        noise = 0
    elif profile == "heavy":
        noise = 255
    else:
        noise = rng.choice((0, 1, 3, 8, 30, 255))
    recon = [[min(255, max(0, source[y0 + r][x0 + c] + rng.randint(-noise, noise))) for c in range(n)]
             for r in range(n)]
    return levels, recon


# One superblock

def superblock(rng, out, profile, lane, bank, width, height, lambda_, sb_col, sb_row, abandon_at=None):
    """Write one superblock; with abandon_at, stop issuing there and cut the stream"""
    header = Header(sb_col=sb_col, sb_row=sb_row, width=width, height=height, lambda_=lambda_, bank=bank)
    lane.header = header
    lane.costs = lane.banks[bank]
    lane.mi_cols = (width + 7) // 8
    lane.mi_rows = (height + 7) // 8
    out.write("L %d %d %d %d %d %d\n" % (sb_col, sb_row, lane.mi_cols, lane.mi_rows, lambda_, bank))
    if abandon_at is not None:
        out.write("U\n")

    # Hold the bank while the superblock runs. Its table writes are refused and
    # a write of BANK_VALID is still served.
    table_words = build_bank(lane.costs.token, lane.costs.mode, lane.costs.partition)
    valid = sum(1 << b for b in range(2) if lane.bank_valid[b])
    out.write("H %d\n" % (1 << bank))
    tried = rng.sample(range(153), 3) + [0, 152]
    for word in tried:
        out.write("X %d %08x\n" % (TABLE_BASE[bank] + word, rng.getrandbits(32)))
    out.write("W 1 %08x\n" % (1 << bank))
    for word in tried:
        out.write("R %d %08x\n" % (TABLE_BASE[bank] + word, table_words[word]))
    out.write("R 1 %08x\n" % ((1 << bank) << 2 | valid))

    source = [[rng.randrange(256) for _ in range(64)] for _ in range(64)]
    costs = {}
    best4 = {}
    mode_costs = lane.costs.mode

    # A mode group shares its content, which makes ties between modes.
    groups = list(range(MODES))
    if profile == "modeties":
        groups = [m // 4 for m in range(MODES)]

    q_events = {}
    r_events = {}
    issue = 0
    last_issue = 0
    for tsize in (3, 2, 1, 0):
        n = TX_SIZES[tsize]
        cells = n // 4
        beats = n * n // 4
        if tsize != 3:
            issue = last_issue + HOLD[tsize + 1]
        for index in range((64 // n) ** 2):
            if abandon_at is not None and issue >= abandon_at:
                break
            bx, by = z_position(index)
            x4, y4 = bx * cells, by * cells
            shared = {}
            for mode in range(MODES):
                tx_type = 0 if n == 32 else MODE_TX_TYPE[mode]
                key = (groups[mode], tx_type)
                if key not in shared:
                    shared[key] = block_content(rng, profile, n, tx_type, source, 4 * x4, 4 * y4)
                levels, recon = shared[key]
                sse = sum((source[4 * y4 + r][4 * x4 + c] - recon[r][c]) ** 2
                          for r in range(n) for c in range(n))
                bits = rate(levels, n, tx_type, lane.costs.token)
                cost = saturate(8 * sse + lambda_ * bits)
                if 8 * sse + lambda_ * bits > COST_MAX:
                    print("  block cost saturates")
                costs[tsize, mode, x4, y4] = cost
                if abandon_at is None:
                    out.write("K %d %d %d\n" % (bits, sse, cost))
                if tsize == 0:
                    total = saturate(cost + lambda_ * mode_costs[mode])
                    held = best4.get((x4, y4))
                    if held is None or total < held[0]:
                        best4[x4, y4] = (total, mode)

                # level beats in row order, reconstruction beats in column order
                q_time = issue + 2 + LAT_FWD[tsize]
                r_time = q_time + LAT_INV[tsize] + 1
                for beat in range(beats):
                    row, group = beat // cells, beat % cells
                    values = [levels[row * n + 4 * group + e] for e in range(4)]
                    assert q_time + beat not in q_events and r_time + beat not in r_events, "beats collide"
                    q_events[q_time + beat] = (tag(0, tsize, mode, x4, y4, beat), pack(values, 16))
                    column = beat // cells
                    pixels = [recon[4 * group + r][column] for r in range(4)]
                    sources = [source[4 * y4 + 4 * group + r][4 * x4 + column] for r in range(4)]
                    r_events[r_time + beat] = (tag(0, tsize, mode, x4, y4, beat), pack(pixels, 8),
                                               pack(sources, 8))
                last_issue = issue
                issue += beats

    # Register reads share the table multiplexer with the slice copy, so some
    # land on the first beat of each pass.
    reads = {}
    firsts = sorted(t for t, (tag_value, _) in q_events.items() if tag_value & 0xFF == 0)
    pass_starts = [t for t in firsts if t - 1 not in q_events]
    for t in pass_starts + rng.sample(firsts, 20):
        word = rng.randrange(153)
        reads[t] = (TABLE_BASE[bank] + word, table_words[word])

    # final pass beats must be ignored
    end = max(r_events) + 1
    decide_at = end + 1 if abandon_at is None else -1
    if abandon_at is None:
        for k in range(40):
            q_events[decide_at + 30 + k] = (tag(1, 0, k % MODES, k % 16, 0, k % 4), rng.getrandbits(64))
            r_events[decide_at + 45 + k] = (tag(1, 0, k % MODES, k % 16, 0, k % 4), rng.getrandbits(32),
                                            rng.getrandbits(32))

    # Place the schedule after the setup cycles.
    start = 300
    q_events = {start + c: v for c, v in q_events.items()}
    r_events = {start + c: v for c, v in r_events.items()}
    reads = {start + c: v for c, v in reads.items()}
    decide_at += start
    last = max(max(q_events), max(r_events))

    # The pipeline reset at the next context load drops the beats still in
    # flight when a superblock is abandoned, so none of them reaches this unit.
    cut = (0, 0)
    if abandon_at is not None:
        last = start + abandon_at
        cut = (sum(1 for c in q_events if c > last), sum(1 for c in r_events if c > last))

    # cycle by cycle stream
    idle = 0
    for cycle in range(last + 1):
        q = q_events.get(cycle)
        r = r_events.get(cycle)
        decide = cycle == decide_at
        read = reads.get(cycle)
        if q is None and r is None and not decide and read is None:
            idle += 1
            continue
        if idle:
            out.write("I %d\n" % idle)
            idle = 0
        flags = (q is not None) | (r is not None) << 1 | decide << 2 | (read is not None) << 3
        q = q or (0, 0)
        r = r or (0, 0, 0)
        read = read or (0, 0)
        out.write("S %d %06x %016x %06x %08x %08x %d %08x\n" % (flags, q[0], q[1], r[0], r[1], r[2],
                                                                read[0], read[1]))
    if idle:
        out.write("I %d\n" % idle)
    if abandon_at is not None:
        print("  abandoned at issue cycle %d, %d level and %d reconstruction beats in flight dropped" % (
            abandon_at, cut[0], cut[1]))
        out.write("H 0\n")
        return
    out.write("I 20\n")
    out.write("D\n")

    # expected decision, and how often a region sum saturates
    regions = lane.decide(costs, best4)
    saturated = 0
    for size in (8, 16, 32, 64):
        for tsize in range(4):
            n = TX_SIZES[tsize]
            if n > size:
                continue
            for y8 in range(0, 8, size // 8):
                for x8 in range(0, 8, size // 8):
                    for mode in range(MODES):
                        total = lambda_ * mode_costs[mode] + sum(
                            costs[tsize, mode, x4, y4]
                            for y4 in range(2 * y8, 2 * y8 + size // 4, n // 4)
                            for x4 in range(2 * x8, 2 * x8 + size // 4, n // 4))
                        saturated += total > COST_MAX
    print("  %d region sums saturate" % saturated)

    # The sequencer's edge flag goes straight into the header word.
    lane.edge_substituted = rng.randrange(2)
    words = lane.decision_words(regions, best4)
    for index in range(64):
        word = words[1 + index]
        out.write("C %d %d %d %d %d\n" % (index, (word >> 62) & 1, (word >> 59) & 7, (word >> 57) & 3,
                                          (word >> 41) & 0xFFFF))
    error = rng.random() < 0.2
    if error:
        flags = rng.randrange(64)
        words = [1 << 63 | flags << 57 | (sb_row & 0x3FF) << 46 | (sb_col & 0x3F) << 40] + [1 << 63] * 64
        dec_flags = flags << 2
    else:
        dec_flags = lane.edge_substituted << 1
    out.write("B %d %d\n" % (int(error), dec_flags))
    for word in words:
        out.write("%016x\n" % word)
    out.write("H 0\n")


def write_bank(out, lane, bank, token, modes, partition):
    words = build_bank(token, modes, partition)
    for word, value in enumerate(words):
        out.write("W %d %08x\n" % (TABLE_BASE[bank] + word, value))
    out.write("W 1 %08x\n" % (1 << bank))
    lane.banks[bank] = parse_bank(words)
    lane.bank_valid[bank] = True
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--superblocks", type=int, default=None, help="first cases only")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lane = Lane()

    cases = [
        ("random", 0, 64, 64, 300),
        ("abandon8", 0, 64, 64, 100),
        ("random", 1, 64, 48, 20),
        ("abandon4", 1, 64, 64, 100),
        ("ties", 1, 64, 64, 7),
        ("random", 1, 37, 20, 1000),
        ("modeties", 0, 64, 64, 50),
        ("heavy", 0, 64, 64, 65535),
        ("random", 1, 8, 64, 2),
        ("modeties", 0, 57, 9, 0),
        ("ties", 0, 24, 40, 1),
        ("random", 0, 1, 1, 12),
    ]
    cases = cases[:args.superblocks]
    with open(args.out, "w") as out:
        out.write("R 0 1a9e0100\n")
        out.write("R 1 00000000\n")
        for number, (profile, bank, width, height, lambda_) in enumerate(cases):
            token, modes, partition = random_tables(rng, profile)
            words = write_bank(out, lane, bank, token, modes, partition)
            for _ in range(4):
                word = rng.randrange(153)
                out.write("R %d %08x\n" % (TABLE_BASE[bank] + word, words[word]))
            out.write("R %d %08x\n" % (1, sum(1 << b for b in range(2) if lane.bank_valid[b])))
            print("superblock %d: %s, bank %d, %dx%d, lambda %d" % (number, profile, bank, width, height, lambda_))
            abandon_at = {"abandon8": 25000, "abandon4": 36000}.get(profile)
            superblock(rng, out, "random" if abandon_at else profile, lane, bank, width, height, lambda_,
                       number + 3, 2 * number + 1, abandon_at)
        out.write("E\n")


if __name__ == "__main__":
    main()
