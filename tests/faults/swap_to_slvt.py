#!/usr/bin/env python3
"""Swap the LVT and RVT logic cells of a DEF to their SLVT twins, flops, clock gates and clock tree aside."""

import argparse
import os
import re

# LVT only by the flow's rule: registers, clock gates and the clock tree
KEPT = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|TIE|TAPCELL|FILLER|DECAP|fake)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/fde/final/fde.def")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                                                             os.path.expandvars("$FLOW_HOME/platforms/asap7")))
    parser.add_argument("--cells", default="", help="prefixes of the masters swapped, by commas; default all")
    args = parser.parse_args()
    chosen = tuple(args.cells.split(",")) if args.cells else ("",)

    lef = open(os.path.join(args.platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef")).read()
    twins = set(re.findall(r"^MACRO (\S+)_SL\s*$", lef, re.M))

    text = open(args.def_file).read()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    swapped = 0

    def swap(match):
        nonlocal swapped
        name, base = match.group(2), match.group(3)
        if KEPT.match(base) or not base.startswith(chosen) or name.startswith("clk") or base not in twins:
            return match.group(0)
        swapped += 1
        return f"{match.group(1)}{base}_SL "

    body = re.sub(r"^(\s*- (\S+) )(\S+)_(?:L|R) ", swap, section.group(1), flags=re.M)
    text = text[:section.start(1)] + body + text[section.end(1):]
    open(args.def_file, "w").write(text)
    print(f"{swapped} logic cells swapped to SLVT in {args.def_file}")


if __name__ == "__main__":
    main()
