#!/usr/bin/env python3
"""Picture of a supply net's static drop from a voltage file (x, y, volts)."""
import argparse
import csv
import re
import struct
import sys
import zlib

# blue (no drop) through green and yellow to red (the scale's top)
COLOURS = [(0.0, (40, 60, 200)), (0.35, (40, 190, 120)), (0.65, (235, 210, 40)), (1.0, (215, 30, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


def column(header, *names):
    for index, title in enumerate(header):
        key = re.sub(r"[^a-z]", "", title.lower())
        if key in names:
            return index
    sys.exit(f"drop_map: no column {names[0]} in {header}")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages")
    parser.add_argument("--supply", type=float, required=True, help="the net's ideal voltage")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the colour scale")
    parser.add_argument("--pixels-per-um", type=float, default=3.0)
    parser.add_argument("--bumps", type=float, nargs="*", default=[], help="x y pairs marked in white")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.voltages) as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header is None:
            sys.exit(f"drop_map: {args.voltages} is empty")
        x_col = column(header, "x", "xlocation", "xum")
        y_col = column(header, "y", "ylocation", "yum")
        v_col = column(header, "voltage", "v", "volts")
        width = int(args.die[0] * args.pixels_per_um) + 1
        height = int(args.die[1] * args.pixels_per_um) + 1
        worst = [None] * (width * height)
        count = 0
        peak = (0.0, 0.0, 0.0)
        for row in reader:
            try:
                x, y, volts = float(row[x_col]), float(row[y_col]), float(row[v_col])
            except (ValueError, IndexError):
                sys.exit(f"drop_map: unread line {row}")
            drop = abs(volts - args.supply) * 1000
            if drop > peak[0]:
                peak = (drop, x, y)
            px = min(max(int(x * args.pixels_per_um), 0), width - 1)
            py = min(max(int((args.die[1] - y) * args.pixels_per_um), 0), height - 1)
            index = py * width + px
            if worst[index] is None or drop > worst[index]:
                worst[index] = drop
            count += 1
    if not count:
        sys.exit(f"drop_map: no points in {args.voltages}")

    # fill empty pixels from a close one in the column, then along the row,
    # then along the column, since the rails lie about a pixel apart
    measured = list(worst)
    for x in range(width):
        for y in range(height):
            if measured[y * width + x] is None:
                for step in (1, -1, 2, -2):
                    if 0 <= y + step < height and measured[(y + step) * width + x] is not None:
                        worst[y * width + x] = measured[(y + step) * width + x]
                        break
    for y in range(height):
        line = worst[y * width:(y + 1) * width]
        last = None
        for x in range(width):
            if line[x] is None:
                line[x] = last
            else:
                last = line[x]
        last = None
        for x in reversed(range(width)):
            if line[x] is None:
                line[x] = last
            else:
                last = line[x]
        worst[y * width:(y + 1) * width] = line
    for x in range(width):
        last = None
        for y in list(range(height)) + list(reversed(range(height))):
            value = worst[y * width + x]
            if value is None:
                worst[y * width + x] = last
            else:
                last = value

    pixels = bytearray(width * height * 3)
    for index, drop in enumerate(worst):
        pixels[index * 3:index * 3 + 3] = bytes(colour((drop or 0.0) / args.scale_mv))
    for bx, by in zip(args.bumps[0::2], args.bumps[1::2]):
        cx, cy = int(bx * args.pixels_per_um), int((args.die[1] - by) * args.pixels_per_um)
        for dx in range(-4, 5):
            for dy in range(-4, 5):
                if abs(dx) == abs(dy) and 0 <= cx + dx < width and 0 <= cy + dy < height:
                    index = (cy + dy) * width + cx + dx
                    pixels[index * 3:index * 3 + 3] = b"\xff\xff\xff"
    write_png(args.out, width, height, pixels)
    print(f"{args.voltages}: {count} points, worst {peak[0]:.1f} mV at ({peak[1]:.2f}, {peak[2]:.2f}), "
          f"scale 0 to {args.scale_mv:g} mV, {width}x{height} pixels")


if __name__ == "__main__":
    main()
