"""SIFT front end reference model"""

from dataclasses import dataclass, field

import numpy as np

OCTAVES = 4
RADIUS = 5
BORDER = 5
DOG_MIN = -2048
DOG_MAX = 2047

# Gaussian taps, i = -5..5
# Level 3 carries a little more variance than level 2 plus four times level 1, so that it
# reaches the next octave's level-1 scale. Adjacent octaves then overlap for a strong blob, but a
# weak one can still fall into a narrow hole at an octave boundary.
KERNELS = {
    1: (0, 0, 0, 1, 43, 168, 43, 1, 0, 0, 0),
    2: (0, 0, 2, 15, 62, 98, 62, 15, 2, 0, 0),
    3: (0, 4, 11, 29, 52, 64, 52, 29, 11, 4, 0),
    4: (6, 12, 21, 30, 38, 42, 38, 30, 21, 12, 6),
}

# 256 tan(10k degrees), k = 1..8
TAN_STEPS = (45, 93, 148, 215, 305, 443, 703, 1452)

# Orientation weight w[|i|][|j|]
WEIGHTS = (
    (255, 225, 155, 83, 35),
    (225, 199, 136, 73, 30),
    (155, 136, 94, 50, 21),
    (83, 73, 50, 27, 11),
    (35, 30, 21, 11, 5),
)

BINS = 36
WINDOW = 4


def derivative_kernel():
    """Vertical derivative taps dg[i] = g_2[i-1] - g_2[i+1]."""
    taps = KERNELS[2]
    padded = (0,) + tuple(taps) + (0,)
    return tuple(padded[i] - padded[i + 2] for i in range(2 * RADIUS + 1))


@dataclass
class Octave:
    """Intermediate arrays of one octave, indexed [row, column]."""

    index: int
    image: np.ndarray
    levels: list = field(default_factory=list)
    dog: np.ndarray = None
    dx: np.ndarray = None
    dy: np.ndarray = None
    magnitude: np.ndarray = None
    angle_bin: np.ndarray = None
    candidates: list = field(default_factory=list)


@dataclass
class Frame:
    octaves: list
    records: list

    def candidate_rows(self, octave):
        """Candidates of one octave counted per DoG row."""
        height = self.octaves[octave].image.shape[0]
        counts = np.zeros(height, dtype=np.int64)
        for candidate in self.octaves[octave].candidates:
            counts[candidate[2]] += 1
        return counts


def _clamped_rows(height, offset):
    return np.clip(np.arange(height) + offset, 0, height - 1)


def vertical_pass(image, taps):
    """(sum g[i] P[r+i] + 8) >> 4 with clamped rows."""
    height = image.shape[0]
    total = np.zeros(image.shape, dtype=np.int64)
    for i, tap in enumerate(taps):
        if tap:
            total += tap * image[_clamped_rows(height, i - RADIUS), :]
    return (total + 8) >> 4


def horizontal_pass(rows, taps):
    """(sum g[j] V[x+j] + 128) >> 8 with clamped columns."""
    width = rows.shape[1]
    total = np.zeros(rows.shape, dtype=np.int64)
    for j, tap in enumerate(taps):
        if tap:
            total += tap * rows[:, _clamped_rows(width, j - RADIUS)]
    return (total + 128) >> 8


def angle_bins(dx, dy):
    """Angle bin 9q + n of every gradient, 0 for a zero vector."""
    conditions = [
        (dx > 0) & (dy >= 0),
        (dx <= 0) & (dy > 0),
        (dx < 0) & (dy <= 0),
        (dx >= 0) & (dy < 0),
    ]
    quadrant = np.select(conditions, [0, 1, 2, 3], default=-1)
    a = np.select(conditions, [dx, dy, -dx, -dy], default=0)
    c = np.select(conditions, [dy, -dx, -dy, dx], default=0)
    steps = np.zeros(dx.shape, dtype=np.int64)
    for tangent in TAN_STEPS:
        steps += (256 * c >= tangent * a).astype(np.int64)
    return np.where(quadrant < 0, 0, 9 * quadrant + steps)


def gradient_samples(level2, deriv_v):
    """DX, DY, magnitude M and angle bin of one octave's level 2."""
    width = level2.shape[1]
    right = level2[:, _clamped_rows(width, 1)]
    left = level2[:, _clamped_rows(width, -1)]
    dx = right - left
    dy = horizontal_pass(deriv_v, KERNELS[2])
    ax = np.abs(dx)
    ay = np.abs(dy)
    m = np.maximum(ax, ay) + (np.minimum(ax, ay) >> 1)
    magnitude = np.minimum(1023, m >> 2)
    return dx, dy, magnitude, angle_bins(dx, dy)


def scale_space(image):
    """Levels 0..4, saturated DoG levels 0..3 and V_d of one octave."""
    pixels = image.astype(np.int64)
    levels = [pixels << 4]
    for s in range(1, 5):
        levels.append(horizontal_pass(vertical_pass(pixels, KERNELS[s]), KERNELS[s]))
    dog = np.stack([np.clip(levels[l + 1] - levels[l], DOG_MIN, DOG_MAX) for l in range(4)])
    deriv_v = vertical_pass(pixels, derivative_kernel())
    return levels, dog, deriv_v


def find_candidates(dog, contrast):
    """(level, x, y, v) of every candidate, row-major, level 1 first."""
    _, height, width = dog.shape
    rows = slice(BORDER, height - BORDER)
    cols = slice(BORDER, width - BORDER)
    found = []
    if height - 2 * BORDER <= 0 or width - 2 * BORDER <= 0:
        return found

    def shifted(level, j, i):
        return dog[level, BORDER + j:height - BORDER + j, BORDER + i:width - BORDER + i]

    masks = {}
    for level in (1, 2):
        v = dog[level, rows, cols]
        neighbours = [
            shifted(level + dl, j, i)
            for dl in (-1, 0, 1) for j in (-1, 0, 1) for i in (-1, 0, 1)
            if (dl, j, i) != (0, 0, 0)
        ]
        stack = np.stack(neighbours)
        extremum = (v > stack.max(axis=0)) | (v < stack.min(axis=0))
        strong = np.abs(v) >= contrast

        # Edge response, ratio 10
        dxx = shifted(level, 0, 1) + shifted(level, 0, -1) - 2 * v
        dyy = shifted(level, 1, 0) + shifted(level, -1, 0) - 2 * v
        dxy4 = (shifted(level, 1, 1) - shifted(level, 1, -1)
                - shifted(level, -1, 1) + shifted(level, -1, -1))
        trace = dxx + dyy
        det16 = 16 * dxx * dyy - dxy4 * dxy4
        flat = (det16 > 0) & (160 * trace * trace < 121 * det16)
        masks[level] = extremum & strong & flat

    for level in (1, 2):
        ys, xs = np.nonzero(masks[level])
        for y, x in zip(ys + BORDER, xs + BORDER):
            found.append((y, x, level - 1, int(dog[level, y, x])))
    found.sort()
    return [(level + 1, x, y, v) for y, x, level, v in found]


def orient(magnitude, angle_bin, candidates):
    """Bin and smoothed peak of every candidate's 9x9 histogram."""
    count = len(candidates)
    if count == 0:
        return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)
    xs = np.array([c[1] for c in candidates], dtype=np.int64)
    ys = np.array([c[2] for c in candidates], dtype=np.int64)
    offsets = np.arange(-WINDOW, WINDOW + 1)
    weight = np.array(WEIGHTS, dtype=np.int64)[np.abs(offsets)[:, None], np.abs(offsets)[None, :]]
    rows = ys[:, None, None] + offsets[None, :, None]
    cols = xs[:, None, None] + offsets[None, None, :]
    weighted = (magnitude[rows, cols] * weight[None, :, :]) >> 8
    slots = np.arange(count)[:, None, None] * BINS + angle_bin[rows, cols]
    histogram = np.zeros(count * BINS, dtype=np.int64)
    np.add.at(histogram, slots.ravel(), weighted.ravel())
    histogram = histogram.reshape(count, BINS)
    smoothed = np.roll(histogram, 1, axis=1) + 2 * histogram + np.roll(histogram, -1, axis=1)
    peak = np.argmax(smoothed, axis=1)
    return peak, smoothed[np.arange(count), peak]


def pack_record(octave, level, x, y, angle, value, peak):
    """64-bit keypoint record."""
    return ((octave & 3) << 61 | (level - 1) << 60 | (x & 0x7FF) << 49 | (y & 0x7FF) << 38
            | (angle & 0x3F) << 32 | (value & 0xFFF) << 20 | (peak & 0xFFFFF))


def unpack_record(record):
    """Fields (octave, level, x, y, bin, value, peak) of a keypoint record."""
    value = (record >> 20) & 0xFFF
    if value >= 0x800:
        value -= 0x1000
    return ((record >> 61) & 3, ((record >> 60) & 1) + 1, (record >> 49) & 0x7FF,
            (record >> 38) & 0x7FF, (record >> 32) & 0x3F, value, record & 0xFFFFF)


def check_size(width, height):
    if width % 64 or not 128 <= width <= 1280:
        raise ValueError(f"width {width} is not a multiple of 64 in 128..1280")
    if height % 8 or not 96 <= height <= 800:
        raise ValueError(f"height {height} is not a multiple of 8 in 96..800")


def run_frame(image, contrast=0x040, check=True):
    """Keypoint records and intermediate arrays of one frame."""
    image = np.asarray(image)
    if check:
        check_size(image.shape[1], image.shape[0])
    if image.min() < 0 or image.max() > 255:
        raise ValueError("pixels must be 8-bit")

    octaves = []
    records = []
    source = image.astype(np.int64)
    for k in range(OCTAVES):
        levels, dog, deriv_v = scale_space(source)
        dx, dy, magnitude, angle_bin = gradient_samples(levels[2], deriv_v)
        octave = Octave(k, source, levels, dog, dx, dy, magnitude, angle_bin)
        octave.candidates = find_candidates(dog, contrast)
        peak_bin, peak = orient(magnitude, angle_bin, octave.candidates)
        for (level, x, y, value), angle, top in zip(octave.candidates, peak_bin, peak):
            records.append(pack_record(k, level, int(x), int(y), int(angle), value, int(top)))
        octaves.append(octave)

        # Decimate level 2 into the next octave's input
        source = np.minimum(255, (levels[2][0::2, 0::2] + 8) >> 4)

    return Frame(octaves, records)
