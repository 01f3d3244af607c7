#!/usr/bin/env python3
"""Hold a placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys

import numpy as np

NORTH_PORTS = ("smp_",)
SOUTH_PORTS = ("soft_",)
PLAN_REGIONS = [(0, 25), (25, 50), (50, 110), (110, 170), (170, 280)]
REGION_LIMIT = 0.85
ASPECT = 4.0
START_UTILIZATION = 0.52
MACRO_HEIGHT_42 = 42.0


def read_settings(path):
    """Plain 'set name value' lines and braced lists of the settings file."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{.*?\n?\}|\S+)", text, re.S | re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "specialnets": []}
    text = open(path).read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for item in section.split(";"):
        words = item.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        design["components"][words[1]] = {
            "master": words[2],
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for item in section.split(";"):
        words = item.split()
        if len(words) < 2 or words[0] != "-" or "SPECIAL" in words:
            continue
        layer = re.search(r"LAYER (\w+)", item)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
        }
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for item in blockages.group(1).split(";"):
            rect = re.search(r"PLACEMENT (\+ SOFT )?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            if rect:
                box = tuple(int(value) for value in rect.groups()[1:])
                design["blockages"].append((bool(rect.group(1)), box))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+)", special.group(1)):
            design["specialnets"].append((match.group(1), int(match.group(2)), match.group(3)))
    return design


def read_lef_sizes(paths):
    sizes = {}
    inputs = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            # clock pins need no hold buffers
            pins = re.findall(r"PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+)", macro.group(2))
            inputs[macro.group(1)] = sum(1 for name, direction, use in pins
                                         if direction == "INPUT" and use == "SIGNAL" and not name.endswith("clk"))
    return sizes, inputs


def trace_chains(path, design):
    """Chains by the netlist: each scan flop's SI back through buffers and
    inverters to the QN of the flop before it, or to a scan_in port."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    driver = {}
    inputs = {}
    for item in section.split(";"):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for match in re.finditer(r"\( (\S+) (\S+) \)", item):
            owner, pin = match.groups()
            if owner == "PIN":
                if pin.startswith("scan_in"):
                    driver[net] = ("PIN", pin)
                elif pin.startswith("scan_out"):
                    inputs[("PIN", pin)] = net
                continue
            if pin in ("QN", "Y"):
                driver[net] = (owner, pin)
            else:
                inputs[(owner, pin)] = net

    def source(owner, pin):
        net = inputs.get((owner, pin))
        while net is not None and net in driver:
            cell, out = driver[net]
            if cell == "PIN" or out == "QN":
                return driver[net]
            master = design["components"][cell]["master"]
            if not master.startswith(("BUF", "INV", "CKINV", "HB")):
                return None
            net = inputs.get((cell, "A"))
        return None

    following = {}
    starts = {}
    for name, component in design["components"].items():
        if not component["master"].startswith("SDFH") or name.startswith("spare_"):
            continue
        found = source(name, "SI")
        if found is None:
            continue
        if found[0] == "PIN":
            starts[int(re.search(r"\[(\d+)\]", found[1]).group(1))] = name
        else:
            following[found[0]] = name
    chains = {}
    for chain, name in starts.items():
        members = [name]
        while members[-1] in following and len(members) <= len(design["components"]):
            members.append(following[members[-1]])
        # a chain ends at the scan_out of its own number
        end = source("PIN", f"scan_out[{chain}]")
        if end is None or end[0] != members[-1]:
            members.append("(no scan_out)")
        chains[chain] = members
    return chains


def read_vias(text):
    """Metal shapes of the DEF's own vias, about their origin."""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for item in section.group(1).split(";") if section else []:
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name, shapes = words[1], []
        if "+ VIARULE" in item:
            if "PATTERN" in item:
                raise ValueError(f"via {name} has a cut pattern")
            cut = [int(value) for value in re.search(r"CUTSIZE (\d+) (\d+)", item).groups()]
            bottom, _, top = re.search(r"LAYERS (\w+) (\w+) (\w+)", item).groups()
            spacing = [int(value) for value in re.search(r"CUTSPACING (\d+) (\d+)", item).groups()]
            enclosure = [int(value) for value in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", item).groups()]
            found = re.search(r"ROWCOL (\d+) (\d+)", item)
            rows, columns = (int(value) for value in found.groups()) if found else (1, 1)
            found = re.search(r"ORIGIN (-?\d+) (-?\d+)", item)
            origin = [int(value) for value in found.groups()] if found else [0, 0]
            found = re.search(r"OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", item)
            offset = [int(value) for value in found.groups()] if found else [0, 0, 0, 0]
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            for number, layer in enumerate((bottom, top)):
                x = origin[0] + offset[2 * number] - width // 2 - enclosure[2 * number]
                y = origin[1] + offset[2 * number + 1] - height // 2 - enclosure[2 * number + 1]
                shapes.append((layer, (x, y, x + width + 2 * enclosure[2 * number],
                                       y + height + 2 * enclosure[2 * number + 1])))
        else:
            for rect in re.finditer(r"RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                shapes.append((rect.group(1), tuple(int(value) for value in rect.groups()[1:])))
            if "POLYGON" in item or not shapes:
                raise ValueError(f"via {name} has shapes that are not read")
        vias[name] = [(layer, box) for layer, box in shapes if re.fullmatch(r"M\d+", layer)]
    return vias


def supply_shapes(path):
    """Rectangles of the supply nets by metal layer: wires, patches, vias."""
    text = open(path).read()
    vias = read_vias(text)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError("no supply nets")
    keyword = r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|USE|RECT|POLYGON|VIA)\b"
    segment = re.compile(rf"(?:\+ (?:ROUTED|FIXED|COVER)|\bNEW) (\w+) (\d+)(.*?)(?={keyword}|$)", re.S)
    shapes = {}
    for net in section.group(1).split(";"):
        if re.search(r"\+ (POLYGON|VIA)\b", net):
            raise ValueError("a supply net has a polygon or a placed via, which are not read")
        for rect in re.finditer(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", net):
            shapes.setdefault(rect.group(1), []).append(tuple(int(value) for value in rect.groups()[1:]))
        for match in segment.finditer(net):
            layer, half = match.group(1), int(match.group(2)) // 2
            body = re.sub(r"\+ (SHAPE|STYLE|MASK) \w+", " ", match.group(3))
            points, last = [], None
            for token in re.finditer(r"\( (\S+) (\S+)(?: -?\d+)? \)|(\S+)", body):
                if token.group(3):
                    if token.group(3) not in vias or last is None:
                        raise ValueError(f"supply wire on {layer}: '{token.group(3)}' not read")
                    for via_layer, box in vias[token.group(3)]:
                        shapes.setdefault(via_layer, []).append(
                            (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
                    continue
                last = (last[0] if token.group(1) == "*" else int(token.group(1)),
                        last[1] if token.group(2) == "*" else int(token.group(2)))
                points.append(last)
            # special wires end flush with their points
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if y0 == y1:
                    shapes.setdefault(layer, []).append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                elif x0 == x1:
                    shapes.setdefault(layer, []).append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                else:
                    raise ValueError(f"supply wire on {layer} is not straight")
    return shapes


def covered_area(boxes):
    boxes = np.array(boxes, dtype=np.int64)
    xs = np.unique(boxes[:, [0, 2]])
    ys = np.unique(boxes[:, [1, 3]])
    covered = np.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for x0, y0, x1, y1 in zip(np.searchsorted(xs, boxes[:, 0]), np.searchsorted(ys, boxes[:, 1]),
                              np.searchsorted(xs, boxes[:, 2]), np.searchsorted(ys, boxes[:, 3])):
        covered[x0:x1, y0:y1] = True
    return float(np.diff(xs) @ covered @ np.diff(ys))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--outline", required=True, help="outline.txt of the floorplan stage")
    parser.add_argument("--scan", action="store_true", help="trace the stitched scan chains")
    parser.add_argument("--synchronizers", help="synchronizer instances, for the chain ends")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    args = parser.parse_args()

    faults = []
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    outline = dict(line.split(None, 1) for line in open(args.outline) if line.strip())
    dbu = design["units"]
    lefs = [os.path.join(args.platform, "lef", name) for name in os.listdir(os.path.join(args.platform, "lef"))
            if name.endswith(".lef") and not name.startswith("asap7_tech")]
    sizes, inputs = read_lef_sizes(lefs)

    # outline and starting utilization
    core_width, core_height = (float(value) for value in outline["core_um"].split())
    die = [value / dbu for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    margin_x, margin_y = float(settings["die_margin_x"]), float(settings["die_margin_y"])
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    for name, width, height in (("core", core_width, core_height), ("die", die_width, die_height)):
        if abs(width / height - ASPECT) > 1e-3:
            faults.append(f"{name} is {width:.3f} x {height:.3f} um, not {ASPECT:.0f}:1")
    if abs(float(settings["core_utilization"]) - START_UTILIZATION) > 1e-9:
        faults.append(f"starting utilization set to {settings['core_utilization']}, not {START_UTILIZATION}")
    start = float(outline["utilization"])
    if abs(start - START_UTILIZATION) > 0.01:
        faults.append(f"starting utilization {start:.3f}, not {START_UTILIZATION}")
    print(f"outline: core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um, "
          f"starting utilization {start:.3f}")

    # macros: flush with their edge, pins towards their logic, in their
    # region, apart from each other, with halo and hold-buffer channel
    plan = settings["macro_plan"].split()
    plan = [plan[index:index + 4] for index in range(0, len(plan), 4)]
    scale = core_width / float(settings["plan_width"])
    halo = float(settings["macro_halo"])
    buffer_width, buffer_height = sizes[settings["hold_buffer"]]
    boxes = []
    for path, plan_x, edge, pin_side in plan:
        name = path.replace("/", ".")
        component = design["components"].get(name)
        if component is None or component["place"] is None:
            faults.append(f"macro {path} is missing or not placed")
            continue
        master = component["master"]
        width, height = sizes[master]
        x, y, orientation = component["place"]
        x, y = x / dbu, y / dbu
        box = (x, y, x + width, y + height)
        boxes.append((path, master, edge, box))
        expected = "N" if pin_side == "west" else "FN"
        if orientation != expected:
            faults.append(f"{path}: orientation {orientation}, pins must face {pin_side} ({expected})")
        # flush up to one M4 pitch, which puts the pins on the tracks
        pin_pitch = float(settings["macro_pin_pitch"])
        if edge == "north" and not -1e-3 <= core[3] - box[3] < pin_pitch:
            faults.append(f"{path}: not flush with the north core edge")
        if edge == "south" and not -1e-3 <= box[1] - core[1] < pin_pitch:
            faults.append(f"{path}: not flush with the south core edge")
        if box[0] < core[0] - 1e-3 or box[2] > core[2] + 1e-3:
            faults.append(f"{path}: outside the core")
        if plan_x != "east":
            region = next(region for region in PLAN_REGIONS if region[0] <= float(plan_x) < region[1])
            slack = float(settings["macro_step_x"])
            if not (core[0] + region[0] * scale - slack <= x and box[2] <= core[0] + region[1] * scale + slack):
                faults.append(f"{path}: x {x:.2f} to {box[2]:.2f} um leaves its region {region[0]} to {region[1]} um of the plan")
        elif abs(box[2] - core[2]) > 1e-3:
            faults.append(f"{path}: not at the east end of the core")
        if round((x - core[0]) * dbu) % round(float(settings["site_width"]) * dbu) and abs(box[2] - core[2]) > 1e-3:
            faults.append(f"{path}: x {x:.3f} um is off the site grid")

        hard = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        hard = (max(hard[0], core[0]), max(hard[1], core[1]), min(hard[2], core[2]), min(hard[3], core[3]))
        if not any(not soft and all(abs(a / dbu - b) < 2e-3 for a, b in zip(rect, hard))
                   for soft, rect in design["blockages"]):
            faults.append(f"{path}: no keep-out of {halo} um round the macro")
        needed = (int(settings["hold_buffers_per_pin"]) * inputs[master] * buffer_width * buffer_height
                  / (float(settings["hold_channel_density"]) * height))
        channel = [rect for soft, rect in design["blockages"] if soft
                   and abs((rect[2] if pin_side == "west" else rect[0]) / dbu
                           - (hard[0] if pin_side == "west" else hard[2])) < 2e-3]
        if not channel or (channel[0][2] - channel[0][0]) / dbu < needed - 1e-3:
            found = (channel[0][2] - channel[0][0]) / dbu if channel else 0.0
            faults.append(f"{path}: hold-buffer channel of {found:.3f} um on its {pin_side} side, "
                          f"{needed:.3f} um needed for {inputs[master]} inputs")
    for index, (path, master, edge, box) in enumerate(boxes):
        for other_path, other_master, other_edge, other in boxes[index + 1:]:
            if overlap(box, other):
                faults.append(f"{path} overlaps {other_path}")
        if sizes[master][1] >= MACRO_HEIGHT_42 - 1e-3:
            for other_path, other_master, other_edge, other in boxes:
                if other_edge == "north" and box[0] < other[2] and other[0] < box[2]:
                    faults.append(f"{path} (42 um) shares an x range with the north macro {other_path}")
    print(f"macros: {len(boxes)} placed")

    # no cell inside a keep-out
    hard_boxes = [rect for soft, rect in design["blockages"] if not soft]
    inside = 0
    for name, component in design["components"].items():
        if component["place"] is None or component["master"] in sizes and component["master"].startswith(("fake",)):
            continue
        width, height = sizes.get(component["master"], (0, 0))
        cx = component["place"][0] + width * dbu / 2
        cy = component["place"][1] + height * dbu / 2
        if any(rect[0] < cx < rect[2] and rect[1] < cy < rect[3] for rect in hard_boxes):
            inside += 1
    if inside:
        faults.append(f"{inside} cells lie in a macro keep-out")

    # utilization, overall and per region of the plan
    cell_area = 0.0
    region_area = [[0.0, 0.0] for _ in range(2 * len(PLAN_REGIONS))]
    middle = (core[1] + core[3]) / 2
    for name, component in design["components"].items():
        master = component["master"]
        if component["place"] is None or master.startswith("fake"):
            continue
        width, height = sizes[master]
        cell_area += width * height
        cx = component["place"][0] / dbu + width / 2
        cy = component["place"][1] / dbu + height / 2
        plan_cx = (cx - core[0]) / scale
        for number, (low, high) in enumerate(PLAN_REGIONS):
            if low <= plan_cx < high or (number == len(PLAN_REGIONS) - 1 and plan_cx >= high):
                region_area[2 * number + (cy < middle)][0] += width * height
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, _, box in boxes)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    print(f"utilization: {100 * utilization:.1f}% of the core (cells, taps and macros)")
    for number, (low, high) in enumerate(PLAN_REGIONS):
        for half, label in ((0, "north"), (1, "south")):
            x0 = core[0] + low * scale
            x1 = core[2] if number == len(PLAN_REGIONS) - 1 else core[0] + high * scale
            y0, y1 = (middle, core[3]) if half == 0 else (core[1], middle)
            free = (x1 - x0) * (y1 - y0)
            for _, _, _, box in boxes:
                for soft, rect in [(False, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))]:
                    dx = max(0.0, min(x1, rect[2]) - max(x0, rect[0]))
                    dy = max(0.0, min(y1, rect[3]) - max(y0, rect[1]))
                    free -= dx * dy
            share = region_area[2 * number + half][0] / free if free > 0 else 0.0
            print(f"  {label} {low:3d} to {high:3d} um of the plan: {100 * share:5.1f}% of its free area")
            if share > REGION_LIMIT:
                faults.append(f"{label} region {low} to {high} um is {100 * share:.0f}% full")

    # pins on their edges and layers
    for port, pin in design["pins"].items():
        if pin["place"] is None:
            faults.append(f"port {port} is not placed")
            continue
        x, y = pin["place"]
        edges = []
        if x <= design["die"][0] + 100:
            edges.append("west")
        if x >= design["die"][2] - 100:
            edges.append("east")
        if y <= design["die"][1] + 100:
            edges.append("south")
        if y >= design["die"][3] - 100:
            edges.append("north")
        expected = "north" if port.startswith(NORTH_PORTS) else "south" if port.startswith(SOUTH_PORTS) else "west"
        if edges != [expected]:
            faults.append(f"port {port} on {' and '.join(edges) or 'no edge'}, not {expected}")
        layer = settings["pin_layer_horizontal"] if expected == "west" else settings["pin_layer_vertical"]
        if pin["layer"] != layer:
            faults.append(f"port {port} on {pin['layer']}, not {layer}")
    print(f"pins: {len(design['pins'])} checked")

    # routing layers: signals within M1 to M7, supply straps on M8 and M9
    def layer_range(text):
        low, high = text.split("-")
        return int(low[1:]), int(high[1:])
    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[key])
        if low < 1 or high > 7:
            faults.append(f"{key} {settings[key]} leaves M1 to M7")
    if layer_range(settings["signal_layers"])[1] != 7:
        faults.append(f"signal layers end on M{layer_range(settings['signal_layers'])[1]}, not M7")
    if settings["strap_layers"].split() != ["M8", "M9"] or settings["supply_pin_layer"] != "M9":
        faults.append(f"supply straps on {settings['strap_layers']}, pins on {settings['supply_pin_layer']}, not M8 and M9")
    riser = round(float(settings["riser_width"]) * dbu)
    for layer, width, shape in design["specialnets"]:
        if shape != "STRIPE" or width == 0:
            continue
        if layer in ("M8", "M9"):
            continue
        if layer == settings["riser_layer"] and width <= riser:
            continue
        faults.append(f"supply stripe of {width / dbu} um on {layer}")
        break
    print(f"layers: signals {settings['signal_layers']}, clocks {settings['clock_layers']}, "
          f"straps {settings['strap_layers']}")

    # supply metal by layer, the union of wires, patches and via shapes
    try:
        shapes = supply_shapes(args.def_file)
    except (ValueError, AttributeError) as error:
        faults.append(f"supply shapes not read: {error}")
        shapes = {}
    core_area = core_width * core_height
    print("supply metal by layer:")
    for layer in sorted(shapes, key=lambda name: int(name[1:])):
        area = covered_area(shapes[layer]) / dbu ** 2
        remark = ""
        if layer == settings["riser_layer"]:
            remark = f"  risers of {settings['riser_width']} um, against the layer plan (supply on M8 and M9)"
        print(f"  {layer:<3} {area:9,.1f} um2 {100 * area / core_area:5.1f}% of the core{remark}")

    # scan chains, traced through the netlist from scan_in to scan_out
    if args.scan:
        chains = trace_chains(args.def_file, design)
        for chain, members in sorted(chains.items()):
            if members[-1] == "(no scan_out)":
                faults.append(f"scan chain {chain} does not end at scan_out[{chain}]")
                members.pop()
        lengths = [len(members) for members in chains.values()]
        wanted = int(settings["scan_chains"])
        flops = sum(1 for name, component in design["components"].items()
                    if component["master"].startswith("SDFH") and not name.startswith("spare_"))
        if sorted(chains) != list(range(wanted)):
            faults.append(f"scan chains {sorted(chains)} found, not 0 to {wanted - 1}")
        if lengths and max(lengths) - min(lengths) > 1:
            faults.append(f"scan chains of {min(lengths)} to {max(lengths)} flops, not balanced within one")
        if sum(lengths) != flops:
            faults.append(f"scan chains hold {sum(lengths)} of {flops} scan flops")
        first = set()
        if args.synchronizers:
            first = {line.strip().replace("/", ".") + "." + settings["synchronizer_first_stage"]
                     for line in open(args.synchronizers) if line.strip()}
        for chain, members in sorted(chains.items()):
            last = re.sub(r"\$.*$", "", members[-1].replace("\\", "")) if members else ""
            if last in first:
                faults.append(f"scan chain {chain} ends on the synchronizer stage {last}")
        print(f"scan: {len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
