#!/usr/bin/env python3
"""Count the SLVT share of the placed standard cells in a DEF; fail above the limit."""

import argparse
import re
import sys

LIMIT = 0.32
# not counted: macros, well taps, fill and decap
LEFT_OUT = re.compile(r"^(fake|TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    text = open(args.def_file).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit(f"FAIL: {args.def_file} has no COMPONENTS")
    counts = {}
    for item in section.group(1).split(";"):
        words = item.split()
        if len(words) < 3 or words[0] != "-" or LEFT_OUT.match(words[2]):
            continue
        flavour = words[2].rsplit("_", 1)[-1]
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL: no standard cells in {args.def_file}")
    share = counts.get("SL", 0) / total
    flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"placed cells {total} ({flavours}); SLVT share {100 * share:.1f}%, limit {100 * args.limit:.0f}%")
    if share > args.limit:
        sys.exit("FAIL: SLVT share above the limit")


if __name__ == "__main__":
    main()
