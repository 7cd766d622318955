#!/usr/bin/env python3
"""intra_pred unit vectors"""

import argparse
import heapq
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.predict import predict

MODES = 10

# pipeline reset of the lane at the context load of a new slot
PIPE_RESET_CYCLES = 16


def package_latencies():
    """Stage latencies as rtl/intra_pkg.sv gives them."""
    text = open(os.path.join(ROOT, "rtl", "intra_pkg.sv")).read()
    def table(name):
        body = re.search(r"function automatic int %s.*?endcase" % name, text, re.S).group(0)
        values = [int(v) for v in re.findall(r"return (\d+);", body)]
        return values
    qnt = int(re.search(r"LAT_QNT = (\d+);", text).group(1))
    pred = int(re.search(r"LAT_PRED = (\d+);", text).group(1))
    return table("lat_fwd"), qnt, table("lat_inv"), pred


LAT_FWD, LAT_QNT, LAT_INV, LAT_PRED = package_latencies()


def beats(tsize):
    return 1 << (2 * tsize + 2)


def return_offset(tsize):
    """Cycles from the issue of a beat to its residual beat."""
    return LAT_PRED + LAT_FWD[tsize] + LAT_QNT + LAT_INV[tsize]


def stage_outputs(tsize):
    """First beat of a block at each stream output, counted from its issue."""
    pred = LAT_PRED
    coef = pred + LAT_FWD[tsize]
    quant = coef + LAT_QNT
    ret = quant + LAT_INV[tsize]
    return [pred, coef, quant, ret, ret + 1]


def hold(tsize, next_tsize):
    """Issue hold between passes, doc/spec.rst "Holds between passes"."""
    old = stage_outputs(tsize)
    new = stage_outputs(next_tsize)
    return max(o + beats(tsize) - n for o, n in zip(old, new))


def dep_latency(tsize):
    return LAT_FWD[tsize] + LAT_QNT + LAT_INV[tsize] + beats(tsize) + 1


def pack_tag(final, above_right, tsize, mode, bx, by, beat):
    return (final << 23) | (above_right << 22) | (tsize << 20) | (mode << 16) | (bx << 12) | (by << 8) | beat


def z_positions(tsize):
    """Block origins in 4-pixel units of a pass, in Z order."""
    n = 1 << tsize
    count = 16 // n
    out = []
    for index in range(count * count):
        x = y = 0
        for bit in range(4):
            x |= ((index >> (2 * bit)) & 1) << bit
            y |= ((index >> (2 * bit + 1)) & 1) << bit
        out.append((x * n, y * n))
    return out


class Chain:
    def __init__(self, edges):
        above, left, corner = edges
        self.a = list(above)
        self.l = list(left)
        self.d = {}
        for i in range(1, 16):
            self.d[i] = above[4 * i - 1]
            self.d[-i] = left[4 * i - 1]
        self.d[0] = corner

    def copy_from(self, other):
        self.a = list(other.a)
        self.l = list(other.l)
        self.d = dict(other.d)


class Bench:
    def __init__(self, seed, reset_cycles=PIPE_RESET_CYCLES):
        self.rng = random.Random(seed)
        self.reset_cycles = reset_cycles
        self.inputs = {}
        self.expect = {}
        self.cycle = 0
        self.above_edge = [0] * 64
        self.left_edge = [0] * 64
        self.saved_pixel = 0
        self.corner_edge = 0
        self.avail_above = 0
        self.avail_left = 0
        self.writes = []
        self.serial = 0
        self.final_chains = None
        self.issue_busy = 0
        self.return_busy = {}
        self.checked_pred = 0
        self.checked_recon = 0

    # stimulus helpers
    def drive(self, cycle, **fields):
        slot = self.inputs.setdefault(cycle, {})
        for key, value in fields.items():
            assert key not in slot, (cycle, key)
            slot[key] = value

    def expect_at(self, cycle, **fields):
        slot = self.expect.setdefault(cycle, {})
        for key, value in fields.items():
            assert key not in slot, (cycle, key)
            slot[key] = value

    def apply_writes(self, until):
        while self.writes and self.writes[0][0] <= until:
            _, _, action = heapq.heappop(self.writes)
            action()

    # superblock context
    def load_context(self, cycle, avail_above, avail_left, above_pixels):
        self.drive(cycle, ctx=1, aa=avail_above, al=avail_left)
        self.avail_above = avail_above
        self.avail_left = avail_left
        self.corner_edge = self.saved_pixel
        for idx in range(4):
            word = 0
            for p in range(16):
                word |= above_pixels[16 * idx + p] << (8 * p)
            self.drive(cycle + 1 + idx, ew=1, eidx=idx, edata=word)
        self.above_edge = list(above_pixels)

    def edges(self):
        return (self.above_edge, self.left_edge, self.corner_edge)

    # prediction edges of one transform block, doc/spec.rst "Intra prediction"
    def block_edges(self, chain, tsize, bx, by, above_right):
        size = 4 << tsize
        have_above = by > 0 or self.avail_above == 1
        have_left = bx > 0 or self.avail_left == 1
        if have_above:
            above = [chain.d[bx - by] if have_left else 129]
            for j in range(2 * size):
                if j < size or (size == 4 and above_right):
                    above.append(chain.a[4 * bx + j])
                else:
                    above.append(chain.a[4 * bx + size - 1])
        else:
            above = [127] * (2 * size + 1)
        if have_left:
            left = [chain.l[4 * by + i] for i in range(size)]
        else:
            left = [129] * size
        return above, left, have_above, have_left

    def residual(self):
        pick = self.rng.random()
        if pick < 0.05:
            return self.rng.choice([-32768, 32767, -257, -256, 255, 256, 300, -300])
        if pick < 0.3:
            return 0
        return self.rng.randint(-160, 160)

    # one transform block: issue, prediction, return and chain write
    def block(self, issue, chains, final, above_right, tsize, mode, bx, by, residuals=None):
        size = 4 << tsize
        n = 1 << tsize
        count = beats(tsize)
        self.apply_writes(issue)
        chain = chains[0] if final else chains[mode]
        above, left, have_above, have_left = self.block_edges(chain, tsize, bx, by, above_right)
        prediction = predict(mode, size, above, left, have_above, have_left)
        recon = [[0] * size for _ in range(size)]
        ret = issue + return_offset(tsize)
        for beat in range(count):
            c = beat >> tsize
            g = beat & (n - 1)
            tag = pack_tag(final, above_right, tsize, mode, bx, by, beat)
            pixels = [prediction[4 * g + r][c] for r in range(4)]
            word = 0
            for r in range(4):
                word |= pixels[r] << (8 * r)
            self.drive(issue + beat, iv=1, itag=tag)
            self.expect_at(issue + beat + LAT_PRED, pv=1, ptag=tag, pred=word)
            res_word = 0
            out_word = 0
            for r in range(4):
                value = residuals[beat][r] if residuals else self.residual()
                res_word |= (value & 0xFFFF) << (16 * r)
                rec = min(255, max(0, pixels[r] + value))
                recon[4 * g + r][c] = rec
                out_word |= rec << (8 * r)
            self.drive(ret + beat - 1, rv=1, rtag=tag)
            self.drive(ret + beat, sv=1, stag=tag, res=res_word)
            self.expect_at(ret + beat + 1, cv=1, ctag=tag, crec=out_word)
        targets = chains if final else [chains[mode]]

        def write():
            for target in targets:
                for c in range(size):
                    target.a[4 * bx + c] = recon[size - 1][c]
                for r in range(size):
                    target.l[4 * by + r] = recon[r][size - 1]
                for u in range(n):
                    target.d[bx + u - (by + n - 1)] = recon[size - 1][4 * u + 3]
                for v in range(n):
                    target.d[bx + n - 1 - by - v] = recon[4 * v + 3][size - 1]

        self.serial += 1
        heapq.heappush(self.writes, (ret + count - 1, self.serial, write))
        return prediction, recon

    def new_chains(self):
        return [Chain(self.edges()) for _ in range(MODES)]

    # evaluation pass for one transform size; returns the first issue of its last block
    def evaluation_pass(self, start, tsize, positions=None, modes=range(MODES), residuals=None):
        self.drive(start - 1, ps=1)
        chains = self.new_chains()
        cycle = start
        last = start
        for bx, by in positions or z_positions(tsize):
            for mode in modes:
                above_right = 1 if tsize == 0 and bx % 2 == 0 else 0
                self.block(cycle, chains, 0, above_right, tsize, mode, bx, by, residuals)
                last = cycle
                cycle += beats(tsize)
        return last

    # random chosen configuration in decode order, inside a coded area of cols x rows 8x8s
    def configuration(self, x8, y8, size8, out, cols=8, rows=8):
        if x8 >= cols or y8 >= rows:
            return
        inside = x8 + size8 <= cols and y8 + size8 <= rows
        split = size8 > 1 and (not inside or self.rng.random() < 0.55)
        if size8 == 1 and self.rng.random() < 0.35:
            width = 2
            for k in range(4):
                bx = 2 * x8 + (k & 1)
                by = 2 * y8 + (k >> 1)
                above_right = 1 if (k & 1) + 1 < width else 0
                out.append((0, self.rng.randrange(MODES), bx, by, above_right))
            return
        if split:
            half = size8 // 2
            for k in range(4):
                self.configuration(x8 + (k & 1) * half, y8 + (k >> 1) * half, half, out, cols, rows)
            return
        size4 = 2 * size8
        tsize = self.rng.randrange(min(4, size4.bit_length()))
        n = 1 << tsize
        mode = self.rng.randrange(MODES)
        for ty in range(0, size4, n):
            for tx in range(0, size4, n):
                above_right = 1 if tsize == 0 and tx + 1 < size4 else 0
                out.append((tsize, mode, 2 * x8 + tx, 2 * y8 + ty, above_right))

    def final_pass(self, start, blocks, gap_chance=0.2):
        self.drive(start - 1, ps=1)
        chains = self.new_chains()
        cycle = start
        end = start
        for tsize, mode, bx, by, above_right in blocks:
            self.block(cycle, chains, 1, above_right, tsize, mode, bx, by)
            end = cycle + return_offset(tsize) + beats(tsize) - 1
            cycle += dep_latency(tsize)
            if self.rng.random() < gap_chance:
                cycle += self.rng.randint(1, 3)
        self.apply_writes(end)
        self.final_chains = chains
        return end

    def finish_superblock(self, cycle):
        self.drive(cycle, fd=1)
        self.saved_pixel = self.above_edge[63]
        self.left_edge = list(self.final_chains[0].l)
        for idx in range(4):
            word = 0
            for p in range(16):
                word |= self.final_chains[0].a[16 * idx + p] << (8 * p)
            self.drive(cycle + 1 + idx, bidx=idx)
            self.expect_at(cycle + 1 + idx, bchk=1, bword=word)
        return cycle + 6

    def superblock(self, cycle, avail_above, avail_left, above_pixels, passes=(3, 2, 1, 0)):
        self.load_context(cycle, avail_above, avail_left, above_pixels)
        cycle += 63
        last = None
        previous = None
        start = cycle + 1
        for tsize in passes:
            if last is not None:
                start = last + hold(previous, tsize)
            last = self.evaluation_pass(start, tsize)
            previous = tsize
        cycle = last + 200
        blocks = []
        self.configuration(0, 0, 8, blocks)
        end = self.final_pass(cycle, blocks)
        return self.finish_superblock(end + 3), len(blocks)

    def write(self, out_dir, name, cycles):
        with open(os.path.join(out_dir, name + ".in"), "w") as fin, \
             open(os.path.join(out_dir, name + ".exp"), "w") as fexp:
            for cycle in range(cycles):
                i = self.inputs.get(cycle, {})
                e = self.expect.get(cycle, {})
                fin.write("%x %06x %x %06x %x %06x %016x %x %x %x %x %x %032x %x %x %x %x\n" % (
                    i.get("iv", 0), i.get("itag", 0), i.get("rv", 0), i.get("rtag", 0),
                    i.get("sv", 0), i.get("stag", 0), i.get("res", 0), i.get("ctx", 0),
                    i.get("aa", 0), i.get("al", 0), i.get("ew", 0), i.get("eidx", 0),
                    i.get("edata", 0), i.get("ps", 0), i.get("fd", 0), i.get("bidx", 0),
                    i.get("pr", 0)))
                fexp.write("%x %06x %08x %x %06x %08x %x %032x\n" % (
                    e.get("pv", 0), e.get("ptag", 0), e.get("pred", 0), e.get("cv", 0),
                    e.get("ctag", 0), e.get("crec", 0), e.get("bchk", 0), e.get("bword", 0)))
        pred_beats = sum(1 for e in self.expect.values() if e.get("pv"))
        recon_beats = sum(1 for e in self.expect.values() if e.get("cv"))
        print("gen: %s %d cycles, %d prediction beats, %d reconstruction beats" % (
            name, cycles, pred_beats, recon_beats))


def flat_superblock(bench, cycle, value):
    """A superblock whose final pass leaves every chain pixel at value (V from a flat edge)."""
    bench.load_context(cycle, 1, 0, [value] * 64)
    cycle += 63
    blocks = []
    for ty in range(2):
        for tx in range(2):
            blocks.append((3, 1, 8 * tx, 8 * ty, 0))
    end = bench.final_pass(cycle + 1, blocks, gap_chance=0.0)
    return end


def case_staging(out_dir, seed):
    """T = 8 DC at the top-left 8x8 with every edge pixel 100 and residual +100."""
    bench = Bench(seed)
    zero = bench.residual
    bench.residual = lambda: 0
    end = flat_superblock(bench, 8, 100)
    cycle = bench.finish_superblock(end + 3)
    bench.residual = zero
    bench.load_context(cycle + 2, 1, 1, [100] * 64)
    residuals = [[100, 100, 100, 100] for _ in range(16)]
    last = bench.evaluation_pass(cycle + 70, 1, positions=[(0, 0)], modes=[0], residuals=residuals)
    end = last + return_offset(1) + 20
    bench.apply_writes(end)
    # every column of the block rebuilds on the prediction 100
    block = [e for e in bench.expect.values() if e.get("cv") and (e["ctag"] >> 20) & 3 == 1]
    assert all(e["crec"] == 0xC8C8C8C8 for e in block), "staging case expects 200 everywhere"
    bench.write(out_dir, "staging", end)


def case_superblocks(out_dir, seed, name, contexts, reset_cycles):
    """Whole superblocks, every pass and a random final pass, one per availability pair,
    then two abandoned superblocks."""
    bench = Bench(seed, reset_cycles)
    cycle = 8
    for avail_above, avail_left in contexts:
        pixels = [bench.rng.randrange(256) for _ in range(64)]
        cycle, count = bench.superblock(cycle, avail_above, avail_left, pixels)
        print("gen: %s superblock above=%d left=%d, final pass of %d transform blocks" % (
            name, avail_above, avail_left, count))
        cycle += 20
    cycle = abandon_superblocks(bench, cycle)
    bench.write(out_dir, name, cycle + 10)


def case_final(out_dir, seed):
    """Final passes only, many random configurations back to back."""
    bench = Bench(seed)
    cycle = 8
    for index in range(6):
        avail = [(0, 0), (1, 1), (1, 0), (0, 1), (1, 1), (1, 1)][index]
        pixels = [bench.rng.randrange(256) for _ in range(64)]
        bench.load_context(cycle, avail[0], avail[1], pixels)
        blocks = []
        bench.configuration(0, 0, 8, blocks)
        end = bench.final_pass(cycle + 64, blocks)
        cycle = bench.finish_superblock(end + 3) + 10
        print("gen: final configuration %d, %d transform blocks" % (index, len(blocks)))
    bench.write(out_dir, "final", cycle + 10)


def case_partial(out_dir, seed):
    """Final passes over coded areas smaller than the superblock; the edges of the uncoded
    rows and columns must come through unchanged."""
    bench = Bench(seed)
    cycle = 8
    areas = [(8, 8), (5, 3), (3, 8), (8, 1), (2, 6), (7, 7), (1, 1), (6, 8)]
    for index, (cols, rows) in enumerate(areas):
        pixels = [bench.rng.randrange(256) for _ in range(64)]
        bench.load_context(cycle, 1, 1 if index > 0 else 0, pixels)
        blocks = []
        bench.configuration(0, 0, 8, blocks, cols, rows)
        end = bench.final_pass(cycle + 64, blocks)
        cycle = bench.finish_superblock(end + 3) + 10
        print("gen: partial %dx%d 8x8s, %d transform blocks" % (cols, rows, len(blocks)))
    bench.write(out_dir, "partial", cycle + 10)


def drop_returns(bench, cut):
    """Stop the returns of the abandoned blocks at the cut, the context load cycle. The
    transform units behind the predictor take the same pipeline reset, so a return beat
    driven in the load cycle is their last and nothing of it comes back. Returns the count
    of reconstruction beats dropped."""
    for cycle, driven in bench.inputs.items():
        if cycle > cut:
            for key in ("rv", "rtag", "sv", "stag", "res"):
                driven.pop(key, None)
    dropped = 0
    for cycle, expected in bench.expect.items():
        if cycle > cut and expected.get("cv"):
            for key in ("cv", "ctag", "crec"):
                expected.pop(key, None)
            dropped += 1
    return dropped


def restart_after_cut(bench, cut):
    """Drop the returns after a cut, reset the pipeline from the context load on as the lane
    does, and run a T = 32 pass of the next superblock; returns the end cycle."""
    dropped = drop_returns(bench, cut)
    print("gen: pipeline reset of %d cycles at %d, %d reconstruction beats dropped" % (
        bench.reset_cycles, cut, dropped))
    bench.load_context(cut, 1, 1, [bench.rng.randrange(256) for _ in range(64)])
    for offset in range(bench.reset_cycles):
        bench.drive(cut + offset, pr=1)
    last = bench.evaluation_pass(cut + 64, 3)
    cycle = last + return_offset(3) + beats(3) + 10
    bench.apply_writes(cycle)
    return cycle


def abandon_superblocks(bench, cycle):
    """Superblocks abandoned with a DC block or a final-pass block in flight, each followed
    by a T = 32 pass that must predict from the new edges alone; returns the end cycle."""

    # cut while the DC 32x32 at (0, 0) returns, with the one at (8, 0) still ahead of its return
    bench.load_context(cycle, 1, 1, [bench.rng.randrange(256) for _ in range(64)])
    last = bench.evaluation_pass(cycle + 64, 3, positions=[(0, 0), (8, 0)], modes=[0])
    cut = last + beats(3) + 200
    assert cut < last + return_offset(3)
    cycle = restart_after_cut(bench, cut)
    print("gen: abandoned with a DC 32x32 in flight, cut at %d" % cut)

    # cut ahead of the return of the second 32x32 of a final pass, whose bottom row falls on above
    # groups 8 to 15 that position (8, 0) of the next T = 32 pass reads from the edge
    bench.load_context(cycle, 1, 1, [bench.rng.randrange(256) for _ in range(64)])
    start = cycle + 64
    bench.drive(start - 1, ps=1)
    chains = bench.new_chains()
    bench.block(start, chains, 1, 0, 3, 0, 0, 0)
    second = start + dep_latency(3)
    bench.block(second, chains, 1, 0, 3, 1, 8, 0)
    cut = second + beats(3) + 10
    assert cut < second + return_offset(3)
    cycle = restart_after_cut(bench, cut)
    print("gen: abandoned with a final-pass 32x32 in flight, cut at %d" % cut)
    return cycle


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset-cycles", type=int, default=PIPE_RESET_CYCLES,
                        help="length of the pipeline reset at an abandonment")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    case_staging(args.out, args.seed)
    case_final(args.out, args.seed + 1)
    case_partial(args.out, args.seed + 3)
    case_superblocks(args.out, args.seed + 2, "superblocks", [(0, 0), (1, 1), (0, 1), (1, 0)],
                     args.reset_cycles)


if __name__ == "__main__":
    main()
