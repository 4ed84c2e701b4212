# ----------------------------------------------------------------------------
# test_checks_xcheck.py  Four-state reset check fails on bad input
# ----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/xcheck"
REPORT = ROOT / "checks/xcheck_report.py"


def judge(name, *options):
    result = subprocess.run([sys.executable, str(REPORT), *options, "tiadc_lane", str(CASES / name)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_log_passes():
    status, output = judge("good.txt")
    assert status == 0, output
    assert "out_data     unknown in 1 samples (qualified data, not judged)" in output


@pytest.mark.parametrize("name, reason", [
    ("unknown_control.txt", "control output out_valid unknown"),
    ("missing_watch.txt", "cfg_ack is not watched"),
    ("truncated.txt", "no samples line"),
    ("absent.txt", "unreadable"),
])
def test_bad_log_fails(name, reason):
    status, output = judge(name)
    assert status == 1
    assert reason in output


def test_time_out_fails():
    status, output = judge("good.txt", "--status", "124")
    assert status == 1
    assert "timed out" in output


def test_unreset_output_fails(tmp_path):
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/checks.mk", "check-xcheck-lane",
                             "XCHECK_LANE_FILES=tests/cases/xcheck/unreset_lane.sv", f"XCHECK_DIR={tmp_path}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode != 0
    assert "control output adc_index unknown" in result.stdout
