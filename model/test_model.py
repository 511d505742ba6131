"""Hand-worked checks of the reference model (pytest, or run as a script)."""

import sys

import make_cases
import me_model as mm


def flat_window(value):
    return [[value] * 128 for _ in range(128)]


def set_reference(window, x, y, value, mb_column=56):
    window[56 + y][(mb_column + x) % 128] = value


# Half-sample filter

def test_half_sample_flat():
    # 20*200 - 6*200 + 3*200 - 200 = 3200, (3200 + 16) >> 5 = 100
    assert mm.half_sample([100] * 8, 0) == 100
    assert mm.half_sample([100] * 8, 1) == 100


def test_half_sample_step_rounding():
    # 255 * (20 - 6 + 3 - 1) = 4080, (4080 + 16) >> 5 = 128, (4080 + 15) >> 5 = 127
    taps = [0, 0, 0, 0, 255, 255, 255, 255]
    assert mm.half_sample(taps, 0) == 128
    assert mm.half_sample(taps, 1) == 127


def test_half_sample_mixed_row():
    # 20*(33+90) - 6*(200+14) + 3*(7+250) - (12+3) = 2460 - 1284 + 771 - 15 = 1932
    # (1932 + 16) >> 5 = 60
    assert mm.half_sample([12, 7, 200, 33, 90, 14, 250, 3], 0) == 60


def test_half_sample_clips():
    # 20*510 = 10200 gives 319, clipped to 255
    assert mm.half_sample([0, 0, 0, 255, 255, 0, 0, 0], 0) == 255
    # -6*510 + 3*510 - 510 = -2040 gives -64, clipped to 0
    assert mm.half_sample([255, 255, 255, 0, 0, 255, 255, 255], 0) == 0


# Mirroring at the reference block's edges

def test_mirror_right_edge():
    # Reference column 16 of row 0 is 0, all else 100. The half sample between
    # columns 14 and 15 from origin 0 reads taps 11..16, 16, 15:
    # 20*200 - 6*(100 + 0) + 3*(100 + 0) - 200 = 3500, (3500 + 16) >> 5 = 109.
    # From origin -1 the block ends at column 15 and the taps stay at 100.
    window = flat_window(100)
    set_reference(window, 16, 0, 0)
    assert mm.predict_partition(window, 56, 0, (2, 0), 0)[0][14] == 109
    assert mm.predict_partition(window, 56, 0, (-2, 0), 0)[0][15] == 100


def test_mirror_left_edge():
    # Reference column -1 of row 0 is 0. Between columns 0 and 1, origin -1
    # mirrors it in at a[-2] and a[-1] (109 as above), origin 0 never sees it.
    window = flat_window(100)
    set_reference(window, -1, 0, 0)
    assert mm.predict_partition(window, 56, 0, (-2, 0), 0)[0][1] == 109
    assert mm.predict_partition(window, 56, 0, (2, 0), 0)[0][0] == 100


def test_mirror_bottom_edge():
    window = flat_window(100)
    set_reference(window, 0, 16, 0)
    assert mm.predict_partition(window, 56, 0, (0, 2), 0)[14][0] == 109
    assert mm.predict_partition(window, 56, 0, (0, -2), 0)[15][0] == 100


# Separable order on clipping data

def test_quarter_then_vertical_order():
    # Rows 0 and 1 hold 255 at column 0 and 0 elsewhere, so I = 255 there.
    # H between columns 0 and 1 reads taps 0,0,255,255,0,0,0,0:
    # 14*255 = 3570, (3570 + 16) >> 5 = 112, and T = avg(255, 112) = 184.
    # V8 of column T = 184,184,0,... at row 0 reads 0,184,184,184,184,0,0,0:
    # 20*368 - 6*184 + 3*184 = 6808, (6808 + 16) >> 5 = 213.
    window = flat_window(0)
    set_reference(window, 0, 0, 255)
    set_reference(window, 0, 1, 255)
    assert mm.half_sample([0, 0, 255, 255, 0, 0, 0, 0], 0) == 112
    assert mm.predict_partition(window, 56, 0, (1, 2), 0)[0][0] == 213

    # The other order: V8(I) = 9435 -> 295, clipped to 255, V8(H) = 130,
    # avg(255, 130) = 193. It differs only because V8(I) clips.
    vertical_integer = mm.half_sample([0, 255, 255, 255, 255, 0, 0, 0], 0)
    vertical_half = mm.half_sample([0, 112, 112, 112, 112, 0, 0, 0], 0)
    assert (vertical_integer, vertical_half) == (255, 130)
    assert mm.average(vertical_integer, vertical_half, 0) == 193

    # Rounding 1: H = 112, T = 183, 6771 + 15 >> 5 = 212
    assert mm.predict_partition(window, 56, 0, (1, 2), 1)[0][0] == 212


def test_rounding_control_phases():
    # A step from 0 to 255 between reference columns 8 and 9. With origin 4,
    # output 4 sits on column 8 and H = 128 (rc 0) or 127 (rc 1).
    window = flat_window(0)
    for y in range(-8, 24):
        for x in range(9, 40):
            set_reference(window, x, y, 255)
    assert mm.predict_partition(window, 56, 0, (17, 0), 0)[5][4] == 64   # (0 + 128 + 1) >> 1
    assert mm.predict_partition(window, 56, 0, (17, 0), 1)[5][4] == 63   # (0 + 127) >> 1
    assert mm.predict_partition(window, 56, 0, (18, 0), 0)[5][4] == 128
    assert mm.predict_partition(window, 56, 0, (19, 0), 0)[5][4] == 192  # (128 + 255 + 1) >> 1
    assert mm.predict_partition(window, 56, 0, (19, 0), 1)[5][4] == 191  # (127 + 255) >> 1


# Partition geometry

def test_field_rows():
    window = [[y] * 128 for y in range(128)]
    top = mm.predict_partition(window, 56, 5, (0, 4), 0)
    bottom = mm.predict_partition(window, 56, 6, (0, -4), 0)
    assert [row[0] for row in top] == [58 + 2 * r for r in range(8)]
    assert [row[0] for row in bottom] == [55 + 2 * r for r in range(8)]
    assert len(top) == 8 and len(top[0]) == 16


def test_block_position_and_column_wrap():
    window = [[(x + 3 * y) % 256 for x in range(128)] for y in range(128)]
    # Macroblock at window column 120: block 1 starts at column 128, that is 0
    block = mm.predict_partition(window, 120, 2, (-12, 8), 0)
    assert block[0][0] == window[58][125]
    assert block[7][7] == window[65][4]
    block = mm.predict_partition(window, 120, 4, (0, 0), 0)
    assert block[0][0] == window[64][0] and block[7][7] == window[71][7]


# Pass SADs

def test_pass_sads_half_step():
    # Reference column 16 of row 0 is 0, all else and the macroblock 100.
    # Only candidates with origin 0 and half phase in x see the 0. Row 0 of
    # x phase 2 deviates at columns 12..15 by +3, -6, +9, -44 (103, 94, 109, 56),
    # which is SAD 62 with y phase 0. The vertical half weights row 0 of T by
    # 23, 19, -6, 3, -1 from origin -1 (SAD 5 + 10 + 14 + 71 = 100) and by
    # 14, -3, 2, -1 from origin 0 (SAD 1 + 4 + 6 + 27 = 38).
    window = flat_window(100)
    set_reference(window, 16, 0, 0)
    cur = [[100] * 16 for _ in range(16)]
    assert mm.pass_sads(window, cur, 56, 0, (0, 0), 2, 0) == [0, 0, 100, 0, 0, 62, 0, 0, 38]


def test_pass_sads_field_parity():
    window = flat_window(100)
    cur = [[100 if y % 2 == 0 else 0 for _ in range(16)] for y in range(16)]
    assert mm.pass_sads(window, cur, 56, 5, (3, -5), 1, 1) == [0] * 9
    assert mm.pass_sads(window, cur, 56, 6, (3, -5), 1, 1) == [12800] * 9


def test_pass_sads_candidate_order():
    # Integer candidates over a ramp: block 0 at vector v reads 2 * (x + vx)
    window = [[2 * x for x in range(128)] for _ in range(128)]
    cur = [[2 * (56 + x) for x in range(16)] for _ in range(16)]
    sads = mm.pass_sads(window, cur, 56, 1, (0, 0), 4, 0)
    assert sads == [128, 0, 128] * 3


# Global motion

def numbered_tile():
    return [[(7 * x + 13 * y) % 256 for x in range(64)] for y in range(32)]


def warp_setup(points, du=(0, 0, 0), dv=(0, 0, 0), rounding=0, log2_w=4, log2_h=4):
    return dict(rounding=rounding, f_code=1, warp_points=points, du=list(du), dv=list(dv),
                log2_w=log2_w, log2_h=log2_h, lam=0)


def test_warp_zero_is_tile_copy():
    # No warp points: the registers are ignored and (X, Y) reads tile (X - tx, Y - ty)
    tile = numbered_tile()
    cur = [[tile[6 + y][12 + x] for x in range(16)] for y in range(16)]
    cur[3][4] += 5
    result = mm.warp_pass(tile, cur, warp_setup(0, (40, 3, 9), (-7, 2, 1)), 2, 1, 20, 10)
    assert result["samples"][0][0] == tile[6][12]
    assert all(result["samples"][y][x] == tile[6 + y][12 + x]
               for y in range(16) for x in range(16))
    assert result["sad"] == 5
    assert result["average"] == (0, 0)
    assert not result["outside"]


def test_warp_translation():
    # (4.5, 0.5) is (72, 8) in 1/16 sample, so every sample sits at fraction
    # (8, 8): g = (64 (t00 + t10 + t01 + t11) + 128 - rc) >> 8. With tile origin
    # (10, -4), sample (0, 0) of macroblock (1, 0) has its integer tap at (10, 4).
    tile = numbered_tile()
    tile[4][10], tile[4][11], tile[5][10], tile[5][11] = 10, 20, 30, 42
    cur = [[0] * 16 for _ in range(16)]
    for rounding, expected in ((0, 26), (1, 25)):   # 6656 >> 8, 6655 >> 8
        result = mm.warp_pass(tile, cur, warp_setup(1, (72, 0, 0), (8, 0, 0), rounding),
                              1, 0, 10, -4)
        assert result["samples"][0][0] == expected
        assert result["average"] == (18, 2)
        assert not result["outside"]
    result = mm.warp_pass(tile, cur, warp_setup(1, (72, 0, 0), (8, 0, 0)), 1, 0, 10, -4)
    for y in range(16):
        for x in range(16):
            total = (tile[y + 4][x + 10] + tile[y + 4][x + 11]
                     + tile[y + 5][x + 10] + tile[y + 5][x + 11])
            assert result["samples"][y][x] == (total + 2) >> 2


def test_warp_fraction():
    # Two points with du1 - du0 = 16 and W' = 16 give P = 17 (X, Y). Sample
    # (3, 2) of macroblock (2, 1) is (35, 18), so P = (595, 306); against tile
    # origin (0, 8) that is tap (37, 11) at fraction (3, 2):
    # (14 (13*100 + 3*200) + 2 (13*50 + 3*0) + 128) >> 8 = 28028 >> 8 = 109
    tile = numbered_tile()
    tile[11][37], tile[11][38], tile[12][37], tile[12][38] = 100, 200, 50, 0
    cur = [[0] * 16 for _ in range(16)]
    result = mm.warp_pass(tile, cur, warp_setup(2, (0, 16, 0)), 2, 1, 0, 8)
    assert result["samples"][2][3] == 109
    # Displacement (X, Y) summed: 16 (256*2 + 120) = 10112 and 16 (256 + 120) = 6016,
    # (10112 + 512) >> 10 = 10 and (6016 + 512) >> 10 = 6
    assert result["average"] == (10, 6)
    assert not result["outside"]


def test_warp_rounds_to_nearest():
    # Two points, W' = 512, (du1 - du0, dv1 - dv0) = (88, 149). Sample (0, 1) lies at
    # P_x = 428 + (0 * 88 - 1 * 149) / 512 = 427.71, which rounds to 428, where a floor gives 427
    setup = warp_setup(2, (428, 516, 279), (-269, -120, -181), rounding=1, log2_w=9, log2_h=9)
    assert mm.warp_position(setup, 0, 1)[0] == 428
    tile = numbered_tile()
    cur = [[0] * 16 for _ in range(16)]
    assert mm.warp_pass(tile, cur, setup, 0, 0, 0, 0)["average"] == (107, -66)


def test_warp_fixed_point():
    # Three points, W' = H' = 256, a rotation near 4 degrees:
    # gx = (65536 - 160, 4576), gy = (-4576, 65536 - 160), A0 = (-5 * 4096, 0) + 2048.
    # At (3, 40): A_x = -18432 + 196128 - 183040 = -5344, floor(-5344 / 4096) = -2
    #             A_y = 2048 + 13728 + 2615040 = 2630816 -> 642
    # At (40, 20): A_x = -18432 + 2615040 - 91520 = 2505088 -> 611, A_y = 1492608 -> 364
    rotation = warp_setup(3, (-5, -15, -291), (0, 286, -10), log2_w=8, log2_h=8)
    assert mm.warp_position(rotation, 3, 40) == (-2, 642)
    assert mm.warp_position(rotation, 40, 20) == (611, 364)
    # The two-point form of the same rotation derives gy from gx
    two_points = warp_setup(2, (-5, -15, 0), (0, 286, 0), log2_w=8)
    for position in ((3, 40), (40, 20), (127, 31)):
        assert mm.warp_position(two_points, *position) == mm.warp_position(rotation, *position)
    # In the pass, (3, 40) against tile origin (-1, 36) is tap (0, 4) at fraction
    # (14, 2): with 0 and 255 in columns 0 and 1, (16 * 14 * 255 + 128) >> 8 = 223
    tile = [[0, 255] + [0] * 62 for _ in range(32)]
    cur = [[0] * 16 for _ in range(16)]
    result = mm.warp_pass(tile, cur, rotation, 0, 2, -1, 36)
    assert result["samples"][8][3] == 223


def test_warp_outside_and_wrap():
    tile = numbered_tile()
    for y in range(32):
        tile[y][63], tile[y][0] = 200, 11
    cur = [[0] * 16 for _ in range(16)]
    half_right = warp_setup(1, (8, 0, 0))

    # Rightmost tap at column 62 is inside, at 63 its right neighbour wraps to 0
    assert not mm.warp_pass(tile, cur, half_right, 0, 0, -47, 0)["outside"]
    result = mm.warp_pass(tile, cur, half_right, 0, 0, -48, 0)
    assert result["outside"]
    assert result["samples"][5][15] == 106      # (200 + 11 + 1) >> 1

    # Left of the tile: column -1 reads 63
    result = mm.warp_pass(tile, cur, warp_setup(1, (-8, 0, 0)), 0, 0, 0, 0)
    assert result["outside"]
    assert result["samples"][0][0] == 106

    # Row 31 sets the flag even at fraction 0, which leaves the sample exact
    result = mm.warp_pass(tile, cur, warp_setup(0), 0, 0, 0, -16)
    assert result["outside"]
    assert result["samples"][15][1] == tile[31][1]
    assert not mm.warp_pass(tile, cur, warp_setup(0), 0, 0, 0, -15)["outside"]


def test_warp_average_of_translation():
    # (-3.25, 1.75) samples is (-52, 28) in 1/16: (256 * -52 + 512) >> 10 = -13
    tile = numbered_tile()
    cur = [[0] * 16 for _ in range(16)]
    result = mm.warp_pass(tile, cur, warp_setup(1, (-52, 0, 0), (28, 0, 0)), 1, 0, 0, -8)
    assert result["average"] == (-13, 7)
    # (-53, 27) is (-13.25, 6.75) quarter samples: (-13568 + 512) >> 10 = -13,
    # (6912 + 512) >> 10 = 7
    result = mm.warp_pass(tile, cur, warp_setup(1, (-53, 0, 0), (27, 0, 0)), 1, 0, 0, -8)
    assert result["average"] == (-13, 7)


# Decision

def test_code_length():
    # Table B-12 lengths without sign, plus the sign and F_CODE - 1 residual bits
    assert [mm.code_length(d, 1) for d in (0, 1, -1, 4, -8, 16, 17, -300)] == \
        [1, 3, 3, 7, 10, 11, 11, 11]
    assert [mm.code_length(d, 0) for d in (0, 1, 16)] == [1, 3, 11]
    # F_CODE 2: m = ((|d| - 1) >> 1) + 1
    assert [mm.code_length(d, 2) for d in (0, 1, 2, 3, -4, 5, 32, 33)] == \
        [1, 4, 4, 5, 5, 6, 12, 12]
    assert mm.vector_rate((3, -1), (1, -1), 1) == 4 + 1


def test_median_predictor_validity():
    left, above, above_right = (4, -8), (12, 2), (-6, 6)
    assert mm.median_predictor([(left, True), (above, True), (above_right, True)]) == (4, 2)
    assert mm.median_predictor([(left, True), (above, True), (above_right, False)]) == (4, 0)
    assert mm.median_predictor([(left, False), (above, True), (above_right, True)]) == (0, 2)
    assert mm.median_predictor([(left, True), (above, False), (above_right, False)]) == left
    assert mm.median_predictor([(left, False), (above, False), (above_right, True)]) == above_right
    assert mm.median_predictor([(left, False), (above, False), (above_right, False)]) == (0, 0)


def first_context(**changes):
    context = dict(row_first=True, above_valid=False, above_right_valid=False,
                   above_b2=(0, 0), above_b3=(0, 0), above_right_b2=(0, 0),
                   left_b1=(0, 0), left_b3=(0, 0))
    context.update(changes)
    return context


def decision_setup(lam=1, f_code=1):
    setup = warp_setup(0)
    setup.update(lam=lam, f_code=f_code)
    return setup


def worked_quarter():
    return {
        0: ((0, 0), [100] * 4 + [60] + [100] * 4),
        1: ((0, 0), [50] * 8 + [40]),
        2: ((0, 0), [30] * 9),
        3: ((-4, 0), [20] * 9),
        4: ((0, 0), [10] * 9),
        5: ((0, 0), [40] * 9),
        6: ((0, 0), [40] * 9),
    }


def test_quarter_step_least_cost():
    # Centre (8, 4), predictor (0, 0), lambda 2. Rates: x 7, 8, 9 -> 8, 10, 10,
    # y 3, 4, 5 -> 5, 7, 8. J(7, 3) = 100 + 26 = 126 and J(8, 4) = 90 + 34 = 124.
    setup = decision_setup(lam=2)
    sads = [100] * 4 + [90] + [100] * 4
    assert mm.quarter_choice(((8, 4), sads), (0, 0), setup) == ((8, 4), 124)
    sads[4] = 93
    assert mm.quarter_choice(((8, 4), sads), (0, 0), setup) == ((7, 3), 126)
    sads[4] = 92                 # 126 against 126: the lower index wins
    assert mm.quarter_choice(((8, 4), sads), (0, 0), setup) == ((7, 3), 126)


def test_four_vector_loop():
    # First macroblock of a picture, lambda 1.
    # Block 0: predictor (0, 0), (1, 1) costs 40 + 6 = 46 against 50 + 2.
    # Block 1: predictor b0 = (1, 1), since both above neighbours are missing.
    # Block 2: left missing counts as (0, 0), median of (0, 0), b0, b1 = (1, 1);
    #          x -3 costs 7 and y 1 costs 1, J = 28.
    # Block 3: median of b2 (-3, 1), b0, b1 = (1, 1), J = 12.
    decision = mm.decide(first_context(), worked_quarter(), (200, (0, 0)), decision_setup())
    assert decision["blocks"] == [(1, 1), (1, 1), (-3, 1), (1, 1)]
    assert decision["costs"] == [62, 46 + 32 + 28 + 12, 84, 200]
    assert decision["frame"] == (0, 0) and decision["fields"] == [(0, 0), (0, 0)]
    assert decision["mode"] == mm.FRAME


def test_mode_tie_order():
    setup = decision_setup()
    quarter = worked_quarter()
    assert mm.decide(first_context(), quarter, (62, (5, -3)), setup)["mode"] == mm.FRAME
    decision = mm.decide(first_context(), quarter, (61, (5, -3)), setup)
    assert decision["mode"] == mm.GMC
    assert decision["neighbour"]["b1"] == (5, -3) and decision["neighbour"]["b3"] == (5, -3)

    # Fields 78 + 40 = 118 tie with the four blocks; GMC at 118 beats both
    quarter[0] = ((0, 0), [500] * 9)
    quarter[5] = ((0, 0), [76] * 9)
    quarter[6] = ((0, 0), [38] * 9)
    assert mm.decide(first_context(), quarter, (500, (0, 0)), setup)["mode"] == mm.FOUR_VECTOR
    assert mm.decide(first_context(), quarter, (118, (0, 0)), setup)["mode"] == mm.GMC
    quarter[6] = ((0, 0), [37] * 9)
    assert mm.decide(first_context(), quarter, (500, (0, 0)), setup)["mode"] == mm.FIELD


def test_neighbour_rule():
    blocks = [(1, 2), (3, 4), (5, 6), (7, 8)]
    assert mm.neighbour_vectors(mm.FRAME, (9, 9), blocks, ((0, 0), (0, 0)), (0, 0))["b3"] == (9, 9)
    four = mm.neighbour_vectors(mm.FOUR_VECTOR, (9, 9), blocks, ((0, 0), (0, 0)), (0, 0))
    assert (four["b1"], four["b2"], four["b3"]) == ((3, 4), (5, 6), (7, 8))
    # (-3 + 0) >> 1 = -2, 2 + 5 = 7
    field = mm.neighbour_vectors(mm.FIELD, (9, 9), blocks, ((-3, 2), (0, 5)), (0, 0))
    assert field["b1"] == (-2, 7)
    assert mm.neighbour_vectors(mm.GMC, (9, 9), blocks, ((0, 0), (0, 0)), (4, -1))["b2"] == (4, -1)


def test_context_neighbours():
    # The left block 1 and the above block 2 enter the frame predictor
    setup = decision_setup()
    quarter = {part: ((0, 0), [0] * 9) for part in range(7)}
    context = first_context(row_first=False, left_b1=(1, 0), left_b3=(-1, 1))
    decision = mm.decide(context, quarter, (999, (0, 0)), setup)
    assert decision["frame"] == (1, 0)
    assert decision["fields"] == [(1, 0), (1, 0)]
    # Block 2 takes left block 3, block 0 (1, 0), block 1 (1, 0): median (1, 0);
    # with the above row valid, block 1 takes above block 3
    context.update(above_valid=True, above_b2=(1, 1), above_b3=(-1, -1),
                   above_right_valid=True, above_right_b2=(-1, -1))
    decision = mm.decide(context, quarter, (999, (0, 0)), setup)
    assert decision["frame"] == (1, 0)          # median of (1, 0), (1, 1), (-1, -1)
    assert decision["blocks"][1] == (-1, -1)    # median of (1, 0), (-1, -1), (-1, -1)
    # Block 2: median of (-1, 1), (1, 0), (-1, -1); block 3: of (-1, 0), (1, 0), (-1, -1)
    assert decision["blocks"][2:] == [(-1, 0), (-1, 0)]


def test_dec_record_fields():
    decision = dict(mode=2, frame=(-1, 2), blocks=[(1, 0), (0, -1), (-512, 511), (3, 4)],
                    fields=[(-2, -3), (5, 6)], costs=[1, 2, 3, 0x1FFFF])
    beat0, beat1 = mm.dec_record(3, 5, decision, (7, -8))
    # (2 << 10) | 0x3FF = 0xBFF, (0x3FF << 10) = 0xFFC00, (0x1FF << 10) | 0x200 = 0x7FE00
    assert beat0 == (0x5E | 0xBFF << 16 | 0x001 << 36 | 0xFFC00 << 56
                     | 0x7FE00 << 76 | 0x1003 << 96)
    # top (0x3FD << 10) | 0x3FE, bottom (6 << 10) | 5, GMC (0x3F8 << 10) | 7
    assert beat1 == (0xFF7FE | 0x1805 << 20 | 0xFE007 << 40 | 1 << 60 | 2 << 77
                     | 3 << 94 | 0x1FFFF << 111)
    assert beat1 >> 128 == 0 and beat0 >> 116 == 0


# Stream-level model

def win_line(pic_id, pic_first, kind, even, odd):
    data = sum(v << (8 * i) for i, v in enumerate(even)) | sum(v << (128 + 8 * i) for i, v in enumerate(odd))
    return pic_id << 259 | pic_first << 258 | kind << 256 | data


def narrow_line(pic_id, pic_first, data, width):
    return pic_id << (width + 1) | pic_first << width | data


def flat_macroblock(pic_id, pic_first, row_first, value=100, window_rows=None, strip=None):
    tile = [win_line(pic_id, pic_first if n == 0 else 0, 1, [value] * 16, [value] * 16)
            for n in range(64)]
    if row_first:
        rows = window_rows or [[value] * 128 for _ in range(128)]
        fill = [win_line(pic_id, 0, 2, rows[2 * (n // 8)][16 * (n % 8):16 * (n % 8) + 16],
                         rows[2 * (n // 8) + 1][16 * (n % 8):16 * (n % 8) + 16])
                for n in range(512)]
    else:
        columns = strip or [[value] * 16 for _ in range(128)]
        fill = [win_line(pic_id, 0, 0, columns[2 * n], columns[2 * n + 1]) for n in range(64)]
    row = sum(value << (8 * i) for i in range(16))
    cur = [narrow_line(pic_id, pic_first if n == 0 else 0, row, 128) for n in range(16)]
    ivec = [narrow_line(pic_id, pic_first, 0, 64),
            narrow_line(pic_id, 0, int(row_first) << 48, 64),
            narrow_line(pic_id, 0, 0, 64), narrow_line(pic_id, 0, 0, 64)]
    return tile + fill, cur, ivec


def test_stream_window_columns():
    # Window column c of the load holds c; the strip of macroblock k holds 200 + k
    # and lands at columns (16k + 112) mod 128 and up
    registers = mm.registers_from_setup(decision_setup(lam=3))
    model = mm.StreamModel([registers])
    rows = [[(c + 3 * r) % 256 for c in range(128)] for r in range(128)]
    model.macroblock(*flat_macroblock(1, 1, True, window_rows=rows))
    assert model.window == rows
    model.macroblock(*flat_macroblock(1, 0, False, strip=[[201] * 16] * 128))
    assert model.window[0][0] == 201 and model.window[127][15] == 201
    assert model.window[0][16] == 16 and model.window[127][127] == (127 + 381) % 256
    for k in range(2, 9):
        model.macroblock(*flat_macroblock(1, 0, False, strip=[[200 + k] * 16] * 128))
        assert model.mb_x == k
    assert model.window[5][16] == 202 and model.window[5][31] == 202
    assert model.window[5][96] == 207 and model.window[5][111] == 207
    assert model.window[5][112] == 208 and model.window[5][127] == 208


def test_stream_flat_picture():
    # Everything 100, lambda 3, first row. Every half SAD is 0, so the half step
    # keeps candidate 0 at (-2, -2) and the quarter step takes (-1, -1) at rate
    # 3 + 3 against the zero predictor: J = 18. Blocks 1 to 3 are predicted by
    # (-1, -1) and cost 6 each, the four-vector cost is 36, fields 18 + 18.
    # GMC costs 0 and wins, with averaged vector (0, 0).
    registers = mm.registers_from_setup(decision_setup(lam=3))
    win, cur, ivec = [], [], []
    for k in range(2):
        beats = flat_macroblock(2, int(k == 0), k == 0)
        win += beats[0]
        cur += beats[1]
        ivec += beats[2]
    results = mm.run_streams(win, cur, ivec, [registers])
    assert len(results) == 2
    minus_one = 0xFFFFF
    for k, result in enumerate(results):
        assert result["dec"][0] == (3 | 2 << 2 | k << 4 | minus_one << 16 | minus_one << 36
                                    | minus_one << 56 | minus_one << 76 | minus_one << 96)
        assert result["dec"][1] == (minus_one | minus_one << 20 | 0 << 40
                                    | 18 << 60 | 36 << 77 | 36 << 94 | 0 << 111)
        assert result["pred"] == [int("64" * 16, 16)] * 16


def test_stream_positions():
    registers = mm.registers_from_setup(decision_setup(lam=3))
    win, cur, ivec = [], [], []
    for picture in range(2):
        for mb_y in range(2):
            for mb_x in range(3):
                beats = flat_macroblock(picture, int(mb_x == 0 and mb_y == 0), mb_x == 0)
                win += beats[0]
                cur += beats[1]
                ivec += beats[2]
    results = mm.run_streams(win, cur, ivec, [registers, registers])
    assert [(r["picture"], r["mb_index"], r["mb_x"], r["mb_y"]) for r in results[4:8]] == \
        [(0, 4, 1, 1), (0, 5, 2, 1), (1, 0, 0, 0), (1, 1, 1, 0)]


def test_stream_rejects_bad_beats():
    registers = mm.registers_from_setup(decision_setup(lam=3))
    win, cur, ivec = flat_macroblock(0, 1, True)
    win[100] ^= 3 << 256    # a window load beat marked as a strip
    try:
        mm.run_streams(win, cur, ivec, [registers])
    except ValueError:
        return
    raise AssertionError("kind mismatch not seen")


def test_register_set_round_trip():
    setup = dict(rounding=1, f_code=5, warp_points=3, du=[-3, 200, -32768], dv=[7, -1, 32767],
                 log2_w=7, log2_h=12, lam=201)
    registers = mm.registers_from_setup(setup)
    # 1 | 5 << 1 | 3 << 4 | 7 << 6 | 12 << 10 = 0x31FB
    assert registers[:4] == [0x31FB, 201, 0xFFFD, 0x0007]
    assert mm.setup_from_registers(registers) == setup


def test_prediction_assembly():
    window = [[(x + 2 * y) % 256 for x in range(128)] for y in range(128)]
    decision = dict(mode=mm.FOUR_VECTOR, frame=(0, 0), fields=[(0, 0), (0, 0)],
                    blocks=[(0, 0), (4, 0), (0, -4), (-4, 4)])
    rows = mm.prediction(window, 56, decision, None, 0)
    assert rows[0][0] == window[56][56] and rows[0][8] == window[56][65]
    assert rows[8][0] == window[63][56] and rows[15][15] == window[72][70]
    decision.update(mode=mm.FIELD, fields=[(0, 4), (0, 0)])
    rows = mm.prediction(window, 56, decision, None, 0)
    assert [row[0] for row in rows[:4]] == [window[58][56], window[57][56],
                                            window[60][56], window[59][56]]
    decision.update(mode=mm.FRAME, frame=(-8, 12))
    assert mm.prediction(window, 56, decision, None, 0)[1][2] == window[60][56]
    decision.update(mode=mm.GMC)
    assert mm.prediction(window, 56, decision, [[7] * 16] * 16, 0) == [[7] * 16] * 16


def test_read_ivec():
    # Frame (-1, 2) = 0x02FF, block 3 (5, -48) = 0xD005, flags row start and
    # above right; above block 3 (-4, 3) = (3 << 10) | 0x3FC = 0xFFC; tile (-24, 40)
    words = [0x02FF, 0xD005 | 0b101 << 48, 0xFFC << 20, 0xFE8 | 0x028 << 12]
    fields = mm.read_ivec(words)
    assert fields["vectors"][0] == (-1, 2) and fields["vectors"][4] == (5, -48)
    assert (fields["row_first"], fields["above_valid"], fields["above_right_valid"]) == \
        (True, False, True)
    assert fields["above_b3"] == (-4, 3) and fields["above_b2"] == (0, 0)
    assert (fields["tile_x"], fields["tile_y"]) == (-24, 40)


def test_stream_tile_to_gmc_prediction():
    # The macroblock is a copy of the tile at origin (0, 0) under zero warp,
    # so GMC costs 0 and streams tile rows 0 to 15, sample i in bits 8i+7:8i
    registers = mm.registers_from_setup(decision_setup(lam=3))
    tile = [[(5 * x + 9 * y) % 256 for x in range(64)] for y in range(32)]
    win, cur, ivec = flat_macroblock(0, 1, True)
    win[:64] = [win_line(0, int(n == 0), 1, tile[2 * (n // 4)][16 * (n % 4):16 * (n % 4) + 16],
                         tile[2 * (n // 4) + 1][16 * (n % 4):16 * (n % 4) + 16]) for n in range(64)]
    cur = [narrow_line(0, int(y == 0), sum(tile[y][i] << (8 * i) for i in range(16)), 128)
           for y in range(16)]
    result = mm.run_streams(win, cur, ivec, [registers])[0]
    assert result["dec"][0] & 3 == mm.GMC
    # Row 1 holds 9 + 5i: 0x09, 0x0E, .. 0x54 from the low byte up
    assert result["pred"][1] == 0x544F4A45403B36312C27221D18130E09
    assert result["pred"][0] & 0xFFFF == 0x0500


def test_average_range_check():
    # 800 quarter samples (a pan of 200 samples) does not fit -512 to 511
    make_cases.check_averages("inside", [{"warp": {"average": (511, -512)}}])
    try:
        make_cases.check_averages("pan", [{"warp": {"average": (800, 0)}}])
    except AssertionError:
        return
    raise AssertionError("an averaged vector of 800 quarter samples was accepted")


def main():
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
