#!/usr/bin/env python3
import pathlib

WIDTH = 512
HEIGHT = 32
CELLS_X = 24
CELLS_Y = 16


def round_div(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def vertex_x(i):
    return min(max(round_div(i * WIDTH, CELLS_X), 0), WIDTH - 1)


def vertex_y(j):
    return min(max(round_div(j * HEIGHT, CELLS_Y), 0), HEIGHT - 1)


def write(name, comment, features):
    lines = [f"# {line}" for line in comment]
    lines += [f"{x} {y} {dx} {dy} {w}" for x, y, dx, dy, w in features]
    path = pathlib.Path(__file__).with_name(name)
    path.write_text("\n".join(lines) + "\n")


# every second vertex column maps to x = 8, the others 23 cells wide further on,
# so each cell is a zoom by 23 (mirrored in every other cell) across the plane
def zigzag():
    cell = WIDTH / CELLS_X
    features = []
    for j in range(CELLS_Y + 1):
        for i in range(CELLS_X + 1):
            target = 8.0 if i % 2 == 0 else 8.0 + 23.0 * cell
            features.append((vertex_x(i), vertex_y(j), round(16 * (target - vertex_x(i))), 0, 63))
    return features


# 2.5 rows down per sample across the width, so parts near the centre span more than three rows
def shear():
    centre = (WIDTH - 1) / 2
    features = []
    for j in range(CELLS_Y + 1):
        for i in range(CELLS_X + 1):
            features.append((vertex_x(i), vertex_y(j), 0, round(40 * (vertex_x(i) - centre)), 63))
    return features


write("zigzag_512x32.txt",
      ["512 x 32, zoom by 23 folded across the plane: bank conflicts between lanes",
       "x y dx dy weight, dx and dy in 1/16 sample"],
      zigzag())
write("shear_512x32.txt",
      ["512 x 32, vertical shear of 2.5 rows per sample: parts that need two lines of one index",
       "x y dx dy weight, dx and dy in 1/16 sample"],
      shear())
