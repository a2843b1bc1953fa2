"""Floorplan check on good and damaged designs"""

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOORPLAN = os.path.join(ROOT, "build", "floorplan", "floorplan.def")
PLACED = os.path.join(ROOT, "build", "place", "placed.def")
CHECK = os.path.join(ROOT, "checks", "floorplan.py")


def run_check(floorplan, placed):
    result = subprocess.run([sys.executable, CHECK, floorplan, placed], cwd=ROOT,
                            capture_output=True, text=True)
    print(result.stdout)
    return result


def test_built_design_passes():
    assert os.path.exists(PLACED), "the placed design is missing: run make place first"
    result = run_check(FLOORPLAN, PLACED)
    assert result.returncode == 0


def damage(tmp_path, pattern, replacement):
    with open(PLACED) as handle:
        text = handle.read()
    damaged, count = re.subn(pattern, replacement, text, count=1)
    assert count == 1
    path = tmp_path / "damaged.def"
    path.write_text(damaged)
    return str(path)


@pytest.mark.parametrize("name, pattern, replacement", [
    ("bank orientation", r"(fakeregfile_128x64 \+ \w+ \( \d+ \d+ \) )FN", r"\1N"),
    ("pin sides", r"(- shd_valid [\s\S]*?\+ FIXED \( )\d+ (\d+)", r"\g<1>50000 \2"),
    ("chain balance", r"\( (\S+) SI \)", "( PIN scan_in[0] )"),
])
def test_damaged_design_fails(tmp_path, name, pattern, replacement):
    assert os.path.exists(PLACED), "the placed design is missing: run make place first"
    result = run_check(FLOORPLAN, damage(tmp_path, pattern, replacement))
    assert result.returncode == 1
    assert f"FAIL {name}" in result.stdout
