"""Untimed reference model of Steerage-ME.

We compute, for every macroblock, what the block must put out: the half and
quarter refinement of the seven partitions, the GMC pass, the mode decision and
the chosen prediction. Everything is plain integer arithmetic on lists of rows,
and each function matches one unit's result, so unit tests can compare against
it directly.
"""

# Eight-tap half-sample filter of ISO/IEC 14496-2, clause 7.6.2, for a[-3..4]
FILTER = (-1, 3, -6, 20, 20, -6, 3, -1)

WINDOW_SIZE = 128
WINDOW_ORIGIN = 56

# part -> (x, y, width, height, field parity or None)
PARTS = {
    0: (0, 0, 16, 16, None),
    1: (0, 0, 8, 8, None),
    2: (8, 0, 8, 8, None),
    3: (0, 8, 8, 8, None),
    4: (8, 8, 8, 8, None),
    5: (0, 0, 16, 8, 0),
    6: (0, 0, 16, 8, 1),
}


def clip(value):
    return 0 if value < 0 else 255 if value > 255 else value


def half_sample(taps8, rounding):
    total = sum(weight * tap for weight, tap in zip(FILTER, taps8))
    return clip((total + 16 - rounding) >> 5)


def average(first, second, rounding):
    return (first + second + 1 - rounding) >> 1


def mirror(index, size):
    if index < 0:
        return -1 - index
    if index > size:
        return 2 * size + 1 - index
    return index


def phase_line(line, phase, rounding):
    """Take a line of size + 1 integer samples to one quarter phase."""
    size = len(line) - 1
    if phase == 0:
        return list(line[:size])
    values = []
    for k in range(size):
        half = half_sample([line[mirror(k + t, size)] for t in range(-3, 5)], rounding)
        if phase == 1:
            values.append(average(line[k], half, rounding))
        elif phase == 2:
            values.append(half)
        else:
            values.append(average(half, line[k + 1], rounding))
    return values


def interpolate(block, vector_phase, rounding):
    """Separable quarter-sample interpolation of a (H + 1) x (W + 1) block."""
    phase_x, phase_y = vector_phase
    rows = [phase_line(row, phase_x, rounding) for row in block]
    width = len(rows[0])
    columns = [phase_line([row[k] for row in rows], phase_y, rounding) for k in range(width)]
    return [list(row) for row in zip(*columns)]


def reference_block(window, mb_column, part, origin):
    x, y, width, height, parity = PARTS[part]
    origin_x, origin_y = origin
    if parity is None:
        rows = [WINDOW_ORIGIN + y + origin_y + j for j in range(height + 1)]
    else:
        rows = [WINDOW_ORIGIN + parity + 2 * (origin_y + j) for j in range(height + 1)]
    columns = [(mb_column + x + origin_x + i) % WINDOW_SIZE for i in range(width + 1)]
    return [[window[row % WINDOW_SIZE][column] for column in columns] for row in rows]


def predict_partition(window, mb_column, part, vector, rounding):
    vx, vy = vector
    block = reference_block(window, mb_column, part, (vx >> 2, vy >> 2))
    return interpolate(block, (vx & 3, vy & 3), rounding)


def current_partition(cur, part):
    x, y, width, height, parity = PARTS[part]
    if parity is None:
        return [cur[y + j][x:x + width] for j in range(height)]
    return [cur[2 * j + parity][x:x + width] for j in range(height)]


def sad(first, second):
    return sum(abs(a - b) for row_a, row_b in zip(first, second) for a, b in zip(row_a, row_b))


def candidates(center, step):
    return [(center[0] + step * (index % 3 - 1), center[1] + step * (index // 3 - 1))
            for index in range(9)]


def pass_sads(window, cur, mb_column, part, center, step, rounding):
    target = current_partition(cur, part)
    return [sad(predict_partition(window, mb_column, part, vector, rounding), target)
            for vector in candidates(center, step)]


def least(costs):
    """Index of the least cost, the lowest index on a tie."""
    return min(range(len(costs)), key=lambda index: (costs[index], index))


# Global motion

def warp_map(setup):
    """Affine map in 1/16 sample with 12 fraction bits: (A0, gx, gy).

    With two or three points the map divides by W' or H', and clause 7.8.7
    rounds that to the nearest 1/16 sample. We put the half step into A0, so
    that every position is still the map shifted down by 12 bits.
    """
    points = setup["warp_points"]
    du, dv = setup["du"], setup["dv"]
    unit = 16 << 12
    origin = (0, 0) if points == 0 else (du[0] << 12, dv[0] << 12)
    if points >= 2:
        origin = (origin[0] + (1 << 11), origin[1] + (1 << 11))
    step_x, step_y = (unit, 0), (0, unit)
    if points >= 2:
        shift_w = 12 - setup["log2_w"]
        if shift_w < 0:
            raise ValueError("LOG2_W above 12")
        dx, dy = (du[1] - du[0]) << shift_w, (dv[1] - dv[0]) << shift_w
        step_x = (unit + dx, dy)
        if points == 2:
            step_y = (-dy, unit + dx)
        else:
            shift_h = 12 - setup["log2_h"]
            if shift_h < 0:
                raise ValueError("LOG2_H above 12")
            step_y = ((du[2] - du[0]) << shift_h, unit + ((dv[2] - dv[0]) << shift_h))
    return origin, step_x, step_y


def warp_position(setup, x, y):
    """Reference position of picture sample (x, y) in 1/16 sample."""
    origin, step_x, step_y = warp_map(setup)
    return ((origin[0] + x * step_x[0] + y * step_y[0]) >> 12,
            (origin[1] + x * step_x[1] + y * step_y[1]) >> 12)


def warp_pass(tile, cur, setup, mb_x, mb_y, tile_x, tile_y):
    rounding = setup["rounding"]
    origin, step_x, step_y = warp_map(setup)
    samples = []
    outside = False
    total_x = total_y = 0
    for y in range(16):
        row = []
        picture_y = 16 * mb_y + y
        for x in range(16):
            picture_x = 16 * mb_x + x
            position_x = (origin[0] + picture_x * step_x[0] + picture_y * step_y[0]) >> 12
            position_y = (origin[1] + picture_x * step_x[1] + picture_y * step_y[1]) >> 12
            total_x += position_x - 16 * picture_x
            total_y += position_y - 16 * picture_y
            u = position_x - 16 * tile_x
            w = position_y - 16 * tile_y
            column, fraction_x = u >> 4, u & 15
            line, fraction_y = w >> 4, w & 15
            if not (0 <= column <= 62 and 0 <= line <= 30):
                outside = True

            # Taps wrap inside the tile, as the tile store addresses do
            top = tile[line % 32]
            bottom = tile[(line + 1) % 32]
            left, right = column % 64, (column + 1) % 64
            upper = (16 - fraction_x) * top[left] + fraction_x * top[right]
            lower = (16 - fraction_x) * bottom[left] + fraction_x * bottom[right]
            row.append(((16 - fraction_y) * upper + fraction_y * lower + 128 - rounding) >> 8)
        samples.append(row)
    return dict(samples=samples, sad=sad(samples, cur),
                average=((total_x + 512) >> 10, (total_y + 512) >> 10), outside=outside)


# Decision

# Motion code lengths of ISO/IEC 14496-2 Table B-12 without the sign bit, m = 0..16
MOTION_CODE_LENGTHS = (1, 2, 3, 4, 6, 7, 7, 7, 9, 9, 9, 10, 10, 10, 10, 10, 10)

FRAME, FOUR_VECTOR, FIELD, GMC = 0, 1, 2, 3
TIE_ORDER = (FRAME, GMC, FOUR_VECTOR, FIELD)


def code_length(difference, f_code):
    if difference == 0:
        return 1
    extra = max(f_code, 1) - 1
    magnitude = min(((abs(difference) - 1) >> extra) + 1, 16)
    return MOTION_CODE_LENGTHS[magnitude] + 1 + extra


def vector_rate(vector, predictor, f_code):
    return (code_length(vector[0] - predictor[0], f_code)
            + code_length(vector[1] - predictor[1], f_code))


def median_predictor(neighbours):
    """Median of three (vector, valid) pairs with the validity rule."""
    valid = [vector for vector, is_valid in neighbours if is_valid]
    if not valid:
        return (0, 0)
    if len(valid) == 1:
        return valid[0]
    vectors = [vector if is_valid else (0, 0) for vector, is_valid in neighbours]
    return tuple(sorted(vector[axis] for vector in vectors)[1] for axis in range(2))


def quarter_choice(result, predictor, setup):
    center, sads = result
    options = candidates(center, 1)
    costs = [sads[index] + setup["lam"] * vector_rate(options[index], predictor, setup["f_code"])
             for index in range(9)]
    best = least(costs)
    return options[best], costs[best]


def neighbour_vectors(mode, frame, blocks, fields, gmc_average):
    if mode == FRAME:
        vectors = [frame] * 4
    elif mode == FOUR_VECTOR:
        vectors = list(blocks)
    elif mode == FIELD:
        top, bottom = fields
        vectors = [((top[0] + bottom[0]) >> 1, top[1] + bottom[1])] * 4
    else:
        vectors = [tuple(gmc_average)] * 4
    return dict(b0=vectors[0], b1=vectors[1], b2=vectors[2], b3=vectors[3])


def decide(context, quarter, gmc, setup):
    left_valid = not context["row_first"]
    above_valid = context["above_valid"]
    above_right_valid = context["above_right_valid"]
    left_b1 = (tuple(context["left_b1"]), left_valid)
    left_b3 = (tuple(context["left_b3"]), left_valid)
    above_b2 = (tuple(context["above_b2"]), above_valid)
    above_b3 = (tuple(context["above_b3"]), above_valid)
    above_right_b2 = (tuple(context["above_right_b2"]), above_right_valid)

    frame_predictor = median_predictor([left_b1, above_b2, above_right_b2])
    frame, frame_cost = quarter_choice(quarter[0], frame_predictor, setup)
    top, top_cost = quarter_choice(quarter[5], frame_predictor, setup)
    bottom, bottom_cost = quarter_choice(quarter[6], frame_predictor, setup)

    # Four-vector loop, blocks in order
    blocks, block_costs = [], []
    for block in range(4):
        if block == 0:
            neighbours = [left_b1, above_b2, above_right_b2]
        elif block == 1:
            neighbours = [(blocks[0], True), above_b3, above_right_b2]
        elif block == 2:
            neighbours = [left_b3, (blocks[0], True), (blocks[1], True)]
        else:
            neighbours = [(blocks[2], True), (blocks[0], True), (blocks[1], True)]
        vector, cost = quarter_choice(quarter[1 + block], median_predictor(neighbours), setup)
        blocks.append(vector)
        block_costs.append(cost)

    gmc_sad, gmc_average = gmc
    costs = [frame_cost, sum(block_costs), top_cost + bottom_cost, gmc_sad]
    mode = min(TIE_ORDER, key=lambda candidate: (costs[candidate], TIE_ORDER.index(candidate)))
    return dict(mode=mode, frame=frame, blocks=blocks, fields=[top, bottom], costs=costs,
                neighbour=neighbour_vectors(mode, frame, blocks, (top, bottom), gmc_average))


def pack_vector(vector):
    return ((vector[1] & 0x3FF) << 10) | (vector[0] & 0x3FF)


def dec_record(pic_id, mb_index, decision, gmc_average):
    beat0 = decision["mode"] | (pic_id & 3) << 2 | (mb_index & 0xFFF) << 4
    beat0 |= pack_vector(decision["frame"]) << 16
    for block, vector in enumerate(decision["blocks"]):
        beat0 |= pack_vector(vector) << (36 + 20 * block)
    beat1 = pack_vector(decision["fields"][0]) | pack_vector(decision["fields"][1]) << 20
    beat1 |= pack_vector(gmc_average) << 40
    for index, cost in enumerate(decision["costs"]):
        beat1 |= (cost & 0x1FFFF) << (60 + 17 * index)
    return beat0, beat1


# Prediction of the decided mode

def prediction(window, mb_column, decision, gmc_samples, rounding):
    mode = decision["mode"]
    if mode == GMC:
        return [list(row) for row in gmc_samples]
    if mode == FRAME:
        return predict_partition(window, mb_column, 0, decision["frame"], rounding)
    rows = [[0] * 16 for _ in range(16)]
    if mode == FOUR_VECTOR:
        for block, vector in enumerate(decision["blocks"]):
            x, y = PARTS[1 + block][:2]
            values = predict_partition(window, mb_column, 1 + block, vector, rounding)
            for j in range(8):
                rows[y + j][x:x + 8] = values[j]
    else:
        for parity, vector in enumerate(decision["fields"]):
            values = predict_partition(window, mb_column, 5 + parity, vector, rounding)
            for j in range(8):
                rows[2 * j + parity] = values[j]
    return rows


# Beats and registers

STRIP, TILE, WINDOW_LOAD = 0, 1, 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def samples_of(data, count):
    return [(data >> (8 * i)) & 0xFF for i in range(count)]


def pack_samples(samples):
    return sum(sample << (8 * i) for i, sample in enumerate(samples))


def split_win(beat):
    """(pic_id, pic_first, kind, even row, odd row) of a win.hex line."""
    data = beat & ((1 << 256) - 1)
    return ((beat >> 259) & 3, (beat >> 258) & 1, (beat >> 256) & 3,
            samples_of(data, 16), samples_of(data >> 128, 16))


def split_narrow(beat, width):
    """(pic_id, pic_first, data) of a cur.hex or ivec.hex line."""
    return (beat >> (width + 1)) & 3, (beat >> width) & 1, beat & ((1 << width) - 1)


def integer_vector(field):
    return (signed(field, 8), signed(field >> 8, 8))


def quarter_vector(field):
    return (signed(field, 10), signed(field >> 10, 10))


def read_ivec(words):
    """Integer vectors, flags, row-above vectors and tile origin of four ivec words."""
    first, second, third, fourth = words
    vectors = [integer_vector(first >> (16 * i)) for i in range(4)]
    vectors += [integer_vector(second >> (16 * i)) for i in range(3)]
    return dict(vectors=vectors,
                row_first=bool(second >> 48 & 1),
                above_valid=bool(second >> 49 & 1),
                above_right_valid=bool(second >> 50 & 1),
                above_b2=quarter_vector(third),
                above_b3=quarter_vector(third >> 20),
                above_right_b2=quarter_vector(third >> 40),
                tile_x=signed(fourth, 12),
                tile_y=signed(fourth >> 12, 12))


def setup_from_registers(registers):
    """Register set in the order PICTURE, LAMBDA, WARP0_DU .. WARP2_DV."""
    picture, lam = registers[0], registers[1]
    warp = [signed(value, 16) for value in registers[2:8]]
    return dict(rounding=picture & 1, f_code=(picture >> 1) & 7,
                warp_points=(picture >> 4) & 3, log2_w=(picture >> 6) & 15,
                log2_h=(picture >> 10) & 15, lam=lam & 0xFF,
                du=warp[0::2], dv=warp[1::2])


def registers_from_setup(setup):
    picture = (setup["rounding"] | setup["f_code"] << 1 | setup["warp_points"] << 4
               | setup["log2_w"] << 6 | setup["log2_h"] << 10)
    warp = []
    for du, dv in zip(setup["du"], setup["dv"]):
        warp += [du & 0xFFFF, dv & 0xFFFF]
    return [picture, setup["lam"]] + warp


# Stream-level model

class StreamModel:
    """Macroblock by macroblock, from the beats of win, cur and ivec."""

    def __init__(self, register_sets):
        self.register_sets = list(register_sets)
        self.window = [[0] * WINDOW_SIZE for _ in range(WINDOW_SIZE)]
        self.picture = -1
        self.previous = None

    def load_window(self, beats):
        for n, beat in enumerate(beats):
            _, _, kind, even, odd = split_win(beat)
            if kind != WINDOW_LOAD:
                raise ValueError(f"window load beat {n} has kind {kind}")
            row, group = 2 * (n // 8), 16 * (n % 8)
            self.window[row][group:group + 16] = even
            self.window[row + 1][group:group + 16] = odd

    def load_strip(self, beats, mb_x):
        first_column = (16 * mb_x + 112) % WINDOW_SIZE
        for n, beat in enumerate(beats):
            _, _, kind, even, odd = split_win(beat)
            if kind != STRIP:
                raise ValueError(f"strip beat {n} has kind {kind}")
            self.window[2 * n][first_column:first_column + 16] = even
            self.window[2 * n + 1][first_column:first_column + 16] = odd

    @staticmethod
    def read_tile(beats):
        tile = [[0] * 64 for _ in range(32)]
        for n, beat in enumerate(beats):
            _, _, kind, even, odd = split_win(beat)
            if kind != TILE:
                raise ValueError(f"tile beat {n} has kind {kind}")
            row, group = 2 * (n // 4), 16 * (n % 4)
            tile[row][group:group + 16] = even
            tile[row + 1][group:group + 16] = odd
        return tile

    def macroblock(self, win_beats, cur_beats, ivec_beats):
        ivec_fields = [split_narrow(beat, 64) for beat in ivec_beats]
        pic_id, pic_first = ivec_fields[0][:2]
        context = read_ivec([data for _, _, data in ivec_fields])
        cur_fields = [split_narrow(beat, 128) for beat in cur_beats]
        win_fields = [split_win(beat) for beat in win_beats]

        # Picture and macroblock position
        firsts = (pic_first, cur_fields[0][1], win_fields[0][1])
        if len(set(firsts)) != 1 or any(f[1] for f in ivec_fields[1:] + cur_fields[1:] + win_fields[1:]):
            raise ValueError(f"pic_first differs between ports: {firsts}")
        if {f[0] for f in ivec_fields + cur_fields + win_fields} != {pic_id}:
            raise ValueError("pic_id differs within a macroblock")
        if pic_first:
            if not context["row_first"]:
                raise ValueError("picture starts without a row start")
            self.picture += 1
            self.setup = setup_from_registers(self.register_sets[self.picture])
            self.mb_index, self.mb_x, self.mb_y = 0, 0, -1
        elif self.picture < 0:
            raise ValueError("first macroblock without pic_first")
        else:
            self.mb_index += 1
            self.mb_x += 1
        if context["row_first"]:
            self.mb_x = 0
            self.mb_y += 1

        # Window and tile
        tile = self.read_tile(win_beats[:64])
        fill = win_beats[64:]
        if context["row_first"]:
            if len(fill) != 512:
                raise ValueError("row start without a window load")
            self.load_window(fill)
        else:
            if len(fill) != 64:
                raise ValueError("strip of the wrong length")
            self.load_strip(fill, self.mb_x)
        cur = [samples_of(data, 16) for _, _, data in cur_fields]
        mb_column = (WINDOW_ORIGIN + 16 * self.mb_x) % WINDOW_SIZE
        rounding = self.setup["rounding"]

        # Half and quarter steps
        quarter = {}
        for part in range(7):
            vx, vy = context["vectors"][part]
            center = (4 * vx, 4 * vy)
            half_sads = pass_sads(self.window, cur, mb_column, part, center, 2, rounding)
            best = candidates(center, 2)[least(half_sads)]
            quarter[part] = (best, pass_sads(self.window, cur, mb_column, part, best, 1, rounding))

        warp = warp_pass(tile, cur, self.setup, self.mb_x, self.mb_y,
                         context["tile_x"], context["tile_y"])

        # Decision and prediction
        row_first = context["row_first"]
        left = self.previous if not row_first else dict(b1=(0, 0), b3=(0, 0))
        decision_context = dict(row_first=row_first,
                                above_valid=context["above_valid"],
                                above_right_valid=context["above_right_valid"],
                                above_b2=context["above_b2"], above_b3=context["above_b3"],
                                above_right_b2=context["above_right_b2"],
                                left_b1=left["b1"], left_b3=left["b3"])
        decision = decide(decision_context, quarter, (warp["sad"], warp["average"]), self.setup)
        self.previous = decision["neighbour"]
        dec = dec_record(pic_id, self.mb_index, decision, warp["average"])
        predicted = prediction(self.window, mb_column, decision, warp["samples"], rounding)
        return dict(picture=self.picture, pic_id=pic_id, mb_index=self.mb_index,
                    mb_x=self.mb_x, mb_y=self.mb_y, quarter=quarter, warp=warp,
                    decision=decision, dec=list(dec),
                    pred=[pack_samples(row) for row in predicted])


def run_streams(win_beats, cur_beats, ivec_beats, register_sets):
    """Per macroblock results of whole streams; beats as the lines of the case files."""
    model = StreamModel(register_sets)
    results = []
    win_at = cur_at = 0
    for ivec_at in range(0, len(ivec_beats), 4):
        ivec = ivec_beats[ivec_at:ivec_at + 4]
        row_first = bool(split_narrow(ivec[1], 64)[2] >> 48 & 1)
        win_count = 64 + (512 if row_first else 64)
        results.append(model.macroblock(win_beats[win_at:win_at + win_count],
                                        cur_beats[cur_at:cur_at + 16], ivec))
        win_at += win_count
        cur_at += 16
    if win_at != len(win_beats) or cur_at != len(cur_beats) or len(ivec_beats) % 4:
        raise ValueError("streams end on different macroblocks")
    return results
