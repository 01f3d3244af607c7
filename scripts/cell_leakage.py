#!/usr/bin/env python3
"""Mean leakage of each kit cell at TT and SS, and the cells whose timing arcs differ between corners."""
import argparse
import gzip
import re
import sys
from pathlib import Path

GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
CORNERS = {"TT": "typical", "SS": "slow", "FF": "fast"}
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
VALUE = re.compile(r"^\s*value\s*:\s*\"?([-0-9.eE+]+)\"?\s*;")
UNIT = re.compile(r"^\s*leakage_power_unit\s*:\s*\"?1(\w+)\"?\s*;")
SCALE = {"pW": 1.0, "nW": 1e3, "uW": 1e6, "mW": 1e9}


def read_library(path):
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    scale = None
    cell = None
    in_leakage = False
    with opener(path, "rt") as library:
        for line in library:
            unit = UNIT.match(line)
            if unit:
                if unit.group(1) not in SCALE:
                    sys.exit(f"FAIL: {path}: leakage unit {unit.group(1)}")
                scale = SCALE[unit.group(1)]
            match = CELL.match(line)
            if match:
                cell = match.group(1)
                cells[cell] = {"leakage": [], "arcs": 0}
                continue
            if cell is None:
                continue
            stripped = line.strip()
            if stripped.startswith("leakage_power"):
                in_leakage = True
            elif stripped.startswith("timing ("):
                cells[cell]["arcs"] += 1
            elif in_leakage:
                value = VALUE.match(line)
                if value:
                    cells[cell]["leakage"].append(float(value.group(1)))
                    in_leakage = False
    if scale is None or not cells:
        sys.exit(f"FAIL: {path}: no leakage unit or no cells")
    return {name: (sum(cell["leakage"]) / len(cell["leakage"]) * scale if cell["leakage"] else None, cell["arcs"])
            for name, cell in cells.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = {}
    for flavour in ("LVT", "SLVT", "RVT"):
        for group, date in GROUPS.items():
            for corner in CORNERS:
                name = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib" + ("" if group == "SEQ" else ".gz")
                path = Path(args.platform) / "lib" / "NLDM" / name
                if not path.is_file():
                    sys.exit(f"FAIL: missing {path}")
                for cell, (leakage, arcs) in read_library(path).items():
                    table.setdefault(cell, {})[corner] = (leakage, arcs)

    # a cell whose fast view lacks arcs of its slow one is not swapped to
    lines = ["cell\tleakage_tt_pw\tleakage_ss_pw\tarcs_complete"]
    for cell in sorted(table):
        corners = table[cell]
        if set(corners) != set(CORNERS) or corners["TT"][0] is None or corners["SS"][0] is None:
            sys.exit(f"FAIL: {cell} lacks a corner or its leakage")
        complete = len({arcs for _, arcs in corners.values()}) == 1
        lines.append(f"{cell}\t{corners['TT'][0]:.3f}\t{corners['SS'][0]:.3f}\t{int(complete)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    incomplete = [line.split()[0] for line in lines[1:] if line.endswith("\t0")]
    print(f"{len(lines) - 1} cells; arcs differ between corners: {' '.join(incomplete) or 'none'}")


if __name__ == "__main__":
    main()
