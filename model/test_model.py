# Reference model directed tests

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tnr_model as model

# Uniform history and camera used by most frame tests. With table 0 and count 15
# the blend factor is 16, so a valid pixel comes out as
# 1000 + ((16 * 100 + 128) >> 8) = 1006 and an invalid one as the camera's 1100.
HISTORY = 1000
CAMERA = 1100
VALID_OUT = 1006
CHROMA_CB = 1500
CHROMA_CR = 2500
CAMERA_CB = 1600
CAMERA_CR = 2600
VALID_CB = 1506
VALID_CR = 2506


class Failure(Exception):
    pass


def expect(actual, expected, what):
    if actual != expected:
        raise Failure(f"{what}: got {actual}, expected {expected}")


def make_config(width, height, **fields):
    cfg = model.Config(
        width=width,
        height=height,
        pitch=2 * width + 64,
        rd_luma_base=model.MEMORY_ORIGIN + 0x40,
        rd_chroma_base=model.MEMORY_ORIGIN + 0x2_0000,
        wr_luma_base=model.MEMORY_ORIGIN + 0x4_0000,
        wr_chroma_base=model.MEMORY_ORIGIN + 0x6_0000,
    )
    for name, value in fields.items():
        setattr(cfg, name, value)
    return cfg


def beat_index(cfg, stripe, quad_row, column):
    return (stripe * cfg.quad_rows + quad_row) * model.QUAD_COLUMNS + column


def run_case(cfg, luma=None, chroma=None, camera=None, moves=None, errors=()):
    """Run a frame with uniform history and still coordinates unless told otherwise."""
    luma = luma or (lambda x, y: (15, HISTORY))
    chroma = chroma or (lambda cx, cy: (15, CHROMA_CB, CHROMA_CR))
    camera = camera or (lambda stripe, quad_row, column: ([CAMERA] * 4, CAMERA_CB, CAMERA_CR))
    moves = moves or {}

    # Write history
    memory = model.Memory()
    for y in range(cfg.height):
        for x in range(cfg.width):
            count, value = luma(x, y)
            address = model.luma_address(cfg.rd_luma_base, cfg.pitch, x, y)
            memory.write(address, 2, model.pack_luma_word(count, value))
    for cy in range(cfg.height // 2):
        for cx in range(cfg.width // 2):
            count, cb, cr = chroma(cx, cy)
            address = model.chroma_address(cfg.rd_chroma_base, cfg.pitch, cx, cy)
            memory.write(address, 4, model.pack_chroma_word(count, cb, cr))

    # Build beats
    cam_beats = []
    crd_beats = []
    for index in range(cfg.beats):
        stripe, quad_row, column = model.quad_position(index, cfg)
        positions, _ = model.quad_pixels(stripe, quad_row, column)
        coordinates = [(16 * x, 16 * y) for x, y in positions]
        for pixel, coordinate in enumerate(moves.get((stripe, quad_row, column), [None] * 4)):
            if coordinate is not None:
                coordinates[pixel] = coordinate
        lumas, cb, cr = camera(stripe, quad_row, column)
        cam_beats.append(model.pack_pixels(lumas, cb, cr))
        crd_beats.append(model.pack_coordinates(coordinates))

    return model.run_frame(cfg, cam_beats, crd_beats, memory, errors)


def luma_out(frame, cfg, stripe, quad_row, column, pixel):
    result = frame.luma_results[4 * beat_index(cfg, stripe, quad_row, column) + pixel]
    return result.values[0], result.count


def chroma_out(frame, cfg, stripe, quad_row, column):
    result = frame.chroma_results[beat_index(cfg, stripe, quad_row, column)]
    return result.values[0], result.values[1], result.count


def fixed(integer, fraction=0):
    return 16 * integer + fraction


# Rounding rules

def test_reciprocal_table():
    expected = [255, 128, 85, 64, 51, 43, 37, 32, 28, 26, 23, 21, 20, 18, 17, 16]
    expect(model.RECIP, expected, "RECIP")


def test_chroma_coordinate():
    expect(model.chroma_coordinate([0, 0, 0, 0]), 0, "sum 0")
    expect(model.chroma_coordinate([5, 5, 5, 5]), 0, "sum 20 clamps to 0")
    expect(model.chroma_coordinate([7, 7, 7, 6]), 0, "sum 27 clamps to 0")
    expect(model.chroma_coordinate([7, 7, 7, 7]), 0, "sum 28")
    expect(model.chroma_coordinate([8, 9, 9, 9]), 0, "sum 35 is 0.375, rounds down")
    expect(model.chroma_coordinate([9, 9, 9, 9]), 1, "sum 36 is 0.5, rounds up")
    expect(model.chroma_coordinate([13, 13, 13, 13]), 3, "sum 52 is 2.5, rounds up")
    expect(model.chroma_coordinate([32, 48, 32, 48]), 16, "quad at luma 2 is chroma 1.0")
    expect(model.chroma_coordinate([0xFFFF] * 4), 32764, "largest sum")

    # Check quad moved by a quarter luma pixel
    cfg = make_config(64, 4)
    moves = {(0, 0, 1): [(fixed(2, 4), 0), (fixed(3, 4), 0), (fixed(2, 4), 16), (fixed(3, 4), 16)]}
    chroma = lambda cx, cy: (15, 1000 + 160 * cx, 2000)
    camera = lambda stripe, quad_row, column: ([CAMERA] * 4, 1020, 2000)
    frame = run_case(cfg, chroma=chroma, camera=camera, moves=moves)
    # Chroma source 1 + 2/16, so Cb history 1160 + 20 = 1180, blended 16/256 toward 1020
    expect(chroma_out(frame, cfg, 0, 0, 1), (1170, 2000, 15), "chroma at 1 + 2/16")


def test_bilinear_half_up():
    expect(model.interpolate([1, 2, 0, 0], model.bilinear_weights(8, 0)), 2, "1.5 rounds up")
    expect(model.interpolate([0, 0, 0, 1], model.bilinear_weights(8, 8)), 0, "0.25 rounds down")
    expect(model.interpolate([0, 0, 0, 2], model.bilinear_weights(8, 8)), 1, "0.5 rounds up")
    expect(model.interpolate([10, 20, 30, 40], model.bilinear_weights(3, 13)), 28, "7200 / 256")
    expect(model.interpolate([4095] * 4, model.bilinear_weights(5, 11)), 4095, "full scale")

    # Check half-up interpolation in a frame
    cfg = make_config(64, 4, reject_level=255)
    luma = lambda x, y: (15, 1001 if x == 4 else 1002)
    moves = {(0, 0, 2): [(fixed(4, 8), 0), None, None, None]}
    camera = lambda stripe, quad_row, column: ([1002] * 4, CAMERA_CB, CAMERA_CR)
    frame = run_case(cfg, luma=luma, camera=camera, moves=moves)
    expect(luma_out(frame, cfg, 0, 0, 2, 0), (1002, 15), "history 1001.5 rounds to 1002")


def test_blend_floor_shift():
    expect(model.blend(1000, 990, 16), 999, "-160 + 128 floors to -1")
    expect(model.blend(1000, 999, 128), 1000, "-128 + 128 is 0")
    expect(model.blend(1000, 997, 128), 999, "-384 + 128 is -1")
    expect(model.blend(1000, 995, 32), 999, "-160 + 128 floors to -1")
    expect(model.blend(1000, 1001, 128), 1001, "+0.5 rounds up")
    expect(model.blend(1000, 1010, 16), 1001, "288 >> 8")

    # Check negative difference in a frame
    cfg = make_config(64, 4)
    camera = lambda stripe, quad_row, column: ([990] * 4, CAMERA_CB, CAMERA_CR)
    frame = run_case(cfg, camera=camera)
    expect(luma_out(frame, cfg, 0, 1, 7, 3), (999, 15), "990 over 1000 with alpha 16")


def test_clamp_extremes():
    expect(model.blend(0, 4095, 255), 4079, "0 toward 4095")
    expect(model.blend(4095, 0, 255), 16, "4095 toward 0")
    expect(model.blend(4095, 4095, 255), 4095, "stays at 4095")
    expect(model.blend(4095, 4095, 16), 4095, "stays at 4095 with alpha 16")
    expect(model.blend(0, 0, 16), 0, "stays at 0")

    # Check full-scale pixels in a frame
    cfg = make_config(64, 4)
    luma = lambda x, y: (15, 4095 if x < 32 else 0)
    camera = lambda stripe, quad_row, column: ([4095 if column < 16 else 0] * 4, 0, 4095)
    chroma = lambda cx, cy: (15, 0, 4095)
    frame = run_case(cfg, luma=luma, chroma=chroma, camera=camera)
    expect(luma_out(frame, cfg, 0, 0, 0, 0), (4095, 15), "white pixel")
    expect(luma_out(frame, cfg, 0, 1, 31, 3), (0, 15), "black pixel")
    expect(chroma_out(frame, cfg, 0, 1, 5), (0, 4095, 15), "chroma extremes")


def test_count_saturation_and_reset():
    expect(model.next_count(15), 15, "count 15 saturates")
    expect(model.next_count(14), 15, "count 14 to 15")
    expect(model.next_count(3), 4, "count 3 to 4")

    # Check stored counts and rejection
    table = [0] * 64
    table[25] = 200
    table[63] = 255
    cfg = make_config(64, 4, luma_shift=2, luma_table=table, reject_level=255)
    luma = lambda x, y: ((15, 14, 3, 9)[x % 4], HISTORY)

    def camera(stripe, quad_row, column):
        if column == 3:
            return [3000, 3000, 3000, 3000], CAMERA_CB, CAMERA_CR
        if column == 4:
            return [1100, 1100, 1100, 1100], CAMERA_CB, CAMERA_CR
        return [1004] * 4, CAMERA_CB, CAMERA_CR

    frame = run_case(cfg, luma=luma, camera=camera)
    # Difference 4 with RECIP 16 and 17 both blend to 1000
    expect(luma_out(frame, cfg, 0, 0, 0, 0), (1000, 15), "count 15 stays 15")
    expect(luma_out(frame, cfg, 0, 0, 0, 1), (1000, 15), "count 14 to 15")
    # RECIP[3] = 64 gives 1000 + (256 + 128 >> 8) = 1001
    expect(luma_out(frame, cfg, 0, 0, 1, 0), (1001, 4), "count 3 to 4")
    expect(luma_out(frame, cfg, 0, 0, 3, 0), (3000, 0), "index 63 weight 255 rejected")
    # Weight 200 at index 25 blends 1000 + (20000 + 128 >> 8) = 1078
    expect(luma_out(frame, cfg, 0, 0, 4, 1), (1078, 15), "weight 200 below level 255")

    # Check reject level boundaries
    cfg.reject_level = 200
    frame = run_case(cfg, luma=luma, camera=camera)
    expect(luma_out(frame, cfg, 0, 0, 4, 1), (1100, 0), "weight 200 at level 200 rejected")
    cfg.reject_level = 201
    frame = run_case(cfg, luma=luma, camera=camera)
    expect(luma_out(frame, cfg, 0, 0, 4, 1), (1078, 15), "weight 200 below level 201")
    cfg.reject_level = 0
    frame = run_case(cfg, luma=luma, camera=camera)
    expect(luma_out(frame, cfg, 0, 0, 0, 0), (1004, 0), "level 0 rejects all")
    expect(chroma_out(frame, cfg, 0, 0, 0), (CAMERA_CB, CAMERA_CR, 0), "level 0 rejects chroma")


def test_motion_index_and_alpha():
    expect(model.motion_index(1000, 2), 63, "250 clamps to 63")
    expect(model.motion_index(251, 2), 62, "251 >> 2")
    expect(model.motion_index(7, 3), 0, "7 >> 3")
    expect(model.motion_index(8, 3), 1, "8 >> 3")

    # Check alpha is the larger of weight and reciprocal
    table = [0] * 64
    table[25] = 100
    cfg = make_config(64, 4, luma_shift=2, luma_table=table)
    luma = lambda x, y: (0 if x == 0 else 15, HISTORY)
    frame = run_case(cfg, luma=luma)
    expect(luma_out(frame, cfg, 0, 0, 0, 0), (1100, 1), "count 0 takes RECIP 255")
    # 1000 + (100 * 100 + 128 >> 8) = 1039
    expect(luma_out(frame, cfg, 0, 0, 0, 1), (1039, 15), "weight 100 over RECIP 16")


def test_chroma_blend():
    table = [0] * 64
    table[25] = 80
    cfg = make_config(64, 4, chroma_shift=2, chroma_table=table)
    chroma = lambda cx, cy: (3, 1000, 2000)
    camera = lambda stripe, quad_row, column: ([CAMERA] * 4, 1004, 1900)
    frame = run_case(cfg, chroma=chroma, camera=camera)
    # Larger difference 100 gives weight 80 over RECIP 64, Cr floors -30.75 to -31
    expect(chroma_out(frame, cfg, 0, 1, 9), (1001, 1969, 4), "chroma blend")

    # Check chroma count is the minimum of used taps
    chroma = lambda cx, cy: (2 if cx == 5 else 9, 1000, 2000)
    camera = lambda stripe, quad_row, column: ([CAMERA] * 4, 1000, 2000)
    x_moves = [(fixed(8, 8), 0), (fixed(9, 8), 0), (fixed(8, 8), 16), (fixed(9, 8), 16)]
    frame = run_case(cfg, chroma=chroma, camera=camera, moves={(0, 0, 4): x_moves})
    expect(chroma_out(frame, cfg, 0, 0, 4), (1000, 2000, 3), "chroma taps 4 and 5 give count 2")
    expect(chroma_out(frame, cfg, 0, 0, 3), (1000, 2000, 10), "still chroma keeps count 9")


# Count ceiling

def test_count_ceiling():
    expect(model.next_count(2, 2), 2, "count 2 saturates at ceiling 2")
    expect(model.next_count(1, 2), 2, "count 1 to 2 under ceiling 2")
    expect(model.next_count(0, 0), 0, "ceiling 0 stores 0")
    expect(make_config(64, 4).count_max, 15, "ceiling resets to 15")

    # Cap counts above the ceiling as they are read
    table = [0] * 64
    table[30] = 200
    cfg = make_config(64, 4, luma_shift=2, luma_table=table, count_max=2)
    luma = lambda x, y: ((15, 2, 1, 0)[x % 4], HISTORY)

    def camera(stripe, quad_row, column):
        if column == 4:
            return [1120, 1120, 1120, 1120], CAMERA_CB, CAMERA_CR
        return [CAMERA] * 4, CAMERA_CB, CAMERA_CR

    frame = run_case(cfg, luma=luma, camera=camera)
    # RECIP[2] = 85 gives 1000 + (8500 + 128 >> 8) = 1033
    expect(luma_out(frame, cfg, 0, 0, 0, 0), (1033, 2), "count 15 capped to 2")
    expect(luma_out(frame, cfg, 0, 0, 0, 1), (1033, 2), "count 2 stays at the ceiling")
    # RECIP[1] = 128 gives 1000 + (12800 + 128 >> 8) = 1050
    expect(luma_out(frame, cfg, 0, 0, 1, 0), (1050, 2), "count 1 to 2")
    expect(luma_out(frame, cfg, 0, 0, 1, 1), (1100, 1), "count 0 to 1")
    # Weight 200 at index 30 wins over RECIP[2], 1000 + (24000 + 128 >> 8) = 1094
    expect(luma_out(frame, cfg, 0, 0, 4, 0), (1094, 2), "weight 200 over RECIP[2]")
    expect(chroma_out(frame, cfg, 0, 1, 9), (1533, 2533, 2), "chroma count 15 capped to 2")

    # Cap the minimum of the used taps
    cfg = make_config(64, 4, count_max=5)
    luma = lambda x, y: ((3, 12, 9, 13)[x % 4], HISTORY)
    moves = {(0, 0, 2): [(fixed(4, 8), 0), (fixed(6, 8), 0), None, None]}
    frame = run_case(cfg, luma=luma, moves=moves)
    # Taps 3 and 12 give count 3 and RECIP[3] = 64, 1000 + (6400 + 128 >> 8) = 1025
    expect(luma_out(frame, cfg, 0, 0, 2, 0), (1025, 4), "taps 3 and 12 under ceiling 5")
    # Taps 9 and 13 give count 9, capped to 5 with RECIP[5] = 43, 1000 + (4300 + 128 >> 8) = 1017
    expect(luma_out(frame, cfg, 0, 0, 2, 1), (1017, 5), "taps 9 and 13 capped to 5")

    # Blend at RECIP[0] and store 0 at ceiling 0
    cfg = make_config(64, 4, count_max=0)
    camera = lambda stripe, quad_row, column: ([900, 1100, 4095, 0], CAMERA_CB, 1400)
    frame = run_case(cfg, camera=camera)
    expect(luma_out(frame, cfg, 0, 1, 3, 0), (900, 0), "900 over 1000 at ceiling 0")
    expect(luma_out(frame, cfg, 0, 1, 3, 1), (1100, 0), "1100 over 1000 at ceiling 0")
    # 1000 + (255 * 3095 + 128 >> 8) = 4083, 1000 + (255 * -1000 + 128 >> 8) = 4
    expect(luma_out(frame, cfg, 0, 1, 3, 2), (4083, 0), "4095 over 1000 at ceiling 0")
    expect(luma_out(frame, cfg, 0, 1, 3, 3), (4, 0), "0 over 1000 at ceiling 0")
    expect(chroma_out(frame, cfg, 0, 0, 0), (CAMERA_CB, 1404, 0), "chroma at ceiling 0")

    # Store 0 for a rejected pixel under any ceiling
    cfg = make_config(64, 4, count_max=7, reject_level=0)
    frame = run_case(cfg)
    expect(luma_out(frame, cfg, 0, 0, 0, 0), (CAMERA, 0), "rejected under ceiling 7")
    expect(chroma_out(frame, cfg, 0, 0, 0), (CAMERA_CB, CAMERA_CR, 0), "rejected chroma under ceiling 7")

    # Refuse ceilings beyond the 4-bit field
    for value in (-1, 16):
        try:
            make_config(64, 4, count_max=value).check()
        except ValueError:
            continue
        raise Failure(f"ceiling {value} was accepted")


def test_count_ceiling_frames():
    # Carry a ceiling of 3 through two frames, the second reading the first's history
    cfg = make_config(64, 4, count_max=3)
    first = run_case(cfg)
    # RECIP[3] = 64 gives 1000 + (6400 + 128 >> 8) = 1025
    expect(luma_out(first, cfg, 0, 1, 6, 2), (1025, 3), "first frame caps 15 to 3")

    def stored_luma(x, y):
        address = model.luma_address(cfg.wr_luma_base, cfg.pitch, x, y)
        return model.unpack_luma_word(first.write_memory.read(address, 2))

    def stored_chroma(cx, cy):
        address = model.chroma_address(cfg.wr_chroma_base, cfg.pitch, cx, cy)
        return model.unpack_chroma_word(first.write_memory.read(address, 4))

    second = run_case(cfg, luma=stored_luma, chroma=stored_chroma)
    # RECIP[3] = 64 over 1025 toward 1100 gives 1025 + (64 * 75 + 128 >> 8) = 1044
    expect(luma_out(second, cfg, 0, 1, 6, 2), (1044, 3), "second frame holds 3")
    expect(chroma_out(second, cfg, 0, 1, 6), (1544, 2544, 3), "second frame chroma holds 3")

    # Raise the ceiling for a third frame
    cfg.count_max = 15
    third = run_case(cfg, luma=stored_luma, chroma=stored_chroma)
    expect(luma_out(third, cfg, 0, 1, 6, 2), (1044, 4), "ceiling 15 over count 3")


# Used-tap rule

def test_used_tap_count():
    # Pixel (4, 2) stayed still with count 7; its right and lower neighbours were rejected
    cfg = make_config(64, 4)
    luma = lambda x, y: (7, 1000) if (x, y) == (4, 2) else (0, 3000)
    camera = lambda stripe, quad_row, column: ([1000, 3000, 3000, 3000], CAMERA_CB, CAMERA_CR)
    moves = {(0, 1, 2): [None, None, None, None], (0, 1, 3): [(fixed(4, 8), 32), None, None, None]}
    frame = run_case(cfg, luma=luma, camera=camera, moves=moves)
    expect(luma_out(frame, cfg, 0, 1, 2, 0), (1000, 8), "still pixel keeps its count")
    # Half way to the neighbour both taps count, so history 2000, count 0 and
    # 2000 + (255 * -1000 + 128 >> 8) = 1004
    expect(luma_out(frame, cfg, 0, 1, 3, 0), (1004, 1), "moving pixel takes the neighbour's count")


def test_used_tap_window():
    cfg = make_config(192, 4)
    moves = {
        (1, 0, 0): [(fixed(159), 0), (fixed(159, 1), 0), (fixed(32), 16), (fixed(31, 15), 16)],
        (1, 0, 1): [(fixed(66), 0), (fixed(67), 0), (fixed(66), fixed(3, 8)), (fixed(67), fixed(2, 8))],
    }
    frame = run_case(cfg, moves=moves)
    expect(luma_out(frame, cfg, 1, 0, 0, 0), (VALID_OUT, 15), "x 159 with unused tap at 160")
    expect(luma_out(frame, cfg, 1, 0, 0, 1), (CAMERA, 0), "x 159 + 1/16 uses 160")
    expect(luma_out(frame, cfg, 1, 0, 0, 2), (VALID_OUT, 15), "x 32 at the left edge")
    expect(luma_out(frame, cfg, 1, 0, 0, 3), (CAMERA, 0), "x 31 + 15/16 uses 31")
    expect(luma_out(frame, cfg, 1, 0, 1, 2), (VALID_OUT, 15), "y 3.5 clamps to row 3")
    expect(luma_out(frame, cfg, 1, 0, 1, 3), (VALID_OUT, 15), "y 2.5 uses rows 2 and 3")


# History window

def test_window_rows():
    cfg = make_config(64, 64)
    quad_row = 12
    top = 2 * quad_row
    moves = {
        (0, quad_row, 0): [(0, fixed(top + 20)), (16, fixed(top + 22)), (0, fixed(top + 21)),
                           (16, fixed(top + 21, 1))],
        (0, quad_row, 1): [(32, fixed(top - 20)), (48, fixed(top - 21)), (32, fixed(top - 21, 1)),
                           (48, fixed(top + 21))],
    }

    # Move whole quads by 20 and 22 luma rows
    for column, rows in ((2, 20), (3, 22)):
        positions, _ = model.quad_pixels(0, quad_row, column)
        moves[(0, quad_row, column)] = [(fixed(x), fixed(y + rows)) for x, y in positions]
    frame = run_case(cfg, moves=moves)

    expect(luma_out(frame, cfg, 0, quad_row, 0, 0), (VALID_OUT, 15), "20 rows below Y0")
    expect(luma_out(frame, cfg, 0, quad_row, 0, 1), (CAMERA, 0), "22 rows below Y1")
    expect(luma_out(frame, cfg, 0, quad_row, 0, 2), (VALID_OUT, 15), "row 2q+21")
    expect(luma_out(frame, cfg, 0, quad_row, 0, 3), (CAMERA, 0), "row 2q+21 + 1/16 uses 2q+22")
    expect(luma_out(frame, cfg, 0, quad_row, 1, 0), (VALID_OUT, 15), "row 2q-20")
    expect(luma_out(frame, cfg, 0, quad_row, 1, 1), (CAMERA, 0), "row 2q-21")
    expect(luma_out(frame, cfg, 0, quad_row, 1, 2), (CAMERA, 0), "row 2q-21 + 1/16 still uses 2q-21")
    expect(luma_out(frame, cfg, 0, quad_row, 1, 3), (VALID_OUT, 15), "row 2q+21 in the second quad")
    for pixel in range(4):
        expect(luma_out(frame, cfg, 0, quad_row, 2, pixel), (VALID_OUT, 15), f"quad 20 rows down Y{pixel}")
        expect(luma_out(frame, cfg, 0, quad_row, 3, pixel), (CAMERA, 0), f"quad 22 rows down Y{pixel}")
    expect(chroma_out(frame, cfg, 0, quad_row, 2), (VALID_CB, VALID_CR, 15), "chroma row q+10")
    expect(chroma_out(frame, cfg, 0, quad_row, 3), (CAMERA_CB, CAMERA_CR, 0), "chroma row q+11")


def test_window_columns():
    cfg = make_config(192, 4)
    moves = {
        (0, 0, 0): [(fixed(95), 0), (fixed(96), 0), (fixed(95, 15), 16), (fixed(0), 16)],
    }

    # Move chroma to the window edges of stripe 1
    for column, chroma_x in ((1, 79), (2, 80), (3, 16), (4, 15)):
        positions, _ = model.quad_pixels(1, 0, column)
        shift = 2 * chroma_x - positions[0][0]
        moves[(1, 0, column)] = [(fixed(x + shift), fixed(y)) for x, y in positions]
    positions, _ = model.quad_pixels(1, 0, 5)
    moves[(1, 0, 5)] = [(fixed(x + 158 - positions[0][0], 8), fixed(y)) for x, y in positions]
    frame = run_case(cfg, moves=moves)

    expect(luma_out(frame, cfg, 0, 0, 0, 0), (VALID_OUT, 15), "stripe 0 x 95")
    expect(luma_out(frame, cfg, 0, 0, 0, 1), (CAMERA, 0), "stripe 0 x 96")
    expect(luma_out(frame, cfg, 0, 0, 0, 2), (CAMERA, 0), "stripe 0 x 95 + 15/16")
    expect(luma_out(frame, cfg, 0, 0, 0, 3), (VALID_OUT, 15), "stripe 0 x 0")
    expect(chroma_out(frame, cfg, 1, 0, 1), (VALID_CB, VALID_CR, 15), "stripe 1 chroma 79")
    expect(chroma_out(frame, cfg, 1, 0, 2), (CAMERA_CB, CAMERA_CR, 0), "stripe 1 chroma 80")
    expect(chroma_out(frame, cfg, 1, 0, 3), (VALID_CB, VALID_CR, 15), "stripe 1 chroma 16")
    expect(chroma_out(frame, cfg, 1, 0, 4), (CAMERA_CB, CAMERA_CR, 0), "stripe 1 chroma 15")
    # Luma 158.5 and 159.5 need column 160; chroma 79 + 4/16 needs column 80
    expect(luma_out(frame, cfg, 1, 0, 5, 0), (VALID_OUT, 15), "stripe 1 x 158.5")
    expect(luma_out(frame, cfg, 1, 0, 5, 1), (CAMERA, 0), "stripe 1 x 159.5")
    expect(chroma_out(frame, cfg, 1, 0, 5), (CAMERA_CB, CAMERA_CR, 0), "stripe 1 chroma 79.25")


def test_frame_clamp():
    # Row y + 1 starts with a different value, so a missing clamp reads it
    cfg = make_config(64, 4)
    luma = lambda x, y: (15, 2000 if x == 63 else 500)
    camera = lambda stripe, quad_row, column: ([2000] * 4, CAMERA_CB, CAMERA_CR)
    moves = {(0, 0, 0): [(fixed(63, 8), 0), (0xFFFF, 16), (fixed(63), 0xFFFF), (fixed(63, 15), fixed(3, 9))]}
    frame = run_case(cfg, luma=luma, camera=camera, moves=moves)
    expect(luma_out(frame, cfg, 0, 0, 0, 0), (2000, 15), "x 63.5 clamps to 63")
    expect(luma_out(frame, cfg, 0, 0, 0, 1), (2000, 15), "x 4095.9375 clamps to 63")
    expect(luma_out(frame, cfg, 0, 0, 0, 2), (2000, 15), "y 4095.9375 clamps to 3")
    expect(luma_out(frame, cfg, 0, 0, 0, 3), (2000, 15), "both clamp")

    # Clamp before the window check
    cfg = make_config(192, 64)
    moves = {(0, 0, 0): [(0xFFFF, 0), (fixed(2), 0xFFFF), None, None],
             (2, 31, 0): [(0xFFFF, 0xFFFF), None, None, None]}
    frame = run_case(cfg, moves=moves)
    expect(luma_out(frame, cfg, 0, 0, 0, 0), (CAMERA, 0), "x clamps to 191, outside stripe 0")
    expect(luma_out(frame, cfg, 0, 0, 0, 1), (CAMERA, 0), "y clamps to 63, outside rows 0..21")
    expect(luma_out(frame, cfg, 2, 31, 0, 0), (VALID_OUT, 15), "clamps to (191, 63) in the last window")

    # Clamp chroma at the frame corner
    moves = {(2, 31, 31): [(0xFFFF, 0xFFFF)] * 4}
    frame = run_case(cfg, moves=moves, chroma=lambda cx, cy: (15, 1500 if cx == 95 and cy == 31 else 0, 2500))
    expect(chroma_out(frame, cfg, 2, 31, 31), (VALID_CB, VALID_CR, 15), "chroma clamps to (95, 31)")


def test_read_error():
    cfg = make_config(128, 64)
    luma_error = model.luma_address(cfg.rd_luma_base, cfg.pitch, 0, 30)
    shared_error = model.luma_address(cfg.rd_luma_base, cfg.pitch, 64, 40)
    chroma_error = model.chroma_address(cfg.rd_chroma_base, cfg.pitch, 48, 20)
    expect(luma_error, 0x10_0000_0040 + 30 * 320, "luma burst address")
    expect(chroma_error, 0x10_0002_0000 + 20 * 320 + 192, "chroma burst address")

    # Move pixels onto the failed rows
    moves = {
        (0, 15, 20): [(fixed(40), fixed(30)), (fixed(41), fixed(29)), (fixed(40), fixed(29, 1)), None],
        (1, 15, 20): [(fixed(104), fixed(30)), None, None, None],
        (0, 20, 0): [(fixed(0), fixed(40)), None, None, None],
        (1, 20, 0): [(fixed(64), fixed(40)), (fixed(64), fixed(39)), None, None],
    }
    frame = run_case(cfg, moves=moves, errors=[luma_error, shared_error, chroma_error])

    expect(luma_out(frame, cfg, 0, 15, 20, 0), (CAMERA, 0), "stripe 0 row 30 failed at x 0 burst")
    expect(luma_out(frame, cfg, 0, 15, 20, 1), (VALID_OUT, 15), "stripe 0 row 29")
    expect(luma_out(frame, cfg, 0, 15, 20, 2), (CAMERA, 0), "stripe 0 row 29 + 1/16 uses row 30")
    expect(luma_out(frame, cfg, 1, 15, 20, 0), (VALID_OUT, 15), "stripe 1 never reads the x 0 burst")
    expect(luma_out(frame, cfg, 0, 20, 0, 0), (CAMERA, 0), "row 40 shared burst in stripe 0")
    expect(luma_out(frame, cfg, 1, 20, 0, 0), (CAMERA, 0), "row 40 shared burst in stripe 1")
    expect(luma_out(frame, cfg, 1, 20, 0, 1), (VALID_OUT, 15), "row 39 in stripe 1")
    expect(chroma_out(frame, cfg, 1, 20, 3), (CAMERA_CB, CAMERA_CR, 0), "stripe 1 chroma row 20")
    expect(chroma_out(frame, cfg, 0, 20, 3), (VALID_CB, VALID_CR, 15), "stripe 0 never reads cx 48")
    expect(chroma_out(frame, cfg, 1, 21, 3), (VALID_CB, VALID_CR, 15), "stripe 1 chroma row 21")


def test_history_disabled():
    cfg = make_config(64, 4, hist_en=0, reject_level=255)
    frame = run_case(cfg)
    for index in range(cfg.beats):
        lumas, cb, cr = model.unpack_pixels(frame.pix_beats[index])
        expect((lumas, cb, cr), ([CAMERA] * 4, CAMERA_CB, CAMERA_CR), f"beat {index}")
    address = model.luma_address(cfg.wr_luma_base, cfg.pitch, 17, 3)
    expect(frame.write_memory.read(address, 2), CAMERA, "written luma with count 0")
    address = model.chroma_address(cfg.wr_chroma_base, cfg.pitch, 31, 1)
    expect(frame.write_memory.read(address, 4), (CAMERA_CR << 12) | CAMERA_CB, "written chroma")


# Formats and order

def test_beat_order_and_layout():
    cfg = make_config(128, 4, hist_en=0)
    expect(model.quad_position(31, cfg), (0, 0, 31), "beat 31")
    expect(model.quad_position(32, cfg), (0, 1, 0), "beat 32 starts quad row 1")
    expect(model.quad_position(64, cfg), (1, 0, 0), "beat 64 starts stripe 1")
    expect(model.quad_position(127, cfg), (1, 1, 31), "last beat")
    expect(model.quad_pixels(1, 1, 5), ([(74, 2), (75, 2), (74, 3), (75, 3)], (37, 1)), "quad pixels")
    expect(model.pack_pixels([1, 2, 3, 4], 5, 6), 0x006_005_004_003_002_001, "pixel beat")
    expect(model.unpack_coordinates(0x0004_0003_0002_0001 << 64 | 0x1234_5678),
           [(0x5678, 0x1234), (0, 0), (1, 2), (3, 4)], "coordinate beat")

    # Check every pixel lands at its address
    camera = lambda stripe, quad_row, column: (
        [64 * stripe + 2 * column + 128 * (2 * quad_row + row) + side for row in (0, 1) for side in (0, 1)],
        stripe * 32 + column, 1000 + quad_row)
    frame = run_case(cfg, camera=camera)
    expect(frame.pix_beats[beat_index(cfg, 1, 1, 5)], model.pack_pixels([330, 331, 458, 459], 37, 1001),
           "stripe 1 quad row 1 column 5")
    expect(len(frame.write_memory.words), (4 * 256 + 2 * 256) // 16, "words written")
    word = frame.write_memory.words[(model.MEMORY_ORIGIN + 0x4_0000 + 3 * 320 + 2 * 120) >> 4]
    expect(word, sum((504 + index) << (16 * index) for index in range(8)), "luma word of row 3, x 120")
    word = frame.write_memory.words[(model.MEMORY_ORIGIN + 0x6_0000 + 320 + 4 * 60) >> 4]
    expect(word, sum((1001 << 12 | (60 + index)) << (32 * index) for index in range(4)), "chroma word")


def test_word_formats():
    expect(model.unpack_luma_word(0xA123), (10, 0x123), "luma word")
    expect(model.unpack_chroma_word(0x0C456123), (12, 0x123, 0x456), "chroma word")
    expect(model.unpack_chroma_word(0xF7456123), (7, 0x123, 0x456), "chroma ignores bits 31:28")
    expect(model.pack_chroma_word(5, 0x123, 0x456), 0x05456123, "chroma pack")
    memory = model.Memory()
    memory.write(model.MEMORY_ORIGIN + 0x16, 2, 0xBEEF)
    expect(memory.words, {model.MEMORY_ORIGIN >> 4 | 1: 0xBEEF << 48}, "little-endian placement")


# Case files

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_NAMES = ["workload", "still", "latency", "conflict", "nohist", "axi_error", "table_write", "count_max_frames",
              "count_max_lowered", "count_max_zero"]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_memory(path):
    memory = model.Memory()
    address = None
    with open(path) as handle:
        for line in handle.read().split():
            if line.startswith("@"):
                address = (model.MEMORY_ORIGIN >> 4) + int(line[1:], 16)
                continue
            memory.words[address] = int(line, 16)
            address += 1
    return memory


def test_case_files():
    # Rerun every case from its files and compare with its expected files
    for name in CASE_NAMES:
        folder = os.path.join(CASES, name)
        params = read_hex(os.path.join(folder, "params.hex"))
        high = lambda low, high_word: (high_word << 32) | low
        cfg = model.Config(
            width=params[0],
            height=params[1],
            hist_en=params[2],
            luma_shift=params[3],
            chroma_shift=params[4],
            reject_level=params[5],
            pitch=params[6],
            rd_luma_base=high(params[7], params[8]),
            rd_chroma_base=high(params[9], params[10]),
            wr_luma_base=high(params[11], params[12]),
            wr_chroma_base=high(params[13], params[14]),
            luma_table=read_hex(os.path.join(folder, "luma_table.hex")),
            chroma_table=read_hex(os.path.join(folder, "chroma_table.hex")),
        )
        ceilings = [model.MAX_COUNT]
        if os.path.exists(os.path.join(folder, "count_max.hex")):
            ceilings = read_hex(os.path.join(folder, "count_max.hex"))
        cfg.count_max = ceilings[0]
        expect(params[15], cfg.beats, f"{name} BEATS")
        errors = [high(low, params[8]) for low in params[18:18 + params[17]]]
        expect(len(params), 18 + len(errors), f"{name} params.hex length")

        cam = read_hex(os.path.join(folder, "cam.hex"))
        crd = read_hex(os.path.join(folder, "crd.hex"))
        memory = read_memory(os.path.join(folder, "mem_in.hex"))
        tables = [("pix.hex", "mem_out.hex", cfg.luma_table)]
        if os.path.exists(os.path.join(folder, "luma_table2.hex")):
            tables.append(("pix2.hex", "mem_out2.hex", read_hex(os.path.join(folder, "luma_table2.hex"))))
        for pix_name, memory_name, table in tables:
            cfg.luma_table = table
            frame = model.run_frame(cfg, cam, crd, memory, errors)
            expected = read_hex(os.path.join(folder, pix_name))
            mismatches = sum(a != b for a, b in zip(frame.pix_beats, expected))
            expect((len(expected), mismatches), (cfg.beats, 0), f"{name} {pix_name} beats, mismatches")
            expected_memory = read_memory(os.path.join(folder, memory_name))
            expect(frame.write_memory.words == expected_memory.words, True, f"{name} {memory_name}")

        # Rerun the second frame on the first frame's expected write buffers, with the bases swapped
        if len(ceilings) > 1:
            cfg.luma_table = tables[0][2]
            cfg.count_max = ceilings[1]
            cfg.rd_luma_base, cfg.wr_luma_base = cfg.wr_luma_base, cfg.rd_luma_base
            cfg.rd_chroma_base, cfg.wr_chroma_base = cfg.wr_chroma_base, cfg.rd_chroma_base
            cam = read_hex(os.path.join(folder, "second_cam.hex"))
            crd = read_hex(os.path.join(folder, "second_crd.hex"))
            history = read_memory(os.path.join(folder, "mem_out.hex"))
            frame = model.run_frame(cfg, cam, crd, history)
            expected = read_hex(os.path.join(folder, "second_pix.hex"))
            mismatches = sum(a != b for a, b in zip(frame.pix_beats, expected))
            expect((len(expected), mismatches), (cfg.beats, 0), f"{name} second_pix.hex beats, mismatches")
            expected_memory = read_memory(os.path.join(folder, "second_mem_out.hex"))
            expect(frame.write_memory.words == expected_memory.words, True, f"{name} second_mem_out.hex")
        print(f"  case {name}: {cfg.beats} beats match over {len(ceilings)} "
              f"{'frame' if len(ceilings) == 1 else 'frames'} at COUNT_MAX {', '.join(map(str, ceilings))}")


TESTS = [
    test_reciprocal_table,
    test_chroma_coordinate,
    test_bilinear_half_up,
    test_blend_floor_shift,
    test_clamp_extremes,
    test_count_saturation_and_reset,
    test_count_ceiling,
    test_count_ceiling_frames,
    test_motion_index_and_alpha,
    test_chroma_blend,
    test_used_tap_count,
    test_used_tap_window,
    test_window_rows,
    test_window_columns,
    test_frame_clamp,
    test_read_error,
    test_history_disabled,
    test_beat_order_and_layout,
    test_word_formats,
    test_case_files,
]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
            if not isinstance(error, Failure):
                traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"PASS {test.__name__}")
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
