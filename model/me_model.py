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
