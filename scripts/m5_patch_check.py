#!/usr/bin/env python3
"""Fails on an M5 supply segment whose length the kit's deck forbids (rule M5.W.3)."""
import argparse
import pathlib
import re
import sys

# the deck forbids M5 edges of 48 to 480 nm in steps of 48 nm
STEP_NM = 48
LONGEST_NM = 480
SEGMENT = re.compile(r"NEW M5 (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+) ;")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    args = parser.parse_args()
    text = args.def_file.read_text()
    units = UNITS.search(text)
    if not units or "SPECIALNETS" not in text:
        print(f"FAIL: {args.def_file} has no units or no special nets")
        sys.exit(1)
    per_nm = int(units.group(1)) / 1000
    segments = 0
    forbidden = []
    for match in SEGMENT.finditer(text):
        width, x1, y1, x2, y2 = (int(value) for value in match.groups())
        if y1 != y2 and x1 != x2:
            print(f"FAIL: unread M5 segment {match.group(0)}")
            sys.exit(1)
        segments += 1
        length = (abs(x2 - x1) if y1 == y2 else abs(y2 - y1)) / per_nm
        for edge in (length, width / per_nm):
            if edge <= LONGEST_NM and edge % STEP_NM == 0:
                forbidden.append((x1 / 1000 / per_nm, y1 / 1000 / per_nm, edge))
                break
    if segments == 0:
        print(f"FAIL: {args.def_file} has no M5 supply segment")
        sys.exit(1)
    print(f"{segments} M5 supply segments, {len(forbidden)} with an edge of an even multiple of 24 nm up to 480 nm")
    for x, y, edge in forbidden[:5]:
        print(f"  {edge:.0f} nm at ({x:.3f}, {y:.3f}) um")
    if forbidden:
        print("FAIL: M5 supply segments that the deck's rule M5.W.3 forbids")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
