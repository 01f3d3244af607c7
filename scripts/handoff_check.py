import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
KIT_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}
PIN_LAYERS = {"M4", "M5"}
OBSTRUCTED_LAYERS = [f"M{level}" for level in range(1, 8)]
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_min_pulse_width", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_propagated_clock", "set_resistance",
    "set_sense", "set_timing_derate", "set_units", "set_wire_load_min_block_size",
    "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group", "set_hierarchy_separator",
}
BUILD_REFERENCE = re.compile(r"\$(::)?env\b|\benv\(|getenv|(^|[\s{\"'])(/work|/var|/opt|/home|/tmp|/root)\b|\bbuild/")


class Report:
    def __init__(self):
        self.findings = []
        self.lines = []

    def fail(self, view, text):
        self.findings.append(f"{view}: {text}")

    def note(self, text=""):
        self.lines.append(text)


# specification

def read_port_table(path):
    text = Path(path).read_text()
    start = text.find("\nPorts\n=====")
    if start < 0:
        raise SystemExit(f"no port table in {path}")
    section = text[start:].split("\n\n.. list-table::", 1)[1]
    section = section.split("\n\n", 2)
    rows, row = [], None
    for line in "\n".join(section[1:2]).splitlines():
        if line.startswith("   * - "):
            row = [line[7:].strip()]
            rows.append(row)
        elif line.startswith("     - "):
            row.append(line[7:].strip())
        elif line.startswith("     -"):
            row.append("")
        elif row is not None and line.strip():
            row[-1] += " " + line.strip()
    ports = {}
    for edge, names, widths, directions, clock, _ in rows[1:]:
        names = re.findall(r"``(\w+)``", names)
        widths = [int(width) for width in widths.split(",")]
        directions = [direction.strip() for direction in directions.split(",")]
        if len(directions) == 1:
            directions *= len(names)
        for name, width, direction in zip(names, widths, directions):
            if "own clock" in clock:
                port_clock = "ring_clk" if name.startswith("ring_") else "clk"
            elif "static" in clock:
                port_clock = "static"
            elif clock:
                port_clock = re.findall(r"``(\w+)``", clock)[0]
            else:
                port_clock = "clock"
            bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            for bit in bits:
                ports[bit] = {"edge": edge, "direction": {"in": "input", "out": "output"}[direction],
                              "clock": port_clock, "bus": name}
    if not ports:
        raise SystemExit(f"port table in {path} gave no ports")
    return ports


def read_die(path):
    found = re.search(r"\* - die,[^\n]*\n\s*- ([\d.]+) x ([\d.]+) um", Path(path).read_text())
    if not found:
        raise SystemExit(f"no die size in {path}")
    return float(found.group(1)), float(found.group(2))


def read_budgets(path):
    config = tomllib.loads(Path(path).read_text())
    sections = [config]
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        sections.append(tomllib.loads(Path(include).read_text()))
    ports, clocks = [], []
    for section in sections:
        ports += section.get("timing", {}).get("port", [])
        clocks += section.get("timing", {}).get("clock", [])
    return ports, clocks


def port_setting(entries, port, key, mode="func"):
    matches = [entry for entry in entries if key in entry and mode in entry.get("modes", [mode])
               and fnmatch.fnmatchcase(port, entry["name"])]
    if not matches:
        return None
    return max(matches, key=lambda entry: len(entry["name"].replace("*", "")))[key]


def mode_ports(ports, mode, sdc_text):
    """The port table as a mode sees it: ports held by the mode's case
    analysis are static, and in shift test_mode gives the ring domain clk,
    so every other port that is not a clock is timed on clk."""
    constants = set()
    for found in re.finditer(r"set_case_analysis \S+ \[get_ports \{?([^}\]]+)\}?\]", sdc_text):
        constants.update(found.group(1).split())
    expected = {}
    for name, port in ports.items():
        clock = port["clock"]
        if name in constants:
            clock = "static"
        elif mode == "shift" and clock != "clock":
            clock = "clk"
        expected[name] = dict(port, clock=clock)
    return expected


# views

def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                node["attributes"][name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, args))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attributes"].setdefault(name, args)
            else:
                raise ValueError(f"unparsed Liberty text near '{name} {tokens[position]}'")
        return node

    if tokens[0] != "library":
        raise ValueError("no library group")
    position = 2
    while tokens[position] != "{":
        position += 1
    position += 1
    return group("library", [tokens[2].strip('"')])


def liberty_pins(cell):
    pins = {}
    for node in cell["groups"]:
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            for child in node["groups"]:
                if child["kind"] == "pin":
                    pins[child["args"][0]] = child
    return pins


def table_values(table, templates):
    index = table["attributes"].get("index_1")
    if index is None:
        index = templates[table["args"][0]]["attributes"]["index_1"]
    index = [float(value) for value in index[0].split(",")]
    values = [float(value) for value in ",".join(table["attributes"]["values"]).split(",")]
    return index, values


def netlist_facts(path, block):
    ports, masters = {}, {}
    in_block = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_block = line.split()[1].split("(")[0] == block
                continue
            if not in_block:
                continue
            found = declaration.match(line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            found = instance.match(line)
            if found and found.group(1) not in ("module", "wire", "assign"):
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
    return ports, masters


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# tool sessions

def run_tool(command, work, log, timeout, environment=None):
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout, env=environment)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
    except FileNotFoundError as error:
        output = f"cannot start: {error}\n"
    Path(log).write_text(output)
    return output


def tcl_list(items):
    return "{" + " ".join(tcl_list(item) if isinstance(item, list) else "{" + str(item) + "}" for item in items) + "}"


def tcl_session(tool, work, name, settings, script, timeout, environment=None):
    lines = [f"set {key} {value}" for key, value in settings.items()]
    lines.append(f"source {script}")
    params = work / f"{name}.tcl"
    params.write_text("\n".join(lines) + "\n")
    return run_tool([tool, "-no_init", "-no_splash", "-exit", str(params)], work, work / f"{name}.log",
                    timeout, environment)


def clean_environment(work):
    return {"PATH": os.environ.get("PATH", "/usr/bin:/bin"), "HOME": str(work), "LANG": "C.UTF-8"}


def kit_libraries(platform, corner):
    code = CORNER_CODES[corner]
    return [f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_{code}_nldm_{date}.lib" + ("" if group == "SEQ" else ".gz")
            for vt in ("LVT", "SLVT", "RVT") for group, date in KIT_GROUPS.items()]


def wrapper_netlist(block, ports):
    buses = {}
    for name, port in ports.items():
        buses.setdefault(port["bus"], [port["direction"], 0])
        buses[port["bus"]][1] += 1
    lines = [f"module handoff_top ({', '.join(buses)});"]
    for bus, (direction, width) in buses.items():
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{bus};")
    connections = ", ".join(f".{bus}({bus})" for bus in buses)
    lines += [f"  {block} u_block ({connections});", "endmodule", ""]
    return "\n".join(lines)


# checks

def check_lef(report, output, ports, die):
    if "read done" not in output:
        report.fail("LEF", "the read did not finish: " + output.strip().splitlines()[-1] if output.strip() else "no output")
        return
    for line in output.splitlines():
        if re.search(r"\b(WARNING|ERROR)\b", line):
            report.fail("LEF", "read: " + line.strip())
    layers, shapes, obstructions = {}, {}, {}
    master = None
    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "layer":
            layers[fields[1]] = (fields[2], int(fields[3]))
        elif fields[0] == "master":
            master = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "pin":
            box = tuple(float(value) for value in fields[5:9])
            shapes.setdefault(fields[1], {"use": fields[2], "direction": fields[3].lower(), "boxes": []})
            shapes[fields[1]]["boxes"].append((fields[4], box))
        elif fields[0] == "obs":
            obstructions.setdefault(fields[1], []).append(tuple(float(value) for value in fields[2:6]))

    kind, width, height = master
    if kind != "BLOCK":
        report.fail("LEF", f"class {kind}, not BLOCK")
    if abs(width - die[0]) > 0.001 or abs(height - die[1]) > 0.001:
        report.fail("LEF", f"size {width} x {height} um, the die is {die[0]} x {die[1]} um")
    report.note(f"LEF: class {kind}, size {width:.2f} x {height:.2f} um")

    edge_sides = {"north": lambda box: abs(box[3] - height) < 1e-3, "south": lambda box: abs(box[1]) < 1e-3,
                  "west": lambda box: abs(box[0]) < 1e-3, "east": lambda box: abs(box[2] - width) < 1e-3}
    edge_direction = {"north": "VERTICAL", "south": "VERTICAL", "west": "HORIZONTAL", "east": "HORIZONTAL"}
    signal_pins = {name: pin for name, pin in shapes.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal_pins)):
        report.fail("LEF", f"port {name} has no pin")
    for name in sorted(set(signal_pins) - set(ports)):
        report.fail("LEF", f"pin {name} is no port of the specification")
    used_layers = set()
    for name, pin in sorted(signal_pins.items()):
        if name not in ports:
            continue
        port = ports[name]
        if pin["direction"] != port["direction"]:
            report.fail("LEF", f"pin {name} is {pin['direction']}, the port is {port['direction']}")
        for layer, box in pin["boxes"]:
            used_layers.add(layer)
            if layer not in PIN_LAYERS:
                report.fail("LEF", f"pin {name} on {layer}, not on {'/'.join(sorted(PIN_LAYERS))}")
            elif layers[layer][0] != edge_direction[port["edge"]]:
                report.fail("LEF", f"pin {name} on {layer} ({layers[layer][0].lower()}) at the {port['edge']} edge")
            if not edge_sides[port["edge"]](box):
                report.fail("LEF", f"pin {name} at {box} is off the {port['edge']} edge")
            if box[0] < -1e-3 or box[1] < -1e-3 or box[2] > width + 1e-3 or box[3] > height + 1e-3:
                report.fail("LEF", f"pin {name} at {box} reaches outside the block")
    edges = {}
    for name in signal_pins:
        if name in ports:
            edges.setdefault(ports[name]["edge"], 0)
            edges[ports[name]["edge"]] += 1
    report.note("LEF: signal pins " + ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items()))
                + f", on {', '.join(sorted(used_layers))}")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = shapes.get(supply)
        if pin is None or pin["use"] != use:
            report.fail("LEF", f"no {use.lower()} pin {supply}")
            continue
        per_layer = {}
        for layer, box in pin["boxes"]:
            per_layer.setdefault(layer, []).append(box)
            if layer not in layers or layers[layer][1] < 8:
                report.fail("LEF", f"{supply} has a shape on {layer}, below the M8/M9 grid")
        if "M9" not in per_layer:
            report.fail("LEF", f"{supply} has no M9 strap")
        summary = []
        for layer, boxes in sorted(per_layer.items()):
            widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for box in boxes})
            summary.append(f"{len(boxes)} on {layer} ({'/'.join(str(value) for value in widths)} um wide)")
        report.note(f"LEF: {supply} {', '.join(summary)}")

    for layer in OBSTRUCTED_LAYERS:
        covered = union_area(obstructions.get(layer, []))
        if covered < width * height - 1e-3:
            report.fail("LEF", f"obstruction on {layer} covers {covered:.1f} of {width * height:.1f} um2")
    report.note("LEF: obstructions on " + ", ".join(layer for layer in layers if layer in obstructions))


def check_liberty(report, mode, corner, library, block, ports):
    view = f"Liberty {mode} {corner}"
    cells = [node for node in library["groups"] if node["kind"] == "cell" and node["args"][0] == block]
    if not cells:
        report.fail(view, f"no cell {block}")
        return None
    templates = {node["args"][0]: node for node in library["groups"] if node["kind"].endswith("_template")}
    pins = liberty_pins(cells[0])
    for name in sorted(set(ports) - set(pins)):
        report.fail(view, f"port {name} missing")
    for name in sorted(set(pins) - set(ports)):
        report.fail(view, f"pin {name} is no port of the specification")
    trees = {}
    counts = {"input": 0, "output": 0}
    bare = []
    for name, port in ports.items():
        pin = pins.get(name)
        if pin is None:
            continue
        direction = pin["attributes"].get("direction")
        if direction != port["direction"]:
            report.fail(view, f"{name} is {direction}, the port is {port['direction']}")
        arcs = [(timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type"), timing)
                for timing in pin["groups"] if timing["kind"] == "timing"]
        kinds = {kind for _, kind, _ in arcs}
        if port["clock"] == "clock":
            if pin["attributes"].get("clock") != "true":
                report.fail(view, f"clock {name} is not marked as a clock")
            tables = {}
            for _, kind, timing in arcs:
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    rise = [table for table in timing["groups"] if table["kind"] == "cell_rise"]
                    if rise:
                        tables[kind] = table_values(rise[0], templates)
            if len(tables) != 2 or tables["min_clock_tree_path"][0] != tables["max_clock_tree_path"][0]:
                report.fail(view, f"clock {name} has no clock tree paths on one index")
            else:
                trees[name] = (tables["min_clock_tree_path"][0], tables["min_clock_tree_path"][1],
                               tables["max_clock_tree_path"][1])
            continue
        if port["clock"] == "static":
            if arcs:
                report.note(f"{view}: static {name} has arcs {', '.join(sorted(kinds))}")
            else:
                bare.append(name)
            continue
        for related, kind, _ in arcs:
            if related != port["clock"]:
                report.fail(view, f"{name} has a {kind} arc to {related}, its clock is {port['clock']}")
        wanted = {"setup_rising", "hold_rising"} if port["direction"] == "input" else {"rising_edge"}
        for kind in sorted(wanted - kinds):
            report.fail(view, f"{name} has no {kind} arc to {port['clock']}")
        if wanted <= kinds:
            counts[port["direction"]] += 1
    report.note(f"{view}: {len(pins)} pins, {counts['input']} inputs with setup and hold arcs, "
                f"{counts['output']} outputs with clock-to-output arcs, clocks {', '.join(sorted(trees))}"
                + (f", no arcs at {', '.join(bare)}" if bare else ""))
    return trees


def check_port_timing(report, mode, corner, output, ports, budgets):
    view = f"Liberty {mode} {corner}"
    if "timing done" not in output:
        report.fail(view, "the timing session did not finish: " + (output.strip().splitlines() or ["no output"])[-1])
        return None
    for line in output.splitlines():
        if re.search(r"^(Error|Warning)", line) and "1212" not in line:
            report.fail(view, "read: " + line.strip())
    slacks, insertion = {}, {}
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["slack"]:
            slacks[fields[1]] = tuple(float(value) if value != "INF" else None for value in fields[2:4])
        elif fields[:1] == ["insertion"]:
            insertion[fields[1]] = float(fields[2])
    for port in budgets:
        setup, hold = slacks.get(port, (None, None))
        if setup is None or hold is None:
            report.fail(view, f"{port} is not timed against its budget")
        elif setup < 0 or hold < 0:
            report.fail(view, f"{port} misses its budget: setup slack {setup:.1f} ps, hold slack {hold:.1f} ps")
    return slacks, insertion


def check_sdc_text(report, mode, text):
    view = f"SDC {mode}"
    statement = ""
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#") and not statement:
            continue
        if BUILD_REFERENCE.search(line):
            report.fail(view, f"line {number} refers to the build machine: {line.strip()[:100]}")
        statement += line.rstrip("\\") + " "
        if line.endswith("\\"):
            continue
        words = statement.split()
        statement = ""
        if words and words[0] not in SDC_COMMANDS:
            report.fail(view, f"line {number}: {words[0]} is no SDC command")


LARGE_DERATE = re.compile(r"Warning 469: \S+ line (\d+), derating factor greater than 2\.0\.$")
MEMORY_CHECK_DERATE = re.compile(r"^set_timing_derate -cell_check -(early|late) [0-9.]+ \[get_lib_cells \{fake\w+/fake\w+\}\]$")


def check_sdc_session(report, mode, corner, output, clocks, budgeted, sdc_text=""):
    view = f"SDC {mode} at {corner}"
    if "timing done" not in output:
        report.fail(view, "the session did not finish: " + (output.strip().splitlines() or ["no output"])[-1])
    reading = False
    sdc_lines = sdc_text.splitlines()
    large = []
    for line in output.splitlines():
        if line == "constraints start":
            reading = True
        elif line == "constraints end":
            reading = False
        elif reading and line.strip():
            # the timer warns of a derate over 2; the memories' check
            # derates at a corner may be one, as the constraints intend
            found = LARGE_DERATE.search(line.strip())
            if found and 0 < int(found.group(1)) <= len(sdc_lines) \
                    and MEMORY_CHECK_DERATE.match(sdc_lines[int(found.group(1)) - 1].strip()):
                large.append(found.group(1))
                continue
            report.fail(view, "read: " + line.strip())
    if large:
        report.note(f"{view}: memory check derates over 2 on lines {', '.join(large)}, as the constraints intend")
        found = re.search(r"module (\S+) not found", line)
        if found and not PHYSICAL_ONLY.match(found.group(1)):
            report.fail(view, f"netlist cell {found.group(1)} has no Liberty view")
    created, ports = {}, {}
    slack = None
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["clock"] and len(fields) >= 3:
            created[fields[1]] = (float(fields[2]), fields[3] if len(fields) > 3 else "")
        elif fields[:1] == ["slack"] and len(fields) == 3:
            slack = (float(fields[1]), float(fields[2]))
        elif fields[:1] == ["port"] and len(fields) == 4:
            ports[fields[1]] = tuple(None if value == "INF" else float(value) for value in fields[2:4])
    expected = {}
    for clock in clocks:
        if mode in clock.get("modes", [mode]):
            expected[clock["name"]] = clock["period_ns"] * 1000
    for name, period in expected.items():
        matches = [clock for clock in created if fnmatch.fnmatchcase(clock, name)]
        if not matches:
            report.fail(view, f"no clock {name}")
        for clock in matches:
            if abs(created[clock][0] - period) > 0.01:
                report.fail(view, f"clock {clock} has period {created[clock][0]} ps, not {period:.0f} ps")
    for clock in created:
        if not any(fnmatch.fnmatchcase(clock, name) for name in expected):
            report.fail(view, f"clock {clock} is not in the budgets")
    if slack and (slack[0] < 0 or slack[1] < 0):
        report.fail(view, f"negative slack: setup {slack[0]:.1f} ps, hold {slack[1]:.1f} ps")
    if slack:
        for name in budgeted:
            if ports.get(name, (None, None)) == (None, None):
                report.fail(view, f"port {name} is not timed")
    return created, slack, ports


def check_gds(report, output, block, masters, memories, die):
    if "read done" not in output:
        report.fail("GDS", "the read did not finish: " + (output.strip().splitlines() or ["no output"])[-1])
        return
    tops, cells = [], {}
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["top"]:
            tops.append((fields[1], [float(value) for value in fields[2:6]]))
        elif fields[:1] == ["cell"]:
            cells[fields[1]] = (fields[2] == "empty", int(fields[3]))
    if [name for name, _ in tops] != [block]:
        report.fail("GDS", f"top cells {', '.join(name for name, _ in tops)}, not {block} alone")
    for name, box in tops:
        if name == block:
            report.note(f"GDS: top cell {name}, extent {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} um")
            if box[0] < -1e-3 or box[1] < -1e-3 or box[2] > die[0] + 1e-3 or box[3] > die[1] + 1e-3:
                report.fail("GDS", f"top cell extent {box} reaches outside the {die[0]} x {die[1]} um die")
    for master in sorted(masters):
        if master not in cells:
            report.fail("GDS", f"netlist cell {master} has no GDS cell")
    for name, (empty, count) in sorted(cells.items()):
        if name in memories:
            if not empty:
                report.fail("GDS", f"memory {name} is not an empty cell")
            if count != masters.get(name, 0):
                report.fail("GDS", f"memory {name} placed {count} times, the netlist has {masters.get(name, 0)}")
        elif empty and name != block:
            report.fail("GDS", f"cell {name} is empty but no memory")
    report.note("GDS: empty memory cells " + ", ".join(f"{name} ({cells[name][1]})" for name in sorted(memories)
                                                      if name in cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--block", default="fde")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--budgets", default="signoff/fde.toml")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--replace", nargs="+", default=[], metavar="VIEW=FILE",
                        help="read FILE in place of a view of the folder (gds, lef, netlist, lib_shift_slow, sdc_func ...)")
    parser.add_argument("--no-parasitics", action="store_true", help="skip the SPEF reads")
    parser.add_argument("--sdc-by-corner", action="store_true",
                        help="read an SDC for each mode and corner (BLOCK_MODE_CORNER.sdc), as written where the "
                             "constraints differ by corner, in place of one for each mode")
    args = parser.parse_args()

    report = Report()
    handoff = Path(args.dir).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    block = args.block
    platform = args.platform
    if not platform or not Path(platform).is_dir():
        raise SystemExit("no platform folder: set PLATFORM_DIR or --platform")

    ports = read_port_table(args.interface)
    die = read_die(args.spec)
    port_entries, clock_entries = read_budgets(args.budgets)

    files = {"gds": handoff / f"{block}.gds", "lef": handoff / f"{block}.lef", "netlist": handoff / f"{block}.v"}
    for corner in args.corners:
        files[f"spef_{corner}"] = handoff / f"{block}_{corner}.spef"
    for mode in args.modes:
        if not args.sdc_by_corner:
            files[f"sdc_{mode}"] = handoff / f"{block}_{mode}.sdc"
        for corner in args.corners:
            files[f"lib_{mode}_{corner}"] = handoff / f"{block}_{mode}_{corner}.lib"
            if args.sdc_by_corner:
                files[f"sdc_{mode}_{corner}"] = handoff / f"{block}_{mode}_{corner}.sdc"
    for replacement in args.replace:
        view, _, path = replacement.partition("=")
        if view not in files:
            raise SystemExit(f"no view {view}: {', '.join(files)}")
        files[view] = Path(path).resolve()
    for key, path in files.items():
        if not path.is_file():
            report.fail("files", f"{path.name} missing")
    report.note(f"views from {handoff}")
    report.note(", ".join(f"{path.name}" for path in files.values()))

    netlist_ports, masters = ({}, {})
    if files["netlist"].is_file():
        netlist_ports, masters = netlist_facts(files["netlist"], block)
        for name in sorted(set(ports) - set(netlist_ports)):
            report.fail("netlist", f"port {name} missing")
        for name in sorted(set(netlist_ports) - set(ports)):
            report.fail("netlist", f"port {name} is no port of the specification")
        for name in sorted(set(ports) & set(netlist_ports)):
            if netlist_ports[name] != ports[name]["direction"]:
                report.fail("netlist", f"port {name} is {netlist_ports[name]}")
    memories = {master for master in masters if "_ASAP7_75t_" not in master}

    # the ports as each mode sees them, and the budgets of its synchronous ports
    expected, budgets = {}, {}
    sdc_key = (lambda mode, corner: f"sdc_{mode}_{corner}") if args.sdc_by_corner else (lambda mode, corner: f"sdc_{mode}")
    for mode in args.modes:
        sdc = files[sdc_key(mode, args.corners[0])]
        expected[mode] = mode_ports(ports, mode, sdc.read_text() if sdc.is_file() else "")
        budgets[mode] = {}
        for name, port in expected[mode].items():
            if port["clock"] in ("clock", "static"):
                continue
            key = "input_ns" if port["direction"] == "input" else "output_ns"
            window = port_setting(port_entries, name, key, mode)
            if window is None:
                report.fail("budgets", f"{name} has no {key} budget in {mode}")
                continue
            budgets[mode][name] = (port["direction"], port["clock"], window[0] * 1000, window[1] * 1000)

    # liberty text
    views = [(mode, corner) for mode in args.modes for corner in args.corners]
    trees = {}
    for mode, corner in views:
        path = files[f"lib_{mode}_{corner}"]
        if not path.is_file():
            continue
        try:
            library = parse_liberty(path.read_text())
        except (ValueError, IndexError) as error:
            report.fail(f"Liberty {mode} {corner}", f"unparsed: {error}")
            continue
        trees[(mode, corner)] = check_liberty(report, mode, corner, library, block, expected[mode])

    # tool sessions
    jobs = {}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads))
    tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"
    if files["lef"].is_file():
        jobs["lef"] = pool.submit(tcl_session, "openroad", work, "lef",
                                  {"tech_lef": tech_lef, "block_lef": files["lef"], "block": block},
                                  SCRIPTS / "handoff_lef.tcl", args.timeout)
    if files["gds"].is_file():
        jobs["gds"] = pool.submit(run_tool, ["klayout", "-zz", "-rd", f"gds={files['gds']}", "-r",
                                             str(SCRIPTS / "handoff_gds.py")], work, work / "gds.log", args.timeout)

    wrapper = work / "handoff_top.v"
    wrapper.write_text(wrapper_netlist(block, ports))
    for mode, corner in views:
        if not trees.get((mode, corner)):
            continue
        clock_settings = []
        for name, port in expected[mode].items():
            entry = next((clock for clock in clock_entries if mode in clock.get("modes", [mode])
                          and fnmatch.fnmatchcase(name, clock["name"])), None)
            if port["clock"] == "clock" and entry:
                clock_settings += [name, entry["period_ns"] * 1000,
                                   entry["uncertainty_ns"][1] * 1000, entry["uncertainty_ns"][0] * 1000]
        drivers, loads = [], []
        for name, port in expected[mode].items():
            driver = port_setting(port_entries, name, "driver", mode)
            load = port_setting(port_entries, name, "load_ff", mode)
            if port["direction"] == "input" and port["clock"] != "static" and driver:
                drivers += [name, driver]
            if port["direction"] == "output" and load is not None:
                loads += [name, load]
        budget_list = [item for name, (direction, clock, low, high) in budgets[mode].items()
                       for item in (name, direction, clock, low, high)]
        tree_list = []
        for clock, (index, early, late) in trees[(mode, corner)].items():
            tree_list += [clock, index, early, late]
        settings = {"block_lib": files[f"lib_{mode}_{corner}"], "wrapper": wrapper,
                    "driver_libs": tcl_list([lib for lib in kit_libraries(platform, corner) if "INVBUF_LVT" in lib]),
                    "clocks": tcl_list(clock_settings), "drivers": tcl_list(drivers), "loads": tcl_list(loads),
                    "clock_trees": tcl_list(tree_list), "budgets": tcl_list(budget_list)}
        jobs[f"ports_{mode}_{corner}"] = pool.submit(tcl_session, "sta", work, f"ports_{mode}_{corner}", settings,
                                                     SCRIPTS / "handoff_ports.tcl", args.timeout)

    sdc_corners = [corner for corner in args.corners if files[f"spef_{corner}"].is_file()]
    if args.no_parasitics:
        sdc_corners = sdc_corners[:1]
    memory_derates = {}
    for mode in args.modes:
        for corner in (args.corners if args.sdc_by_corner else [None]):
            sdc = files[sdc_key(mode, corner)]
            if not sdc.is_file():
                continue
            check_sdc_text(report, mode if corner is None else f"{mode} {corner}", sdc.read_text())
            memory_derates[(mode, corner)] = re.findall(
                r"^set_timing_derate (-cell_delay|-cell_check) (-early|-late) ([0-9.]+) \[get_lib_cells \{(fake\w+)/",
                sdc.read_text(), flags=re.M)
    for mode in args.modes:
        for corner in sdc_corners:
            sdc = files[sdc_key(mode, corner)]
            if not sdc.is_file() or not files["netlist"].is_file():
                continue
            # a copy of the constraints in an empty folder, read with no
            # environment, so that nothing of the build machine can help
            folder = work / (f"sdc_{mode}_{corner}" if args.sdc_by_corner else f"sdc_{mode}")
            folder.mkdir(exist_ok=True)
            copy = folder / sdc.name
            copy.write_text(sdc.read_text())
            libs = kit_libraries(platform, corner) + [f"{platform}/lib/NLDM/{memory}.lib" for memory in sorted(memories)]
            settings = {"libs": tcl_list(libs), "netlist": files["netlist"], "block": block, "sdc": copy.name,
                        "spef": "{}" if args.no_parasitics else files[f"spef_{corner}"]}
            jobs[f"sdc_{mode}_{corner}"] = pool.submit(tcl_session, "sta", folder, f"sdc_{mode}_{corner}", settings,
                                                       SCRIPTS / "handoff_sdc.tcl", args.timeout,
                                                       clean_environment(folder))
    outputs = {name: job.result() for name, job in jobs.items()}
    pool.shutdown()

    # results
    if "lef" in outputs:
        check_lef(report, outputs["lef"], ports, die)
    port_results = {}
    for mode, corner in views:
        if f"ports_{mode}_{corner}" in outputs:
            port_results[(mode, corner)] = check_port_timing(report, mode, corner, outputs[f"ports_{mode}_{corner}"],
                                                             expected[mode], budgets[mode])
    sdc_results = {}
    for mode in args.modes:
        for corner in sdc_corners:
            if f"sdc_{mode}_{corner}" in outputs:
                sdc_results[(mode, corner)] = check_sdc_session(report, mode, corner, outputs[f"sdc_{mode}_{corner}"],
                                                                clock_entries, budgets[mode],
                                                                files[sdc_key(mode, corner)].read_text())
    if "gds" in outputs:
        check_gds(report, outputs["gds"], block, masters, memories, die)

    for (mode, corner), (created, slack, _) in sorted(sdc_results.items()):
        clocks = ", ".join(f"{name} {period:g} ps" for name, (period, _) in created.items())
        timing = f", worst setup {slack[0]:.1f} ps, hold {slack[1]:.1f} ps" if slack else ""
        report.note(f"SDC {mode} at {corner}: clocks {clocks}{timing}")
    # the memories' derates as each SDC sets them, alike for every memory
    for (mode, corner), found in sorted(memory_derates.items(), key=lambda item: (item[0][0], str(item[0][1]))):
        where = f"SDC {mode}" + (f" at {corner}" if corner else "")
        kinds = {}
        for kind, edge, value, memory in found:
            kinds.setdefault((kind, edge), set()).add(value)
        for (kind, edge), values in kinds.items():
            if len(values) != 1:
                report.fail(where, f"memories differ in {kind} {edge} derate: {', '.join(sorted(values))}")
        if not kinds:
            report.fail(where, "no memory derate")
        report.note(f"{where}: memory derates " + ", ".join(
            f"{kind[1:]} {edge[1:]} {sorted(values)[0]}" for (kind, edge), values in sorted(kinds.items())))

    def worst(slacks, names):
        values = [slacks.get(name, (None, None)) for name in names]
        setup = [value[0] for value in values if value[0] is not None]
        hold = [value[1] for value in values if value[1] is not None]
        return f"{min(setup) if setup else float('nan'):7.1f} / {min(hold) if hold else float('nan'):5.1f}"

    # port budgets by mode, each group under the budget entry that gives it
    for mode in args.modes:
        corners = [corner for corner in args.corners if port_results.get((mode, corner))]
        if not corners:
            continue
        groups = {}
        for name, (direction, clock, low, high) in budgets[mode].items():
            key = "input_ns" if direction == "input" else "output_ns"
            matches = [entry["name"] for entry in port_entries if key in entry
                       and mode in entry.get("modes", [mode]) and fnmatch.fnmatchcase(name, entry["name"])]
            label = max(matches, key=lambda pattern: len(pattern.replace("*", ""))) if matches else name
            groups.setdefault((label, direction, clock, high), []).append(name)
        report.note()
        report.note(f"port budgets in {mode}, worst slack of each group in ps (setup / hold), from the Liberty view")
        report.note("and from the netlist with its SPEF and SDC")
        report.note("insertion " + ", ".join(f"{corner} " + " ".join(f"{clock} {delay:.1f}" for clock, delay in
                                                                     port_results[(mode, corner)][1].items())
                                             for corner in corners))
        report.note(f"{'ports':<12} {'dir':<7} {'clock':<9} {'budget':>7}  {'from':<8}"
                    + "  ".join(f"{corner:>15}" for corner in corners))
        for (label, direction, clock, high), names in sorted(groups.items()):
            report.note(f"{label:<12} {direction:<7} {clock:<9} {high:7.0f}  {'view':<8}"
                        + "  ".join(f"{worst(port_results[(mode, corner)][0], names):>15}" for corner in corners))
            flat = [sdc_results.get((mode, corner)) for corner in corners]
            if any(flat):
                report.note(f"{'':<38}{'netlist':<8}" + "  ".join(
                    f"{worst(result[2], names) if result else '':>15}" for result in flat))

    if memories:
        report.note()
        report.note("memory views to merge: " + ", ".join(f"{name} ({masters[name]} placed)" for name in sorted(memories)))

    print("\n".join(report.lines))
    print()
    if report.findings:
        for finding in report.findings:
            print(f"FAIL {finding}")
        print(f"handoff-check: {len(report.findings)} findings")
        (work / "summary.txt").write_text("\n".join(report.lines + [""] + report.findings) + "\n")
        return 1
    print("handoff-check: no findings")
    (work / "summary.txt").write_text("\n".join(report.lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
