#!/usr/bin/env python3
import math
from dataclasses import dataclass, field
from typing import NamedTuple

import vp9_tables as vp9

SUM_LIMIT = (1 << 32) - 1
RATE_LIMIT = (1 << 24) - 1
FIELD_LIMIT = (1 << 22) - 1

ID_VALUE = 0x74530001

ID = 0x000
CTRL = 0x004
STATUS = 0x008
BIST_START = 0x00C
BIST_RESULT = 0x010
COMMIT = 0x014
SEG_STEP = 0x100
SNAPSHOT = 0x800


def round2(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def clip(value, low, high):
    return max(low, min(high, value))


# forward transform

ROW_SHIFT = [0, 0, 1, 2]
COLUMN_SHIFT = [0, 1, 1, 2]
FRACTION_BITS = 4
ROW_FRACTION_BITS = 2


# probe(length, stage, values) sees every intermediate vector of the recursion
def dct(x, probe=None):
    length = len(x)
    if probe:
        probe(length, "input", x)
    if length == 1:
        return list(x)
    half = length // 2

    sums = [x[n] + x[length - 1 - n] for n in range(half)]
    differences = [x[n] - x[length - 1 - n] for n in range(half)]
    if probe:
        probe(length, "butterfly", sums + differences)
    even = dct(sums, probe)

    products = [differences[n] * vp9.COSPI[16 * (2 * n + 1) // half] for n in range(half)]
    rotated = [round2(product, 13) for product in products]
    if probe:
        probe(length, "product", products)
        probe(length, "rotated", rotated)
    rotated_dct = dct(rotated, probe)

    odd = [rotated_dct[0] >> 1]
    for k in range(1, half):
        odd.append(rotated_dct[k] - odd[k - 1])

    result = [0] * length
    result[0::2] = even
    result[1::2] = odd
    if probe:
        probe(length, "odd", odd)
        probe(length, "output", result)
    return result


def pass_result(x, probe=None):
    result = dct(x, probe)
    product = result[0] * vp9.COSPI[16]
    if probe:
        probe(len(x), "dc product", [product])
    result[0] = round2(product, 14)
    return result


def transform_pass(vector, shift, probe=None):
    rounded = [round2(value, shift) for value in pass_result(vector, probe)]
    if probe:
        probe(len(vector), "rounded", rounded)
    return [clip(value, -32768, 32767) for value in rounded]


# residual[row][col] in, coefficients[row][col] out
def transform_block(residual, t):
    size = 4 << t
    rows = [transform_pass([sample << 2 + FRACTION_BITS for sample in residual[row]],
                           ROW_SHIFT[t] + FRACTION_BITS - ROW_FRACTION_BITS) for row in range(size)]
    columns = [transform_pass([rows[row][col] << FRACTION_BITS - ROW_FRACTION_BITS for row in range(size)],
                              COLUMN_SHIFT[t] + FRACTION_BITS) for col in range(size)]
    return [[columns[col][row] for col in range(size)] for row in range(size)]


# quantization

EXTRA_BITS = [0, 0, 0, 0, 0, 1, 2, 3, 4, 5, 14]


@dataclass
class Segment:
    dc_step: int = 0
    ac_step: int = 0
    dc_mul: int = 0
    ac_mul: int = 0
    rdmult: int = 0
    max_tx: int = 0
    skip_mode: int = 0

    @classmethod
    def from_steps(cls, dc_step, ac_step, rdmult, max_tx=3, skip_mode=0):
        return cls(dc_step, ac_step, 65536 // dc_step, 65536 // ac_step, rdmult, max_tx, skip_mode)

    def register_words(self):
        step = self.dc_step | self.ac_step << 16
        mul = self.dc_mul | self.ac_mul << 16
        rd = self.rdmult | self.max_tx << 16 | self.skip_mode << 18
        return step, mul, rd

    @classmethod
    def from_register_words(cls, step, mul, rd):
        return cls(step & 0xFFFF, step >> 16, mul & 0xFFFF, mul >> 16,
                   rd & 0xFFFF, (rd >> 16) & 3, (rd >> 18) & 3)


class Quantized(NamedTuple):
    q: int
    token: int
    cf: int
    se: int
    en: int


def token_of(q):
    if q <= 4:
        return q
    token = vp9.DCT_VAL_CAT1
    for base in vp9.CATEGORY_BASE[1:]:
        if q >= base:
            token += 1
    return token


def quantize(coef, t, is_dc, seg):
    w = 1 if t == 3 else 0
    step, mul = (seg.dc_step, seg.dc_mul) if is_dc else (seg.ac_step, seg.ac_mul)
    a = abs(coef)
    q = min(((a * mul << w) + 32768) >> 16, 65535)
    dq = (q * step) >> w
    e = a - dq
    token = token_of(q)
    cf = 8 * EXTRA_BITS[token] + (8 if q else 0)
    return Quantized(q, token, cf, e * e << 2 * w, a * a << 2 * w)


def scan_order(raster_values, t):
    return [raster_values[position] for position in vp9.DEFAULT_SCANS[t]]


def end_of_block(tokens):
    for position in range(len(tokens) - 1, -1, -1):
        if tokens[position] != vp9.ZERO_TOKEN:
            return position + 1
    return 0


# cost unit

def _cost_zero(p):
    exact = 8 * (8 - math.log2(p))
    if abs(exact - math.floor(exact) - 0.5) < 1e-9:
        raise ValueError(f"cost of probability {p} is a rounding tie")
    return math.floor(exact + 0.5)


COST_ZERO = [0] + [_cost_zero(p) for p in range(1, 256)]


def c0(p):
    return COST_ZERO[max(p, 1)]


def c1(p):
    return c0(256 - max(p, 1))


def bit_cost(bit, p):
    return c1(p) if bit else c0(p)


def token_costs(p1, p2):
    probs = [0, p1, p2] + vp9.pareto_probs(p2)
    costs = []
    for token in range(vp9.TOKEN_COUNT):
        costs.append(sum(bit_cost(bit, probs[node]) for node, bit in vp9.token_path(token) if node > 0))
    return costs


# probability snapshot

def _byte(word, low_bit):
    return ((word >> low_bit) & 0xFF) or 1


def context_index(plane, t, band, ctx):
    j = ctx if band == 0 else 3 + 6 * (band - 1) + ctx
    return 132 * plane + 33 * t + j


def context_probs(snapshot, g):
    word = snapshot[g // 10]
    low = 24 * (g % 10)
    return _byte(word, low), _byte(word, low + 8), _byte(word, low + 16)


@dataclass
class SideProbs:
    skip: list
    tx8: list
    tx16: list
    tx32: list


def side_probs(snapshot):
    word = snapshot[27]
    skip = [_byte(word, 8 * c) for c in range(3)]
    tx8 = [[_byte(word, 24 + 8 * ctx)] for ctx in range(2)]
    tx16 = [[_byte(word, 40 + 16 * ctx + 8 * k) for k in range(2)] for ctx in range(2)]
    tx32 = [[_byte(word, 72 + 24 * ctx + 8 * k) for k in range(3)] for ctx in range(2)]
    return SideProbs(skip, tx8, tx16, tx32)


def encode_snapshot(context_triples, side):
    snapshot = [0] * 64
    for g, (p0, p1, p2) in enumerate(context_triples):
        snapshot[g // 10] |= (p0 | p1 << 8 | p2 << 16) << 24 * (g % 10)
    word = 0
    for c in range(3):
        word |= side.skip[c] << 8 * c
    for ctx in range(2):
        word |= side.tx8[ctx][0] << 24 + 8 * ctx
        for k in range(2):
            word |= side.tx16[ctx][k] << 40 + 16 * ctx + 8 * k
        for k in range(3):
            word |= side.tx32[ctx][k] << 72 + 24 * ctx + 8 * k
    snapshot[27] = word
    return snapshot


# cost tables

def band0_entry(u, probs):
    p0, p1, p2 = probs
    if u == 0:
        return c0(p0)
    return c1(p0) + token_costs(p1, p2)[u - 1]


def band_word(probs):
    p0, p1, p2 = probs
    word = c0(p0) | c1(p0) << 7
    for token, cost in enumerate(token_costs(p1, p2)):
        word |= cost << 10 * token + 14
    return word


def table_words(snapshot, plane):
    words = []
    for t in range(4):
        band0 = [context_probs(snapshot, context_index(plane, t, 0, c)) for c in range(3)]
        for w in range(3):
            word = 0
            for u in range(4 * w, 4 * w + 4):
                for c in range(3):
                    word |= band0_entry(u, band0[c]) << 10 * (3 * (u - 4 * w) + c)
            words.append(word)
        for band in range(1, 6):
            for ctx in range(6):
                words.append(band_word(context_probs(snapshot, context_index(plane, t, band, ctx))))
    return words


def size_cost(t, tx_code, probs):
    if tx_code == 0:
        return 0
    return sum(bit_cost(int(t > k), probs[k]) for k in range(min(t, tx_code - 1) + 1))


@dataclass
class SideCosts:
    skip0: list
    skip1: list
    tx8: list
    tx16: list
    tx32: list

    def tx_cost(self, ctx, tx_code, t):
        return [None, self.tx8, self.tx16, self.tx32][tx_code][ctx][t]


def side_costs(snapshot):
    probs = side_probs(snapshot)
    sets = [None, probs.tx8, probs.tx16, probs.tx32]
    tables = [[[size_cost(t, tx_code, sets[tx_code][ctx]) for t in range(tx_code + 1)]
               for ctx in range(2)] for tx_code in range(1, 4)]
    return SideCosts([c0(p) for p in probs.skip], [c1(p) for p in probs.skip], *tables)


# same bit layout as tsd_pkg::costs_t, first member at the top
def pack_costs(costs):
    fields = [(costs.skip0, 7), (costs.skip1, 7)]
    fields += [(costs.tx8, 8), (costs.tx16, 8), (costs.tx32, 8)]
    word = 0
    for values, width in fields:
        flat = [value for row in values for value in row] if isinstance(values[0], list) else values
        member = 0
        for index, value in enumerate(flat):
            member |= value << width * index
        word = word << width * len(flat) | member
    return word


def build_tables(snapshot):
    return table_words(snapshot, 0), table_words(snapshot, 1), side_costs(snapshot)


# rate lane

def band0_cost(table, t, u, c):
    return (table[33 * t + u // 4] >> 10 * (3 * (u % 4) + c)) & 0x3FF


def band_fields(table, t, band, ctx):
    word = table[33 * t + 3 + 6 * (band - 1) + ctx]
    token_cost = [(word >> 10 * token + 14) & 0x3FF for token in range(vp9.TOKEN_COUNT)]
    return word & 0x7F, (word >> 7) & 0x7F, token_cost


def walk_length(eob, t):
    count = 16 << 2 * t
    return count if eob == count else eob + 1


def position_context(raster, size, energy):
    row, col = divmod(raster, size)
    if row == 0:
        first = second = energy[raster - 1]
    elif col == 0:
        first = second = energy[raster - size]
    else:
        first, second = energy[raster - size], energy[raster - 1]
    return (1 + first + second) >> 1


# (band, ctx) of scan positions 1 to L-1
def lane_contexts(tokens, eob, t):
    size = 4 << t
    scan = vp9.DEFAULT_SCANS[t]
    energy = {scan[0]: vp9.ENERGY_CLASS[tokens[0]]}
    contexts = []
    for i in range(1, walk_length(eob, t)):
        contexts.append((vp9.coef_band(t, i), position_context(scan[i], size, energy)))
        energy[scan[i]] = vp9.ENERGY_CLASS[tokens[i]]
    return contexts


# tokens in scan order
def lane_walk(tokens, eob, t, table):
    u = 1 + tokens[0] if eob else 0
    band0 = [band0_cost(table, t, u, c) for c in range(3)]
    rest = 0
    for i, (band, ctx) in enumerate(lane_contexts(tokens, eob, t), start=1):
        eob_cost, more_cost, token_cost = band_fields(table, t, band, ctx)
        if i == eob:
            rest += eob_cost
        else:
            rest += token_cost[tokens[i]]
            if tokens[i - 1] != vp9.ZERO_TOKEN:
                rest += more_cost
    return band0, rest, int(eob > 0)


# same bit layout as tsd_pkg::lane_res_t
def pack_lane_result(band0, rest, nz):
    return (band0[0] | band0[1] << 10 | band0[2] << 20) << 21 | rest << 1 | nz


# block geometry

@dataclass(frozen=True)
class BlockSize:
    width: int
    height: int
    bmax: int
    uvmax: int


BLOCK_SIZES = [
    BlockSize(8, 8, 1, 0), BlockSize(8, 16, 1, 0), BlockSize(16, 8, 1, 0),
    BlockSize(16, 16, 2, 1), BlockSize(16, 32, 2, 1), BlockSize(32, 16, 2, 1),
    BlockSize(32, 32, 3, 2), BlockSize(32, 64, 3, 2), BlockSize(64, 32, 3, 2),
    BlockSize(64, 64, 3, 3),
]


def bsize_of(width, height):
    for code, size in enumerate(BLOCK_SIZES):
        if (size.width, size.height) == (width, height):
            return code
    raise ValueError(f"no block size {width}x{height}")


@dataclass
class TransformSizes:
    tx_code: int
    luma_a: int
    luma_b: int
    chroma_a: int
    chroma_b: int


def transform_sizes(bsize, max_tx, seg_max_tx):
    size = BLOCK_SIZES[bsize]
    tx_code = min(max(max_tx, 1), size.bmax)
    luma_a = min(tx_code, max(seg_max_tx, 1))
    luma_b = luma_a - 1
    return TransformSizes(tx_code, luma_a, luma_b, min(luma_a, size.uvmax), min(luma_b, size.uvmax))


# stream beats

@dataclass
class SuperblockStart:
    first_of_frame: int = 0
    first_of_row: int = 0
    top_row: int = 0
    above_nz: tuple = (0, 0, 0)
    above_skip: int = 0
    above_tx: int = 0

    def encode(self):
        y, u, v = self.above_nz
        word = 2 | self.first_of_frame << 2 | self.first_of_row << 3 | self.top_row << 4
        return word | y << 64 | u << 80 | v << 88 | self.above_skip << 96 | self.above_tx << 104

    @classmethod
    def decode(cls, data):
        nz = ((data >> 64) & 0xFFFF, (data >> 80) & 0xFF, (data >> 88) & 0xFF)
        return cls((data >> 2) & 1, (data >> 3) & 1, (data >> 4) & 1, nz,
                   (data >> 96) & 0xFF, (data >> 104) & 0xFFFF)


@dataclass
class BlockHeader:
    kind: int = 0
    last_of_sb: int = 0
    last_of_frame: int = 0
    bsize: int = 0
    x8: int = 0
    y8: int = 0
    segment: int = 0
    max_tx: int = 0
    tag: int = 0
    skip: int = 0
    tx: int = 0
    bottom_nz: tuple = (0, 0, 0)
    right_nz: tuple = (0, 0, 0)

    def encode(self):
        word = self.kind | self.last_of_sb << 2 | self.last_of_frame << 3 | self.bsize << 4
        word |= self.x8 << 8 | self.y8 << 11 | self.segment << 14 | self.max_tx << 17 | self.tag << 32
        if self.kind == 1:
            by, bu, bv = self.bottom_nz
            ry, ru, rv = self.right_nz
            word |= self.skip << 48 | self.tx << 49 | by << 52 | bu << 68 | bv << 76
            word |= ry << 84 | ru << 100 | rv << 108
        return word

    @classmethod
    def decode(cls, data):
        header = cls(data & 3, (data >> 2) & 1, (data >> 3) & 1, (data >> 4) & 0xF,
                     (data >> 8) & 7, (data >> 11) & 7, (data >> 14) & 7, (data >> 17) & 3,
                     (data >> 32) & 0xFFFF)
        if header.kind == 1:
            header.skip = (data >> 48) & 1
            header.tx = (data >> 49) & 3
            header.bottom_nz = ((data >> 52) & 0xFFFF, (data >> 68) & 0xFF, (data >> 76) & 0xFF)
            header.right_nz = ((data >> 84) & 0xFFFF, (data >> 100) & 0xFF, (data >> 108) & 0xFF)
        return header


def pack_samples(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= (sample & 0x1FF) << 9 * index
    return word


def unpack_samples(word):
    samples = []
    for index in range(12):
        value = (word >> 9 * index) & 0x1FF
        samples.append(value - 512 if value & 0x100 else value)
    return samples


def _chroma_row(k, half):
    return 2 * (k & 1) + half


# planes are (luma, u, v), each a list of rows
def residual_beats(planes):
    luma, u, v = planes
    beats = []
    for ay in range(len(luma) // 8):
        for ax in range(len(luma[0]) // 8):
            for k in range(4):
                top, left = 8 * ay + 4 * (k >> 1), 8 * ax + 4 * (k & 1)
                chroma = u if k < 2 else v
                for half in range(2):
                    rows = [luma[top + 2 * half + r][left:left + 4] for r in range(2)]
                    chroma_row = chroma[4 * ay + _chroma_row(k, half)][4 * ax:4 * ax + 4]
                    beats.append(pack_samples(rows[0] + rows[1] + chroma_row))
    return beats


def residual_planes(beats, bsize):
    size = BLOCK_SIZES[bsize]
    luma = [[0] * size.width for _ in range(size.height)]
    u = [[0] * (size.width // 2) for _ in range(size.height // 2)]
    v = [[0] * (size.width // 2) for _ in range(size.height // 2)]
    index = 0
    for ay in range(size.height // 8):
        for ax in range(size.width // 8):
            for k in range(4):
                top, left = 8 * ay + 4 * (k >> 1), 8 * ax + 4 * (k & 1)
                chroma = u if k < 2 else v
                for half in range(2):
                    samples = unpack_samples(beats[index])
                    index += 1
                    for r in range(2):
                        luma[top + 2 * half + r][left:left + 4] = samples[4 * r:4 * r + 4]
                    chroma[4 * ay + _chroma_row(k, half)][4 * ax:4 * ax + 4] = samples[8:12]
    return luma, u, v


def decision_beat(skip, tx, tag, rate, dist):
    rate = min(rate, FIELD_LIMIT)
    dist = min(dist, FIELD_LIMIT)
    return skip << 1 | tx << 2 | tag << 4 | rate << 20 | dist << 42


def edge_beat(nz_y, nz_u, nz_v, skip=0, tx=0):
    return 1 | nz_y << 1 | nz_u << 17 | nz_v << 25 | skip << 33 | tx << 41


# candidates

@dataclass
class TransformResult:
    plane: int
    x: int
    y: int
    t: int
    coefficients: list
    tokens: list
    eob: int
    band0: list
    rest: int
    nz: int


@dataclass
class Candidate:
    luma_t: int
    chroma_t: int
    blocks: list = field(default_factory=list)
    cf: int = 0
    se: int = 0
    en: int = 0

    @property
    def dist(self):
        return min(self.se >> 6, SUM_LIMIT)

    @property
    def energy(self):
        return min(self.en >> 6, SUM_LIMIT)

    def plane_blocks(self, plane):
        return [block for block in self.blocks if block.plane == plane]


def code_transform_block(samples, plane, x, y, t, seg, table, candidate):
    size = 4 << t
    coefficients = transform_block(samples, t)
    raster_tokens = []
    for row in range(size):
        for col in range(size):
            quantized = quantize(coefficients[row][col], t, row == 0 and col == 0, seg)
            raster_tokens.append(quantized.token)
            candidate.cf += quantized.cf
            candidate.se += quantized.se
            candidate.en += quantized.en
    tokens = scan_order(raster_tokens, t)
    eob = end_of_block(tokens)
    band0, rest, nz = lane_walk(tokens, eob, t, table)
    return TransformResult(plane, x, y, t, coefficients, tokens, eob, band0, rest, nz)


def code_candidate(planes, x8, y8, luma_t, chroma_t, seg, tables):
    candidate = Candidate(luma_t, chroma_t)
    for plane, samples in enumerate(planes):
        t = luma_t if plane == 0 else chroma_t
        size = 4 << t
        origin_x, origin_y = (2 * x8, 2 * y8) if plane == 0 else (x8, y8)
        table = tables[0] if plane == 0 else tables[1]
        for by in range(len(samples) // size):
            for bx in range(len(samples[0]) // size):
                block = [row[bx * size:(bx + 1) * size] for row in samples[by * size:(by + 1) * size]]
                x, y = origin_x + bx * size // 4, origin_y + by * size // 4
                candidate.blocks.append(code_transform_block(block, plane, x, y, t, seg, table, candidate))
    return candidate


# context state

PLANE_COLUMNS = [16, 8, 8]


class Contexts:
    def __init__(self):
        self.above_nz = [[0] * n for n in PLANE_COLUMNS]
        self.left_nz = [[0] * n for n in PLANE_COLUMNS]
        self.above_skip = [0] * 8
        self.above_tx = [0] * 8
        self.left_skip = [0] * 8
        self.left_tx = [0] * 8
        self.first_of_row = 1
        self.top_row = 1

    def start_superblock(self, start):
        for plane in range(3):
            self.above_nz[plane] = [(start.above_nz[plane] >> i) & 1 for i in range(PLANE_COLUMNS[plane])]
        self.above_skip = [(start.above_skip >> i) & 1 for i in range(8)]
        self.above_tx = [(start.above_tx >> 2 * i) & 3 for i in range(8)]
        if start.first_of_row:
            self.left_nz = [[0] * n for n in PLANE_COLUMNS]
            self.left_skip = [0] * 8
            self.left_tx = [0] * 8
        self.first_of_row = start.first_of_row
        self.top_row = start.top_row

    def above_available(self, header):
        return not (header.y8 == 0 and self.top_row)

    def left_available(self, header):
        return not (header.x8 == 0 and self.first_of_row)

    def write_block(self, header, above_nz, left_nz, skip, tx):
        size = BLOCK_SIZES[header.bsize]
        w8, h8 = size.width // 8, size.height // 8
        for plane in range(3):
            scale = 2 if plane == 0 else 1
            for i in range(w8 * scale):
                self.above_nz[plane][header.x8 * scale + i] = above_nz[plane][i]
            for i in range(h8 * scale):
                self.left_nz[plane][header.y8 * scale + i] = left_nz[plane][i]
        for i in range(w8):
            self.above_skip[header.x8 + i] = skip
            self.above_tx[header.x8 + i] = tx
        for i in range(h8):
            self.left_skip[header.y8 + i] = skip
            self.left_tx[header.y8 + i] = tx

    def write_intra(self, header):
        size = BLOCK_SIZES[header.bsize]
        above = [[(header.bottom_nz[plane] >> i) & 1 for i in range(size.width // (4 if plane == 0 else 8))]
                 for plane in range(3)]
        left = [[(header.right_nz[plane] >> i) & 1 for i in range(size.height // (4 if plane == 0 else 8))]
                for plane in range(3)]
        self.write_block(header, above, left, header.skip, header.tx)

    def edge(self):
        flags = [sum(bit << i for i, bit in enumerate(plane)) for plane in self.above_nz]
        skip = sum(bit << i for i, bit in enumerate(self.above_skip))
        tx = sum(value << 2 * i for i, value in enumerate(self.above_tx))
        return edge_beat(*flags, skip, tx)


@dataclass
class CandidateRate:
    rate: int
    contexts: list
    above_nz: list
    left_nz: list


# band-0 contexts of a candidate with a local copy of the nonzero flags
def candidate_rate(candidate, header, contexts):
    above = [list(flags) for flags in contexts.above_nz]
    left = [list(flags) for flags in contexts.left_nz]
    size = BLOCK_SIZES[header.bsize]
    for plane in range(3):
        scale = 2 if plane == 0 else 1
        x0, y0 = header.x8 * scale, header.y8 * scale
        if not contexts.above_available(header):
            for i in range(x0, x0 + size.width // 8 * scale):
                above[plane][i] = 0
        if not contexts.left_available(header):
            for i in range(y0, y0 + size.height // 8 * scale):
                left[plane][i] = 0

    rate = 0
    used = []
    for block in candidate.blocks:
        n = 1 << block.t
        ctx = int(any(above[block.plane][block.x:block.x + n])) + int(any(left[block.plane][block.y:block.y + n]))
        rate += block.band0[ctx] + block.rest
        used.append(ctx)
        above[block.plane][block.x:block.x + n] = [block.nz] * n
        left[block.plane][block.y:block.y + n] = [block.nz] * n

    span_above, span_left = [], []
    for plane in range(3):
        scale = 2 if plane == 0 else 1
        x0, y0 = header.x8 * scale, header.y8 * scale
        span_above.append(above[plane][x0:x0 + size.width // 8 * scale])
        span_left.append(left[plane][y0:y0 + size.height // 8 * scale])
    return CandidateRate(rate, used, span_above, span_left)


def skip_context(header, contexts):
    above = contexts.above_skip[header.x8] if contexts.above_available(header) else 0
    left = contexts.left_skip[header.y8] if contexts.left_available(header) else 0
    return above + left


def size_context(header, contexts):
    bmax = BLOCK_SIZES[header.bsize].bmax
    above_available = contexts.above_available(header)
    left_available = contexts.left_available(header)
    above = bmax
    if above_available and not contexts.above_skip[header.x8]:
        above = contexts.above_tx[header.x8]
    left = bmax
    if left_available and not contexts.left_skip[header.y8]:
        left = contexts.left_tx[header.y8]
    if not left_available:
        left = above
    if not above_available:
        above = left
    return int(above + left > bmax)


def rd_cost(rate, dist, rdmult):
    return ((min(rate, RATE_LIMIT) * rdmult + 128) >> 8) + dist


@dataclass
class Decision:
    choice: str
    skip: int
    tx: int
    rate: int
    dist: int
    skip_ctx: int
    size_ctx: int
    rates: dict
    dists: dict
    costs: dict
    candidate_rates: dict
    stored_skip: int

    def beat(self, tag):
        return decision_beat(self.skip, self.tx, tag, self.rate, self.dist)


def decide(header, candidate_a, candidate_b, contexts, seg, side, sizes):
    skip_ctx = skip_context(header, contexts)
    size_ctx = size_context(header, contexts)
    walks = {"A": candidate_rate(candidate_a, header, contexts), "B": candidate_rate(candidate_b, header, contexts)}

    rates = {"S": side.skip1[skip_ctx]}
    for name, candidate, t in (("A", candidate_a, sizes.luma_a), ("B", candidate_b, sizes.luma_b)):
        rates[name] = walks[name].rate + candidate.cf + side.skip0[skip_ctx] + side.tx_cost(size_ctx, sizes.tx_code, t)
    dists = {"S": candidate_a.energy, "A": candidate_a.dist, "B": candidate_b.dist}
    costs = {name: rd_cost(rates[name], dists[name], seg.rdmult) for name in "SAB"}

    if seg.skip_mode == 1:
        choice = "S"
    elif seg.skip_mode == 2:
        choice = "A" if costs["A"] <= costs["B"] else "B"
    else:
        choice = min("SAB", key=lambda name: costs[name])

    if choice == "S":
        rate = 0 if seg.skip_mode == 1 else rates["S"]
        decision = Decision("S", 1, sizes.tx_code, rate, dists["S"], skip_ctx, size_ctx, rates, dists, costs, walks, 1)
    else:
        # A coded block without a nonzero coefficient goes into the contexts as skip. Every inter block here is 8x8
        # or larger, which is where VP9 applies this.
        chosen, t = (candidate_a, sizes.luma_a) if choice == "A" else (candidate_b, sizes.luma_b)
        stored_skip = int(not any(block.nz for block in chosen.blocks))
        decision = Decision(choice, 0, t, rates[choice], dists[choice], skip_ctx, size_ctx, rates, dists, costs, walks,
                            stored_skip)
    return decision


def update_contexts(header, decision, contexts):
    if decision.skip:
        size = BLOCK_SIZES[header.bsize]
        zero_above = [[0] * (size.width // (4 if plane == 0 else 8)) for plane in range(3)]
        zero_left = [[0] * (size.height // (4 if plane == 0 else 8)) for plane in range(3)]
        contexts.write_block(header, zero_above, zero_left, 1, decision.tx)
    else:
        walk = decision.candidate_rates[decision.choice]
        contexts.write_block(header, walk.above_nz, walk.left_nz, decision.stored_skip, decision.tx)


# APB registers

class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.commit = 0
        self.segment_words = [[0, 0, 0] for _ in range(8)]
        self.staging = [0] * 8

    def segments(self):
        return [Segment.from_register_words(*words) for words in self.segment_words]

    def write_segment(self, address, data, strobe):
        segment, register = (address - 0x100) >> 4, (address >> 2) & 3
        if segment > 7 or register == 3:
            return True
        if self.commit:
            return False
        mask = _strobe_mask(strobe)
        old = self.segment_words[segment][register]
        value = (old & ~mask) | (data & mask)
        if register == 2:
            value &= 0xFFFFF
        self.segment_words[segment][register] = value
        return True

    def read_segment(self, address):
        segment, register = (address - 0x100) >> 4, (address >> 2) & 3
        if segment > 7 or register == 3:
            return 0
        return self.segment_words[segment][register]


def _strobe_mask(strobe):
    return sum(0xFF << 8 * byte for byte in range(4) if (strobe >> byte) & 1)


# whole unit, fed beat by beat with APB accesses in between

@dataclass
class BlockTrace:
    header: BlockHeader
    sizes: TransformSizes
    segment: Segment
    candidate_a: Candidate
    candidate_b: Candidate
    decision: Decision


class Unit:
    def __init__(self):
        self.registers = Registers()
        # macro contents are undefined after power-up and zero after the memory test
        self.snapshot = [0] * 64
        self.bist_done = 0
        self.trace = []
        self.core_reset()

    # the commit bit is on the APB side and survives a core reset
    def core_reset(self):
        self.active = [Segment() for _ in range(8)]
        self.tables = None
        self.frame_start_due = True
        self.held_start = None
        self.frame_open = 0
        self.bist_done = 0
        self.contexts = Contexts()
        self.header = None
        self.residual = []
        self.residual_count = 0

    def set_apb_reset(self, asserted):
        if asserted:
            self.registers.reset()

    # apb

    # False when the write completes with pslverr and has no effect
    def apb_write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address == CTRL:
            mask = _strobe_mask(strobe) & 1
            self.registers.ctrl = (self.registers.ctrl & ~mask) | (data & mask)
        elif address == BIST_START:
            if data & strobe & 1:
                if self.frame_open:
                    return False
                self.snapshot = [0] * 64
                self.bist_done = 1
        elif address == COMMIT:
            if data & strobe & 1:
                self.registers.commit = 1
                if self.held_start is not None:
                    start, self.held_start = self.held_start, None
                    self._superblock_start(start)
        elif 0x100 <= address < 0x180:
            return self.registers.write_segment(address, data, strobe)
        elif address >= SNAPSHOT:
            if self.registers.commit:
                return False
            word, slice_index = (address - SNAPSHOT) >> 5, (address >> 2) & 7
            mask = _strobe_mask(strobe)
            staging = self.registers.staging
            staging[slice_index] = (staging[slice_index] & ~mask) | (data & mask)
            if slice_index == 7:
                self.snapshot[word] = sum(value << 32 * j for j, value in enumerate(staging))
        return True

    def apb_read(self, address):
        address &= 0xFFC
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.registers.ctrl
        if address == STATUS:
            return 1 | self.frame_open << 1 | self.bist_done << 4
        if address == BIST_RESULT:
            return self.bist_done << 16
        if address == COMMIT:
            return self.registers.commit
        if 0x100 <= address < 0x180:
            return self.registers.read_segment(address)
        if address >= SNAPSHOT:
            word, slice_index = (address - SNAPSHOT) >> 5, (address >> 2) & 7
            return (self.snapshot[word] >> 32 * slice_index) & 0xFFFFFFFF
        return 0

    # stream

    def push(self, header, data):
        if self.held_start is not None:
            raise ValueError("beat offered while a frame start waits for the commit bit")
        if self.header is not None:
            if header:
                raise ValueError("header beat inside a residual")
            self.residual.append(data)
            if len(self.residual) == self.residual_count:
                return self._inter_block()
            return []
        if not header:
            raise ValueError("residual beat without a block header")
        kind = data & 3
        if kind == 2:
            self._superblock_start(SuperblockStart.decode(data))
            return []
        if kind == 3:
            raise ValueError("header kind 3")
        block = BlockHeader.decode(data)
        if block.bsize >= len(BLOCK_SIZES):
            raise ValueError(f"block size code {block.bsize}")
        if block.last_of_frame:
            self.frame_open = 0
        if block.kind == 1:
            self.contexts.write_intra(block)
            return [self.contexts.edge()] if block.last_of_sb else []
        size = BLOCK_SIZES[block.bsize]
        self.header = block
        self.residual = []
        self.residual_count = 8 * (size.width // 8) * (size.height // 8)
        return []

    def frame_start(self):
        self.active = self.registers.segments()
        self.tables = build_tables(self.snapshot)
        self.registers.commit = 0
        self.frame_open = 1
        self.frame_start_due = False

    # a frame start without the commit bit is held until firmware sets it
    def _superblock_start(self, start):
        if start.first_of_frame or self.frame_start_due:
            if not self.registers.commit:
                self.held_start = start
                return
            self.frame_start()
        self.contexts.start_superblock(start)

    def _inter_block(self):
        header = self.header
        self.header = None
        planes = residual_planes(self.residual, header.bsize)
        seg = self.active[header.segment]
        sizes = transform_sizes(header.bsize, header.max_tx, seg.max_tx)
        luma, chroma, side = self.tables
        candidate_a = code_candidate(planes, header.x8, header.y8, sizes.luma_a, sizes.chroma_a, seg, (luma, chroma))
        candidate_b = code_candidate(planes, header.x8, header.y8, sizes.luma_b, sizes.chroma_b, seg, (luma, chroma))
        decision = decide(header, candidate_a, candidate_b, self.contexts, seg, side, sizes)
        update_contexts(header, decision, self.contexts)
        self.trace.append(BlockTrace(header, sizes, seg, candidate_a, candidate_b, decision))
        beats = [decision.beat(header.tag)]
        if header.last_of_sb:
            beats.append(self.contexts.edge())
        return beats


# datapath sizing

def _flatten_trace(vector, shift):
    trace = []

    def probe(length, stage, values):
        trace.extend(((length, stage), value) for value in values)

    transform_pass(vector, shift, probe)
    return trace


def _pass_magnitudes(size, bound, shift):
    scale = 1 << 24
    basis_traces = []
    for i in range(size):
        unit = [0] * size
        unit[i] = scale
        basis_traces.append(_flatten_trace(unit, shift))

    patterns = set()
    for index in range(len(basis_traces[0])):
        patterns.add(tuple(1 if trace[index][1] >= 0 else -1 for trace in basis_traces))

    largest = {}
    for pattern in patterns:
        for key, value in _flatten_trace([sign * bound for sign in pattern], shift):
            largest[key] = max(largest.get(key, 0), abs(value))
    return largest


# largest |value| of every intermediate, per size, pass, vector length and stage
def dct_magnitudes():
    report = {}
    for t in range(4):
        size = 4 << t
        row_input = 255 << 2 + FRACTION_BITS
        row = _pass_magnitudes(size, row_input, ROW_SHIFT[t] + FRACTION_BITS - ROW_FRACTION_BITS)
        column_input = min(row[(size, "rounded")], 32768) << FRACTION_BITS - ROW_FRACTION_BITS
        column = _pass_magnitudes(size, column_input, COLUMN_SHIFT[t] + FRACTION_BITS)
        report[t] = {"row": row, "column": column, "row input": row_input, "column input": column_input}
    return report


STAGES = ["input", "butterfly", "product", "rotated", "odd", "output", "dc product", "rounded"]


def print_magnitudes(report):
    for t, passes in report.items():
        size = 4 << t
        for name in ("row", "column"):
            print(f"{size}x{size} {name} pass, input within +-{passes[name + ' input']}")
            largest = passes[name]
            for length in sorted({key[0] for key in largest}, reverse=True):
                cells = [f"{stage} {largest[(length, stage)]}" for stage in STAGES if (length, stage) in largest]
                print(f"  L={length:2d}: " + ", ".join(cells))


if __name__ == "__main__":
    print_magnitudes(dct_magnitudes())
