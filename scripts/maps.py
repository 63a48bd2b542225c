"""Renders the CSVs of scripts/maps.tcl as PNG heat maps.

density.csv gives one picture (cell density per bin, macros grey), and
congestion.csv one with the horizontal and the vertical layers side by side.
Colours run from blue (0) through green and yellow to red (100% and over);
bins over the LIMIT percentage get a white dot. Uses only the standard library.

    python3 scripts/maps.py DIR NAME LIMIT   ->  DIR/NAME_density.png and DIR/NAME_congestion.png
"""
import csv
import struct
import sys
import zlib

SCALE = 8  # pixels per bin


def colour(value):
    if value is None:
        return (150, 150, 150)
    v = max(0.0, min(1.0, value))
    stops = [(0.0, (30, 60, 200)), (0.5, (40, 180, 80)), (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if v <= b:
            t = (v - a) / (b - a)
            return tuple(int(ca[i] + t * (cb[i] - ca[i])) for i in range(3))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(c for p in row for c in p) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    table = list(csv.DictReader(rows))
    if not table:
        sys.exit(f"maps.py: FAIL, {path} has no bins")
    return table


def picture(grids, limit):
    """grids: list of dicts (column, row) -> value or None, drawn side by side."""
    columns = 1 + max(c for c, _ in grids[0])
    rows = 1 + max(r for _, r in grids[0])
    gap = 2
    width = len(grids) * columns * SCALE + (len(grids) - 1) * gap * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(rows * SCALE)]
    for k, grid in enumerate(grids):
        left = k * (columns + gap) * SCALE
        for (c, r), value in grid.items():
            rgb = colour(value)
            top = (rows - 1 - r) * SCALE  # north up
            for y in range(top, top + SCALE):
                for x in range(left + c * SCALE, left + (c + 1) * SCALE):
                    pixels[y][x] = rgb
            if value is not None and value > limit:
                mid_y = top + SCALE // 2
                mid_x = left + c * SCALE + SCALE // 2
                for y in range(mid_y - 1, mid_y + 1):
                    for x in range(mid_x - 1, mid_x + 1):
                        pixels[y][x] = (255, 255, 255)
    return pixels


def main():
    folder, name, limit = sys.argv[1], sys.argv[2], float(sys.argv[3]) / 100.0
    density = {}
    for row in read(f"{folder}/density.csv"):
        value = float(row["density"]) if row["density"] else None
        density[(int(row["column"]), int(row["row"]))] = value
    write_png(f"{folder}/{name}_density.png", picture([density], limit))

    horizontal, vertical = {}, {}
    for row in read(f"{folder}/congestion.csv"):
        key = (int(row["column"]), int(row["row"]))
        horizontal[key] = float(row["horizontal"]) if row["horizontal"] else None
        vertical[key] = float(row["vertical"]) if row["vertical"] else None
    write_png(f"{folder}/{name}_congestion.png", picture([horizontal, vertical], 1.0))


if __name__ == "__main__":
    main()
