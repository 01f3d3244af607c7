#!/usr/bin/env python3
"""Move one memory of a placed DEF east, with its keep-out and channel, off its planned place."""

import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/fde/3_2_place.def")
    parser.add_argument("--instance", default="u_weight_banks.u_bank1.u_macro")
    parser.add_argument("--shift", type=float, default=30.24, help="um east, a whole number of macro steps")
    parser.add_argument("--halo", type=float, default=1.08, help="um")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                                                             os.path.expandvars("$FLOW_HOME/platforms/asap7")))
    args = parser.parse_args()

    text = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shift = round(args.shift * dbu)

    place = re.compile(r"^(\s*- " + re.escape(args.instance) + r" (\S+) \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)", re.M)
    found = place.search(text)
    if found is None:
        raise SystemExit(f"{args.instance} is not placed in {args.def_file}")
    x, y = int(found.group(3)), int(found.group(4))
    lef = open(os.path.join(args.platform, "lef", found.group(2) + ".lef")).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef)
    width, height = (round(float(value) * dbu) for value in size.groups())
    text = text[:found.start(3)] + str(x + shift) + text[found.end(3):]

    # keep-out and hold-buffer channel: the blockages within a halo of
    # the macro, which the channel meets only at the keep-out's edge
    reach = round(args.halo * dbu)
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.S | re.M)
    moved = 0
    lines = []
    for line in section.group(1).splitlines(keepends=True):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if rect:
            x0, y0, x1, y1 = (int(value) for value in rect.groups())
            if x0 <= x + width + reach and x1 >= x - reach and y0 < y + height and y1 > y:
                line = line.replace(rect.group(0), f"RECT ( {x0 + shift} {y0} ) ( {x1 + shift} {y1} )")
                moved += 1
        lines.append(line)
    if moved != 2:
        raise SystemExit(f"{moved} blockages touch {args.instance}, not its keep-out and channel")
    text = text[:section.start(1)] + "".join(lines) + text[section.end(1):]

    open(args.def_file, "w").write(text)
    print(f"{args.instance} moved from x {x / dbu:.3f} to {(x + shift) / dbu:.3f} um with its keep-out and channel")


if __name__ == "__main__":
    main()
