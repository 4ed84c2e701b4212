# ----------------------------------------------------------------------------
# test_checks_hold_buffers.py  Hold buffer count on small layouts
# ----------------------------------------------------------------------------

import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = "tests/cases/hold_buffers"


def check(layout):
    environment = dict(os.environ, HOLD_BUFFERS_LEFS=f"{CASES}/lane.lef")
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/checks.mk", "check-hold-buffers",
                             f"HOLD_BUFFERS_DB={CASES}/{layout}", "CHECK_THREADS=1"],
                            cwd=ROOT, env=environment, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


def test_every_interface_is_counted():
    status, output = check("good.def")
    assert status == 0, output
    figures = dict(re.findall(r"^FIGURE hold_buffers_(\w+) (\d+)$", output, re.M))
    assert figures == {"total": "14", "lane_fifo_write": "2", "fifo_write_other": "1", "converter_lanes": "1",
                       "fifo_read_dsp": "2", "dsp_bus": "1", "apb_pclk": "1", "capture": "1", "scan_fifo_write": "1",
                       "scan": "3", "other": "1"}, output
    assert "hold buffers 14 in 13 chains, longest chain 2 buffers" in output
    assert "PASS  hold buffers: 14 classified" in output


@pytest.mark.parametrize("layout, reason", [
    ("absent.def", "layout tests/cases/hold_buffers/absent.def not found"),
    ("none.def", "no hold buffer"),
    ("untimed.def", "hold1 (BUFx2_ASAP7_75t_R, source NONE)"),
    ("unknown.def", "1 of 1 buffers reach no known interface"),
    ("crossed.def", "unclassified hold1  starts lane_out:0  endpoints fifo_write:1"),
])
def test_bad_layout_fails(layout, reason):
    status, output = check(layout)
    assert status != 0, output
    assert reason in output, output
    assert "PASS" not in output
