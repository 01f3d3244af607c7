#!/usr/bin/env python3
"""Which windows of the die the sign-off's DRC deck ran on, over several draws.

Each argument is a draw: the folder that a run of the sign-off's drc
check wrote (its --out), with the command's printed output beside it in
the same name plus '.log'. For each draw the script prints the drc line
and the verdict line as the command printed them and its note on the
windows, then reads from each window file (drc/window*.gds) which window
of the die it holds, and prints the windows (column, row) that the draw
ran on, those it added (marked *) and the union so far. It ends with the union and the windows never drawn.

It judges no marker itself: the verdict is the command's. It fails on
- a draw without its printed output, its drc line, its verdict line or
  its report, a drc check that did not pass, or a verdict other than
  SIGNOFF PASS or SIGNOFF PARTIAL;
- a draw whose number of window files differs from its note, or whose
  note gives another number of windows of the die;
- a window file that it can't place (no via cuts, or cuts that fit no
  single window and its margin, or two files of one draw on one window);
- a window of the die that no draw ran on.

A window file is placed by its via cuts: the deck's window holds the cuts
of its window and of a margin around it, and the cuts fit within exactly
one window of the grid (origin at the die's lower left, the given pitch)
grown by --margin.

    drc_windows.py --die 319.68 79.92 --window 10 DRAW [DRAW ...]
"""
import argparse
import glob
import json
import math
import os
import re
import sys

# via cut layers of the ASAP7 platform's GDS layer map (V1 to V9)
VIA_LAYERS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}

NOTE_RE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class Failure(Exception):
    pass


def via_box(path):
    """Bounding box (um) of every via cut in a window file, or None."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top cells, not one")
    box = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 0 and info.layer in VIA_LAYERS:
            layer_box = tops[0].dbbox_per_layer(index)
            if not layer_box.empty():
                box += layer_box
    if box.empty():
        return None
    return (box.left, box.bottom, box.right, box.top)


def place(box, columns, rows, pitch, margin):
    """The one window (column, row) whose square grown by margin holds box."""
    left, bottom, right, top = box
    fits = []
    for column in range(max(0, math.floor((left - margin) / pitch)), min(columns, math.floor((right + margin) / pitch) + 1)):
        for row in range(max(0, math.floor((bottom - margin) / pitch)), min(rows, math.floor((top + margin) / pitch) + 1)):
            if (left >= column * pitch - margin and right <= (column + 1) * pitch + margin
                    and bottom >= row * pitch - margin and top <= (row + 1) * pitch + margin):
                fits.append((column, row))
    return fits


def read_draw(folder, columns, rows, pitch, margin):
    """Lines to print, and the set of windows that the draw ran on."""
    folder = folder.rstrip("/")
    name = os.path.basename(folder)
    log = folder + ".log"
    if not os.path.isfile(log):
        raise Failure(f"{name}: no printed output {log}")
    printed = open(log).read().splitlines()
    drc_lines = [line for line in printed if re.match(r"^\S+\s+drc\s", line)]
    verdicts = [line for line in printed if line.startswith("SIGNOFF ")]
    if len(drc_lines) != 1:
        raise Failure(f"{name}: {len(drc_lines)} drc lines in {log}, not one")
    if len(verdicts) != 1:
        raise Failure(f"{name}: {len(verdicts)} verdict lines in {log}, not one")
    lines = [f"{name}", f"  {drc_lines[0].strip()}", f"  {verdicts[0].strip()}"]
    if not drc_lines[0].startswith("PASS "):
        raise Failure("\n".join(lines) + f"\n{name}: the drc check did not pass")
    if not (verdicts[0].startswith("SIGNOFF PASS ") or verdicts[0].startswith("SIGNOFF PARTIAL ")):
        raise Failure("\n".join(lines) + f"\n{name}: the verdict is neither SIGNOFF PASS nor SIGNOFF PARTIAL")

    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        raise Failure(f"{name}: no report {report}")
    drc = json.load(open(report)).get("checks", {}).get("drc")
    if not drc or drc.get("status") != "pass":
        raise Failure(f"{name}: the report's drc check is {drc.get('status') if drc else 'missing'}")
    notes = [NOTE_RE.search(note) for note in drc.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        raise Failure(f"{name}: {len(notes)} notes on the windows in the report, not one")
    drawn, total = int(notes[0].group(1)), int(notes[0].group(2))
    lines.append(f"  note: {notes[0].group(0)}")
    if total != columns * rows:
        raise Failure(f"{name}: the note counts {total} windows of the die, the grid {columns * rows}")

    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda path: int(re.sub(r"\D", "", os.path.basename(path)) or 0))
    if len(files) != drawn:
        raise Failure(f"{name}: {len(files)} window files, the note says {drawn}")
    windows = {}
    for path in files:
        box = via_box(path)
        if box is None:
            raise Failure(f"{name}: can't place {path}: no via cuts")
        fits = place(box, columns, rows, pitch, margin)
        if len(fits) != 1:
            raise Failure(f"{name}: can't place {path}: its cuts span "
                          f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um, "
                          f"which {len(fits)} windows hold")
        if fits[0] in windows:
            raise Failure(f"{name}: {os.path.basename(path)} and {windows[fits[0]]} hold one window {fits[0]}")
        windows[fits[0]] = os.path.basename(path)
    return lines, set(windows)


def window_name(window, pitch):
    column, row = window
    return f"({column},{row}) at x {column * pitch:g}-{(column + 1) * pitch:g}, y {row * pitch:g}-{(row + 1) * pitch:g} um"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, required=True, help="window pitch, um")
    parser.add_argument("--margin", type=float, default=1.0, help="margin around a window, um")
    parser.add_argument("draws", nargs="+")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / args.window - 1e-9)
    rows = math.ceil(args.die[1] / args.window - 1e-9)
    union = set()
    try:
        for folder in args.draws:
            lines, windows = read_draw(folder, columns, rows, args.window, args.margin)
            added = windows - union
            union |= windows
            print("\n".join(lines))
            print(f"  windows: {len(windows)}, new: {len(added)}, union: {len(union)} of {columns * rows}")
            print("  ran on: " + " ".join(f"({c},{r}){'*' if (c, r) in added else ''}" for c, r in sorted(windows)))
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1
    missing = sorted(set((column, row) for column in range(columns) for row in range(rows)) - union)
    print(f"draws: {len(args.draws)}; windows run: {len(union)} of {columns * rows}; not drawn: {len(missing)}")
    for window in missing:
        print(f"  not drawn: {window_name(window, args.window)}")
    if missing:
        print(f"FAIL: {len(missing)} windows of the die were not run")
        return 1
    print("PASS: every window of the die was run, and every draw passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
