# ----------------------------------------------------------------------------
# test_checks_vt_share.py  SLVT share check fails on bad input
# ----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/vt_share"
SCRIPT = ROOT / "checks/vt_share.py"


def run(path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout


@pytest.mark.parametrize("name", ["good.v", "good.def"])
def test_good_design_passes(name):
    status, output = run(CASES / name)
    assert status == 0, output
    assert "FIGURE slvt_share_pct" in output


@pytest.mark.parametrize("name, reason", [
    ("slvt_share.v", "SLVT share 42.86 % over 32 %"),
    ("slvt_flop.v", "1 flops or latches on SLVT"),
    ("slvt_tree.v", "1 clock-tree cells on SLVT"),
    ("slvt_tree.def", "1 clock-tree cells on SLVT"),
    ("unparsed.v", "statement not understood"),
    ("absent.v", "not read"),
])
def test_bad_design_fails(name, reason):
    status, output = run(CASES / name)
    assert status == 1
    assert reason in output


def test_clock_tree_is_traced():
    status, output = run(CASES / "buffer_chain.def")
    assert status == 0, output
    assert "clock trees  12 cells" in output
