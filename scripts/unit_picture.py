#!/usr/bin/env python3
"""Picture of a placed or routed DEF with every unit (top-level instance u_*) in its own colour."""
import argparse
import collections
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# strong colours first, for the largest units
PALETTE = [
    0xe6194b, 0x4363d8, 0x3cb44b, 0xf58231, 0x911eb4, 0x42d4f4, 0x9a6324, 0xf032e6,
    0x469990, 0xffe119, 0x800000, 0xbfef45, 0x808000, 0xfabed4, 0x000075, 0xdcbeff,
]
TOP_COLOUR = 0x5a5a5a
FLOW_COLOUR = 0xc8c8c8
INSET_LAYER = 99
FRAME_LAYER = 100
FONT = "DejaVu-Sans-Condensed"

TOP = "top level"
FLOW = "flow"
SPARE = "spare"
SPARE_COLOUR = 0x000000
LEGEND_NAMES = {FLOW: "flow: clock tree, hold, repair", SPARE: "spare cells"}
# names that synthesis gives the logic and clock gates it makes up
SYNTHESIZED = re.compile(r"_\d+_|clockgate\$_\d+")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lefs(paths):
    sizes, outputs, blocks = {}, collections.defaultdict(set), set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs, blocks


class Component:
    __slots__ = ("name", "master", "box", "source", "inputs", "label")

    def __init__(self, name, master, box, source):
        self.name, self.master, self.box, self.source = name, master, box, source
        self.inputs = []
        self.label = None


def read_def(path, sizes, outputs):
    components = {}
    die = None
    section = None
    net_pins = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                source = words[words.index("SOURCE") + 1] if "SOURCE" in words else None
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        at = words.index(status)
                        x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                        break
                else:
                    continue
                if master not in sizes:
                    sys.exit(f"{path}: no LEF file gives the size of {master}")
                width, height = (round(1000 * size) for size in sizes[master])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                components[name] = Component(name, master, db.Box(x, y, x + width, y + height), source)
            elif section == "NETS":
                if words[0] == "-":
                    net_pins = []
                if net_pins is None:
                    continue
                head = line.partition("+")[0].partition(";")[0]
                net_pins.extend(CONNECTION.findall(head))
                if "+" in line or ";" in line:
                    connect(net_pins, components, outputs)
                    net_pins = None
    return die, components


def connect(net_pins, components, outputs):
    drivers, sinks = [], []
    for instance, pin in net_pins:
        component = components.get(instance)
        if component is None:
            continue
        if pin in outputs[component.master]:
            drivers.append(component)
        else:
            sinks.append(component)
    for component in sinks:
        component.inputs.append(drivers)


def vote(candidates):
    counts = collections.Counter(candidates)
    return min(counts, key=lambda label: (-counts[label], label))


def label_cells(components):
    """Units are read off the registers' and memories' names. Synthesized
    logic takes the unit whose registers its output feeds, found level by
    level back from those registers, and what feeds only ports takes the
    unit of its drivers."""
    # the DEF's source DIST marks fill, taps and end caps, TIMING the
    # buffers, ties and clock tree that the flow inserts
    frontier = []
    for component in components.values():
        if component.source == "DIST":
            continue
        if component.name.startswith("u_") and component.source is None:
            component.label = re.split(r"[./]", component.name)[0]
            frontier.append(component)
        elif component.source is None and not SYNTHESIZED.fullmatch(component.name):
            component.label = TOP
            frontier.append(component)

    while frontier:
        votes = collections.defaultdict(list)
        for component in frontier:
            for net_drivers in component.inputs:
                for driver in net_drivers:
                    if driver.label is None:
                        votes[driver.name].append(component.label)
        frontier = []
        for name, labels in votes.items():
            components[name].label = vote(labels)
            frontier.append(components[name])

    unlabelled = [c for c in components.values() if c.label is None and c.source != "DIST"]
    while unlabelled:
        changed = False
        for component in unlabelled:
            labels = [driver.label for net in component.inputs for driver in net if driver.label]
            if labels:
                component.label = vote(labels)
                changed = True
        unlabelled = [c for c in unlabelled if c.label is None]
        if not changed:
            break
    for component in unlabelled:
        component.label = TOP
    return len(unlabelled)


def text_width(text, points):
    result = subprocess.run(["convert", "-font", FONT, "-pointsize", str(points), f"label:{text}",
                             "-format", "%w", "info:"], capture_output=True, text=True, check=True)
    return int(result.stdout)


def memory_label(path, width, height, largest):
    """Lines of the instance path, broken at slashes, and the largest point
    size at which they fit a memory of width x height pixels, read upward."""
    parts = path.split("/")
    best = (0, [path])
    for count in range(1, len(parts) + 1):
        groups = [parts[i * len(parts) // count:(i + 1) * len(parts) // count] for i in range(count)]
        lines = ["/".join(group) + ("/" if i < count - 1 else "") for i, group in enumerate(groups)]
        longest = max(text_width(line, largest) for line in lines)
        points = min(largest, largest * 0.9 * height / longest, 0.8 * width / (1.2 * count))
        if points > best[0]:
            best = (points, lines)
    return best


def write_palette(path, colours):
    """The drawn colours with their blends into white, and a grey scale,
    so that a reduced copy keeps the small units' colours exact."""
    entries = {0x000000, 0xffffff}
    entries.update(0x010101 * level for level in range(0, 256, 17))
    for colour in colours:
        entries.update(whitened(colour, share) for share in (1.0, 0.75, 0.5, 0.35, 0.25))
    swatches = []
    for colour in sorted(entries):
        swatches += ["-size", "1x1", f"xc:#{colour:06x}"]
    subprocess.run(["convert", *swatches, "+append", path], check=True)


def whitened(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(255 - share * (255 - channel)) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=3200, help="picture width in pixels")
    parser.add_argument("--palette", help="PNG of the picture's colours, to reduce its copies to")
    parser.add_argument("lefs", nargs="+", metavar="LEF")
    args = parser.parse_args()

    sizes, outputs, blocks = read_lefs(args.lefs)
    die, components = read_def(args.def_file, sizes, outputs)
    if die is None or not components:
        sys.exit(f"{args.def_file}: no die area or no components")
    left_over = label_cells(components)

    # groups: units, the top level and the flow's cells; fill, taps and
    # end caps are left out
    memories = [c for c in components.values() if c.master in blocks]
    if not memories:
        sys.exit(f"{args.def_file}: no memories")
    cells = [c for c in components.values() if c not in memories and c.source != "DIST"]
    members = collections.defaultdict(list)
    for component in cells:
        if component.name.startswith("spare_"):
            members[SPARE].append(component)
        else:
            members[FLOW if component.source == "TIMING" else component.label].append(component)
    units = sorted((label for label in members if label.startswith("u_")), key=lambda label: -len(members[label]))
    units += sorted({memory.label for memory in memories} - set(units))
    if len(units) > len(PALETTE):
        sys.exit(f"{len(units)} units, {len(PALETTE)} colours")
    colours = dict(zip(units, PALETTE))
    colours[TOP] = TOP_COLOUR
    colours[FLOW] = FLOW_COLOUR
    colours[SPARE] = SPARE_COLOUR

    # legend from west to east, by the mean x of each unit's cells
    def centre(label):
        boxes = [c.box for c in members[label]] or [m.box for m in memories if m.label == label]
        return sum(box.center().x for box in boxes) / len(boxes)
    legend = sorted(units, key=centre) + [TOP, SPARE, FLOW]
    number = {label: index + 1 for index, label in enumerate(legend)}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fde_units")
    for label, group in members.items():
        shapes = top.shapes(layout.layer(number[label], 0))
        for component in group:
            shapes.insert(component.box)
    # memories: a band in the unit's colour round a white face for the name
    band = 800
    for memory in memories:
        top.shapes(layout.layer(number[memory.label], 1)).insert(memory.box)
        top.shapes(layout.layer(INSET_LAYER, 0)).insert(memory.box.enlarged(-band, -band))
        top.shapes(layout.layer(FRAME_LAYER, 0)).insert(memory.box)
    top.shapes(layout.layer(FRAME_LAYER, 0)).insert(die)

    # legend rows under the die, swatches here and names added below
    columns = 6
    column_width = die.width() // columns
    swatch = 3000
    row_pitch = 5000
    legend_top = die.bottom - 3000
    names = []
    for index, label in enumerate(legend):
        x = die.left + (index % columns) * column_width + 1000
        y = legend_top - (index // columns) * row_pitch - swatch
        top.shapes(layout.layer(number[label], 0)).insert(db.Box(x, y, x + swatch, y + swatch))
        names.append((LEGEND_NAMES.get(label, label), db.Point(x + swatch + 1000, y + swatch // 2)))
    rows = (len(legend) + columns - 1) // columns
    picture = db.Box(die.left - 1500, legend_top - rows * row_pitch, die.right + 1500, die.top + 1500)
    width = args.width
    height = round(width * picture.height() / picture.width())
    scale = width / picture.width()

    with tempfile.TemporaryDirectory() as scratch:
        layout_file = f"{scratch}/units.oas"
        layout.write(layout_file)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.load_layout(layout_file, False)
        view.max_hier()
        view.clear_layers()

        # the last entry of the list is drawn on top
        def add_layer(source, colour, hollow=False, frame_width=1):
            properties = lay.LayerPropertiesNode()
            properties.source = source
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1 if hollow else 0
            properties.width = frame_width
            view.insert_layer(view.end_layers(), properties)
        for label in legend:
            add_layer(f"{number[label]}/0", colours[label])
        for label in units:
            add_layer(f"{number[label]}/1", colours[label])
        add_layer(f"{INSET_LAYER}/0", 0xffffff)
        add_layer(f"{FRAME_LAYER}/0", 0x000000, hollow=True, frame_width=max(1, round(width / 1600)))
        view.save_image_with_options(args.out, width, height, 0, 2, 0, picture.to_dtype(layout.dbu), False)

    def pixel(point):
        return round((point.x - picture.left) * scale), round((picture.top - point.y) * scale)

    # names: memories along their long side, legend entries from the left
    points = round(width / 130)
    annotations = ["-font", FONT, "-fill", "black", "-gravity", "center"]
    for memory in memories:
        path = "/".join(re.split(r"[./]", memory.name)[:-1])
        face = memory.box.enlarged(-band, -band)
        size, lines = memory_label(path, face.width() * scale, face.height() * scale, points)
        x, y = pixel(memory.box.center())
        for index, line in enumerate(lines):
            offset = round((index - (len(lines) - 1) / 2) * 1.2 * size)
            annotations += ["-pointsize", f"{size:.1f}",
                            "-annotate", f"270x270{x + offset - width // 2:+d}{y - height // 2:+d}", line]
    annotations += ["-gravity", "west", "-pointsize", str(points)]
    for name, point in names:
        x, y = pixel(point)
        annotations += ["-annotate", f"{x:+d}{y - height // 2:+d}", name]
    subprocess.run(["convert", args.out, *annotations, args.out], check=True)
    if args.palette:
        write_palette(args.palette, colours.values())

    print(f"{len(cells)} cells drawn, {len(members[FLOW])} of them inserted by the flow, "
          f"{len(memories)} memories, {left_over} cells reached from no unit")
    for label in legend:
        print(f"{label:20} #{colours[label]:06x} {len(members[label]):7d}")


if __name__ == "__main__":
    main()
