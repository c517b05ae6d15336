#!/usr/bin/env python3
import argparse
import struct
import zlib

import numpy as np

COLOURS = {
    "fetch": (230, 159, 0),
    "program_fifo": (86, 180, 233),
    "parser": (0, 158, 115),
    "codeword_queue": (240, 228, 66),
    "decompressor": (0, 114, 178),
    "compare": (213, 94, 0),
    "dump_log": (204, 121, 167),
    "clock_entry": (255, 255, 255),
    "-": (90, 90, 90),
    "macro": (60, 30, 30),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="placed cells coloured by unit")
    parser.add_argument("cells")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    with open(args.cells) as handle:
        lines = handle.read().split("\n")
    kind, die_x, die_y = lines[0].split()
    if kind != "die":
        raise SystemExit(f"{args.cells}: no die line")
    scale = args.width / float(die_x)
    height = int(float(die_y) * scale) + 1
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    counts = {}

    # macros first, then unnamed logic, then the units on top
    boxes = []
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        fields = line.split()
        if len(fields) != 5 or fields[0] not in COLOURS:
            raise SystemExit(f"{args.cells}:{number}: unparsed line: {line}")
        boxes.append((fields[0], *map(float, fields[1:])))
    rank = {"macro": 0, "-": 1}
    for group, x0, y0, x1, y1 in sorted(boxes, key=lambda box: rank.get(box[0], 2)):
        counts[group] = counts.get(group, 0) + 1
        column0 = int(x0 * scale)
        column1 = max(column0 + 1, int(x1 * scale))
        row0 = height - 1 - int(y1 * scale)
        row1 = max(row0 + 1, height - 1 - int(y0 * scale))
        image[row0:row1, column0:column1] = COLOURS[group]

    write_png(args.picture, image)
    for group in COLOURS:
        if group in counts:
            print(f"{group:15s} {counts[group]:6d}")


if __name__ == "__main__":
    main()
