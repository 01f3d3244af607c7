"""Checks a final DEF against the layer plan: VDD and VSS on M8 and M9, with M3
to M7 holding nothing of the supply but the landing pads of via stacks."""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from functools import lru_cache

NETS = ("VDD", "VSS")
SIGNAL_LEVELS = range(3, 8)
CUT_LEVELS = range(2, 8)
PLAIN_KINDS = {1: "rails", 2: "rails", 8: "grid", 9: "grid"}
RULE_VALUES = {"VIARULE": 1, "LAYERS": 3, "CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2}
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")
SKIPPED = ("USE", "SOURCE", "PATTERN", "ORIGINAL", "VOLTAGE", "WEIGHT", "ESTCAP")

# x' = a x + b y, y' = c x + d y
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0)}

# coordinates are kept at twice the DEF unit so that half widths stay whole
SCALE = 2


class InputError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise InputError(message)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


@lru_cache(maxsize=None)
def level(layer, prefix):
    match = re.fullmatch(prefix + r"(\d+)", layer)
    return int(match.group(1)) if match else None


def layer_order(layer):
    metal = level(layer, "M")
    return (0, metal, "") if metal is not None else (1, 0, layer)


def number(word):
    try:
        return int(word) * SCALE
    except ValueError:
        raise InputError(f"a number expected, found {word}")


def points(words):
    """Points written ( x y ), where * repeats a coordinate of the point before."""
    found = []
    for position in range(0, len(words), 4):
        x, y = words[position + 1:position + 3]
        if words[position] != "(" or words[position + 3:position + 4] != [")"]:
            require(words[position] == "(", f"( expected, found {words[position]}")
            raise InputError(f"a point of {words.index(')', position) - position - 1} values")
        found.append((found[-1][0] if x == "*" else number(x), found[-1][1] if y == "*" else number(y)))
    return found


def box(first, second):
    return min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1])


def orient_rect(orientation, rect):
    a, b, c, d = ORIENTATIONS[orientation]
    x1, y1, x2, y2 = rect
    return box((a * x1 + b * y1, c * x1 + d * y1), (a * x2 + b * y2, c * x2 + d * y2))


def rule_shapes(rule):
    cut_x, cut_y, space_x, space_y, *enclosure = map(number, rule["CUTSIZE"] + rule["CUTSPACING"] + rule["ENCLOSURE"])
    rows, columns = map(int, rule.get("ROWCOL", (1, 1)))
    bottom_layer, cut_layer, top_layer = rule["LAYERS"]
    require(re.fullmatch(r"M\d+ V\d+ M\d+", " ".join(rule["LAYERS"])), "a via rule on other layers than M, V and M")
    width, height = columns * (cut_x + space_x) - space_x, rows * (cut_y + space_y) - space_y
    left, bottom = -(width // 2), -(height // 2)
    shapes = [(cut_layer, (x, y, x + cut_x, y + cut_y)) for x in range(left, left + width, cut_x + space_x)
              for y in range(bottom, bottom + height, cut_y + space_y)]
    for layer, (enclose_x, enclose_y) in ((bottom_layer, enclosure[0:2]), (top_layer, enclosure[2:4])):
        shapes.append((layer, (left - enclose_x, bottom - enclose_y,
                               left + width + enclose_x, bottom + height + enclose_y)))
    return shapes


# lef reading

def lef_block(words, position, name):
    """Statements of a LEF block up to its END name, a PIN in it as (PIN, name, statements) and a PORT or OBS as
    a mark whose bare END is dropped; returns them and the position past the block."""
    items = []
    bare = 0
    while True:
        key = words[position].upper()
        if key == "END" and bare:
            bare -= 1
            position += 1
        elif key == "END":
            require(words[position + 1] == name, f"{name} ends with END {words[position + 1]}")
            return items, position + 2
        elif key == "PIN":
            pin = words[position + 1]
            statements, position = lef_block(words, position + 2, pin)
            items.append(("PIN", pin, statements))
        elif key in ("PORT", "OBS", "DEFAULT", "GENERATED"):
            bare += key in ("PORT", "OBS")
            items.append([key])
            position += 1
        else:
            end = words.index(";", position)
            items.append(words[position:end])
            position = end + 1


def lef_shapes(items, what, scale):
    shapes = []
    layer = None
    for words in items:
        key = words[0].upper()
        if key in ("PORT", "LAYER"):
            layer = words[1] if key == "LAYER" else None
        elif key == "RECT" and layer:
            x1, y1, x2, y2 = (round(float(word) * scale) for word in words[1:])
            shapes.append((layer, box((x1, y1), (x2, y2))))
        else:
            require(key not in ("RECT", "POLYGON", "PATH", "VIA", "VIARULE"), f"{what}: cannot read its {key}")
    return shapes


def lef_macro(items, name, scale):
    macro = {"class": None, "size": None, "pins": {}}
    for item in items:
        key = item[0].upper()
        if key == "PIN" and item[1] in NETS:
            macro["pins"][item[1]] = lef_shapes(item[2], f"pin {item[1]} of {name}", scale)
        elif key == "CLASS":
            macro["class"] = item[1].upper()
        elif key == "SIZE":
            macro["size"] = (round(float(item[1]) * scale), round(float(item[3]) * scale))
        elif key == "ORIGIN":
            require(float(item[1]) == float(item[2]) == 0, f"macro {name} has an origin other than 0 0")
    return macro


def read_lef(path, scale, vias, macros):
    """Fixed vias, and the class, size and supply pins of each macro; other blocks are skipped to their END."""
    words = [word for word in re.findall(r'"[^"]*"|#[^\n]*|[^\s"#]+', read_text(path)) if not word.startswith("#")]
    position = 0
    try:
        while position < len(words) and words[position:position + 2] != ["END", "LIBRARY"]:
            key = words[position].upper()
            if key in ("VIA", "MACRO"):
                name = words[position + 1]
                items, position = lef_block(words, position + 2, name)
                if key == "VIA":
                    vias[name] = lef_shapes(items, f"via {name}", scale)
                else:
                    macros[name] = lef_macro(items, name, scale)
            elif key in ("LAYER", "VIARULE", "SITE", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                name = words[position] if key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else words[position + 1]
                while not (words[position].upper() == "END" and words[position + 1] == name):
                    position += 1
                position += 2
            elif key == "BEGINEXT":
                position = words.index("ENDEXT", position) + 1
            else:
                position = words.index(";", position) + 1
    except (ValueError, IndexError):
        raise InputError(f"{path}: cannot read it as LEF")
    except InputError as error:
        raise InputError(f"{path}: {error}")


# def reading

class Design:
    def __init__(self, path, lef_paths):
        self.vias = {}
        self.macros = {}
        self.memories = []
        self.shapes = defaultdict(list)
        self.cuts = defaultdict(list)
        self.counts = defaultdict(int)
        self.found_nets = set()
        text = read_text(path)

        match = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text, re.M)
        require(match, f"{path}: no UNITS DISTANCE MICRONS")
        self.unit = int(match[1]) * SCALE
        for lef_path in lef_paths:
            read_lef(lef_path, self.unit, self.vias, self.macros)

        for name, reader in (("VIAS", self.read_via), ("COMPONENTS", self.read_component),
                             ("SPECIALNETS", self.read_net)):
            match = re.search(rf"^[ \t]*{name}\b[^;]*;(.*?)^[ \t]*END[ \t]+{name}\b", text, re.M | re.S)
            require(match, f"{path}: no {name} section")
            *statements, rest = match[1].split(";")
            require(not rest.strip(), f"{path}: {name} ends inside a statement")
            for statement in statements:
                try:
                    reader(statement)
                except (InputError, ValueError, LookupError) as error:
                    reason = error if isinstance(error, InputError) else "cannot read this statement"
                    raise InputError(f"{path}: {name} {' '.join(statement.split(None, 2)[:2])}: {reason}")
        for net in NETS:
            require(net in self.found_nets, f"{path}: no special net {net}")

    def read_via(self, statement):
        head, *parts = re.split(r"\s+\+\s+", statement + " ")
        dash, name = head.split()
        require(dash == "-", "a via expected")
        shapes = []
        rule = {}
        for part in parts:
            key, *values = part.split()
            if key == "RECT":
                first, second = points(values[1:])
                shapes.append((values[0], box(first, second)))
            else:
                require(len(values) == RULE_VALUES.get(key), f"cannot read + {key}")
                rule[key] = values
        require(not (rule and shapes), "both a via rule and shapes")
        shapes = rule_shapes(rule) if rule else shapes
        self.vias[name] = [(layer, rect) for layer, rect in shapes if level(layer, "V") in (None, *CUT_LEVELS)]

    def read_component(self, statement):
        words = statement.split()
        require(len(words) >= 4 and words[0] == "-", "a component expected")
        master = self.macros.get(words[2])
        if master is None or master["class"] != "BLOCK":
            return
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement)
        require(place and place[3] in ORIENTATIONS, "a memory not placed")
        require(master["size"], f"macro {words[2]} has no SIZE")
        self.memories.append((words[2], (number(place[1]), number(place[2]), place[3])))

    def read_net(self, statement):
        head, *parts = re.split(r"\s+(\+|NEW)\s+", statement + " ")
        require(re.fullmatch(r"\s*-\s+\S+(\s+\([^()]*\))*\s*", head), "a net and its connections expected")
        net = head.split()[1]
        self.found_nets.add(net)

        # a wire is its layer, width and path, with + SHAPE allowed between width and path
        wire = None
        for marker, part in zip(parts[0::2], parts[1::2]):
            words = part.split() or [""]
            key = words[0]
            if key in WIRING and marker == "+" or marker == "NEW" and wire is not None:
                self.add_wire(net, wire)
                wire = words[2:] if key == "SHIELD" else words[1:] if marker == "+" else words
            elif key == "SHAPE" and wire is not None and len(wire) == 2:
                wire += words[2:]
            else:
                require(key in ("RECT", "PROPERTY", "FIXEDBUMP") or key in SKIPPED and len(words) == 2,
                        f"cannot read {marker} {key}")
                self.add_wire(net, wire)
                wire = None
                if key == "RECT":
                    first, second = points(words[2:])
                    self.counts[net, "rects"] += 1
                    self.add_shape(net, words[1], box(first, second))
        self.add_wire(net, wire)

    def add_wire(self, net, words):
        if not words:
            return
        layer, width, *path = words
        via = path.pop() if path and path[-1] != ")" else None
        run = points(path)
        require(run, f"a wire on {layer} without a first point")
        require(via is None or via in self.vias, f"unknown via {via}")

        # special wires end at their end points, whatever their shape; at a joint
        # each segment reaches half the width past it
        half = number(width) // 2
        for index, ((x1, y1), (x2, y2)) in enumerate(zip(run, run[1:])):
            if (x1, y1) == (x2, y2):
                continue
            require(x1 == x2 or y1 == y2, f"a slanted wire on {layer}")
            begin = half if index > 0 else 0
            end = half if index < len(run) - 2 else 0
            if (x1, y1) > (x2, y2):
                x1, y1, x2, y2, begin, end = x2, y2, x1, y1, end, begin
            self.counts[net, "wires"] += 1
            if y1 == y2:
                self.add_shape(net, layer, (x1 - begin, y1 - half, x2 + end, y2 + half))
            else:
                self.add_shape(net, layer, (x1 - half, y1 - begin, x2 + half, y2 + end))

        if via:
            x, y = run[-1]
            self.counts[net, "vias"] += 1
            for via_layer, (x1, y1, x2, y2) in self.vias[via]:
                self.add_shape(net, via_layer, (x1 + x, y1 + y, x2 + x, y2 + y))

    def add_shape(self, net, layer, rect):
        if rect[2] > rect[0] and rect[3] > rect[1]:
            cut = level(layer, "V")
            if cut is None:
                self.shapes[net, layer].append(rect)
            elif cut in CUT_LEVELS:
                self.cuts[net, cut].append(rect)


# rectangle geometry

def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        reach = float("-inf")
        for bottom, top in sorted((y1, y2) for x1, y1, x2, y2 in rects if x1 <= left and x2 >= right):
            if top > reach:
                area += (top - max(bottom, reach)) * (right - left)
                reach = top
    return area


def cells(rect, size):
    return [(column, row) for column in range(rect[0] // size, rect[2] // size + 1)
            for row in range(rect[1] // size, rect[3] // size + 1)]


def components(rects, size):
    """Groups of rectangles joined by overlap or a common edge; a common corner alone does not join."""
    parent = list(range(len(rects)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    seen = defaultdict(list)
    for index, (x1, y1, x2, y2) in enumerate(rects):
        for column in range(x1 // size, x2 // size + 1):
            for row in range(y1 // size, y2 // size + 1):
                for other in seen[column, row]:
                    a1, b1, a2, b2 = rects[other]
                    if a1 <= x2 and x1 <= a2 and b1 <= y2 and y1 <= b2 and (
                            (a1 < x2 and x1 < a2) or (b1 < y2 and y1 < b2)):
                        parent[find(other)] = find(index)
                seen[column, row].append(index)
    groups = defaultdict(list)
    for index, rect in enumerate(rects):
        groups[find(index)].append(rect)
    return list(groups.values())


def memory_pins(design):
    """Supply pin rectangles of the memories as placed, by net and layer, and their area and count by layer."""
    placed = defaultdict(list)
    area = defaultdict(lambda: defaultdict(int))
    shapes = defaultdict(int)
    for name, (x, y, orientation) in design.memories:
        master = design.macros[name]
        left, bottom, _, _ = orient_rect(orientation, (0, 0) + master["size"])
        for net, pin in master["pins"].items():
            for layer, rect in pin:
                x1, y1, x2, y2 = orient_rect(orientation, rect)
                placed[net, layer].append((x1 - left + x, y1 - bottom + y, x2 - left + x, y2 - bottom + y))
                shapes[layer] += 1
            for layer in {layer for layer, _ in pin}:
                area[layer][net] += union_area([rect for pin_layer, rect in pin if pin_layer == layer])
    return placed, area, shapes


# layer plan

def check(design, pad_max, show):
    unit = design.unit
    size = 2 * unit
    pins, pin_area, pin_shapes = memory_pins(design)

    # cut and pin grids
    grids = defaultdict(lambda: defaultdict(list))
    for key, rects in [*design.cuts.items(), *pins.items()]:
        for rect in rects:
            for cell in cells(rect, size):
                grids[key][cell].append(rect)

    def touches(key, group):
        found = grids.get(key, {})
        return any(a1 < x2 and x1 < a2 and b1 < y2 and y1 < b2 for x1, y1, x2, y2 in group
                   for cell in cells((x1, y1, x2, y2), size) for a1, b1, a2, b2 in found.get(cell, ()))

    # pads and violations
    layers = {layer for net, layer in design.shapes if net in NETS}
    area = defaultdict(int)
    pads = defaultdict(list)
    violations = []
    for layer in layers:
        metal = level(layer, "M")
        for net in NETS:
            for group in components(design.shapes.get((net, layer), []), size):
                if metal not in SIGNAL_LEVELS:
                    area[net, layer, PLAIN_KINDS.get(metal, "other")] += union_area(group)
                    continue
                bounds = tuple(extreme(values) for extreme, values in zip((min, min, max, max), zip(*group)))
                reasons = []
                if max(bounds[2] - bounds[0], bounds[3] - bounds[1]) > round(pad_max * unit):
                    reasons.append("larger than a pad")
                else:
                    if not touches((net, metal - 1), group) and not touches((net, layer), group):
                        reasons.append(f"no via to M{metal - 1} or memory pin")
                    if not touches((net, metal), group):
                        reasons.append(f"no via to M{metal + 1}")
                area[net, layer, "violations" if reasons else "pads"] += union_area(group)
                if reasons:
                    violations.append((net, layer, bounds, "; ".join(reasons)))
                else:
                    pads[net, layer].append(bounds)

    def um(value, power=1):
        return f"{value / unit ** power:.3f}"

    # area table
    wires, vias, rects = (sum(design.counts[net, kind] for net in NETS) for kind in ("wires", "vias", "rects"))
    lines = [f"supply nets {', '.join(NETS)}; landing pads at most {pad_max:g} um on a side",
             f"read {wires} wires, {vias} vias, {rects} rectangles and polygons; "
             f"{len(design.memories)} memories placed", "", "supply area by layer, um2",
             f"{'layer':<6} {'kind':<11}" + "".join(f" {net:>12}" for net in NETS)]
    for layer in sorted(layers | {f"M{metal}" for metal in range(1, 10)}, key=layer_order):
        metal = level(layer, "M")
        for kind in ("pads", "violations") if metal in SIGNAL_LEVELS else (PLAIN_KINDS.get(metal, "other"),):
            lines.append(f"{layer:<6} {kind:<11}" + "".join(f" {um(area[net, layer, kind], 2):>12}" for net in NETS))

    # landing pads
    lines += ["", "landing pads by layer"]
    for layer in (f"M{metal}" for metal in SIGNAL_LEVELS):
        boxes = [bounds for net in NETS for bounds in pads[net, layer]]
        split = ", ".join(f"{net} {len(pads[net, layer])}" for net in NETS)
        if not boxes:
            lines.append(f"{layer}  0")
            continue
        x1, y1, x2, y2 = max(boxes, key=lambda bounds: ((bounds[2] - bounds[0]) * (bounds[3] - bounds[1]), bounds))
        lines.append(f"{layer}  {len(boxes)} ({split}), largest {um(x2 - x1)} x {um(y2 - y1)} um")

    # allowed supply
    rails = " and ".join(f"{um(sum(area[net, layer, 'rails'] for net in NETS), 2)} um2 on {layer}"
                         for layer in ("M1", "M2"))
    lines += ["", f"allowed: M1 and M2 rails (followpins), {rails}"]
    if not any(macro["class"] == "BLOCK" for macro in design.macros.values()):
        lines.append("allowed: memory supply pins, none (no LEF of CLASS BLOCK given)")
    elif not design.memories:
        lines.append("allowed: memory supply pins, none (no memory placed)")
    masters = len({name for name, _ in design.memories})
    for layer in sorted(pin_area, key=layer_order):
        split = ", ".join(f"{net} {um(pin_area[layer][net], 2)}" for net in NETS)
        lines.append(f"allowed: memory supply pins on {layer}, {um(sum(pin_area[layer].values()), 2)} um2 ({split}; "
                     f"{pin_shapes[layer]} shapes on {len(design.memories)} memories of {masters} masters)")

    # verdict
    lines.append("")
    if not violations:
        return lines + ["violations: none", "layer plan: PASS"], True
    violations.sort(key=lambda item: (layer_order(item[1]), item[0], item[2]))
    counted = ", ".join(f"{layer} {count}" for layer, count in Counter(item[1] for item in violations).items())
    lines.append(f"violations: {len(violations)} supply shapes on M3 to M7 ({counted})")
    for net, layer, (x1, y1, x2, y2), reason in violations[:show]:
        lines.append(f"  {net} {layer} ( {um(x1)} {um(y1)} ) ( {um(x2)} {um(y2)} ) "
                     f"{um(x2 - x1)} x {um(y2 - y1)} um, {reason}")
    if len(violations) > show:
        lines.append(f"  and {len(violations) - show} more")
    lines.append(f"layer plan: FAIL ({len(violations)} supply shapes on M3 to M7 beyond via-stack landing pads)")
    return lines, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="technology LEF for fixed vias and macro LEFs of the memories (repeatable)")
    parser.add_argument("--pad-max", type=float, default=1.0, help="largest landing pad side in um")
    parser.add_argument("--show", type=int, default=20, help="violations listed")
    parser.add_argument("--report", help="write the report to this file too")
    arguments = parser.parse_args()

    started = time.time()
    try:
        lines, passed = check(Design(arguments.def_file, arguments.lef), arguments.pad_max, arguments.show)
        text = "\n".join([f"layer plan check of {arguments.def_file}, {time.time() - started:.1f} s"] + lines) + "\n"
        status = 0 if passed else 1
    except InputError as error:
        text = f"layer plan: cannot check ({error})\n"
        status = 2
    (sys.stderr if status == 2 else sys.stdout).write(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
