# ----------------------------------------------------------------------------
# test_checks.py  Floorplan target check on small lane layouts
# ----------------------------------------------------------------------------

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "targets"


def run_targets(layout):
    result = subprocess.run(
        [sys.executable, str(ROOT / "checks" / "floorplan_targets.py"), "tiadc_lane",
         str(CASES / layout), str(CASES / "config.mk"), "--stage", "place"],
        capture_output=True, text=True, cwd=ROOT, timeout=120)
    verdicts = {name: state for state, name in re.findall(r"^(PASS|FAIL)\s+(\S+)", result.stdout, re.M)}
    return result.returncode, verdicts, result.stdout


def test_good_layout_meets_every_target():
    code, verdicts, output = run_targets("good.def")
    assert code == 0, output
    assert len(verdicts) == 9, output
    assert set(verdicts.values()) == {"PASS"}, output


def test_port_clocked_flop_needs_no_scan_twin():
    code, verdicts, output = run_targets("good.def")
    assert "1 more on a clock port" in output, output


def test_bad_layout_fails_its_targets():
    code, verdicts, output = run_targets("bad.def")
    assert code == 1, output
    failed = sorted(name for name, state in verdicts.items() if state == "FAIL")
    assert failed == ["all_placed", "lane_pin_sides", "lane_port_order", "lane_utilization",
                      "pin_layers", "scan_flops"], output


def test_unreadable_layout_fails(tmp_path):
    broken = tmp_path / "broken.def"
    broken.write_text("DESIGN tiadc_lane ;\n")
    code, verdicts, output = run_targets(broken)
    assert code == 1, output
    assert verdicts == {"readable": "FAIL"}, output


def run_chains(layout, chains):
    result = subprocess.run(
        [sys.executable, str(ROOT / "checks" / "floorplan_targets.py"), "tiadc_lane",
         str(CASES / layout), str(CASES / "config.mk"), "--stage", "place", "--chains", str(chains)],
        capture_output=True, text=True, cwd=ROOT, timeout=120)
    verdicts = {name: state for state, name in re.findall(r"^(PASS|FAIL)\s+(\S+)", result.stdout, re.M)}
    return result.returncode, verdicts, result.stdout


def test_chain_traced_through_nets():
    code, verdicts, output = run_chains("chains.def", 1)
    assert verdicts.get("scan_chains") == "PASS", output
    assert "lengths 2" in output, output


def test_cut_chain_fails():
    code, verdicts, output = run_chains("chain_cut.def", 1)
    assert code == 1, output
    assert verdicts.get("scan_chains") == "FAIL", output
