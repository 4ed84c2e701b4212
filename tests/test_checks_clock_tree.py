# ----------------------------------------------------------------------------
# test_checks_clock_tree.py  Clock tree check fails on bad input
# ----------------------------------------------------------------------------

import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = "tests/cases/clock_tree"


# The grade is 9 unless a test names it, whatever the caller's environment holds.
def check(tmp_path, *settings, sdc="small.sdc"):
    grade = [] if any(setting.startswith("SPEED_GRADE=") for setting in settings) else ["SPEED_GRADE=9"]
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/checks.mk", "check-clock-tree",
                             f"CLOCK_TREE_SDC={CASES}/{sdc}", "CLOCK_TREE_MODES=func_hi",
                             f"CLOCK_TREE_DIR={tmp_path}", *grade, *settings],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout


def phase_rows(output):
    rows = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 8 and fields[1] in ("switch", "out_clk", "registers"):
            rows.setdefault(fields[1], []).append(fields)
    return rows


def test_balanced_tree_passes(tmp_path):
    status, output = check(tmp_path, f"CLOCK_TREE_DB={CASES}/balanced.def")
    assert status == 0, output
    assert output.count("PASS  clock tree tiadc_lane func_hi") == 3
    rows = phase_rows(output)
    assert [len(rows.get(place, [])) for place in ("switch", "out_clk", "registers")] == [3, 3, 3], output
    for place, place_rows in rows.items():
        for fields in place_rows:
            high, low, floor = (float(value) for value in fields[2:5])
            assert 400.0 < high < 450.0 and 400.0 < low < 450.0 and floor == 400.0
            assert fields[6] == ("report" if place == "registers" else "PASS")
    assert "FIGURE clock_phase_min_ps_ADC_HI_func_hi_SS" in output
    assert "FIGURE clock_phase_loss_ps_ADC_HI_OUT_func_hi_FF" in output
    assert "FIGURE clock_register_phase_min_ps_ADC_HI_func_hi_SS" in output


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


# The port's own phase is 380 ps high or 369 ps low, under the 400 ps floor of
# grade 9 and over the 360 ps floor of grade 10.
@pytest.mark.parametrize("sdc", ["short_high.sdc", "short_low.sdc"])
def test_short_phase_fails_at_grade_9(tmp_path, sdc):
    status, output = check(tmp_path, f"CLOCK_TREE_DB={CASES}/balanced.def", "CLOCK_TREE_CORNERS=SS",
                           "SPEED_GRADE=9", sdc=sdc)
    assert status != 0
    assert "FAIL  clock tree tiadc_lane func_hi SS" in output
    rows = phase_rows(output)
    assert [fields[6] for place in ("switch", "out_clk", "registers") for fields in rows[place]] == \
        ["FAIL", "FAIL", "report"]


@pytest.mark.parametrize("sdc", ["short_high.sdc", "short_low.sdc"])
def test_short_phase_passes_at_grade_10(tmp_path, sdc):
    status, output = check(tmp_path, f"CLOCK_TREE_DB={CASES}/balanced.def", "CLOCK_TREE_CORNERS=SS",
                           "SPEED_GRADE=10", sdc=sdc)
    assert status == 0, output
    assert "phase of the switched clocks, grade 10" in output


def test_high_phase_follows_waveform(tmp_path):
    status, output = check(tmp_path, f"CLOCK_TREE_DB={CASES}/balanced.def", "CLOCK_TREE_CORNERS=SS",
                           "SPEED_GRADE=10", sdc="short_high.sdc")
    assert status == 0, output
    switch = phase_rows(output)["switch"][0]
    assert 370.0 < float(switch[2]) <= 380.0
    assert 500.0 < float(switch[3]) <= 508.9


@pytest.mark.parametrize("design, sdc, reason", [
    ("no_switch.def", "small.sdc", "clock switch output u_clock_switch.u_test_mux.u_mux not found"),
    ("balanced.def", "test_mode.sdc", "u_clock_switch.u_test_mux.u_mux/Y carries 0 clocks"),
    ("balanced.def", "test_mode.sdc", "out_clk: ADC_HI_OUT shows no insertion from its master clock"),
])
def test_unreadable_phase_fails(tmp_path, design, sdc, reason):
    status, output = check(tmp_path, f"CLOCK_TREE_DB={CASES}/{design}", "CLOCK_TREE_CORNERS=SS", sdc=sdc)
    assert status != 0
    assert reason in output
