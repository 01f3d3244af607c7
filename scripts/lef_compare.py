#!/usr/bin/env python3
"""Compare two LEF abstracts, leaving out the obstructions on the layers named."""
import argparse
import sys


def read_lef(path, ignored):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    kept = []
    skipping = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["LAYER"]:
            skipping = len(words) > 1 and words[1] in ignored
        elif words[:1] not in (["RECT"], ["POLYGON"]):
            skipping = False
        if not skipping:
            kept.append((number, line))
    if not kept:
        sys.exit(f"FAIL: {path} is empty")
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--ignore-layers", nargs="*", default=[])
    args = parser.parse_args()
    first = read_lef(args.first, set(args.ignore_layers))
    second = read_lef(args.second, set(args.ignore_layers))
    for (number_a, line_a), (number_b, line_b) in zip(first, second):
        if line_a != line_b:
            sys.exit(f"FAIL: {args.first}:{number_a} '{line_a.strip()}' differs from {args.second}:{number_b} '{line_b.strip()}'")
    if len(first) != len(second):
        sys.exit(f"FAIL: {args.first} has {len(first)} lines and {args.second} {len(second)} once obstructions on "
                 f"{' '.join(args.ignore_layers) or 'no layer'} are left out")
    ignored = " and ".join(args.ignore_layers)
    print(f"LEF equal: {args.first} and {args.second}" + (f", obstructions on {ignored} aside" if ignored else ""))


if __name__ == "__main__":
    main()
