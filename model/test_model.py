import math
import random

import pytest

import gen_cases
import tsd_model as model
import vp9_tables as vp9


def uniform_snapshot(band0_p0=(128, 128, 128), p1=64, p2=1, skip=(64, 128, 192), tx8=(128, 64)):
    triples = []
    for plane in range(2):
        for t in range(4):
            for j in range(33):
                triples.append((band0_p0[j] if j < 3 else 128, p1, p2))
    side = model.SideProbs(list(skip), [[p] for p in tx8], [[128, 128], [128, 128]],
                           [[128, 128, 128], [128, 128, 128]])
    return model.encode_snapshot(triples, side)


def load(unit, snapshot, segment):
    for word in range(28):
        for part in range(8):
            unit.apb_write(0x800 + 32 * word + 4 * part, (snapshot[word] >> 32 * part) & 0xFFFFFFFF)
    for index in range(8):
        for register, value in enumerate(segment.register_words()):
            unit.apb_write(0x100 + 16 * index + 4 * register, value)
    unit.apb_write(model.COMMIT, 1)


# hubli-tsd specification, Token costs, Cost unit

@pytest.mark.parametrize("p, cost_zero, cost_one", [
    (1, 64, 0), (64, 16, 3), (100, 11, 6), (128, 8, 8), (192, 3, 16), (200, 3, 18), (255, 0, 64),
])
def test_cost_unit_by_hand(p, cost_zero, cost_one):
    assert model.c0(p) == cost_zero
    assert model.c1(p) == cost_one


def test_cost_unit_reads_zero_as_one():
    assert model.c0(0) == model.c0(1)
    assert model.c1(0) == model.c1(1)


# VP9 Bitstream and Decoding Process Specification, section 8.7.1.1 (cos64_lookup)

def test_cospi_entries_used_by_hand():
    assert vp9.COSPI[8] == 15137
    assert vp9.COSPI[16] == 11585
    assert vp9.COSPI[24] == 6270


def test_four_point_dct_by_hand():
    stages = {}

    def probe(length, stage, values):
        stages.setdefault((length, stage), []).append(list(values))

    assert model.dct([1, 2, 3, 4], probe) == [10, -4, 0, 0]
    assert stages[(4, "butterfly")] == [[5, 5, -3, -1]]
    assert stages[(4, "product")] == [[-45411, -6270]]
    assert stages[(4, "rotated")] == [[-6, -1]]
    assert stages[(2, "output")] == [[10, 0], [-7, -4]]
    assert stages[(4, "odd")] == [[-4, 0]]
    assert model.pass_result([1, 2, 3, 4]) == [7, -4, 0, 0]


def test_two_point_dct_by_hand():
    assert model.dct([100, -60]) == [40, 113]


def test_round2_is_arithmetic():
    assert model.round2(-5, 1) == -2
    assert model.round2(-6, 2) == -1
    assert model.round2(7, 0) == 7


def float_transform(residual, t):
    size = 4 << t
    scale = 8 if size <= 16 else 4
    result = []
    for i in range(size):
        row = []
        for j in range(size):
            weight = math.sqrt((1 if i == 0 else 2) / size) * math.sqrt((1 if j == 0 else 2) / size)
            total = 0.0
            for a in range(size):
                for b in range(size):
                    total += (residual[a][b] * math.cos(math.pi * (2 * a + 1) * i / (2 * size))
                              * math.cos(math.pi * (2 * b + 1) * j / (2 * size)))
            row.append(total * weight * scale)
        result.append(row)
    return result


@pytest.mark.parametrize("t", range(4))
def test_transform_of_zero_block_is_zero(t):
    size = 4 << t
    zero = [[0] * size for _ in range(size)]
    assert model.transform_block(zero, t) == zero


@pytest.mark.parametrize("t", range(4))
@pytest.mark.parametrize("level", [-255, -37, 1, 16, 200, 255])
def test_dc_of_constant_block(t, level):
    size = 4 << t
    scale = 8 if size <= 16 else 4
    coefficients = model.transform_block([[level] * size for _ in range(size)], t)

    # the row pass rounding error grows with the column pass gain
    assert abs(coefficients[0][0] - scale * size * level) <= size // 2
    assert all(coefficients[i][j] == 0 for i in range(size) for j in range(size) if i or j)


def test_constant_eight_by_eight_by_hand():
    coefficients = model.transform_block([[16] * 8 for _ in range(8)], 1)
    assert coefficients[0][0] == 1024
    coefficients = model.transform_block([[16] * 4 for _ in range(4)], 0)
    assert coefficients[0][0] == 512


@pytest.mark.parametrize("t", range(3))
def test_transform_tracks_scaled_orthonormal_dct(t):
    rng = random.Random(7 + t)
    size = 4 << t
    for _ in range(3):
        residual = [[rng.randint(-255, 255) for _ in range(size)] for _ in range(size)]
        exact = float_transform(residual, t)
        coefficients = model.transform_block(residual, t)
        worst = max(abs(coefficients[i][j] - exact[i][j]) for i in range(size) for j in range(size))
        assert worst < 8


def test_transform_clips_nothing_at_full_scale():
    report = model.dct_magnitudes()
    for t, passes in report.items():
        size = 4 << t
        assert passes["row"][(size, "rounded")] <= 32767
        assert passes["column"][(size, "rounded")] <= 32767


# hubli-tsd specification, Quantization, tokens and distortion

@pytest.mark.parametrize("q, token", [
    (0, vp9.ZERO_TOKEN), (1, vp9.ONE_TOKEN), (4, vp9.FOUR_TOKEN),
    (5, vp9.DCT_VAL_CAT1), (6, vp9.DCT_VAL_CAT1), (7, vp9.DCT_VAL_CAT2), (10, vp9.DCT_VAL_CAT2),
    (11, vp9.DCT_VAL_CAT3), (18, vp9.DCT_VAL_CAT3), (19, vp9.DCT_VAL_CAT4), (34, vp9.DCT_VAL_CAT4),
    (35, vp9.DCT_VAL_CAT5), (66, vp9.DCT_VAL_CAT5), (67, vp9.DCT_VAL_CAT6), (65535, vp9.DCT_VAL_CAT6),
])
def test_token_boundaries(q, token):
    assert model.token_of(q) == token


def test_token_categories_match_extra_bits():
    for token, base, bits in zip(vp9.CATEGORY_TOKENS, vp9.CATEGORY_BASE, vp9.CATEGORY_EXTRA_BITS):
        assert model.token_of(base) == token
        assert model.EXTRA_BITS[token] == bits
        if token != vp9.DCT_VAL_CAT6:
            assert model.token_of(base + (1 << bits) - 1) == token


def test_quantize_by_hand():
    dc = model.Segment(dc_step=40, ac_step=40, dc_mul=1638, ac_mul=1638)
    assert model.quantize(1024, 1, True, dc) == model.Quantized(26, vp9.DCT_VAL_CAT4, 40, 256, 1048576)
    assert model.quantize(-512, 0, True, dc) == model.Quantized(13, vp9.DCT_VAL_CAT3, 32, 64, 262144)

    fine = model.Segment(dc_step=4, ac_step=4, dc_mul=16384, ac_mul=16384)
    assert model.quantize(-300, 3, False, fine) == model.Quantized(150, vp9.DCT_VAL_CAT6, 120, 0, 360000)
    assert model.quantize(1, 0, False, fine) == model.Quantized(0, vp9.ZERO_TOKEN, 0, 1, 1)
    assert model.quantize(2, 0, False, fine) == model.Quantized(1, vp9.ONE_TOKEN, 8, 4, 4)


def test_q_stays_within_sixteen_bits():
    full = model.Segment(dc_step=1, ac_step=1, dc_mul=65535, ac_mul=65535)
    assert model.quantize(-32768, 3, False, full).q == 65535
    assert model.quantize(32767, 3, False, full).q == 65533


def test_end_of_block():
    assert model.end_of_block([0] * 16) == 0
    assert model.end_of_block([1] + [0] * 15) == 1
    assert model.end_of_block([0] * 15 + [2]) == 16


# VP9 Bitstream and Decoding Process Specification, section 9.3.1 (token_tree)
# and section 9.3.2 (pareto)

def test_pareto_row_for_p2_of_one():
    assert vp9.pareto_probs(1) == [3, 86, 128, 6, 86, 23, 88, 29]


def test_token_costs_by_hand():
    assert model.token_costs(64, 1) == [16, 67, 67, 67, 67, 59, 51, 43, 36, 29, 5]


def spec_token_cost(token, p1, p2):
    q = vp9.pareto_probs(p2)
    c0, c1 = model.c0, model.c1
    head = c1(p1) + c1(p2)
    table = [
        c0(p1),
        c1(p1) + c0(p2),
        head + c0(q[0]) + c0(q[1]),
        head + c0(q[0]) + c1(q[1]) + c0(q[2]),
        head + c0(q[0]) + c1(q[1]) + c1(q[2]),
        head + c1(q[0]) + c0(q[3]) + c0(q[4]),
        head + c1(q[0]) + c0(q[3]) + c1(q[4]),
        head + c1(q[0]) + c1(q[3]) + c0(q[5]) + c0(q[6]),
        head + c1(q[0]) + c1(q[3]) + c0(q[5]) + c1(q[6]),
        head + c1(q[0]) + c1(q[3]) + c1(q[5]) + c0(q[7]),
        head + c1(q[0]) + c1(q[3]) + c1(q[5]) + c1(q[7]),
    ]
    return table[token]


def test_token_costs_follow_the_specification_table():
    rng = random.Random(11)
    for _ in range(200):
        p1, p2 = rng.randint(1, 255), rng.randint(1, 255)
        assert model.token_costs(p1, p2) == [spec_token_cost(token, p1, p2) for token in range(11)]


# hubli-tsd specification, Token costs, Cost tables

def test_band_word_by_hand():
    costs = [16, 67, 67, 67, 67, 59, 51, 43, 36, 29, 5]
    word = 8 | 8 << 7
    for token, cost in enumerate(costs):
        word |= cost << 10 * token + 14
    assert model.band_word((128, 64, 1)) == word


def test_band0_word_by_hand():
    table = model.table_words(uniform_snapshot(band0_p0=(128, 64, 192)), 0)
    assert [model.band0_cost(table, 2, 0, c) for c in range(3)] == [8, 16, 3]
    assert [model.band0_cost(table, 2, 1, c) for c in range(3)] == [24, 19, 32]
    assert [model.band0_cost(table, 2, 11, c) for c in range(3)] == [13, 8, 21]
    assert table[66] & 0x3FF == 8
    assert (table[66] >> 10) & 0x3FF == 16
    assert (table[68] >> 110) & 0x3FF == 21
    assert table[68] >> 120 == 0


def test_table_layout_of_contexts():
    rng = random.Random(3)
    snapshot = gen_cases.random_snapshot(rng)
    luma, chroma, _ = model.build_tables(snapshot)
    for plane, table in enumerate((luma, chroma)):
        assert len(table) == 132
        for t in range(4):
            for band in range(1, 6):
                for ctx in range(6):
                    g = model.context_index(plane, t, band, ctx)
                    assert table[33 * t + 3 + 6 * (band - 1) + ctx] == model.band_word(model.context_probs(snapshot, g))


def test_costs_fit_their_fields():
    most_t = max(max(model.token_costs(p1, p2)) for p1 in range(1, 256) for p2 in range(1, 256))
    most_bit = max(model.COST_ZERO)
    assert most_bit < 1 << 7
    assert most_bit + most_t < 1 << 10
    assert 3 * most_bit < 1 << 8

    # worst transform block rest: every position a token with MORE, or the end of block
    assert 1023 * (most_bit + most_t) < 1 << 20

    rng = random.Random(5)
    for snapshot in (gen_cases.random_snapshot(rng), uniform_snapshot(p1=1, p2=255), [0] * 64):
        luma, chroma, side = model.build_tables(snapshot)
        for table in (luma, chroma):
            for t in range(4):
                for w in range(3):
                    assert table[33 * t + w] >> 120 == 0
                for j in range(3, 33):
                    assert table[33 * t + j] >> 124 == 0
        assert model.pack_costs(side) >> 186 == 0


def test_side_costs_by_hand():
    side = model.side_costs(uniform_snapshot(skip=(64, 128, 192), tx8=(128, 64)))
    assert side.skip0 == [16, 8, 3]
    assert side.skip1 == [3, 8, 16]
    assert side.tx8 == [[8, 8], [16, 3]]
    assert side.tx16 == [[8, 16, 16], [8, 16, 16]]
    assert side.tx32 == [[8, 16, 24, 24], [8, 16, 24, 24]]


def test_costs_packing_follows_the_package():
    side = model.SideCosts([1, 2, 3], [4, 5, 6], [[7, 8], [9, 10]], [[11, 12, 13], [14, 15, 16]],
                           [[17, 18, 19, 20], [21, 22, 23, 24]])
    word = model.pack_costs(side)
    assert (word >> 165) & 0x7F == 1
    assert (word >> 179) & 0x7F == 3
    assert (word >> 144) & 0x7F == 4
    assert (word >> 112) & 0xFF == 7
    assert (word >> 136) & 0xFF == 10
    assert (word >> 64) & 0xFF == 11
    assert (word >> 104) & 0xFF == 16
    assert word & 0xFF == 17
    assert (word >> 56) & 0xFF == 24


# hubli-tsd specification, Rate of a transform block

def synthetic_table():
    table = [0] * 132
    for w in range(3):
        for u in range(4 * w, 4 * w + 4):
            for c in range(3):
                table[w] |= (16 * u + c) << 10 * (3 * (u - 4 * w) + c)
    for j in range(3, 33):
        table[j] = j | (64 + j) << 7
        for token in range(11):
            table[j] |= (20 * j + token) << 10 * token + 14
    return table


# VP9 Bitstream and Decoding Process Specification, section 10.1 (default_scan_4x4)
# and section 10.2 (coefband_4x4, energy_class)

LANE_EXAMPLE = {
    "raster": [3, 1, 0, 0, 2, 0, 1, 0, 0, 0, 0, 0, 1, 0, 0, 0],
    "scan": [3, 2, 1, 0, 0, 0, 1, 0, 0, 1, 0, 0, 0, 0, 0, 0],
    "eob": 10,
    "contexts": [(1, 3), (1, 3), (2, 2), (2, 2), (2, 1), (3, 0), (3, 0), (3, 0), (3, 0), (4, 1)],
    "costs": [122 + 70, 121 + 70, 220 + 75, 220, 200, 301, 300 + 79, 300, 301, 22],
    "band0": [64, 65, 66],
}


def test_lane_walk_by_hand():
    tokens = model.scan_order(LANE_EXAMPLE["raster"], 0)
    assert tokens == LANE_EXAMPLE["scan"]
    eob = model.end_of_block(tokens)
    assert eob == LANE_EXAMPLE["eob"]
    assert model.lane_contexts(tokens, eob, 0) == LANE_EXAMPLE["contexts"]
    assert model.lane_walk(tokens, eob, 0, synthetic_table()) == (LANE_EXAMPLE["band0"], sum(LANE_EXAMPLE["costs"]), 1)


def test_lane_walk_empty_and_full():
    table = synthetic_table()
    assert model.lane_walk([0] * 16, 0, 0, table) == ([0, 1, 2], 0, 0)
    full = [1] * 16
    band0, rest, nz = model.lane_walk(full, 16, 0, table)
    assert band0 == [32, 33, 34]
    contexts = model.lane_contexts(full, 16, 0)
    assert len(contexts) == 15
    words = [3 + 6 * (band - 1) + ctx for band, ctx in contexts]
    assert rest == sum(20 * j + 1 + 64 + j for j in words)
    assert nz == 1


def test_lane_walk_matches_token_cache():
    rng = random.Random(9)
    for t in range(4):
        size = 4 << t
        scan = vp9.DEFAULT_SCANS[t]
        for _ in range(5):
            tokens = [rng.choice([0, 0, 0, 1, 2, 5, 10]) for _ in range(size * size)]
            eob = model.end_of_block(tokens)
            last_in_row, last_in_column = [0] * size, [0] * size
            row, col = divmod(scan[0], size)
            last_in_row[row] = last_in_column[col] = vp9.ENERGY_CLASS[tokens[0]]
            expected = []
            for i in range(1, model.walk_length(eob, t)):
                row, col = divmod(scan[i], size)
                above = last_in_column[col] if row else last_in_row[row]
                left = last_in_row[row] if col else last_in_column[col]
                expected.append((vp9.coef_band(t, i), (1 + above + left) >> 1))
                last_in_row[row] = last_in_column[col] = vp9.ENERGY_CLASS[tokens[i]]
            assert model.lane_contexts(tokens, eob, t) == expected


# hubli-tsd specification, Operation

def test_residual_layout_by_hand():
    luma = [[16 * r + c for c in range(16)] for r in range(8)]
    u = [[-(8 * r + c) - 1 for c in range(8)] for r in range(4)]
    v = [[100 + 8 * r + c for c in range(8)] for r in range(4)]
    beats = model.residual_beats((luma, u, v))
    assert len(beats) == 16
    assert model.unpack_samples(beats[0]) == [0, 1, 2, 3, 16, 17, 18, 19, -1, -2, -3, -4]
    assert model.unpack_samples(beats[3]) == [36, 37, 38, 39, 52, 53, 54, 55, -25, -26, -27, -28]
    assert model.unpack_samples(beats[5]) == [96, 97, 98, 99, 112, 113, 114, 115, 108, 109, 110, 111]
    assert model.unpack_samples(beats[15])[:4] == [108, 109, 110, 111]
    assert model.unpack_samples(beats[14])[8:] == [120, 121, 122, 123]
    assert model.residual_planes(beats, model.bsize_of(16, 8)) == (luma, u, v)


def test_header_fields_round_trip():
    start = model.SuperblockStart(1, 0, 1, (0xA5A5, 0x3C, 0xC3), 0x81, 0xE4E4)
    assert model.SuperblockStart.decode(start.encode()) == start
    assert start.encode() & 3 == 2
    header = model.BlockHeader(1, 1, 0, 5, 4, 6, 7, 2, 0xBEEF, 1, 2, (0xFF, 0xF, 0x3), (0xF, 0x3, 0x1))
    assert model.BlockHeader.decode(header.encode()) == header
    assert (header.encode() >> 32) & 0xFFFF == 0xBEEF


@pytest.mark.parametrize("bsize, max_tx, seg_max_tx, expected", [
    (0, 3, 3, (1, 1, 0, 0, 0)),
    (0, 0, 0, (1, 1, 0, 0, 0)),
    (3, 3, 3, (2, 2, 1, 1, 1)),
    (6, 2, 3, (2, 2, 1, 2, 1)),
    (9, 3, 3, (3, 3, 2, 3, 2)),
    (9, 3, 1, (3, 1, 0, 1, 0)),
    (7, 3, 2, (3, 2, 1, 2, 1)),
])
def test_transform_sizes(bsize, max_tx, seg_max_tx, expected):
    sizes = model.transform_sizes(bsize, max_tx, seg_max_tx)
    assert (sizes.tx_code, sizes.luma_a, sizes.luma_b, sizes.chroma_a, sizes.chroma_b) == expected


# hubli-tsd specification, Contexts and decision

DECISION_EXAMPLE = {
    "start": model.SuperblockStart(first_of_frame=1, first_of_row=1, top_row=0, above_nz=(1, 0, 1),
                                   above_skip=0, above_tx=1),
    "header": model.BlockHeader(kind=0, bsize=0, x8=0, y8=0, segment=0, max_tx=3, tag=0x1234),
    "segment": model.Segment.from_steps(40, 40, 300, 3, 0),
    "luma": 16,
    "sizes": (1, 1, 0, 0, 0),
    "coefficient A": 1024,
    "coefficient B": 512,
    "a blocks": [(0, 0, 0, 1, vp9.DCT_VAL_CAT4, [44, 39, 52], 8, 1),
                 (1, 0, 0, 0, vp9.ZERO_TOKEN, [8, 16, 3], 0, 0),
                 (2, 0, 0, 0, vp9.ZERO_TOKEN, [8, 16, 3], 0, 0)],
    "b blocks": [(0, 0, 0, 1, vp9.DCT_VAL_CAT3, [51, 46, 59], 8, 1),
                 (0, 1, 0, 1, vp9.DCT_VAL_CAT3, [51, 46, 59], 8, 1),
                 (0, 0, 1, 1, vp9.DCT_VAL_CAT3, [51, 46, 59], 8, 1),
                 (0, 1, 1, 1, vp9.DCT_VAL_CAT3, [51, 46, 59], 8, 1),
                 (1, 0, 0, 0, vp9.ZERO_TOKEN, [8, 16, 3], 0, 0),
                 (2, 0, 0, 0, vp9.ZERO_TOKEN, [8, 16, 3], 0, 0)],
    "a contexts": [1, 0, 1],
    "b contexts": [1, 1, 1, 2, 0, 1],
    "a sums": (40, 256, 1048576),
    "b sums": (128, 256, 1048576),
    "skip ctx": 0,
    "size ctx": 1,
    "walk rates": {"A": 39 + 8 + 8 + 16, "B": 46 + 8 + 46 + 8 + 46 + 8 + 59 + 8 + 8 + 16},
    "rates": {"S": 3, "A": 71 + 40 + 16 + 3, "B": 253 + 128 + 16 + 16},
    "dists": {"S": 16384, "A": 4, "B": 4},
    "costs": {"S": 4 + 16384, "A": 152 + 4, "B": 484 + 4},
    "choice": "A",
    "beat": 0x100008212344,
    "above after": ([1, 1] + [0] * 14, [0] * 8, [0] * 8),
    "left after": ([1, 1] + [0] * 14, [0] * 8, [0] * 8),
    "above tx after": [1, 0, 0, 0, 0, 0, 0, 0],
}


def block_summary(candidate):
    return [(block.plane, block.x, block.y, block.eob, block.tokens[0], block.band0, block.rest, block.nz)
            for block in candidate.blocks]


def test_decision_of_one_block_by_hand():
    example = DECISION_EXAMPLE
    unit = model.Unit()
    load(unit, uniform_snapshot(band0_p0=(128, 64, 192)), example["segment"])
    assert unit.push(1, example["start"].encode()) == []
    assert unit.push(1, example["header"].encode()) == []
    luma = [[example["luma"]] * 8 for _ in range(8)]
    chroma = [[0] * 4 for _ in range(4)]
    beats = []
    for data in model.residual_beats((luma, chroma, chroma)):
        beats += unit.push(0, data)

    entry = unit.trace[0]
    sizes = entry.sizes
    assert (sizes.tx_code, sizes.luma_a, sizes.luma_b, sizes.chroma_a, sizes.chroma_b) == example["sizes"]
    assert entry.candidate_a.blocks[0].coefficients[0][0] == example["coefficient A"]
    assert entry.candidate_b.blocks[0].coefficients[0][0] == example["coefficient B"]
    assert block_summary(entry.candidate_a) == example["a blocks"]
    assert block_summary(entry.candidate_b) == example["b blocks"]
    assert (entry.candidate_a.cf, entry.candidate_a.se, entry.candidate_a.en) == example["a sums"]
    assert (entry.candidate_b.cf, entry.candidate_b.se, entry.candidate_b.en) == example["b sums"]

    decision = entry.decision
    assert decision.skip_ctx == example["skip ctx"]
    assert decision.size_ctx == example["size ctx"]
    assert decision.candidate_rates["A"].contexts == example["a contexts"]
    assert decision.candidate_rates["B"].contexts == example["b contexts"]
    assert {name: walk.rate for name, walk in decision.candidate_rates.items()} == example["walk rates"]
    assert decision.rates == example["rates"]
    assert decision.dists == example["dists"]
    assert decision.costs == example["costs"]
    assert decision.choice == example["choice"]
    assert beats == [example["beat"]]
    assert example["beat"] == model.decision_beat(0, 1, 0x1234, 130, 4)

    assert tuple(flags for flags in unit.contexts.above_nz) == example["above after"]
    assert tuple(flags for flags in unit.contexts.left_nz) == example["left after"]
    assert unit.contexts.above_tx == example["above tx after"]


def test_size_context_rules():
    contexts = model.Contexts()
    start = model.SuperblockStart(0, 1, 1)
    contexts.start_superblock(start)
    header = model.BlockHeader(bsize=9)
    assert model.size_context(header, contexts) == 1
    assert model.skip_context(header, contexts) == 0

    contexts.start_superblock(model.SuperblockStart(0, 1, 0, above_skip=0, above_tx=0))
    assert model.size_context(header, contexts) == 0
    contexts.start_superblock(model.SuperblockStart(0, 1, 0, above_skip=1, above_tx=0))
    assert model.size_context(header, contexts) == 1
    assert model.skip_context(header, contexts) == 1

    contexts.start_superblock(model.SuperblockStart(0, 0, 0, above_skip=0, above_tx=2))
    contexts.left_tx[0] = 1
    assert model.size_context(header, contexts) == 0
    contexts.left_tx[0] = 2
    assert model.size_context(header, contexts) == 1


def test_skip_modes():
    rng = random.Random(13)
    luma = [[rng.randint(-40, 40) for _ in range(16)] for _ in range(16)]
    chroma = [[rng.randint(-40, 40) for _ in range(8)] for _ in range(8)]
    results = {}
    for mode in range(4):
        unit = model.Unit()
        load(unit, uniform_snapshot(), model.Segment.from_steps(16, 16, 400, 3, mode))
        unit.push(1, model.SuperblockStart(1, 1, 1).encode())
        unit.push(1, model.BlockHeader(bsize=3, max_tx=3, tag=mode).encode())
        for data in model.residual_beats((luma, chroma, chroma)):
            unit.push(0, data)
        results[mode] = unit.trace[0].decision
    costs = results[0].costs
    assert results[0].choice == min("SAB", key=lambda name: costs[name])
    assert results[3].choice == results[0].choice
    assert (results[1].choice, results[1].rate, results[1].tx) == ("S", 0, 2)
    assert results[1].dist == results[0].dists["S"]
    assert results[2].choice == ("A" if costs["A"] <= costs["B"] else "B")


def test_block_without_coefficients_is_stored_as_skip():
    unit = model.Unit()
    load(unit, uniform_snapshot(), model.Segment.from_steps(16, 16, 400, 3, 2))
    unit.push(1, model.SuperblockStart(1, 1, 1).encode())
    zero = ([[0] * 16 for _ in range(16)], [[0] * 8 for _ in range(8)], [[0] * 8 for _ in range(8)])
    beats = []
    for tag, x8 in ((0, 0), (1, 2)):
        unit.push(1, model.BlockHeader(bsize=3, x8=x8, max_tx=1, tag=tag).encode())
        for data in model.residual_beats(zero):
            beats += unit.push(0, data)

    first, second = (entry.decision for entry in unit.trace)
    assert (first.choice, first.skip, first.stored_skip, first.tx) == ("A", 0, 1, 1)
    assert beats[0] & 2 == 0
    assert (second.skip_ctx, second.size_ctx) == (1, 1)
    assert unit.contexts.above_skip[:4] == [1] * 4
    assert unit.contexts.left_skip[:2] == [1] * 2
    assert unit.contexts.above_tx[:4] == [1] * 4


def test_rd_cost_saturates_rate():
    assert model.rd_cost(1 << 30, 5, 256) == (1 << 24) - 1 + 5
    assert model.decision_beat(1, 3, 0xFFFF, 1 << 30, 1 << 30) == 0xFFFFFFFFFFFFFFFE


def test_intra_block_writes_its_flags_and_ends_the_superblock():
    unit = model.Unit()
    load(unit, uniform_snapshot(), model.Segment.from_steps(16, 16, 400))
    unit.push(1, model.SuperblockStart(1, 1, 1).encode())
    header = model.BlockHeader(kind=1, last_of_sb=1, bsize=9, skip=1, tx=3,
                               bottom_nz=(0x8001, 0x81, 0x42), right_nz=(0x1234, 0x56, 0x78))
    assert unit.push(1, header.encode()) == [model.edge_beat(0x8001, 0x81, 0x42, 0xFF, 0xFFFF)]
    assert unit.contexts.left_nz[0] == [(0x1234 >> i) & 1 for i in range(16)]
    assert unit.contexts.above_skip == [1] * 8
    assert unit.contexts.left_tx == [3] * 8


# hubli-tsd specification, Segment settings

def run_block(unit, first_of_frame, tag):
    unit.push(1, model.SuperblockStart(first_of_frame, 1, 1).encode())
    unit.push(1, model.BlockHeader(bsize=0, max_tx=3, tag=tag).encode())
    luma = [[30 * ((r + c) % 3 - 1) for c in range(8)] for r in range(8)]
    chroma = [[0] * 4 for _ in range(4)]
    beats = []
    for data in model.residual_beats((luma, chroma, chroma)):
        beats += unit.push(0, data)
    return unit.trace[-1]


def test_shadows_apply_at_the_next_frame_start():
    unit = model.Unit()
    load(unit, uniform_snapshot(), model.Segment.from_steps(16, 16, 400))
    assert run_block(unit, 1, 0).segment.dc_step == 16

    load(unit, uniform_snapshot(p1=200), model.Segment.from_steps(40, 40, 400))
    entry = run_block(unit, 0, 1)
    assert entry.segment.dc_step == 16
    assert unit.tables[0] == model.table_words(uniform_snapshot(), 0)

    entry = run_block(unit, 1, 2)
    assert entry.segment.dc_step == 40
    assert unit.tables[0] == model.table_words(uniform_snapshot(p1=200), 0)


def test_commit_bit_refuses_settings_until_the_frame_start():
    unit = model.Unit()
    load(unit, uniform_snapshot(), model.Segment.from_steps(16, 16, 400))
    assert unit.apb_read(model.COMMIT) == 1
    assert unit.apb_write(0x100, 40 | 40 << 16) is False
    assert unit.apb_write(0x800 + 28, 5) is False
    assert unit.apb_write(0x10C, 5) is True
    assert unit.apb_read(0x100) == 16 | 16 << 16
    assert unit.snapshot == uniform_snapshot()
    assert run_block(unit, 1, 0).segment.dc_step == 16
    assert unit.apb_read(model.COMMIT) == 0
    assert unit.apb_write(0x100, 40 | 40 << 16) is True
    assert run_block(unit, 0, 1).segment.dc_step == 16


def test_frame_start_waits_for_the_commit_bit():
    unit = model.Unit()
    load(unit, uniform_snapshot(), model.Segment.from_steps(16, 16, 400))
    run_block(unit, 1, 0)
    unit.apb_write(model.COMMIT, 0)
    unit.push(1, model.SuperblockStart(1, 1, 1).encode())
    assert unit.held_start is not None
    with pytest.raises(ValueError):
        unit.push(1, model.BlockHeader(bsize=0).encode())
    unit.apb_write(model.COMMIT, 1, strobe=0b1110)
    assert unit.held_start is not None
    unit.apb_write(model.COMMIT, 1)
    assert unit.held_start is None
    assert unit.apb_read(model.COMMIT) == 0
    assert unit.frame_open == 1


def test_apb_reset_clears_the_commit_bit_and_holds_the_frame_start():
    unit = model.Unit()
    load(unit, uniform_snapshot(), model.Segment.from_steps(16, 16, 400))
    run_block(unit, 1, 0)
    unit.apb_write(model.COMMIT, 1)
    unit.set_apb_reset(True)
    unit.set_apb_reset(False)
    assert unit.apb_read(model.COMMIT) == 0
    assert unit.apb_read(0x100) == 0
    unit.push(1, model.SuperblockStart(1, 1, 1).encode())
    assert unit.held_start is not None
    assert unit.active[0].dc_step == 16


def test_first_superblock_after_core_reset_is_a_frame_start():
    unit = model.Unit()
    load(unit, uniform_snapshot(), model.Segment.from_steps(16, 16, 400))
    assert run_block(unit, 0, 0).segment.dc_step == 16
    unit.core_reset()
    assert unit.active[0].dc_step == 0
    assert unit.apb_read(model.COMMIT) == 0
    unit.apb_write(model.COMMIT, 1)
    assert run_block(unit, 0, 1).segment.dc_step == 16


def test_core_reset_keeps_the_commit_bit():
    unit = model.Unit()
    load(unit, uniform_snapshot(), model.Segment.from_steps(16, 16, 400))
    unit.core_reset()
    assert unit.apb_read(model.COMMIT) == 1
    assert run_block(unit, 0, 0).segment.dc_step == 16


def test_register_map():
    unit = model.Unit()
    assert unit.apb_read(0x000) == 0x74530001
    unit.apb_write(0x004, 0xFFFFFFFF)
    assert unit.apb_read(0x004) == 1
    unit.apb_write(0x108, 0xFFFFFFFF)
    assert unit.apb_read(0x108) == 0xFFFFF
    unit.apb_write(0x174, 0x12345678, strobe=0b0101)
    assert unit.apb_read(0x174) == 0x00340078
    unit.apb_write(0x10C, 5)
    assert unit.apb_read(0x10C) == 0
    assert unit.apb_read(0x020) == 0
    unit.apb_write(model.COMMIT, 0xFFFFFFFE)
    assert unit.apb_read(model.COMMIT) == 0
    unit.apb_write(model.COMMIT, 0xFFFFFFFF)
    assert unit.apb_read(model.COMMIT) == 1
    unit.apb_write(model.COMMIT, 0)
    assert unit.apb_read(model.COMMIT) == 1


def test_snapshot_staging():
    unit = model.Unit()
    for part in range(7):
        unit.apb_write(0x800 + 32 * 5 + 4 * part, part + 1)
    assert unit.snapshot[5] == 0
    unit.apb_write(0x800 + 32 * 5 + 28, 8)
    assert unit.snapshot[5] == sum((part + 1) << 32 * part for part in range(8))
    assert unit.apb_read(0x800 + 32 * 5 + 8) == 3
    unit.apb_write(0x800 + 32 * 6 + 28, 9)
    assert unit.snapshot[6] == unit.snapshot[5] - (8 << 224) + (9 << 224)


def test_memory_test_clears_the_snapshot():
    unit = model.Unit()
    load(unit, uniform_snapshot(), model.Segment.from_steps(16, 16, 400))
    run_block(unit, 1, 0)
    assert unit.apb_write(0x00C, 1) is False
    unit.push(1, model.BlockHeader(kind=1, last_of_frame=1).encode())
    assert unit.apb_write(0x00C, 1) is True
    assert unit.snapshot == [0] * 64
    assert unit.apb_read(0x010) == 1 << 16


# case generator

def test_partitions_tile_the_superblock():
    codes = ["N", "H", "V", "SNNNN", "SHVHV", gen_cases.ALL_EIGHT_BY_EIGHT, "SNSVNNNSHNNSNNNNN"]
    for code in codes:
        covered = [[0] * 8 for _ in range(8)]
        for bsize, x8, y8 in gen_cases.partition(code):
            size = model.BLOCK_SIZES[bsize]
            for dy in range(size.height // 8):
                for dx in range(size.width // 8):
                    covered[y8 + dy][x8 + dx] += 1
        assert covered == [[1] * 8 for _ in range(8)], code


def test_partition_rejects_bad_codes():
    for code in ["", "S", "NN", "SSSSNNNN"]:
        with pytest.raises(ValueError):
            gen_cases.partition(code)


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_cases_on_disk_are_current(name, tmp_path):
    gen_cases.generate(gen_cases.CASES[name](), tmp_path)
    stored = gen_cases.CASES_DIR / name
    for file_name in ("stream.hex", "apb.hex", "events.hex", "expect.hex", "counts.hex"):
        assert (stored / file_name).exists(), f"{name}/{file_name} missing, run model/gen_cases.py"
        assert (stored / file_name).read_text() == (tmp_path / file_name).read_text(), f"{name}/{file_name} is stale"
