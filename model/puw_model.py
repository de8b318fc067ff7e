# Bit-exact reference model of the phase unwrapper

import argparse
from collections import namedtuple

import numpy as np

WIDTH = 320
HEIGHT = 240
BLOCK_HEIGHT = 4
BLOCK_WIDTH = 8
VERTICAL_RANGE = 2
PHASE_STEPS = 4096
FREQUENCY_MULTIPLES = {0: (4, 3), 1: (5, 4)}

# Excluded lanes get a SAD above the largest real one (32 x 255 = 8160).
EXCLUDED_SAD = 1 << 14
EXCLUDED_KEY = np.iinfo(np.int64).max

TryResult = namedtuple("TryResult", "emin dist_a dist_b passed")
BlockVectors = namedtuple("BlockVectors", "best_lane best_sad runner_lane runner_sad")


def lane_vectors(search_x):
    return np.array([(dy, dx)
                     for dy in range(-VERTICAL_RANGE, VERTICAL_RANGE + 1)
                     for dx in range(-search_x, search_x + 1)])


def smallest_two(values, axis):
    # The index is part of each key, which sends ties to the lower index.
    count = values.shape[axis]
    index_shape = [1] * values.ndim
    index_shape[axis] = count
    keys = values * count + np.arange(count).reshape(index_shape)
    first = np.expand_dims(keys.argmin(axis=axis), axis)
    np.put_along_axis(keys, first, EXCLUDED_KEY, axis=axis)
    second = np.expand_dims(keys.argmin(axis=axis), axis)
    return first, second


def match_blocks(i1, i2, search_x=3):
    height, width = i1.shape
    block_rows = height // BLOCK_HEIGHT
    block_columns = width // BLOCK_WIDTH
    vectors = lane_vectors(search_x)
    top = np.arange(block_rows) * BLOCK_HEIGHT
    left = np.arange(block_columns) * BLOCK_WIDTH

    padded = np.zeros((height + 2 * VERTICAL_RANGE, width + 2 * search_x), dtype=np.int64)
    padded[VERTICAL_RANGE:VERTICAL_RANGE + height, search_x:search_x + width] = i2

    # SAD of every lane
    sad = np.empty((len(vectors), block_rows, block_columns), dtype=np.int64)
    for lane, (dy, dx) in enumerate(vectors):
        shifted = padded[VERTICAL_RANGE + dy:VERTICAL_RANGE + dy + height,
                         search_x + dx:search_x + dx + width]
        difference = np.abs(i1 - shifted)
        block_sum = difference.reshape(block_rows, BLOCK_HEIGHT, block_columns, BLOCK_WIDTH).sum(axis=(1, 3))
        row_valid = (top + dy >= 0) & (top + BLOCK_HEIGHT - 1 + dy <= height - 1)
        column_valid = (left + dx >= 0) & (left + BLOCK_WIDTH - 1 + dx <= width - 1)
        valid = row_valid[:, None] & column_valid[None, :]
        sad[lane] = np.where(valid, block_sum, EXCLUDED_SAD)

    # Best and runner-up
    best, runner = smallest_two(sad, axis=0)
    best_sad = np.take_along_axis(sad, best, axis=0)[0]
    runner_sad = np.take_along_axis(sad, runner, axis=0)[0]
    assert (runner_sad < EXCLUDED_SAD).all()
    return BlockVectors(best[0], best_sad, runner[0], runner_sad)


def pixel_vectors(lanes, search_x):
    vectors = lane_vectors(search_x)[lanes]
    expanded = vectors.repeat(BLOCK_HEIGHT, axis=0).repeat(BLOCK_WIDTH, axis=1)
    return expanded[..., 0], expanded[..., 1]


def unwrap_try(p1, p2, ratio, res_thresh):
    m, n = FREQUENCY_MULTIPLES[ratio]
    p1 = np.asarray(p1, dtype=np.int64)[..., None]
    p2 = np.asarray(p2, dtype=np.int64)[..., None]

    # Pair j = n1 * N + n2
    n1 = np.arange(m).repeat(n)
    n2 = np.tile(np.arange(n), m)
    a1 = PHASE_STEPS * n1 + p1
    a2 = PHASE_STEPS * n2 + p2
    residual = np.abs(n * a1 - m * a2)
    distance = (n * a1 + m * a2) >> 2

    first, second = smallest_two(residual, axis=-1)
    emin = np.take_along_axis(residual, first, axis=-1)[..., 0]
    dist_a = np.take_along_axis(distance, first, axis=-1)[..., 0]
    dist_b = np.take_along_axis(distance, second, axis=-1)[..., 0]
    return TryResult(emin, dist_a, dist_b, emin <= res_thresh)


def choose_try(first, second):
    take_second = ~first.passed & (second.passed | (second.emin < first.emin))
    chosen = TryResult(*(np.where(take_second, b, a) for a, b in zip(first, second)))
    return chosen, take_second


def column_shift(row, offset):
    width = row.shape[0]
    padded = np.concatenate(([0], row, [0]))
    inside = np.concatenate(([False], np.ones(width, dtype=bool), [False]))
    return padded[1 + offset:1 + offset + width], inside[1 + offset:1 + offset + width]


def vote(dist_a, dist_b):
    height, width = dist_a.shape
    dist = np.empty_like(dist_a)
    votes_a = np.zeros((height, width), dtype=np.int64)
    votes_b = np.zeros((height, width), dtype=np.int64)

    # Rows in order, because the row above contributes its output
    for r in range(height):
        a = dist_a[r]
        b = dist_b[r]
        neighbours = []
        if r > 0:
            neighbours += [column_shift(dist[r - 1], offset) for offset in (-1, 0, 1)]
        neighbours += [column_shift(dist_a[r], offset) for offset in (-1, 1)]
        if r < height - 1:
            neighbours += [column_shift(dist_a[r + 1], offset) for offset in (-1, 0, 1)]

        for value, inside in neighbours:
            to_a = np.abs(value - a)
            to_b = np.abs(value - b)
            votes_a[r] += inside & (to_a < to_b)
            votes_b[r] += inside & (to_b < to_a)
        dist[r] = np.where(votes_b[r] > votes_a[r], b, a)

    return dist, votes_b > votes_a, votes_a, votes_b


def run_frame(f1_phase, f1_amp, f2_phase, f2_amp, ratio, res_thresh, amp_min, search_x=3):
    f1_phase, f1_amp, f2_phase, f2_amp = (np.asarray(x, dtype=np.int64)
                                          for x in (f1_phase, f1_amp, f2_phase, f2_amp))
    i1 = f1_amp >> 2
    i2 = f2_amp >> 2
    height, width = i1.shape
    rows, columns = np.indices((height, width))

    blocks = match_blocks(i1, i2, search_x)

    # Two tries
    dy, dx = pixel_vectors(blocks.best_lane, search_x)
    first = unwrap_try(f1_phase, f2_phase[rows + dy, columns + dx], ratio, res_thresh)
    first_intensity = i2[rows + dy, columns + dx]
    dy, dx = pixel_vectors(blocks.runner_lane, search_x)
    second = unwrap_try(f1_phase, f2_phase[rows + dy, columns + dx], ratio, res_thresh)
    second_intensity = i2[rows + dy, columns + dx]
    chosen, retried = choose_try(first, second)

    dist, pick_b, votes_a, votes_b = vote(chosen.dist_a, chosen.dist_b)

    # Confidence, from the second-frequency sample of the chosen try
    sample = np.where(retried, second_intensity, first_intensity)
    amplitude_code = np.where(~chosen.passed | (sample < amp_min), 0, sample >> 3)
    conf = (chosen.passed.astype(np.int64) << 7) | (retried.astype(np.int64) << 6) \
        | (pick_b.astype(np.int64) << 5) | amplitude_code

    return dict(blocks=blocks, first=first, second=second, retried=retried, passed=chosen.passed,
                votes_a=votes_a, votes_b=votes_b, pick_b=pick_b, dist=dist, conf=conf,
                search_x=search_x)


def process_frame(f1_phase, f1_amp, f2_phase, f2_amp, ratio, res_thresh, amp_min, search_x=3):
    result = run_frame(f1_phase, f1_amp, f2_phase, f2_amp, ratio, res_thresh, amp_min, search_x)
    return result["dist"], result["conf"]


def write_debug(result, path):
    blocks = result["blocks"]
    vectors = lane_vectors(result["search_x"])
    first = result["first"]
    second = result["second"]
    lines = ["# block k b best_lane dy dx sad runner_lane dy dx sad"]
    for k, b in np.ndindex(blocks.best_lane.shape):
        best = blocks.best_lane[k, b]
        runner = blocks.runner_lane[k, b]
        lines.append(f"block {k} {b} {best} {vectors[best][0]} {vectors[best][1]} {blocks.best_sad[k, b]} "
                     f"{runner} {vectors[runner][0]} {vectors[runner][1]} {blocks.runner_sad[k, b]}")

    # Try 2 runs only where try 1 failed
    lines.append("# pixel r c emin1 dA1 dB1 pass1 emin2 dA2 dB2 pass2 retried votesA votesB pickB dist conf")
    for r, c in np.ndindex(result["dist"].shape):
        try_one = f"{first.emin[r, c]} {first.dist_a[r, c]} {first.dist_b[r, c]} {int(first.passed[r, c])}"
        if first.passed[r, c]:
            try_two = "- - - -"
        else:
            try_two = f"{second.emin[r, c]} {second.dist_a[r, c]} {second.dist_b[r, c]} {int(second.passed[r, c])}"
        lines.append(f"pixel {r} {c} {try_one} {try_two} {int(result['retried'][r, c])} "
                     f"{result['votes_a'][r, c]} {result['votes_b'][r, c]} {int(result['pick_b'][r, c])} "
                     f"{result['dist'][r, c]} {result['conf'][r, c]:02x}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def read_words(path, width=WIDTH, height=HEIGHT):
    with open(path) as file:
        words = [int(line, 16) for line in file if line.strip()]
    return np.array(words, dtype=np.int64).reshape(height, width)


def write_words(path, words):
    with open(path, "w") as file:
        file.write("".join(f"{word:06x}\n" for word in np.ravel(words)))


def unpack_pixels(words):
    return words >> 10, words & 0x3FF


def pack_output(dist, conf):
    return (dist << 8) | conf


def main():
    parser = argparse.ArgumentParser(description="Run one frame through the reference model.")
    parser.add_argument("f1", help="first-frequency pixels, (phase << 10) | amp per line")
    parser.add_argument("f2", help="second-frequency pixels, same format")
    parser.add_argument("--ratio", type=int, choices=(0, 1), required=True)
    parser.add_argument("--res-thresh", type=int, required=True)
    parser.add_argument("--amp-min", type=int, required=True)
    parser.add_argument("--search-x", type=int, default=4, choices=range(3, 7))
    parser.add_argument("--width", type=int, default=WIDTH, help="frame width in pixels")
    parser.add_argument("--height", type=int, default=HEIGHT, help="frame height in rows")
    parser.add_argument("--out", help="output words, (dist << 8) | conf per line")
    parser.add_argument("--debug", help="per-block vectors and per-pixel tries as text")
    arguments = parser.parse_args()

    f1_phase, f1_amp = unpack_pixels(read_words(arguments.f1, arguments.width, arguments.height))
    f2_phase, f2_amp = unpack_pixels(read_words(arguments.f2, arguments.width, arguments.height))
    result = run_frame(f1_phase, f1_amp, f2_phase, f2_amp, arguments.ratio, arguments.res_thresh,
                       arguments.amp_min, arguments.search_x)
    if arguments.out:
        write_words(arguments.out, pack_output(result["dist"], result["conf"]))
    if arguments.debug:
        write_debug(result, arguments.debug)


if __name__ == "__main__":
    main()
