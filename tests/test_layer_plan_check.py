"""Tests of scripts/layer_plan_check.py on small DEFs written here: supply
rails, via stacks and straps, with the forms the check must refuse."""
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "layer_plan_check.py"

VIAS = "\n".join(
    ["VIAS 6 ;",
     "    - via2_3 + RECT M2 ( -40 -20 ) ( 40 20 ) + RECT V2 ( -10 -10 ) ( 10 10 ) + RECT M3 ( -20 -40 ) ( 20 40 ) ;"]
    + [f"    - via{level}_{level + 1} + VIARULE M{level + 1}_M{level} + CUTSIZE 20 20  + LAYERS M{level} V{level} "
       f"M{level + 1}  + CUTSPACING 20 20  + ENCLOSURE 10 20 20 10  + ROWCOL 1 2  ;" for level in range(3, 8)]
    + ["END VIAS"])

TECHNOLOGY = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER M8
  TYPE ROUTING ;
  PROPERTY LEF58_NOTE "a note ; with a semicolon" ;
END M8
VIA VIA89 DEFAULT
  LAYER M8 ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER V8 ;
    RECT -0.02 -0.02 0.02 0.02 ;
  LAYER M9 ;
    RECT -0.05 -0.05 0.05 0.05 ;
END VIA89
END LIBRARY
"""

MEMORY = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO testram
  CLASS BLOCK ;
  SIZE 4 BY 2 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.1 0.5 1.0 0.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.1 1.5 1.0 1.6 ;
    END
  END VSS
  OBS
    LAYER M4 ;
      RECT 0 0 4 2 ;
  END
END testram
END LIBRARY
"""

PASS_LINE = "layer plan: PASS"


def stack(x, y, bottom=2, top=8):
    """Vias from M{bottom} to M{top} at one point."""
    return [f"M{level} 0 + SHAPE STRIPE ( {x} {y} ) via{level}_{level + 1}" for level in range(bottom, top)]


def rails(y):
    return [f"M1 18 + SHAPE FOLLOWPIN ( 0 {y} ) ( 20000 {y} )", f"M2 18 + SHAPE FOLLOWPIN ( 0 {y} ) ( 20000 {y} )"]


def straps(x, y):
    return [f"M8 400 + SHAPE STRIPE ( {x} 0 ) ( {x} 10000 )", f"M9 400 + SHAPE STRIPE ( 0 {y} ) ( 20000 {y} )"]


def net(name, use, wires, shapes=()):
    lines = [f"    - {name} ( * {name} ) + USE {use}", f"      + ROUTED {wires[0]}"]
    lines += [f"      NEW {wire}" for wire in wires[1:]]
    lines += [f"      {shape}" for shape in shapes]
    return "\n".join(lines) + " ;"


def grid(vdd_more=(), vss_more=(), vdd_shapes=()):
    vdd = rails(1000) + stack(5000, 1000) + straps(5000, 5000) + list(vdd_more)
    vss = rails(2000) + stack(6000, 2000) + straps(6000, 7000) + list(vss_more)
    return net("VDD", "POWER", vdd, vdd_shapes) + "\n" + net("VSS", "GROUND", vss)


def write_def(tmp_path, nets, vias=VIAS, components="", name="block.def"):
    sections = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN block ;",
                "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 10000 ) ;", vias,
                f"COMPONENTS {1 + components.count(' - ')} ;",
                "    - u_cell INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;" + components,
                "END COMPONENTS"]
    if nets is not None:
        sections += ["SPECIALNETS 2 ;", nets, "END SPECIALNETS"]
    sections += ["NETS 1 ;", "    - n1 ( u_cell A ) + USE SIGNAL ;", "END NETS", "END DESIGN"]
    path = tmp_path / name
    path.write_text("\n".join(sections) + "\n")
    return path


def run(path, *more):
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *more], capture_output=True, text=True)


def area_row(out, layer, kind):
    match = re.search(rf"^{layer}\s+{kind}\s+(\S+)\s+(\S+)$", out, re.M)
    assert match, f"no row {layer} {kind}"
    return float(match.group(1)), float(match.group(2))


def test_rails_stacks_and_straps_pass(tmp_path):
    result = run(write_def(tmp_path, grid()))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.endswith(PASS_LINE + "\n")
    assert area_row(result.stdout, "M1", "rails") == (0.36, 0.36)
    assert area_row(result.stdout, "M8", "grid") == (4.0, 4.0)
    assert area_row(result.stdout, "M9", "grid") == (8.0, 8.0)
    assert area_row(result.stdout, "M7", "violations") == (0.0, 0.0)
    assert "M3  2 (VDD 1, VSS 1), largest 0.080 x 0.080 um" in result.stdout
    assert "M5  2 (VDD 1, VSS 1), largest 0.100 x 0.060 um" in result.stdout
    # the stacks' M2 metal reaches past the rails
    assert "allowed: M1 and M2 rails (followpins), 0.720 um2 on M1 and 0.724 um2 on M2" in result.stdout


def test_m7_strap_fails(tmp_path):
    result = run(write_def(tmp_path, grid(vdd_more=["M7 544 + SHAPE STRIPE ( 8000 0 ) ( 8000 10000 )"])))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "VDD M7 ( 7.728 0.000 ) ( 8.272 10.000 ) 0.544 x 10.000 um, larger than a pad" in result.stdout
    assert area_row(result.stdout, "M7", "violations") == (5.44, 0.0)
    assert result.stdout.endswith(
        "layer plan: FAIL (1 supply shapes on M3 to M7 beyond via-stack landing pads)\n")


def test_oversized_pad_fails(tmp_path):
    path = write_def(tmp_path, grid(vdd_more=["M5 1200 + SHAPE DRCFILL ( 4400 1000 ) ( 5600 1000 )"]))
    result = run(path)
    assert result.returncode == 1
    assert "VDD M5 ( 4.400 0.400 ) ( 5.600 1.600 ) 1.200 x 1.200 um, larger than a pad" in result.stdout
    assert run(path, "--pad-max", "1.2").returncode == 0


def test_pad_without_via_above_fails(tmp_path):
    result = run(write_def(tmp_path, grid(vdd_more=stack(9000, 1000, top=5))))
    assert result.returncode == 1
    assert "VDD M5 ( 8.950 0.980 ) ( 9.050 1.020 ) 0.100 x 0.040 um, no via to M6" in result.stdout
    assert "FAIL (1 supply shapes" in result.stdout


def test_stack_on_memory_pin(tmp_path):
    memory = tmp_path / "testram.lef"
    memory.write_text(MEMORY)
    # mirrored, the pins lie from 13.0 to 13.9 um; unmirrored they would miss the stack
    path = write_def(tmp_path, grid(vdd_more=stack(13500, 4550, bottom=4)),
                     components="\n    - u_ram testram + FIXED ( 10000 4000 ) FN ;")
    result = run(path, "--lef", str(memory))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "allowed: memory supply pins on M4, 0.180 um2 (VDD 0.090, VSS 0.090; 2 shapes on 1 memories" in result.stdout
    unknown = run(path)
    assert unknown.returncode == 1
    assert "VDD M4 ( 13.460 4.520 ) ( 13.540 4.580 ) 0.080 x 0.060 um, no via to M3 or memory pin" in unknown.stdout


def test_fixed_via_from_technology_lef(tmp_path):
    technology = tmp_path / "technology.lef"
    technology.write_text(TECHNOLOGY)
    path = write_def(tmp_path, grid(vdd_more=["M8 0 + SHAPE STRIPE ( 5000 5000 ) VIA89"]))
    assert run(path, "--lef", str(technology)).returncode == 0
    result = run(path)
    assert result.returncode == 2
    assert "unknown via VIA89" in result.stderr


def test_rect_and_polygon_shapes(tmp_path):
    rect = "+ ROUTED + RECT M6 ( 0 0 ) ( 3000 3000 )"
    polygon = "+ POLYGON M9 ( 0 8000 ) ( 2000 8000 ) ( 2000 9000 ) ( 1000 9000 ) ( 1000 10000 ) ( 0 10000 )"
    result = run(write_def(tmp_path, grid(vdd_shapes=[rect])))
    assert result.returncode == 1
    assert "VDD M6 ( 0.000 0.000 ) ( 3.000 3.000 ) 3.000 x 3.000 um, larger than a pad" in result.stdout
    # the check does not read polygons
    result = run(write_def(tmp_path, grid(vdd_shapes=[rect, polygon])))
    assert result.returncode == 2
    assert "+ POLYGON" in result.stderr
    assert PASS_LINE not in result.stdout


def test_wire_ends_and_joints(tmp_path):
    # two legs of 1.05 by 0.1 um overlapping 0.1 by 0.1 at the joint; with no shape the free ends still stop at their points
    bent = "M9 100 ( 0 8000 ) ( 1000 8000 ) ( 1000 9000 )"
    result = run(write_def(tmp_path, grid(vdd_more=[bent])))
    assert result.returncode == 0
    assert area_row(result.stdout, "M9", "grid") == (8.2, 8.0)


def test_report_file(tmp_path):
    report = tmp_path / "layer_plan.txt"
    result = run(write_def(tmp_path, grid()), "--report", str(report))
    assert result.returncode == 0
    assert report.read_text() == result.stdout


def test_no_specialnets_cannot_check(tmp_path):
    report = tmp_path / "layer_plan.txt"
    report.write_text(PASS_LINE + "\n")
    result = run(write_def(tmp_path, None), "--report", str(report))
    assert result.returncode == 2
    assert "no SPECIALNETS section" in result.stderr
    assert PASS_LINE not in report.read_text() and PASS_LINE not in result.stdout


def test_unknown_via_cannot_check(tmp_path):
    result = run(write_def(tmp_path, grid(vdd_more=["M3 0 + SHAPE STRIPE ( 9000 1000 ) via3_9"])))
    assert result.returncode == 2
    assert "unknown via via3_9" in result.stderr


@pytest.mark.parametrize("wire, message", [
    ("M3 wide + SHAPE STRIPE ( 0 0 ) ( 10 0 )", "a number expected, found wide"),
    ("M3 36 + SHAPE STRIPE ( 0 0 ) ( 10 10 )", "a slanted wire on M3"),
    ("M3 36 + SHAPE STRIPE ( 0 0 ) ( 10 )", "a point of 1 values"),
    ("M3 36 + STYLE 1 ( 0 0 ) ( 10 0 )", "+ STYLE"),
])
def test_unreadable_wire_cannot_check(tmp_path, wire, message):
    result = run(write_def(tmp_path, grid(vdd_more=[wire])))
    assert result.returncode == 2
    assert message in result.stderr
    assert PASS_LINE not in result.stdout


def test_missing_net_and_missing_file_cannot_check(tmp_path):
    only_vdd = net("VDD", "POWER", rails(1000))
    result = run(write_def(tmp_path, only_vdd))
    assert result.returncode == 2
    assert "no special net VSS" in result.stderr
    result = run(tmp_path / "none.def")
    assert result.returncode == 2
    assert "cannot read" in result.stderr
