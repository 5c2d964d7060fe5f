# Testbench case generator

import argparse
import dataclasses
import math
import os
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tnr_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = REPOSITORY / "tests" / "cases"
GENERATOR = "model/gen_cases.py"

# Buffers sit in four 64 KB regions above the memory origin. The odd offsets keep
# every base off a 4 KB boundary.
REGION_OFFSETS = [0x0_0040, 0x1_0080, 0x2_00C0, 0x3_0100]
REGION_BYTES = 0x1_0000
MEMORY_SPAN = 0x4_0000


@dataclass
class Case:
    name: str
    summary: str
    width: int
    height: int
    pitch: int
    seed: int
    motion: str
    read_latency: int = 40
    hist_en: int = 1
    luma_shift: int = 2
    chroma_shift: int = 2
    reject_level: int = 255
    write_below_read: bool = False
    history: str = "varied"
    moving_object: bool = True
    error_bursts: list = field(default_factory=list)
    second_table: bool = False
    offer_period: int = None
    pin: tuple = None
    chroma_pins: list = None
    note: str = None
    count_max: list = None


CASES = [
    Case("workload",
         "Head motion over a textured, noisy scene with a moving object and varied history counts.",
         128, 128, 384, 0x5101, "head", read_latency=275),
    Case("still",
         "Still scene with every coordinate on its own pixel, history counts mostly 15 and a few "
         "sparkling pixels.",
         128, 64, 256, 0x5102, "still", luma_shift=3, reject_level=224, write_below_read=True,
         history="still", moving_object=False),
    Case("latency",
         "Smooth motion without a bank conflict, with sources 20 luma rows below the first quad rows "
         "of each stripe.",
         128, 64, 320, 0x5103, "latency", chroma_shift=1),
    Case("conflict",
         "Local stretching up to 1.8 with large per-pixel and per-quad jitter, so that many quads meet "
         "luma and chroma bank conflicts. One quad in each of quad rows 11 to 19 has sources on and "
         "just past the window edges.",
         128, 64, 448, 0x5104, "conflict", luma_shift=3, reject_level=240),
    Case("nohist",
         "First frame with history disabled, so every pixel leaves as the camera value with count 0.",
         128, 64, 256, 0x5105, "head", hist_en=0, write_below_read=True),
    Case("axi_error",
         "Head motion with three read bursts answered by SLVERR.",
         128, 64, 320, 0x5106, "head",
         error_bursts=[("luma", 10, 0), ("chroma", 20, 48), ("luma", 41, 64)]),
    Case("table_write",
         "Head motion with a second luma table that the testbench writes during the frame.",
         128, 64, 384, 0x5107, "head", second_table=True),
]

# Directed window cases, run one after another by the bench's window run
WINDOW_CASES = [
    Case("window_reach_top",
         "Sources 20 luma rows above each pixel with zero fractions, so quad row q reads only window row "
         "q-10, with beats offered at a quarter of the rate and a short read latency so that the fill runs "
         "11 rows ahead.",
         64, 128, 192, 0x5201, "reach_top", read_latency=4, history="window", offer_period=4,
         note="Quad rows 0 to 9, for which 20 rows above lies outside the frame, read window row 0."),
    Case("window_short_stripes",
         "Stripes of one window row, whose last beat must free the row before the next stripe's row "
         "can load.",
         128, 2, 256, 0x5202, "drift", read_latency=20, history="window", offer_period=1),
    Case("window_short_stripes_h64",
         "Stripes of 32 window rows, whose last beat frees the 11 rows the stripe still holds while the "
         "next stripe's top rows load into the freed slots.",
         128, 64, 320, 0x5203, "drift", read_latency=20, history="window", offer_period=1),
    Case("window_stale_stripe",
         "Stripes of one window row with sources on the pixels, so that a beat reading the previous "
         "stripe's row sees history 64 pixels to its left.",
         128, 2, 256, 0x5204, "identity", read_latency=40, history="window", offer_period=1),
    Case("window_stale_stripe_h74",
         "Four stripes of 37 window rows with sources on the pixels, so that at each stripe change slots "
         "0 to 4 still hold the previous stripe's rows 32 to 36.",
         256, 74, 512, 0x5205, "identity", read_latency=40, history="window", offer_period=1),
    Case("window_error_sticky",
         "SLVERR on the burst at x = 0 of luma row 10, and every pixel of quad rows 0 to 15 reads luma "
         "row 10 at x = 40 in the row's other burst, so those pixels must come out rejected.",
         64, 64, 128, 0x5206, "pinned", read_latency=40, history="window", offer_period=1,
         error_bursts=[("luma", 10, 0)], pin=(40, 10, 16),
         note="The rejected chroma pairs are quad row 15's, whose chroma taps reach chroma row 4, outside "
              "its usable rows."),
    Case("window_error_sticky_x32",
         "SLVERR on the burst at x = 32 of luma row 10, and every pixel of quad rows 0 to 15 reads luma "
         "row 10 at x = 8, the mirror of window_error_sticky for the other burst order.",
         64, 64, 128, 0x5207, "pinned", read_latency=40, history="window", offer_period=1,
         error_bursts=[("luma", 10, 32)], pin=(8, 10, 16),
         note="The rejected chroma pairs are quad row 15's, as in window_error_sticky."),
    Case("window_error_chroma",
         "SLVERR on the last burst (pairs 16 to 31) of chroma row 5 and of the frame's last chroma row "
         "31, and quad rows 0 to 15 and 21 to 31 read those rows in pairs 0 to 15, so their chroma is "
         "rejected while their luma blends.",
         64, 64, 192, 0x5208, "chroma_pinned", read_latency=40, history="window", offer_period=1,
         error_bursts=[("chroma", 5, 16), ("chroma", 31, 16)], chroma_pins=[(0, 16, 5), (21, 32, 31)],
         note="The error on chroma row 31 falls on the frame's last burst in address order, so a row "
              "that an error leaves loading would stop the frame before DONE."),
    Case("window_newest_row",
         "The first four beats of each quad row q read the newest usable row q+10 where each of its "
         "luma and chroma bursts ends, with nonzero fractions. The last four beats read the same word "
         "columns in the banks of the next newest row, and the beats between read three to eight luma "
         "banks, changing with the quad row, so that the fill lags by varying amounts.",
         64, 256, 128, 0x5209, "newest_row", read_latency=20, history="window", offer_period=1,
         note="In those first four beats all four pixels read luma rows 2q+20 and 2q+21 with y fractions "
              "of 7 or 8, which keeps their chroma on chroma row q+10 alone. A lower-row pixel whose source "
              "lay 20 rows below its own row would reach luma row 2q+22, outside the usable rows."),
    Case("window_fill_pressure",
         "Each quad spread over four luma rows near its own and two word columns with nonzero fractions, "
         "so every beat reads all eight luma banks while the fill streams and fill writes must be forced.",
         64, 256, 192, 0x520A, "fill_pressure", read_latency=4, history="window", offer_period=1,
         note="A quad's left pixels read columns x and x+1 and its right pixels x+3 and x+4, its upper "
              "pixels rows 2q+s and 2q+s+1 and its lower pixels rows 2q+s+2 and 2q+s+3, with s from -2 to "
              "2, so each beat reads two word columns in all four row banks without a conflict."),
    Case("window_error_parts",
         "SLVERR on one burst of one part of every window row, taking the upper luma row, the lower luma "
         "row and the chroma row in turn, with sources on the pixels, so that each quad row reads only its "
         "own window row and only the failing part comes out rejected.",
         64, 128, 128, 0x520B, "identity", read_latency=40, history="window", offer_period=1,
         error_bursts=[[("luma", 2 * row, 32 * (row // 3 % 2)), ("luma", 2 * row + 1, 32 * (row // 3 % 2)),
                        ("chroma", row, 16 * (row // 3 % 2))][row % 3] for row in range(64)],
         note="Window row k fails in its upper luma row when k mod 3 is 0, in its lower luma row when it is 1 "
              "and in its chroma row when it is 2. Each slot holds two window rows 32 apart, whose failing "
              "parts differ, so the refill must clear the first row's mark."),
    Case("window_cache_refill",
         "Zero fractions, and every quad reads an even chroma row near its own except the last quad of "
         "quad row 1, which reads chroma row 1, and the last quad of quad row 23, which reads the same word "
         "column of chroma row 33 in the same slot. No quad between them reads the odd chroma bank, so "
         "only the refill of slot 1 can drop row 1's word from the chroma word cache.",
         64, 72, 128, 0x520C, "cache_refill", read_latency=20, history="window", offer_period=1,
         note="Both probes read pair 31, word column 11 of the odd chroma bank. A cache that kept row 1's "
              "word would give the quad of quad row 23 the history of row 1."),
]

CASES += WINDOW_CASES

# Count ceiling cases, from release 1.1
# COUNT_MAX holds one value for each frame, and a second value runs a second frame on the first
# frame's write buffers.
COUNT_MAX_CASES = [
    Case("count_max_frames",
         "Two frames of head motion at COUNT_MAX = 5 over varied history counts. The second frame reads "
         "the first frame's write buffers, whose counts the ceiling holds at 5 or below, and writes into "
         "the first frame's read buffers.",
         128, 64, 320, 0x5301, "head", count_max=[5, 5]),
    Case("count_max_lowered",
         "Head motion over history whose counts are all 15, with COUNT_MAX lowered to 2 before START, so "
         "that every count is capped as it is read.",
         128, 64, 384, 0x5302, "head", history="full", count_max=[2]),
    Case("count_max_zero",
         "Head motion over varied history counts with COUNT_MAX = 0, so that every pixel blends at "
         "max(w, RECIP[0]) and stores count 0.",
         128, 64, 256, 0x5303, "head", count_max=[0]),
]

CASES += COUNT_MAX_CASES


# Tables

def ramp_table(knee, full, power):
    table = []
    for index in range(model.TABLE_SIZE):
        if index <= knee:
            table.append(0)
        elif index >= full:
            table.append(255)
        else:
            table.append(round(255 * ((index - knee) / (full - knee)) ** power))
    return table


LUMA_TABLE = ramp_table(2, 24, 2.0)
CHROMA_TABLE = ramp_table(3, 30, 1.5)
SECOND_LUMA_TABLE = [min(255, 24 * index) for index in range(model.TABLE_SIZE)]


# Scene

class Scene:
    def __init__(self, rng, width, height):
        self.phases = rng.uniform(0, 2 * math.pi, 12)
        self.bright = (rng.uniform(0.2, 0.4) * width, rng.uniform(0.2, 0.4) * height)
        self.dark = (rng.uniform(0.6, 0.8) * width, rng.uniform(0.6, 0.8) * height)
        self.radius = 0.08 * min(width, height) + 4

    def wave(self, u, v, fu, fv, phase):
        return np.sin(2 * math.pi * (fu * u + fv * v) + self.phases[phase])

    def disc(self, u, v, centre):
        return (u - centre[0]) ** 2 + (v - centre[1]) ** 2 < self.radius ** 2

    def luma(self, u, v):
        value = 2048.0
        value = value + 650 * self.wave(u, v, 0.021, 0.013, 0)
        value = value + 420 * self.wave(u, v, -0.017, 0.037, 1)
        value = value + 260 * self.wave(u, v, 0.093, 0.061, 2)
        value = value + 150 * self.wave(u, v, 0.19, -0.23, 3)
        checker = self.wave(u, v, 1 / 27, 0, 4) * self.wave(u, v, 0, 1 / 23, 5)
        value = value + 380 * np.tanh(3 * checker)

        # Saturate two discs at the ends of the range
        value = np.where(self.disc(u, v, self.bright), value + 2400, value)
        value = np.where(self.disc(u, v, self.dark), value - 2700, value)
        return value

    def cb(self, u, v):
        value = 2048 + 520 * self.wave(u, v, 0.011, -0.008, 6) + 240 * self.wave(u, v, 0.045, 0.03, 7)
        return np.where(self.disc(u, v, self.bright), value - 600, value)

    def cr(self, u, v):
        value = 2048 + 480 * self.wave(u, v, -0.009, 0.012, 8) + 200 * self.wave(u, v, 0.05, -0.041, 9)
        return np.where(self.disc(u, v, self.dark), value + 900, value)


def to_pixels(values):
    return np.clip(np.floor(values + 0.5), 0, model.MAX_VALUE).astype(np.int64)


def to_fixed(values):
    return np.clip(np.floor(16 * values + 0.5), 0, 0xFFFF).astype(np.int64)


# Motion

# Angle in degrees, zoom and shift of the head motion, and of the frame that follows it in the
# two-frame cases
HEAD_MOTION = (1.5, 1.012, (2.3, -1.6))
SECOND_HEAD_MOTION = (-0.8, 0.994, (-1.3, 0.9))


def head_motion(width, height, angle, zoom, shift):
    y, x = np.mgrid[0:height, 0:width].astype(float)
    return rotate_and_zoom(x, y, width, height, angle, zoom, shift)


def rotate_and_zoom(x, y, width, height, angle, zoom, shift):
    centre_x = (width - 1) / 2
    centre_y = (height - 1) / 2
    cosine = math.cos(math.radians(angle))
    sine = math.sin(math.radians(angle))
    u = centre_x + zoom * (cosine * (x - centre_x) - sine * (y - centre_y)) + shift[0]
    v = centre_y + zoom * (sine * (x - centre_x) + cosine * (y - centre_y)) + shift[1]
    return u, v


def quad_jitter(rng, width, height, reach):
    jitter = rng.uniform(-reach, reach, (height // 2, width // 2))
    return np.repeat(np.repeat(jitter, 2, axis=0), 2, axis=1)


def conflict_motion(width, height, rng):
    # Stretch locally by up to 1.8 and keep sources inside the frame
    y, x = np.mgrid[0:height, 0:width].astype(float)
    u = x + 6.0 * np.sin(2 * math.pi * x / 48) + rng.uniform(-2.0, 2.0, x.shape)
    v = y + 3.0 * np.sin(2 * math.pi * y / 40) + rng.uniform(-2.0, 2.0, y.shape)

    # Jitter whole quads, which moves chroma footprints out of the words the chroma cache holds
    u = u + quad_jitter(rng, width, height, 4.0)
    v = v + quad_jitter(rng, width, height, 2.0)

    # Put one quad of each quad row 11..19 on the window edges
    for stripe in range(width // model.STRIPE_WIDTH):
        for quad_row, sources in enumerate(edge_sources(stripe, width), start=11):
            column = (5 * quad_row) % model.QUAD_COLUMNS
            positions, _ = model.quad_pixels(stripe, quad_row, column)
            for (x, y), (source_x, source_y) in zip(positions, sources(quad_row, column)):
                u[y, x] = source_x
                v[y, x] = source_y
    return u, v


def edge_sources(stripe, width):
    """Return functions giving the four sources of a quad placed on a window edge."""
    left = model.STRIPE_WIDTH * stripe - model.LUMA_WINDOW_LEFT
    right = left + model.LUMA_WINDOW_WIDTH - 1
    chroma_left = left // 2
    chroma_right = chroma_left + model.CHROMA_WINDOW_WIDTH - 1
    step = 1 / 16

    def whole_quad(chroma_x, chroma_row_offset):
        return lambda q, column: [(2 * chroma_x + side, 2 * (q + chroma_row_offset) + row)
                                  for row in (0, 1) for side in (0, 1)]

    def rows_below(q, column):
        x = model.STRIPE_WIDTH * stripe + 2 * column
        return [(x, 2 * q + 20), (x + 1, 2 * q + 22), (x, 2 * q + 21), (x + 1, 2 * q + 21 + step)]

    def rows_above(q, column):
        x = model.STRIPE_WIDTH * stripe + 2 * column
        return [(x, 2 * q - 20), (x + 1, 2 * q - 21), (x, 2 * q - 20 - step), (x + 1, 2 * q - 19.5)]

    # Use only edges that lie inside the frame, since sources clamp to it
    if right < width - 1:
        columns = [
            lambda q, column: [(right, 2 * q), (right + 1, 2 * q), (right + step, 2 * q + 1), (right - 0.5, 2 * q + 1)],
            whole_quad(chroma_right, 0),
            whole_quad(chroma_right + 1, 0),
        ]
    else:
        columns = [
            lambda q, column: [(left, 2 * q), (left - 1, 2 * q), (left - step, 2 * q + 1), (left + 0.5, 2 * q + 1)],
            whole_quad(chroma_left, 0),
            whole_quad(chroma_left - 1, 0),
        ]
    middle = model.STRIPE_WIDTH // 2 * stripe + 8
    rows = [rows_below, rows_above] + [whole_quad(middle, offset) for offset in (10, 11, -10, -11)]
    return columns + rows


def latency_motion(width, height):
    # Every quad moves by whole chroma pixels horizontally, so no chroma footprint
    # crosses a word boundary and one word per bank is the rule for luma too.
    u = np.zeros((height, width))
    v = np.zeros((height, width))
    for stripe in range(width // model.STRIPE_WIDTH):
        for quad_row in range(height // 2):
            for column in range(model.QUAD_COLUMNS):
                x = model.STRIPE_WIDTH * stripe + 2 * column
                y = 2 * quad_row
                dx = 31 / 16 if (quad_row // 8) % 2 == 0 else -1 / 16
                if quad_row == 0:
                    rows = [20.0, 20.0]
                elif quad_row == 1:
                    rows = [19.0, 19.0] if column % 2 else [20.0, 20.0]
                elif quad_row == 2 and column < 16:
                    rows = [20.0, 20.0]
                elif quad_row in (20, 21) and 8 <= column < 16:
                    rows = [-20.0, -20.0]
                else:
                    rows = [1.2 * math.sin(2 * math.pi * ((x + side) / 96 + quad_row / 13)) for side in (0, 1)]
                for row in (0, 1):
                    for side in (0, 1):
                        u[y + row, x + side] = x + side + dx
                        v[y + row, x + side] = y + row + rows[side]
    return u, v


def case_motion(case, rng):
    if case.motion == "head":
        return head_motion(case.width, case.height, *HEAD_MOTION)
    if case.motion == "still":
        return head_motion(case.width, case.height, 0.0, 1.0, (0.0, 0.0))
    if case.motion == "latency":
        return latency_motion(case.width, case.height)
    if case.motion == "conflict":
        return conflict_motion(case.width, case.height, rng)
    raise ValueError(case.motion)


# Window case motion

def window_motion(case):
    """Return the 12.4 source coordinates of every pixel as integer arrays."""
    width = case.width
    height = case.height
    y, x = np.mgrid[0:height, 0:width]
    source_x = 16 * x
    source_y = 16 * y
    quad_row = y // 2
    left = x - x % 2

    if case.motion == "identity":
        return source_x, source_y

    if case.motion == "reach_top":
        # Read row 0 where 20 rows above lies outside the frame
        return source_x, 16 * np.where(y >= 20, y - 20, y % 2)

    if case.motion == "drift":
        u = x + 0.3 + 2.5 * np.sin(2 * math.pi * (x / 50 + y / 37))
        v = y + 0.2 + 5.0 * np.sin(2 * math.pi * (x / 61 - y / 29))
        return to_fixed(u), to_fixed(v)

    if case.motion == "pinned":
        pin_x, pin_y, quad_rows = case.pin
        pinned = quad_row < quad_rows
        source_x[pinned] = 16 * pin_x
        source_y[pinned] = 16 * pin_y
        return source_x, source_y

    if case.motion == "cache_refill":
        # Read even chroma rows but for two probes of one word 32 rows apart
        pair = x // 2
        chroma_row = quad_row - quad_row % 2
        probe = pair == model.QUAD_COLUMNS - 1
        chroma_row = np.where(probe & (quad_row == 1), 1, chroma_row)
        chroma_row = np.where(probe & (quad_row == 23), 33, chroma_row)
        return 16 * (2 * pair + x % 2), 16 * (2 * chroma_row + y % 2)

    if case.motion == "chroma_pinned":
        # Put the quad's chroma on pair (column mod 16, chroma row) with zero fractions
        for first, end, chroma_row in case.chroma_pins:
            rows = (quad_row >= first) & (quad_row < end)
            pair = (x // 2) % 16
            source_x[rows] = (16 * (2 * pair + x % 2))[rows]
            source_y[rows] = (16 * (2 * chroma_row + y % 2))[rows]
        return source_x, source_y

    # Spread each quad over two word columns with nonzero fractions
    fraction_x = 1 + (3 * x + 7 * quad_row) % 15
    fraction_y = 1 + (5 * x + 3 * quad_row) % 15
    source_x = 16 * (left + 3 * (x % 2)) + fraction_x

    if case.motion == "newest_row":
        return newest_row_sources(x, y, source_x, fraction_x)

    if case.motion == "fill_pressure":
        column = (x % model.STRIPE_WIDTH) // 2
        shift = np.rint(2.5 * np.sin(2 * math.pi * (column / 23 + quad_row / 17))).astype(np.int64)
        rows = np.maximum(2 * quad_row + shift + 2 * (y % 2), 0)
        return source_x, 16 * rows + fraction_y

    raise ValueError(case.motion)


def newest_row_sources(x, y, spread_x, fraction_x):
    """Return sources that read the newest usable row where its bursts end."""
    quad_row = y // 2
    column = (x % model.STRIPE_WIDTH) // 2

    # Spread the middle beats over three to eight luma banks, changing with the quad row
    level = (7 * quad_row + quad_row // 5) % 4
    heavy = 16 * (2 * quad_row + 18 + 2 * (y % 2)) + 1 + (5 * x + 3 * quad_row) % 15
    light = 16 * (2 * quad_row + 18 + y % 2) + 8
    source_y = np.where(level >= 2, heavy, light)
    source_x = np.where(level >= 1, spread_x, 16 * x + 8)

    # Read the last beat of each luma and chroma burst of row q+10 in the first four beats, and
    # the same word columns of rows 2q+18 and 2q+19, which share the next newest row's banks, in
    # the last four
    end_x = np.where(column % 2 == 0, 59, 27)
    fraction_y = 7 + (x + quad_row) % 2
    first = column < 4
    last = column >= model.QUAD_COLUMNS - 4
    source_x = np.where(first | last, 16 * end_x + fraction_x, source_x)
    source_y = np.where(first, 16 * (2 * quad_row + 20) + fraction_y, source_y)
    source_y = np.where(last, 16 * (2 * quad_row + 18) + fraction_y, source_y)
    return source_x, source_y


def build_window_frames(case, cfg, rng):
    """Return random history and camera values a few steps from the history each pixel reads."""
    width = case.width
    height = case.height
    source_x, source_y = window_motion(case)
    history_luma = rng.integers(256, 3840, (height, width))
    luma_counts = rng.integers(4, 16, (height, width))
    history_cb = rng.integers(256, 3840, (height // 2, width // 2))
    history_cr = rng.integers(256, 3840, (height // 2, width // 2))
    chroma_counts = rng.integers(4, 16, (height // 2, width // 2))
    memory = model.history_memory(cfg, history_luma.tolist(), luma_counts.tolist(), history_cb.tolist(),
                                  history_cr.tolist(), chroma_counts.tolist())

    # Offset the camera from the interpolated history, so that a stale tap changes the result
    def offsets(shape):
        return rng.integers(8, 41, shape) * rng.choice([-1, 1], shape)

    camera_luma = np.zeros((height, width), dtype=np.int64)
    luma_offsets = offsets((height, width))
    camera_cb = np.zeros((height // 2, width // 2), dtype=np.int64)
    camera_cr = np.zeros((height // 2, width // 2), dtype=np.int64)
    cb_offsets = offsets((height // 2, width // 2))
    cr_offsets = offsets((height // 2, width // 2))
    for index in range(cfg.beats):
        stripe, quad_row, column = model.quad_position(index, cfg)
        positions, (cx, cy) = model.quad_pixels(stripe, quad_row, column)
        coordinates = [(int(source_x[y, x]), int(source_y[y, x])) for x, y in positions]
        for x, y in positions:
            result = model.luma_pixel(cfg, memory, stripe, quad_row, 0, (int(source_x[y, x]), int(source_y[y, x])),
                                      set())
            camera_luma[y, x] = result.history[0] + luma_offsets[y, x]
        result = model.chroma_quad(cfg, memory, stripe, quad_row, 0, 0, coordinates, set())
        camera_cb[cy, cx] = result.history[0] + cb_offsets[cy, cx]
        camera_cr[cy, cx] = result.history[1] + cr_offsets[cy, cx]

    return {
        "history_luma": history_luma,
        "luma_counts": luma_counts,
        "history_cb": history_cb,
        "history_cr": history_cr,
        "chroma_counts": chroma_counts,
        "camera_luma": np.clip(camera_luma, 0, model.MAX_VALUE),
        "camera_cb": np.clip(camera_cb, 0, model.MAX_VALUE),
        "camera_cr": np.clip(camera_cr, 0, model.MAX_VALUE),
        "coordinate_x": source_x,
        "coordinate_y": source_y,
    }


# History and camera frames

def history_counts(case, rng, shape):
    if case.history == "full":
        return np.full(shape, 15, dtype=np.int64)

    if case.history == "still":
        counts = np.full(shape, 15, dtype=np.int64)
        counts[rng.random(shape) < 0.04] = 0
        return counts

    # Mix converged pixels, a recently reset trail and a border of new content
    counts = np.full(shape, 15, dtype=np.int64)
    spread = rng.random(shape) < 0.3
    counts[spread] = rng.integers(0, 15, shape)[spread]
    height, width = shape
    trail = (slice(height // 4, height // 2), slice(width // 6, width // 3))
    counts[trail] = rng.integers(0, 4, counts[trail].shape)
    border = np.minimum(np.arange(width)[::-1] // 2, 15)
    counts = np.minimum(counts, border[np.newaxis, :])
    return counts


def build_frames(case, rng):
    width = case.width
    height = case.height
    scene = Scene(rng, width, height)
    u, v = case_motion(case, rng)

    # Previous frame, denoised
    y, x = np.mgrid[0:height, 0:width].astype(float)
    history_luma = to_pixels(scene.luma(x, y) + rng.normal(0, 3, x.shape))
    luma_counts = history_counts(case, rng, x.shape)
    cy, cx = np.mgrid[0:height // 2, 0:width // 2].astype(float)
    history_cb = to_pixels(scene.cb(2 * cx + 0.5, 2 * cy + 0.5) + rng.normal(0, 2, cx.shape))
    history_cr = to_pixels(scene.cr(2 * cx + 0.5, 2 * cy + 0.5) + rng.normal(0, 2, cx.shape))
    chroma_counts = history_counts(case, rng, cx.shape)

    # Current frame seen through the motion
    camera_luma = scene.luma(u, v) + rng.normal(0, 18, u.shape)
    centre_u = u.reshape(height // 2, 2, width // 2, 2).mean(axis=(1, 3))
    centre_v = v.reshape(height // 2, 2, width // 2, 2).mean(axis=(1, 3))
    camera_cb = scene.cb(centre_u, centre_v) + rng.normal(0, 10, centre_u.shape)
    camera_cr = scene.cr(centre_u, centre_v) + rng.normal(0, 10, centre_u.shape)

    # Add sparkles whose differences straddle the reject level
    if case.history == "still":
        sparkles = rng.choice(width * height, 48, replace=False)
        offsets = rng.uniform(150, 400, 48) * rng.choice([-1, 1], 48)
        camera_luma.reshape(-1)[sparkles] += offsets

    # Add an object that moved in since the previous frame
    if case.moving_object:
        rows = slice(int(0.55 * height), int(0.55 * height) + 14)
        columns = slice(int(0.55 * width), int(0.55 * width) + 22)
        camera_luma[rows, columns] = 3300 + 200 * np.sin(x[rows, columns] / 3)
        chroma_rows = slice(rows.start // 2, rows.stop // 2)
        chroma_columns = slice(columns.start // 2, columns.stop // 2)
        camera_cb[chroma_rows, chroma_columns] = 1100
        camera_cr[chroma_rows, chroma_columns] = 2900

    frames = {
        "history_luma": history_luma,
        "luma_counts": luma_counts,
        "history_cb": history_cb,
        "history_cr": history_cr,
        "chroma_counts": chroma_counts,
        "camera_luma": to_pixels(camera_luma),
        "camera_cb": to_pixels(camera_cb),
        "camera_cr": to_pixels(camera_cr),
        "coordinate_x": to_fixed(u),
        "coordinate_y": to_fixed(v),
        "scene": scene,
    }
    return frames


def build_second_frame(case, scene, rng):
    """Return the camera and coordinates of a frame that follows a head-motion frame."""
    if case.motion != "head":
        raise ValueError(f"{case.name}: a second frame follows head motion only")
    width = case.width
    height = case.height

    # Move the head again; a source in the first frame's pixels shows the scene where that pixel did
    source_x, source_y = head_motion(width, height, *SECOND_HEAD_MOTION)
    u, v = rotate_and_zoom(source_x, source_y, width, height, *HEAD_MOTION)
    camera_luma = scene.luma(u, v) + rng.normal(0, 18, u.shape)
    centre_u = u.reshape(height // 2, 2, width // 2, 2).mean(axis=(1, 3))
    centre_v = v.reshape(height // 2, 2, width // 2, 2).mean(axis=(1, 3))
    camera_cb = scene.cb(centre_u, centre_v) + rng.normal(0, 10, centre_u.shape)
    camera_cr = scene.cr(centre_u, centre_v) + rng.normal(0, 10, centre_u.shape)
    return {
        "camera_luma": to_pixels(camera_luma),
        "camera_cb": to_pixels(camera_cb),
        "camera_cr": to_pixels(camera_cr),
        "coordinate_x": to_fixed(source_x),
        "coordinate_y": to_fixed(source_y),
    }


def make_config(case):
    offsets = list(REGION_OFFSETS)
    if case.write_below_read:
        offsets = offsets[2:] + offsets[:2]
    for plane_rows in (case.height, case.height // 2):
        if plane_rows * case.pitch > REGION_BYTES - 0x100:
            raise ValueError(f"{case.name}: a plane does not fit its region")
    bases = [model.MEMORY_ORIGIN + offset for offset in offsets]
    cfg = model.Config(
        width=case.width,
        height=case.height,
        pitch=case.pitch,
        rd_luma_base=bases[0],
        rd_chroma_base=bases[1],
        wr_luma_base=bases[2],
        wr_chroma_base=bases[3],
        hist_en=case.hist_en,
        luma_shift=case.luma_shift,
        chroma_shift=case.chroma_shift,
        reject_level=case.reject_level,
        count_max=case.count_max[0] if case.count_max else model.MAX_COUNT,
        luma_table=list(LUMA_TABLE),
        chroma_table=list(CHROMA_TABLE),
    )
    cfg.check()
    return cfg


def build_beats(cfg, frames):
    cam_beats = []
    crd_beats = []
    for index in range(cfg.beats):
        stripe, quad_row, column = model.quad_position(index, cfg)
        positions, (cx, cy) = model.quad_pixels(stripe, quad_row, column)
        lumas = [int(frames["camera_luma"][y, x]) for x, y in positions]
        cb = int(frames["camera_cb"][cy, cx])
        cr = int(frames["camera_cr"][cy, cx])
        coordinates = [(int(frames["coordinate_x"][y, x]), int(frames["coordinate_y"][y, x]))
                       for x, y in positions]
        cam_beats.append(model.pack_pixels(lumas, cb, cr))
        crd_beats.append(model.pack_coordinates(coordinates))
    return cam_beats, crd_beats


def error_addresses(cfg, case):
    addresses = []
    for plane, row, column in case.error_bursts:
        if plane == "luma":
            addresses.append(model.luma_address(cfg.rd_luma_base, cfg.pitch, column, row))
        else:
            addresses.append(model.chroma_address(cfg.rd_chroma_base, cfg.pitch, column, row))
    return addresses


# Bank conflicts

def issue_cycles(lanes):
    """Count issue cycles when each cycle sends, in lane order, every lane whose words fit."""
    pending = list(lanes)
    cycles = 0
    while pending:
        cycles += 1
        claimed = {}
        held = []
        for lane in pending:
            if all(claimed.get(bank, address) == address for bank, address in lane):
                for bank, address in lane:
                    claimed[bank] = address
            else:
                held.append(lane)
        pending = held
    return cycles


def most_words_per_bank(words):
    per_bank = {}
    for bank, address in words:
        per_bank.setdefault(bank, set()).add(address)
    return max((len(addresses) for addresses in per_bank.values()), default=0)


def conflict_statistics(cfg, crd_beats):
    stats = {
        "luma_quads": 0,
        "luma_extra_words": 0,
        "luma_extra_cycles": 0,
        "chroma_quads": 0,
        "chroma_cached_quads": 0,
        "extra_cycles": 0,
        "most_luma_words": 0,
    }
    held = {}
    for index, beat in enumerate(crd_beats):
        stripe, quad_row, column = model.quad_position(index, cfg)
        if quad_row == 0 and column == 0:
            held = {0: [], 1: []}
        coordinates = model.unpack_coordinates(beat)

        # Count merged luma words per bank
        lanes = model.luma_words(cfg, stripe, quad_row, coordinates)
        merged = set().union(*lanes)
        per_bank = {}
        for bank, address in merged:
            per_bank.setdefault(bank, set()).add(address)
        extra_words = sum(len(addresses) - 1 for addresses in per_bank.values())
        luma_cycles = issue_cycles(lanes)
        stats["luma_quads"] += extra_words > 0
        stats["luma_extra_words"] += extra_words
        stats["luma_extra_cycles"] += luma_cycles - 1
        stats["most_luma_words"] = max(stats["most_luma_words"], len(merged))

        # Count chroma words without and with the two-word cache
        words = model.chroma_words(cfg, stripe, quad_row, coordinates)
        stats["chroma_quads"] += most_words_per_bank(words) > 1
        reads = [word for word in words if word not in held[word[0]]]
        chroma_cycles = max(1, most_words_per_bank(reads))
        stats["chroma_cached_quads"] += chroma_cycles > 1
        for bank, address in sorted(reads):
            held[bank] = (held[bank] + [(bank, address)])[-2:]

        stats["extra_cycles"] += max(luma_cycles, chroma_cycles) - 1
    return stats


def check_conflict_free(cfg, crd_beats):
    for index, beat in enumerate(crd_beats):
        stripe, quad_row, column = model.quad_position(index, cfg)
        coordinates = model.unpack_coordinates(beat)
        lanes = model.luma_words(cfg, stripe, quad_row, coordinates)
        luma_words = most_words_per_bank(set().union(*lanes))
        chroma_words = most_words_per_bank(model.chroma_words(cfg, stripe, quad_row, coordinates))
        if luma_words > 1 or chroma_words > 1:
            raise AssertionError(f"beat {index} (stripe {stripe}, quad row {quad_row}, column {column}) "
                                 f"has a bank conflict")


def check_cache_probe(cfg, cam_beats, crd_beats, memory, frame):
    """Check that a cache keeping the first probe's word across its slot's refill changes a pixel."""
    first = 1 * model.QUAD_COLUMNS + model.QUAD_COLUMNS - 1
    second = 23 * model.QUAD_COLUMNS + model.QUAD_COLUMNS - 1
    words = []
    for index in range(first, second + 1):
        stripe, quad_row, _ = model.quad_position(index, cfg)
        quad_words = model.chroma_words(cfg, stripe, quad_row, model.unpack_coordinates(crd_beats[index]))
        odd = [word for word in quad_words if word[0] == 1]
        if index in (first, second):
            if len(quad_words) != 1 or len(odd) != 1:
                raise AssertionError(f"probe beat {index} reads {sorted(quad_words)}, not one odd-bank word")
            words.append(odd[0])
        elif odd:
            raise AssertionError(f"beat {index} reads the odd chroma bank between the probes")
    if words[0] != words[1]:
        raise AssertionError(f"the probes read bank words {words[0]} and {words[1]}")

    # Give chroma row 33 row 1's word at the probe's column, as a stale cache entry would
    stale = model.Memory(memory.words)
    offset = 4 * (model.QUAD_COLUMNS - 1) & ~15
    old = model.chroma_address(cfg.rd_chroma_base, cfg.pitch, 0, 1) + offset
    new = model.chroma_address(cfg.rd_chroma_base, cfg.pitch, 0, 33) + offset
    stale.words[new >> 4] = memory.words[old >> 4]
    stale_frame = model.run_frame(cfg, cam_beats, crd_beats, stale)
    if stale_frame.pix_beats[second] == frame.pix_beats[second]:
        raise AssertionError(f"row 1's word leaves beat {second} unchanged")
    changed = sum(a != b for a, b in zip(stale_frame.pix_beats, frame.pix_beats))
    return second, changed


def far_sources(cfg, crd_beats):
    """Count beats whose sources reach 19 or more luma rows below their quad row."""
    count = 0
    for index, beat in enumerate(crd_beats):
        _, quad_row, _ = model.quad_position(index, cfg)
        if any((y >> 4) - 2 * quad_row >= 19 for _, y in model.unpack_coordinates(beat)):
            count += 1
    return count


# Files

def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")
    print(f"  wrote {path.parent.name}/{path.name} ({len(lines)} lines)")


def memory_lines(memory):
    lines = []
    previous = None
    origin_word = model.MEMORY_ORIGIN >> 4
    for word_index in sorted(memory.words):
        offset = word_index - origin_word
        if offset < 0 or offset >= MEMORY_SPAN >> 4:
            raise ValueError(f"word {word_index:#x} lies outside the case memory")
        if previous is None or offset != previous + 1:
            lines.append(f"@{offset:x}")
        lines.append(f"{memory.words[word_index]:032x}")
        previous = offset
    return lines


def params_lines(cfg, case, errors):
    values = [
        cfg.width,
        cfg.height,
        cfg.hist_en,
        cfg.luma_shift,
        cfg.chroma_shift,
        cfg.reject_level,
        cfg.pitch,
        cfg.rd_luma_base & 0xFFFF_FFFF,
        cfg.rd_luma_base >> 32,
        cfg.rd_chroma_base & 0xFFFF_FFFF,
        cfg.rd_chroma_base >> 32,
        cfg.wr_luma_base & 0xFFFF_FFFF,
        cfg.wr_luma_base >> 32,
        cfg.wr_chroma_base & 0xFFFF_FFFF,
        cfg.wr_chroma_base >> 32,
        cfg.beats,
        case.read_latency,
        len(errors),
    ]
    values += [address & 0xFFFF_FFFF for address in errors]
    if case.offer_period is not None:
        values.append(case.offer_period)
    return [f"{value:08x}" for value in values]


def second_frame_config(cfg, count_max):
    """Return the registers of a frame that reads the given frame's write buffers and writes its read buffers."""
    return dataclasses.replace(cfg, rd_luma_base=cfg.wr_luma_base, rd_chroma_base=cfg.wr_chroma_base,
                               wr_luma_base=cfg.rd_luma_base, wr_chroma_base=cfg.rd_chroma_base,
                               count_max=count_max, luma_table=list(cfg.luma_table),
                               chroma_table=list(cfg.chroma_table))


def ceiling_summary(cfg, frame, cam_beats, crd_beats, memory, errors):
    """Count what the ceiling changes against release 1.0's rule, and the counts stored at it."""
    free = model.run_frame(dataclasses.replace(cfg, count_max=model.MAX_COUNT), cam_beats, crd_beats, memory, errors)
    summary = {
        "count_max": cfg.count_max,
        "beats": sum(a != b for a, b in zip(frame.pix_beats, free.pix_beats)),
        "luma_counts": sum(a.count != b.count for a, b in zip(frame.luma_results, free.luma_results)),
        "chroma_counts": sum(a.count != b.count for a, b in zip(frame.chroma_results, free.chroma_results)),
        "luma_at_ceiling": sum(result.count == cfg.count_max for result in frame.luma_results),
        "chroma_at_ceiling": sum(result.count == cfg.count_max for result in frame.chroma_results),
        "highest": max(result.count for result in frame.luma_results + frame.chroma_results),
    }
    if summary["highest"] > cfg.count_max:
        raise AssertionError(f"a stored count of {summary['highest']} exceeds COUNT_MAX {cfg.count_max}")
    print(f"  COUNT_MAX {cfg.count_max}: against a ceiling of 15 it changes {summary['beats']} of {cfg.beats} "
          f"beats, {summary['luma_counts']} luma and {summary['chroma_counts']} chroma stored counts; "
          f"{summary['luma_at_ceiling']} luma and {summary['chroma_at_ceiling']} chroma counts stored at the "
          f"ceiling, highest {summary['highest']}")
    return summary


def result_summary(frame):
    luma_rejected = sum(result.rejected for result in frame.luma_results)
    luma_invalid = sum(result.invalid for result in frame.luma_results)
    chroma_rejected = sum(result.rejected for result in frame.chroma_results)
    chroma_invalid = sum(result.invalid for result in frame.chroma_results)
    return {
        "luma_rejected": luma_rejected,
        "luma_invalid": luma_invalid,
        "chroma_rejected": chroma_rejected,
        "chroma_invalid": chroma_invalid,
        "luma_pixels": len(frame.luma_results),
        "chroma_pairs": len(frame.chroma_results),
    }


def generate_case(case, output):
    print(f"case {case.name}: {case.width} x {case.height}, {case.motion} motion")
    rng = np.random.default_rng(case.seed)
    cfg = make_config(case)
    if case.history == "window":
        frames = build_window_frames(case, cfg, rng)
    else:
        frames = build_frames(case, rng)
    cam_beats, crd_beats = build_beats(cfg, frames)
    memory = model.history_memory(
        cfg,
        frames["history_luma"].tolist(),
        frames["luma_counts"].tolist(),
        frames["history_cb"].tolist(),
        frames["history_cr"].tolist(),
        frames["chroma_counts"].tolist(),
    )
    errors = error_addresses(cfg, case)

    # Run the model
    frame = model.run_frame(cfg, cam_beats, crd_beats, memory, errors)
    summary = result_summary(frame)
    stats = conflict_statistics(cfg, crd_beats)
    if case.motion == "latency":
        check_conflict_free(cfg, crd_beats)
        print("  checked: no quad wants two words from one luma or chroma bank")
        stats["far_beats"] = far_sources(cfg, crd_beats)
    if case.motion == "cache_refill":
        beat, changed = check_cache_probe(cfg, cam_beats, crd_beats, memory, frame)
        print(f"  checked: the probes read one odd-bank word and no beat between them reads that bank; "
              f"row 1's word in its place changes beat {beat} and {changed} beats in all")
    if errors:
        clean = model.run_frame(cfg, cam_beats, crd_beats, memory, ())
        changed = sum(a.invalid != b.invalid for a, b in zip(frame.luma_results, clean.luma_results))
        changed_chroma = sum(a.invalid != b.invalid for a, b in zip(frame.chroma_results, clean.chroma_results))
        summary["error_luma"] = changed
        summary["error_chroma"] = changed_chroma
        print(f"  read errors invalidate {changed} luma pixels and {changed_chroma} chroma pairs")

    # Write files
    folder = output / case.name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "README.txt").write_text(
        f"Generated by {GENERATOR}. Regenerate it with make cases instead of editing it.\n"
        f"Case {case.name}: {case.summary}\n")
    write_lines(folder / "params.hex", params_lines(cfg, case, errors))
    write_lines(folder / "luma_table.hex", [f"{entry:02x}" for entry in cfg.luma_table])
    write_lines(folder / "chroma_table.hex", [f"{entry:02x}" for entry in cfg.chroma_table])
    write_lines(folder / "cam.hex", [f"{beat:018x}" for beat in cam_beats])
    write_lines(folder / "crd.hex", [f"{beat:032x}" for beat in crd_beats])
    write_lines(folder / "pix.hex", [f"{beat:018x}" for beat in frame.pix_beats])
    write_lines(folder / "mem_in.hex", memory_lines(memory))
    write_lines(folder / "mem_out.hex", memory_lines(frame.write_memory))

    # Write the second table's results
    if case.second_table:
        second = make_config(case)
        second.luma_table = list(SECOND_LUMA_TABLE)
        other = model.run_frame(second, cam_beats, crd_beats, memory, errors)
        differing = sum(a != b for a, b in zip(frame.pix_beats, other.pix_beats))
        summary["table_beats"] = differing
        print(f"  the second luma table changes {differing} of {cfg.beats} beats")
        write_lines(folder / "luma_table2.hex", [f"{entry:02x}" for entry in second.luma_table])
        write_lines(folder / "pix2.hex", [f"{beat:018x}" for beat in other.pix_beats])
        write_lines(folder / "mem_out2.hex", memory_lines(other.write_memory))

    # Write the count ceiling of each frame
    if case.count_max:
        if len(case.count_max) > 2:
            raise ValueError(f"{case.name}: a case runs one or two frames")
        write_lines(folder / "count_max.hex", [f"{value:08x}" for value in case.count_max])
        summary["frames"] = [ceiling_summary(cfg, frame, cam_beats, crd_beats, memory, errors)]

    # Write the second frame, which reads the first frame's write buffers
    if case.count_max and len(case.count_max) > 1:
        second_cfg = second_frame_config(cfg, case.count_max[1])
        second_cam, second_crd = build_beats(second_cfg, build_second_frame(case, frames["scene"], rng))
        second = model.run_frame(second_cfg, second_cam, second_crd, frame.write_memory)
        write_lines(folder / "second_cam.hex", [f"{beat:018x}" for beat in second_cam])
        write_lines(folder / "second_crd.hex", [f"{beat:032x}" for beat in second_crd])
        write_lines(folder / "second_pix.hex", [f"{beat:018x}" for beat in second.pix_beats])
        write_lines(folder / "second_mem_out.hex", memory_lines(second.write_memory))
        summary["frames"].append(ceiling_summary(second_cfg, second, second_cam, second_crd, frame.write_memory, ()))
        rejected = result_summary(second)
        print(f"  second frame: {rejected['luma_rejected']} of {rejected['luma_pixels']} pixels and "
              f"{rejected['chroma_rejected']} of {rejected['chroma_pairs']} chroma pairs rejected")

    print(f"  luma: {summary['luma_rejected']} of {summary['luma_pixels']} pixels rejected, "
          f"{summary['luma_invalid']} of them with invalid history")
    print(f"  chroma: {summary['chroma_rejected']} of {summary['chroma_pairs']} pairs rejected, "
          f"{summary['chroma_invalid']} of them with invalid history")
    print(f"  luma conflicts: {stats['luma_quads']} quads, {stats['luma_extra_words']} extra words, "
          f"{stats['luma_extra_cycles']} extra issue cycles, at most {stats['most_luma_words']} words a quad")
    print(f"  chroma conflicts: {stats['chroma_quads']} quads without the word cache, "
          f"{stats['chroma_cached_quads']} with it")
    print(f"  extra issue cycles with the chroma word cache: {stats['extra_cycles']}")
    return cfg, summary, stats


# Case guide

def case_guide(results):
    lines = [
        "Testbench cases",
        "===============",
        "",
        f"The folders here hold the testbench's cases. Every file in them is written by "
        f"``{GENERATOR}`` from fixed seeds, so you regenerate them with ``make cases`` and never "
        "edit them by hand. Each folder's ``README.txt`` repeats this and names its case.",
        "",
        "Files",
        "-----",
        "",
        "Every file is plain hexadecimal for ``$readmemh``, one value a line.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - width",
        "     - contents",
        "   * - ``params.hex``",
        "     - 32",
        "     - WIDTH, HEIGHT, HIST_EN, LUMA_SHIFT, CHROMA_SHIFT, REJECT_LEVEL, PITCH, RD_LUMA_BASE_LO, "
        "RD_LUMA_BASE_HI, RD_CHROMA_BASE_LO, RD_CHROMA_BASE_HI, WR_LUMA_BASE_LO, WR_LUMA_BASE_HI, "
        "WR_CHROMA_BASE_LO, WR_CHROMA_BASE_HI, BEATS, READ_LATENCY, ERR_COUNT, then ERR_COUNT burst "
        "addresses (low 32 bits), then OFFER_PERIOD in the window cases",
        "   * - ``luma_table.hex``, ``chroma_table.hex``",
        "     - 8",
        "     - the 64 table entries",
        "   * - ``cam.hex``",
        "     - 72",
        "     - camera beats in stream order",
        "   * - ``crd.hex``",
        "     - 128",
        "     - coordinate beats in stream order",
        "   * - ``pix.hex``",
        "     - 72",
        "     - expected pixel-out beats",
        "   * - ``mem_in.hex``",
        "     - 128",
        "     - read buffers (the previous frame's history)",
        "   * - ``mem_out.hex``",
        "     - 128",
        "     - expected write buffers",
        "   * - ``luma_table2.hex``, ``pix2.hex``, ``mem_out2.hex``",
        "     - 8, 72, 128",
        "     - second luma table and the results with it (``table_write`` only)",
        "",
        "In the memory files an ``@WORD`` line sets the address of the next word, where WORD is the "
        "byte address less 0x10_0000_0000, divided by 16. Words are little endian. Every buffer of "
        f"every case lies in the {MEMORY_SPAN // 1024} KB above 0x10_0000_0000, so a memory model of "
        f"{MEMORY_SPAN // 16} words holds it. The base registers carry 0x10 in their high words. "
        "``mem_out.hex`` lists every word the block writes in the frame (both planes, 2W bytes of "
        "each row), and the block writes no other word.",
        "",
        "The testbench's read memory answers every read of a burst listed in ``params.hex`` with "
        "SLVERR. The expected results assume that each read of such a burst reports the error, and that "
        "an error in any burst of a luma or chroma row makes that row invalid for the stripe whose "
        "window read it.",
        "",
        "For ``table_write`` you switch the luma table during the frame. Before the write every "
        "beat must match ``pix.hex``, in a window of beats around it each pixel may match either "
        "file, and after it every beat must match ``pix2.hex``. The history words follow the same "
        "rule against ``mem_out.hex`` and ``mem_out2.hex``.",
        "",
        "OFFER_PERIOD is the pace of the camera and coordinate sources. With a period of P they raise "
        "their valids only at every P-th clock edge, so P = 4 offers beats at a quarter of the rate. "
        "Only the window cases carry the word, after the error addresses. When it is absent the "
        "testbench takes 1 and offers a beat at every edge.",
        "",
        "Cases",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - frame",
        "     - quads",
        "     - PITCH",
        "     - HIST_EN",
        "     - READ_LATENCY",
        "     - OFFER_PERIOD",
        "     - errors",
        "     - what it exercises",
    ]
    for case, cfg, summary, stats in results:
        lines += [
            f"   * - ``{case.name}``",
            f"     - {case.width} x {case.height}",
            f"     - {cfg.beats}",
            f"     - {case.pitch}",
            f"     - {case.hist_en}",
            f"     - {case.read_latency}",
            f"     - {case.offer_period or 1}",
            f"     - {len(case.error_bursts)}",
            f"     - {case.summary}",
        ]

    lines += [
        "",
        "Results and bank conflicts",
        "--------------------------",
        "",
        "The conflict counts use the specification's banking with used taps inside the usable window "
        "only, and taps that share a word are merged. A luma conflict quad wants two different words "
        "from one luma bank. The extra issue cycles send, each cycle, every lane whose words fit, in "
        "lane order, with four lanes. The chroma counts are given without a word cache and with a "
        "cache that holds the last two words read from each chroma bank and is cleared at every "
        "stripe start. The cached figure and the total extra cycles are estimates, because the "
        "front end's cache policy decides them.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - luma rejected",
        "     - chroma rejected",
        "     - luma conflict quads",
        "     - luma extra cycles",
        "     - chroma conflict quads (no cache)",
        "     - chroma conflict quads (cache)",
        "     - extra issue cycles (cache)",
    ]
    for case, cfg, summary, stats in results:
        lines += [
            f"   * - ``{case.name}``",
            f"     - {summary['luma_rejected']} of {summary['luma_pixels']}",
            f"     - {summary['chroma_rejected']} of {summary['chroma_pairs']}",
            f"     - {stats['luma_quads']}",
            f"     - {stats['luma_extra_cycles']}",
            f"     - {stats['chroma_quads']}",
            f"     - {stats['chroma_cached_quads']}",
            f"     - {stats['extra_cycles']}",
        ]

    by_name = {case.name: (case, cfg, summary, stats) for case, cfg, summary, stats in results}
    notes = ["", "Notes on the cases", "------------------", ""]
    if "latency" in by_name:
        _, _, _, stats = by_name["latency"]
        notes.append(
            "In ``latency`` no quad wants two words from one bank, luma or chroma, which the generator "
            "checks. Every quad moves by a whole chroma pixel horizontally for that reason. Quad row 0 "
            "of each stripe, and so each stripe's first beat, reads sources exactly 20 luma rows below "
            "its own rows, quad rows 1 and 2 read 19 and 20 rows below, and quad rows 20 and 21 read "
            f"20 rows above in part. {stats['far_beats']} beats reach 19 or more rows below their "
            "quad row.")
        notes.append("")
    if "axi_error" in by_name:
        case, cfg, summary, _ = by_name["axi_error"]
        bursts = ", ".join(f"{plane} row {row} at column {column}" for plane, row, column in case.error_bursts)
        notes.append(
            f"In ``axi_error`` the failing bursts are {bursts}. The first is read by stripe 0 only, the "
            "second by stripe 1 only and the third by both stripes. They make the history of "
            f"{summary['error_luma']} luma pixels and {summary['error_chroma']} chroma pairs invalid.")
        notes.append("")
    if "table_write" in by_name:
        _, cfg, summary, _ = by_name["table_write"]
        notes.append(
            f"In ``table_write`` the second luma table changes {summary['table_beats']} of "
            f"{cfg.beats} beats.")
        notes.append("")
    notes.append(
        "With history disabled the block needs no bank reads, so the conflict counts of ``nohist`` "
        "only show what its coordinates would cost with history enabled.")
    window = [entry for entry in results if entry[0].name.startswith("window_")]
    if window:
        notes += window_guide(window)
    return lines + notes


def window_guide(results):
    lines = [
        "",
        "Window cases",
        "------------",
        "",
        "The ``window_`` cases are directed tests of the history window's fill and release rules. The "
        "testbench run ``+test=window`` runs them one after another, each as a full frame with its own "
        "registers, memory and checks, and you run a single one with ``+case=NAME``. Their history "
        "values are random and each camera value lies 8 to 40 steps from the history its pixel "
        "interpolates, so a tap that reads a stale or wrong window word changes the pixel and its "
        "stored count.",
        "",
    ]
    for case, cfg, summary, stats in results:
        text = (f"``{case.name}`` holds {cfg.beats} beats in {cfg.stripes} "
                f"{'stripe' if cfg.stripes == 1 else 'stripes'} of {cfg.quad_rows} window "
                f"{'row' if cfg.quad_rows == 1 else 'rows'}. {summary['luma_rejected']} of "
                f"{summary['luma_pixels']} pixels and {summary['chroma_rejected']} of "
                f"{summary['chroma_pairs']} chroma pairs leave rejected.")
        if len(case.error_bursts) > 4:
            text += (f" Its {len(case.error_bursts)} failing bursts make the history of {summary['error_luma']} "
                     f"pixels and {summary['error_chroma']} chroma pairs invalid.")
        elif case.error_bursts:
            bursts = [f"{plane} row {row} at column {column}" for plane, row, column in case.error_bursts]
            named = " and ".join(bursts)
            verb = "burst is" if len(bursts) == 1 else "bursts are"
            makes = "makes" if len(bursts) == 1 else "make"
            text += (f" The failing {verb} {named}, which {makes} the history of {summary['error_luma']} "
                     f"pixels and {summary['error_chroma']} chroma pairs invalid.")
        if case.note:
            text += " " + case.note
        lines += [text, ""]
    return lines[:-1]


def count_max_guide(results):
    lines = [
        "Count ceiling cases",
        "===================",
        "",
        f"The ``count_max_`` folders hold the cases of the history count ceiling, ``COUNT_MAX``, from "
        f"release 1.1. ``{GENERATOR}`` writes them from fixed seeds with the cases of ``README.rst``. "
        "They use the files that ``README.rst`` describes and add the files below.",
        "",
        "The testbench run ``+test=table_write`` runs these cases after its own case, one after another in "
        "the order of the table below, each from a core reset with its own registers, tables, memory and "
        "checks, and passes only if every case passes. Each case's progress lines name it as a phase of "
        "the run. You run a single one with ``+test=NAME``, for instance ``+test=count_max_zero``.",
        "",
        "Files",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - width",
        "     - contents",
        "   * - ``count_max.hex``",
        "     - 32",
        "     - COUNT_MAX of each frame the case runs, in order, written before that frame's START",
        "   * - ``second_cam.hex``, ``second_crd.hex``",
        "     - 72, 128",
        "     - camera and coordinate beats of the second frame",
        "   * - ``second_pix.hex``, ``second_mem_out.hex``",
        "     - 72, 128",
        "     - expected pixel-out beats and write buffers of the second frame",
        "",
        "A case without ``count_max.hex`` runs at COUNT_MAX = 15, the register's reset value, which gives "
        "release 1.0's results, so the testbench writes the register only for a case that gives it. "
        "``params.hex`` describes the first frame. The second frame uses the same registers and tables "
        "with the read and write bases swapped: it reads the first frame's write buffers, which "
        "``mem_out.hex`` lists, and writes into the first frame's read buffers.",
        "",
        "Cases",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - frame",
        "     - PITCH",
        "     - COUNT_MAX",
        "     - beats changed against COUNT_MAX = 15",
        "     - stored counts changed, luma and chroma",
        "     - counts stored at the ceiling, luma and chroma",
        "     - what it exercises",
    ]
    for case, cfg, summary, stats in results:
        for number, frame in enumerate(summary["frames"], start=1):
            lines += [
                f"   * - ``{case.name}``" if number == 1 else "   * -",
                f"     - {number} of {len(summary['frames'])}, {case.width} x {case.height}",
                f"     - {case.pitch}",
                f"     - {frame['count_max']}",
                f"     - {frame['beats']} of {cfg.beats}",
                f"     - {frame['luma_counts']} and {frame['chroma_counts']}",
                f"     - {frame['luma_at_ceiling']} and {frame['chroma_at_ceiling']}",
                f"     - {case.summary}" if number == 1 else "     -",
            ]
    lines += [
        "",
        "The changed beats and counts compare each frame with the same frame run at COUNT_MAX = 15 on the "
        "same history, so they show how much of the frame the ceiling decides.",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUTPUT, help="output folder")
    parser.add_argument("cases", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()

    names = [case.name for case in CASES]
    for name in arguments.cases:
        if name not in names:
            parser.error(f"unknown case {name}; cases are {', '.join(names)}")
    selected = [case for case in CASES if not arguments.cases or case.name in arguments.cases]

    arguments.out.mkdir(parents=True, exist_ok=True)
    results = []
    for case in selected:
        cfg, summary, stats = generate_case(case, arguments.out)
        results.append((case, cfg, summary, stats))

    if not arguments.cases:
        guide = arguments.out / "README.rst"
        guide.write_text("\n".join(case_guide([entry for entry in results if not entry[0].count_max])) + "\n")
        print(f"wrote {guide}")
        guide = arguments.out / "count_max.rst"
        guide.write_text("\n".join(count_max_guide([entry for entry in results if entry[0].count_max])) + "\n")
        print(f"wrote {guide}")
    print(f"{len(results)} cases written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
