#!/usr/bin/env python3
"""Seeds of the sign-off's drc check whose draws add windows of the die.

For each seed the script starts the drc check with that seed in a folder
of its own, waits until the check has written its window files and
started the deck on them, stops it there (it judges nothing), and reads
with drc_windows.py which windows the seed draws. A seed is kept when it
adds a window to those of the draws already run (given as their folders)
and of the seeds kept before it. The kept seeds are then run in full.

Only the choice of seeds comes from here: a screen is no DRC run, and
its folder is removed once its windows are read.

    drc_seed_screen.py --config signoff/fde_words.toml --die 319.68 79.92 --window 10 \\
        --out build/signoff/drc_screen --seeds 13 60 --covered DRAW [DRAW ...]
"""
import argparse
import glob
import math
import os
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402


def screen(config, seed, out, columns, rows, pitch, margin, timeout):
    """The windows that the draw of one seed runs on."""
    folder = os.path.join(out, f"seed{seed}")
    with open(folder + ".log", "w") as log:
        process = subprocess.Popen(["signoff", "run", config, "--only", "drc", "--seed", str(seed), "-j", "1",
                                    "--out", folder], stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    start = time.time()
    try:
        while not glob.glob(os.path.join(folder, "drc", "window*.log.cmd")):
            if process.poll() is not None:
                raise SystemExit(f"FAIL: seed {seed}: the check ended (exit {process.returncode}) before its deck")
            if time.time() - start > timeout:
                raise SystemExit(f"FAIL: seed {seed}: no window file after {timeout} s")
            time.sleep(2)
    finally:
        if process.poll() is None:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
    windows = {}
    for path in glob.glob(os.path.join(folder, "drc", "window*.gds")):
        box = drc_windows.via_box(path)
        fits = drc_windows.place(box, columns, rows, pitch, margin) if box else []
        if len(fits) != 1:
            raise SystemExit(f"FAIL: seed {seed}: can't place {path}")
        windows[fits[0]] = path
    # a screen's folder holds the layout and every window's GDS (some 650 MB)
    shutil.rmtree(folder)
    return set(windows), time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--margin", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", nargs=2, type=int, metavar=("FIRST", "LAST"))
    parser.add_argument("--seed-list", nargs="+", type=int, help="these seeds in place of a range")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--covered", nargs="*", default=[])
    parser.add_argument("--record", help="a file to which each seed's windows are added, a line each")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / args.window - 1e-9)
    rows = math.ceil(args.die[1] / args.window - 1e-9)
    total = columns * rows
    covered = set()
    for folder in args.covered:
        try:
            covered |= drc_windows.read_draw(folder, columns, rows, args.window, args.margin)[1]
        except drc_windows.Failure as failure:
            print(f"FAIL: {failure}")
            return 1
    print(f"covered by {len(args.covered)} draws: {len(covered)} of {total}", flush=True)
    os.makedirs(args.out, exist_ok=True)
    kept = []
    if args.seed_list:
        seeds = args.seed_list
    elif args.seeds:
        seeds = range(args.seeds[0], args.seeds[1] + 1)
    else:
        parser.error("give --seeds FIRST LAST or --seed-list")
    for seed in seeds:
        if len(covered) == total:
            break
        windows, seconds = screen(args.config, seed, args.out, columns, rows, args.window, args.margin, args.timeout)
        added = windows - covered
        if args.record:
            with open(args.record, "a") as record:
                record.write(f"{seed} " + " ".join(f"{c},{r}" for c, r in sorted(windows)) + "\n")
        if added:
            kept.append(seed)
            covered |= windows
        print(f"seed {seed}: {len(windows)} windows, adds {len(added)}"
              f"{' ' + ' '.join(f'({c},{r})' for c, r in sorted(added)) if added else ''}; "
              f"union {len(covered)} of {total}; {seconds:.0f} s", flush=True)
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - covered)
    print(f"kept seeds: {' '.join(map(str, kept))}")
    print(f"not reached: {len(missing)} {' '.join(f'({c},{r})' for c, r in missing)}")
    return 0 if not missing else 1


if __name__ == "__main__":
    sys.exit(main())
