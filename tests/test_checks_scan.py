# ----------------------------------------------------------------------------
# test_checks_scan.py  Scan shift check fails on bad input
# ----------------------------------------------------------------------------

import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = "tests/cases/scan"
SCRIPT = ROOT / "checks/scan_chains.py"


def check(tmp_path, netlist, *settings):
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/scan.mk", "check-scan-lane",
                             f"SCAN_LANE_NETLIST={CASES}/{netlist}", f"SCAN_DIR={tmp_path}", *settings],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout


# ----------------------------------------------------------------------------
# Trace and shift
# ----------------------------------------------------------------------------
def test_good_chains_pass(tmp_path):
    status, output = check(tmp_path, "good.v", f"SCAN_LANE_EXPECT={CASES}/lengths.txt")
    assert status == 0, output
    assert "FIGURE scan_chains 2" in output
    assert "FIGURE scan_chain_lengths 3,2" in output
    assert "FIGURE scan_random_input_bits 2" in output
    assert "held low: clk_hi clk_lo" in output
    assert "PASS  scan shift" in output


def test_data_input_into_chain_fails(tmp_path):
    # adc_data[1] opens the last flop's D input while scan_en is 1
    status, output = check(tmp_path, "leak.v")
    assert status != 0
    assert "PASS  scan trace" in output
    assert "wrong and 0 unknown bits at scan_out[1]" in output


def test_missing_clock_port_fails(tmp_path):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"clocks": [{"port": "clk_hi"}, {"port": "clk_mid"}]}))
    result = subprocess.run([sys.executable, str(SCRIPT), "trace", "--top", "tiadc_lane", "--design", str(design),
                             "--chains", str(tmp_path / "chains.json"), "--harness", str(tmp_path / "harness.sv"),
                             f"{CASES}/good.v"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert "has no input port clk_mid" in result.stdout


def test_missing_design_description_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "trace", "--top", "tiadc_lane",
                             "--design", str(tmp_path / "absent.json"), "--chains", str(tmp_path / "chains.json"),
                             "--harness", str(tmp_path / "harness.sv"), f"{CASES}/good.v"],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert "design description" in result.stdout


def test_cut_link_fails(tmp_path):
    status, output = check(tmp_path, "cut_link.v")
    assert status != 0
    assert "chain from scan_in[0] ends after f0_reg[0]" in output


def test_unclocked_flop_fails(tmp_path):
    status, output = check(tmp_path, "wrong_clock.v")
    assert status != 0
    assert "chain 0: pattern came back after -1 clocks, not 3" in output


def test_wrong_expected_length_fails(tmp_path):
    status, output = check(tmp_path, "good.v", f"SCAN_LANE_EXPECT={CASES}/wrong_length.txt")
    assert status != 0
    assert "chain 1: 2 flops traced, 3 expected" in output


def test_missing_netlist_fails(tmp_path):
    status, output = check(tmp_path, "absent.v")
    assert status != 0
    assert "netlist tests/cases/scan/absent.v not found" in output


# ----------------------------------------------------------------------------
# Log judge
# ----------------------------------------------------------------------------
def judge(tmp_path, log_text, status=0):
    chains = tmp_path / "chains.json"
    chains.write_text(json.dumps({"top": "tiadc_lane", "chains": [
        {"chain": 0, "length": 3}, {"chain": 1, "length": 2}],
        "inputs": {"random_ports": ["adc_data"], "random_bits": 2, "held": ["clk_hi"]}}))
    log = tmp_path / "shift.log"
    log.write_text(log_text)
    result = subprocess.run([sys.executable, str(SCRIPT), "judge", "--status", str(status),
                             "--chains", str(chains), str(log)], capture_output=True, text=True)
    return result.returncode, result.stdout


GOOD_LOG = ("SHIFT INPUTS random 2 bits changes 85 cycles 85\n"
            "CHAIN 0 in 0 out 0 expected 3 measured 3 errors 0 unknown 0\n"
            "CHAIN 1 in 1 out 1 expected 2 measured 2 errors 0 unknown 0\n"
            "SHIFT DONE 2 chains 85 cycles 0 failed\n")


def test_good_log_passes(tmp_path):
    status, output = judge(tmp_path, GOOD_LOG)
    assert status == 0, output


@pytest.mark.parametrize("text, status, reason", [
    (GOOD_LOG.replace("SHIFT DONE 2 chains 85 cycles 0 failed\n", ""), 0, "no SHIFT DONE line"),
    (GOOD_LOG.replace("CHAIN 1 in 1 out 1 expected 2 measured 2 errors 0 unknown 0\n", ""), 0,
     "chain 1 has no result"),
    (GOOD_LOG.replace("measured 2 errors 0", "measured 4 errors 0"), 0, "came back after 4 clocks, not 2"),
    (GOOD_LOG.replace("CHAIN 1 in", "CHAIN one in"), 0, "not understood"),
    (GOOD_LOG, 124, "timed out"),
    (GOOD_LOG.replace("SHIFT INPUTS random 2 bits changes 85 cycles 85\n", ""), 0, "no SHIFT INPUTS line"),
    (GOOD_LOG.replace("changes 85", "changes 0"), 0, "functional inputs changed 0 times"),
    (GOOD_LOG.replace("random 2 bits", "random 1 bits"), 0, "bench drove 1 functional input bits"),
    (GOOD_LOG.replace("random 2 bits changes", "random two bits changes"), 0, "not understood"),
])
def test_bad_log_fails(tmp_path, text, status, reason):
    result, output = judge(tmp_path, text, status)
    assert result == 1
    assert reason in output


# ----------------------------------------------------------------------------
# Chains in a placed layout
# ----------------------------------------------------------------------------
def targets(layout, *options):
    result = subprocess.run([sys.executable, str(ROOT / "checks/floorplan_targets.py"), "tiadc_lane",
                             f"tests/cases/targets/{layout}", "tests/cases/targets/config.mk", "--stage", "place",
                             *options], cwd=ROOT, capture_output=True, text=True, timeout=120)
    verdicts = {name: state for state, name in re.findall(r"^(PASS|FAIL)\s+(\S+)", result.stdout, re.M)}
    return verdicts, result.stdout


def test_chain_through_lockup_latch():
    verdicts, output = targets("chain_lockup.def", "--chains", "1", "--longest", "2")
    assert verdicts.get("scan_chains") == "PASS", output
    assert verdicts.get("scan_chain_longest") == "PASS", output
    assert "lengths 2" in output


def test_chain_longer_than_limit_fails():
    verdicts, output = targets("chains.def", "--chains", "1", "--longest", "1")
    assert verdicts.get("scan_chain_longest") == "FAIL", output
    assert "longest chain 2 flops, limit 1" in output


def test_cut_chain_has_no_longest():
    verdicts, output = targets("chain_cut.def", "--longest", "2")
    assert verdicts.get("scan_chain_longest") == "FAIL", output
    assert "no chain traced" in output
