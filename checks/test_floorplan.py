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
SPARE_FLOP = "spare_ahb_sdfhx1_0"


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


def rewrite(tmp_path, pattern, replacement):
    with open(PLACED) as handle:
        text = handle.read()
    damaged, count = re.subn(pattern, replacement, text, flags=re.M)
    assert count, f"nothing matches {pattern}"
    path = tmp_path / "damaged.def"
    path.write_text(damaged)
    return str(path)


@pytest.mark.parametrize("name, pattern, replacement", [
    ("spare count", r"^\s*- spare_regfile_\S+ [^;]*;\n", ""),
    ("unit spares", r"(- spare_regfile_\S+ \S+ \+ PLACED \( )\d+ \d+", r"\g<1>20000 150000"),
    ("converter spares", r"(- spare_convert1_3_\S+ \S+ \+ PLACED \( )\d+ \d+", r"\g<1>60000 150000"),
])
def test_misplaced_spares_fail(tmp_path, name, pattern, replacement):
    assert os.path.exists(PLACED), "the placed design is missing: run make place first"
    result = run_check(FLOORPLAN, rewrite(tmp_path, pattern, replacement))
    assert result.returncode == 1
    assert f"FAIL {name}" in result.stdout


def test_crowded_density_spares_fail(tmp_path):
    """Density group 2 put on group 0's place, wherever the placer put group 0"""
    assert os.path.exists(PLACED), "the placed design is missing: run make place first"
    with open(PLACED) as handle:
        first = re.search(r"- spare_density_0_\S+ \S+ \+ PLACED \( (\d+) (\d+) \)", handle.read())
    assert first, "no placed spare of density group 0"
    pattern = r"(- spare_density_2_\S+ \S+ \+ PLACED \( )\d+ \d+"
    result = run_check(FLOORPLAN, rewrite(tmp_path, pattern, rf"\g<1>{first.group(1)} {first.group(2)}"))
    assert result.returncode == 1
    assert "FAIL density spares" in result.stdout


def test_spare_flop_in_chain_fails(tmp_path):
    assert os.path.exists(PLACED), "the placed design is missing: run make place first"
    with open(PLACED) as handle:
        text = handle.read()

    # Take the spare flop off its tie
    tie = f"( {SPARE_FLOP} SI )"
    assert text.count(tie) == 1
    text = text.replace(tie, "")

    # Put it between the first two flops of a chain link
    link = re.search(r"\( (\S+) QN \) \( (\S+) SI \)", text)
    assert link, "no chain link found"
    text = text.replace(link.group(0), f"( {link.group(1)} QN ) ( {SPARE_FLOP} SI )", 1)
    added = f"    - spare_chain_link ( {SPARE_FLOP} QN ) ( {link.group(2)} SI ) ;\n"
    text = text.replace("\nEND NETS", "\n" + added + "END NETS", 1)
    path = tmp_path / "damaged.def"
    path.write_text(text)

    result = run_check(FLOORPLAN, str(path))
    assert result.returncode == 1
    assert "FAIL chain cover" in result.stdout
