"""Tests of scripts/memory_ratios.py on copies of the kit's SEQ libraries
($PLATFORM_DIR/lib/NLDM), some of them spoiled here: the committed table
is what the kit gives, and a missing library, cell, arc or table point,
or constraints whose ratios differ, fail the run."""
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "memory_ratios.py"
TABLE = ROOT / "scripts" / "memory_ratios.txt"
SDC = ROOT / "constraints" / "memory_corners.sdc"


@pytest.fixture
def libs(tmp_path):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    source = Path(platform) / "lib" / "NLDM"
    found = sorted(source.glob("asap7sc7p5t_SEQ_*_nldm_220123.lib"))
    # no kit is a failure here, never a skip
    assert len(found) >= 12, f"the kit's SEQ libraries are not in {source}"
    folder = tmp_path / "libs"
    folder.mkdir()
    for path in found:
        shutil.copy(path, folder)
    return folder


def run(libs, *more):
    return subprocess.run([sys.executable, str(SCRIPT), "--lib-dir", str(libs), *more],
                          capture_output=True, text=True)


def test_kit_gives_the_committed_table(libs):
    result = run(libs, "--check-sdc", str(SDC))
    assert result.returncode == 0, result.stderr
    assert result.stdout.startswith(TABLE.read_text())
    assert "the memory ratios equal the chosen ones" in result.stdout


def test_missing_library_fails(libs):
    (libs / "asap7sc7p5t_SEQ_SRAM_FF_nldm_220123.lib").unlink()
    result = run(libs)
    assert result.returncode == 1
    assert "missing library" in result.stderr and "SEQ_SRAM_FF" in result.stderr


def test_missing_cell_fails(libs):
    path = libs / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
    path.write_text(path.read_text().replace("cell (DFFHQNx2_ASAP7_75t_R)", "cell (DFFHQNy2_ASAP7_75t_R)"))
    result = run(libs)
    assert result.returncode == 1
    assert "no cell DFFHQNx2_ASAP7_75t_R" in result.stderr


def test_missing_arc_fails(libs):
    path = libs / "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"
    text = path.read_text()
    start = text.index("cell (DFFHQNx3_ASAP7_75t_L)")
    hold = text.index("timing_type : hold_rising;", start)
    path.write_text(text[:hold] + "timing_type : removal_rising;" + text[hold + len("timing_type : hold_rising;"):])
    result = run(libs)
    assert result.returncode == 1
    assert "DFFHQNx3_ASAP7_75t_L has no hold_rising arc on D" in result.stderr


def test_missing_table_point_fails(libs):
    path = libs / "asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib"
    text = path.read_text()
    start = text.index("cell (DFFHQNx1_ASAP7_75t_SL)")
    index = text.index('index_1 ("5, 10, 20, 40, 80, 160, 320");', start)
    path.write_text(text[:index] + 'index_1 ("5, 11, 20, 40, 80, 160, 320");'
                    + text[index + len('index_1 ("5, 10, 20, 40, 80, 160, 320");'):])
    result = run(libs)
    assert result.returncode == 1
    assert "no table point" in result.stderr


def test_constraints_with_another_ratio_fail(libs, tmp_path):
    changed = tmp_path / "memory_corners.sdc"
    text = SDC.read_text()
    assert re.search(r"set memory_ratio\(slow,hold\) 1\.92\n", text)
    changed.write_text(text.replace("set memory_ratio(slow,hold) 1.92\n", "set memory_ratio(slow,hold) 1.87\n"))
    result = run(libs, "--check-sdc", str(changed))
    assert result.returncode == 1
    assert "slow,hold is 1.87, not 1.92" in result.stderr
