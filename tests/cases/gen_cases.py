#!/usr/bin/env python3
"""Testbench vectors for intra_lane"""

import argparse
import math
import pathlib
import random
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import lane  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent

# Slot timing
SLOT = 49152
DEC_OFFSET = 42000

# A slot cut from this cycle on still sends the whole burst of the superblock that it processed
COMMIT_CYCLE = DEC_OFFSET - 1
BURST_WORDS = 65
BEATS = 257
FIRST_SLOT = 100
AHB_START = 64

# Margins around the points where the lane samples or changes state
CTX_MARGIN = 100
DECIDE_FROM = 41400
DECIDE_TO = 42100
RESET_CROSSING = 16
HOLD_MARGIN = 16

# Fewest cycles that the final pass spends on each coded 8x8. It launches a transform only L_T
# cycles after the previous one, and a 32x32 covers 16 8x8s in 838 cycles, the least per area.
FINAL_CYCLES_8X8 = 52

# Core clock cycles that one AHB transfer takes at least and at most (18 hclk cycles)
TRANSFER_MIN = 4
TRANSFER_MAX = 36

# Case file layout
CASE_MAGIC = 0x1A9E7B01
CASE_WORDS = 16384
SECTION_START = 16

# AHB command kinds and outcomes, as the bench decodes them
KIND_TRANSFER = 0
KIND_AFTER_CORE_RESET = 1
KIND_FABRIC_RESET = 2
KIND_AFTER_FABRIC_RESET = 3
KIND_NO_TRANSFER = 4
OKAY = 0
ERROR = 1
ERROR_OR_DATA = 2
ABORT = 3
EITHER_DATA = 4

# Registers
REG_ID = 0x000
REG_BANK_VALID = 0x004
REG_SB_COUNT = 0x008
REG_ERR_COUNT = 0x00C
REG_EVENTS = 0x010
ID_VALUE = 0x1A9E0100
BANK_BASE = (0x400, 0x800)
TABLE_MASK = 0x0FFF0FFF

ERROR_BIT = 1 << 63
CORNER_MODES = (4, 5, 6, 9)
MODE_NAMES = ("DC", "V", "H", "D45", "D135", "D117", "D153", "D207", "D63", "TM")


# Pictures

def clip8(value):
    return max(0, min(255, int(round(value))))


# Phase weights (x, y) of the stripes and edges of each direction
PATTERN_PHASE = {
    "vertical": (1, 0),
    "horizontal": (0, 1),
    "d45": (1, 1),
    "d135": (1, -1),
    "d117": (2, -1),
    "d153": (1, -2),
    "d63": (2, 1),
    "d207": (1, 2),
}
PATTERN_KINDS = ["stripes", "edge", "edge", "planar", "planar", "flat", "texture"]


class Pattern:
    """Content of one cell: stripes or a step edge in a direction, a plane, flat or noise"""

    def __init__(self, rng, kind=None, direction=None, anchor=None):
        self.kind = kind or rng.choice(PATTERN_KINDS)
        self.direction = direction or rng.choice(list(PATTERN_PHASE))
        self.anchor = anchor
        self.base = rng.randint(60, 190)
        self.step = rng.choice((-1, 1)) * rng.randint(40, 90)
        self.amplitude = rng.randint(15, 45)
        self.period = rng.uniform(14.0, 40.0)
        self.offset = rng.uniform(0.0, 2.0 * math.pi)
        self.slope_x = rng.uniform(-1.2, 1.2)
        self.slope_y = rng.uniform(-1.2, 1.2)
        self.noise = rng.randint(0, 2)

    def value(self, x, y, rng):
        noise = rng.randint(-self.noise, self.noise) if self.noise else 0
        weight_x, weight_y = PATTERN_PHASE[self.direction]
        if self.kind == "planar":
            return clip8(self.base + self.slope_x * (x % 32 - 16) + self.slope_y * (y % 32 - 16) + noise)
        if self.kind == "texture":
            return clip8(self.base + rng.randint(-self.amplitude, self.amplitude))
        if self.kind == "flat":
            return clip8(self.base + noise)
        if self.kind == "edge":
            anchor_x, anchor_y = self.anchor or (x - x % 32 + 16, y - y % 32 + 16)
            side = weight_x * (x - anchor_x) + weight_y * (y - anchor_y) > 0
            return clip8(self.base + (self.step if side else 0) + noise)
        phase = 2.0 * math.pi * (weight_x * x + weight_y * y) / self.period + self.offset
        return clip8(self.base + self.amplitude * math.sin(phase) + noise)


def make_picture(width, height, rng, cell=32, forced=None):
    """Cells of cell x cell pixels, each with its own pattern; forced maps (cx, cy) to a Pattern"""
    forced = forced or {}
    patterns = {}
    for cy in range((height + cell - 1) // cell):
        for cx in range((width + cell - 1) // cell):
            patterns[cx, cy] = forced.get((cx, cy)) or Pattern(rng)
    return [[patterns[x // cell, y // cell].value(x, y, rng) for x in range(width)] for y in range(height)]


def noise_picture(width, height, rng):
    return [[rng.randint(0, 255) for _ in range(width)] for _ in range(height)]


class Superblock:
    """Header and the 64x64 pixels that the fetch stage sends for one superblock"""

    def __init__(self, picture, row, col, origin=(0, 0), width=64, height=64, qindex=100, dc_delta=0,
                 lam=100, bank=0, lossless=0, seed=0):
        self.header = lane.Header(sb_col=col, sb_row=row, width=width, height=height, qindex=qindex,
                                  dc_delta=dc_delta, lambda_=lam, bank=bank, lossless=lossless)
        coded_width = 8 * ((width + 7) // 8)
        coded_height = 8 * ((height + 7) // 8)
        origin_x, origin_y = origin
        rng = random.Random(seed * 4099 + row * 64 + col)
        self.pixels = []
        for y in range(64):
            line = []
            for x in range(64):
                if x < coded_width and y < coded_height:
                    # Extend the picture edge into the coded area as an encoder does
                    line.append(picture[origin_y + min(y, height - 1)][origin_x + min(x, width - 1)])
                else:
                    line.append(rng.randint(0, 255))
            self.pixels.append(line)

    def beats(self):
        return lane.superblock_beats(self.header, self.pixels)


# Cost banks

TOKEN_BASE = (6, 28, 44, 56, 64, 72, 84, 96, 110, 124, 150, 20)


def make_bank(rng, fixed=None):
    """153 bank words of token, mode and partition costs in 1/8 bits"""
    def cost(base):
        if fixed is not None:
            return fixed
        return max(1, min(4095, int(base * rng.uniform(0.6, 1.6))))
    tokens = [[[cost(TOKEN_BASE[token] * (1 + 0.1 * band + 0.05 * tsize)) for token in range(12)]
               for band in range(6)] for tsize in range(4)]
    modes = [cost(16 if mode == 0 else 24) for mode in range(10)]
    partitions = [[cost(16), cost(24)] for _ in range(4)]
    return lane.build_bank(tokens, modes, partitions)


# Case description

class Command:
    def __init__(self, kind, write=False, address=0, data=0, size=2, start=0, parameter=0, verbose=False):
        self.kind = kind
        self.write = write
        self.address = address
        self.data = data & 0xFFFFFFFF
        self.size = size
        self.start = start
        self.parameter = parameter
        self.verbose = verbose
        self.outcome = OKAY
        self.expected = 0
        self.earliest = 0
        self.latest = 0

    def describe(self):
        return f"{'write' if self.write else 'read'} {self.address:03x}"


class Case:
    def __init__(self, name, seed, figure=False):
        self.name = name
        self.rng = random.Random(seed)
        self.figure = figure
        self.records = []
        self.resets = []
        self.commands = []
        self.notes = []

    def slot(self, cycle, superblock=None, beats=None, first=2, gap=0):
        """Pulse src_slot at cycle and send a superblock, part of it, or more than 257 beats"""
        words = superblock.beats() if superblock else []
        if beats is None:
            beats = len(words)
        spare = random.Random(cycle)
        while len(words) < beats:
            words.append(spare.getrandbits(128))
        self.records.append(dict(cycle=cycle, pulse=True, words=words[:beats], first=first, gap=gap))

    def loose_beats(self, cycle, count):
        """Beats without a slot"""
        spare = random.Random(cycle)
        self.records.append(dict(cycle=cycle, pulse=False, words=[spare.getrandbits(128) for _ in range(count)],
                                 first=0, gap=0))

    def core_reset(self, assert_cycle, release_cycle, waiting=False):
        self.resets.append((assert_cycle, release_cycle, waiting))

    def write(self, address, data, start=0, size=2, verbose=True):
        self.commands.append(Command(KIND_TRANSFER, True, address, data, size, start, verbose=verbose))

    def read(self, address, start=0, size=2, verbose=True):
        self.commands.append(Command(KIND_TRANSFER, False, address, 0, size, start, verbose=verbose))

    def no_transfer(self, htrans, address, write=False, data=0):
        """IDLE (0) or BUSY (1) with the slave selected"""
        self.commands.append(Command(KIND_NO_TRANSFER, write, address, data, 2, 0, htrans))

    def load_bank(self, bank, words, start=0, set_valid=True):
        for index, word in enumerate(words):
            self.write(BANK_BASE[bank] + 4 * index, word, start if index == 0 else 0, verbose=False)
        if set_valid:
            self.write(REG_BANK_VALID, 1 << bank)

    def fabric_reset(self, start, address, wait=3, length=10, write=False, data=0, slip=0):
        """Cut a transfer wait hclk cycles into its data phase with a fabric reset of length hclk cycles.
        Before it, hclk is delayed once by slip quarters of a nanosecond, which moves its phase against clk."""
        parameter = slip << 12 | wait << 8 | length
        self.commands.append(Command(KIND_FABRIC_RESET, write, address, data, 2, start, parameter))

    def after_fabric_reset(self, address, write=False, data=0, delay=0):
        """A transfer delay hclk cycles after the release of a fabric reset"""
        self.commands.append(Command(KIND_AFTER_FABRIC_RESET, write, address, data, 2, 0, delay))

    def after_core_reset(self, address, reset_index):
        self.commands.append(Command(KIND_AFTER_CORE_RESET, False, address, 0, 2, 0, reset_index))

    def note(self, text):
        self.notes.append(text)

    def schedule(self):
        """Set the earliest and latest end of every AHB command, and return the last latest end"""
        earliest = latest = AHB_START
        for command in self.commands:
            if command.kind == KIND_AFTER_CORE_RESET:
                release = self.resets[command.parameter][1]
                if latest > release:
                    raise ValueError(f"{self.name}: AHB traffic runs past core reset {command.parameter}")
                earliest = release
                latest = release + TRANSFER_MAX + 2 * RESET_CROSSING
            elif command.kind == KIND_FABRIC_RESET:
                wait, length = (command.parameter >> 8) & 0xF, command.parameter & 0xFF
                earliest = max(command.start, earliest)
                latest = max(command.start, latest) + 2 * (wait + length + 5)
            elif command.kind == KIND_AFTER_FABRIC_RESET:
                earliest = earliest + TRANSFER_MIN
                latest = latest + TRANSFER_MAX + 2 * RESET_CROSSING + 2 * command.parameter
            else:
                earliest = max(command.start, earliest + TRANSFER_MIN)
                latest = max(command.start, latest) + TRANSFER_MAX
            command.earliest = earliest
            command.latest = latest
        return latest

    def slot_starts(self, count, first=FIRST_SLOT, gap=0):
        """Start cycles of count slots. The first slot waits for the AHB traffic so far, because its
        superblock holds its cost bank from the header on. The first slot after a reset processes nothing,
        so it ends with an early src_slot once its superblock is in."""
        first = max(first, self.schedule() + CTX_MARGIN)
        ready = first + 2 + BEATS * (gap + 1) + 100
        return [first] + [ready + index * SLOT for index in range(count - 1)]


def access_error(command):
    region = command.address >> 10
    index = (command.address >> 2) & 0xFF
    if command.size != 2 or command.address & 3:
        return True
    if region == 3:
        return True
    return region in (1, 2) and index > 152


class Emulator:
    """Slot, register and bank behaviour of the lane around the model's superblock decisions"""

    def __init__(self, case):
        self.case = case
        self.model = lane.Lane()
        self.banks = [[None] * lane.BANK_WORDS, [None] * lane.BANK_WORDS]
        self.valid = [0, 0]
        self.uncertain = {}
        self.sb_count = 0
        self.err_count = 0
        self.events = 0
        self.bursts = []
        self.critical = []
        self.slots = []
        self.outside = []

    # Slots and what each one processes
    def build_slots(self):
        records = sorted(self.case.records, key=lambda record: record["cycle"])
        resets = sorted(self.case.resets)
        current = None
        epoch_open = False
        reset_index = 0
        for record in records:
            while reset_index < len(resets) and resets[reset_index][0] <= record["cycle"]:
                if current is not None:
                    current["cut"] = resets[reset_index][0]
                current = None
                epoch_open = False
                reset_index += 1
            if record["pulse"]:
                slot = dict(start=record["cycle"], words=list(record["words"]),
                            previous=current if epoch_open else None, cut=None, next_start=None, done=False,
                            header_cycle=record["cycle"] + record["first"], user=None, flags=None,
                            snapshot=None, final_cut=False)
                if current is not None:
                    current["cut"] = record["cycle"]
                    current["next_start"] = record["cycle"]
                self.slots.append(slot)
                current = slot
                epoch_open = True
            elif current is not None:
                current["words"].extend(record["words"])
            elif record["words"]:
                self.outside.append(record["cycle"])

        for slot in self.slots:
            start = slot["start"]
            slot["processed"] = slot["previous"]
            slot["burst"] = None
            cut = slot["cut"]
            if slot["processed"] is not None:
                if cut is None or cut >= start + COMMIT_CYCLE:
                    slot["burst"] = start + DEC_OFFSET
                if cut is not None and start + COMMIT_CYCLE <= cut < start + SLOT:
                    # Only a cut that the final pass cannot have outrun is known to write no edges
                    if cut >= start + DECIDE_FROM + FINAL_CYCLES_8X8 * self.coded_8x8s(slot["processed"]):
                        raise ValueError(f"{self.case.name}: slot at {start} is cut near the end of its final pass")
                    slot["final_cut"] = True
            bank = self.bank_of(slot["processed"])
            if bank is not None:
                self.critical.append(("bank", bank, start - CTX_MARGIN, start + CTX_MARGIN))
            if slot["burst"] is not None:
                self.critical.append(("count", None, slot["burst"] - 8, slot["burst"] + BURST_WORDS + 8))
            if slot["processed"] is not None:
                slot["processed"]["user"] = slot
            if slot["next_start"] is not None and slot["next_start"] < start + SLOT:
                self.critical.append(("events", None, slot["next_start"] - 8, slot["next_start"] + 8))

    @staticmethod
    def coded_8x8s(slot):
        if not slot["words"]:
            return 0
        header = lane.Header.unpack(slot["words"][0])
        return ((header.width + 7) // 8) * ((header.height + 7) // 8)

    @staticmethod
    def bank_of(slot):
        if slot is None or not slot["words"]:
            return None
        return lane.Header.unpack(slot["words"][0]).bank

    # Event loop
    def run(self):
        self.case.schedule()
        self.build_slots()
        events = [(cycle, 0, "outside", None) for cycle in self.outside]
        events += [(start, 1, "reset", index) for index, (start, _, _) in enumerate(self.case.resets)]
        events += [(slot["start"], 2, "slot", slot) for slot in self.slots]
        events += [(command.latest, 3, "ahb", command) for command in self.case.commands]
        events.sort(key=lambda event: (event[0], event[1]))
        for cycle, _, kind, item in events:
            if kind == "outside":
                self.send_bursts(cycle)
                self.events |= 2
            elif kind == "reset":
                self.send_bursts(cycle)
                self.valid = [0, 0]
                self.sb_count = 0
                self.err_count = 0
                self.events = 0
                self.model.core_reset()
            elif kind == "slot":
                self.send_bursts(cycle)
                self.start_slot(item)
            else:
                self.send_bursts(item.earliest)
                self.access(item)
        self.send_bursts(float("inf"))

    def start_slot(self, slot):
        previous = slot["previous"]
        if previous is not None and slot["start"] < previous["start"] + SLOT:
            self.events |= 1
        processed = slot["processed"]
        if processed is None:
            return
        words = processed["words"]
        flags = {}
        if not words:
            flags["no_superblock"] = 1
        elif len(words) < BEATS:
            flags["missing"] = 1
        elif len(words) > BEATS:
            flags["extra"] = 1
        if words:
            header = lane.Header.unpack(words[0])
            if header.lossless:
                flags["lossless"] = 1
            if not self.valid[header.bank]:
                flags["invalid_bank"] = 1
            slot["snapshot"] = list(self.banks[header.bank])
        slot["flags"] = flags

    def send_bursts(self, now):
        for slot in self.slots:
            if slot["done"] or slot["burst"] is None or slot["burst"] > now:
                continue
            slot["done"] = True
            words = slot["processed"]["words"]
            header = lane.Header.unpack(words[0]) if words else lane.Header()
            flags = dict(slot["flags"])
            if not flags:
                if None in slot["snapshot"]:
                    raise ValueError(f"{self.case.name}: superblock uses a bank that was never loaded")
                self.model.banks[header.bank] = lane.parse_bank(slot["snapshot"])
                burst, chain = self.model.process_superblock(header, lane.pixels_of(words[1:BEATS]))
                if not slot["final_cut"]:
                    self.model.update_edges(chain)
            if flags:
                burst = [lane.header_word(flags, header.sb_row, header.sb_col, 0)] + [ERROR_BIT] * 64
            self.sb_count = (self.sb_count + 1) & 0xFFFF
            if burst[0] & ERROR_BIT:
                self.err_count = (self.err_count + 1) & 0xFFFF
            slot["decision"] = burst
            self.bursts.append((slot["burst"], burst))

    # Registers
    def in_core_reset(self, cycle):
        return any(start <= cycle <= end + RESET_CROSSING for start, end, _ in self.case.resets)

    def check_window(self, command, kind, bank=None):
        for critical_kind, critical_bank, low, high in self.critical:
            if critical_kind != kind or (bank is not None and critical_bank != bank):
                continue
            if command.earliest <= high and command.latest >= low:
                raise ValueError(f"{self.case.name}: AHB {command.describe()} at {command.earliest} to "
                                 f"{command.latest} meets a {kind} change at {low} to {high}")

    def access(self, command):
        if command.kind == KIND_FABRIC_RESET:
            command.outcome = ABORT
            if command.write:
                self.cut_write(command)
            return
        if command.kind == KIND_NO_TRANSFER:
            return
        if access_error(command):
            command.outcome = ERROR
            return
        cut = any(command.earliest <= start <= command.latest for start, _, _ in self.case.resets)
        early_in_reset = self.in_core_reset(command.earliest)
        late_in_reset = self.in_core_reset(command.latest)
        if cut or (early_in_reset and late_in_reset):
            command.outcome = ERROR
            return
        if command.kind == KIND_AFTER_CORE_RESET or early_in_reset != late_in_reset:
            if command.write:
                raise ValueError(f"{self.case.name}: a write next to a core reset has no single outcome")
            command.outcome = ERROR_OR_DATA
            command.expected = self.read_value(command)
            return
        command.outcome = OKAY
        if command.write:
            self.apply_write(command)
        else:
            command.expected = self.read_value(command)

    def read_value(self, command):
        address = command.address
        region = address >> 10
        if region in (1, 2):
            key = (region - 1, (address >> 2) & 0xFF)
            value = self.banks[key[0]][key[1]]
            if value is None:
                raise ValueError(f"{self.case.name}: read of table word {address:03x} that was never written")
            if key in self.uncertain:
                if command.outcome != OKAY:
                    raise ValueError(f"{self.case.name}: read of {address:03x} has two unknowns")
                command.outcome = EITHER_DATA
                command.data = self.uncertain[key] & TABLE_MASK
            return value & TABLE_MASK
        if address == REG_ID:
            return ID_VALUE
        if address == REG_BANK_VALID:
            busy = [self.held(bank, command) for bank in range(2)]
            return self.valid[0] | self.valid[1] << 1 | busy[0] << 2 | busy[1] << 3
        if address in (REG_SB_COUNT, REG_ERR_COUNT):
            self.check_window(command, "count")
            return self.sb_count if address == REG_SB_COUNT else self.err_count
        if address == REG_EVENTS:
            self.check_window(command, "events")
            return self.events
        return 0

    # Banks held by superblocks
    def holds(self, bank):
        """Every hold of bank by a superblock, as (begin low, begin high, end low, end high). A superblock
        holds its bank from its header until its decision, or until its setup when it is not processed."""
        spans = []
        for slot in self.slots:
            if not slot["words"] or self.bank_of(slot) != bank:
                continue
            begin = slot["header_cycle"]
            end = (math.inf, math.inf)
            if slot["cut"] is not None:
                end = (slot["cut"] - HOLD_MARGIN, slot["cut"] + HOLD_MARGIN)
            user = slot["user"]
            if user is not None and user["flags"] is None:
                end = (user["start"] - HOLD_MARGIN, math.inf)
            elif user is not None and not user["flags"]:
                end = (user["start"] + DECIDE_FROM, user["start"] + DECIDE_TO)
                if user["cut"] is not None and user["cut"] < end[0]:
                    end = (user["cut"] - HOLD_MARGIN, user["cut"] + HOLD_MARGIN)
            spans.append((begin - HOLD_MARGIN, begin + HOLD_MARGIN, end[0], end[1]))
        return spans

    def held(self, bank, command):
        """Whether bank is held for the whole of the command's window, or free for all of it"""
        spans = self.holds(bank)
        if any(high <= command.earliest and command.latest <= low for _, high, low, _ in spans):
            return 1
        if all(command.latest < begin or command.earliest > end for begin, _, _, end in spans):
            return 0
        raise ValueError(f"{self.case.name}: AHB {command.describe()} at {command.earliest} to {command.latest} "
                         f"meets the start or end of a hold of bank {bank}")

    def cut_write(self, command):
        """A table write cut by a fabric reset may take effect or not"""
        region = command.address >> 10
        if region not in (1, 2) or access_error(command):
            raise ValueError(f"{self.case.name}: cut {command.describe()} is not a table write")
        bank = region - 1
        if self.valid[bank] or self.held(bank, command):
            raise ValueError(f"{self.case.name}: cut {command.describe()} needs a free, invalid bank")
        key = (bank, (command.address >> 2) & 0xFF)
        if self.banks[bank][key[1]] is None or key in self.uncertain:
            raise ValueError(f"{self.case.name}: cut {command.describe()} needs a known old value")
        self.uncertain[key] = self.banks[bank][key[1]]
        self.banks[bank][key[1]] = command.data

    def apply_write(self, command):
        address = command.address
        region = address >> 10
        if region in (1, 2):
            bank = region - 1
            if self.held(bank, command):
                command.outcome = ERROR
                return
            self.check_window(command, "bank", bank)
            self.banks[bank][(address >> 2) & 0xFF] = command.data
            self.uncertain.pop((bank, (address >> 2) & 0xFF), None)
            self.valid[bank] = 0
        elif address == REG_BANK_VALID:
            for bank in range(2):
                if (command.data >> bank) & 1:
                    self.check_window(command, "bank", bank)
                    self.valid[bank] = 1
        elif address == REG_EVENTS:
            self.check_window(command, "events")
            self.events &= ~command.data


# Case file

def field(value, low, width):
    if value < 0 or value >= 1 << width:
        raise ValueError(f"value {value} does not fit {width} bits")
    return value << low


def write_case(case, emulator):
    """Write NAME.hex for the bench: a directory, then sections of 128-bit records.

    word 0       magic [127:96], end cycle [95:72], counts of slot records [71:60], core resets [59:48],
                 AHB commands [47:36] and bursts [35:24], burst spacing figure [0]
    word 1       section offsets: slot records, core resets, AHB commands, bursts, decision words, beats
    word 2       cycle [127:104] after which the run may end
    slot record  cycle [127:104], src_slot [103], beats [102:94], first beat offset [93:78],
                 idle cycles between beats [77:70], index of the first beat [55:40]
    core reset   assert cycle [127:104], release cycle [103:80], an AHB transfer must be waiting [79]
    AHB command  two words: start cycle [127:104], kind [103:100], outcome [99:96], hsize [95:93],
                 hwrite [92], haddr [91:80], parameter [79:64], write data or the other allowed read
                 data [63:32], read data [31:0]; then deadline [127:104] and print [0]
    burst        cycle of the first word [127:104], index of the first decision word [15:0]
    """
    stream = []
    sources = []
    for record in sorted(case.records, key=lambda record: record["cycle"]):
        stream.append(field(record["cycle"], 104, 24)
                      | field(int(record["pulse"]), 103, 1)
                      | field(len(record["words"]), 94, 9)
                      | field(record["first"], 78, 16)
                      | field(record["gap"], 70, 8)
                      | field(len(sources), 40, 16))
        sources.extend(record["words"])

    resets = [field(start, 104, 24) | field(end, 80, 24) | field(int(waiting), 79, 1)
              for start, end, waiting in case.resets]

    commands = []
    for command in case.commands:
        commands.append(field(command.start, 104, 24)
                        | field(command.kind, 100, 4)
                        | field(command.outcome, 96, 4)
                        | field(command.size, 93, 3)
                        | field(int(command.write), 92, 1)
                        | field(command.address, 80, 12)
                        | field(command.parameter, 64, 16)
                        | field(command.data, 32, 32)
                        | field(command.expected, 0, 32))
        commands.append(field(command.latest, 104, 24) | int(command.verbose))

    bursts = []
    decisions = []
    for cycle, words in sorted(emulator.bursts):
        bursts.append(field(cycle, 104, 24) | field(len(decisions), 0, 16))
        decisions.extend(words)

    # The run ends once the last beat, burst and AHB command are done
    last_record = max((r["cycle"] + r["first"] + len(r["words"]) * (r["gap"] + 1) for r in case.records),
                      default=0)
    last_burst = max((cycle + BURST_WORDS for cycle, _ in emulator.bursts), default=0)
    last_command = max((command.latest for command in case.commands), default=0)
    quiet = max(last_record, last_burst, AHB_START) + 100
    end = max(quiet, last_command) + 2000

    sections = [stream, resets, commands, bursts, decisions, sources]
    offsets = []
    position = SECTION_START
    for section in sections:
        offsets.append(position)
        position += len(section)
    if position > CASE_WORDS:
        raise ValueError(f"{case.name}: the case needs {position} words")
    directory = (CASE_MAGIC << 96
                 | field(end, 72, 24)
                 | field(len(stream), 60, 12)
                 | field(len(resets), 48, 12)
                 | field(len(case.commands), 36, 12)
                 | field(len(bursts), 24, 12)
                 | int(case.figure))
    offset_word = 0
    for index, offset in enumerate(offsets):
        offset_word |= field(offset, 112 - 16 * index, 16)

    path = CASES / f"{case.name}.hex"
    with open(path, "w") as out:
        out.write("// Generated by tests/cases/gen_cases.py from the reference model. Do not edit.\n")
        for line in case.notes:
            out.write(f"// {line}\n")
        out.write(f"@0\n{directory:032x}\n{offset_word:032x}\n{field(quiet, 104, 24):032x}\n")
        names = ("slot records", "core resets", "AHB commands", "bursts", "decision words", "source beats")
        for name, offset, section in zip(names, offsets, sections):
            if section:
                out.write(f"// {name}\n@{offset:x}\n")
                out.writelines(f"{word:032x}\n" for word in section)
    return quiet


# Mode statistics

def mode_summary(bursts):
    counts = [0] * 10
    for _, words in bursts:
        if words[0] & ERROR_BIT:
            continue
        for word in words[1:]:
            if not (word >> 62) & 1:
                continue
            for k in range(4):
                counts[(word >> (41 + 4 * k)) & 0xF] += 1
    return ", ".join(f"{MODE_NAMES[m]} {counts[m]}" for m in range(10) if counts[m])


def corner_wins(slot):
    """Corner-dependent modes chosen in the top-left 8x8 of a superblock with above and left edges"""
    header = lane.Header.unpack(slot["processed"]["words"][0])
    if header.sb_row == 0 or header.sb_col == 0 or "decision" not in slot:
        return []
    word = slot["decision"][1]
    modes = {(word >> (41 + 4 * k)) & 0xF for k in range(4)}
    return sorted(MODE_NAMES[m] for m in modes & set(CORNER_MODES))


# Runs

def smoke():
    case = Case("smoke", 11)
    case.note("One superblock decided with cost bank 0.")
    rng = case.rng
    case.load_bank(0, make_bank(rng), start=AHB_START)
    starts = case.slot_starts(2)
    picture = make_picture(64, 64, rng)
    case.slot(starts[0], Superblock(picture, 0, 0, qindex=96, lam=120, seed=1))
    case.slot(starts[1])
    return case


def workload():
    case = Case("workload", 23, figure=True)
    case.note("Seven superblocks back to back in a tile column 128 wide, five of them below superblock row 0.")
    rng = case.rng
    case.load_bank(0, make_bank(rng), start=AHB_START)

    # Run a step edge through the top-left corner of every superblock in column 1
    forced = {}
    for row in range(1, 4):
        direction = ("d135", "d153", "d117")[row - 1]
        edge = Pattern(rng, "edge", direction, anchor=(63, 64 * row - 1))
        for cx, cy in ((1, 2 * row - 1), (2, 2 * row - 1), (1, 2 * row), (2, 2 * row)):
            forced[cx, cy] = edge
    forced[1, 0] = Pattern(rng, "planar")
    picture = make_picture(128, 256, rng, forced=forced)

    order = [(0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1), (3, 0)]
    starts = case.slot_starts(len(order) + 1, gap=3)
    for index, (row, col) in enumerate(order):
        superblock = Superblock(picture, row, col, origin=(64 * col, 64 * row), qindex=120, lam=180, seed=2)
        case.slot(starts[index], superblock, gap=3)
    case.slot(starts[-1])
    case.read(REG_SB_COUNT, start=starts[-1] + DEC_OFFSET + 400)
    case.read(REG_ERR_COUNT)
    return case


def ahb():
    case = Case("ahb", 31)
    case.note("Both cost banks written and read back, the control registers, and every ERROR response.")
    rng = case.rng
    banks = [[rng.getrandbits(32) for _ in range(lane.BANK_WORDS)] for _ in range(2)]

    # Identification and empty control registers
    case.read(REG_ID, start=AHB_START)
    case.write(REG_ID, 0x12345678)
    case.read(REG_ID)
    for address in (REG_BANK_VALID, REG_SB_COUNT, REG_ERR_COUNT, REG_EVENTS, 0x014, 0x3FC):
        case.read(address)
    case.write(0x014, 0xFFFFFFFF)
    case.read(0x014)

    # IDLE and BUSY, none of which may set a valid bit or give an ERROR
    case.no_transfer(1, REG_BANK_VALID, write=True, data=3)
    case.no_transfer(0, REG_BANK_VALID, write=True, data=3)
    case.no_transfer(1, 0xC00)
    case.no_transfer(0, BANK_BASE[0] + 1)
    case.read(REG_BANK_VALID)

    # Banks
    for bank in range(2):
        case.load_bank(bank, banks[bank], set_valid=False)
    for bank in range(2):
        for index in range(lane.BANK_WORDS):
            case.read(BANK_BASE[bank] + 4 * index, verbose=False)
    case.read(REG_BANK_VALID)
    case.write(REG_BANK_VALID, 1)
    case.read(REG_BANK_VALID)
    case.write(REG_BANK_VALID, 2)
    case.read(REG_BANK_VALID)
    case.write(BANK_BASE[0] + 4 * 77, 0x0ABC0DEF)
    case.read(REG_BANK_VALID)
    case.read(BANK_BASE[0] + 4 * 77)

    # The busy bits are read-only and set no valid bit
    case.write(REG_BANK_VALID, 0xC)
    case.read(REG_BANK_VALID)
    case.write(REG_BANK_VALID, 3)
    case.read(REG_BANK_VALID)

    # Size, alignment, region 3 and word index errors, none of which may change anything
    case.read(BANK_BASE[0], size=0)
    case.read(BANK_BASE[0] + 4, size=1)
    case.write(BANK_BASE[1] + 8, 0x01230456, size=1)
    case.read(REG_ID, size=3)
    case.read(BANK_BASE[0] + 1)
    case.read(BANK_BASE[1] + 2)
    case.write(REG_BANK_VALID + 3, 0)
    case.read(0xC00)
    case.write(0xD40, 0)
    case.read(0xFFC)
    case.read(BANK_BASE[0] + 4 * 153)
    case.write(BANK_BASE[1] + 4 * 153, 0)
    case.read(BANK_BASE[0] + 4 * 255)
    case.read(REG_BANK_VALID)
    case.read(BANK_BASE[1] + 8)
    case.read(BANK_BASE[1] + 4 * 152)
    return case


def core_reset():
    case = Case("core_reset", 41)
    case.note("Core reset during a superblock and an AHB read, then a superblock on a bank that the reset")
    case.note("made invalid, a reload and a correct superblock.")
    rng = case.rng
    case.load_bank(0, make_bank(rng), start=AHB_START)
    case.load_bank(1, make_bank(rng))
    picture = make_picture(128, 64, rng)
    starts = case.slot_starts(2)
    case.slot(starts[0], Superblock(picture, 0, 0, qindex=90, lam=150, seed=3))
    case.slot(starts[1], Superblock(picture, 0, 1, origin=(64, 0), qindex=90, lam=150, seed=3), gap=1)

    # Reset in the T = 32 pass, before the read that waits for the core has reached it
    reset_at = starts[1] + 20000
    release = reset_at + 300
    case.core_reset(reset_at, release, waiting=True)
    case.read(BANK_BASE[1] + 12, start=reset_at - 6)
    case.read(REG_BANK_VALID, start=reset_at + 100)
    case.after_core_reset(REG_BANK_VALID, 0)
    case.read(REG_BANK_VALID, start=release + 400)
    case.read(REG_SB_COUNT)
    case.read(REG_ERR_COUNT)
    case.read(REG_EVENTS)
    case.read(BANK_BASE[0] + 4 * 20)

    # Bank 1 was valid before the reset, so this superblock checks that the reset cleared it. Bank 0 is
    # reloaded before the superblock that selects it arrives, because its header holds the bank.
    case.load_bank(0, make_bank(rng), start=release + 1000)
    restart = case.slot_starts(3, first=release + 1000)
    second = make_picture(64, 64, rng)
    case.slot(restart[0], Superblock(second, 0, 0, qindex=110, lam=90, bank=1, seed=4))
    case.slot(restart[1], Superblock(second, 0, 0, qindex=70, lam=200, bank=0, seed=5))
    mid_frame_reset(case, restart[2])
    return case


def mid_frame_reset(case, start):
    """Core reset after (0, 1) and (1, 0) of a frame, then a table reload and (1, 1)"""
    case.note("Then (0, 1) and (1, 0) of a frame, a core reset, a reload of bank 0 and (1, 1), which")
    case.note("takes substitutes for both edges because the reset cleared their tags.")
    rng = case.rng
    picture = make_picture(128, 128, rng)

    def superblock(row, col):
        return Superblock(picture, row, col, origin=(64 * col, 64 * row), qindex=95, lam=130, seed=15)

    case.slot(start, superblock(0, 1))
    case.slot(start + SLOT, superblock(1, 0))
    case.slot(start + 2 * SLOT)

    # Reset once the final pass of (1, 0) has written its edges
    reset_at = start + 3 * SLOT + 500
    release = reset_at + 200
    case.core_reset(reset_at, release)
    case.load_bank(0, make_bank(rng), start=release + 100)
    restart = case.slot_starts(2, first=release + 1000)
    case.slot(restart[0], superblock(1, 1))
    case.slot(restart[1])


def fabric_reset():
    case = Case("fabric_reset", 53)
    case.note("Fabric resets during AHB reads, source beats and a decision burst, each followed by an access")
    case.note("in the first hclk cycle after the release.")
    rng = case.rng
    case.load_bank(0, make_bank(rng), start=AHB_START)
    picture = make_picture(128, 64, rng)
    starts = case.slot_starts(3, gap=7)
    for index in range(2):
        superblock = Superblock(picture, 0, index, origin=(64 * index, 0), qindex=140, lam=250, seed=6)
        case.slot(starts[index], superblock, gap=7)

    # During the beats of the second superblock and the processing of the first
    case.fabric_reset(starts[1] + 500, BANK_BASE[0] + 4 * 5)
    case.after_fabric_reset(BANK_BASE[0] + 4 * 6)
    case.write(BANK_BASE[1] + 4 * 9, 0x07770111)
    case.read(BANK_BASE[1] + 4 * 9)
    case.read(REG_BANK_VALID)

    # Across the first decision burst
    case.fabric_reset(starts[1] + DEC_OFFSET - 30, BANK_BASE[0] + 4 * 40, wait=2, length=20)
    case.after_fabric_reset(BANK_BASE[0] + 4 * 41)
    case.slot(starts[2])
    case.read(REG_SB_COUNT, start=starts[2] + 1000)
    fabric_reset_sweep(case, rng, starts[2] + 2000)
    return case


def fabric_reset_sweep(case, rng, start):
    """Writes cut by short fabric resets at each point of their handshake and at four phases of hclk
    against clk, each followed by a transfer from the first hclk cycle after the release. A cut write
    must take effect whole or not at all, and the next transfer must complete on its own terms."""
    case.note("Then 48 table writes cut by resets of 1 or 3 hclk cycles, 0 to 7 cycles into their data phase,")
    case.note("at four phases of hclk, each followed at once by a write or a read.")
    cut_words = list(range(0, 48))
    next_words = list(range(48, 96))
    known = {}
    for index, word in enumerate(cut_words + next_words):
        known[word] = rng.getrandbits(32) & TABLE_MASK
        case.write(BANK_BASE[1] + 4 * word, known[word], start=start if index == 0 else 0, verbose=False)
    scenario = 0
    for wait in (0, 2, 3, 4, 5, 7):
        for length in (1, 3):
            for _ in range(4):
                cut, following = cut_words[scenario], next_words[scenario]
                case.fabric_reset(0, BANK_BASE[1] + 4 * cut, wait=wait, length=length, write=True,
                                  data=rng.getrandbits(32) & TABLE_MASK, slip=1)
                if scenario % 2 == 0:
                    case.after_fabric_reset(BANK_BASE[1] + 4 * following, write=True,
                                            data=rng.getrandbits(32) & TABLE_MASK, delay=scenario % 3)
                else:
                    case.after_fabric_reset(BANK_BASE[1] + 4 * following, delay=scenario % 3)
                case.read(BANK_BASE[1] + 4 * cut, verbose=False)
                case.read(BANK_BASE[1] + 4 * following, verbose=False)
                scenario += 1


def stream_errors():
    case = Case("stream_errors", 61)
    case.note("Beats outside a slot, a missing beat, an extra beat, an idle slot ended late, an early src_slot")
    case.note("and a correct superblock after them.")
    rng = case.rng
    bank = make_bank(rng)
    case.load_bank(0, bank, start=AHB_START)
    picture = make_picture(64, 64, rng)

    def superblock(seed):
        return Superblock(picture, 0, 0, qindex=100, lam=120, seed=seed)

    case.loose_beats(40, 3)
    starts = case.slot_starts(3, gap=0)
    starts.append(starts[2] + SLOT + 1000)
    starts.append(starts[3] + SLOT)
    starts.append(starts[4] + 5000)
    case.slot(starts[0], superblock(7), beats=BEATS - 1)
    case.slot(starts[1], superblock(8), beats=BEATS + 1)
    case.slot(starts[2])
    case.slot(starts[3], superblock(9))
    case.slot(starts[4], superblock(10))
    late_source_beat(case, starts[5])
    abandoned_dc_blocks(case, starts[5] + 5 * SLOT, bank)

    case.read(REG_EVENTS, start=starts[1] + 10000)
    case.write(REG_EVENTS, 3)
    case.read(REG_EVENTS)
    case.read(REG_EVENTS, start=starts[5] + 1000)
    case.write(REG_EVENTS, 1)
    case.read(REG_EVENTS)
    case.read(REG_SB_COUNT, start=starts[5] + DEC_OFFSET + 400)
    case.read(REG_ERR_COUNT)
    return case


# Slot cycles of the cuts that leave a block of the abandoned superblock in flight. At 2,900 the
# DC 32x32 at position 1 of the T = 32 pass (issued at 2,624) is in flight. The final passes here
# launch their first block at 41,666 and a second 32x32 at 42,504, as a run of the RTL with the
# launches printed shows, so at 41,700 the first block is in flight and at 42,600 the second 32x32
# is still being issued. The bench cannot see the launches.
CUT_DC_32 = 2900
CUT_FINAL_FIRST = 41700
CUT_FINAL_SECOND = 42600


def flat_top(rng, left, right=None):
    """A noise superblock whose top-left 32x32, and top-right where given, is flat at a level"""
    picture = make_picture(64, 64, rng)
    for y in range(32):
        picture[y][:32] = [left] * 32
        if right is not None:
            picture[y][32:] = [right] * 32
    return picture


def abandoned_dc_blocks(case, start, bank):
    """Three superblocks abandoned with a DC-writing block in flight, each followed by one that reads
    DC group sums the dropped block would write"""
    case.note("Then three superblocks are abandoned while a block that writes DC group sums is in flight:")
    case.note("(0, 12) at slot cycle 2,900 with its second DC 32x32 returning, (0, 20) at 41,700 with the")
    case.note("first block of its final pass in flight, and (0, 22) at 42,600, after its burst, with the")
    case.note("second 32x32 transform of its final pass in flight. The superblocks decided next, (0, 9),")
    case.note("(1, 9) and (2, 9), are flat at the DC value of their edges where they read those sums.")
    rng = case.rng
    probe = lane.Lane()
    probe.banks[0] = lane.parse_bank(bank)

    def decide(superblock):
        return probe.process_superblock(superblock.header, lane.pixels_of(superblock.beats()[1:BEATS]))

    # Cut (0, 12) while its DC 32x32 at position 1 returns; (0, 9) takes its left edge from (0, 8)
    first = Superblock(make_picture(64, 64, rng), 0, 8, qindex=120, lam=150, seed=31)
    _, chain = decide(first)
    probe.update_edges(chain)
    dropped_dc = Superblock(make_picture(64, 64, rng, cell=16), 0, 12, qindex=120, lam=150, seed=32)
    level = (sum(chain.left[:32]) + 16) >> 5
    after_dc = Superblock(flat_top(rng, level), 0, 9, qindex=120, lam=150, seed=33)
    _, chain = decide(after_dc)
    probe.update_edges(chain)
    above = list(chain.above)

    # Cut (0, 20) while the first block of its final pass is in flight; (1, 9) takes its above edge
    # from (0, 9) and its left edge from (1, 8)
    second = Superblock(make_picture(64, 64, rng), 1, 8, qindex=120, lam=150, seed=34)
    _, chain = decide(second)
    probe.update_edges(chain)
    dropped_final = Superblock(make_picture(64, 64, random.Random(108), cell=16), 0, 20, qindex=120, lam=150,
                               seed=35)
    words, _ = decide(dropped_final)
    if (words[1] >> 57) & 3 == 0:
        raise SystemExit("stream_errors: the final pass of (0, 20) no longer leads with a block above 4x4")
    level = (sum(above[:32]) + sum(chain.left[:32]) + 32) >> 6
    after_final = Superblock(flat_top(rng, level), 1, 9, qindex=120, lam=150, seed=36)
    _, chain = decide(after_final)
    probe.update_edges(chain)
    above = list(chain.above)

    # Cut (0, 22) after its burst while its second 32x32 transform is in flight, and flatten the top
    # half of (2, 9) at the DC values of the above edge from (1, 9) and of its own top-left 32x32
    dropped_second = Superblock([[240] * 64 for _ in range(64)], 0, 22, qindex=120, lam=150, seed=37)
    words, _ = decide(dropped_second)
    if any((word >> 57) & 3 != 3 for word in words[1:33]):
        raise SystemExit("stream_errors: the top half of (0, 22) is no longer rebuilt with 32x32 transforms")
    left_level = (sum(above[:32]) + 16) >> 5
    right_level = (sum(above[32:]) + 32 * left_level + 32) >> 6
    after_second = Superblock(flat_top(rng, left_level, right_level), 2, 9, qindex=120, lam=150, seed=38)

    starts = [start + index * SLOT for index in range(3)]
    starts.append(starts[2] + CUT_DC_32)
    starts += [starts[3] + SLOT, starts[3] + 2 * SLOT]
    starts.append(starts[5] + CUT_FINAL_FIRST)
    starts.append(starts[6] + SLOT)
    starts.append(starts[7] + CUT_FINAL_SECOND)
    sent = [first, dropped_dc, after_dc, second, dropped_final, after_final, dropped_second, after_second, None]
    for cycle, superblock in zip(starts, sent):
        case.slot(cycle, superblock)


def late_source_beat(case, start):
    """The last beat of (0, 1) arrives just after the next src_slot, ahead of (0, 2)"""
    case.note("Then (0, 1) sends 256 beats and its last pixel beat, whose low bits read as a header of")
    case.note("(0, 2) on bank 0, comes one cycle after the next src_slot and ahead of the 257 beats of")
    case.note("(0, 2). (0, 3) and (1, 2) check that (0, 2) wrote neither the left edge nor ABOVE.")
    rng = case.rng
    picture = make_picture(256, 128, rng)

    def superblock(row, col):
        return Superblock(picture, row, col, origin=(64 * col, 64 * row), qindex=105, lam=140, seed=16)

    short = superblock(0, 1).beats()
    false_header = lane.Header(sb_col=2, sb_row=0, qindex=105, lambda_=140).pack()
    late = (short[BEATS - 1] >> 59 << 59) | false_header
    case.records.append(dict(cycle=start, pulse=True, words=short[:BEATS - 1], first=2, gap=0))
    case.records.append(dict(cycle=start + SLOT, pulse=True, words=[late] + superblock(0, 2).beats(), first=1,
                             gap=0))
    case.slot(start + 2 * SLOT, superblock(0, 3))
    case.slot(start + 3 * SLOT, superblock(1, 2))
    case.slot(start + 4 * SLOT)


def edges():
    case = Case("edges", 71)
    case.note("Picture and tile edges: row 0 and column 0, a tile column 64 wide, column 63 of a tile column")
    case.note("4,096 wide with a right picture edge, and the bottom rows of 1080-line and 2160-line pictures.")
    rng = case.rng
    case.load_bank(0, make_bank(rng), start=AHB_START)
    plan = [
        (0, 0, 64, 64),
        (16, 0, 64, 56),
        (0, 63, 36, 64),
        (33, 0, 64, 48),
        (33, 63, 36, 48),
    ]
    gaps = [rng.randint(0, 3) for _ in plan]
    starts = case.slot_starts(len(plan) + 1, gap=gaps[0])
    for index, (row, col, width, height) in enumerate(plan):
        picture = make_picture(64, 64, rng)
        superblock = Superblock(picture, row, col, width=width, height=height, qindex=rng.randint(60, 180),
                                lam=rng.randint(60, 400), seed=8)
        case.slot(starts[index], superblock, gap=gaps[index])
    stale_neighbours(case, starts[-1])
    return case


def stale_neighbours(case, start):
    """Three superblock rows of a tile column 192 wide, with one beat lost at (1, 1)"""
    case.note("These superblocks are not neighbours, so all but the first take substitute edges.")
    case.note("Then rows 0 to 2 of a tile column 192 wide, where (1, 1) loses a beat: (1, 2) takes")
    case.note("substitutes for its left edge and corner, (2, 1) for its above edge, and (2, 2) for its")
    case.note("left edge, whose corner came from the stale above edge of (2, 1).")
    rng = case.rng
    picture = make_picture(192, 192, rng)
    order = [(0, 1), (0, 2), (1, 0), (1, 1), (1, 2), (2, 0), (2, 1), (2, 2)]
    for index, (row, col) in enumerate(order):
        superblock = Superblock(picture, row, col, origin=(64 * col, 64 * row), qindex=110, lam=160, seed=14)
        beats = BEATS - 1 if (row, col) == (1, 1) else BEATS
        case.slot(start + index * SLOT, superblock, beats=beats)
    case.slot(start + len(order) * SLOT)


def lossless():
    case = Case("lossless", 83)
    case.note("A lossless superblock, refused, then qindex 0 with dc_delta +5 in a lossy frame.")
    rng = case.rng
    case.load_bank(0, make_bank(rng), start=AHB_START)
    picture = make_picture(64, 64, rng)
    starts = case.slot_starts(3)
    case.slot(starts[0], Superblock(picture, 0, 0, qindex=0, lam=20, lossless=1, seed=9))
    case.slot(starts[1], Superblock(picture, 0, 0, qindex=0, dc_delta=5, lam=20, seed=9))
    case.slot(starts[2])
    return case


def banks():
    case = Case("banks", 97)
    case.note("Three frames on alternating cost banks: a load of the free bank during traffic, a write to the bank")
    case.note("of the last superblock of a frame while it is evaluated, the busy bits while superblocks hold each")
    case.note("bank and after, and a superblock whose header comes while its bank is half loaded.")
    rng = case.rng
    first = make_bank(rng)
    case.load_bank(0, first, start=AHB_START)
    frame = make_picture(128, 64, rng)
    second = make_picture(64, 64, rng)
    third = make_picture(64, 64, rng)
    starts = case.slot_starts(7)

    # Frame f on bank 0, while bank 1 is loaded for frame f+1
    case.slot(starts[0], Superblock(frame, 0, 0, qindex=100, lam=140, bank=0, seed=10))
    case.slot(starts[1], Superblock(frame, 0, 1, origin=(64, 0), qindex=100, lam=140, bank=0, seed=10))
    case.load_bank(1, make_bank(rng), start=starts[1] + 1000)
    case.read(REG_BANK_VALID)

    # The last superblock of frame f is evaluated on bank 0 while frame f+1 starts on bank 1
    case.slot(starts[2], Superblock(second, 0, 0, qindex=104, lam=140, bank=1, seed=11))
    case.read(REG_BANK_VALID, start=starts[2] + 10000)
    case.write(BANK_BASE[0] + 4 * 144, 0x0FFF0FFF)
    case.read(BANK_BASE[0] + 4 * 144)
    case.read(REG_BANK_VALID)

    # Once it is decided, bank 0 is free and half of it is loaded for frame f+2
    update = make_bank(rng)
    case.read(REG_BANK_VALID, start=starts[2] + DEC_OFFSET + 1000)
    for index in range(76):
        case.write(BANK_BASE[0] + 4 * index, update[index], verbose=False)
    case.read(REG_BANK_VALID)

    # Frame f+2 starts before the load is done, so its first superblock holds the half-loaded bank
    case.slot(starts[3], Superblock(third, 0, 0, qindex=96, lam=160, bank=0, seed=12))
    for index in range(76, lane.BANK_WORDS):
        case.write(BANK_BASE[0] + 4 * index, update[index], start=starts[3] + 1000 if index == 76 else 0,
                   verbose=False)
    case.read(REG_BANK_VALID)
    case.read(BANK_BASE[0] + 4 * 50)
    case.read(BANK_BASE[0] + 4 * 100)

    # It is refused at setup and releases the bank, which is then completed and the tile column restarted
    case.slot(starts[4])
    case.read(REG_BANK_VALID, start=starts[4] + 1000)
    for index in range(76, lane.BANK_WORDS):
        case.write(BANK_BASE[0] + 4 * index, update[index], verbose=False)
    case.write(REG_BANK_VALID, 1)
    case.read(REG_BANK_VALID)
    case.slot(starts[5], Superblock(third, 0, 0, qindex=96, lam=160, bank=0, seed=12))
    case.slot(starts[6])
    case.read(REG_BANK_VALID, start=starts[6] + DEC_OFFSET + 1000)
    return case


# Quantizer limits and abandoned blocks

CLAMP_WHITE = 255
CLAMP_MODES = (1, 3)


def clamp_bank():
    """Bank that makes V and D45 the only cheap modes, every token but ZERO dear, and splits only the 64x64"""
    tokens = [[[0] + [4095] * 11 for _ in range(6)] for _ in range(4)]
    modes = [0 if mode in CLAMP_MODES else 4095 for mode in range(10)]
    partitions = [[0, 4095], [0, 4095], [0, 4095], [4095, 0]]
    return lane.build_bank(tokens, modes, partitions)


def stripe(x):
    """Column pattern that matches the sign of the 32-point DCT basis 16"""
    return CLAMP_WHITE if x % 4 in (0, 3) else 0


def limit_picture():
    """Black over white on the left and stripes over their complement on the right.

    At row 0, V and D45 predict 127, and a 32x32 block rebuilt from that
    prediction clips to exactly 0 or to the exact stripes at qindex 255. The
    lower blocks then see a residual of 255 everywhere, or +-255 on basis 16,
    so their DC and AC levels meet the 32x32 limits."""
    picture = []
    for y in range(64):
        line = []
        for x in range(64):
            if x < 32:
                line.append(0 if y < 32 else CLAMP_WHITE)
            else:
                line.append(stripe(x) if y < 32 else CLAMP_WHITE - stripe(x))
        picture.append(line)
    return picture


def white_square_picture():
    """Black with two white 16x16 squares below black 16x16 blocks of row 0"""
    picture = [[0] * 64 for _ in range(64)]
    for x0 in (16, 48):
        for y in range(16, 32):
            for x in range(x0, x0 + 16):
                picture[y][x] = CLAMP_WHITE
    return picture


def tile_band(picture, seed):
    """Flat 4x4 tiles of random levels over rows 16 to 23"""
    generator = random.Random(seed)
    for top in (16, 20):
        for left in range(0, 64, 4):
            level = generator.randint(0, 255)
            for y in range(top, top + 4):
                picture[y][left:left + 4] = [level] * 4


def extremes():
    case = Case("extremes", 101)
    case.note("qindex 0 with lambda 65535 and every cost 4095, then qindex 255 with lambda 0.")
    case.note("A superblock abandoned in its T = 16 pass, then 16x16 and 32x32 levels at the quantizer limits.")
    rng = case.rng
    case.load_bank(0, make_bank(rng), start=AHB_START)
    case.load_bank(1, make_bank(rng, fixed=4095))
    noise = noise_picture(64, 64, rng)
    smooth = make_picture(64, 64, rng)
    starts = case.slot_starts(3)
    case.slot(starts[0], Superblock(noise, 0, 0, qindex=0, dc_delta=-16, lam=65535, bank=1, seed=12))

    # Lay flat 4x4 tiles over rows 16 to 23. In the final pass their DC 4x4
    # blocks follow their left neighbours at rows 16 to 19 and reach the right
    # column, which the next decided superblock takes as its left edge.
    tile_band(smooth, 2)
    case.slot(starts[1], Superblock(smooth, 0, 1, qindex=255, dc_delta=15, lam=0, bank=0, seed=13))
    extremes_limits(case, starts[2])
    return case


def extremes_limits(case, start):
    """Slots from start: an abandoned superblock, then the quantizer limit superblocks"""
    rng = case.rng
    following = make_picture(64, 64, rng)

    # Load the limit bank into bank 1 once the first superblock has been decided
    case.load_bank(1, clamp_bank(), start=start + 2000)

    # Abandon the superblock sent here 8 cycles after the issue of its 6th
    # 16x16 (the T = 16 pass starts at slot cycle 10,732). A 16x16 rebuilds its
    # last beat 283 cycles after its issue, so five blocks are still in
    # flight, which is not a multiple of the four entries of the rate queue.
    cut = 10732 + 5 * 64 + 8
    starts = [start, start + SLOT, start + SLOT + cut, start + 2 * SLOT + cut, start + 3 * SLOT + cut]
    case.slot(starts[0], Superblock(following, 0, 2, qindex=200, lam=90, bank=0, seed=14))

    # Decide the same superblock after the abandoned one. Its left edge still
    # comes from the qindex 255 superblock, whose final pass ran last.
    case.slot(starts[1], Superblock(following, 0, 2, qindex=200, lam=90, bank=0, seed=14))

    # Reach both 32x32 limits with DC index 249 (step 1058) and AC step 1828
    case.slot(starts[2], Superblock(limit_picture(), 0, 3, qindex=255, dc_delta=-6, lam=512, bank=1, seed=15))

    # Reach the 16x16 DC limit with DC index 250 (step 1098), at which a
    # 16x16 rebuilt from a prediction of 127 is exactly black
    case.slot(starts[3], Superblock(white_square_picture(), 0, 4, qindex=251, dc_delta=-1, lam=512, bank=1,
                                    seed=16))
    final_pass_cut(case, starts[4])


# The final pass of (0, 25) launches its 16x16s at slot cycles 41,666, 41,914 and 42,162, as a run of
# the RTL with the launches printed shows. Cut its slot after the burst and the third launch, so that
# the dropped block writes its DC groups 139 to 187 cycles into the next slot, inside the 256 beats of
# the first DC block there. The bench cannot see the launches, so a change of the schedule goes unnoticed.
FINAL_CUT = 42230


def final_pass_cut(case, start):
    """(0, 24) with block rates above 2^18, (0, 25) cut in its final pass, and (1, 24) below (0, 24)"""
    case.note("Then (0, 24) in noise at qindex 0 on the limit bank with lambda 1000, so that most of its")
    case.note("chosen blocks have rates above 2^18. The slot that processes (0, 25) is cut at slot cycle")
    case.note("42,230, after the burst and while the third 16x16 of its final pass is in flight. That block")
    case.note("returns during the first DC block of (1, 24), which takes the above edge of (0, 24) and whose")
    case.note("top-left 32x32 is flat at the DC value of that edge.")
    rng = case.rng
    noise = noise_picture(64, 64, rng)
    rated = Superblock(noise, 0, 24, qindex=0, lam=1000, bank=1, seed=17)

    # Take the DC value of the first 32x32 of (1, 24) from the bottom row of (0, 24), which has no edges
    probe = lane.Lane()
    probe.banks[1] = lane.parse_bank(clamp_bank())
    _, chain = probe.process_superblock(rated.header, lane.pixels_of(rated.beats()[1:BEATS]))
    dc_value = (sum(chain.above[:32]) + 16) >> 5

    # Three 16x16s with 16x16 transforms lead the final pass of the cut superblock
    cut = Superblock(make_picture(64, 64, random.Random(108), cell=16), 0, 25, qindex=120, lam=150, bank=0,
                     seed=19)

    below = make_picture(64, 64, rng)
    for y in range(32):
        below[y][:32] = [dc_value] * 32
    case.slot(start, rated)
    case.slot(start + SLOT, cut)
    case.slot(start + 2 * SLOT, Superblock(below, 1, 24, qindex=60, lam=100, bank=0, seed=18))
    case.slot(start + 2 * SLOT + FINAL_CUT)


def final_cut_check(bursts):
    """Stop when the blocks that the final-pass cut relies on are no longer chosen"""
    decided = {((words[0] >> 46) & 0x3FF, (words[0] >> 40) & 0x3F): words for _, words in sorted(bursts)}
    leading = [(word >> 57) & 0x1F for word in decided[0, 25][1:13]]
    if leading != [0b01010] * 12:
        raise SystemExit("extremes: (0, 25) no longer starts its final pass with three 16x16 transforms")
    corner = [(word >> 57) & 0x1F for word in decided[1, 24][1:17]]
    modes = {(word >> 41) & 0xF for word in decided[1, 24][1:17]}
    if corner != [0b01111] * 16 or modes != {0}:
        raise SystemExit("extremes: the top-left 32x32 of (1, 24) is no longer one DC block")
    print("  final-pass cut: three 16x16s lead (0, 25), and (1, 24) takes DC at 32x32 in its top-left 32x32")


# Slots cut around the burst

# Cuts at the commit cycle, in the first two words of the burst, in its middle and at its end
EARLY_CUTS = (41999, 42000, 42001, 42032, 42061, 42063)

# Cuts after which the superblock received before the cut is processed in the new slot
EARLY_CUTS_AHEAD = (41999, 42032, 42063)

# Length of an idle slot that ends once its superblock is in
IDLE_SLOT = 400


def early_slot(cuts=EARLY_CUTS, cuts_ahead=EARLY_CUTS_AHEAD):
    case = Case("early_slot", 113)
    case.note("Slots that process (0, 0) are cut by a src_slot at slot cycles 41,999 to 42,063, from the")
    case.note("commit to the last word of the burst, and each still sends the whole burst of (0, 0). Then")
    case.note("(0, 1) arrives in the slot started by the cut, which ends once it is in, and is decided in the")
    case.note("next one with a substitute left edge, because the abandoned final pass wrote none. Last, (0, 1)")
    case.note("arrives before the cut and is processed from it while the burst of (0, 0) is still going out.")
    case.load_bank(0, make_bank(case.rng), start=AHB_START)
    starts = case.slot_starts(2)
    plans = [(cut, False) for cut in cuts] + [(cut, True) for cut in cuts_ahead]

    # Content follows from the cut alone, so that a plan run by itself sees the same superblocks
    pairs = []
    for cut, ahead in plans:
        rng = random.Random(2 * cut + ahead)
        picture = make_picture(128, 64, rng)
        qindex, lam = rng.randint(60, 180), rng.randint(60, 400)
        pairs.append([Superblock(picture, 0, col, origin=(64 * col, 0), qindex=qindex, lam=lam, seed=21)
                      for col in range(2)])

    # Each plan begins in the slot that receives its (0, 0)
    case.slot(starts[0], pairs[0][0])
    start = starts[1]
    for index, (cut, ahead) in enumerate(plans):
        right = pairs[index][1]
        following = pairs[index + 1][0] if index + 1 < len(pairs) else None
        print(f"  early_slot: (0, 0) cut at slot cycle {cut}, (0, 1) sent {'before' if ahead else 'after'} the cut")
        if ahead:
            case.slot(start, right)
            case.slot(start + cut, following)
            start += cut + SLOT
        else:
            case.slot(start)
            case.slot(start + cut, right)
            case.slot(start + cut + IDLE_SLOT, following)
            start += cut + IDLE_SLOT + SLOT

    case.read(REG_SB_COUNT, start=start - SLOT + DEC_OFFSET + 1000)
    case.read(REG_ERR_COUNT)
    case.read(REG_EVENTS)
    return case


# Cuts in setup, in each evaluation pass and just before the commit cycle. At 64, 300, 500, 15,557, 21,070,
# 26,693 and 29,333 the abandoned superblock still has blocks in flight when the next one starts, which
# reach the quantizer's setup, the fill count of cost_block, the return path or the edge lines of the
# predictor.
ABANDON_CUTS = (64, 264, 300, 500, 1000, 10000, 15557, 21070, 26693, 29333, 35000, 41500, 41998)

# Cut during the final pass of a 64x19 gradient, after its burst, while a block reads its left line
ABANDON_FINAL_CUT = 42100


def gradient_picture():
    return [[clip8(24 + 3 * x + 5 * y) for x in range(64)] for y in range(64)]


def abandoned(cuts=ABANDON_CUTS, final_cuts=(ABANDON_FINAL_CUT,)):
    case = Case("abandoned", 127)
    case.note("Superblocks at (0, 0) abandoned by a src_slot at 13 points from slot cycle 64 to 41,998, each")
    case.note("followed by (3, 5), which arrives before the cut and is processed from it in a full slot.")
    case.note("Last, a 64x19 gradient at (0, 0) is cut at 42,100 in its final pass, after its burst.")
    case.note("A cut at 64 comes before (3, 5) is in, so it arrives in a short idle slot after the cut.")
    case.load_bank(0, make_bank(case.rng), start=AHB_START)
    starts = case.slot_starts(2)

    # Content follows from the cut alone, so that a plan run by itself sees the same superblocks
    def superblock(rng, row, col, picture, **size):
        return Superblock(picture, row, col, qindex=rng.randint(60, 180), lam=rng.randint(60, 400), seed=22,
                          **size)

    plans = []
    for cut in cuts:
        rng = random.Random(cut)
        plans.append((cut, superblock(rng, 0, 0, make_picture(64, 64, rng)),
                      superblock(rng, 3, 5, make_picture(64, 64, rng))))
    for cut in final_cuts:
        rng = random.Random(cut)
        plans.append((cut, superblock(rng, 0, 0, gradient_picture(), height=19),
                      superblock(rng, 3, 5, make_picture(64, 64, rng))))

    case.slot(starts[0], plans[0][1])
    start = starts[1]
    for index, (cut, _, following) in enumerate(plans):
        after = plans[index + 1][1] if index + 1 < len(plans) else None
        print(f"  abandoned: (0, 0) cut at slot cycle {cut}")

        # A cut before the last beat of (3, 5) leaves it to an idle slot of its own
        if cut < 2 + BEATS:
            case.slot(start)
            case.slot(start + cut, following)
            start += cut + IDLE_SLOT
            case.slot(start, after)
        else:
            case.slot(start, following)
            start += cut
            case.slot(start, after)
        start += SLOT
    return case


# Header flags (bits 63 to 56) that the edge scenarios must give the last burst of each position
SCENARIO_FLAGS = {
    "edges": [((0, 2), 0x00), ((1, 1), 0xA0), ((1, 2), 0x01), ((2, 0), 0x00), ((2, 1), 0x01), ((2, 2), 0x01)],
    "core_reset": [((0, 1), 0x00), ((1, 0), 0x00), ((1, 1), 0x01)],
    "stream_errors": [((0, 1), 0xA0), ((0, 2), 0x90), ((0, 3), 0x01), ((1, 2), 0x01)],
}


def check_scenario(name, bursts):
    """Stop when an edge scenario no longer gives the flags that it is written for"""
    for position, flags in SCENARIO_FLAGS.get(name, []):
        headers = [words[0] for _, words in sorted(bursts)
                   if ((words[0] >> 46) & 0x3FF, (words[0] >> 40) & 0x3F) == position]
        if not headers or headers[-1] >> 56 != flags:
            raise SystemExit(f"{name}: superblock {position} should have header flags {flags:02x}")
    if name in SCENARIO_FLAGS:
        print(f"  edge scenario flags as intended at {len(SCENARIO_FLAGS[name])} positions")


RUNS = {
    "smoke": smoke,
    "workload": workload,
    "ahb": ahb,
    "core_reset": core_reset,
    "fabric_reset": fabric_reset,
    "stream_errors": stream_errors,
    "edges": edges,
    "lossless": lossless,
    "banks": banks,
    "extremes": extremes,
    "early_slot": early_slot,
    "abandoned": abandoned,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to generate (default: all)")
    names = parser.parse_args().runs or list(RUNS)
    for name in names:
        began = time.time()
        case = RUNS[name]()
        emulator = Emulator(case)
        emulator.run()
        quiet = write_case(case, emulator)
        print(f"{name}: {len(emulator.slots)} slots, {len(emulator.bursts)} bursts, "
              f"{len(case.commands)} AHB commands, {quiet} cycles ({time.time() - began:.1f} s)")
        for cycle, words in sorted(emulator.bursts):
            header = words[0]
            print(f"  burst at {cycle}: header {header:016x} cost {header & ((1 << 40) - 1)}")
        modes = mode_summary(emulator.bursts)
        if modes:
            print(f"  modes: {modes}")
        if name == "workload":
            corners = [(lane.Header.unpack(s["processed"]["words"][0]), corner_wins(s))
                       for s in emulator.slots if s["processed"] and s["processed"]["words"]]
            found = [f"({h.sb_row},{h.sb_col}) {' '.join(w)}" for h, w in corners if w]
            print(f"  corner modes at top-left 8x8s: {', '.join(found) or 'none'}")
            if not found:
                raise SystemExit("workload: no corner-dependent mode wins next to a superblock corner")
        check_scenario(name, emulator.bursts)
        if name == "extremes":
            final_cut_check(emulator.bursts)


if __name__ == "__main__":
    main()
