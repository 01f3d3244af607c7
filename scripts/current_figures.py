#!/usr/bin/env python3
"""Highest supply currents by layer and via level from a current file of the static drop analysis."""
import argparse
import csv
import sys

# widths of the grid's wires on each layer (um)
WIDTHS = {"M1": 0.018, "M2": 0.018, "M8": 0.13, "M9": 0.75}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("currents", nargs="+", help="NET.current.csv files")
    args = parser.parse_args()

    print(f"{'net':4} {'layer or via':12} {'segments':>9} {'highest mA':>11} {'mA per um':>10}  where (um)")
    for path in args.currents:
        net = path.rsplit("/", 1)[-1].split(".")[0]
        wires = {}
        vias = {}
        count = {}
        with open(path) as source:
            reader = csv.reader(source)
            header = next(reader, None)
            if not header or len(header) != 7:
                sys.exit(f"current_figures: {path}: unexpected header {header}")
            for row in reader:
                try:
                    layer0, x0, y0, layer1, x1, y1, amps = row
                    amps = abs(float(amps))
                    x0, y0 = float(x0), float(y0)
                except ValueError:
                    sys.exit(f"current_figures: {path}: unread line {row}")
                if layer0 == layer1:
                    key, table = layer0, wires
                else:
                    key, table = "-".join(sorted((layer0, layer1), key=lambda name: int(name[1:]))), vias
                count[key] = count.get(key, 0) + 1
                if amps > table.get(key, (0.0,))[0]:
                    table[key] = (amps, x0, y0)
        if not count:
            sys.exit(f"current_figures: {path}: no segments")
        for key in sorted(wires, key=lambda name: int(name[1:])):
            amps, x, y = wires[key]
            per_um = f"{1000 * amps / WIDTHS[key]:10.3f}" if key in WIDTHS else f"{'-':>10}"
            print(f"{net:4} {key:12} {count[key]:9d} {1000 * amps:11.3f} {per_um}  ({x:.2f}, {y:.2f})")
        for key in sorted(vias, key=lambda name: int(name.split('-')[0][1:])):
            amps, x, y = vias[key]
            print(f"{net:4} {key:12} {count[key]:9d} {1000 * amps:11.3f} {'-':>10}  ({x:.2f}, {y:.2f})")


if __name__ == "__main__":
    main()
