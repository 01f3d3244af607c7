#!/usr/bin/env python3
"""Count the hold buffers of a netlist by what they delay: scan links, functional paths or memory inputs."""
import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "assign", "inout"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            sys.exit(f"FAIL: unparsed statement: {statement[:80]}")
        cell, name, pins = match.groups()
        instances[name] = (cell, dict(PIN.findall(pins)))
    if not instances:
        sys.exit(f"FAIL: no instances in {path}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold")
    args = parser.parse_args()
    instances = read_netlist(args.netlist)

    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        macro = not cell.endswith(("_L", "_SL", "_R"))
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets.strip("{}").split(","):
                if net.strip():
                    sinks[net.strip()].append((name, "macro" if macro else pin))

    def is_hold(name):
        return re.fullmatch(re.escape(args.prefix) + r"\d+", name.lstrip("\\")) is not None

    def endpoints(name, seen):
        cell, pins = instances[name]
        found = set()
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for sink, sink_pin in sinks.get(net, []):
                if is_hold(sink) and sink not in seen:
                    seen.add(sink)
                    found |= endpoints(sink, seen)
                else:
                    found.add({"SI": "scan", "macro": "memory"}.get(sink_pin, "functional"))
        return found

    kinds = Counter()
    cells = Counter()
    for name, (cell, _) in instances.items():
        if not is_hold(name):
            continue
        found = endpoints(name, {name})
        kind = "mixed" if len(found) > 1 else (found.pop() if found else "unloaded")
        kinds[kind] += 1
        cells[cell] += 1
    total = sum(kinds.values())
    print(f"hold buffers {total}: scan links {kinds['scan']}, functional paths {kinds['functional']}, "
          f"memory inputs {kinds['memory']}, mixed {kinds['mixed']}, unloaded {kinds['unloaded']}")
    print("cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items())))
    if kinds["unloaded"]:
        sys.exit("FAIL: hold buffers without loads")


if __name__ == "__main__":
    main()
