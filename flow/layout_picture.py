#!/usr/bin/env python3
"""Small PNG of a placed or routed DEF: macros in red, standard-cell density in grey, pins in green."""
import argparse
import re
import struct
import zlib


def read_def(path):
    units = 1000
    die = None
    cells = []
    pins = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if match:
                    cells.append((words[2], int(match.group(1)), int(match.group(2)), match.group(3)))
            elif section == "PINS":
                match = re.search(r"PLACED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    pins.append((int(match.group(1)), int(match.group(2))))
    return units, die, cells, pins


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    units, die, cells, pins = read_def(args.def_file)
    if die is None or not cells:
        raise SystemExit(f"{args.def_file}: no DIEAREA or no placed components")
    macro_sizes = read_macro_sizes(args.macro_lef)
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = args.width / die_width
    width = args.width
    height = int(round(die_height * scale))

    # standard-cell density per pixel bin, counted by placement origin
    density = [0] * (width * height)
    macros = []
    for master, x, y, _ in cells:
        if master in macro_sizes:
            macros.append((master, x, y))
            continue
        column = min(width - 1, int((x - die[0]) / units * scale))
        row = min(height - 1, int((y - die[1]) / units * scale))
        density[row * width + column] += 1
    peak = max(density) or 1

    pixels = bytearray(width * height * 3)
    for index, count in enumerate(density):
        level = int(40 + 215 * min(1.0, count / (0.6 * peak))) if count else 16
        pixels[index * 3:index * 3 + 3] = bytes((level, level, level)) if count else bytes((16, 16, 24))

    # macros, drawn with their unturned size (every macro here is N, FS, S or FN)
    for master, x, y in macros:
        macro_width, macro_height = macro_sizes[master]
        left = int((x - die[0]) / units * scale)
        bottom = int((y - die[1]) / units * scale)
        for row in range(bottom, min(height, bottom + int(macro_height * scale))):
            for column in range(left, min(width, left + int(macro_width * scale))):
                edge = row in (bottom, bottom + int(macro_height * scale) - 1) or column in (left, left + int(macro_width * scale) - 1)
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes((250, 250, 250)) if edge else bytes((200, 70, 70))

    for x, y in pins:
        column = min(width - 1, int((x - die[0]) / units * scale))
        row = min(height - 1, int((y - die[1]) / units * scale))
        for d_row in (-1, 0, 1):
            for d_column in (-1, 0, 1):
                r, c = row + d_row, column + d_column
                if 0 <= r < height and 0 <= c < width:
                    pixels[(r * width + c) * 3:(r * width + c) * 3 + 3] = bytes((60, 220, 60))

    # DEF has y up, PNG rows go down
    flipped = bytearray()
    for row in range(height - 1, -1, -1):
        flipped += pixels[row * width * 3:(row + 1) * width * 3]
    write_png(args.png_file, width, height, flipped)


if __name__ == "__main__":
    main()
