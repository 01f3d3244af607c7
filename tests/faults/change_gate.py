#!/usr/bin/env python3
"""Planted fault for the equivalence proof of a final netlist: a copy of
the netlist in which one gate computes another function.

The gate is the first instance of --cell (in file order) whose name does
not start with 'spare' and whose output net is read by at least one other
instance, or with --register the gate of cell --cell that drives that
register's D pin; its cell becomes --to, which has the same pins. The
script fails when no such instance exists, so a planted fault is never
silently missing.

    change_gate.py NETLIST OUT [--cell AND2x2_ASAP7_75t_R] [--to OR2x2_ASAP7_75t_R]
    change_gate.py NETLIST OUT --register 'u_hold.soft_data[0]$_DFF_P_' --cell INVx1_ASAP7_75t_L --to BUFx2_ASAP7_75t_L
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--to", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--output-pin", default="Y")
    parser.add_argument("--register", help="the register whose D pin the gate drives")
    args = parser.parse_args()

    text = open(args.netlist).read()
    wanted_net = None
    if args.register:
        match = re.search(r"^\s*\S+\s+\\?" + re.escape(args.register) + r"\s+\((.*?)\);", text, re.M | re.S)
        if not match:
            print(f"FAIL: no register {args.register} in {args.netlist}")
            return 1
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
        wanted_net = pins.get("D", "").strip()
        if not wanted_net:
            print(f"FAIL: register {args.register} has no D pin")
            return 1
    inst_re = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+)(\S+)(\s*\((.*?)\);)", re.M | re.S)
    for match in inst_re.finditer(text):
        name = match.group(3)
        if name.startswith("spare"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(5)))
        net = pins.get(args.output_pin, "").strip()
        if not net or (wanted_net and net != wanted_net):
            continue
        # readers: every other connection to the same net
        uses = len(re.findall(r"\(" + re.escape(net) + r"\)", text))
        if uses < 2:
            continue
        start, end = match.span()
        changed = match.group(1) + args.to + match.group(2) + name + match.group(4)
        open(args.out, "w").write(text[:start] + changed + text[end:])
        print(f"planted fault: {name} {args.cell} -> {args.to} (output net {net}, {uses - 1} readers)")
        return 0
    where = f" driving the D pin of {args.register}" if args.register else " with a read output"
    print(f"FAIL: no instance of {args.cell}{where} in {args.netlist}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
