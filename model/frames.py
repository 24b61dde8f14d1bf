"""Bench frame patterns"""

import math
from dataclasses import dataclass
from functools import cache
from pathlib import Path

import numpy as np

MASK32 = 0xFFFFFFFF
BASE = 128

# Ring targets sit every RING_PITCH columns on row RING_ROW, the first at column RING_PITCH / 2
ROOT = Path(__file__).resolve().parent.parent
RINGS_PATH = ROOT / "tests" / "cases" / "rings.hex"
RING_PITCH = 128
RING_ROW = 48


@dataclass(frozen=True)
class Layer:
    """Staggered lattice of biquadratic blobs, in octave-0 pixels."""

    cell_width: int
    cell_height: int
    phase_step: int
    offset: int
    small: int
    large: int
    amplitude: int


@dataclass(frozen=True)
class Pattern:
    name: str
    layers: tuple
    first_row: int = 0
    last_row: int = 799
    rings: bool = False


TEXTURE = Pattern("texture", (
    Layer(16, 10, 3, 0, 6, 10, 32),
    Layer(32, 24, 2, 16, 26, 36, 32),
    Layer(64, 40, 12, 16, 100, 160, 32),
    Layer(64, 80, 24, 48, 380, 620, 28),
))

DOTS = Pattern("dots", (Layer(8, 5, 0, 0, 6, 6, 48),))

BAND = Pattern("band", (Layer(6, 4, 0, 0, 6, 6, 48),), first_row=40, last_row=55)

RINGS = Pattern("rings", (), rings=True)

PATTERNS = {pattern.name: pattern for pattern in (TEXTURE, DOTS, BAND, RINGS)}


def noise(x, y):
    """Hash noise -2..1 of one pixel."""
    h = (x * 0x9E3779B1 + y * 0x85EBCA6B) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    return (h >> 30) - 2


def blob(layer, x, y):
    """Signed contribution of one layer to pixel (x, y)."""
    u = x + layer.offset
    strip = u // layer.cell_width
    phase = (strip * layer.phase_step) % layer.cell_height
    dx = u % layer.cell_width - layer.cell_width // 2
    t = y + layer.cell_height + layer.cell_height // 2 - phase
    dy = t % layer.cell_height - layer.cell_height // 2
    r2 = layer.large if (t // layer.cell_height) & 1 else layer.small
    d2 = dx * dx + dy * dy
    if d2 >= r2:
        return 0
    value = layer.amplitude * (r2 - d2) ** 2 // (r2 * r2)
    return -value if strip & 1 else value


@cache
def ring_levels():
    """Pixel of every ring of a target, from the generated file."""
    lines = RINGS_PATH.read_text().splitlines()
    return tuple(int(line, 16) for line in lines if line and not line.startswith("//"))


def ring_radius(dx, dy):
    """Integer square root of dx^2 + dy^2, elementwise."""
    square = dx * dx + dy * dy
    radius = np.floor(np.sqrt(square)).astype(np.int64)
    radius -= radius * radius > square
    radius += (radius + 1) * (radius + 1) <= square
    return radius


def ring_image(levels, width, height):
    """Frame of ring targets with the given ring pixels and no noise."""
    y, x = np.mgrid[0:height, 0:width].astype(np.int64)
    radius = ring_radius(x % RING_PITCH - RING_PITCH // 2, y - RING_ROW)
    picture = np.full((height, width), BASE, dtype=np.int64)
    inside = radius < len(levels)
    picture[inside] = np.asarray(levels, dtype=np.int64)[radius[inside]]
    return picture


def pixel(pattern, x, y):
    """One pixel, computed the way the testbench computes it."""
    if pattern.rings:
        radius = math.isqrt((x % RING_PITCH - RING_PITCH // 2) ** 2 + (y - RING_ROW) ** 2)
        return ring_levels()[radius] if radius < len(ring_levels()) else BASE
    value = BASE + noise(x, y)
    if pattern.first_row <= y <= pattern.last_row:
        value += sum(blob(layer, x, y) for layer in pattern.layers)
    return min(255, max(0, value))


def _noise_array(x, y):
    h = (x.astype(np.uint64) * 0x9E3779B1 + y.astype(np.uint64) * 0x85EBCA6B) & MASK32
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x2C1B3C6D)) & MASK32
    h ^= h >> np.uint64(12)
    return (h >> np.uint64(30)).astype(np.int64) - 2


def _blob_array(layer, x, y):
    u = x + layer.offset
    strip = u // layer.cell_width
    phase = (strip * layer.phase_step) % layer.cell_height
    dx = u % layer.cell_width - layer.cell_width // 2
    t = y + layer.cell_height + layer.cell_height // 2 - phase
    dy = t % layer.cell_height - layer.cell_height // 2
    r2 = np.where((t // layer.cell_height) & 1, layer.large, layer.small)
    d2 = dx * dx + dy * dy
    value = np.where(d2 < r2, layer.amplitude * (r2 - d2) ** 2 // (r2 * r2), 0)
    return np.where(strip & 1, -value, value)


def image(pattern, width, height):
    """Whole frame as an int64 array [row, column]."""
    if pattern.rings:
        return ring_image(ring_levels(), width, height)
    y, x = np.mgrid[0:height, 0:width].astype(np.int64)
    value = BASE + _noise_array(x, y)
    inside = (y >= pattern.first_row) & (y <= pattern.last_row)
    for layer in pattern.layers:
        value += np.where(inside, _blob_array(layer, x, y), 0)
    return np.clip(value, 0, 255)


def repair(frame, short_lines=None, lines_sent=None):
    """Frame as the pixel input completes it with zero pixels.

    short_lines maps a line to the beats it carried before its early tlast,
    and lines_sent is the number of whole lines before an early tuser.
    """
    fixed = frame.copy()
    for line, beats in (short_lines or {}).items():
        fixed[line, 4 * beats:] = 0
    if lines_sent is not None:
        fixed[lines_sent:, :] = 0
    return fixed
