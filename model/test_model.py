"""Hand-worked checks of the reference model (pytest, or run as a script)."""

import sys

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
