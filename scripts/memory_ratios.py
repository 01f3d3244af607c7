"""Corner ratios of the kit's flops, which stand for the memories' arcs.

The model and its table points are described in the run record "Memory
timing by corner". Fails on a missing library, cell, arc or table point.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

CELLS = ["DFFHQNx1", "DFFHQNx2", "DFFHQNx3"]
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL", "SRAM": "SRAM"}
CORNERS = ["SS", "FF"]
CLOCK_SLEWS = [10.0, 20.0, 40.0]
LOADS = [1.44, 2.88, 5.76]
DATA_SLEWS = [10.0, 20.0, 40.0, 80.0]
MIN_CHECK_PS = 10.0
LIBRARY = "asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"
# corner name in the constraints, arc, and which end is pessimistic
CHOICES = [
    ("slow", "SS", "clock_to_output", max),
    ("slow", "SS", "setup", max),
    ("slow", "SS", "hold", max),
    ("fast", "FF", "clock_to_output", min),
    ("fast", "FF", "setup", max),
    ("fast", "FF", "hold", max),
]


class Failure(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    """Liberty as nested groups: (name, args, children, attributes)."""
    items = tokens(text)
    position = 0

    def group(name, args):
        nonlocal position
        children, attributes = [], {}
        while position < len(items):
            item = items[position]
            if item == "}":
                position += 1
                return (name, args, children, attributes)
            word = item
            position += 1
            if position < len(items) and items[position] == ":":
                position += 1
                value = []
                while items[position] != ";":
                    value.append(items[position])
                    position += 1
                position += 1
                attributes[word] = " ".join(value).strip('"')
            elif position < len(items) and items[position] == "(":
                position += 1
                values = []
                while items[position] != ")":
                    if items[position] != ",":
                        values.append(items[position].strip('"'))
                    position += 1
                position += 1
                if position < len(items) and items[position] == "{":
                    position += 1
                    children.append(group(word, values))
                else:
                    if position < len(items) and items[position] == ";":
                        position += 1
                    attributes.setdefault(word, [])
                    if isinstance(attributes[word], list):
                        attributes[word].append(values)
            else:
                raise Failure(f"unparsed Liberty text near '{word}'")
        return (name, args, children, attributes)

    if not items:
        raise Failure("empty Liberty file")
    return group("root", [])


def read_library(path):
    if not path.is_file():
        raise Failure(f"missing library {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return parse(handle.read())


def find(children, name, arg=None):
    return [child for child in children if child[0] == name and (arg is None or child[1][:1] == [arg])]


def numbers(values):
    return [float(value) for value in ",".join(values).split(",") if value.strip()]


def table(group, name):
    found = find(group[2], name)
    if len(found) != 1:
        raise Failure(f"{len(found)} tables {name}")
    attributes = found[0][3]
    rows = [numbers([row]) for row in attributes.get("values", [[]])[0]]
    index_1 = numbers(attributes["index_1"][0])
    index_2 = numbers(attributes["index_2"][0])
    if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
        raise Failure(f"table {name} does not match its indexes")
    return index_1, index_2, rows


def lookup(index_1, index_2, rows, first, second, where):
    if first not in index_1 or second not in index_2:
        raise Failure(f"{where}: no table point at {first:g}, {second:g}")
    return rows[index_1.index(first)][index_2.index(second)]


def arcs(library, cell_name, where):
    """Values of the arcs at the chosen table points: {(arc, edge, point): ps}."""
    cells = find(library[2][0][2] if library[2] else [], "cell", cell_name)
    if len(cells) != 1:
        raise Failure(f"{where}: no cell {cell_name}")
    cell = cells[0]
    values = {}
    qn = find(cell[2], "pin", "QN")
    d = find(cell[2], "pin", "D")
    if len(qn) != 1 or len(d) != 1:
        raise Failure(f"{where}: {cell_name} lacks pin QN or D")
    delays = [timing for timing in find(qn[0][2], "timing")
              if timing[3].get("related_pin") == "CLK" and timing[3].get("timing_type") == "rising_edge"]
    if len(delays) != 1:
        raise Failure(f"{where}: {cell_name} has no CLK to QN arc")
    for edge in ("cell_rise", "cell_fall"):
        index_1, index_2, rows = table(delays[0], edge)
        for slew in CLOCK_SLEWS:
            for load in LOADS:
                values[("clock_to_output", edge, (slew, load))] = lookup(index_1, index_2, rows, slew, load,
                                                                          f"{where} {cell_name} {edge}")
    for check, kind in (("setup", "setup_rising"), ("hold", "hold_rising")):
        found = [timing for timing in find(d[0][2], "timing")
                 if timing[3].get("related_pin") == "CLK" and timing[3].get("timing_type") == kind]
        if len(found) != 1:
            raise Failure(f"{where}: {cell_name} has no {kind} arc on D")
        for edge in ("rise_constraint", "fall_constraint"):
            index_1, index_2, rows = table(found[0], edge)
            # index_1 is the constrained pin's (D) transition, index_2 the clock's
            for slew in CLOCK_SLEWS:
                for data in DATA_SLEWS:
                    values[(check, edge, (slew, data))] = lookup(index_1, index_2, rows, data, slew,
                                                                  f"{where} {cell_name} {kind} {edge}")
    return values


def check_template(library, where):
    """The constraint tables must index D's transition first, CLK's second."""
    templates = {group[1][0]: group[3] for group in find(library[2][0][2], "lu_table_template")}
    for name, attributes in templates.items():
        if name.startswith("constraint_template"):
            if attributes.get("variable_1") != "constrained_pin_transition" or \
               attributes.get("variable_2") != "related_pin_transition":
                raise Failure(f"{where}: template {name} is not indexed by D, then CLK transition")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--out", help="write the report here as well as to standard output")
    parser.add_argument("--check-sdc", help="an SDC whose memory_ratio entries must equal the chosen ratios")
    args = parser.parse_args()
    lib_dir = Path(args.lib_dir)

    lines = ["# Generated by scripts/memory_ratios.py from the kit's Liberty; do not edit.",
             "# Corner ratios (corner value / TT value) of the kit's flops, which stand for the",
             "# memories' arcs: cells " + ", ".join(CELLS) + "; flavours " + ", ".join(FLAVOURS) + ";",
             f"# clock transition {', '.join(f'{slew:g}' for slew in CLOCK_SLEWS)} ps;"
             f" loads {', '.join(f'{load:g}' for load in LOADS)} fF (delay);"
             f" data transition {', '.join(f'{slew:g}' for slew in DATA_SLEWS)} ps (checks);",
             f"# checks under {MIN_CHECK_PS:g} ps at TT give no ratio.", ""]
    try:
        values = {}
        for flavour, suffix in FLAVOURS.items():
            for corner in ["TT"] + CORNERS:
                path = lib_dir / LIBRARY.format(flavour=flavour, corner=corner)
                library = read_library(path)
                if not library[2] or library[2][0][0] != "library":
                    raise Failure(f"{path.name}: no library group")
                check_template(library, path.name)
                for cell in CELLS:
                    values[(flavour, corner, cell)] = arcs(library, f"{cell}_ASAP7_75t_{suffix}", path.name)
        ratios = {}
        skipped = {}
        lines.append(f"{'flavour':<6} {'cell':<9} {'corner':<6} {'arc':<16} {'TT ps':>13} {'ratio min':>9} {'ratio max':>9}"
                     f" {'left out':>8}")
        for flavour in FLAVOURS:
            for cell in CELLS:
                base = values[(flavour, "TT", cell)]
                for corner in CORNERS:
                    other = values[(flavour, corner, cell)]
                    for arc in ("clock_to_output", "setup", "hold"):
                        found, tt, left = [], [], 0
                        for key, value in base.items():
                            if key[0] != arc:
                                continue
                            tt.append(value)
                            if arc != "clock_to_output" and value < MIN_CHECK_PS:
                                left += 1
                                continue
                            found.append(other[key] / value)
                        if not found:
                            raise Failure(f"{flavour} {cell} {corner} {arc}: no table point gives a ratio")
                        ratios.setdefault((corner, arc), []).extend(
                            (ratio, flavour, cell) for ratio in found)
                        skipped[(corner, arc)] = skipped.get((corner, arc), 0) + left
                        lines.append(f"{flavour:<6} {cell:<9} {corner:<6} {arc:<16} {min(tt):6.1f}-{max(tt):6.1f}"
                                     f" {min(found):9.3f} {max(found):9.3f} {left:8d}")
        lines += ["", "chosen (the most pessimistic of every flavour, cell, edge and point):"]
        chosen = {}
        for name, corner, arc, pick in CHOICES:
            ratio, flavour, cell = pick(ratios[(corner, arc)])
            chosen[(name, arc)] = ratio
            end = "smallest" if pick is min else "largest"
            lines.append(f"memory_ratio({name},{arc}) {ratio:.2f}   ({end}, {flavour} {cell}; {ratio:.4f})")
    except (Failure, KeyError, ValueError, OSError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    if args.check_sdc:
        sdc = Path(args.check_sdc)
        if not sdc.is_file():
            print(f"FAIL: no SDC {sdc}", file=sys.stderr)
            return 1
        entries = dict(re.findall(r"^\s*set\s+memory_ratio\((\w+,\w+)\)\s+([0-9.]+)", sdc.read_text(), flags=re.M))
        bad = []
        for (name, arc), ratio in chosen.items():
            key = f"{name},{arc}"
            if key not in entries:
                bad.append(f"{key} missing")
            elif f"{ratio:.2f}" != entries[key]:
                bad.append(f"{key} is {entries[key]}, not {ratio:.2f}")
        extra = set(entries) - {f"{name},{arc}" for name, arc in chosen}
        bad += [f"{key} is not a chosen ratio" for key in sorted(extra)]
        if bad:
            print(f"FAIL: {sdc}: " + "; ".join(bad), file=sys.stderr)
            return 1
        print(f"{sdc}: the memory ratios equal the chosen ones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
