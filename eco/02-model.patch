--- a/model/me_model.py
+++ b/model/me_model.py
@@ -155,7 +155,25 @@
             (origin[1] + x * step_x[1] + y * step_y[1]) >> 12)
 
 
+# Gradient component of 8 samples per sample, in 1/16 sample with 12 fraction
+# bits. From there on the lanes can overflow and the clamp is not specified.
+STEEP = 8 * 16 << 12
+
+
+def steep(setup):
+    _, step_x, step_y = warp_map(setup)
+    return any(abs(component) >= STEEP for component in step_x + step_y)
+
+
+def clamp_position(u, w):
+    """Tile-relative position in 1/16 sample, clamped to columns 0..63 and rows 0..31."""
+    return min(max(u, 0), 1008), min(max(w, 0), 496)
+
+
 def warp_pass(tile, cur, setup, mb_x, mb_y, tile_x, tile_y):
+    if steep(setup):
+        raise ValueError("a gradient component reaches 8 samples per sample, "
+                         "where the clamped samples are not specified")
     rounding = setup["rounding"]
     origin, step_x, step_y = warp_map(setup)
     samples = []
@@ -172,15 +190,18 @@
             total_y += position_y - 16 * picture_y
             u = position_x - 16 * tile_x
             w = position_y - 16 * tile_y
-            column, fraction_x = u >> 4, u & 15
-            line, fraction_y = w >> 4, w & 15
-            if not (0 <= column <= 62 and 0 <= line <= 30):
+            if not (0 <= u >> 4 <= 62 and 0 <= w >> 4 <= 30):
                 outside = True
 
-            # Taps wrap inside the tile, as the tile store addresses do
-            top = tile[line % 32]
-            bottom = tile[(line + 1) % 32]
-            left, right = column % 64, (column + 1) % 64
+            # The flag and the sum above keep the unclamped position. At the
+            # last column or row the fraction is 0, so the second tap, which
+            # the bounds below keep inside the tile, has no weight.
+            u, w = clamp_position(u, w)
+            column, fraction_x = u >> 4, u & 15
+            line, fraction_y = w >> 4, w & 15
+            top = tile[line]
+            bottom = tile[min(line + 1, 31)]
+            left, right = column, min(column + 1, 63)
             upper = (16 - fraction_x) * top[left] + fraction_x * top[right]
             lower = (16 - fraction_x) * bottom[left] + fraction_x * bottom[right]
             row.append(((16 - fraction_y) * upper + fraction_y * lower + 128 - rounding) >> 8)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -254,23 +254,24 @@
     assert result["samples"][8][3] == 223
 
 
-def test_warp_outside_and_wrap():
+def test_warp_outside_and_clamp():
     tile = numbered_tile()
     for y in range(32):
         tile[y][63], tile[y][0] = 200, 11
     cur = [[0] * 16 for _ in range(16)]
     half_right = warp_setup(1, (8, 0, 0))
 
-    # Rightmost tap at column 62 is inside, at 63 its right neighbour wraps to 0
+    # Rightmost tap at column 62 is inside; at 63.5 the position clamps to 63
     assert not mm.warp_pass(tile, cur, half_right, 0, 0, -47, 0)["outside"]
     result = mm.warp_pass(tile, cur, half_right, 0, 0, -48, 0)
     assert result["outside"]
-    assert result["samples"][5][15] == 106      # (200 + 11 + 1) >> 1
+    assert result["samples"][5][15] == 200
+    assert result["samples"][5][14] == (tile[5][62] + 200 + 1) >> 1
 
-    # Left of the tile: column -1 reads 63
+    # Left of the tile: -0.5 clamps to column 0
     result = mm.warp_pass(tile, cur, warp_setup(1, (-8, 0, 0)), 0, 0, 0, 0)
     assert result["outside"]
-    assert result["samples"][0][0] == 106
+    assert result["samples"][0][0] == 11
 
     # Row 31 sets the flag even at fraction 0, which leaves the sample exact
     result = mm.warp_pass(tile, cur, warp_setup(0), 0, 0, 0, -16)
@@ -279,6 +280,96 @@
     assert not mm.warp_pass(tile, cur, warp_setup(0), 0, 0, 0, -15)["outside"]
 
 
+def test_clamp_examples():
+    # x = -3.25 (u = -52) gives t(0, r), where the wrap took columns 60 and 61.
+    # Rows have no fraction. Sample 4 is u = 12, column 0 at fraction 12.
+    tile = numbered_tile()
+    cur = [[0] * 16 for _ in range(16)]
+    result = mm.warp_pass(tile, cur, warp_setup(1, (-52, 0, 0)), 0, 0, 0, 0)
+    assert result["outside"]
+    for r in range(16):
+        row = result["samples"][r]
+        assert row[:4] == [tile[r][0]] * 4
+        assert row[4] == (16 * (4 * tile[r][0] + 12 * tile[r][1]) + 128) >> 8
+
+    # x = 63.5 (u = 1016) gives t(63, r), where the wrap gave (8 t(63, r) + 8 t(0, r)) / 16
+    tile[7][63], tile[7][0] = 250, 2
+    result = mm.warp_pass(tile, cur, warp_setup(1, (8, 0, 0)), 0, 0, -48, 0)
+    assert result["samples"][7][15] == 250
+    assert all(result["samples"][r][15] == tile[r][63] for r in range(16))
+
+
+def test_clamp_sixteenth_outside():
+    # u = -1 and u = 1009 clamp to columns 0 and 63; w = -1 and w = 497 to rows 0 and 31
+    tile = numbered_tile()
+    cur = [[0] * 16 for _ in range(16)]
+    result = mm.warp_pass(tile, cur, warp_setup(1, (-1, 0, 0), (-1, 0, 0)), 0, 0, 0, 0)
+    assert result["samples"][0][0] == tile[0][0]
+    assert result["samples"][3][0] == (16 * tile[2][0] + 15 * 16 * tile[3][0] + 128) >> 8
+    assert result["samples"][0][3] == (16 * tile[0][2] + 15 * 16 * tile[0][3] + 128) >> 8
+    result = mm.warp_pass(tile, cur, warp_setup(1, (1, 0, 0), (1, 0, 0)), 0, 0, -48, -16)
+    assert result["samples"][15][15] == tile[31][63]
+    assert result["samples"][10][15] == (15 * 16 * tile[26][63] + 16 * tile[27][63] + 128) >> 8
+
+
+def test_clamp_corners():
+    # (-3.25, -3.25) gives t(0, 0), (63.5, 31.5) t(63, 31), (63.5, -3.25) t(63, 0)
+    # and (-3.25, 31.5) t(0, 31), for every sample beyond both edges
+    tile = numbered_tile()
+    cur = [[0] * 16 for _ in range(16)]
+    cases = (((-52, -52), (0, 0), (0, 0), (0, 0)),
+             ((8, 8), (-48, -16), (15, 15), (63, 31)),
+             ((8, -52), (-48, 0), (15, 0), (63, 0)),
+             ((-52, 8), (0, -16), (0, 15), (0, 31)))
+    for (du, dv), (tile_x, tile_y), (x, y), (column, line) in cases:
+        result = mm.warp_pass(tile, cur, warp_setup(1, (du, 0, 0), (dv, 0, 0)), 0, 0, tile_x, tile_y)
+        assert result["outside"]
+        assert result["samples"][y][x] == tile[line][column]
+    # Three samples along each axis lie beyond the top left corner
+    result = mm.warp_pass(tile, cur, warp_setup(1, (-52, 0, 0), (-52, 0, 0)), 0, 0, 0, 0)
+    assert all(result["samples"][y][x] == tile[0][0] for y in range(4) for x in range(4))
+
+
+def test_clamp_bounds():
+    # The last column and row are not clamped: u = 1008 is t(63) exactly and
+    # u = 1007 still mixes columns 62 and 63
+    assert mm.clamp_position(1008, 496) == (1008, 496)
+    assert mm.clamp_position(1007, 495) == (1007, 495)
+    assert mm.clamp_position(1009, 497) == (1008, 496)
+    assert mm.clamp_position(0, 0) == (0, 0)
+    assert mm.clamp_position(-1, -1) == (0, 0)
+    assert mm.clamp_position(-70000, 90000) == (0, 496)
+    tile = numbered_tile()
+    cur = [[0] * 16 for _ in range(16)]
+    result = mm.warp_pass(tile, cur, warp_setup(1, (-1, 0, 0)), 0, 0, -48, 0)
+    assert result["samples"][2][15] == (16 * (tile[2][62] + 15 * tile[2][63]) + 128) >> 8
+
+
+def test_clamp_keeps_flag_and_average():
+    # Far outside, the sum still takes the unclamped positions: (-52, 0) is
+    # (-13, 0) quarter samples whether or not the tile holds it
+    tile = numbered_tile()
+    cur = [[0] * 16 for _ in range(16)]
+    inside = mm.warp_pass(tile, cur, warp_setup(1, (-52, 0, 0)), 1, 0, 0, -8)
+    beyond = mm.warp_pass(tile, cur, warp_setup(1, (-52, 0, 0)), 1, 0, 100, -8)
+    assert not inside["outside"] and beyond["outside"]
+    assert inside["average"] == beyond["average"] == (-13, 0)
+    assert beyond["samples"] == [[tile[8 + y][0]] * 16 for y in range(16)]
+
+
+def test_clamp_needs_a_gentle_warp():
+    # du2 - du0 = 2047 at H' = 16 is gy_x = 2047 << 8, just under 8 samples per
+    # sample; 2048 reaches it, where the clamped samples are not specified
+    tile = numbered_tile()
+    cur = [[0] * 16 for _ in range(16)]
+    mm.warp_pass(tile, cur, warp_setup(3, (0, 0, 2047)), 0, 0, 0, 0)
+    try:
+        mm.warp_pass(tile, cur, warp_setup(3, (0, 0, 2048)), 0, 0, 0, 0)
+    except ValueError:
+        return
+    raise AssertionError("a gradient of 8 samples per sample was accepted")
+
+
 def test_warp_average_of_translation():
     # (-3.25, 1.75) samples is (-52, 28) in 1/16: (256 * -52 + 512) >> 10 = -13
     tile = numbered_tile()
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -41,24 +41,27 @@
     def __call__(self, x, y):
         return self.rows[y - self.top][x - self.left]
 
+    def holds(self, left, top, width, height):
+        return (self.left <= left and left + width <= self.left + len(self.rows[0])
+                and self.top <= top and top + height <= self.top + len(self.rows))
+
     def block(self, left, top, width, height):
         # A negative list index would wrap silently.
-        if not (self.left <= left and left + width <= self.left + len(self.rows[0])
-                and self.top <= top and top + height <= self.top + len(self.rows)):
+        if not self.holds(left, top, width, height):
             raise ValueError(f"block at ({left}, {top}) leaves the reference")
         return [self.rows[y - self.top][left - self.left:left - self.left + width]
                 for y in range(top, top + height)]
 
 
-def picture_region(mb_rows, mb_columns):
-    left, top = -56 - MARGIN, -56 - MARGIN
-    width = 16 * mb_columns + 72 + MARGIN - left
-    height = 16 * (mb_rows - 1) + 72 + MARGIN - top
+def picture_region(mb_rows, mb_columns, margin=MARGIN):
+    left, top = -56 - margin, -56 - margin
+    width = 16 * mb_columns + 72 + margin - left
+    height = 16 * (mb_rows - 1) + 72 + margin - top
     return left, top, width, height
 
 
-def natural_reference(rng, mb_rows, mb_columns):
-    left, top, width, height = picture_region(mb_rows, mb_columns)
+def natural_reference(rng, mb_rows, mb_columns, margin=MARGIN):
+    left, top, width, height = picture_region(mb_rows, mb_columns, margin)
     waves = []
     for _ in range(10):
         frequency = rng.uniform(0.01, 0.22) * 2 * math.pi
@@ -107,8 +110,8 @@
     return reference.block(16 * mb_x - 56, 16 * mb_y - 56, 128, 128)
 
 
-def tile_origin(setup, mb_x, mb_y, wrap=False):
-    """Tile origin that centres the warped macroblock, which with wrap need not fit."""
+def tile_origin(setup, mb_x, mb_y, leave=False):
+    """Tile origin that centres the warped macroblock, which with leave need not fit."""
     taps_x, taps_y = [], []
     for y in range(16):
         for x in range(16):
@@ -119,7 +122,7 @@
     tile_y = (min(taps_y) + max(taps_y) + 1 - 31) // 2
     fits = (tile_x <= min(taps_x) and max(taps_x) - tile_x <= 62
             and tile_y <= min(taps_y) and max(taps_y) - tile_y <= 30)
-    if not fits and not wrap:
+    if not fits and not leave:
         raise ValueError(f"warped macroblock ({mb_x}, {mb_y}) does not fit a tile")
     return tile_x, tile_y
 
@@ -282,13 +285,16 @@
         self.name, self.mb_rows, self.mb_columns = name, mb_rows, mb_columns
         self.win, self.cur, self.ivec = [], [], []
         self.pictures, self.register_sets, self.truths = [], [], []
-        self.wrapping = []
+        self.leaving = []
+        self.targets = []
+        self.beats_at = []
         self.results = []
         self.model = mm.StreamModel([])
 
-    def add_picture(self, reference, setup, plan, rng, noise, fixed_vectors=None, wrap=False):
+    def add_picture(self, reference, setup, plan, rng, noise, fixed_vectors=None, leave=False,
+                    tiles=None, cuts=None):
         pic_id = len(self.pictures) % 4
-        self.wrapping.append(wrap)
+        self.leaving.append(leave)
         registers = mm.registers_from_setup(setup)
         self.register_sets.append(registers)
         self.model.register_sets.append(registers)
@@ -300,8 +306,10 @@
                 pic_first = int(mb_x == 0 and mb_y == 0)
                 truth = plan[mb_y][mb_x]
                 self.truths.append(truth)
-                tile_x, tile_y = tile_origin(setup, mb_x, mb_y, wrap)
-                win, tile = tile_beats(reference, pic_id, pic_first, tile_x, tile_y)
+                tile_x, tile_y = ((tiles or {}).get((mb_x, mb_y))
+                                  or tile_origin(setup, mb_x, mb_y, leave))
+                cut = (cuts or {}).get((mb_x, mb_y), (tile_x, tile_y))
+                win, tile = tile_beats(reference, pic_id, pic_first, *cut)
                 if mb_x == 0:
                     win += window_load_beats(reference, pic_id, mb_y)
                 else:
@@ -327,6 +335,7 @@
                 self.check_window(self.model, reference, mb_x, mb_y)
                 decided[(mb_x, mb_y)] = result["decision"]["neighbour"]
                 self.results.append(result)
+                self.beats_at.append((len(self.win), len(self.ivec)))
                 self.win += win
                 self.cur += cur
                 self.ivec += ivec
@@ -468,11 +477,11 @@
     case.add_picture(natural_reference(rng, 1, 4), setup, plan_rows(rng, ["G 4 G D"]), rng, noise=0)
 
     # At a zoom of 1.95 the four middle macroblocks need 33 tile rows, one more
-    # than a tile holds, so their last taps wrap and set TILE_OUTSIDE.
+    # than a tile holds, so their last taps clamp to row 31 and set TILE_OUTSIDE.
     zoom = similarity_warp(1.95, 2.0, 6, 6, (32, 16), 3)
     setup = setup_with_warp(zoom, lam=4, f_code=2)
     plan = plan_rows(rng, ["G F G G", "G G 4 G"])
-    case.add_picture(natural_reference(rng, 2, 4), setup, plan, rng, noise=2, wrap=True)
+    case.add_picture(natural_reference(rng, 2, 4), setup, plan, rng, noise=2, leave=True)
     return case
 
 
@@ -577,6 +586,164 @@
     return case
 
 
+# Tile-edge clamp
+
+CLAMP_MARGIN = 64
+
+# Per picture: targets in 1/16 sample beyond the left, right, top and bottom
+# edges, the fraction of a component that stays inside, the zoom in 1/16 along
+# x and y, the warp's first point and the rounding control. Zoom and first
+# point are chosen so that the outermost column and row of a macroblock have
+# the targets' fractions. The last picture moves the targets of the one before
+# to integer parts of 7 plus or minus 2^11 (x) and 2^10 (y), whose low bits
+# read 7 as if inside, so that only a far bit of the lane tells them apart.
+CLAMP_PICTURES = (
+    ("1/16 outside", (-1, 1009, -1, 497), 7, (14, 14), (-1, 15), 0),
+    ("the plan's examples", (-52, 1016, -52, 504), 0, (20, 20), (-4, 12), 1),
+    ("several samples outside", (-103, 1097, -103, 585), 9, (16, 16), (25, -7), 0),
+    ("beyond a tile's width or height", (-1126, 2163, -646, 1139), 3, (23, 7), (-6, 10), 1),
+    ("far beyond the tile", (-32646, 32883, -16262, 16499), 3, (23, 7), (-6, 10), 1),
+)
+
+# Rotation of the picture that follows them, about its middle sample
+CLAMP_TURN_DEGREES = 45.0
+
+
+def zoom_setup(zoom, first, rounding):
+    """Three-point warp that scales x and y by zoom / 16 about the picture's origin."""
+    du0, dv0 = first
+    return make_setup(lam=4, rounding=rounding, f_code=2, points=3,
+                      du=(du0, du0 + 16 * (zoom[0] - 16), du0), dv=(dv0, dv0, dv0 + 16 * (zoom[1] - 16)))
+
+
+def tile_relative(setup, mb_x, mb_y, tile_x, tile_y):
+    """Tile-relative position of each sample (x, y) of the macroblock, by (x, y)."""
+    positions = {}
+    for y in range(16):
+        for x in range(16):
+            position = mm.warp_position(setup, 16 * mb_x + x, 16 * mb_y + y)
+            positions[(x, y)] = (position[0] - 16 * tile_x, position[1] - 16 * tile_y)
+    return positions
+
+
+def meets(position, target, fraction):
+    """A target component is a position, or None for one inside at the fraction."""
+    return all(value & 15 == fraction if want is None else value == want
+               for value, want in zip(position, target))
+
+
+def clamp_tile(setup, mb_x, mb_y, target, fraction):
+    """Tile origin that puts the target on the outermost warped sample that
+    can reach it, and that sample.
+
+    A component without a target is centred in the tile like tile_origin does.
+    """
+    positions = tile_relative(setup, mb_x, mb_y, 0, 0)
+    hits = [sample for sample, position in positions.items()
+            if all((value - (fraction if want is None else want)) % 16 == 0
+                   for value, want in zip(position, target))]
+    if not hits:
+        raise AssertionError(f"clamp: no sample of macroblock ({mb_x}, {mb_y}) can reach {target}")
+    sample = min(hits, key=lambda hit: sum(value if want < 0 else -value
+                                           for value, want in zip(positions[hit], target)
+                                           if want is not None))
+    origin = []
+    for axis, (want, last) in enumerate(zip(target, (63, 31))):
+        if want is not None:
+            origin.append((positions[sample][axis] - want) // 16)
+        else:
+            taps = [position[axis] >> 4 for position in positions.values()]
+            origin.append((min(taps) + max(taps) + 1 - last) // 2)
+    return tuple(origin), sample
+
+
+def tile_cut(reference, setup, key, origin):
+    """Where the tile's samples come from: its origin, or for a tile beyond the
+    reference, the tile that tile_origin would centre on the macroblock."""
+    if reference.holds(*origin, 64, 32):
+        return origin
+    return tile_origin(setup, *key, leave=True)
+
+
+def crossing_tile(setup, mb_x, mb_y):
+    """Tile origin whose left or right edge and top or bottom edge run through
+    the middle sample of an outer macroblock.
+
+    The middle column and row of macroblocks are centred like tile_origin does.
+    """
+    middle = mm.warp_position(setup, 16 * mb_x + 8, 16 * mb_y + 8)
+    centred = tile_origin(setup, mb_x, mb_y)
+    origin = []
+    for axis, place, last in ((0, mb_x, 63), (1, mb_y, 31)):
+        whole = middle[axis] >> 4
+        origin.append((whole, centred[axis], whole - last)[place])
+    return tuple(origin)
+
+
+def wrapped_sample(tile, position, rounding):
+    """Warped sample of the frozen version, whose taps wrap at the tile's edges."""
+    u, w = position
+    column, line = u >> 4, w >> 4
+    fraction_x, fraction_y = u & 15, w & 15
+    top, bottom = tile[line % 32], tile[(line + 1) % 32]
+    left, right = column % 64, (column + 1) % 64
+    upper = (16 - fraction_x) * top[left] + fraction_x * top[right]
+    lower = (16 - fraction_x) * bottom[left] + fraction_x * bottom[right]
+    return ((16 - fraction_y) * upper + fraction_y * lower + 128 - rounding) >> 8
+
+
+def clamp_targets(sides):
+    """Target of each macroblock of a 3 x 3 picture; the middle one stays inside."""
+    left, right, top, bottom = sides
+    columns, rows = (left, None, right), (top, None, bottom)
+    return {(mb_x, mb_y): (columns[mb_x], rows[mb_y]) for mb_y in range(3) for mb_x in range(3)
+            if (mb_x, mb_y) != (1, 1)}
+
+
+def clamp_case():
+    """Every macroblock but the middle one puts its outermost warped samples at
+    a target beyond an edge or a corner of its tile.
+
+    We draw each picture's reference until the clamped sample differs from the
+    wrapped one at every target, so that the frozen version fails at each.
+    A last picture is rotated, and the tile edges cross its outer macroblocks.
+    """
+    case = Case("clamp", 3, 3)
+    rng = random.Random("clamp")
+    for kind, sides, fraction, zoom, first, rounding in CLAMP_PICTURES:
+        setup = zoom_setup(zoom, first, rounding)
+        targets = clamp_targets(sides)
+        placed = {key: clamp_tile(setup, *key, target, fraction) for key, target in targets.items()}
+        for _ in range(16):
+            reference = natural_reference(rng, 3, 3, CLAMP_MARGIN)
+            cuts = {key: tile_cut(reference, setup, key, origin) for key, (origin, _) in placed.items()}
+            if all(differs_from_wrap(reference, setup, key, *placed[key], cuts[key]) for key in placed):
+                break
+        else:
+            raise AssertionError(f"clamp: no reference tells the clamp from the wrap for {kind}")
+        first_result = len(case.results)
+        case.add_picture(reference, setup, plan_rows(rng, ["G G G"] * 3), rng, noise=2, leave=True,
+                         tiles={key: origin for key, (origin, _) in placed.items()}, cuts=cuts)
+        for (mb_x, mb_y), target in targets.items():
+            case.targets.append(dict(result=first_result + 3 * mb_y + mb_x, kind=kind,
+                                     target=target, fraction=fraction))
+
+    turn = similarity_warp(1.0, CLAMP_TURN_DEGREES, 4, 4, (24, 24), 3)
+    setup = setup_with_warp(turn, lam=4, rounding=0, f_code=2)
+    tiles = {(mb_x, mb_y): crossing_tile(setup, mb_x, mb_y) for mb_y in range(3) for mb_x in range(3)}
+    case.add_picture(natural_reference(rng, 3, 3, CLAMP_MARGIN), setup, plan_rows(rng, ["G G G"] * 3),
+                     rng, noise=2, leave=True, tiles=tiles)
+    return case
+
+
+def differs_from_wrap(reference, setup, key, origin, sample, cut):
+    tile = reference.block(*cut, 64, 32)
+    blank = [[0] * 16 for _ in range(16)]
+    clamped = mm.warp_pass(tile, blank, setup, *key, *origin)["samples"][sample[1]][sample[0]]
+    position = tile_relative(setup, *key, *origin)[sample]
+    return clamped != wrapped_sample(tile, position, setup["rounding"])
+
+
 # Long cases, written at run time and never committed
 
 INDEX_RANGE = 4096
@@ -604,7 +771,8 @@
     return case
 
 
-CASES = (workload_case, modes_case, edges_case, sets_case, resets_case, serial_case, window_case)
+CASES = (workload_case, modes_case, edges_case, sets_case, resets_case, serial_case, window_case,
+         clamp_case)
 
 
 def phase_coverage(case):
@@ -658,16 +826,128 @@
                     decided_phases |= {(x & 3, y & 3) for x, y in vectors}
         if len(decided_phases) < 16:
             raise AssertionError("edges: the predictions miss quarter phases")
-    for picture, (wrap, outside) in enumerate(zip(case.wrapping, case.outside_pictures())):
-        if outside and not wrap:
+    if case.name == "clamp":
+        check_clamp(case)
+    for picture, registers in enumerate(case.register_sets):
+        if mm.steep(mm.setup_from_registers(registers)):
+            raise AssertionError(f"{case.name}: picture {picture} has a gradient of 8 samples per "
+                                 "sample or more, where the clamp is not specified")
+    for picture, (leave, outside) in enumerate(zip(case.leaving, case.outside_pictures())):
+        if outside and not leave:
             raise AssertionError(f"{case.name}: a warped position of picture {picture} left its tile")
-        if wrap:
+        if leave:
             flags = [result["warp"]["outside"] for result in case.picture_results(picture)]
             if all(flags) or not any(flags):
                 raise AssertionError(f"{case.name}: picture {picture} needs macroblocks both inside "
                                      "and outside their tiles")
 
 
+def written_positions(case, index):
+    """Tile, warp and tile-relative positions of a macroblock, read back from its beats."""
+    result = case.results[index]
+    win_at, ivec_at = case.beats_at[index]
+    tile = mm.StreamModel.read_tile(case.win[win_at:win_at + 64])
+    context = mm.read_ivec([mm.split_narrow(beat, 64)[2] for beat in case.ivec[ivec_at:ivec_at + 4]])
+    setup = mm.setup_from_registers(case.register_sets[result["picture"]])
+    positions = tile_relative(setup, result["mb_x"], result["mb_y"], context["tile_x"], context["tile_y"])
+    return tile, setup, positions
+
+
+def far_only(value, bits):
+    """A position beyond the tile whose integer part reads a sample inside in
+    its low bits, with every bit from there up to bit 9 clear."""
+    whole = value >> 4
+    field = whole & ((1 << bits) - 1)
+    return not 0 <= whole < 1 << bits and whole & 0x3FF == field and field < (1 << bits) - 1
+
+
+def check_clamp(case):
+    """Each target is met by a warped sample of the beats as written.
+
+    A component without a target must stay inside the clamp's bounds across
+    the whole macroblock, so that a target beyond one edge is not a corner.
+    Every macroblock must be decided GMC, so that pred carries its samples.
+    Far targets, and lanes of a group that clamp alone, are found on the
+    beats as well.
+    """
+    modes = [result["decision"]["mode"] for result in case.results]
+    if any(mode != mm.GMC for mode in modes):
+        raise AssertionError(f"clamp: not every macroblock is decided GMC: {modes}")
+    covered = set()
+    for entry in case.targets:
+        result = case.results[entry["result"]]
+        picture, mb_x, mb_y = result["picture"], result["mb_x"], result["mb_y"]
+        where = f"clamp: picture {picture} macroblock ({mb_x}, {mb_y})"
+        tile, setup, positions = written_positions(case, entry["result"])
+        target, fraction = entry["target"], entry["fraction"]
+        hits = [sample for sample, position in positions.items() if meets(position, target, fraction)]
+        if not hits:
+            raise AssertionError(f"{where}: no warped sample at {target}")
+        for axis, (want, last) in enumerate(zip(target, (1008, 496))):
+            if want is None and not all(0 <= position[axis] <= last for position in positions.values()):
+                raise AssertionError(f"{where}: the component without a target leaves the tile")
+            if want is not None and 0 <= want <= last:
+                raise AssertionError(f"{where}: the target {want} lies inside the tile")
+            if want is not None and want != (min if want < 0 else max)(p[axis] for p in positions.values()):
+                raise AssertionError(f"{where}: a warped sample lies further out than {want}")
+        if not result["warp"]["outside"]:
+            raise AssertionError(f"{where}: a position beyond the tile does not set the flag")
+
+        # The samples themselves, and where the fractions that remain are 0, the edge sample
+        differs = False
+        for x, y in hits:
+            u, w = positions[(x, y)]
+            clamped = result["warp"]["samples"][y][x]
+            if result["pred"][y] >> (8 * x) & 0xFF != clamped:
+                raise AssertionError(f"{where}: pred does not carry the warped sample")
+            differs |= clamped != wrapped_sample(tile, (u, w), setup["rounding"])
+            column, line = min(max(u, 0), 1008), min(max(w, 0), 496)
+            if column & 15 == 0 and line & 15 == 0 and clamped != tile[line >> 4][column >> 4]:
+                raise AssertionError(f"{where}: {(u, w)} does not give the tile sample "
+                                     f"t({column >> 4}, {line >> 4})")
+        if not differs:
+            raise AssertionError(f"{where}: the clamp and the wrap agree at {target}")
+        covered.add((entry["kind"], tuple("inside" if want is None else "before" if want < 0 else "beyond"
+                                          for want in target)))
+
+    # Four edges and four corners for every kind of target
+    kinds = {kind for kind, *_ in CLAMP_PICTURES}
+    if len(covered) != 8 * len(kinds):
+        raise AssertionError(f"clamp: {len(covered)} edges and corners met, not {8 * len(kinds)}")
+    for result in case.results:
+        if (result["mb_x"], result["mb_y"]) == (1, 1) and result["warp"]["outside"]:
+            raise AssertionError(f"clamp: the middle macroblock of picture {result['picture']} "
+                                 "leaves its tile")
+
+    # A far target on every side
+    far = {(axis, want < 0) for entry in case.targets
+           for axis, (want, bits) in enumerate(zip(entry["target"], (6, 5)))
+           if want is not None and far_only(want, bits)}
+    missing = [f"{side} {name}" for axis, name in enumerate(("column", "row"))
+               for side, below in (("before the first", True), ("beyond the last", False))
+               if (axis, below) not in far]
+    if missing:
+        raise AssertionError(f"clamp: no far target {', '.join(missing)}")
+
+    # The two lanes of a group at row width 4 take samples 2g and 2g + 1 of a
+    # row. Each lane must clamp alone somewhere, in columns and in rows, so
+    # that neither takes the other's decision unseen.
+    alone = set()
+    for index in range(len(case.results)):
+        _, _, positions = written_positions(case, index)
+        for x, y in positions:
+            if x % 2:
+                continue
+            for axis, last in enumerate((1008, 496)):
+                clamped = [not 0 <= positions[(x + lane, y)][axis] <= last for lane in (0, 1)]
+                if clamped[0] != clamped[1]:
+                    alone.add((axis, clamped.index(True)))
+    missing = [f"lane {lane} in {name}" for axis, name in enumerate(("columns", "rows"))
+               for lane in (0, 1) if (axis, lane) not in alone]
+    if missing:
+        raise AssertionError(f"clamp: no group in which only {', '.join(missing)} clamps")
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
     parser.add_argument("--check", action="store_true",
