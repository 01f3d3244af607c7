#!/usr/bin/env python3
"""Power of a sign-off run by unit, by kind of cell and at each memory clock pin."""
import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

UNITS = ["u_inbuf", "u_fwd_fft", "u_weighting", "u_inv_fft", "u_slicer", "u_trk_fft", "u_spec_store",
         "u_estimator", "u_weight_calc", "u_weight_banks", "u_core_regs", "u_monitor", "u_hold",
         "u_ring_node", "u_ring_clock_mux"]
TRANSFORMS = ["u_fwd_fft", "u_inv_fft", "u_trk_fft"]
TOP = "top-level glue"
FLOW = "added by the flow"
KINDS = ["memories", "clock network", "clock gates", "registers", "logic", "fill, decap and taps"]

# instance names that the flow gives its own cells
FLOW_ROWS = [
    ("clock tree", re.compile(r"clkbuf_\w+|clk_tap_\d+|clk_trunk_\d+|clk_feed\d+")),
    ("hold buffers", re.compile(r"hold\d+")),
    ("repair cells", re.compile(r"rebuffer\d+|load_slew\d+|remap\d+")),
    ("port buffers", re.compile(r"input\d+|output\d+")),
    ("spare cells", re.compile(r"spare_(north|south)_\d+_\w+")),
    ("fill, decap and taps", re.compile(r"FILLER_\d+_\d+|TAP_TAPCELL_ROW_[\d_]+|PHY_EDGE_ROW_\w+")),
]
# the flow names a tie cell after the instance that it feeds
FLOW_TIE = re.compile(r"TIE(HI|LO)x\w+")
FLOW_TIE_NAME = re.compile(r".+_\d+")
SYNTHESIZED = re.compile(r"_\d+_|clockgate\$_\d+")
TOP_REGISTER = re.compile(r"[a-z]\w*(\[\d+\])*\$_\w+")

MEMORY = re.compile(r"fake(ram|regfile)\w*")
MEMORY_CLOCK_PINS = ["clk", "rclk", "wclk"]
REGISTER = re.compile(r"(ASYNC_)?DFF\w*|SDF\w*|DHL\w*|DLL\w*")
CLOCK_GATE = re.compile(r"ICG\w*")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)\w*")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*")

BLOCK_REGISTER = re.compile(r"u_inbuf\.x_first\$_\w+")
# 192 new samples a block at 499.2 MS/s, in cycles of the core clock
LINE_RATE_CYCLES = 432.7
TOLERANCE_MW = 0.1

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
INSTANCE = re.compile(r"(\S+)\s+(\S+)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
NET = re.compile(r"\\\S+|[^\s{},]+")
CONSTANT = re.compile(r"\d+'[bh][0-9a-fA-F]+")


class ReportError(Exception):
    pass


def number(text, where, signed=False):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: {text!r} is not a number") from None
    if value != value or (not signed and value < 0):
        raise ReportError(f"{where}: {text} is below zero or not a number")
    return value


def read_instances(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ReportError(f"{path}: the header is not {' '.join(HEADER)}")
    instances = {}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise ReportError(f"{where}: {len(fields)} columns, not {len(HEADER)}: {line[:80]}")
        name, cell, *watts = fields
        if name in instances:
            raise ReportError(f"{where}: {name} appears twice")
        # a cell's internal power tables may hold negative entries, so its
        # internal and total power may fall just below zero
        watts = [number(value, where, signed=index in (0, 3)) for index, value in enumerate(watts)]
        if abs(sum(watts[:3]) - watts[3]) > 1e-12 + 1e-6 * watts[3]:
            raise ReportError(f"{where}: total_w is not the sum of the other three")
        instances[name] = (cell, watts)
    if not instances:
        raise ReportError(f"{path}: no instance lines")
    return instances


def read_activity(path):
    """Toggles a second and duty of each pin and port; the apply loop that
    ends the file is not read, but must be there, or the file is cut short."""
    activity = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("foreach "):
            return activity
        match = ACTIVITY.fullmatch(line)
        if not match:
            raise ReportError(f"{path}:{line_number}: unparsed line: {line[:80]}")
        where = f"{path}:{line_number}"
        name = re.sub(r"\\(.)", r"\1", match[1])
        activity[name] = (number(match[2], where), number(match[3], where))
    raise ReportError(f"{path}: no apply loop at the end, so the file may be cut short")


def read_lefs(paths):
    """Direction and use of each pin of each cell, bus bits under the bus name."""
    pins = collections.defaultdict(dict)
    for path in paths:
        cell = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                cell, pin = words[1], None
            elif cell and words[:1] == ["PIN"]:
                pin = re.sub(r"\[\d+\]$", "", words[1])
                pins[cell].setdefault(pin, ["INPUT", "SIGNAL"])
            elif cell and pin and words[:1] == ["DIRECTION"]:
                pins[cell][pin][0] = words[1]
            elif cell and pin and words[:1] == ["USE"]:
                pins[cell][pin][1] = words[1]
            elif words == ["END", cell]:
                cell = None
    return pins


def read_netlist(path, lef_pins):
    """Cell, input nets and clock-pin nets of each instance, and the driver of each net."""
    text = path.read_text()
    if not text.startswith("module ") or "endmodule" not in text:
        raise ReportError(f"{path}: not a flat Verilog netlist")
    cells, inputs, clocks, drivers = {}, {}, {}, {}
    for statement in text[text.index(";") + 1:text.rindex("endmodule")].split(";"):
        if statement.split(None, 1)[:1] in ([], ["input"], ["output"], ["inout"], ["wire"]):
            continue
        match = INSTANCE.fullmatch(statement.strip())
        if not match or PIN.sub("", match[3]).strip(" \n,"):
            raise ReportError(f"{path}: unparsed statement: {' '.join(statement.split())[:80]}")
        cell, name = match[1], match[2].lstrip("\\")
        if cell not in lef_pins:
            raise ReportError(f"{path}: no LEF file gives the pins of {cell}")
        cells[name], inputs[name], clocks[name] = cell, [], {}
        for pin, expression in PIN.findall(match[3]):
            if pin not in lef_pins[cell]:
                raise ReportError(f"{path}: {name} connects {pin}, which {cell} lacks")
            nets = [net.lstrip("\\") for net in NET.findall(expression) if not CONSTANT.fullmatch(net)]
            direction, use = lef_pins[cell][pin]
            if direction == "OUTPUT":
                drivers.update((net, (name, pin)) for net in nets)
            else:
                inputs[name] += nets
            if nets and (use == "CLOCK" or MEMORY.fullmatch(cell) and pin in MEMORY_CLOCK_PINS):
                clocks[name][pin] = nets[0]
    return cells, inputs, clocks, drivers


def clock_network(cells, inputs, clocks, drivers):
    """Buffers and inverters found back from every clock pin, and the other
    cells that drive clock nets."""
    network, others = set(), collections.Counter()
    seen = {net for pins in clocks.values() for net in pins.values()}
    todo = list(seen)
    while todo:
        driver = drivers.get(todo.pop())
        if driver is None:
            continue
        name = driver[0]
        if not BUFFER.fullmatch(cells[name]):
            if not CLOCK_GATE.fullmatch(cells[name]):
                others[f"{cells[name]} ({name})"] += 1
            continue
        network.add(name)
        for net in inputs[name]:
            if net not in seen:
                seen.add(net)
                todo.append(net)
    return network, others


def fixed_row(name, cell):
    for row, pattern in FLOW_ROWS:
        if pattern.fullmatch(name):
            return f"{FLOW}: {row}"
    if FLOW_TIE.fullmatch(cell) and FLOW_TIE_NAME.fullmatch(name):
        return f"{FLOW}: tie cells"
    parts = name.split(".")
    if parts[0] in TRANSFORMS:
        return ".".join(parts[:2]) if len(parts) > 2 else f"{parts[0]}.(own registers)"
    if parts[0] in UNITS:
        return parts[0]
    if TOP_REGISTER.fullmatch(name):
        return TOP
    if SYNTHESIZED.fullmatch(name):
        return None
    raise ReportError(f"instance {name} ({cell}) falls in no unit")


def vote(labels):
    counts = collections.Counter(labels)
    return min(counts, key=lambda label: (-counts[label], label))


def trace_units(rows, inputs, drivers):
    """Synthesized cells take the unit whose registers their outputs feed,
    level by level back from the named cells, and what feeds no named cell
    takes the unit of its drivers."""
    label = {name: row for name, row in rows.items() if row and not row.startswith(FLOW)}
    frontier = list(label)
    while frontier:
        votes = collections.defaultdict(list)
        for name in frontier:
            for net in inputs[name]:
                driver = drivers.get(net, (None,))[0]
                if driver and driver not in label:
                    votes[driver].append(label[name])
        label.update((name, vote(labels)) for name, labels in votes.items())
        frontier = list(votes)
    left = [name for name, row in rows.items() if row is None and name not in label]
    while left:
        for name in left:
            known = [label[drivers[net][0]] for net in inputs[name] if drivers.get(net, (None,))[0] in label]
            if known:
                label[name] = vote(known)
        if len(left) == len(still := [name for name in left if name not in label]):
            break
        left = still
    for name in left:
        label[name] = TOP
    return {name: row or label[name] for name, row in rows.items()}, len(left)


def table(title, header, rows, note=None):
    """An RST simple table, the first column to the left and the rest to the right."""
    widths = [max(len(line[index]) for line in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def text(line):
        return "  ".join([line[0].ljust(widths[0])] + [v.rjust(w) for v, w in zip(line[1:], widths[1:])]).rstrip()

    lines = [title, "", rule, text(header), rule] + [text(line) for line in rows] + [rule, ""]
    return lines + ([note, ""] if note else [])


def power_row(name, sums):
    cells, *watts = sums
    return [name, f"{cells:,}"] + [f"{value * 1e3:.3f}" for value in watts]


def summed(groups, names):
    return [sum(groups[name][index] for name in names) for index in range(5)]


def classify(instances, rows, network):
    """Cells and watts of each unit row and of each kind."""
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, watts) in instances.items():
        if MEMORY.fullmatch(cell):
            kind = "memories"
        elif name in network:
            kind = "clock network"
        elif CLOCK_GATE.fullmatch(cell):
            kind = "clock gates"
        elif REGISTER.fullmatch(cell):
            kind = "registers"
        elif PHYSICAL.fullmatch(cell):
            kind = "fill, decap and taps"
        else:
            kind = "logic"
        for sums in (units[rows[name]], kinds[kind]):
            sums[0] += 1
            for index, value in enumerate(watts, 1):
                sums[index] += value
    return units, kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="output folder of a sign-off run")
    parser.add_argument("--limits", required=True, type=pathlib.Path, help="limits file with power.macro_mw")
    parser.add_argument("--out", type=pathlib.Path, help="file for a copy of the report")
    parser.add_argument("--needs", type=pathlib.Path,
                        help="word accesses per cycle that the run's window needs, from scripts/power_window.py")
    parser.add_argument("--design", type=pathlib.Path,
                        help="design.json, whose first clock gives the period when the run has no timing figures")
    parser.add_argument("lefs", nargs="+", type=pathlib.Path, help="LEF files of every cell and macro")
    args = parser.parse_args()

    try:
        report = json.loads((args.signoff / "report.json").read_text())
        figures = report.get("figures", {})
        needed = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "workload_ns"]
        if missing := [name for name in needed if not isinstance(figures.get(name), (int, float))]:
            raise ReportError(f"report.json lacks the figures {', '.join(missing)}")
        macro_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
        instances = read_instances(args.signoff / "power/instances.tsv")
        activity = read_activity(args.signoff / "activity/activity.tcl")
        cells, inputs, clocks, drivers = read_netlist(args.signoff / "layout/final.v", read_lefs(args.lefs))

        # the netlist leaves out fill, decap and tap cells
        if lost := [name for name, (cell, _) in instances.items()
                    if name not in cells and not PHYSICAL.fullmatch(cell)]:
            raise ReportError(f"{len(lost)} instances of instances.tsv are not in the netlist, such as {lost[0]}")
        if extra := set(cells) - set(instances):
            raise ReportError(f"{len(extra)} instances of the netlist are not in instances.tsv, such as {min(extra)}")
        for name, (cell, _) in instances.items():
            if name not in cells:
                cells[name], inputs[name], clocks[name] = cell, [], {}
        memories = sorted(name for name, cell in cells.items() if MEMORY.fullmatch(cell))
        if lost := sorted({cells[name] for name in memories} - set(macro_mw)):
            raise ReportError(f"{args.limits} gives no power.macro_mw for {', '.join(lost)}")

        network, clock_drivers = clock_network(cells, inputs, clocks, drivers)
        rows, untraced = trace_units({name: fixed_row(name, cell) for name, cell in cells.items()}, inputs, drivers)
        units, kinds = classify(instances, rows, network)

        # the fixed macro power, on top of the table or within it
        table_mw = [sum(watts[index] for _, watts in instances.values()) * 1e3 for index in range(4)]
        fixed_mw = sum(macro_mw[cells[name]] for name in memories)
        power_mw = figures["power_mw"]
        if abs(power_mw - table_mw[3] - fixed_mw) <= TOLERANCE_MW:
            on_top = True
        elif abs(power_mw - table_mw[3]) <= TOLERANCE_MW:
            on_top = False
        else:
            raise ReportError(f"power_mw {power_mw:.3f} is neither instances.tsv's {table_mw[3]:.3f} mW "
                              f"nor that plus the fixed macro power of {fixed_mw:.3f} mW")
        total_mw = table_mw[3] + fixed_mw * on_top
        memory_mw = kinds["memories"][4] * 1e3 + fixed_mw * on_top
        checks = [("internal_power_mw", table_mw[0]), ("switching_power_mw", table_mw[1]),
                  ("leakage_power_mw", table_mw[2]), ("macro_power_mw", memory_mw)]
        for figure, value in checks:
            if abs(value - figures[figure]) > TOLERANCE_MW:
                raise ReportError(f"{figure} is {figures[figure]:.3f} mW, the instances give {value:.3f} mW")

        # block period of the workload, from the first-value register
        if isinstance(figures.get("period_clk_ns"), (int, float)):
            period_ns = figures["period_clk_ns"]
            period_from = "period_clk_ns of the run's timing"
        elif args.design:
            period_ns = json.loads(args.design.read_text())["clocks"][0]["period_ns"]
            period_from = f"the first clock of {args.design}, since the run has no timing figures"
        else:
            raise ReportError("report.json lacks period_clk_ns (a run without timing): give --design")
        block = [name for name in cells if BLOCK_REGISTER.fullmatch(name)]
        if len(block) != 1:
            raise ReportError(f"{len(block)} instances match {BLOCK_REGISTER.pattern}, not one")
        pulse_pin = next((f"{name}.{pin}" for name, pin in drivers.values() if name == block[0]), None)
        if pulse_pin not in activity:
            raise ReportError(f"activity.tcl gives no activity at the output of {block[0]}")
        # a window without block starts (idle) has no block period
        blocks = activity[pulse_pin][0] * figures["workload_ns"] * 1e-9 / 2
        block_cycles = 2 / activity[pulse_pin][0] / (period_ns * 1e-9) if blocks > 0 else None

        needs = json.loads(args.needs.read_text())["accesses_per_cycle"] if args.needs else {}
        pin_rows = []
        for name in memories:
            if not clocks[name]:
                raise ReportError(f"{name} has no clock pin connected")
            for pin in sorted(clocks[name]):
                if f"{name}.{pin}" not in activity:
                    raise ReportError(f"activity.tcl has no activity for {name}.{pin}")
                toggles = activity[f"{name}.{pin}"][0]
                edges_per_cycle = toggles / 2 * period_ns * 1e-9
                if args.needs and f"{name}.{pin}" not in needs:
                    raise ReportError(f"{args.needs} gives no accesses for {name}.{pin}")
                need = needs.get(f"{name}.{pin}")
                pin_rows.append([f"{name}.{pin}", f"{toggles / 2:.5g}", f"{edges_per_cycle:.3f}",
                                 f"{edges_per_cycle * block_cycles:.1f}" if block_cycles else "-",
                                 f"{edges_per_cycle * LINE_RATE_CYCLES:.1f}"]
                                + ([f"{need:.3f}", f"{edges_per_cycle / need:.2f}" if need else "-"] if args.needs else [])
                                + [f"{instances[name][1][0] * 1e3 / len(clocks[name]):.3f}"])
    except (ReportError, OSError, UnicodeDecodeError, json.JSONDecodeError, tomllib.TOMLDecodeError, KeyError,
            IndexError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    header = ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]
    fixed = [["fixed macro power", str(len(memories)), "", "", "", f"{fixed_mw:.3f}"]] if on_top else []
    total = [["total", f"{len(instances):,}", *(f"{value:.3f}" for value in table_mw[:3]), f"{total_mw:.3f}"]]

    unit_rows = []
    for unit in UNITS + [TOP]:
        parts = [row for row in units if row == unit or row.startswith(unit + ".")]
        unit_rows.append(power_row(unit, summed(units, parts)))
        if unit in TRANSFORMS:
            unit_rows += [power_row("  " + row.split(".", 1)[1], units[row])
                          for row in sorted(parts, key=lambda row: -units[row][4])]
    flow = sorted(row for row in units if row.startswith(FLOW))
    unit_rows.append(power_row(FLOW, summed(units, flow)))
    unit_rows += [power_row("  " + row.split(": ", 1)[1], units[row]) for row in flow]
    synthesized = sum(1 for name in cells if SYNTHESIZED.fullmatch(name))
    output = table("Power by unit", header, unit_rows + fixed + total,
                   f"The {synthesized:,} cells that synthesis named afresh count in the unit (or transform "
                   f"block) whose registers they feed, else in that of their drivers; {untraced} had neither "
                   f"and count as glue.")

    kind_rows = [power_row(kind, kinds[kind]) for kind in KINDS]
    others = ", ".join(f"{count} {cell}" for cell, count in sorted(clock_drivers.items())) or "none"
    output += table("Power by kind", ["kind"] + header[1:], kind_rows + fixed + total,
                    f"The clock network holds the {len(network)} buffers and inverters found back from every "
                    f"register, clock gate and memory clock pin, "
                    f"{sum(1 for name in network if FLOW_ROWS[0][1].fullmatch(name))} of them with clock-tree "
                    f"names; clock nets are also driven by clock gates and by {others}, which counts as logic. "
                    f"report.json gives clock {figures['clock_power_mw']:.3f} mW (network and gates), sequential "
                    f"{figures['sequential_power_mw']:.3f} mW and combinational "
                    f"{figures['combinational_power_mw']:.3f} mW.")

    need_columns = ["words needed/cycle", "edges/word"] if args.needs else []
    output += table("Memory clock pins", ["memory pin", "edges/s", "edges/cycle", "edges/block",
                                          "edges/line-rate block"] + need_columns + ["internal mW/pin"], pin_rows,
                    (f"Over the workload a block starts every {block_cycles:.1f} cycles ({blocks:.0f} pulses of "
                     f"{pulse_pin} in {figures['workload_ns'] / 1e3:.1f} us), {block_cycles / LINE_RATE_CYCLES:.2f} "
                     f"times the {LINE_RATE_CYCLES} cycles of line rate." if block_cycles else
                     f"No block starts in the {figures['workload_ns'] / 1e3:.1f} us of the run's window ({pulse_pin} "
                     f"does not toggle).")
                    + f" The clock period of {period_ns} ns is "
                    f"{period_from}."
                    + (f" Words needed/cycle are the word accesses that the window's blocks need (from {args.needs}): "
                       "a read of 4 samples or 2 values a word, a whole-word write, the reference read one bin a "
                       "word; edges/word is the edges of the pin for each." if args.needs else ""))

    where = "added on top of instances.tsv" if on_top else "already within instances.tsv"
    output += ["Total", "",
               f"instances.tsv sums to {table_mw[3]:.3f} mW (internal {table_mw[0]:.3f}, switching "
               f"{table_mw[1]:.3f}, leakage {table_mw[2]:.3f}), as report.json's figures. The fixed macro power of "
               f"{fixed_mw:.3f} mW ({len(memories)} memories at power.macro_mw) is {where}, so the memories come to "
               f"{memory_mw:.3f} mW (macro_power_mw {figures['macro_power_mw']:.3f}). The total of {total_mw:.3f} mW "
               f"is within {TOLERANCE_MW} mW of power_mw {power_mw:.3f} mW ({total_mw - power_mw:+.4f})."]
    text = "\n".join(output) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)


if __name__ == "__main__":
    main()
