import argparse
import json
import re
import struct
import sys
import zlib

# UNIT COLOURS
UNITS = [
    ("receivers", (230, 120, 40)),
    ("transmitters", (200, 40, 40)),
    ("trigger.slice", (40, 110, 220)),
    ("trigger.removal", (150, 60, 200)),
    ("trigger", (90, 170, 230)),
    ("timing", (40, 170, 90)),
    ("bus", (120, 120, 120)),
    ("bridge", (120, 120, 120)),
    ("registers", (160, 160, 60)),
    ("clocks", (0, 0, 0)),
    ("readout", (230, 200, 40)),
    ("packer", (230, 200, 40)),
    ("port_a", (30, 160, 160)),
    ("port_b", (30, 160, 160)),
]
OTHER = (170, 170, 170)
BACKGROUND = (250, 250, 250)
SCALE = 4

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = bytearray()
    for y in range(height):
        rows.append(0)
        for x in range(width):
            rows.extend(pixels[y][x])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    arguments = parser.parse_args()

    with open(arguments.routed) as handle:
        design = json.load(handle)
    modules = design["modules"]
    cells = next(iter(modules.values()))["cells"]

    # TILE OCCUPANCY
    tiles = {}
    width = height = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        tiles.setdefault((x, y), {}).setdefault(unit_colour(name), 0)
        tiles[(x, y)][unit_colour(name)] += 1
    if not tiles:
        sys.exit("no placed cells in " + arguments.routed)

    # RENDER
    pixels = [[BACKGROUND] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), counts in tiles.items():
        colour = max(counts, key=counts.get)
        for dy in range(SCALE - 1):
            row = pixels[y * SCALE + dy]
            for dx in range(SCALE - 1):
                row[x * SCALE + dx] = colour
    write_png(arguments.png, width * SCALE, height * SCALE, pixels)
    print(f"{arguments.png}: {len(tiles)} tiles, {width} x {height}")


if __name__ == "__main__":
    main()
