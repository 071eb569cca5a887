import math
import random

import pytest

import tsd_model as model
import vp9_tables as vp9

# hubli-tsd specification, Transform

BLOCK_LIMIT = 2.0
PASS_LIMIT = 1.6
RANDOM_BLOCKS = 200
RANDOM_VECTORS = 400


def cosine_table(size):
    return [[math.cos(math.pi * (2 * n + 1) * k / (2 * size)) for n in range(size)] for k in range(size)]


TABLES = {size: cosine_table(size) for size in (1, 2, 4, 8, 16, 32)}


def orthonormal_dct(x):
    size = len(x)
    return [math.sqrt((1 if k == 0 else 2) / size) * sum(c * v for c, v in zip(row, x))
            for k, row in enumerate(TABLES[size])]


def exact_cosine(k):
    return math.cos(k * math.pi / 64)


def vp9_cosine(k):
    return vp9.COSPI[k] / 16384


# the recursion of the specification without rounding, with exact cosines or with the VP9 constants
def float_dct(x, cosine=exact_cosine):
    length = len(x)
    if length == 1:
        return list(x)
    half = length // 2
    sums = [x[n] + x[length - 1 - n] for n in range(half)]
    differences = [x[n] - x[length - 1 - n] for n in range(half)]
    rotated = [2 * cosine(16 * (2 * n + 1) // half) * differences[n] for n in range(half)]
    rotated_dct = float_dct(rotated, cosine)
    odd = [rotated_dct[0] / 2]
    for k in range(1, half):
        odd.append(rotated_dct[k] - odd[k - 1])
    result = [0.0] * length
    result[0::2] = float_dct(sums, cosine)
    result[1::2] = odd
    return result


def float_pass(x, cosine=exact_cosine):
    result = float_dct(x, cosine)
    result[0] *= cosine(16)
    return result


# F is 2N / 2^(a_t + b_t) times the orthonormal DCT: 8 for N up to 16 and 4 for N = 32
def reference_block(residual, t):
    size = 4 << t
    scale = 2 * size / 2 ** (model.ROW_SHIFT[t] + model.COLUMN_SHIFT[t])
    rows = [orthonormal_dct(row) for row in residual]
    columns = [orthonormal_dct([rows[row][col] for row in range(size)]) for col in range(size)]
    return [[scale * columns[col][row] for col in range(size)] for row in range(size)]


def edge_blocks(size):
    blocks = {
        "ramp": [[col * 510 // (size - 1) - 255 for col in range(size)] for _ in range(size)],
        "column ramp": [[row * 510 // (size - 1) - 255] * size for row in range(size)],
        "checkerboard": [[255 if (row + col) % 2 else -255 for col in range(size)] for row in range(size)],
        "alternating columns": [[255 if col % 2 else -255 for col in range(size)] for _ in range(size)],
        "alternating rows": [[255 if row % 2 else -255] * size for row in range(size)],
        "constant": [[255] * size for _ in range(size)],
        "negative constant": [[-255] * size for _ in range(size)],
    }
    for row in (0, size - 1):
        for col in (0, size - 1):
            for level in (255, -255):
                block = [[0] * size for _ in range(size)]
                block[row][col] = level
                blocks[f"impulse {level} at ({row}, {col})"] = block
    return blocks


def random_blocks(size, seed):
    rng = random.Random(seed)
    return [[[rng.randint(-255, 255) for _ in range(size)] for _ in range(size)] for _ in range(RANDOM_BLOCKS)]


# largest |F - reference| over the blocks, with the block's name and the index (row, col) where it occurs
def worst_block_error(blocks, t):
    worst = (0.0, None, None)
    for name, residual in blocks:
        coefficients = model.transform_block(residual, t)
        reference = reference_block(residual, t)
        for row, (got, want) in enumerate(zip(coefficients, reference)):
            for col, (value, exact) in enumerate(zip(got, want)):
                if abs(value - exact) > worst[0]:
                    worst = (abs(value - exact), name, (row, col))
    return worst


def integer_pass(x):
    shifted = [value << model.FRACTION_BITS for value in x]
    return [model.round2(value, model.FRACTION_BITS) for value in model.pass_result(shifted)]


def test_float_recursion_is_the_dct():
    rng = random.Random(11)
    for size in (4, 8, 16, 32):
        x = [rng.uniform(-1020, 1020) for _ in range(size)]
        exact = [math.sqrt(size / 2) * value for value in orthonormal_dct(x)]
        assert max(abs(a - b) for a, b in zip(float_pass(x), exact)) < 1e-6


@pytest.mark.parametrize("t", range(4))
def test_transform_block_against_the_dct_on_random_blocks(t):
    size = 4 << t
    blocks = [(f"random {index}", block) for index, block in enumerate(random_blocks(size, 1200 + t))]
    error, name, index = worst_block_error(blocks, t)
    assert error <= BLOCK_LIMIT, f"{size}x{size}: error {error:.3f} in {name} at {index}"


# Where every row is alike, the row pass's rounding error is alike in every row, and the column pass adds it up
# N / (sqrt(2) * 2^b_t) times in row 0 of F. This fails at N = 16 and 32 (ramp, checkerboard).
@pytest.mark.parametrize("t", range(4))
def test_transform_block_against_the_dct_on_edge_blocks(t):
    size = 4 << t
    error, name, index = worst_block_error(list(edge_blocks(size).items()), t)
    assert error <= BLOCK_LIMIT, f"{size}x{size}: error {error:.3f} in {name} at {index}"


@pytest.mark.parametrize("t", range(4))
def pass_vectors(t):
    size = 4 << t
    rng = random.Random(1300 + t)
    vectors = [[rng.randint(-1020, 1020) for _ in range(size)] for _ in range(RANDOM_VECTORS)]
    vectors += [[1020 if n % 2 else -1020 for n in range(size)], [1020] * size,
                [n * 2040 // (size - 1) - 1020 for n in range(size)]]
    for end in (0, size - 1):
        for level in (1020, -1020):
            vector = [0] * size
            vector[end] = level
            vectors.append(vector)
    return vectors


# largest |pass - reference| and its index k
def worst_pass_error(vectors, cosine):
    worst = (0.0, None)
    for vector in vectors:
        for k, (value, exact) in enumerate(zip(integer_pass(vector), float_pass(vector, cosine))):
            if abs(value - exact) > worst[0]:
                worst = (abs(value - exact), k)
    return worst


@pytest.mark.parametrize("t", range(4))
def test_one_dimensional_pass_against_the_recursion(t):
    error, k = worst_pass_error(pass_vectors(t), vp9_cosine)
    assert error <= PASS_LIMIT, f"{4 << t} points: error {error:.3f} at index {k}"


def main():
    for t in range(4):
        size = 4 << t
        for label, blocks in (("random", [(f"random {i}", b) for i, b in enumerate(random_blocks(size, 1200 + t))]),
                              ("edge", list(edge_blocks(size).items()))):
            error, name, index = worst_block_error(blocks, t)
            print(f"{size:2d}x{size:<2d} {label:6s} worst {error:.3f} in {name} at {index}")
        for label, cosine in (("VP9 constants", vp9_cosine), ("exact cosines", exact_cosine)):
            error, k = worst_pass_error(pass_vectors(t), cosine)
            print(f"{size:2d} points, pass against the recursion with {label}: worst {error:.3f} at index {k}")


if __name__ == "__main__":
    main()
