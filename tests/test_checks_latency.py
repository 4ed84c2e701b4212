# ----------------------------------------------------------------------------
# test_checks_latency.py  Latency check fails on bad input
# ----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/latency"
SCRIPT = ROOT / "checks/latency_report.py"


def run(lane, top):
    command = [sys.executable, str(SCRIPT), "--lane", *[str(CASES / name) for name in lane],
               "--top", *[str(CASES / name) for name in top]]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_equal_lanes_pass():
    status, output = run(["lane_hi.txt", "lane_lo.txt"], ["top_hi.txt", "top_lo.txt"])
    assert status == 0, output


@pytest.mark.parametrize("lane, top, reason", [
    (["lane_hi.txt", "lane_lo_slow.txt"], ["top_hi.txt", "top_lo.txt"], "lane latency 8 cycles at the lo rate"),
    (["lane_hi.txt", "lane_lo.txt"], ["top_hi.txt", "top_lo_unequal.txt"], "differ by 1333 ps"),
    (["lane_hi.txt", "lane_lo.txt"], ["top_hi_missing.txt", "top_lo.txt"], "for lanes 7"),
    (["lane_hi.txt"], ["top_hi.txt", "top_lo.txt"], "no lane latency at the lo rate"),
    (["lane_hi.txt", "absent.txt"], ["top_hi.txt", "top_lo.txt"], "log unreadable"),
])
def test_bad_figures_fail(lane, top, reason):
    status, output = run(lane, top)
    assert status == 1
    assert reason in output
