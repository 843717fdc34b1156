#!/usr/bin/env python3
"""Transaction-level reference model of Fibrolite-TSU."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fp32 import fma, sub, from_fixed  # noqa: E402
from recip import recip  # noqa: E402

NEG_ZERO = 0x80000000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000
SIGN = 0x80000000

TAGS = 64
ENTRIES = 64
ERROR_LIMIT = 0xFFFF

# APB map
CTRL = 0x000
STATUS = 0x004
RELEASE_ERRORS = 0x008
EYE_BASE = (0x100, 0x180)

# planted errors for the self-test's own check
PLANTS = set()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(value, low, bits):
    return (value >> low) & ((1 << bits) - 1)


def pack(fields):
    """fields: (value, low, bits) triples into one integer."""
    word = 0
    for value, low, bits in fields:
        word |= (value & ((1 << bits) - 1)) << low
    return word


def neg(x):
    return x ^ SIGN


# Register sets

class EyeSet:
    """One eye's region set: edges in 12.4, scales and offsets in FP32."""

    def __init__(self, cols=(0, 0, 0, 0), rows=(0, 0, 0, 0), sx=(0, 0, 0), ox=(0, 0, 0),
                 sy=(0, 0, 0), oy=(0, 0, 0)):
        self.cols = [signed(v, 16) for v in cols]
        self.rows = [signed(v, 16) for v in rows]
        self.sx = list(sx)
        self.ox = list(ox)
        self.sy = list(sy)
        self.oy = list(oy)

    def copy(self):
        return EyeSet(self.cols, self.rows, self.sx, self.ox, self.sy, self.oy)

    def registers(self, eye):
        """(address, value) pairs of this set's shadow registers."""
        base = EYE_BASE[eye]
        pairs = []
        for i in range(4):
            pairs.append((base + 0x00 + 4 * i, self.cols[i] & 0xFFFF))
            pairs.append((base + 0x10 + 4 * i, self.rows[i] & 0xFFFF))
        for i in range(3):
            pairs.append((base + 0x20 + 4 * i, self.sx[i]))
            pairs.append((base + 0x30 + 4 * i, self.ox[i]))
            pairs.append((base + 0x40 + 4 * i, self.sy[i]))
            pairs.append((base + 0x50 + 4 * i, self.oy[i]))
        return pairs


def register_layout():
    """Every eye register: address to (eye, group, index)."""
    layout = {}
    for eye in (0, 1):
        base = EYE_BASE[eye]
        for i in range(4):
            layout[base + 0x00 + 4 * i] = (eye, "cols", i)
            layout[base + 0x10 + 4 * i] = (eye, "rows", i)
        for i in range(3):
            layout[base + 0x20 + 4 * i] = (eye, "sx", i)
            layout[base + 0x30 + 4 * i] = (eye, "ox", i)
            layout[base + 0x40 + 4 * i] = (eye, "sy", i)
            layout[base + 0x50 + 4 * i] = (eye, "oy", i)
    return layout


REGISTERS = register_layout()


def set_from_registers(shadow):
    """Two EyeSets from a dict of shadow register values."""
    eyes = [EyeSet(), EyeSet()]
    for address, (eye, group, index) in REGISTERS.items():
        value = shadow.get(address, 0)
        if group in ("cols", "rows"):
            value = signed(value, 16)
        getattr(eyes[eye], group)[index] = value
    return eyes


# Triangle arithmetic

def vertices(beats, eye):
    """(x, y, z, q) of the three vertices of one eye, x and y as 12.4 integers."""
    result = []
    for v in range(3):
        beat = beats[2 * v]
        low = 96 * eye
        x = signed(field(beat, low, 16), 16)
        y = signed(field(beat, low + 16, 16), 16)
        z = field(beat, low + 32, 32)
        q = field(beat, low + 64, 32)
        result.append((x, y, z, q))
    return result


def edge_equations(verts):
    xs = [v[0] for v in verts]
    ys = [v[1] for v in verts]
    edges = []
    for k in range(3):
        j = (k + 1) % 3
        m = (k + 2) % 3
        edges.append((ys[j] - ys[m], xs[m] - xs[j], xs[j] * ys[m] - xs[m] * ys[j]))
    det = (xs[1] - xs[0]) * (ys[2] - ys[0]) - (xs[2] - xs[0]) * (ys[1] - ys[0])
    assert det == sum(e[2] for e in edges)
    return edges, det


def covered_regions(verts, edges, det, eyeset):
    xs = [v[0] for v in verts]
    ys = [v[1] for v in verts]
    xmin, xmax, ymin, ymax = min(xs), max(xs), min(ys), max(ys)
    sign = 1 if det > 0 else -1
    cols, rows = eyeset.cols, eyeset.rows
    regions = []
    for r in range(3):
        for c in range(3):
            if not (cols[c] < cols[c + 1] and rows[r] < rows[r + 1]):
                continue
            if not (cols[c] <= xmax and cols[c + 1] > xmin and rows[r] <= ymax and rows[r + 1] > ymin):
                continue
            if "bbox" not in PLANTS:
                corner_x = (max(cols[c], xmin), min(cols[c + 1] - 1, xmax))
                corner_y = (max(rows[r], ymin), min(rows[r + 1] - 1, ymax))
                outside = False
                for a, b, k in edges:
                    if all(sign * (a * x + b * y + k) < 0 for x in corner_x for y in corner_y):
                        outside = True
                        break
                if outside:
                    continue
            regions.append(3 * r + c)
    return regions


def eye_planes(verts, det):
    """Per-eye step: (a, b) of the z, 1/w, w1 and w2 planes."""
    (x0, y0, z0, q0), (x1, y1, z1, q1), (x2, y2, z2, q2) = verts
    dx1 = from_fixed(x1 - x0)
    dy1 = from_fixed(y1 - y0)
    dx2 = from_fixed(x2 - x0)
    dy2 = from_fixed(y2 - y0)
    d1z = sub(z1, z0)
    d2z = sub(z2, z0)
    d1q = sub(q1, q0)
    d2q = sub(q2, q0)
    if "rounded_det" in PLANTS and abs(det).bit_length() > 24:
        drop = abs(det).bit_length() - 24
        det = (1 if det > 0 else -1) * (((abs(det) + (1 << (drop - 1))) >> drop) << drop)
    rdet = recip(det)

    mza = fma(d2z, dy1, NEG_ZERO)
    nza = fma(d1z, dy2, neg(mza))
    az = fma(nza, rdet, NEG_ZERO)
    mzb = fma(d1z, dx2, NEG_ZERO)
    nzb = fma(d2z, dx1, neg(mzb))
    bz = fma(nzb, rdet, NEG_ZERO)

    mqa = fma(d2q, dy1, NEG_ZERO)
    nqa = fma(d1q, dy2, neg(mqa))
    aq = fma(nqa, rdet, NEG_ZERO)
    mqb = fma(d1q, dx2, NEG_ZERO)
    nqb = fma(d2q, dx1, neg(mqb))
    bq = fma(nqb, rdet, NEG_ZERO)

    t1 = fma(q1, rdet, NEG_ZERO)
    aw1 = fma(t1, dy2, NEG_ZERO)
    bw1 = fma(t1, neg(dx2), NEG_ZERO)
    t2 = fma(q2, rdet, NEG_ZERO)
    aw2 = fma(t2, neg(dy1), NEG_ZERO)
    bw2 = fma(t2, dx1, NEG_ZERO)

    return {"z": (az, bz, z0), "q": (aq, bq, q0), "w1": (aw1, bw1, NEG_ZERO), "w2": (aw2, bw2, NEG_ZERO),
            "rdet": rdet}


def region_planes(planes, verts, eyeset, region):
    """Per-eye-region step: twelve words, a', b', c' of z, q, w1, w2."""
    r, c = divmod(region, 3)
    sx, ox, sy, oy = eyeset.sx[c], eyeset.ox[c], eyeset.sy[r], eyeset.oy[r]
    offx = fma(from_fixed(verts[0][0]), MINUS_ONE, ox)
    offy = fma(from_fixed(verts[0][1]), MINUS_ONE, oy)
    words = []
    for name in ("z", "q", "w1", "w2"):
        a, b, v0 = planes[name]
        p = fma(a, offx, v0)
        c_prime = fma(b, offy, p)
        words += [fma(a, sx, NEG_ZERO), fma(b, sy, NEG_ZERO), c_prime]
    return words


def descriptor(edges, eye, region, det, entry=0, tag=0):
    fields = []
    for k, (a, b, c) in enumerate(edges):
        low = 67 * k
        fields += [(a, low, 17), (b, low + 17, 17), (c, low + 34, 33)]
    fields += [(eye, 201, 1), (region, 202, 4), (entry, 206, 6), (tag, 212, 6), (1 if det < 0 else 0, 218, 1)]
    return pack(fields)


def eye_entry(words, eyeset, region, tag=0):
    """(low word, high word) of an eye-bank entry."""
    r, c = divmod(region, 3)
    fields = [(w, 32 * i, 32) for i, w in enumerate(words)]
    fields += [(eyeset.cols[c], 384, 16), (eyeset.cols[c + 1], 400, 16),
               (eyeset.rows[r], 416, 16), (eyeset.rows[r + 1], 432, 16),
               (tag, 448, 6), (region, 454, 4)]
    entry = pack(fields)
    return entry & ((1 << 256) - 1), entry >> 256


def shared_entry(beats):
    v0, v1, v2 = beats[1], beats[3], beats[5]
    d1 = d2 = 0
    for k in range(8):
        a0 = field(v0, 32 * k, 32)
        d1 |= sub(field(v1, 32 * k, 32), a0) << (32 * k)
        d2 |= sub(field(v2, 32 * k, 32), a0) << (32 * k)
    return [v0, d1, d2]


class Descriptor:
    def __init__(self, eye, region, word, low, high):
        self.eye = eye
        self.region = region
        self.word = word
        self.low = low
        self.high = high


class Triangle:
    """Everything a triangle produces, with entry and tag fields left at zero."""

    def __init__(self, number, descriptors, shared, kept):
        self.number = number
        self.descriptors = descriptors
        self.shared = shared
        self.kept = kept


def process_triangle(beats, eyesets, number=0):
    per_eye = []
    for eye in (0, 1):
        verts = vertices(beats, eye)
        edges, det = edge_equations(verts)
        regions = [] if det == 0 else covered_regions(verts, edges, det, eyesets[eye])
        if det == 0 or not regions:
            continue
        planes = eye_planes(verts, det)
        descriptors = []
        for region in regions:
            words = region_planes(planes, verts, eyesets[eye], region)
            low, high = eye_entry(words, eyesets[eye], region)
            descriptors.append(Descriptor(eye, region, descriptor(edges, eye, region, det), low, high))
        per_eye.append((eye, descriptors))
    if "eye_order" in PLANTS:
        per_eye.sort(key=lambda item: -item[0])
    descriptors = [d for _, group in per_eye for d in group]

    # LAST and FIRST flags
    groups = [group for _, group in per_eye] if "eye_flags" in PLANTS else [descriptors]
    for group in groups:
        if group:
            group[-1].word |= 1 << 219
            group[0].word |= 1 << 220

    kept = [eye for eye, _ in per_eye]
    return Triangle(number, descriptors, shared_entry(beats) if descriptors else None, kept)


# Allocator and read data

class Allocator:
    def __init__(self):
        self.reset()

    def reset(self):
        self.counts = [0] * TAGS
        self.entry_busy = [[False] * ENTRIES for _ in range(2)]
        self.errors = 0

    def free_tags(self):
        return [t for t in range(TAGS) if self.counts[t] == 0]

    def free_entries(self, eye):
        return [e for e in range(ENTRIES) if not self.entry_busy[eye][e]]

    def can_reserve(self, regions_per_eye):
        if not self.free_tags():
            return False
        return all(len(self.free_entries(eye)) >= n for eye, n in regions_per_eye.items())

    def reserve_tag(self, count):
        tag = self.free_tags()[0]
        self.counts[tag] = count
        return tag

    def take_entry(self, eye):
        entry = self.free_entries(eye)[0]
        self.entry_busy[eye][entry] = True
        return entry

    def count_error(self):
        self.errors = min(self.errors + 1, ERROR_LIMIT)

    def release(self, bank, index):
        """One release, as arbitrated; the releases of one cycle go in one at a time."""
        if bank <= 2:
            if self.counts[index] == 0:
                self.count_error()
            else:
                self.counts[index] -= 1
        elif bank <= 6:
            eye = (bank - 3) // 2
            if not self.entry_busy[eye][index]:
                self.count_error()
            else:
                self.entry_busy[eye][index] = False


class Core:
    """Input framing, register sets, allocation and banks, one beat at a time."""

    def __init__(self):
        self.shadow = {}
        self.held = None
        self.pending = False
        self.bank_words = {}
        self.allocator = Allocator()
        self.reset_core()

    def reset_core(self):
        self.open = None
        self.sets = [None, None]
        self.current = 0
        self.valid = False
        self.allocator.reset()
        self.triangles = 0

    def reset_apb(self):
        self.shadow = {}
        self.pending = False

    def apb_write(self, address, value):
        """Returns pslverr."""
        if address == CTRL:
            if value & 1:
                if self.pending:
                    return True
                self.held = set_from_registers(self.shadow)
                self.pending = True
            return False
        if address in REGISTERS:
            self.shadow[address] = value & (0xFFFF if REGISTERS[address][1] in ("cols", "rows") else 0xFFFFFFFF)
            return False
        return True

    def apb_read(self, address):
        """(data, pslverr)."""
        if address == CTRL:
            return 0, False
        if address == STATUS:
            return (1 if self.pending else 0) | (2 if self.valid else 0), False
        if address == RELEASE_ERRORS:
            return self.allocator.errors, False
        if address in REGISTERS:
            return self.shadow.get(address, 0), False
        return 0, True

    def beat(self, first, frame, data):
        """Returns a Triangle when the beat completes one, else None."""
        if first:
            if frame and self.pending:
                self.current ^= 1
                self.sets[self.current] = [s.copy() for s in self.held]
                self.valid = True
                self.pending = False
            self.open = {"beats": [data], "set": self.sets[self.current] if self.valid else None}
            return None
        if self.open is None:
            return None
        self.open["beats"].append(data)
        if len(self.open["beats"]) < 6:
            return None
        finished = self.open
        self.open = None
        if finished["set"] is None:
            return Triangle(None, [], None, [])
        triangle = process_triangle(finished["beats"], finished["set"], self.triangles)
        if triangle.descriptors:
            self.triangles += 1
        return triangle

    def allocate(self, triangle):
        """Reserve in one go, as a reader that keeps up would see it; False when it must wait."""
        per_eye = {}
        for d in triangle.descriptors:
            per_eye[d.eye] = per_eye.get(d.eye, 0) + 1
        if not self.allocator.can_reserve(per_eye):
            return False
        tag = self.allocator.reserve_tag(len(triangle.descriptors))
        triangle.tag = tag
        triangle.entries = []
        self.bank_words[(0, tag)] = triangle.shared[0]
        self.bank_words[(1, tag)] = triangle.shared[1]
        self.bank_words[(2, tag)] = triangle.shared[2]
        for d in triangle.descriptors:
            entry = self.allocator.take_entry(d.eye)
            triangle.entries.append(entry)
            d.word |= (entry << 206) | (tag << 212)
            d.high |= tag << (448 - 256)
            self.bank_words[(3 + 2 * d.eye, entry)] = d.low
            self.bank_words[(4 + 2 * d.eye, entry)] = d.high
        return True

    def read(self, bank, index, release=False):
        if bank == 7:
            self.allocator.count_error()
            return 0
        word = self.bank_words.get((bank, index), 0)
        if release:
            self.allocator.release(bank, index)
        return word


# Helpers for stimulus

def position_beat(eye_vertices):
    """eye_vertices: [(x, y, z, q)] for eye 0 and eye 1."""
    fields = []
    for eye, (x, y, z, q) in enumerate(eye_vertices):
        low = 96 * eye
        fields += [(x, low, 16), (y, low + 16, 16), (z, low + 32, 32), (q, low + 64, 32)]
    return pack(fields)


def attribute_beat(attributes):
    return pack([(a, 32 * k, 32) for k, a in enumerate(attributes)])


def triangle_beats(eye0, eye1, attributes):
    """eye0, eye1: three (x, y, z, q) each; attributes: three lists of eight words."""
    beats = []
    for v in range(3):
        beats.append(position_beat([eye0[v], eye1[v]]))
        beats.append(attribute_beat(attributes[v]))
    return beats


# Self-test

def fp(value):
    """FP32 encoding of a Python float that is exact in FP32."""
    import struct
    encoding = struct.unpack("<I", struct.pack("<f", value))[0]
    assert struct.unpack("<f", struct.pack("<I", encoding))[0] == value
    return encoding


def px(value):
    return int(value * 16)


def uniform_set(cols, rows, sx=1.0, ox=0.0, sy=1.0, oy=0.0):
    return EyeSet([px(c) for c in cols], [px(r) for r in rows], [fp(sx)] * 3, [fp(ox)] * 3,
                  [fp(sy)] * 3, [fp(oy)] * 3)


def simple_vertices(points, z=(1.0, 1.0, 1.0), q=(1.0, 1.0, 1.0)):
    return [(px(x), px(y), fp(zv), fp(qv)) for (x, y), zv, qv in zip(points, z, q)]


class Check:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def equal(self, name, got, expected):
        self.count += 1
        if got != expected:
            self.failures += 1
            print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def self_test():
    check = Check()
    zeros = [[0] * 8] * 3
    wide = uniform_set((0, 600, 1400, 2000), (0, 600, 1400, 2000))

    # edge equations, one pixel right triangle
    verts = simple_vertices([(0, 0), (1, 0), (0, 1)])
    edges, det = edge_equations(verts)
    check.equal("edges", edges, [(-16, -16, 256), (16, 0, 0), (0, 16, 0)])
    check.equal("det", det, 256)

    # six regions, not the nine of the bounding box: 3 and 7 touch the diagonal only at a corner
    # that lies outside them
    verts = simple_vertices([(0, 0), (2000, 0), (2000, 2000)])
    edges, det = edge_equations(verts)
    check.equal("diagonal regions", covered_regions(verts, edges, det, wide), [0, 1, 2, 4, 5, 8])

    # coverage: a thin sliver across the view leaves the far corner regions out
    verts = simple_vertices([(0, 0), (2000, 100), (100, 0)])
    edges, det = edge_equations(verts)
    check.equal("sliver det sign", det < 0, True)
    check.equal("sliver regions", covered_regions(verts, edges, det, wide), [0, 1, 2])
    verts = simple_vertices([(0, 1900), (1900, 0), (2000, 2000)])
    edges, det = edge_equations(verts)
    check.equal("corner cut regions", covered_regions(verts, edges, det, wide), [1, 2, 3, 4, 5, 6, 7, 8])

    # region 2 overlaps the bounding box of a thin strip but lies below it
    verts = simple_vertices([(700, 0), (2000, 1300), (2000, 1200)])
    edges, det = edge_equations(verts)
    check.equal("strip regions", covered_regions(verts, edges, det, wide), [1, 4, 5])

    # eye covering no region is dropped like a zero-area eye
    right = uniform_set((0, 100, 200, 300), (0, 100, 200, 300))
    outside = simple_vertices([(-20, 10), (-10, 10), (-10, 20)])
    inside = simple_vertices([(10, 10), (20, 10), (10, 20)])
    triangle = process_triangle(triangle_beats(outside, inside, zeros), [right, right])
    check.equal("no-region eye kept", triangle.kept, [1])
    check.equal("no-region eye first descriptor", (triangle.descriptors[0].eye, triangle.descriptors[0].region),
                (1, 0))
    check.equal("one descriptor, FIRST and LAST", field(triangle.descriptors[0].word, 219, 37), 3)
    triangle = process_triangle(triangle_beats(outside, outside, zeros), [right, right])
    check.equal("no eye covered", (triangle.kept, triangle.shared), ([], None))

    # zero area in one eye
    flat = simple_vertices([(10, 10), (20, 20), (30, 30)])
    triangle = process_triangle(triangle_beats(flat, inside, zeros), [right, right])
    check.equal("zero-area eye 0", [d.eye for d in triangle.descriptors], [1])
    triangle = process_triangle(triangle_beats(inside, flat, zeros), [right, right])
    check.equal("zero-area eye 1", [d.eye for d in triangle.descriptors], [0])

    # both eyes, eye 0 first, regions ascending
    spread = simple_vertices([(50, 50), (240, 50), (50, 240)])
    triangle = process_triangle(triangle_beats(spread, inside, zeros), [right, right])
    check.equal("descriptor order", [(d.eye, d.region) for d in triangle.descriptors],
                [(0, 0), (0, 1), (0, 2), (0, 3), (0, 4), (0, 6), (1, 0)])
    check.equal("flags of both eyes", [field(d.word, 219, 37) for d in triangle.descriptors], [2, 0, 0, 0, 0, 0, 1])

    # planes: z = 1 + x + 2y and 1/w = 0.5, region origin at pixel 8 with scale 2
    verts = [(px(4), px(4), fp(1.0 + 4 + 8), fp(0.5)), (px(12), px(4), fp(1.0 + 12 + 8), fp(0.5)),
             (px(4), px(12), fp(1.0 + 4 + 24), fp(0.5))]
    eyeset = uniform_set((0, 100, 200, 300), (0, 100, 200, 300), sx=2.0, ox=8.0, sy=2.0, oy=8.0)
    edges, det = edge_equations(verts)
    planes = eye_planes(verts, det)
    check.equal("rdet", planes["rdet"], fp(1.0 / 64))
    words = region_planes(planes, verts, eyeset, 0)
    check.equal("z plane", words[0:3], [fp(2.0), fp(4.0), fp(1.0 + 8 + 16)])
    check.equal("q plane", words[3:6], [0, 0, fp(0.5)])
    # w1 = q1 * (x - 4) / 8, w2 = q2 * (y - 4) / 8, so at (8, 8): 0.25 each
    check.equal("w1 plane", words[6:9], [fp(0.125), NEG_ZERO, fp(0.25)])
    check.equal("w2 plane", words[9:12], [NEG_ZERO, fp(0.125), fp(0.25)])
    low, high = eye_entry(words, eyeset, 4, tag=5)
    check.equal("entry scissor", field(high, 384 - 256, 64),
                pack([(px(100), 0, 16), (px(200), 16, 16), (px(100), 32, 16), (px(200), 48, 16)]))
    check.equal("entry tag and region", (field(high, 448 - 256, 6), field(high, 454 - 256, 4)), (5, 4))
    check.equal("entry low word", field(low, 0, 32), fp(2.0))

    # determinant above 2^24 takes the reciprocal of the exact value
    verts = [(0, 0, fp(0.0), fp(1.0)), (4097, 0, fp(0.0), fp(1.0)), (0, 4096, fp(0.0), fp(1.0))]
    edges, det = edge_equations(verts)
    check.equal("large det", det, (1 << 24) + 4096)
    verts = [(0, 0, 0, ONE), (8192, 1, 0, ONE), (-1, 2048, 0, ONE)]
    edges, det = edge_equations(verts)
    check.equal("det 2^24+1", det, (1 << 24) + 1)
    check.equal("rdet of 2^24+1", eye_planes(verts, det)["rdet"], 0x377FFFFF)

    # descriptor layout
    word = descriptor([(1, -1, 5), (-2, 3, -(1 << 32)), (0, 0, 7)], 1, 8, -3, entry=63, tag=62)
    check.equal("descriptor A0", field(word, 0, 17), 1)
    check.equal("descriptor B0", field(word, 17, 17), (1 << 17) - 1)
    check.equal("descriptor C1", field(word, 101, 33), 1 << 32)
    check.equal("descriptor tail", field(word, 201, 55), 1 | (8 << 1) | (63 << 5) | (62 << 11) | (1 << 17))

    # shared entry: v0 as received, then deltas
    attributes = [[fp(1.0)] * 8, [fp(3.0)] * 8, [fp(0.5)] * 7 + [0x7F800000]]
    shared = shared_entry(triangle_beats(spread, spread, attributes))
    check.equal("shared v0", field(shared[0], 224, 32), fp(1.0))
    check.equal("shared d1", field(shared[1], 0, 32), fp(2.0))
    check.equal("shared d2", (field(shared[2], 0, 32), field(shared[2], 224, 32)), (fp(-0.5), 0x7F800000))

    # FP32 specials: a NaN z gives NaN z planes, a subnormal z reads as zero
    verts = [(px(4), px(4), 0x7FC00001, fp(0.5)), (px(12), px(4), fp(1.0), fp(0.5)),
             (px(4), px(12), fp(1.0), fp(0.5))]
    edges, det = edge_equations(verts)
    words = region_planes(eye_planes(verts, det), verts, eyeset, 0)
    check.equal("NaN z", words[0:3], [0x7FC00000] * 3)
    verts = [(px(4), px(4), 0x00000001, fp(0.5)), (px(12), px(4), 0x80000001, fp(0.5)),
             (px(4), px(12), 0, fp(0.5))]
    words = region_planes(eye_planes(verts, det), verts, eyeset, 0)
    check.equal("subnormal z", words[0:3], [NEG_ZERO, 0, 0])

    # framing
    core = Core()
    for address, value in right.registers(0) + right.registers(1):
        core.apb_write(address, value)
    check.equal("no set before commit", core.apb_read(STATUS)[0], 0)
    check.equal("commit", core.apb_write(CTRL, 1), False)
    check.equal("commit while busy", core.apb_write(CTRL, 1), True)
    beats = triangle_beats(spread, inside, zeros)
    check.equal("stray beat", core.beat(False, False, beats[1]), None)
    results = [core.beat(i == 0, True, b) for i, b in enumerate(beats)]
    check.equal("applied at token", core.apb_read(STATUS)[0], 2)
    check.equal("triangle after token", len(results[5].descriptors), 7)
    core.beat(True, False, beats[0])
    core.beat(False, False, beats[1])
    results = [core.beat(i == 0, False, b) for i, b in enumerate(beats)]
    check.equal("restart on in_first", len(results[5].descriptors), 7)
    check.equal("beat after triangle", core.beat(False, False, beats[0]), None)

    # a triangle keeps the set of its beat 0 although the next token swaps sets
    other = uniform_set((0, 300, 600, 900), (0, 300, 600, 900))
    for address, value in other.registers(0) + other.registers(1):
        core.apb_write(address, value)
    core.apb_write(CTRL, 1)
    core.beat(True, False, beats[0])
    for b in beats[1:4]:
        core.beat(False, False, b)
    for address, value in right.registers(0):
        core.apb_write(address, value)
    early = [core.beat(False, False, b) for b in beats[4:]][-1]
    check.equal("set of beat 0", len(early.descriptors), 7)
    late = [core.beat(i == 0, i == 0, b) for i, b in enumerate(beats)][-1]
    check.equal("set after token", [(d.eye, d.region) for d in late.descriptors], [(0, 0), (1, 0)])
    check.equal("held copy unchanged by shadow writes", late.descriptors[0].high >> (384 - 256) & 0xFFFF, 0)
    check.equal("scissor of new set", field(late.descriptors[0].high, 400 - 256, 16), px(300))

    # core reset: no set until a commit is applied at a token
    core.reset_core()
    results = [core.beat(i == 0, True, b) for i, b in enumerate(beats)]
    check.equal("dropped after reset", results[5].descriptors, [])
    core.apb_write(CTRL, 1)
    results = [core.beat(i == 0, False, b) for i, b in enumerate(beats)]
    check.equal("no token, still dropped", results[5].descriptors, [])
    results = [core.beat(i == 0, True, b) for i, b in enumerate(beats)]
    check.equal("applied after reset", len(results[5].descriptors), 7)

    # APB reset withdraws a pending commit and clears the shadows
    core.apb_write(CTRL, 1)
    core.reset_apb()
    check.equal("shadow after APB reset", core.apb_read(EYE_BASE[0] + 4)[0], 0)
    check.equal("pending withdrawn", core.apb_read(STATUS)[0] & 1, 0)
    check.equal("bad address", core.apb_read(0x00C)[1], True)
    check.equal("STATUS write", core.apb_write(STATUS, 0), True)

    # allocator: lowest tag, counts, entries, errors
    core = Core()
    for address, value in right.registers(0) + right.registers(1):
        core.apb_write(address, value)
    core.apb_write(CTRL, 1)
    triangles = []
    for n in range(3):
        results = [core.beat(i == 0, n == 0 and i == 0, b) for i, b in enumerate(beats)]
        triangles.append(results[5])
        check.equal(f"reserve {n}", core.allocate(results[5]), True)
    check.equal("tags", [t.tag for t in triangles], [0, 1, 2])
    check.equal("eye 0 entries", triangles[1].entries[:6], list(range(6, 12)))
    check.equal("tag count", core.allocator.counts[1], 7)
    first = triangles[0]
    for d, entry in zip(first.descriptors[:6], first.entries[:6]):
        check.equal("read eye word", core.read(3, entry), d.low)
        core.read(4, entry, release=True)
        core.read(2, first.tag, release=True)
    check.equal("tag held by one count", core.allocator.counts[0], 1)
    core.read(5, first.entries[6])
    core.read(6, first.entries[6], release=True)
    core.read(0, first.tag, release=True)
    check.equal("tag free", core.allocator.counts[0], 0)
    check.equal("errors", core.allocator.errors, 0)
    core.read(1, first.tag, release=True)
    core.read(3, first.entries[0], release=True)
    check.equal("stray releases counted", core.allocator.errors, 2)
    results = [core.beat(i == 0, False, b) for i, b in enumerate(beats)]
    core.allocate(results[5])
    check.equal("lowest free tag again", results[5].tag, 0)
    check.equal("lowest free entries again", results[5].entries[:6], list(range(6)))
    entry = results[5].entries[0]
    core.read(3, entry, release=True)
    core.read(4, entry, release=True)
    check.equal("both halves released", core.allocator.errors, 3)
    core.read(7, 0)
    check.equal("bank 7 counts", core.allocator.errors, 4)
    core.allocator.errors = ERROR_LIMIT
    core.read(7, 0)
    check.equal("errors saturate", core.allocator.errors, ERROR_LIMIT)
    check.equal("read bank 7", core.read(7, 3), 0)

    # full tag pool: a triangle waits until one tag is free
    allocator = Allocator()
    for n in range(TAGS):
        allocator.reserve_tag(1)
    check.equal("full", allocator.can_reserve({0: 1}), False)
    allocator.release(0, 37)
    allocator.release(1, 37)
    check.equal("freed tag taken", (allocator.reserve_tag(2), allocator.errors), (37, 1))

    print(f"{check.count - check.failures} passed, {check.failures} failed")
    return check.failures == 0


def main():
    arguments = sys.argv[1:]
    if "--plant" in arguments:
        PLANTS.add(arguments[arguments.index("--plant") + 1])
    if "--self-test" in arguments:
        return 0 if self_test() else 1
    print("usage: tsu_model.py --self-test [--plant bbox|rounded_det|eye_order|eye_flags]")
    return 2


if __name__ == "__main__":
    sys.exit(main())
