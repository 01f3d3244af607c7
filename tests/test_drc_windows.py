"""Tests of scripts/drc_windows.py on small draws written here: a die of
three windows of 10 um by one, each window file holding via cuts of its
window and margin, the printed output and the report beside it."""
import json
import os
import subprocess
import sys

import klayout.db as db

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "drc_windows.py")
PASS_LINE = "PASS  drc          3 of 3 items passed, 12 s"
PARTIAL = "SIGNOFF PARTIAL fde_words (not signed off): 1 passed; not run: lock"


def write_window(path, boxes, layer=21):
    """A window file with via cuts (layer 21 is V1) at boxes in um."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fde")
    index = layout.layer(layer, 0)
    for box in boxes:
        top.shapes(index).insert(db.DBox(*box))
    layout.write(str(path))


def write_draw(root, name, windows, drawn=None, total=3, drc_line=PASS_LINE, verdict=PARTIAL, status="pass"):
    """A draw folder with its report and printed output; windows are lists of cut boxes."""
    folder = root / name
    (folder / "drc").mkdir(parents=True)
    for number, boxes in enumerate(windows):
        write_window(folder / "drc" / f"window{number}.gds", boxes)
    drawn = len(windows) if drawn is None else drawn
    report = {"checks": {"drc": {"status": status, "notes": [
        f"the deck ran on {drawn} of the die's {total} windows; --seed draws others"]}}}
    (folder / "report.json").write_text(json.dumps(report))
    lines = [f"signoff 1.6d: fde_words (block, asap7); logs in {folder}", drc_line, verdict]
    (root / f"{name}.log").write_text("\n".join(line for line in lines if line is not None) + "\n")
    return str(folder)


def cuts(column):
    """Cuts across one window and into its margin."""
    left = column * 10
    return [(left - 0.8, 0.2, left - 0.7, 0.3), (left + 10.6, 9.5, left + 10.7, 9.6), (left + 5, 5, left + 5.1, 5.1)]


def run(*draws):
    result = subprocess.run([sys.executable, SCRIPT, "--die", "30", "10", "--window", "10", *draws],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_every_window_run(tmp_path):
    first = write_draw(tmp_path, "default", [cuts(0), cuts(1)])
    second = write_draw(tmp_path, "seed1", [cuts(2), cuts(1)])
    code, out = run(first, second)
    assert code == 0, out
    assert PASS_LINE in out and PARTIAL in out
    assert "windows run: 3 of 3" in out


def test_window_not_drawn(tmp_path):
    code, out = run(write_draw(tmp_path, "default", [cuts(0), cuts(1)]))
    assert code == 1
    assert "not drawn: (2,0)" in out and "FAIL: 1 windows" in out


def test_draw_without_printed_output(tmp_path):
    folder = write_draw(tmp_path, "seed1", [cuts(0), cuts(1), cuts(2)])
    os.remove(folder + ".log")
    code, out = run(folder)
    assert code == 1 and "no printed output" in out


def test_draw_without_verdict(tmp_path):
    code, out = run(write_draw(tmp_path, "seed1", [cuts(0), cuts(1), cuts(2)], verdict=None))
    assert code == 1 and "0 verdict lines" in out


def test_failing_draw(tmp_path):
    code, out = run(write_draw(tmp_path, "seed1", [cuts(0), cuts(1), cuts(2)],
                               drc_line="FAIL  drc          2 of 3 items passed, 12 s",
                               verdict="SIGNOFF FAIL fde_words (not signed off): 0 passed; failed: drc"))
    assert code == 1 and "did not pass" in out


def test_failing_report(tmp_path):
    code, out = run(write_draw(tmp_path, "seed1", [cuts(0), cuts(1), cuts(2)], status="fail"))
    assert code == 1 and "report's drc check is fail" in out


def test_window_without_cuts(tmp_path):
    code, out = run(write_draw(tmp_path, "seed1", [cuts(0), [], cuts(2)]))
    assert code == 1 and "can't place" in out and "no via cuts" in out


def test_window_across_two(tmp_path):
    code, out = run(write_draw(tmp_path, "seed1", [cuts(0), cuts(1) + cuts(2)]))
    assert code == 1 and "can't place" in out and "which 0 windows hold" in out


def test_two_files_one_window(tmp_path):
    code, out = run(write_draw(tmp_path, "seed1", [cuts(0), cuts(0)]))
    assert code == 1 and "hold one window" in out


def test_count_against_note(tmp_path):
    code, out = run(write_draw(tmp_path, "seed1", [cuts(0), cuts(1)], drawn=3))
    assert code == 1 and "2 window files, the note says 3" in out


def test_die_against_note(tmp_path):
    code, out = run(write_draw(tmp_path, "seed1", [cuts(0), cuts(1), cuts(2)], total=4))
    assert code == 1 and "counts 4 windows of the die" in out
