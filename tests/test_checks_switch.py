# ----------------------------------------------------------------------------
# test_checks_switch.py  Clock switch check fails on bad input
# ----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/switch"
REPORT = ROOT / "checks/switch_report.py"


def judge(name, *options):
    result = subprocess.run([sys.executable, str(REPORT), "--switches", "2", *options, str(CASES / name)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


# ----------------------------------------------------------------------------
# Log judge
# ----------------------------------------------------------------------------
def test_good_log_passes():
    status, output = judge("good.txt")
    assert status == 0, output
    assert "FIGURE switch_min_pulse_ps 444" in output


@pytest.mark.parametrize("name, reason", [
    ("short_pulse.txt", "shortest out_clk phase 350 ps"),
    ("slow_stop.txt", "old clock ran 5 cycles"),
    ("truncated.txt", "no SUMMARY line"),
    ("garbled.txt", "not understood"),
])
def test_bad_log_fails(name, reason):
    status, output = judge(name)
    assert status == 1
    assert reason in output


def test_time_out_fails():
    status, output = judge("good.txt", "--status", "124")
    assert status == 1
    assert "timed out" in output


def test_missing_log_fails():
    status, output = judge("absent.txt")
    assert status == 1
    assert "unreadable" in output


def test_too_few_switches_fail():
    result = subprocess.run([sys.executable, str(REPORT), str(CASES / "good.txt")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "50 needed" in result.stdout


# ----------------------------------------------------------------------------
# Whole check on stand-in lanes
# ----------------------------------------------------------------------------
# Each stand-in netlist runs through the same make target as the lane.
@pytest.mark.parametrize("netlist, reason", [
    ("glitch_lane.v", "shortest out_clk phase"),
    ("slow_lane.v", "old clock ran 5 cycles"),
])
def test_bad_switch_fails(tmp_path, netlist, reason):
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/checks.mk", "check-switch",
                             f"SWITCH_NETLIST=tests/cases/switch/{netlist}", f"SWITCH_DIR={tmp_path}",
                             "SWITCH_COUNT=4"],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode != 0
    assert reason in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/checks.mk", "check-switch",
                             "SWITCH_NETLIST=tests/cases/switch/absent.v", f"SWITCH_DIR={tmp_path}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode != 0


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def test_cell_without_model_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "checks/cell_models.py"), "--out", str(tmp_path / "cells.v"),
                             str(ROOT / "tests/cases/cell_models/unknown_cell.v")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "DELAYx9_ASAP7_75t_L" in result.stdout
    assert not (tmp_path / "cells.v").exists()


def test_cell_models_renamed_for_each_vt(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "checks/cell_models.py"), "--out", str(tmp_path / "cells.v"),
                             str(CASES / "slow_lane.v"), str(ROOT / "tests/cases/vt_share/good.v")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "cells.v").read_text()
    for name in ("ICGx2_ASAP7_75t_L", "AND2x2_ASAP7_75t_SL", "XOR2x2_ASAP7_75t_R"):
        assert f"module {name} " in text
