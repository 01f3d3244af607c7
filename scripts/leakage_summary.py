#!/usr/bin/env python3
"""Leakage by flavour and by kind of cell from the leakage reports of a layout."""
import argparse
import pathlib
import sys

FLAVOURS = ["L", "SL", "R", "macro"]
KINDS = ["flop", "clock", "hold", "spare", "comb", "macro"]
CORNERS = {"typical": "TT", "slow": "SS"}
HEADER = "instance\tmaster\tflavour\tkind\tleakage_w"
# instance lines may differ from the timer's total by this share
TOLERANCE = 0.001


class ReportError(Exception):
    pass


def read_report(path):
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    corner = None
    total = None
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if line.startswith("#") or line == HEADER:
            continue
        if len(fields) == 2 and fields[0] == "corner" and fields[1] in CORNERS and corner is None:
            corner = fields[1]
        elif len(fields) == 2 and fields[0] == "design_total" and total is None:
            total = parse_watts(fields[1], where)
        elif len(fields) == 5 and total is None and fields[2] in FLAVOURS and fields[3] in KINDS:
            name, _, flavour, kind, watts = fields
            if name in cells:
                raise ReportError(f"{where}: {name} appears twice")
            if (flavour == "macro") != (kind == "macro"):
                raise ReportError(f"{where}: flavour {flavour} with kind {kind}")
            cells[name] = (flavour, kind, parse_watts(watts, where))
        else:
            raise ReportError(f"{where}: unparsed line: {line[:80]}")
    if corner is None:
        raise ReportError(f"{path}: no corner line")
    if not cells:
        raise ReportError(f"{path}: no instance lines")
    if total is None:
        raise ReportError(f"{path}: no design_total line, so the file may be cut short")
    return corner, total, list(cells.values())


def parse_watts(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: leakage {text!r} is not a number") from None
    if not value >= 0:
        raise ReportError(f"{where}: leakage {text} is below zero or not a number")
    return value


def table(title, first, rows, columns):
    """An RST simple table: a name column, then cells and uW for each report."""
    header = [first] + [f"{label} {unit}" for label in columns for unit in ("cells", "uW")]
    lines = [header] + rows
    widths = [max(len(line[index]) for line in lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def text(line):
        cells = [line[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(line[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return [title, "", rule, text(header), rule] + [text(line) for line in rows] + [rule, ""]


def rows(reports, column, names):
    """Cells and uW in each report for each name in the column, then cells alone and all."""
    groups = [(name, lambda cell, name=name: cell[column] == name) for name in names]
    groups += [("cells", lambda cell: cell[0] != "macro"), ("total", lambda cell: True)]
    result = []
    for name, keep in groups:
        row = [name]
        for *_, cells in reports:
            chosen = [cell[2] for cell in cells if keep(cell)]
            row += [str(len(chosen)), f"{sum(chosen) * 1e6:.3f}"]
        result.append(row)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", metavar="[LABEL=]FILE",
                        help="leakage report; the label defaults to the corner (TT or SS)")
    args = parser.parse_args()

    reports = []
    failures = []
    for argument in args.reports:
        label, _, name = argument.rpartition("=")
        try:
            corner, total, cells = read_report(pathlib.Path(name))
        except (ReportError, OSError, UnicodeDecodeError) as error:
            failures.append(str(error))
            continue
        reports.append((label or CORNERS[corner], corner, total, cells))
    labels = [report[0] for report in reports]
    if len(set(labels)) < len(labels):
        failures.append(f"reports share a label ({', '.join(labels)}); name them LABEL=FILE")

    checks = []
    for label, corner, total, cells in reports:
        summed = sum(watts for _, _, watts in cells)
        difference = (summed - total) / total if total > 0 else float("inf")
        checks.append(f"{label} ({corner}): instances {summed * 1e6:.3f} uW, timer {total * 1e6:.3f} uW, "
                      f"difference {100 * difference:+.4f}%")
        if abs(difference) > TOLERANCE:
            failures.append(f"{label}: instance lines differ from the timer's total by {100 * difference:+.4f}%, "
                            f"over {100 * TOLERANCE:.1f}%")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}", file=sys.stderr)
        sys.exit(1)

    output = table("Leakage by flavour", "flavour", rows(reports, 0, FLAVOURS), labels)
    output += table("Leakage by kind", "kind", rows(reports, 1, KINDS), labels)
    output += ["Instance lines against the timer's total", ""] + checks
    print("\n".join(output))


if __name__ == "__main__":
    main()
