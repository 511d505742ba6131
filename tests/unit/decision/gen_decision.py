#!/usr/bin/env python3
"""Stimulus and expected records of the decision unit bench, from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import me_model  # noqa: E402

ROW_LENGTH = 5
FRAME, FOUR_VECTOR, FIELD, GMC = 0, 1, 2, 3
SAD_LIMIT = {0: 65280, 1: 16320, 2: 16320, 3: 16320, 4: 16320, 5: 32640, 6: 32640}
STANDARD_ORDER = [0, 1, 2, 3, 4, 5, 6]


def pack_vector(vector):
    return ((vector[1] & 0x3FF) << 10) | (vector[0] & 0x3FF)


class Sequence:
    """Macroblocks in stream order, with the model's decisions carried along."""

    def __init__(self, rng):
        self.rng = rng
        self.blocks = []
        self.picture = 0
        self.index = 0
        self.row_decisions = {}
        self.last_neighbour = None

    def new_picture(self):
        if self.blocks or self.index:
            self.picture = (self.picture + 1) & 3
        self.index = 0
        self.row_decisions = {}

    def position(self):
        column = self.index % ROW_LENGTH
        row_first = column == 0
        above_valid = self.index >= ROW_LENGTH
        above_right_valid = above_valid and column != ROW_LENGTH - 1
        return row_first, above_valid, above_right_valid

    def context(self, overrides=None):
        rng = self.rng
        row_first, above_valid, above_right_valid = self.position()
        if not self.blocks:
            row_first = True

        def above(offset, name):
            decision = self.row_decisions.get(self.index - ROW_LENGTH + offset)
            if decision is None:
                return random_vector(rng, 511)
            return tuple(decision["neighbour"][name])

        ctx = dict(row_first=row_first, above_valid=above_valid,
                   above_right_valid=above_right_valid,
                   above_b2=above(0, "b2"), above_b3=above(0, "b3"),
                   above_right_b2=above(1, "b2"))
        ctx.update(overrides or {})
        left = self.last_neighbour or dict(b1=(0, 0), b3=(0, 0))
        ctx["left_b1"] = tuple(left["b1"])
        ctx["left_b3"] = tuple(left["b3"])
        return ctx

    def add(self, quarter, gmc, lam, f_code, timing=None, ctx=None):
        ctx = ctx or self.context()
        decision = me_model.decide(ctx, quarter, gmc, setup_of(lam, f_code))
        beat0, beat1 = me_model.dec_record(self.picture, self.index, decision, gmc[1])

        timing = dict(timing or random_timing(self.rng, bool(self.blocks)))
        self.blocks.append(dict(context=ctx, quarter=quarter, gmc=gmc, lam=lam, f_code=f_code,
                                picture=self.picture, index=self.index, timing=timing,
                                decision=decision, record=(beat1 << 128) | beat0))
        self.row_decisions[self.index] = decision
        self.last_neighbour = decision["neighbour"]
        self.index += 1
        return decision


def setup_of(lam, f_code):
    return dict(rounding=0, f_code=f_code, warp_points=0, du=[0, 0, 0], dv=[0, 0, 0],
                log2_w=4, log2_h=4, lam=lam)


def random_vector(rng, limit):
    return (rng.randint(-limit, limit), rng.randint(-limit, limit))


def random_center(rng, part, wide=False):
    # wide field vectors stay within +-250 so that the field average keeps 10 bits
    if wide:
        limit = 250 if part >= 5 else 510
        return (rng.randint(-511, 510), rng.randint(-limit, limit))
    x = 4 * rng.randint(-48, 47) + 2 * rng.randint(-1, 1)
    if part >= 5:
        y = 4 * rng.randint(-24, 23) + 2 * rng.randint(-1, 1)
    else:
        y = 4 * rng.randint(-48, 47) + 2 * rng.randint(-1, 1)
    return (x, y)


def random_sads(rng, part, level):
    limit = SAD_LIMIT[part]
    base = min(limit, max(0, level))
    spread = rng.choice([0, 3, 40, 400])
    return [min(limit, max(0, base + rng.randint(0, spread))) for _ in range(9)]


def random_timing(rng, allow_early):
    order = list(STANDARD_ORDER)
    if rng.random() < 0.2:
        # frame and fields anywhere, blocks kept in order
        others = [0, 5, 6]
        rng.shuffle(others)
        slots = sorted(rng.sample(range(7), 3))
        order = []
        blocks = iter([1, 2, 3, 4])
        other = iter(others)
        for position in range(7):
            order.append(next(other) if position in slots else next(blocks))
    if rng.random() < 0.3:
        # the search engine's own spacing, one pass of 10 to 36 row steps
        gaps = [rng.choice([10, 18, 20, 36]) for _ in range(7)]
    else:
        gaps = [rng.choice([1, 1, 2, 3, 5, 8, 12, 20]) for _ in range(7)]
    return dict(start_gap=rng.choice([0, 0, 1, 2, 4, 9]),
                order=order, gaps=gaps,
                gmc_early=allow_early and rng.random() < 0.4,
                gmc_gap=rng.choice([0, 1, 3, 10, 30, 60]))


def random_macroblock(seq, favour=None, lam=None, f_code=None, wide=False, low=None, high=None):
    rng = seq.rng
    favour = rng.randrange(4) if favour is None else favour
    if lam is None:
        lam = rng.choice([0, 1, 2, 4, 8, 16, 40, 100, 255, rng.randint(0, 255)])
    if f_code is None:
        f_code = rng.randint(0, 7)
    low = rng.randint(0, 300) if low is None else low
    high = rng.randint(500, 6000) if high is None else high
    quarter = {}
    for part in range(7):
        favoured = (favour == FRAME and part == 0) or (favour == FOUR_VECTOR and 1 <= part <= 4) \
            or (favour == FIELD and part >= 5)
        scale = {0: 4, 1: 1, 2: 1, 3: 1, 4: 1, 5: 2, 6: 2}[part]
        level = (low if favoured else high) * scale // 4 if favour != GMC else high * scale // 4
        quarter[part] = (random_center(rng, part, wide), random_sads(rng, part, level))
    gmc_sad = min(low, rng.randint(0, 300)) if favour == GMC else rng.randint(2000, 65280)
    gmc = (gmc_sad, random_vector(rng, rng.choice([40, 200, 511])))
    return seq.add(quarter, gmc, lam, f_code)


def flat_quarter(rng, value):
    return {part: (random_center(rng, part), [value] * 9) for part in range(7)}


def directed(seq):
    rng = seq.rng

    # each mode winning, then a GMC macroblock followed by a four-vector one in one row
    seq.new_picture()
    for favour in (FRAME, FOUR_VECTOR, FIELD, GMC, FOUR_VECTOR):
        decision = random_macroblock(seq, favour=favour, lam=rng.randint(1, 8),
                                     low=rng.randint(0, 100), high=rng.randint(3000, 6000))
        assert decision["mode"] == favour, (favour, decision["mode"])
    for favour in (GMC, FOUR_VECTOR, FIELD, FOUR_VECTOR, GMC):
        decision = random_macroblock(seq, favour=favour, lam=rng.randint(0, 8),
                                     low=rng.randint(0, 100), high=rng.randint(3000, 6000))
        assert decision["mode"] == favour

    # mode ties at LAMBDA 0: equal mode costs resolve frame, GMC, four-vector, field
    for winner, costs in ((FRAME, (400, 400, 400, 400)), (GMC, (900, 400, 400, 400)),
                          (FOUR_VECTOR, (900, 900, 400, 400)), (FRAME, (400, 400, 900, 900)),
                          (GMC, (900, 400, 900, 400)), (FIELD, (900, 900, 900, 400))):
        frame, gmc_sad, four, field = costs
        quarter = {0: (random_center(rng, 0), [frame] * 9)}
        for block in range(4):
            quarter[1 + block] = (random_center(rng, 1), [four // 4] * 9)
        quarter[5] = (random_center(rng, 5), [field // 2] * 9)
        quarter[6] = (random_center(rng, 6), [field - field // 2] * 9)
        decision = seq.add(quarter, (gmc_sad, random_vector(rng, 100)), 0, 1)
        assert decision["mode"] == winner, (costs, decision["mode"])

    # mode ties with rates: the GMC SAD copies another mode's cost
    for target in (FRAME, FOUR_VECTOR, FIELD):
        quarter = {part: (random_center(rng, part), random_sads(rng, part, 600)) for part in range(7)}
        lam = rng.randint(1, 60)
        f_code = rng.randint(1, 7)
        ctx = seq.context()
        costs = me_model.decide(ctx, quarter, (65280, (0, 0)), setup_of(lam, f_code))["costs"]
        decision = seq.add(quarter, (costs[target], random_vector(rng, 100)), lam, f_code, ctx=ctx)
        assert decision["costs"][3] == decision["costs"][target]

    # candidate ties: flat SADs at LAMBDA 0 pick index 0, equal minima pick the lower index
    seq.add(flat_quarter(rng, 123), (60000, (5, -7)), 0, 1)
    quarter = {}
    for part in range(7):
        sads = [SAD_LIMIT[part] // 2] * 9
        first, second = sorted(rng.sample(range(9), 2))
        sads[first] = sads[second] = 77
        quarter[part] = (random_center(rng, part), sads)
    seq.add(quarter, (60000, (0, 0)), 0, 1)

    # neighbours: a row of every above and above-right case, field averages with odd sums
    seq.new_picture()
    for _ in range(3 * ROW_LENGTH):
        random_macroblock(seq, favour=rng.choice([FIELD, FOUR_VECTOR, GMC]))
    for above_valid, above_right_valid, row_first in ((False, False, True), (True, False, True),
                                                      (False, True, False), (False, False, False),
                                                      (True, True, False)):
        quarter = {part: (random_center(rng, part), random_sads(rng, part, rng.randint(0, 3000)))
                   for part in range(7)}
        seq.add(quarter, (rng.randint(0, 65280), random_vector(rng, 300)), rng.randint(0, 50),
                rng.randint(0, 7), ctx=seq.context(dict(above_valid=above_valid,
                                                        above_right_valid=above_right_valid,
                                                        row_first=row_first)))

    # large LAMBDA with every F_CODE and wide vectors
    for f_code in range(8):
        random_macroblock(seq, lam=255, f_code=f_code, wide=True)
        random_macroblock(seq, lam=rng.randint(128, 255), f_code=f_code)

    # candidates on the frame predictor, a zero difference at every F_CODE
    for f_code in range(1, 8):
        ctx = seq.context()
        predictor = me_model.median_predictor([
            (ctx["left_b1"], not ctx["row_first"]), (ctx["above_b2"], ctx["above_valid"]),
            (ctx["above_right_b2"], ctx["above_right_valid"])])
        predictor = (max(-511, min(510, predictor[0])), max(-250, min(250, predictor[1])))
        quarter = {part: (predictor if part in (0, 5, 6) else random_center(rng, part),
                          random_sads(rng, part, rng.randint(0, 2000))) for part in range(7)}
        seq.add(quarter, (rng.randint(0, 65280), random_vector(rng, 200)), rng.randint(1, 255),
                f_code, ctx=ctx)

    # core reset in mid-macroblock: the cut macroblock gives no record, and the
    # next one starts a picture
    for cut_after in (1, 3, 7):
        seq.new_picture()
        random_macroblock(seq)
        quarter = {part: (random_center(rng, part), random_sads(rng, part, rng.randint(0, 2000)))
                   for part in range(7)}
        seq.add(quarter, (rng.randint(0, 65280), random_vector(rng, 200)), rng.randint(0, 255),
                rng.randint(1, 7), timing=dict(start_gap=2, order=STANDARD_ORDER, gaps=[4] * 7,
                                               gmc_early=False, gmc_gap=0, cut_after=cut_after))
        seq.blocks[-1]["cut"] = True
        seq.new_picture()
        random_macroblock(seq)
        seq.blocks[-1]["timing"]["gmc_early"] = False

    # back-to-back results, GMC early and late, mb_start in the record cycle
    for gaps, early, gmc_gap, start_gap in (([1] * 7, False, 0, 0), ([1] * 7, True, 0, 0),
                                            ([1] * 7, False, 200, 0), ([30] + [1] * 6, True, 5, 1),
                                            ([1, 20, 20, 20, 20, 1, 1], False, 60, 3)):
        quarter = {part: (random_center(rng, part), random_sads(rng, part, rng.randint(0, 2000)))
                   for part in range(7)}
        seq.add(quarter, (rng.randint(0, 65280), random_vector(rng, 200)), rng.randint(0, 255),
                rng.randint(1, 7), timing=dict(start_gap=start_gap, order=STANDARD_ORDER,
                                               gaps=gaps, gmc_early=early, gmc_gap=gmc_gap))


def write(out, seq):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "ctx.hex"), "w") as ctx_file, \
            open(os.path.join(out, "res.hex"), "w") as res_file, \
            open(os.path.join(out, "gmc.hex"), "w") as gmc_file, \
            open(os.path.join(out, "exp.hex"), "w") as exp_file:
        for block in seq.blocks:
            ctx = block["context"]
            timing = block["timing"]
            word = int(ctx["row_first"]) | int(ctx["above_valid"]) << 1
            word |= int(ctx["above_right_valid"]) << 2
            word |= pack_vector(ctx["above_b2"]) << 3 | pack_vector(ctx["above_b3"]) << 23
            word |= pack_vector(ctx["above_right_b2"]) << 43
            word |= block["lam"] << 63 | block["f_code"] << 71 | block["picture"] << 74
            word |= block["index"] << 76 | timing["start_gap"] << 88
            word |= int(timing["gmc_early"]) << 96 | timing["gmc_gap"] << 97
            word |= timing.get("cut_after", 0) << 105
            ctx_file.write("%028x\n" % word)
            for part, gap in zip(timing["order"], timing["gaps"]):
                center, sads = block["quarter"][part]
                word = sum(sad << (16 * item) for item, sad in enumerate(sads))
                word |= pack_vector(center) << 144 | part << 164 | gap << 167
                res_file.write("%044x\n" % word)
            sad, average = block["gmc"]
            gmc_file.write("%09x\n" % (sad | pack_vector(average) << 16))
            exp_file.write("%064x\n" % (0 if block.get("cut") else block["record"]))
    with open(os.path.join(out, "count.hex"), "w") as count_file:
        count_file.write("%08x\n" % len(seq.blocks))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=400, help="random macroblocks after the directed ones")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    seq = Sequence(rng)
    directed(seq)
    seq.new_picture()
    for _ in range(args.random):
        if rng.random() < 0.05:
            seq.new_picture()
        random_macroblock(seq, wide=rng.random() < 0.1)

    write(args.out, seq)
    report(seq)


def report(seq):
    """What the cases reach, as the model sees them."""
    blocks = [block for block in seq.blocks if not block.get("cut")]
    modes = [block["decision"]["mode"] for block in blocks]
    print("macroblocks %d, modes frame %d four-vector %d field %d GMC %d"
          % (len(modes), modes.count(FRAME), modes.count(FOUR_VECTOR), modes.count(FIELD),
             modes.count(GMC)))

    mode_ties = sum(1 for block in blocks
                    if sorted(block["decision"]["costs"])[0] == sorted(block["decision"]["costs"])[1])
    candidate_ties = 0
    lengths = set()
    for block in blocks:
        ctx = block["context"]
        predictor = me_model.median_predictor([
            (ctx["left_b1"], not ctx["row_first"]), (ctx["above_b2"], ctx["above_valid"]),
            (ctx["above_right_b2"], ctx["above_right_valid"])])
        for part in (0, 5, 6):
            center, sads = block["quarter"][part]
            options = me_model.candidates(center, 1)
            costs = [sads[index] + block["lam"] * me_model.vector_rate(options[index], predictor,
                                                                         block["f_code"])
                     for index in range(9)]
            candidate_ties += costs.count(min(costs)) > 1
            for option in options:
                for axis in range(2):
                    lengths.add((max(block["f_code"], 1),
                                 me_model.code_length(option[axis] - predictor[axis], block["f_code"])))
    row_starts = sum(1 for block in blocks if block["context"]["row_first"])
    no_above = sum(1 for block in blocks if not block["context"]["above_valid"])
    no_above_right = sum(1 for block in blocks if not block["context"]["above_right_valid"])
    none_valid = sum(1 for block in blocks if block["context"]["row_first"]
                     and not block["context"]["above_valid"] and not block["context"]["above_right_valid"])
    gmc_then_four = sum(1 for before, after in zip(blocks, blocks[1:])
                        if before["decision"]["mode"] == GMC and after["decision"]["mode"] == FOUR_VECTOR
                        and not after["context"]["row_first"])
    f_codes = sorted(set(block["f_code"] for block in blocks))
    possible = {(f_code, 1) for f_code in range(1, 8)}
    possible |= {(f_code, length + f_code) for f_code in range(1, 8) for length in (2, 3, 4, 6, 7, 9, 10)}
    print("mode ties %d, frame and field candidate ties %d, code lengths reached %d of %d, missed %s"
          % (mode_ties, candidate_ties, len(lengths & possible), len(possible),
             sorted(possible - lengths)))
    print("row starts %d, above missing %d, above right missing %d, no neighbour %d, "
          "GMC then four-vector %d, F_CODE %s, LAMBDA 0 %d, LAMBDA 255 %d"
          % (row_starts, no_above, no_above_right, none_valid, gmc_then_four, f_codes,
             sum(1 for block in blocks if block["lam"] == 0),
             sum(1 for block in blocks if block["lam"] == 255)))


if __name__ == "__main__":
    main()
