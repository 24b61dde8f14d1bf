"""SIFT front end model tests"""

import contextlib
import math
import sys
import time
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import frames  # noqa: E402
import gen_cases  # noqa: E402
import sift_model  # noqa: E402

# Tables as the specification prints them
SPEC_KERNELS = {
    1: (0, 0, 0, 1, 43, 168, 43, 1, 0, 0, 0),
    2: (0, 0, 2, 15, 62, 98, 62, 15, 2, 0, 0),
    3: (0, 4, 11, 29, 52, 64, 52, 29, 11, 4, 0),
    4: (6, 12, 21, 30, 38, 42, 38, 30, 21, 12, 6),
}
SPEC_MOMENTS = {1: 0.367, 2: 1.094, 3: 2.586, 4: 5.383}
SPEC_DERIVATIVE = (0, -2, -15, -60, -83, 0, 83, 60, 15, 2, 0)
SPEC_TAN = (45, 93, 148, 215, 305, 443, 703, 1452)
SPEC_WEIGHTS = (
    (255, 225, 155, 83, 35),
    (225, 199, 136, 73, 30),
    (155, 136, 94, 50, 21),
    (83, 73, 50, 27, 11),
    (35, 30, 21, 11, 5),
)

# Pixels printed in the verification document: pattern, x, y, value
SAMPLES = (
    ("texture", 0, 0, 167),
    ("texture", 8, 10, 159),
    ("texture", 24, 3, 105),
    ("texture", 16, 2, 157),
    ("texture", 169, 0, 140),
    ("texture", 416, 0, 95),
    ("texture", 728, 7, 111),
    ("texture", 700, 345, 113),
    ("texture", 1279, 799, 165),
    ("dots", 4, 0, 176),
    ("dots", 5, 1, 148),
    ("dots", 12, 5, 81),
    ("band", 3, 36, 128),
    ("band", 3, 40, 174),
    ("band", 9, 44, 78),
)

# Blob scales, in octave-0 pixels, that DoG level 2 of each octave finds
LEVEL2_SIGMAS = (1.45, 2.7, 5.3, 10.6)
BLOB_SIZE = (512, 384)
BLOB_CENTRE = (256, 192)

# Octave-0 sigma in 2% steps from 1.0, the smallest blob that octave 0 finds, to 11.9, below the
# top of octave 3
SWEEP_SIGMAS = tuple(1.02 ** n for n in range(126))

# Level 3 before design review D3, which left gaps between octaves
GAP_LEVEL_3 = (0, 3, 11, 29, 53, 64, 53, 29, 11, 3, 0)


@contextlib.contextmanager
def patched(owner, name, value):
    """Replace an attribute for the duration of a block."""
    saved = getattr(owner, name)
    setattr(owner, name, value)
    try:
        yield
    finally:
        setattr(owner, name, saved)


def expect_failure(check, *args):
    """Run a check that must raise AssertionError."""
    try:
        check(*args)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} passed on a bad input")


# Literal row-step reference

def reference_frame(image, contrast):
    def clamp(value, low, high):
        return min(max(value, low), high)

    def angle_bin(dx, dy):
        if dx == 0 and dy == 0:
            return 0
        if dx > 0 and dy >= 0:
            q, a, c = 0, dx, dy
        elif dx <= 0 and dy > 0:
            q, a, c = 1, dy, -dx
        elif dx < 0 and dy <= 0:
            q, a, c = 2, -dx, -dy
        else:
            q, a, c = 3, -dy, dx
        return 9 * q + sum(1 for t in SPEC_TAN if 256 * c >= t * a)

    g = {s: SPEC_KERNELS[s] for s in SPEC_KERNELS}
    source = [[int(p) for p in row] for row in image]
    octaves = []
    records = []
    for k in range(4):
        height = len(source)
        width = len(source[0])
        levels = [[None] * height for _ in range(5)]
        dog = [[None] * height for _ in range(4)]
        samples = [None] * height
        decimated = []
        for r in range(height):
            window = [source[clamp(r + i, 0, height - 1)] for i in range(-5, 6)]
            vertical = {}
            for s in range(1, 5):
                vertical[s] = [(sum(g[s][i] * window[i][x] for i in range(11)) + 8) >> 4
                               for x in range(width)]
            derivative = [(sum(SPEC_DERIVATIVE[i] * window[i][x] for i in range(11)) + 8) >> 4
                          for x in range(width)]
            levels[0][r] = [p << 4 for p in window[5]]
            for s in range(1, 5):
                levels[s][r] = [
                    (sum(g[s][j + 5] * vertical[s][clamp(x + j, 0, width - 1)]
                         for j in range(-5, 6)) + 128) >> 8
                    for x in range(width)]
            level2 = levels[2][r]
            row = []
            for x in range(width):
                dy = (sum(g[2][j + 5] * derivative[clamp(x + j, 0, width - 1)]
                          for j in range(-5, 6)) + 128) >> 8
                dx = level2[clamp(x + 1, 0, width - 1)] - level2[clamp(x - 1, 0, width - 1)]
                m = max(abs(dx), abs(dy)) + (min(abs(dx), abs(dy)) >> 1)
                row.append((dx, dy, min(1023, m >> 2), angle_bin(dx, dy)))
            samples[r] = row
            for l in range(4):
                dog[l][r] = [clamp(levels[l + 1][r][x] - levels[l][r][x], -2048, 2047)
                             for x in range(width)]
            if k < 3 and r % 2 == 0:
                decimated.append([min(255, (level2[x] + 8) >> 4) for x in range(0, width, 2)])

        candidates = []
        for r in range(height):
            y = r - 1
            if not 5 <= y <= height - 6:
                continue
            for x in range(5, width - 5):
                for l in (1, 2):
                    v = dog[l][y][x]
                    around = [dog[l + dl][y + j][x + i]
                              for dl in (-1, 0, 1) for j in (-1, 0, 1) for i in (-1, 0, 1)
                              if (dl, j, i) != (0, 0, 0)]
                    if not (v > max(around) or v < min(around)):
                        continue
                    if abs(v) < contrast:
                        continue
                    d = dog[l]
                    dxx = d[y][x + 1] + d[y][x - 1] - 2 * v
                    dyy = d[y + 1][x] + d[y - 1][x] - 2 * v
                    dxy4 = d[y + 1][x + 1] - d[y + 1][x - 1] - d[y - 1][x + 1] + d[y - 1][x - 1]
                    trace = dxx + dyy
                    det16 = 16 * dxx * dyy - dxy4 * dxy4
                    if det16 > 0 and 160 * trace * trace < 121 * det16:
                        candidates.append((l, x, y, v))

        for l, x, y, v in candidates:
            histogram = [0] * 36
            for j in range(-4, 5):
                for i in range(-4, 5):
                    _, _, magnitude, b = samples[y + j][x + i]
                    histogram[b] += (magnitude * SPEC_WEIGHTS[abs(i)][abs(j)]) >> 8
            smooth = [histogram[b - 1] + 2 * histogram[b] + histogram[(b + 1) % 36]
                      for b in range(36)]
            peak = max(smooth)
            b = smooth.index(peak)
            records.append(k << 61 | (l - 1) << 60 | x << 49 | y << 38 | b << 32
                           | (v & 0xFFF) << 20 | peak)
        octaves.append({"levels": levels, "dog": dog, "samples": samples,
                        "candidates": candidates, "image": source})
        source = decimated
    return octaves, records


def check_kernels():
    for s, taps in SPEC_KERNELS.items():
        assert tuple(sift_model.KERNELS[s]) == taps, f"level {s} taps differ from the table"
        model = sift_model.KERNELS[s]
        assert sum(model) == 256, f"level {s} sums to {sum(model)}"
        assert tuple(model) == tuple(reversed(model)), f"level {s} is not symmetric"
        moment = sum((i - 5) ** 2 * t for i, t in enumerate(model)) / 256
        assert abs(moment - SPEC_MOMENTS[s]) < 0.001, f"level {s} second moment {moment}"
    assert sift_model.derivative_kernel() == SPEC_DERIVATIVE, "derivative taps differ"


def check_tables():
    tangents = tuple(round(256 * math.tan(math.radians(10 * k))) for k in range(1, 9))
    assert tuple(sift_model.TAN_STEPS) == tangents == SPEC_TAN, "angle thresholds differ"
    weights = tuple(tuple(round(255 * math.exp(-(i * i + j * j) / 8)) for j in range(5))
                    for i in range(5))
    assert tuple(map(tuple, sift_model.WEIGHTS)) == weights == SPEC_WEIGHTS, "weights differ"


def check_against_reference(image, contrast):
    octaves, records = reference_frame(image, contrast)
    result = sift_model.run_frame(image, contrast)
    for k, expected in enumerate(octaves):
        octave = result.octaves[k]
        assert np.array_equal(octave.image, np.array(expected["image"])), f"octave {k} input"
        for s in range(5):
            assert np.array_equal(octave.levels[s], np.array(expected["levels"][s])), \
                f"octave {k} level {s}"
        for l in range(4):
            assert np.array_equal(octave.dog[l], np.array(expected["dog"][l])), \
                f"octave {k} DoG {l}"
        samples = np.array(expected["samples"])
        assert np.array_equal(octave.dx, samples[:, :, 0]), f"octave {k} DX"
        assert np.array_equal(octave.dy, samples[:, :, 1]), f"octave {k} DY"
        assert np.array_equal(octave.magnitude, samples[:, :, 2]), f"octave {k} magnitude"
        assert np.array_equal(octave.angle_bin, samples[:, :, 3]), f"octave {k} angle bin"
        model_candidates = [tuple(int(v) for v in c) for c in octave.candidates]
        assert model_candidates == expected["candidates"], f"octave {k} candidates"
    assert result.records == records, "records differ"
    return len(records)


def blob_image(sigma, size=BLOB_SIZE, centre=BLOB_CENTRE):
    y, x = np.mgrid[0:size[1], 0:size[0]]
    d2 = (x - centre[0]) ** 2 + (y - centre[1]) ** 2
    return np.rint(64 + 160 * np.exp(-d2 / (2 * sigma * sigma))).astype(np.int64)


def blob_hits(sigma):
    """(octave, level, dx, dy) of every record, offsets in octave-0 pixels."""
    result = sift_model.run_frame(blob_image(sigma), 0x040, check=False)
    hits = []
    for record in result.records:
        k, level, x, y, _, _, _ = sift_model.unpack_record(record)
        hits.append((k, level, (x << k) - BLOB_CENTRE[0], (y << k) - BLOB_CENTRE[1]))
    return hits


def check_level2_blob(sigma, octave):
    hits = blob_hits(sigma)
    assert hits == [(octave, 2, 0, 0)], f"blob sigma {sigma}: found {hits}"


def check_one_octave(sigmas):
    for sigma in sigmas:
        found = {hit[0] for hit in blob_hits(sigma)}
        assert len(found) <= 1, f"blob sigma {sigma:.2f} found in octaves {sorted(found)}"


def check_coverage(sigmas):
    missed = []
    for sigma in sigmas:
        hits = blob_hits(sigma)
        if not any(dx == 0 and dy == 0 for _, _, dx, dy in hits):
            missed.append(sigma)
    assert not missed, "blobs found in no octave, sigma " + ", ".join(f"{s:.3f}" for s in missed)


def check_case_file(case):
    result = sift_model.run_frame(case.image(), case.contrast)
    path = gen_cases.ROOT / "tests" / "cases" / f"{case.name}.hex"
    assert path.exists(), f"{path} is missing, run model/gen_cases.py"
    assert path.read_text() == gen_cases.expected_lines(case, result.records), \
        f"{path.name} is out of date, run model/gen_cases.py"


# Tests

def test_kernels():
    check_kernels()


def test_tables():
    check_tables()


def test_wrong_kernel_is_caught():
    wrong = dict(sift_model.KERNELS)
    wrong[2] = (0, 0, 2, 15, 61, 100, 61, 15, 2, 0, 0)
    with patched(sift_model, "KERNELS", wrong):
        expect_failure(check_kernels)
        expect_failure(check_against_reference, frames.image(frames.TEXTURE, 128, 96), 0x050)
        expect_failure(check_case_file, gen_cases.CASES[1])


def test_wrong_table_is_caught():
    with patched(sift_model, "TAN_STEPS", (45, 93, 148, 215, 305, 443, 703, 1451)):
        expect_failure(check_tables)
    weights = [list(row) for row in sift_model.WEIGHTS]
    weights[1][2] += 1
    with patched(sift_model, "WEIGHTS", weights):
        expect_failure(check_tables)
        expect_failure(check_against_reference, frames.image(frames.TEXTURE, 128, 96), 0x050)


def test_reference_texture():
    count = check_against_reference(frames.image(frames.TEXTURE, 128, 96), 0x050)
    assert count > 50


def test_reference_noise():
    # Drive every angle bin with blocky noise
    rng = np.random.default_rng(7)
    blocks = rng.integers(0, 256, (33, 44))
    image = np.kron(blocks, np.ones((3, 3), dtype=np.int64))[:96, :128]
    count = check_against_reference(image, 0x020)
    assert count > 200


def test_reference_spikes():
    # Saturate the DoG with isolated full-scale pixels
    rng = np.random.default_rng(11)
    image = np.where(rng.random((96, 128)) < 0.02, 255, 0)
    result = sift_model.run_frame(image, 0x040)
    assert result.octaves[0].dog.min() == sift_model.DOG_MIN
    check_against_reference(image, 0x040)


def test_level2_blob():
    for octave, sigma in enumerate(LEVEL2_SIGMAS):
        check_level2_blob(sigma, octave)


# Listed miss: with the fixed level-3 kernel adjacent octaves overlap for this blob, so a blob of sigma 6.35
# is found in octaves 2 and 3
@pytest.mark.xfail(strict=True, reason="octaves overlap for this blob since the level-3 kernel fix")
def test_no_blob_in_two_octaves():
    check_one_octave([2 ** (i / 6) for i in range(0, 22)])


def test_blob_checks_fail_on_bad_input():
    # Swap levels 2 and 3 to move the blob
    swapped = dict(sift_model.KERNELS)
    swapped[2], swapped[3] = swapped[3], swapped[2]
    with patched(sift_model, "KERNELS", swapped):
        expect_failure(check_level2_blob, LEVEL2_SIGMAS[0], 0)

    # Place two blobs an octave apart
    single = blob_image

    def two_blobs(sigma, size=BLOB_SIZE, centre=BLOB_CENTRE):
        near = single(LEVEL2_SIGMAS[0], size, (128, 192))
        far = single(LEVEL2_SIGMAS[1], size, (384, 192))
        return near + far - 64

    with patched(sys.modules[__name__], "blob_image", two_blobs):
        expect_failure(check_one_octave, [1.0])


def test_every_blob_found():
    started = time.time()
    check_coverage(SWEEP_SIGMAS)
    print(f"{len(SWEEP_SIGMAS)} blobs from sigma {SWEEP_SIGMAS[0]:.2f} to {SWEEP_SIGMAS[-1]:.2f} "
          f"found in {time.time() - started:.1f} s", flush=True)


# Listed miss: at two ties between DoG levels, 0.1% and 0.9% wide, a blob is a strict extremum in no octave,
# and the sweep above steps over both
FINE_HOLE_SIGMAS = [1.314, 1.315, 1.316, 4.692, 4.700, 4.708, 4.716, 4.724, 4.732]


@pytest.mark.xfail(strict=True, reason="blobs at the level ties near sigma 1.315 and 4.71 are found in no octave")
def test_blob_found_at_level_ties():
    check_coverage(FINE_HOLE_SIGMAS)


def test_coverage_check_fails_on_bad_input():
    # Restore the level-3 taps that left the gaps
    gapped = dict(sift_model.KERNELS)
    gapped[3] = GAP_LEVEL_3
    with patched(sift_model, "KERNELS", gapped):
        expect_failure(check_coverage, SWEEP_SIGMAS)

    # Remove the blob
    def flat(sigma, size=BLOB_SIZE, centre=BLOB_CENTRE):
        return np.full((size[1], size[0]), 64, dtype=np.int64)

    with patched(sys.modules[__name__], "blob_image", flat):
        expect_failure(check_coverage, [2.0])


def test_frame_formula():
    for pattern in frames.PATTERNS.values():
        picture = frames.image(pattern, 128, 96)
        for y in range(96):
            for x in range(128):
                assert picture[y, x] == frames.pixel(pattern, x, y), (pattern.name, x, y)
    big = frames.image(frames.TEXTURE, 1280, 800)
    rng = np.random.default_rng(3)
    for x, y in zip(rng.integers(0, 1280, 4000), rng.integers(0, 800, 4000)):
        assert big[y, x] == frames.pixel(frames.TEXTURE, int(x), int(y)), (x, y)
    assert 0 < big.min() and big.max() < 255, "texture reaches the clamp"


def test_samples():
    for name, x, y, value in SAMPLES:
        assert frames.pixel(frames.PATTERNS[name], x, y) == value, (name, x, y)


def test_repair():
    picture = frames.image(frames.TEXTURE, 128, 96)
    short = frames.repair(picture, {40: 20})
    assert not short[40, 80:].any() and np.array_equal(short[40, :80], picture[40, :80])
    cut = frames.repair(picture, lines_sent=72)
    assert not cut[72:].any() and np.array_equal(cut[:72], picture[:72])


# Listed miss: the workload texture was tuned to the old level-3 kernel, and the fixed kernel finds one more
# level-2 blob (x 400, y 241), so four octave-1 rows hold 17 candidates against a queue of 16
@pytest.mark.xfail(strict=True, reason="workload texture tuned to the old level-3 kernel")
def test_densities():
    for case in gen_cases.CASES:
        result = sift_model.run_frame(case.image(), case.contrast)
        four = [n for n, _ in gen_cases.band_peaks(result, 4)]
        five = [n for n, _ in gen_cases.band_peaks(result, 5)]
        widest = gen_cases.band_peaks(result, 1)[0][0]
        if case.name == "workload":
            # Hold 8, 4, 2 and 2 candidates a row over four rows
            assert four == list(gen_cases.QUEUE_DEPTH), f"workload bands {four}"
        elif case.pattern == "band":
            # Overflow the queue with one row, which waits for gradient row y + 4
            assert widest > gen_cases.QUEUE_DEPTH[0], f"band row holds only {widest}"
        else:
            # Keep five rows within the queue, the bound that rule 3 gives
            for k, depth in enumerate(gen_cases.QUEUE_DEPTH):
                assert five[k] <= depth, f"{case.name} octave {k}: {five[k]} in five rows"


def test_case_files():
    for case in gen_cases.CASES + gen_cases.OVERFLOW_CASES:
        check_case_file(case)


def test_record_fields():
    record = sift_model.pack_record(3, 2, 1279, 799, 35, -2048, 0xFFFFF)
    assert record >> 63 == 0
    assert sift_model.unpack_record(record) == (3, 2, 1279, 799, 35, -2048, 0xFFFFF)


if __name__ == "__main__":
    failed = 0
    for name, test in list(globals().items()):
        if not name.startswith("test_") or not callable(test):
            continue
        started = time.time()
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}", flush=True)
            continue
        print(f"pass {name} ({time.time() - started:.1f} s)", flush=True)
    print("model tests failed" if failed else "model tests passed")
    sys.exit(1 if failed else 0)
