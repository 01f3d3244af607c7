#!/usr/bin/env python3
"""One line a stage from the figures that the flow's stages write."""
import argparse
import pathlib
import sys

COLUMNS = [
    ("setup func SS", "setup_wns_func_slow", "setup_tns_func_slow"),
    ("setup func FF", "setup_wns_func_fast", "setup_tns_func_fast"),
    ("hold func SS", "hold_wns_func_slow", "hold_tns_func_slow"),
    ("hold func FF", "hold_wns_func_fast", "hold_tns_func_fast"),
    ("setup shift SS", "setup_wns_shift_slow", "setup_tns_shift_slow"),
    ("hold shift SS", "hold_wns_shift_slow", "hold_tns_shift_slow"),
    ("hold shift FF", "hold_wns_shift_fast", "hold_tns_shift_fast"),
    ("skew SS/FF", "clock_skew_func_slow", "clock_skew_func_fast"),
    ("latency SS/FF", "clock_latency_func_slow", "clock_latency_func_fast"),
    ("util %", "utilization_pct", None),
    ("cells", "cells", None),
    ("area um2", "cell_area_um2", None),
    ("overflow", "overflow", None),
    ("DRC", "drc", None),
    ("IR VDD/VSS %", "ir_drop_VDD_pct", "ir_drop_VSS_pct"),
]

# the placement stage writes its slack under older names
ALIASES = {"setup_wns_ps": "setup_wns_func_slow", "setup_tns_ps": "setup_tns_func_slow"}


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        if line.strip():
            key, value = line.split(None, 1)
            figures[ALIASES.get(key, key)] = value.strip()
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=pathlib.Path)
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()

    rows = [["stage"] + [title for title, _, _ in COLUMNS]]
    for stage in args.stages:
        path = args.reports / f"{stage}_figures.txt"
        if not path.exists():
            sys.exit(f"stage_summary: no figures for {stage} in {path}")
        figures = read_figures(path)
        row = [stage]
        for _, first, second in COLUMNS:
            cell = figures.get(first, "-")
            if second:
                cell += "/" + figures.get(second, "-")
            row.append(cell)
        rows.append(row)

    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    print("# times in ps (WNS/TNS), from " + ", ".join(f"{stage}_figures.txt" for stage in args.stages))
    for row in rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))


if __name__ == "__main__":
    main()
