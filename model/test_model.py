# Hand-worked checks of the reference model

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import puw_model as model

# The product's frame and the derivative's, as (height, width)
FRAME_SIZES = [(model.HEIGHT, model.WIDTH), (480, 640)]


def test_pairs_four_to_three():
    # d = 0.3: p1 = 4096 * frac(1.2) = 819, p2 = 4096 * frac(0.9) = 3686.
    # Pair (1, 0) gives |3 * 4915 - 4 * 3686| = 1 and (14745 + 14744) >> 2 = 7372.
    # Pair (2, 1) is next with |3 * 9011 - 4 * 7782| = 4095 and 58161 >> 2 = 14540.
    result = model.unwrap_try(819, 3686, ratio=0, res_thresh=256)
    assert (result.emin, result.dist_a, result.dist_b, result.passed) == (1, 7372, 14540, True)

    result = model.unwrap_try(819, 3686, ratio=0, res_thresh=0)
    assert not result.passed


def test_pairs_five_to_four():
    # d = 0.55: p1 = 4096 * frac(2.75) = 3072, p2 = 4096 * frac(2.2) = 819.
    # Pair (2, 2) gives |4 * 11264 - 5 * 9011| = 1 and (45056 + 45055) >> 2 = 22527.
    # Pair (3, 3) is next with |4 * 15360 - 5 * 13107| = 4095 and 126975 >> 2 = 31743,
    # ahead of pair (1, 1) at 4097.
    result = model.unwrap_try(3072, 819, ratio=1, res_thresh=200)
    assert (result.emin, result.dist_a, result.dist_b, result.passed) == (1, 22527, 31743, True)


def test_pair_tie():
    # p1 = 0, p2 = 512 at 4:3: pairs (0, 0) and (3, 2) both leave 2048, so j = 0 is best
    # at distance 512 and j = 11 is second at (3 * 12288 + 4 * 8704) >> 2 = 17920.
    result = model.unwrap_try(0, 512, ratio=0, res_thresh=2048)
    assert (result.emin, result.dist_a, result.dist_b, result.passed) == (2048, 512, 17920, True)


def test_retry_choice():
    first = model.TryResult(np.array([300, 300, 300]), np.array([1, 1, 1]), np.array([2, 2, 2]),
                            np.array([False, False, False]))
    second = model.TryResult(np.array([100, 299, 300]), np.array([3, 3, 3]), np.array([4, 4, 4]),
                             np.array([True, False, False]))
    chosen, retried = model.choose_try(first, second)
    assert retried.tolist() == [True, True, False]
    assert chosen.dist_a.tolist() == [3, 3, 1]
    assert chosen.passed.tolist() == [True, False, False]


def test_lane_tie_and_frame_edge():
    # Flat frames tie every valid lane at SAD 0. Inside the frame lane 0 (-2, -4) wins and lane 1
    # comes second. In the corner block only dy >= 0 and dx >= 0 are inside, so lanes 22 (0, 0)
    # and 23 (0, 1) are the first two. The last block row and column are 59 and 39 at 320x240,
    # 119 and 79 at 640x480.
    for height, width in FRAME_SIZES:
        last_row = height // 4 - 1
        last_column = width // 8 - 1
        flat = np.zeros((height, width), dtype=np.int64)
        blocks = model.match_blocks(flat, flat, search_x=4)
        assert (blocks.best_lane[10, 10], blocks.runner_lane[10, 10]) == (0, 1)
        assert (blocks.best_lane[0, 0], blocks.runner_lane[0, 0]) == (22, 23)
        assert (blocks.best_lane[last_row, last_column], blocks.runner_lane[last_row, last_column]) == (0, 1)
        assert (blocks.best_lane[last_row, 0], blocks.runner_lane[last_row, 0]) == (4, 5)


def test_vector_outside_frame_excluded():
    # The second frame is the first moved one column right, so vector (0, 1) is exact (lane 23),
    # except in the last block column, where it reaches column 320 (640 at 640x480).
    for height, width in FRAME_SIZES:
        last = width // 8 - 1
        random = np.random.default_rng(1)
        i1 = random.integers(0, 256, (height, width))
        i2 = np.empty_like(i1)
        i2[:, 1:] = i1[:, :-1]
        i2[:, 0] = random.integers(0, 256, height)
        blocks = model.match_blocks(i1, i2, search_x=4)
        assert (blocks.best_lane[:, :last] == 23).all()
        assert (blocks.best_sad[:, :last] == 0).all()
        assert (blocks.best_lane[:, last] != 23).all()
        assert (blocks.runner_lane[:, last] != 23).all()
        assert (blocks.best_sad[:, last] > 0).all()


def test_vote():
    # Pixel (0, 1) picks B (3000) over its A (7000). The centre then counts that output, so its
    # votes are five for B (3000) against three for A (6000). Had it counted the A of (0, 1), the
    # centre would have tied at four and kept A. Pixel (0, 0) ties one to one and keeps A.
    dist_a = np.array([[3000, 7000, 3000],
                       [3000, 6000, 3000],
                       [6000, 6000, 6000]])
    dist_b = np.array([[9000, 3000, 9000],
                       [9000, 3000, 9000],
                       [9000, 9000, 9000]])
    dist, pick_b, votes_a, votes_b = model.vote(dist_a, dist_b)
    assert dist.tolist() == [[3000, 3000, 3000], [3000, 3000, 3000], [6000, 6000, 6000]]
    assert pick_b.tolist() == [[False, True, False], [False, True, False], [False, False, False]]
    assert (votes_a[0, 0], votes_b[0, 0]) == (1, 1)
    assert (votes_a[0, 1], votes_b[0, 1]) == (1, 4)
    assert (votes_a[1, 1], votes_b[1, 1]) == (3, 5)


def test_confidence_bits():
    # The largest RES_THRESH passes every try, so the intensity alone sets bits 4:0.
    random = np.random.default_rng(2)
    shape = (model.HEIGHT, model.WIDTH)
    phase = random.integers(0, 4096, shape)
    amp = np.full(shape, 100)
    amp[0, 0] = 60
    dist, conf = model.process_frame(phase, amp, phase, amp, ratio=0, res_thresh=0x1FFFF, amp_min=16)
    # Intensity 25 gives 25 >> 3 = 3. At (0, 0) both frames match and 15 is below AMP_MIN.
    assert (conf >> 7 == 1).all()
    assert (conf[1:, :] & 0x1F == 3).all()
    assert conf[0, 0] & 0x1F == 0

    # The field follows the second-frequency sample, not the first frequency
    second_amp = np.full(shape, 200)
    dist, conf = model.process_frame(phase, amp, phase, second_amp, ratio=0, res_thresh=0x1FFFF, amp_min=16)
    assert (conf & 0x1F == 6).all()


def test_confidence_of_failed_try():
    # First frequency at phase 0, second at 4092 on even columns and 4095 on odd ones, intensity 200
    # everywhere. Pair (1, 0) is best on both and leaves |12288 - 16368| = 4080 on even columns and
    # |12288 - 16380| = 4092 on odd ones. All lanes tie, so from block (1, 1) on the first try reads
    # column c - 3 (lane 0) and the retry column c - 2 (lane 1). A pixel in an even column fails its
    # first try and retries on an even column, one in an odd column reads an even column at once.
    # Both end at distance (12288 + 16368) >> 2 = 7164, and every neighbour votes for it.
    shape = (model.HEIGHT, model.WIDTH)
    first_phase = np.zeros(shape, dtype=np.int64)
    second_phase = np.where(np.arange(model.WIDTH) % 2 == 0, 4092, 4095) * np.ones(shape, dtype=np.int64)
    amp = np.full(shape, 800)
    inside = (slice(4, None), slice(8, None))
    even = (slice(4, None), slice(8, None, 2))
    odd = (slice(4, None), slice(9, None, 2))

    # At RES_THRESH 4080 every chosen try passes and bits 4:0 give 200 >> 3 = 25.
    dist, conf = model.process_frame(first_phase, amp, second_phase, amp, ratio=0, res_thresh=4080, amp_min=16)
    assert (dist[inside] == 7164).all()
    assert (conf[even] == 0xD9).all()
    assert (conf[odd] == 0x99).all()

    # One below, both tries fail. Even columns still take the retry (4080 < 4092), and bits 4:0 read 0
    # although the intensity is far above AMP_MIN.
    dist, conf = model.process_frame(first_phase, amp, second_phase, amp, ratio=0, res_thresh=4079, amp_min=16)
    assert (dist[inside] == 7164).all()
    assert (conf[even] == 0x40).all()
    assert (conf[odd] == 0x00).all()


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    failures = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failures += 1
            print(f"FAIL {test.__name__} {error}")
        else:
            print(f"pass {test.__name__}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
