#!/usr/bin/env python3
"""Random passes for the search engine's unit bench, with results from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import me_model  # noqa: E402

PARTS = me_model.PARTS


def window_noise(rng):
    return [[rng.randrange(256) for _ in range(128)] for _ in range(128)]


def window_smooth(rng):
    fx, fy = rng.uniform(0.05, 0.4), rng.uniform(0.05, 0.4)
    phase = rng.uniform(0, 6.3)
    amplitude = rng.uniform(30, 127)
    rows = []
    for y in range(128):
        row = []
        for x in range(128):
            value = 128 + amplitude * math.sin(fx * x + phase) * math.cos(fy * y) + rng.randint(-6, 6)
            row.append(max(0, min(255, int(value))))
        rows.append(row)
    return rows


def window_steps(rng):
    # Hard 0/255 edges at short periods, so the eight-taps clip both ways
    period_x, period_y = rng.randint(2, 9), rng.randint(2, 9)
    rows = []
    for y in range(128):
        row = []
        for x in range(128):
            cell = (x // period_x + y // period_y) % 2
            value = 255 if cell else 0
            if rng.random() < 0.1:
                value = rng.choice((0, 255, rng.randrange(256)))
            row.append(value)
        rows.append(row)
    return rows


def window_flat(rng):
    # Flat areas give equal SADs, which test the lowest-index tie break
    level = rng.randrange(256)
    rows = [[level] * 128 for _ in range(128)]
    for _ in range(rng.randint(0, 3)):
        x0, y0 = rng.randrange(128), rng.randrange(128)
        for y in range(y0, min(128, y0 + 20)):
            for x in range(x0, min(128, x0 + 20)):
                rows[y][x] = rng.randrange(256)
    return rows


WINDOWS = (window_noise, window_smooth, window_steps, window_flat)


def current_block(rng, window, kind):
    if kind == 0:
        return [[rng.randrange(256) for _ in range(16)] for _ in range(16)]
    # a piece of the window, with noise, so that SADs have a clear minimum
    x0, y0 = rng.randrange(112), rng.randrange(112)
    spread = rng.choice((0, 2, 10))
    return [[max(0, min(255, window[y0 + y][x0 + x] + rng.randint(-spread, spread)))
             for x in range(16)] for y in range(16)]


def pick_integer(rng, low, high):
    if rng.random() < 0.35:
        return rng.choice((low, low + 1, high - 1, high))
    return rng.randint(low, high)


def random_pass(rng):
    part = rng.randrange(7)
    step = rng.choice((0, 1, 2, 2, 1))
    field = PARTS[part][4] is not None
    vx = pick_integer(rng, -48, 47)
    vy = pick_integer(rng, -24, 23) if field else pick_integer(rng, -48, 47)
    # Half steps start from integer vectors in the schedule; some here start
    # off the grid, which reaches the horizontal and vertical phase 3 of origin 1.
    if step == 2 and rng.random() < 0.8:
        cx, cy = 4 * vx, 4 * vy
    else:
        cx, cy = 4 * vx + rng.randint(-3, 3), 4 * vy + rng.randint(-3, 3)
    if rng.random() < 0.85:
        column = (56 + 16 * rng.randrange(8)) % 128
    else:
        column = rng.randrange(128)
    gap = 0
    chance = rng.random()
    if chance < 0.2:
        gap = rng.randint(1, 6)
    elif chance < 0.3:
        gap = rng.randint(20, 60)
    return dict(part=part, step=step, center=(cx, cy), column=column,
                buf=rng.randrange(2), rounding=rng.randrange(2), gap=gap)


def schedule_passes(rng, window, curs):
    """One macroblock's schedule: seven half steps, seven quarter steps, the frame prediction."""
    column = (56 + 16 * rng.randrange(8)) % 128
    buf = rng.randrange(2)
    rounding = rng.randrange(2)
    centres = {}
    for part in range(7):
        field = PARTS[part][4] is not None
        vx = rng.randint(-48, 47)
        vy = rng.randint(-24, 23) if field else rng.randint(-48, 47)
        centres[part] = (4 * vx, 4 * vy)
    items = [dict(part=part, step=2, center=centres[part], column=column, buf=buf, rounding=rounding, gap=0)
             for part in range(7)]
    quarter = []
    for item in items:
        sads = me_model.pass_sads(window, curs[buf], column, item["part"], item["center"], 2, rounding)
        best = me_model.least(sads)
        cx, cy = item["center"]
        centre = (cx + 2 * (best % 3 - 1), cy + 2 * (best // 3 - 1))
        quarter.append(dict(item, step=1, center=centre))
    frame = me_model.pass_sads(window, curs[buf], column, 0, quarter[0]["center"], 1, rounding)
    best = me_model.least(frame)
    cx, cy = quarter[0]["center"]
    decided = (cx + best % 3 - 1, cy + best // 3 - 1)
    return items + quarter + [dict(quarter[0], step=0, center=decided)]


def pack_pass(scene, item):
    cx, cy = item["center"]
    center = ((cy & 0x3FF) << 10) | (cx & 0x3FF)
    word = item["part"]
    word |= item["step"] << 3
    word |= center << 5
    word |= item["column"] << 25
    word |= item["buf"] << 32
    word |= item["rounding"] << 33
    word |= item["gap"] << 34
    word |= scene << 42
    return word


def expected(window, cur, item):
    """SADs, best index, and the spare words (mask, 32 words) of a prediction pass."""
    part, step, rounding, column = item["part"], item["step"], item["rounding"], item["column"]
    words = [0] * 32
    mask = 0
    if step == 0:
        # A prediction pass reads no current rows, so its SADs are zero.
        sads = [0] * 9
        x, y, width, height, parity = PARTS[part]
        rows = me_model.predict_partition(window, column, part, item["center"], rounding)
        for j, values in enumerate(rows):
            mb_row = y + j if parity is None else 2 * j + parity
            for start in range(0, width, 8):
                word = 0
                for i in range(8):
                    word |= values[start + i] << (8 * i)
                index = 2 * mb_row + (x + start) // 8
                words[index] = word
                mask |= 1 << index
    else:
        sads = me_model.pass_sads(window, cur, column, part, item["center"], step, rounding)
    return sads, me_model.least(sads), mask, words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scenes", type=int, default=8)
    parser.add_argument("--passes", type=int, default=40)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out_dir, exist_ok=True)

    # each scene is one window, two current macroblocks and a run of passes
    window_lines, cur_lines, pass_lines, result_lines, pred_lines = [], [], [], [], []
    covered = dict(kinds=set(), phases=set(), rounding=set(), limits=0, back_to_back=0, drained=0)
    for scene in range(args.scenes):
        window = WINDOWS[scene % len(WINDOWS)](rng)
        curs = [current_block(rng, window, rng.randrange(2)) for _ in range(2)]

        for row in window:
            value = 0
            for x, sample in enumerate(row):
                value |= sample << (8 * x)
            window_lines.append(f"{value:0256x}")
        for cur in curs:
            for r in range(16):
                for half in range(2):
                    value = 0
                    for i in range(8):
                        value |= cur[r][8 * half + i] << (8 * i)
                    cur_lines.append(f"{value:016x}")

        # the first scene runs one macroblock's schedule back to back
        if scene == 0:
            plan = schedule_passes(rng, window, curs)
        else:
            plan = [random_pass(rng) for _ in range(args.passes)]
        for item in plan:
            sads, best, mask, words = expected(window, curs[item["buf"]], item)
            pass_lines.append(f"{pack_pass(scene, item):016x}")
            cx, cy = item["center"]
            covered["kinds"].add((item["part"], item["step"]))
            covered["phases"].add((cx & 3, cy & 3))
            covered["rounding"].add(item["rounding"])
            covered["limits"] += max(abs(cx), abs(cy)) >= 4 * 47 or (item["part"] >= 5 and abs(cy) >= 4 * 23)
            covered["back_to_back"] += item["gap"] == 0
            covered["drained"] += item["gap"] >= 20
            value = best << 144
            for i, cost in enumerate(sads):
                value |= cost << (16 * i)
            result_lines.append(f"{value:037x}")
            pred_lines.append(f"{mask:016x}")
            pred_lines.extend(f"{word:016x}" for word in words)

    def write(name, lines):
        with open(os.path.join(args.out_dir, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    write("window.hex", window_lines)
    write("cur.hex", cur_lines)
    write("passes.hex", pass_lines)
    write("results.hex", result_lines)
    write("pred.hex", pred_lines)
    write("counts.hex", [f"{args.scenes:08x}", f"{len(pass_lines):08x}"])
    print(f"{len(pass_lines)} passes in {args.scenes} scenes written to {args.out_dir}")
    print(f"{len(covered['kinds'])} of 21 part and step pairs, {len(covered['phases'])} of 16 phase pairs, "
          f"rounding {sorted(covered['rounding'])}, {covered['limits']} centres at the range limits, "
          f"{covered['back_to_back']} passes offered back to back, {covered['drained']} after a drain")


if __name__ == "__main__":
    main()
