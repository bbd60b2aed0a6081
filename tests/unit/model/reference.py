import sys


def truncated_division(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def sat16(value):
    return max(-32768, min(32767, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def registers(width, height):
    cell_w = (2 * width + 2) // 3
    cell_h = height
    return {"cell_w": cell_w, "cell_h": cell_h,
            "rcp_cw": ((1 << 32) + cell_w // 2) // cell_w,
            "rcp_ch": ((1 << 32) + cell_h // 2) // cell_h}


def cell_of(config, x, y):
    ux = x * config["rcp_cw"]
    vy = y * config["rcp_ch"]
    i = min(ux >> 28, 23)
    j = min(vy >> 28, 15)
    return i, j, min((ux >> 12) - (i << 16), 65535), min((vy >> 12) - (j << 16), 65535)


def fractions(config, x, y):
    ux = x * config["rcp_cw"]
    vy = y * config["rcp_ch"]
    fu = 255 if ux >> 28 > 23 else (ux >> 20) & 255
    fv = 255 if vy >> 28 > 15 else (vy >> 20) & 255
    return fu, fv


def data_term(total, weight):
    if weight == 0:
        return 0
    shift = max(0, weight.bit_length() - 16)
    return sat16(truncated_division(total >> shift, weight >> shift))


def gain(weight, rigidity):
    if weight == 0:
        return 0
    total = weight + rigidity
    shift = max(0, total.bit_length() - 16)
    return min(65535, ((weight >> shift) << 16) // (total >> shift))


def relax(target, weight, neighbours):
    average = sum(neighbours) >> 2
    return sat16(average + (((target - average) * weight) >> 16))


def solve(config, features):
    sum_x = [0] * 425
    sum_y = [0] * 425
    weight = [0] * 425
    for x, y, dx, dy, w in features[:512]:
        i, j, _, _ = cell_of(config, x, y)
        fu, fv = fractions(config, x, y)
        vertex = 25 * j + i
        shares = [(vertex, (w * (256 - fu) * (256 - fv)) >> 8),
                  (vertex + 1, (w * fu * (256 - fv)) >> 8),
                  (vertex + 25, (w * (256 - fu) * fv) >> 8),
                  (vertex + 26, (w * fu * fv) >> 8)]
        for index, share in shares:
            sum_x[index] += share * dx
            sum_y[index] += share * dy
            weight[index] += share

    targets = [(data_term(sum_x[v], weight[v]), data_term(sum_y[v], weight[v]))
               for v in range(425)]
    gains = [gain(weight[v], config["rigidity"]) for v in range(425)]
    solution = list(targets)
    for _ in range(clamp(config["sweeps"], 1, 16)):
        previous = solution
        solution = []
        for v in range(425):
            i = v % 25
            j = v // 25
            own = previous[v]
            neighbours = [previous[v - 1] if i > 0 else own, previous[v + 1] if i < 24 else own,
                          previous[v - 25] if j > 0 else own, previous[v + 25] if j < 16 else own]
            solution.append(tuple(relax(targets[v][axis], gains[v], [n[axis] for n in neighbours])
                                  for axis in range(2)))
    return solution


def homography(corners):
    (x0, y0), (x1, y1), (x2, y2), (x3, y3) = corners
    sx = x0 - x1 + x2 - x3
    sy = y0 - y1 + y2 - y3
    dx1 = x1 - x2
    dx2 = x3 - x2
    dy1 = y1 - y2
    dy2 = y3 - y2
    den = dx1 * dy2 - dx2 * dy1
    if den == 0:
        return None
    g = truncated_division((sx * dy2 - dx2 * sy) << 24, den)
    h = truncated_division((dx1 * sy - sx * dy1) << 24, den)
    if abs(g) >= 1 << 21 or abs(h) >= 1 << 21:
        return None
    one = 1 << 24
    coefficients = [((x1 - x0) * (one + g)) >> 12, ((x3 - x0) * (one + h)) >> 12, x0 << 12,
                    ((y1 - y0) * (one + g)) >> 12, ((y3 - y0) * (one + h)) >> 12, y0 << 12]
    if any(not -(1 << 31) <= value < 1 << 31 for value in coefficients):
        return None
    return coefficients + [g, h]


def cell_word(transform):
    if transform is None:
        return 1 << 255
    word = 0
    for position, value in enumerate(transform[:6]):
        word |= (value & 0xFFFFFFFF) << (32 * position)
    word |= (transform[6] & 0xFFFFFFF) << 192
    word |= (transform[7] & 0xFFFFFFF) << 224
    return word


def position(transform, u, v, chroma):
    a, b, c, d, e, f, g, h = transform if transform else [0] * 8
    dq = clamp((g * u + h * v + (1 << 40)) >> 24, 32768, 131071)
    r = (1 << 34) // dq
    sx = ((c >> 11) << 24) + ((a * u + b * v) >> 21) * r
    sy = ((f >> 11) << 24) + ((d * u + e * v) >> 21) * r
    if chroma:
        return (sx + (1 << 24)) >> 25, (sy + (1 << 24)) >> 25
    return (sx + (1 << 23)) >> 24, (sy + (1 << 23)) >> 24


def warp(config, transforms, lanes, previous, current, blend):
    width = config["width"]
    height = config["height"]
    output = list(current)
    passes = []
    planes = [(width, height, 0), (width // 2, height // 2, width * height),
              (width // 2, height // 2, width * height + width * height // 4)]
    for plane, (plane_width, plane_height, base) in enumerate(planes):
        scale = 1 if plane == 0 else 2
        for y in range(plane_height):
            def locate(x):
                i, j, u, v = cell_of(config, scale * x, scale * y)
                return 24 * j + i, u, v

            def place(x):
                cell, u, v = locate(x)
                return position(transforms[cell], u, v, plane != 0)

            for start in range(0, plane_width, lanes):
                end = min(start + lanes, plane_width) - 1
                parts = []
                first = start
                while first <= end:
                    last = first
                    while last < end and locate(last + 1)[0] == locate(first)[0]:
                        last += 1
                    parts.append((first, last))
                    first = last + 1
                bits = []
                for first, last in parts:
                    if transforms[locate(first)[0]] is None:
                        bits.append(True)
                        continue
                    (x1, y1), (x2, y2) = place(first), place(last)
                    column_low = clamp((min(x1, x2) - 2) >> 5, 0, plane_width - 1)
                    column_high = clamp(((max(x1, x2) + 2) >> 5) + 1, 0, plane_width - 1)
                    row_low = clamp((min(y1, y2) - 2) >> 5, 0, plane_height - 1)
                    row_high = clamp(((max(y1, y2) + 2) >> 5) + 1, 0, plane_height - 1)
                    passed = (row_high // 2 - row_low // 2 >= 2
                              or column_high // 24 - column_low // 24 >= 256)
                    bits.append(passed)
                    if passed:
                        continue
                    for s in range(first, last + 1):
                        x, y_position = place(s)
                        fx = x & 31
                        fy = y_position & 31
                        xa = clamp(x >> 5, 0, plane_width - 1)
                        xb = clamp((x >> 5) + 1, 0, plane_width - 1)
                        ya = clamp(y_position >> 5, 0, plane_height - 1)
                        yb = clamp((y_position >> 5) + 1, 0, plane_height - 1)

                        def sample(column, row):
                            return previous[base + row * plane_width + column]

                        top = sample(xa, ya) * (32 - fx) + sample(xb, ya) * fx
                        bottom = sample(xa, yb) * (32 - fx) + sample(xb, yb) * fx
                        prior = (top * (32 - fy) + bottom * fy + 512) >> 10
                        present = current[base + y * plane_width + s]
                        weight = blend[abs(present - prior) >> 5]
                        mixed = (present * (256 - weight) + prior * weight + 128) >> 8
                        output[base + y * plane_width + s] = mixed
                passes += [bits[0], len(bits) > 1 and bits[1]]
    return output, passes


def check_case(header, lines):
    fields = [int(value) for value in header.split()[1:]]
    names = "width height rcp_cw rcp_ch cell_w cell_h sweeps rigidity lanes count".split()
    config = dict(zip(names, fields))
    blend = [int(value) for value in next(lines).split()]
    features = [tuple(int(value) for value in next(lines).split()) for _ in range(config["count"])]
    words = [int(next(lines), 16) for _ in range(384)]
    previous = [int(value) for value in next(lines).split()]
    current = [int(value) for value in next(lines).split()]
    expected = [int(value) for value in next(lines).split()]
    pass_bits = [value == "1" for value in next(lines).strip()]

    register_errors = sum(config[name] != value
                          for name, value in registers(config["width"], config["height"]).items())

    solution = solve(config, features)

    def corner(i, j):
        sx, sy = solution[25 * j + i]
        return i * config["cell_w"] + sx, j * config["cell_h"] + sy

    transforms = [homography([corner(c % 24, c // 24), corner(c % 24 + 1, c // 24),
                              corner(c % 24 + 1, c // 24 + 1), corner(c % 24, c // 24 + 1)])
                  for c in range(384)]
    output, passes = warp(config, transforms, config["lanes"], previous, current, blend)
    word_errors = sum(cell_word(t) != w for t, w in zip(transforms, words))
    sample_errors = sum(a != b for a, b in zip(output, expected)) + abs(len(output) - len(expected))
    pass_errors = sum(a != b for a, b in zip(passes, pass_bits)) + abs(len(passes) - len(pass_bits))
    print(f"reference: {config['width']} x {config['height']}, {register_errors} cell registers, "
          f"{word_errors} cell words, {sample_errors} samples and {pass_errors} pass bits differ")
    return register_errors + word_errors + sample_errors + pass_errors


def main():
    with open(sys.argv[1]) as dump:
        lines = iter(dump.read().splitlines())
    cases = 0
    errors = 0
    for header in lines:
        if header.startswith("case "):
            errors += check_case(header, lines)
            cases += 1
    if cases == 0:
        print("reference: no case in the dump")
        return 1
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
