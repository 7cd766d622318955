#!/usr/bin/env python3
"""Schedule the folded 1-D inverse transform engines and write their tables

The butterfly graph of every 1-D transform is traced from the reference
model and mapped onto the engine: eight half rotators with constant
multipliers (four of them paired in a combining stage), four cospi 16
multipliers, eight adders, four output lanes and the value registers
between them. The schedule is a modulo schedule with one vector every N/4
cycles, shared by the row and the column engine's configurations. It is
replayed against the model, vector after vector and across changes of
size, before rtl/inv_tables_pkg.sv is written.
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import transforms as tm  # noqa: E402
from vp9_tables import COSPI  # noqa: E402

OUTPUT = ROOT / "rtl" / "inv_tables_pkg.sv"

CONFIGS = (("dct", 32), ("adst", 16), ("dct", 16), ("adst", 8), ("dct", 8))
ADDERS = 8
C16 = COSPI[16]
C16_LANES = 4


def pair_of(j):
    return frozenset((COSPI[j], COSPI[32 - j]))


# Half rotators: each computes one rotation output, K1 a + K2 b, per cycle
# with the larger constant of its pair on the first multiplier. The first
# four share a combining stage, h0 with h2 and h1 with h3.
HALF_ROTATORS = {
    "h0": [pair_of(1), pair_of(5), pair_of(2)],
    "h1": [pair_of(9), pair_of(13), pair_of(10)],
    "h2": [pair_of(15), pair_of(11), pair_of(14)],
    "h3": [pair_of(7), pair_of(3), pair_of(6)],
    "h4": [pair_of(4)],
    "h5": [pair_of(12)],
    "h6": [pair_of(8)],
    "h7": [pair_of(8)],
}
ROTATORS = sorted(HALF_ROTATORS)
COMBINING = ("h0", "h1", "h2", "h3")
PARTNER = {"h0": "h2", "h1": "h3", "h2": "h0", "h3": "h1"}

# unit latencies, issue to first cycle the result can be read
LATENCY = {"first": 3, "half": 2, "c16": 2, "add": 1}

RESOURCES = ROTATORS + ["c16_%d" % k for k in range(C16_LANES)] + \
    ["add_%d" % k for k in range(ADDERS)]


def rotators_of(constants):
    """Half rotators whose pair holds these constant magnitudes"""
    pair = frozenset(abs(k) for k in constants)
    return [h for h in ROTATORS if pair in HALF_ROTATORS[h]]


# Butterfly graph

class Node:
    count = 0

    def __init__(self, kind, terms=(), index=None):
        self.kind = kind
        self.terms = list(terms)
        self.index = index
        self.id = Node.count
        Node.count += 1


class Key:
    def __init__(self, node):
        self.node = node

    def __hash__(self):
        return self.node.id

    def __eq__(self, other):
        return self.node is other.node


class Lin:
    """Integer combination of graph values, as the model builds it"""

    def __init__(self, coefs):
        self.coefs = {k: v for k, v in coefs.items() if v}

    @staticmethod
    def of(value):
        return value if isinstance(value, Lin) else Lin({value: 1})

    def __add__(self, other):
        other = Lin.of(other)
        coefs = dict(self.coefs)
        for key, value in other.coefs.items():
            coefs[key] = coefs.get(key, 0) + value
        return Lin(coefs)

    __radd__ = __add__

    def __neg__(self):
        return Lin({k: -v for k, v in self.coefs.items()})

    def __sub__(self, other):
        return self + (-Lin.of(other))

    def __rsub__(self, other):
        return Lin.of(other) - self

    def __mul__(self, scale):
        assert isinstance(scale, int)
        return Lin({k: v * scale for k, v in self.coefs.items()})

    __rmul__ = __mul__


def trace_round(value):
    return ("round", Lin.of(value))


def trace_wrap(value):
    if isinstance(value, tuple):
        node = Node("rot", [(c, k.node) for k, c in value[1].coefs.items()])
        return Lin({Key(node): 1})
    value = Lin.of(value)
    if len(value.coefs) == 1 and list(value.coefs.values())[0] == 1:
        return value
    node = Node("add", [(c, k.node) for k, c in value.coefs.items()])
    return Lin({Key(node): 1})


def trace(kind, n):
    inputs = [Node("in", index=i) for i in range(n)]
    values = [Lin({Key(x): 1}) for x in inputs]
    if kind == "dct":
        out = tm._idct(values, trace_round, trace_wrap)
    else:
        out = tm._IADST[n](values, trace_round, trace_wrap)
    outputs = []
    for value in out:
        value = trace_wrap(value)
        outputs.append(list(value.coefs.keys())[0].node)
    return inputs, outputs


def reachable(outputs):
    seen = {}

    def visit(node):
        if node.id in seen:
            return
        seen[node.id] = node
        for _, operand in node.terms:
            visit(operand)

    for node in outputs:
        visit(node)
    return sorted(seen.values(), key=lambda x: x.id)


def product_form(node):
    """Products of a rounded node: list of (signed constant, operand sum)"""
    groups = {}
    for coef, operand in node.terms:
        groups.setdefault(abs(coef), []).append((coef, operand))
    products = []
    for magnitude in sorted(groups):
        items = sorted(groups[magnitude], key=lambda x: x[1].id)
        if len(items) > 2:
            raise AssertionError("three operands share a constant")
        lead = items[0][0]
        terms = ((1, items[0][1]),) + tuple((c // lead, o) for c, o in items[1:])
        products.append((lead, terms))
    return products


def sum_key(terms):
    return tuple((s, o.id) for s, o in terms)


# Operations of one configuration

class Op:
    """One issue on a resource family, or an output beat"""

    def __init__(self, family, **fields):
        self.family = family
        self.time = None
        self.resource = None
        self.__dict__.update(fields)

    # operand ports: list of (port name, terms, wrap); terms are (sign, node)
    def reads(self):
        nodes = []
        for _, terms, _ in self.ports:
            nodes.extend(o for _, o in terms)
        return nodes


class Config:
    def __init__(self, number, kind, n, in_order=None):
        self.number = number
        self.kind = kind
        self.n = n
        self.period = n // 4
        self.in_order = list(in_order) if in_order else list(range(self.period))
        self.out_order = list(range(self.period))
        self.inputs, self.outputs = trace(kind, n)
        self.nodes = reachable(self.outputs)
        self.users = {x.id: [] for x in self.nodes}
        for node in self.nodes:
            for _, operand in node.terms:
                self.users[operand.id].append(node)
        self.output_ids = set(x.id for x in self.outputs)
        self.build_ops()

    # Group rounded nodes into unit operations
    def build_ops(self):
        rots = [x for x in self.nodes if x.kind == "rot"]
        forms = {x.id: product_form(x) for x in rots}
        self.ops = []
        self.real = set(x.id for x in self.inputs)
        self.producer = {}
        used = set()

        # combined issues: four-product sums of two rotations, rounded once
        quads = {}
        for node in rots:
            if len(forms[node.id]) == 4:
                key = frozenset(sum_key(t) for _, t in forms[node.id])
                quads.setdefault(key, []).append(node)
        for members in quads.values():
            self.ops.extend(self.quad_ops(members, forms))
            used.update(x.id for x in members)

        # one half-rotator issue for every other rounded sum of two products
        halves = {}
        for node in rots:
            if node.id not in used and len(forms[node.id]) == 2:
                halves[node.id] = self.half_op(node, forms)
                used.add(node.id)

        # two outputs on partner rotators that only meet in a sum and a difference
        merged = set()
        for first in halves.values():
            if id(first) in merged or first.rotator not in ("h0", "h1"):
                continue
            for second in halves.values():
                if id(second) in merged or second.rotator != PARTNER[first.rotator]:
                    continue
                op = self.butterfly_op(first, second)
                if op:
                    self.ops.append(op)
                    merged.update((id(first), id(second)))
                    break
        for op in halves.values():
            if id(op) not in merged:
                self.ops.append(op)

        # cospi 16 products
        for node in rots:
            if node.id in used:
                continue
            form = forms[node.id]
            if len(form) != 1 or abs(form[0][0]) != C16:
                raise AssertionError("unexpected product %s" % (form,))
            constant, terms = form[0]
            self.ops.append(Op("c16", outputs=[node], constants=[constant],
                               ports=[("a", terms, False)]))
            used.add(node.id)
        for op in self.ops:
            for node in op.outputs:
                if node is not None:
                    self.real.add(node.id)
                    self.producer[node.id] = op

        # additions read only by output beats are summed in the output lanes
        self.virtual = set()
        self.lane_terms = {}
        for node in self.outputs:
            self.lane_terms[node.id] = ((1, node),)
        for node in self.outputs:
            if node.kind == "add" and node.id not in self.real and not self.users[node.id]:
                self.virtual.add(node.id)
                self.lane_terms[node.id] = tuple(node.terms)
        for node in self.nodes:
            if node.kind != "add" or node.id in self.real or node.id in self.virtual:
                continue
            users = self.users[node.id]
            if not users or node.id in self.output_ids:
                continue
            if not all(u.id in self.virtual and u.id in self.lane_terms for u in users):
                continue
            grown = {}
            for user in users:
                terms = []
                for sign, term in self.lane_terms[user.id]:
                    if term is node:
                        terms.extend((sign * s, o) for s, o in node.terms)
                    else:
                        terms.append((sign, term))
                grown[user.id] = tuple(terms)
            if all(len(t) <= 3 for t in grown.values()):
                self.virtual.add(node.id)
                self.lane_terms.update(grown)

        # additions read by one multiplier operand are summed in its port
        for node in self.nodes:
            if node.kind != "add" or node.id in self.real or node.id in self.virtual:
                continue
            for coef, _ in node.terms:
                if abs(coef) != 1:
                    raise AssertionError("scaled addition")
            if self.fusable(node, forms):
                self.virtual.add(node.id)

        # the rest are adder issues
        for node in self.nodes:
            if node.kind != "add" or node.id in self.real or node.id in self.virtual:
                continue
            terms = sorted(node.terms, key=lambda t: -t[0])
            if len(terms) == 2 and terms[0][0] < 0:
                raise AssertionError("negated sum")
            if len(terms) == 1:
                ports = [("a", (), False), ("b", ((terms[0][0], terms[0][1]),), True)]
            else:
                ports = [("a", ((1, terms[0][1]),), True),
                         ("b", ((terms[1][0], terms[1][1]),), True)]
            op = Op("add", outputs=[node], ports=ports)
            self.ops.append(op)
            self.real.add(node.id)
            self.producer[node.id] = op
        for node in self.nodes:
            if node.kind == "add" and node.id not in self.real and node.id not in self.virtual:
                raise AssertionError("addition left over")

        # rewrite operand sums that name a fused addition
        for op in self.ops:
            op.ports = [self.expand(p) for p in op.ports]
            for node in op.reads():
                if node.id not in self.real:
                    raise AssertionError("read of a fused value")

        # output beats
        self.out_ops = []
        for g in range(self.period):
            for lane in range(4):
                node = self.outputs[4 * g + lane]
                terms = tuple(sorted(self.lane_terms[node.id], key=lambda t: -t[0]))
                for _, term in terms:
                    if term.id not in self.real:
                        raise AssertionError("output of a fused value")
                self.out_ops.append(Op("out", group=g, beat=g, lane=lane, node=node,
                                       ports=[("o", terms, True)], outputs=[]))

    def expand(self, port):
        name, terms, wrap = port
        if len(terms) == 1 and terms[0][1].id in self.virtual:
            sign, node = terms[0]
            if sign != 1:
                raise AssertionError("negated fused sum")
            inner = tuple(sorted(node.terms, key=lambda t: -t[0]))
            if inner[0][0] < 0:
                raise AssertionError("negated fused sum")
            return name, inner, True
        return name, terms, wrap

    def fusable(self, node, forms):
        if len(node.terms) > 2:
            return False
        for _, operand in node.terms:
            if operand.id not in self.real:
                return False
        for user in self.users[node.id]:
            if user.kind != "rot":
                return False
            for _, terms in forms[user.id]:
                if any(o is node for _, o in terms) and len(terms) != 1:
                    return False
            if user.id not in self.real:
                return False
        return True

    def half_op(self, node, forms):
        """y = K1 p + K2 q on the rotator of the pair, K1 the larger constant"""
        form = forms[node.id]
        if abs(form[0][0]) < abs(form[1][0]):
            form = [form[1], form[0]]
        choices = rotators_of([k for k, _ in form])
        if not choices:
            raise AssertionError("no rotator for %s" % (form,))
        family = "first" if choices[0] in COMBINING else "half"
        return Op(family, rotator=choices[0], choices=choices, mode="sep", outputs=[node],
                  constants=[form[0][0], form[1][0]],
                  ports=[("p", form[0][1], False), ("q", form[1][1], False)])

    def quad_ops(self, members, forms):
        """Two combined issues: rnd(A + B) and rnd(A - B) of two half rotations"""
        if len(members) != 4:
            raise AssertionError("quad group of %d" % len(members))
        groups = {}
        for node in members:
            form = forms[node.id]
            halves = []
            for i in range(4):
                for j in range(i + 1, 4):
                    if rotators_of([form[i][0], form[j][0]]):
                        halves.append((form[i], form[j]))
            if len(halves) != 2:
                raise AssertionError("quad without two rotator pairs")
            parts = []
            for half in halves:
                first, second = half
                if abs(first[0]) < abs(second[0]):
                    first, second = second, first
                sign = 1 if first[0] > 0 else -1
                rotator = rotators_of([first[0], second[0]])[0]
                parts.append((rotator, sign, (sign * first[0], sum_key(first[1]), first[1]),
                              (sign * second[0], sum_key(second[1]), second[1])))
            parts.sort(key=lambda x: x[0])
            (ra, sa, a1, a2), (rb, sb, b1, b2) = parts
            if PARTNER.get(ra) != rb:
                raise AssertionError("quad on rotators %s and %s" % (ra, rb))
            key = (a1[:2], a2[:2], b1[:2], b2[:2])
            groups.setdefault(key, []).append((node, sa, sb, ra, rb, a1, a2, b1, b2))
        ops = []
        for rows in groups.values():
            if len(rows) != 2:
                raise AssertionError("quad part shared by %d outputs" % len(rows))
            _, _, _, ra, rb, a1, a2, b1, b2 = rows[0]
            ops.append(Op("pair", mode="pre", rotators=(ra, rb), outputs=[r[0] for r in rows],
                          signs=[(r[1], r[2]) for r in rows],
                          constants=[a1[0], a2[0], b1[0], b2[0]],
                          ports=[("p", a1[2], False), ("q", a2[2], False),
                                 ("p", b1[2], False), ("q", b2[2], False)]))
        return ops

    def butterfly_op(self, first, second):
        """Rounded outputs of partner rotators that only meet in a sum and a difference"""
        p, q = first.outputs[0], second.outputs[0]
        if p.id in self.output_ids or q.id in self.output_ids:
            return None
        users = self.users[p.id]
        if len(users) != 2 or set(u.id for u in self.users[q.id]) != set(u.id for u in users):
            return None
        signs = []
        for user in users:
            if user.kind != "add" or len(user.terms) != 2:
                return None
            coefs = {o.id: c for c, o in user.terms}
            signs.append((coefs[p.id], coefs[q.id]))
        return Op("pair", mode="post", rotators=(first.rotator, second.rotator), outputs=list(users),
                  signs=signs, constants=first.constants + second.constants,
                  ports=first.ports + second.ports)


# Schedule

# Size changes that reach an engine with vectors of the old size still in
# flight: period of the old and the new size, and the extra cycles that the
# new block may start after the tightest handoff of the output stream.
HANDOFF_SLACK = range(4)


def conflict(config, time, other, other_time, handoffs):
    """Two uses of one resource collide in some sequence of vectors"""
    if config.period == other.period:
        if (time - other_time) % config.period:
            return False
        return config is other or time != other_time
    if config.period < other.period:
        config, time, other, other_time = other, other_time, config, time
    offset = handoffs.get((config.period, other.period))
    if offset is None:
        return False
    for slack in HANDOFF_SLACK:
        d = time - other_time - offset - slack
        if d >= 0 and d % other.period == 0:
            return True
    return False


class Table:
    """Uses of one resource or register by all configurations"""

    def __init__(self, handoffs):
        self.entries = []
        self.handoffs = handoffs

    def free(self, config, first, last=None):
        last = first if last is None else last
        for t in range(first, last + 1):
            for c, u in self.entries:
                if conflict(config, t, c, u, self.handoffs):
                    return False
        return True

    def take(self, config, first, last=None):
        last = first if last is None else last
        for t in range(first, last + 1):
            self.entries.append((config, t))

    def drop(self, config, first, last=None):
        last = first if last is None else last
        for t in range(first, last + 1):
            self.entries.remove((config, t))


def resources_for(op):
    if op.family == "pair":
        return [op.rotators]
    if op.family in ("first", "half"):
        return [(r,) for r in op.choices]
    if op.family == "c16":
        return [("c16_%d" % k,) for k in range(C16_LANES)]
    if op.family == "add":
        return [("add_%d" % k,) for k in range(ADDERS)]
    raise AssertionError(op.family)


def latency(op):
    if op.family == "pair":
        return LATENCY["first"]
    return LATENCY[op.family]


def topological(config):
    order = []
    seen = set()

    def visit(op):
        if id(op) in seen:
            return
        seen.add(id(op))
        for node in op.reads():
            if node.id in config.producer:
                visit(config.producer[node.id])
        order.append(op)

    for op in config.ops:
        visit(op)
    return order


def schedule(config, tables):
    """List schedule, oldest operands first, then the longest path to an output"""
    write = {}
    for x in config.inputs:
        write[x.id] = config.in_order.index(x.index // 4)
    readers = {}
    for op in config.ops:
        for node in op.reads():
            readers.setdefault(node.id, []).append(op)
    depth = {}
    for op in reversed(topological(config)):
        tail = 0
        for node in op.outputs:
            if node is not None:
                for user in readers.get(node.id, []):
                    tail = max(tail, depth[id(user)])
        depth[id(op)] = tail + latency(op)

    pending = list(config.ops)
    t = 0
    while pending:
        ready = [op for op in pending
                 if all(n.id in write and write[n.id] < t for n in op.reads())]
        ready.sort(key=lambda op: (min(write[n.id] for n in op.reads()), -depth[id(op)]))
        for op in ready:
            for choice in resources_for(op):
                if all(tables[r].free(config, t) for r in choice):
                    for r in choice:
                        tables[r].take(config, t)
                    op.time = t
                    op.resource = choice
                    for node in op.outputs:
                        if node is not None:
                            write[node.id] = t + latency(op) - 1
                    pending.remove(op)
                    break
        t += 1
        if t > 300:
            raise AssertionError("schedule does not converge")
    config.write = write
    ready = {}
    for op in config.out_ops:
        time = max(write[n.id] + 1 for n in op.reads())
        ready[op.group] = max(ready.get(op.group, 0), time)
    return ready


def output_latency(config, ready, free_order):
    """Order the output groups, earliest first where the order is free"""
    if free_order:
        config.out_order = sorted(range(config.period), key=lambda g: (ready[g], g))
    for op in config.out_ops:
        op.beat = config.out_order.index(op.group)
    return max(ready[g] - j for j, g in enumerate(config.out_order))


def place_outputs(config, out_latency, tables):
    """Fix the output beats, then issue producers as late as their readers allow"""
    period = config.period
    for op in config.out_ops:
        op.time = out_latency + op.beat
    write = config.write
    for op in reversed(topological(config)):
        readers = [r for r in config.ops + config.out_ops
                   if any(n in op.outputs for n in r.reads())]
        first = min(r.time for r in readers)
        last = max(r.time for r in readers)
        lat = latency(op)
        if op.time + lat - 1 >= last - period:
            continue
        limit = first - lat
        for node in op.reads():
            limit = min(limit, write[node.id] + period)
        for r in op.resource:
            tables[r].drop(config, op.time)
        need = last - period - lat + 1
        best = None
        for t in list(range(max(op.time, need), limit + 1)) + list(range(min(limit, need - 1), op.time - 1, -1)):
            for choice in resources_for(op):
                if all(tables[r].free(config, t) for r in choice):
                    best = (t, choice)
                    break
            if best:
                break
        if best is None:
            best = (op.time, op.resource)
        op.time, op.resource = best
        for r in op.resource:
            tables[r].take(config, op.time)
        for node in op.outputs:
            if node is not None:
                write[node.id] = op.time + lat - 1


# Physical ports

def unit_ports(op):
    """Physical operand ports of an issue, in the order of op.ports"""
    if op.family == "out":
        return [("out", op.lane)]
    if op.family == "pair":
        return [(op.rotators[0], 0), (op.rotators[0], 1), (op.rotators[1], 0), (op.rotators[1], 1)]
    unit = op.resource[0]
    if op.family == "c16":
        return [(unit, 0)]
    return [(unit, 0), (unit, 1)]


COMBINED_PORT = {"h0": 0, "h2": 1, "h1": 2, "h3": 3}


def writer_ports(op):
    """Writer of each output of an issue"""
    if op.family == "pair":
        base = 0 if op.rotators[0] == "h0" else 2
        return [("first", base), ("first", base + 1)]
    if op.family == "first":
        return [("first", COMBINED_PORT[op.resource[0]])]
    return [(op.resource[0], 0)]


# Register allocation

class Segment:
    def __init__(self, config, node, writer, start, end):
        self.config = config
        self.node = node
        self.writer = writer
        self.start = start
        self.end = end
        self.reads = []
        self.register = None
        self.successor = None


def segments_of(config):
    """Register segments of every value, split where a value outlives a period"""
    period = config.period
    reads = {}
    for op in config.ops + config.out_ops:
        for (port, (name, terms, wrap)) in zip(unit_ports(op), op.ports):
            for slot, (sign, node) in enumerate(terms):
                reads.setdefault(node.id, []).append((op.time, port + (slot,), op))
    writes = {}
    for x in config.inputs:
        writes[x.id] = (x, ("in", x.index % 4), config.in_order.index(x.index // 4))
    for op in config.ops:
        for node, writer in zip(op.outputs, writer_ports(op)):
            if node is not None:
                writes[node.id] = (node, writer, op.time + latency(op) - 1)
    segments = []
    config.segment_of = {}
    for node_id, (node, writer, w) in sorted(writes.items(), key=lambda x: x[1][2]):
        if node_id not in reads:
            raise AssertionError("value never read")
        last = max(t for t, _, _ in reads[node_id])
        start = w + 1
        chain = []
        while True:
            end = min(last, start + period - 1)
            chain.append(Segment(config, node, writer, start, end))
            if end == last:
                break
            writer = ("move", chain[-1])
            start = end + 1
        for previous, following in zip(chain, chain[1:]):
            previous.successor = following
        for t, slot, op in reads[node_id]:
            for seg in chain:
                if seg.start <= t <= seg.end:
                    seg.reads.append((t, slot, op))
        for t, slot, op in reads[node_id]:
            if not any(seg.start <= t <= seg.end for seg in chain):
                raise AssertionError("read before write")
        config.segment_of[node_id] = chain
        segments.extend(chain)
    return segments


class Registers:
    def __init__(self, handoffs):
        self.handoffs = handoffs
        self.tables = []
        self.writers = []
        self.sources = {}

    def writer_key(self, writer):
        if writer[0] == "move":
            return ("move", writer[1].register)
        return writer

    def cost(self, index, segment):
        cost = 0 if self.writer_key(segment.writer) in self.writers[index] else 1
        for _, slot, _ in segment.reads:
            if index not in self.sources.get(slot, set()):
                cost += 1
        return cost

    def place(self, segment):
        best = None
        for index, table in enumerate(self.tables):
            if table.free(segment.config, segment.start, segment.end):
                cost = self.cost(index, segment)
                if best is None or cost < best[0]:
                    best = (cost, index)
        if best is None or best[0] > 2 + len(segment.reads):
            self.tables.append(Table(self.handoffs))
            self.writers.append(set())
            index = len(self.tables) - 1
        else:
            index = best[1]
        self.tables[index].take(segment.config, segment.start, segment.end)
        self.writers[index].add(self.writer_key(segment.writer))
        for _, slot, _ in segment.reads:
            self.sources.setdefault(slot, set()).add(index)
        segment.register = index


def improve(registers, segments):
    """Move segments between registers while that removes multiplexer inputs"""
    occupancy = {}
    writers = {}
    sources = {}

    def writer_of(seg):
        if seg.writer[0] == "move":
            return ("move", seg.writer[1].register)
        return seg.writer

    def count(table, key, delta):
        table[key] = table.get(key, 0) + delta
        if table[key] == 0:
            del table[key]

    for seg in segments:
        occupancy.setdefault(seg.register, []).append(seg)
        count(writers, (seg.register, writer_of(seg)), 1)
        for slot in set(sl for _, sl, _ in seg.reads):
            count(sources, (slot, seg.register), 1)

    def connections(seg, register, writer):
        new = 0
        if (register, writer) not in writers:
            new += 1
        for slot in set(sl for _, sl, _ in seg.reads):
            if (slot, register) not in sources:
                new += 1
        return new

    def free(seg, register):
        for other in occupancy.get(register, []):
            if other is seg:
                continue
            for t in range(seg.start, seg.end + 1):
                for u in range(other.start, other.end + 1):
                    if conflict(seg.config, t, other.config, u, registers.handoffs):
                        return False
        return True

    def detach(seg):
        occupancy[seg.register].remove(seg)
        count(writers, (seg.register, writer_of(seg)), -1)
        for slot in set(sl for _, sl, _ in seg.reads):
            count(sources, (slot, seg.register), -1)
        if seg.successor is not None:
            count(writers, (seg.successor.register, writer_of(seg.successor)), -1)

    def attach(seg, register):
        seg.register = register
        occupancy.setdefault(register, []).append(seg)
        count(writers, (register, writer_of(seg)), 1)
        for slot in set(sl for _, sl, _ in seg.reads):
            count(sources, (slot, register), 1)
        if seg.successor is not None:
            count(writers, (seg.successor.register, writer_of(seg.successor)), 1)

    def cost(seg, register):
        total = connections(seg, register, writer_of(seg))
        if seg.successor is not None:
            key = (seg.successor.register, ("move", register))
            total += 0 if key in writers else 1
        return total

    changed = True
    while changed:
        changed = False
        for seg in segments:
            home = seg.register
            detach(seg)
            best = (cost(seg, home), home)
            for register in range(registers.count):
                if register != home and free(seg, register):
                    c = cost(seg, register)
                    if c < best[0]:
                        best = (c, register)
            attach(seg, best[1])
            if best[1] != home:
                changed = True
    registers.writers = [set() for _ in range(registers.count)]
    registers.sources = {}
    for (register, writer) in writers:
        registers.writers[register].add(writer)
    for (slot, register) in sources:
        registers.sources.setdefault(slot, set()).add(register)


# Hardware indices

UNIT_PORTS = [(h, r) for h in ROTATORS for r in (0, 1)] + [("c16_%d" % k, 0) for k in range(C16_LANES)]
ADDER_PORTS = [("add_%d" % k, p) for k in range(ADDERS) for p in (0, 1)]
SLOTS = [p + (t,) for p in UNIT_PORTS for t in (0, 1)] + \
    [p + (0,) for p in ADDER_PORTS] + [("out", lane, t) for lane in range(4) for t in range(3)]
MULTIPLIERS = list(UNIT_PORTS)
WRITERS = [("in", l) for l in range(4)] + [("first", j) for j in range(4)] + \
    [(h, 0) for h in ROTATORS if h not in COMBINING] + [("c16_%d" % k, 0) for k in range(C16_LANES)] + \
    [("add_%d" % k, 0) for k in range(ADDERS)]


def csd(value):
    """Canonical signed digits of a constant, as (shift, negative) from the top"""
    digits = []
    shift = 0
    while value:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((shift, digit < 0))
            value -= digit
        value >>= 1
        shift += 1
    return list(reversed(digits))


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def round_hi(value):
    return wrap16((value + 8192) >> 14)


class LatencyError(Exception):
    def __init__(self, period, latency):
        super().__init__("period %d needs latency %d" % (period, latency))
        self.period = period
        self.latency = latency


def build_side(name, handoff, free_output=False, in_orders=None):
    """Engine tables at the lowest output latency that schedules"""
    latency_of = {8: 12, 4: 10, 2: 6}
    while True:
        try:
            return Side(name, handoff, latency_of, free_output, in_orders)
        except LatencyError as error:
            latency_of[error.period] = max(latency_of[error.period] + 1, error.latency)


class Side:
    """Schedule, registers and control events of one engine

    The column engine sees a new size while the last vectors of the old
    size are still in flight, because the residual stream hands over from
    one block to the next without a gap. Its schedule is checked against
    that handoff for every decreasing change of size.
    """

    def __init__(self, name, handoff, latency_of, free_output=False, in_orders=None):
        self.name = name
        self.handoff = handoff
        self.out_latency = dict(latency_of)
        handoffs = {}
        if handoff:
            for old, new in ((8, 4), (4, 2)):
                handoffs[(old, new)] = old + latency_of[old] - latency_of[new]
        self.handoffs = handoffs
        self.tables = {r: Table(handoffs) for r in RESOURCES}
        self.registers = Registers(handoffs)
        in_orders = in_orders or {}
        self.configs = [Config(number, kind, n, in_orders.get(n))
                        for number, (kind, n) in enumerate(CONFIGS)]
        for config in self.configs:
            lat = output_latency(config, schedule(config, self.tables), free_output)
            if lat > latency_of[config.period]:
                raise LatencyError(config.period, lat)
        for config in self.configs:
            place_outputs(config, latency_of[config.period], self.tables)
        self.segments = []
        for config in self.configs:
            segs = segments_of(config)
            for seg in segs:
                self.registers.place(seg)
            self.segments.extend(segs)
        self.count = len(self.registers.tables)
        self.registers.count = self.count
        improve(self.registers, self.segments)
        self.events = {}
        self.collect()

    def event(self, key, choice, config, time):
        self.events.setdefault(key, {}).setdefault(choice, set()).add((config.number, time))

    def collect(self):
        for seg in self.segments:
            config = seg.config
            if seg.writer[0] == "move":
                writer = ("reg", seg.writer[1].register)
            else:
                writer = seg.writer
            self.event(("write", seg.register), writer, config, seg.start - 1)
            for time, slot, op in seg.reads:
                self.event(("src", slot), seg.register, config, time)
        for config in self.configs:
            for op in config.ops + config.out_ops:
                for port, (name, terms, wrap) in zip(unit_ports(op), op.ports):
                    for t, (sign, node) in enumerate(terms):
                        if sign < 0:
                            self.event(("neg", port + (t,)), 1, config, op.time)
                    if wrap and op.family not in ("add", "out"):
                        self.event(("wrap",) + port, 1, config, op.time)
                if op.family == "out":
                    self.event(("out",), 1, config, op.time)
                    continue
                self.unit_events(config, op)

    def unit_events(self, config, op):
        t = op.time
        if op.family in ("first", "half", "pair"):
            for (unit, role), k in zip(unit_ports(op), op.constants):
                self.constant_event(unit, role, k, config, t + 1)
        if op.family == "c16":
            self.constant_event(op.resource[0], 0, op.constants[0], config, t + 1)
        if op.family == "first":
            j = COMBINED_PORT[op.resource[0]]
            self.event(("aon" if j % 2 == 0 else "bon", j), 1, config, t + 2)
        if op.family == "pair":
            base = 0 if op.rotators[0] == "h0" else 2
            for j, (sa, sb) in zip((base, base + 1), op.signs):
                self.event(("aon", j), 1, config, t + 2)
                self.event(("bon", j), 1, config, t + 2)
                if sa < 0:
                    self.event(("aneg", j), 1, config, t + 2)
                if sb < 0:
                    self.event(("bneg", j), 1, config, t + 2)
                if op.mode == "post":
                    self.event(("post", j), 1, config, t + 2)

    def constant_event(self, unit, m, k, config, time):
        self.event(("const", unit, m), abs(k), config, time)
        if k < 0:
            self.event(("opneg", unit, m), 1, config, time - 1)

    def depth(self):
        return 1 + max(t for choices in self.events.values()
                       for evs in choices.values() for _, t in evs)


def active_controls(side, active):
    """Choices of every control in one cycle, given the (config, time) pairs in flight"""
    if not hasattr(side, "by_event"):
        side.by_event = {}
        for key, choices in side.events.items():
            for choice, evs in choices.items():
                for ev in evs:
                    side.by_event.setdefault(ev, []).append((key, choice))
    chosen = {}
    for ev in active:
        for key, choice in side.by_event.get(ev, ()):
            if key in chosen and chosen[key] != choice:
                raise AssertionError("control %s has two choices in %s" % (key, sorted(active)))
            chosen[key] = choice
    return chosen


def replay(side, sequence):
    """Cycle model of the engine; sequence is a list of (start cycle, config, vector)"""
    regs = [0] * side.count
    operand = {p: 0 for p in UNIT_PORTS}
    partial = {u: 0 for u in COMBINING}
    outputs = []
    starts = {}
    for start, number, vector in sequence:
        starts[start] = (number, vector)
    end = max(starts) + side.depth() + 2
    flying = []
    for now in range(end):
        if now in starts:
            flying.append((now, starts[now][0], starts[now][1]))
        active = set((number, now - start) for start, number, _ in flying)
        ctl = active_controls(side, active)
        lane = [0] * 4
        for start, number, vector in flying:
            config = side.configs[number]
            g = now - start
            if g < config.period:
                group = config.in_order[g]
                lane = vector[4 * group:4 * group + 4]

        def read(slot):
            r = ctl.get(("src", slot))
            value = regs[r] if r is not None else 0
            return -value if ctl.get(("neg", slot)) else value

        # operand stage, with the sign of the constant
        new_operand = {}
        for port in UNIT_PORTS:
            value = read(port + (0,)) + read(port + (1,))
            value = wrap16(value) if ctl.get(("wrap",) + port) else value
            new_operand[port] = -value if ctl.get(("opneg",) + port) else value

        # product stage
        def product(unit, m, x):
            return ctl.get(("const", unit, m), 0) * x

        results = {}
        new_partial = dict(partial)
        for unit in ROTATORS:
            total = product(unit, 0, operand[(unit, 0)]) + product(unit, 1, operand[(unit, 1)])
            if unit in COMBINING:
                new_partial[unit] = total
            else:
                results[(unit, 0)] = round_hi(total)
        for k in range(C16_LANES):
            unit = "c16_%d" % k
            results[(unit, 0)] = round_hi(product(unit, 0, operand[(unit, 0)]))

        # combining stage
        for j in range(4):
            a = partial["h0" if j < 2 else "h1"] if ctl.get(("aon", j)) else 0
            b = partial["h2" if j < 2 else "h3"] if ctl.get(("bon", j)) else 0
            sa = -1 if ctl.get(("aneg", j)) else 1
            sb = -1 if ctl.get(("bneg", j)) else 1
            if ctl.get(("post", j)):
                results[("first", j)] = wrap16(sa * round_hi(a) + sb * round_hi(b))
            else:
                results[("first", j)] = round_hi(sa * a + sb * b)

        # adders and output lanes
        for k in range(ADDERS):
            unit = "add_%d" % k
            results[(unit, 0)] = wrap16(read((unit, 0, 0)) + read((unit, 1, 0)))
        for l in range(4):
            results[("in", l)] = lane[l]
        if ctl.get(("out",)):
            outputs.append((now, [wrap16(sum(read(("out", l, t)) for t in range(3)))
                                  for l in range(4)]))

        # register writes
        new_regs = list(regs)
        for r in range(side.count):
            writer = ctl.get(("write", r))
            if writer is not None:
                new_regs[r] = regs[writer[1]] if writer[0] == "reg" else results[writer]
        regs = new_regs
        operand = new_operand
        partial = new_partial
        flying = [f for f in flying if now - f[0] < side.depth()]
    return outputs


def random_vector(rng, n, style):
    if style == 0:
        return [rng.randint(-32768, 32767) for _ in range(n)]
    if style == 1:
        return [rng.choice((-32768, 32767, 0)) for _ in range(n)]
    if style == 2:
        return [rng.randint(-300, 300) if rng.random() < 0.3 else 0 for _ in range(n)]
    vector = [0] * n
    vector[rng.randrange(n)] = rng.randint(-32768, 32767)
    return vector


def run_sequence(side, rng, periods, trials):
    """Runs of back-to-back vectors, one run per period, handed over as the unit does"""
    sequence = []
    start = 0
    previous = None
    for period in periods:
        numbers = [c.number for c in side.configs if c.period == period]
        if previous is not None:
            if (previous, period) in side.handoffs:
                start += side.handoffs[(previous, period)] + rng.choice(HANDOFF_SLACK)
            else:
                start += side.depth()
        for trial in range(trials):
            number = rng.choice(numbers)
            sequence.append((start, number, random_vector(rng, side.configs[number].n, trial % 4)))
            start += period
        start -= period
        previous = period
    outputs = replay(side, sequence)
    expected = []
    for start, number, vector in sequence:
        config = side.configs[number]
        want = tm.inv_1d(config.kind, config.n, vector)
        for j, g in enumerate(config.out_order):
            expected.append((start + side.out_latency[config.period] + j, want[4 * g:4 * g + 4]))
    for got, want in zip(outputs, expected):
        if got != want:
            raise AssertionError("%s engine: cycle %d gives %s, model %s at %d"
                                 % (side.name, got[0], got[1], want[1], want[0]))
    if len(outputs) != len(expected):
        raise AssertionError("%s engine: %d outputs, model %d" % (side.name, len(outputs), len(expected)))
    return len(sequence)


def check(side, trials, seed):
    rng = random.Random(seed)
    count = 0
    for periods in ((8,), (4,), (2,), (8, 4, 2), (4, 2), (8, 2)):
        for _ in range(4):
            count += run_sequence(side, rng, periods, trials)
    print("replay: %s engine, %d vectors match the model" % (side.name, count))


# Package

PERIODS = (2, 4, 8)


def mask(events):
    bits = 0
    for number, time in events:
        bits |= 1 << (time * len(CONFIGS) + number)
    return bits


def sv_array(values, fmt):
    """Nested SystemVerilog array literal"""
    if isinstance(values, list):
        return "'{" + ", ".join(sv_array(v, fmt) for v in values) + "}"
    return fmt(values)


class Emitter:
    def __init__(self, sides):
        self.sides = sides
        self.depth = max(side.depth() for side in sides)
        self.width = self.depth * len(CONFIGS)

    def events(self, evs):
        return mask(evs)

    def hexmask(self, value):
        return "%d'h%x" % (self.width, value)

    def tables(self):
        sides = self.sides
        data = {}

        # register writers
        writers = []
        for side in sides:
            rows = []
            for r in range(side.count):
                choices = side.events.get(("write", r), {})
                row = []
                for writer, evs in sorted(choices.items(), key=lambda x: str(x[0])):
                    if writer[0] == "reg":
                        index = len(WRITERS) + writer[1]
                    else:
                        index = WRITERS.index(writer)
                    row.append((index, self.events(evs)))
                rows.append(row)
            writers.append(rows)
        data["registers"] = max(side.count for side in sides)
        data["writer_slots"] = max(len(row) for rows in writers for row in rows)

        # read slots
        sources = []
        for side in sides:
            rows = []
            for slot in SLOTS:
                choices = side.events.get(("src", slot), {})
                rows.append([(r, self.events(evs)) for r, evs in sorted(choices.items())])
            sources.append(rows)
        data["source_slots"] = max(1, max(len(row) for rows in sources for row in rows))

        # multiplier constants
        constants = []
        for side in sides:
            rows = []
            for unit, m in MULTIPLIERS:
                choices = side.events.get(("const", unit, m), {})
                rows.append([(k, self.events(evs)) for k, evs in sorted(choices.items())])
            constants.append(rows)
        data["constant_slots"] = max(1, max(len(row) for rows in constants for row in rows))
        data["digits"] = max(len(csd(k)) for rows in constants for row in rows for k, _ in row)
        return writers, sources, constants, data

    def package(self):
        writers, sources, constants, data = self.tables()
        sides = self.sides
        regs = data["registers"]
        wslots = data["writer_slots"]
        sslots = data["source_slots"]
        kslots = data["constant_slots"]
        digits = data["digits"]
        zero = self.hexmask(0)

        def pad(row, length, fill):
            return row + [fill] * (length - len(row))

        writer_ids = [[pad([w for w, _ in row], wslots, -1) for row in pad(rows, regs, [])]
                      for rows in writers]
        writer_masks = [[pad([m for _, m in row], wslots, 0) for row in pad(rows, regs, [])]
                        for rows in writers]
        source_ids = [[pad([r for r, _ in row], sslots, -1) for row in rows] for rows in sources]
        source_masks = [[pad([m for _, m in row], sslots, 0) for row in rows] for rows in sources]
        const_values = [[pad([k for k, _ in row], kslots, 0) for row in rows] for rows in constants]
        const_counts = [[len(row) for row in rows] for rows in constants]
        const_masks = [[pad([m for _, m in row], kslots, 0) for row in rows] for rows in constants]
        shifts = [[[pad([d[0] for d in csd(k)], digits, -1) if k else [-1] * digits
                    for k in row] for row in rows] for rows in const_values]
        negates = [[[pad([int(d[1]) for d in csd(k)], digits, 0) if k else [0] * digits
                     for k in row] for row in rows] for rows in const_values]

        def simple(side, key):
            return self.events(side.events.get(key, {}).get(1, set()))

        negate = [[simple(side, ("neg", slot)) for slot in SLOTS] for side in sides]
        wrap = [[simple(side, ("wrap",) + port) for port in UNIT_PORTS] for side in sides]
        opneg = [[simple(side, ("opneg",) + port) for port in UNIT_PORTS] for side in sides]
        combine = [[[simple(side, (name, j)) for j in range(4)]
                    for name in ("aon", "aneg", "bon", "bneg", "post")] for side in sides]
        out = [simple(side, ("out",)) for side in sides]
        latency = [[side.out_latency[p] for p in PERIODS] for side in sides]

        hexm = self.hexmask
        num = str

        lines = [
            "// Schedule tables of the folded inverse transform engines",
            "// Generated by scripts/gen_txfm_tables.py from the reference model; do not edit.",
            "package inv_tables_pkg;",
            "",
            "  // engine configurations",
        ]
        for number, (kind, n) in enumerate(CONFIGS):
            lines.append("  localparam logic [2:0] CFG_%s%d = 3'd%d;" % (kind.upper(), n, number))
        lines += [
            "  localparam int CONFIGS = %d;" % len(CONFIGS),
            "",
            "  // event masks, bit time * CONFIGS + configuration",
            "  localparam int DEPTH = %d;" % self.depth,
            "  localparam int EVENTS = %d;" % self.width,
            "  typedef logic [EVENTS-1:0] events_t;",
            "",
            "  // hardware shape",
            "  localparam int INPUTS = 4;",
            "  localparam int COMBINED = 4;",
            "  localparam int ROTATORS = %d;" % len(ROTATORS),
            "  localparam int COMBINING = %d;" % len(COMBINING),
            "  localparam int SQUARES = %d;" % C16_LANES,
            "  localparam int ADDERS = %d;" % ADDERS,
            "  localparam int UNIT_WRITERS = %d;" % len(WRITERS),
            "  localparam int UNIT_PORTS = %d;" % len(UNIT_PORTS),
            "  localparam int SLOTS = %d;" % len(SLOTS),
            "  localparam int MULTIPLIERS = %d;" % len(MULTIPLIERS),
            "  localparam int REGISTERS = %d;" % regs,
            "  localparam int WRITER_SLOTS = %d;" % wslots,
            "  localparam int SOURCE_SLOTS = %d;" % sslots,
            "  localparam int CONSTANT_SLOTS = %d;" % kslots,
            "  localparam int DIGITS = %d;" % digits,
        ]
        bit = lambda v: "1'b%d" % v
        tables = [
            ("output latency at 2, 4 and 8 cycles per vector", "int", "OUT_LATENCY", "[3]",
             latency, num, "out_latency", ["index"]),
            ("value registers in use", "int", "REGISTER_COUNT", "", [s.count for s in sides], num,
             "register_count", []),
            ("writer of each register", "int", "WRITER", "[REGISTERS][WRITER_SLOTS]", writer_ids, num,
             "writer_index", ["register", "slot"]),
            ("write events", "events_t", "WRITE_EVENTS", "[REGISTERS][WRITER_SLOTS]", writer_masks,
             hexm, "write_events", ["register", "slot"]),
            ("register read by each slot", "int", "SOURCE", "[SLOTS][SOURCE_SLOTS]", source_ids, num,
             "source_index", ["read", "slot"]),
            ("read events", "events_t", "SOURCE_EVENTS", "[SLOTS][SOURCE_SLOTS]", source_masks, hexm,
             "source_events", ["read", "slot"]),
            ("negated reads", "events_t", "NEGATE_EVENTS", "[SLOTS]", negate, hexm,
             "negate_events", ["read"]),
            ("operands wrapped to 16 bits", "events_t", "WRAP_EVENTS", "[UNIT_PORTS]", wrap, hexm,
             "wrap_events", ["port"]),
            ("multiplier constants", "int", "CONSTANT", "[MULTIPLIERS][CONSTANT_SLOTS]", const_values,
             num, "constant_value", ["multiplier", "slot"]),
            ("constant events", "events_t", "CONSTANT_EVENTS", "[MULTIPLIERS][CONSTANT_SLOTS]",
             const_masks, hexm, "constant_events", ["multiplier", "slot"]),
            ("signed digits: shift", "int", "DIGIT_SHIFT", "[MULTIPLIERS][CONSTANT_SLOTS][DIGITS]",
             shifts, num, "digit_shift", ["multiplier", "slot", "position"]),
            ("signed digits: negative", "bit", "DIGIT_NEGATE", "[MULTIPLIERS][CONSTANT_SLOTS][DIGITS]",
             negates, bit, "digit_negate", ["multiplier", "slot", "position"]),
            ("operands negated for a negative constant", "events_t", "OPERAND_NEGATE_EVENTS",
             "[UNIT_PORTS]", opneg, hexm, "operand_negate_events", ["port"]),
            ("constants in use", "int", "CONSTANT_COUNT", "[MULTIPLIERS]", const_counts, num,
             "constant_count", ["multiplier"]),
            ("combining stage: A on, A negated, B on, B negated, rounded before the sum", "events_t",
             "COMBINE_EVENTS", "[5][COMBINED]", combine, hexm, "combine_events", ["control", "port"]),
            ("output beats", "events_t", "OUT_EVENTS", "", out, hexm, "out_events", []),
        ]
        for comment, kind, name, dims, values, fmt, function, args in tables:
            lines += ["", "  // %s" % comment]
            for side_name, side_values in zip(("ROW", "COLUMN"), values):
                lines.append("  localparam %s %s_%s %s = %s;" % (kind, side_name, name, dims,
                                                                  sv_array(side_values, fmt)))
            inputs = "".join(", input int %s" % a for a in args)
            index = "".join("[%s]" % a for a in args)
            lines += [
                "",
                "  function automatic %s %s(input int side%s);" % (kind, function, inputs),
                "    return side == 0 ? ROW_%s%s : COLUMN_%s%s;" % (name, index, name, index),
                "  endfunction",
            ]
        lines += ["", "endpackage"]
        return "\n".join(lines) + "\n", data


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--trials", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    sides = []
    for name, handoff in (("row", False), ("column", True)):
        side = build_side(name, handoff)
        print("schedule: %s engine, %d registers, output latency %s"
              % (name, side.count, ", ".join("%d at %d cycles per vector" % (side.out_latency[p], p)
                                             for p in PERIODS)))
        check(side, args.trials, args.seed)
        sides.append(side)
    text, data = Emitter(sides).package()
    OUTPUT.write_text(text)
    print("wrote %s, %d events per mask" % (OUTPUT.relative_to(ROOT), Emitter(sides).width))


if __name__ == "__main__":
    main()
