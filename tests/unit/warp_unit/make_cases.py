#!/usr/bin/env python3
"""Warp unit bench cases from the reference model's GMC pass."""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import me_model  # noqa: E402


def setup(points, du=(0, 0, 0), dv=(0, 0, 0), log2_w=4, log2_h=4, rounding=0):
    return dict(rounding=rounding, f_code=1, warp_points=points, du=list(du), dv=list(dv),
                log2_w=log2_w, log2_h=log2_h, lam=0)


def rotation(degrees, zoom, du0, dv0, log2_w, points=2, rounding=0):
    """Two or three points for a rotation and zoom about picture sample (0, 0)."""
    width = 1 << log2_w
    cosine = zoom * math.cos(math.radians(degrees))
    sine = zoom * math.sin(math.radians(degrees))
    du1 = du0 + round(16 * width * (cosine - 1))
    dv1 = dv0 + round(16 * width * sine)
    du2 = du0 - round(16 * width * sine)
    dv2 = dv0 + round(16 * width * (cosine - 1))
    return setup(points, (du0, du1, du2), (dv0, dv1, dv2), log2_w, log2_w, rounding)


# name, set, macroblocks per row, rows, tile placement
CASES = [
    ("zero", setup(0, (40, 3, 9), (-7, 2, 1)), 3, 2, "centre"),
    ("pan", setup(1, (37, 0, 0), (-21, 0, 0), rounding=1), 3, 2, "centre"),
    ("pan_whole", setup(1, (-64, 0, 0), (32, 0, 0)), 3, 2, "centre"),
    ("rotate_4", rotation(4, 1.0, 20, -12, 8), 3, 2, "centre"),
    ("rotate_minus_4", rotation(-4, 1.0, -50, 31, 10, points=3, rounding=1), 3, 2, "centre"),
    ("zoom_3", setup(3, (5, 5 + 246, 5), (9, 9, 9 + 246), 9, 9, rounding=1), 3, 2, "centre"),
    ("rotate_zoom", rotation(4, 1.03, 100, 70, 12, points=3), 3, 2, "centre"),
    ("affine_3", setup(3, (-30, 80, -10), (12, -40, 90), 11, 12), 3, 2, "centre"),
    ("long_row", rotation(4, 0.97, 13, -5, 9), 40, 2, "centre"),
    ("outside", setup(1, (37, 0, 0), (-21, 0, 0)), 3, 2, "shifted"),
    ("right_edge", rotation(4, 1.0, 20, -12, 8), 2, 1, "right_edge"),
    ("bottom_edge", rotation(-4, 1.0, 20, -12, 8), 2, 1, "bottom_edge"),
    ("last_inside", rotation(4, 1.0, 20, -12, 8, rounding=1), 2, 1, "last_inside"),
    ("left_of_tile", setup(1, (-37, 0, 0), (21, 0, 0)), 2, 1, "left_of_tile"),
    ("below_tile", setup(1, (-37, 0, 0), (21, 0, 0), rounding=1), 2, 1, "below_tile"),
    ("log2_zero", setup(2, (3, 5, 0), (-2, -1, 0), 0, 0), 3, 2, "centre"),
    ("wild", rotation(35, 1.8, 0, 0, 6), 2, 2, "centre"),
    ("steep", setup(3, (0, 30000, -500), (0, 200, -25000), 4, 4, rounding=1), 2, 2, "centre"),
]


def tile_origin(warp, mb_x, mb_y, placement, rng):
    """Tile origin around the warped macroblock, or with its last tap on an edge."""
    centre_x, centre_y = me_model.warp_position(warp, 16 * mb_x + 8, 16 * mb_y + 8)
    tile_x = (centre_x >> 4) - 32
    tile_y = (centre_y >> 4) - 16
    if placement == "shifted":
        return tile_x + rng.choice((-34, 26)), tile_y + rng.choice((-3, 0, 7))
    if placement == "centre":
        return tile_x + rng.randint(-6, 6), tile_y + rng.randint(-2, 2)

    # integer taps of the whole macroblock
    taps = [me_model.warp_position(warp, 16 * mb_x + x, 16 * mb_y + y)
            for y in range(16) for x in range(16)]
    last_column = max(p[0] >> 4 for p in taps)
    last_row = max(p[1] >> 4 for p in taps)
    if placement == "left_of_tile":
        return last_column + 4, last_row - 20
    if placement == "below_tile":
        return last_column - 40, last_row - 60
    right, bottom = {"right_edge": (63, 29), "bottom_edge": (60, 31),
                     "last_inside": (62, 30)}[placement]
    return last_column - right, last_row - bottom


def pack_pass(warp, first_of_picture, first_of_row, tile_x, tile_y):
    fields = [(first_of_picture, 1), (first_of_row, 1), (tile_x & 0xFFF, 12), (tile_y & 0xFFF, 12),
              (warp["warp_points"], 2), (warp["log2_w"], 4), (warp["log2_h"], 4),
              (warp["rounding"], 1)]
    for du, dv in zip(warp["du"], warp["dv"]):
        fields += [(du & 0xFFFF, 16), (dv & 0xFFFF, 16)]
    value, position = 0, 0
    for field, bits in fields:
        value |= field << position
        position += bits
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    passes, tiles, currents, spares, results, names = [], [], [], [], [], []
    for case, (name, warp, columns, rows, placement) in enumerate(CASES):
        names.append(name)
        for mb_y in range(rows):
            for mb_x in range(columns):
                tile = [[rng.randrange(256) for _ in range(64)] for _ in range(32)]
                cur = [[rng.randrange(256) for _ in range(16)] for _ in range(16)]
                tile_x, tile_y = tile_origin(warp, mb_x, mb_y, placement, rng)

                # A model may leave a macroblock's samples unspecified (the
                # tile-edge clamp's model does so for steep pictures)
                try:
                    result = me_model.warp_pass(tile, cur, warp, mb_x, mb_y, tile_x, tile_y)
                except ValueError as error:
                    print(f"case {name}: macroblock ({mb_x}, {mb_y}) left out, {error}")
                    continue
                expect_outside = placement not in ("centre", "last_inside") or name in ("wild", "steep")
                if result["outside"] != expect_outside:
                    raise SystemExit(f"{name}: macroblock ({mb_x}, {mb_y}) has outside {result['outside']}")

                first = mb_x == 0 and mb_y == 0
                passes.append(case << 192 | pack_pass(warp, first, mb_x == 0, tile_x, tile_y))
                for n in range(64):
                    row, group = 2 * (n // 4), 16 * (n % 4)
                    even = me_model.pack_samples(tile[row][group:group + 16])
                    odd = me_model.pack_samples(tile[row + 1][group:group + 16])
                    tiles.append(odd << 128 | even)
                for row in range(16):
                    currents.append(me_model.pack_samples(cur[row][:8]))
                    currents.append(me_model.pack_samples(cur[row][8:]))
                    spares.append(me_model.pack_samples(result["samples"][row][:8]))
                    spares.append(me_model.pack_samples(result["samples"][row][8:]))
                average = me_model.pack_vector(result["average"])
                results.append(int(result["outside"]) << 36 | average << 16 | result["sad"])

    def write(name, values, digits):
        with open(args.out / name, "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    write("passes.hex", passes, 50)
    write("tiles.hex", tiles, 64)
    write("cur.hex", currents, 16)
    write("spare.hex", spares, 16)
    write("results.hex", results, 10)
    write("count.hex", [len(passes)], 8)
    with open(args.out / "names.txt", "w") as handle:
        handle.write("\n".join(names) + "\n")
    print(f"{len(passes)} macroblocks in {len(CASES)} cases written to {args.out}")


if __name__ == "__main__":
    main()
