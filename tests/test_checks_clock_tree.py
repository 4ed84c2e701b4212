# ----------------------------------------------------------------------------
# test_checks_clock_tree.py  Clock tree check fails on bad input
# ----------------------------------------------------------------------------

import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = "tests/cases/clock_tree"


def check(tmp_path, *settings):
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/checks.mk", "check-clock-tree",
                             f"CLOCK_TREE_SDC={CASES}/small.sdc", "CLOCK_TREE_MODES=func_hi",
                             f"CLOCK_TREE_DIR={tmp_path}", *settings],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout


def test_balanced_tree_passes(tmp_path):
    status, output = check(tmp_path, f"CLOCK_TREE_DB={CASES}/balanced.def")
    assert status == 0, output
    assert output.count("PASS  clock tree tiadc_lane func_hi") == 3


def test_skewed_tree_fails(tmp_path):
    status, output = check(tmp_path, f"CLOCK_TREE_DB={CASES}/skewed.def")
    assert status != 0
    assert "FAIL  clock tree tiadc_lane func_hi SS" in output


@pytest.mark.parametrize("setting, reason", [
    (f"CLOCK_TREE_DB={CASES}/absent.def", "layout tests/cases/clock_tree/absent.def not found"),
    (f"CLOCK_TREE_SPEF={CASES}/absent.spef", "parasitics tests/cases/clock_tree/absent.spef not found"),
])
def test_missing_input_fails(tmp_path, setting, reason):
    settings = [setting] if "CLOCK_TREE_DB" in setting else [f"CLOCK_TREE_DB={CASES}/balanced.def", setting]
    status, output = check(tmp_path, *settings)
    assert status != 0
    assert reason in output
