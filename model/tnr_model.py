# Denoiser reference model

from dataclasses import dataclass, field

MEMORY_ORIGIN = 0x10_0000_0000
STRIPE_WIDTH = 64
QUAD_COLUMNS = 32
WINDOW_REACH = 10
LUMA_WINDOW_LEFT = 32
LUMA_WINDOW_WIDTH = 128
CHROMA_WINDOW_LEFT = 16
CHROMA_WINDOW_WIDTH = 64
BURST_BYTES = 64
LUMA_BURST_PIXELS = 32
CHROMA_BURST_PAIRS = 16
MAX_VALUE = 4095
MAX_COUNT = 15
MAX_INDEX = 63
TABLE_SIZE = 64


def reciprocal(count):
    # Round 256 / (count + 1) half up, then saturate at 255
    return min((512 + count + 1) // (2 * (count + 1)), 255)


RECIP = [reciprocal(count) for count in range(MAX_COUNT + 1)]


@dataclass
class Config:
    width: int
    height: int
    pitch: int
    rd_luma_base: int
    rd_chroma_base: int
    wr_luma_base: int
    wr_chroma_base: int
    hist_en: int = 1
    luma_shift: int = 0
    chroma_shift: int = 0
    reject_level: int = 255
    count_max: int = MAX_COUNT
    luma_table: list = field(default_factory=lambda: [0] * TABLE_SIZE)
    chroma_table: list = field(default_factory=lambda: [0] * TABLE_SIZE)

    def check(self):
        if self.width % 64 or not 64 <= self.width <= 4032:
            raise ValueError(f"width {self.width} is not a multiple of 64 in 64..4032")
        if self.height % 2 or not 2 <= self.height <= 4032:
            raise ValueError(f"height {self.height} is not even in 2..4032")
        if self.pitch % 64 or self.pitch < 2 * self.width:
            raise ValueError(f"pitch {self.pitch} is not a multiple of 64 of at least 2W")
        for base in (self.rd_luma_base, self.rd_chroma_base, self.wr_luma_base, self.wr_chroma_base):
            if base % 64 or not 0 <= base < 1 << 40:
                raise ValueError(f"base {base:#x} is not a 64-byte aligned 40-bit address")
        if not 0 <= self.luma_shift <= 15 or not 0 <= self.chroma_shift <= 15:
            raise ValueError("shifts are 4-bit fields")
        if not 0 <= self.reject_level <= 255:
            raise ValueError("reject level is an 8-bit field")
        if not 0 <= self.count_max <= MAX_COUNT:
            raise ValueError("count ceiling is a 4-bit field")
        for table in (self.luma_table, self.chroma_table):
            if len(table) != TABLE_SIZE or any(not 0 <= entry <= 255 for entry in table):
                raise ValueError("tables hold 64 entries of 8 bits")

    @property
    def stripes(self):
        return self.width // STRIPE_WIDTH

    @property
    def quad_rows(self):
        return self.height // 2

    @property
    def beats(self):
        return self.stripes * self.quad_rows * QUAD_COLUMNS


class Memory:
    """Sparse byte-addressed memory of 16-byte little-endian words."""

    def __init__(self, words=None):
        self.words = dict(words or {})

    def read(self, address, size):
        if address % size:
            raise ValueError(f"unaligned {size}-byte read at {address:#x}")
        word = self.words.get(address >> 4, 0)
        shift = 8 * (address & 15)
        return (word >> shift) & ((1 << (8 * size)) - 1)

    def write(self, address, size, value):
        if address % size:
            raise ValueError(f"unaligned {size}-byte write at {address:#x}")
        shift = 8 * (address & 15)
        mask = ((1 << (8 * size)) - 1) << shift
        word = self.words.get(address >> 4, 0)
        self.words[address >> 4] = (word & ~mask) | ((value << shift) & mask)


# Beat formats

def unpack_pixels(beat):
    lumas = [(beat >> (12 * index)) & 0xFFF for index in range(4)]
    cb = (beat >> 48) & 0xFFF
    cr = (beat >> 60) & 0xFFF
    return lumas, cb, cr


def pack_pixels(lumas, cb, cr):
    beat = 0
    for index, value in enumerate(lumas):
        beat |= (value & 0xFFF) << (12 * index)
    beat |= (cb & 0xFFF) << 48
    beat |= (cr & 0xFFF) << 60
    return beat


def unpack_coordinates(beat):
    coordinates = []
    for index in range(4):
        pair = (beat >> (32 * index)) & 0xFFFF_FFFF
        coordinates.append((pair & 0xFFFF, pair >> 16))
    return coordinates


def pack_coordinates(coordinates):
    beat = 0
    for index, (x, y) in enumerate(coordinates):
        beat |= ((x & 0xFFFF) | ((y & 0xFFFF) << 16)) << (32 * index)
    return beat


# History word formats

def pack_luma_word(count, value):
    return (count << 12) | value


def unpack_luma_word(word):
    return word >> 12, word & 0xFFF


def pack_chroma_word(count, cb, cr):
    return (count << 24) | (cr << 12) | cb


def unpack_chroma_word(word):
    return (word >> 24) & 0xF, word & 0xFFF, (word >> 12) & 0xFFF


def luma_address(base, pitch, x, y):
    return base + y * pitch + 2 * x


def chroma_address(base, pitch, cx, cy):
    return base + cy * pitch + 4 * cx


# Arithmetic

def split_coordinate(value):
    return value >> 4, value & 15


def tap_positions(xi, yi, width, height):
    xa = min(xi, width - 1)
    xb = min(xi + 1, width - 1)
    ya = min(yi, height - 1)
    yb = min(yi + 1, height - 1)
    return [(xa, ya), (xb, ya), (xa, yb), (xb, yb)]


def bilinear_weights(fx, fy):
    return [(16 - fx) * (16 - fy), fx * (16 - fy), (16 - fx) * fy, fx * fy]


def interpolate(values, weights):
    return (sum(weight * value for weight, value in zip(weights, values)) + 128) >> 8


def chroma_coordinate(luma_coordinates):
    total = sum(luma_coordinates)
    if total < 28:
        return 0
    return (total - 28) >> 3


def motion_index(difference, shift):
    return min(difference >> shift, MAX_INDEX)


def blend(history, current, alpha):
    # Python's >> on a negative value is the floor shift the block uses
    value = history + ((alpha * (current - history) + 128) >> 8)
    return max(0, min(MAX_VALUE, value))


def next_count(count, ceiling=MAX_COUNT):
    return min(count + 1, ceiling)


# History window

def luma_window_columns(stripe):
    first = STRIPE_WIDTH * stripe - LUMA_WINDOW_LEFT
    return first, first + LUMA_WINDOW_WIDTH - 1


def chroma_window_columns(stripe):
    first = STRIPE_WIDTH // 2 * stripe - CHROMA_WINDOW_LEFT
    return first, first + CHROMA_WINDOW_WIDTH - 1


def luma_in_window(stripe, quad_row, x, y):
    first, last = luma_window_columns(stripe)
    rows_ok = 2 * (quad_row - WINDOW_REACH) <= y <= 2 * (quad_row + WINDOW_REACH) + 1
    return first <= x <= last and rows_ok


def chroma_in_window(stripe, quad_row, cx, cy):
    first, last = chroma_window_columns(stripe)
    rows_ok = quad_row - WINDOW_REACH <= cy <= quad_row + WINDOW_REACH
    return first <= cx <= last and rows_ok


def luma_burst_columns(stripe, width):
    start = STRIPE_WIDTH * stripe
    candidates = [start - 32, start, start + 32, start + 64]
    return [x for x in candidates if 0 <= x < width]


def chroma_burst_columns(stripe, width):
    start = STRIPE_WIDTH // 2 * stripe
    candidates = [start - 16, start, start + 16, start + 32]
    return [cx for cx in candidates if 0 <= cx < width // 2]


def failed_rows(cfg, error_bursts):
    """Return the (stripe, row) pairs of luma and chroma rows that a read error marks invalid."""
    errors = set(error_bursts)
    luma_rows = set()
    chroma_rows = set()
    if not cfg.hist_en or not errors:
        return luma_rows, chroma_rows

    for stripe in range(cfg.stripes):
        for y in range(cfg.height):
            for x in luma_burst_columns(stripe, cfg.width):
                if luma_address(cfg.rd_luma_base, cfg.pitch, x, y) in errors:
                    luma_rows.add((stripe, y))

        for cy in range(cfg.height // 2):
            for cx in chroma_burst_columns(stripe, cfg.width):
                if chroma_address(cfg.rd_chroma_base, cfg.pitch, cx, cy) in errors:
                    chroma_rows.add((stripe, cy))

    return luma_rows, chroma_rows


# Banks

def luma_bank_word(stripe, x, y):
    column = x - (STRIPE_WIDTH * stripe - LUMA_WINDOW_LEFT)
    word_column = column >> 2
    bank = ((y & 3) << 1) | (word_column & 1)
    address = (((y >> 2) & 15) << 4) | (word_column >> 1)
    return bank, address


def chroma_bank_word(stripe, cx, cy):
    column = cx - (STRIPE_WIDTH // 2 * stripe - CHROMA_WINDOW_LEFT)
    word_column = column >> 2
    bank = cy & 1
    address = (((cy >> 1) & 15) << 4) | word_column
    return bank, address


def luma_words(cfg, stripe, quad_row, coordinates):
    """Return, per pixel, the bank words its used taps inside the window read."""
    words = []
    for x16, y16 in coordinates:
        lane = set()
        for (x, y), _ in used_taps(x16, y16, cfg.width, cfg.height):
            if luma_in_window(stripe, quad_row, x, y):
                lane.add(luma_bank_word(stripe, x, y))
        words.append(lane)
    return words


def chroma_words(cfg, stripe, quad_row, coordinates):
    words = set()
    for (cx, cy), _ in chroma_taps(cfg, coordinates):
        if chroma_in_window(stripe, quad_row, cx, cy):
            words.add(chroma_bank_word(stripe, cx, cy))
    return words


# Pixels

@dataclass
class Result:
    values: list
    count: int
    rejected: bool
    invalid: bool
    history: list
    weight: int
    alpha: int


def used_taps(coordinate_x, coordinate_y, width, height):
    xi, fx = split_coordinate(coordinate_x)
    yi, fy = split_coordinate(coordinate_y)
    positions = tap_positions(xi, yi, width, height)
    weights = bilinear_weights(fx, fy)
    return [(position, weight) for position, weight in zip(positions, weights) if weight]


def luma_pixel(cfg, memory, stripe, quad_row, current, coordinate, failed_luma_rows):
    taps = used_taps(coordinate[0], coordinate[1], cfg.width, cfg.height)

    # Gather used taps
    values = []
    count = MAX_COUNT
    invalid = not cfg.hist_en
    for (x, y), _ in taps:
        word = memory.read(luma_address(cfg.rd_luma_base, cfg.pitch, x, y), 2)
        tap_count, value = unpack_luma_word(word)
        values.append(value)
        count = min(count, tap_count)
        if not luma_in_window(stripe, quad_row, x, y) or (stripe, y) in failed_luma_rows:
            invalid = True
    history = interpolate(values, [weight for _, weight in taps])

    # Weigh motion
    weight = cfg.luma_table[motion_index(abs(current - history), cfg.luma_shift)]
    if invalid or weight >= cfg.reject_level:
        return Result([current], 0, True, invalid, [history], weight, 0)

    # Cap the count, then blend with history
    count = min(count, cfg.count_max)
    alpha = max(weight, RECIP[count])
    out = blend(history, current, alpha)
    return Result([out], next_count(count, cfg.count_max), False, False, [history], weight, alpha)


def chroma_taps(cfg, coordinates):
    cx = chroma_coordinate([x for x, _ in coordinates])
    cy = chroma_coordinate([y for _, y in coordinates])
    return used_taps(cx, cy, cfg.width // 2, cfg.height // 2)


def chroma_quad(cfg, memory, stripe, quad_row, current_cb, current_cr, coordinates, failed_chroma_rows):
    taps = chroma_taps(cfg, coordinates)

    # Gather used taps
    cbs = []
    crs = []
    count = MAX_COUNT
    invalid = not cfg.hist_en
    for (cx, cy), _ in taps:
        word = memory.read(chroma_address(cfg.rd_chroma_base, cfg.pitch, cx, cy), 4)
        tap_count, cb, cr = unpack_chroma_word(word)
        cbs.append(cb)
        crs.append(cr)
        count = min(count, tap_count)
        if not chroma_in_window(stripe, quad_row, cx, cy) or (stripe, cy) in failed_chroma_rows:
            invalid = True
    weights = [weight for _, weight in taps]
    history_cb = interpolate(cbs, weights)
    history_cr = interpolate(crs, weights)

    # Weigh larger difference
    difference = max(abs(current_cb - history_cb), abs(current_cr - history_cr))
    weight = cfg.chroma_table[motion_index(difference, cfg.chroma_shift)]
    histories = [history_cb, history_cr]
    if invalid or weight >= cfg.reject_level:
        return Result([current_cb, current_cr], 0, True, invalid, histories, weight, 0)

    # Cap the count, then blend both with one alpha
    count = min(count, cfg.count_max)
    alpha = max(weight, RECIP[count])
    out_cb = blend(history_cb, current_cb, alpha)
    out_cr = blend(history_cr, current_cr, alpha)
    return Result([out_cb, out_cr], next_count(count, cfg.count_max), False, False, histories, weight, alpha)


# Frame

def quad_position(beat_index, cfg):
    """Return (stripe, quad row, quad column) of a beat in stream order."""
    per_stripe = cfg.quad_rows * QUAD_COLUMNS
    stripe = beat_index // per_stripe
    quad_row = (beat_index % per_stripe) // QUAD_COLUMNS
    column = beat_index % QUAD_COLUMNS
    return stripe, quad_row, column


def quad_pixels(stripe, quad_row, column):
    """Return the luma positions of Y0..Y3 and the chroma position of a quad."""
    x = STRIPE_WIDTH * stripe + 2 * column
    y = 2 * quad_row
    lumas = [(x, y), (x + 1, y), (x, y + 1), (x + 1, y + 1)]
    return lumas, (x // 2, quad_row)


@dataclass
class Frame:
    pix_beats: list
    write_memory: Memory
    luma_results: list
    chroma_results: list


def run_frame(cfg, cam_beats, crd_beats, memory, error_bursts=()):
    cfg.check()
    if len(cam_beats) != cfg.beats or len(crd_beats) != cfg.beats:
        raise ValueError(f"expected {cfg.beats} camera and coordinate beats")
    failed_luma_rows, failed_chroma_rows = failed_rows(cfg, error_bursts)

    write_memory = Memory()
    pix_beats = []
    luma_results = []
    chroma_results = []
    for index, (cam, crd) in enumerate(zip(cam_beats, crd_beats)):
        stripe, quad_row, column = quad_position(index, cfg)
        lumas, cb, cr = unpack_pixels(cam)
        coordinates = unpack_coordinates(crd)
        positions, (cx, cy) = quad_pixels(stripe, quad_row, column)

        # Process four luma pixels
        outs = []
        for pixel in range(4):
            result = luma_pixel(cfg, memory, stripe, quad_row, lumas[pixel], coordinates[pixel],
                                failed_luma_rows)
            x, y = positions[pixel]
            address = luma_address(cfg.wr_luma_base, cfg.pitch, x, y)
            write_memory.write(address, 2, pack_luma_word(result.count, result.values[0]))
            outs.append(result.values[0])
            luma_results.append(result)

        # Process chroma pair
        result = chroma_quad(cfg, memory, stripe, quad_row, cb, cr, coordinates, failed_chroma_rows)
        address = chroma_address(cfg.wr_chroma_base, cfg.pitch, cx, cy)
        write_memory.write(address, 4, pack_chroma_word(result.count, *result.values))
        chroma_results.append(result)

        pix_beats.append(pack_pixels(outs, result.values[0], result.values[1]))

    return Frame(pix_beats, write_memory, luma_results, chroma_results)


def history_memory(cfg, luma, luma_counts, cb, cr, chroma_counts):
    """Return the read buffer holding a history frame given as row-major lists."""
    memory = Memory()
    for y in range(cfg.height):
        for x in range(cfg.width):
            address = luma_address(cfg.rd_luma_base, cfg.pitch, x, y)
            memory.write(address, 2, pack_luma_word(luma_counts[y][x], luma[y][x]))

    for cy in range(cfg.height // 2):
        for cx in range(cfg.width // 2):
            address = chroma_address(cfg.rd_chroma_base, cfg.pitch, cx, cy)
            word = pack_chroma_word(chroma_counts[cy][cx], cb[cy][cx], cr[cy][cx])
            memory.write(address, 4, word)
    return memory
