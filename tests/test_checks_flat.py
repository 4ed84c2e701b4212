# ----------------------------------------------------------------------------
# test_checks_flat.py  Flat timing check fails on bad input
# ----------------------------------------------------------------------------

import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/flat"

# ----------------------------------------------------------------------------
# Parasitics of the small two-lane top
# ----------------------------------------------------------------------------
HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "none"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
{ports}

"""

LANE_PORTS = ["clk_hi I", "data_in I", "data_out O"]
LANE_NETS = [
    ("clk_hi", ("*P", "clk_hi", "I"), [("*I", "stage:CLK", "I")]),
    ("data_in", ("*P", "data_in", "I"), [("*I", "in_buffer:A", "I")]),
    ("d", ("*I", "in_buffer:Y", "O"), [("*I", "stage:D", "I")]),
    ("q", ("*I", "stage:QN", "O"), [("*I", "out_buffer:A", "I")]),
    ("data_out", ("*I", "out_buffer:Y", "O"), [("*P", "data_out", "O")]),
]
TOP_PORTS = ["clk I", "a I", "y O"]
TOP_NETS = [
    ("clk", ("*P", "clk", "I"), [("*I", "launch:CLK", "I"), ("*I", "capture:CLK", "I"),
                                 ("*I", "u_lane0:clk_hi", "I"), ("*I", "u_lane1:clk_hi", "I")]),
    ("a", ("*P", "a", "I"), [("*I", "launch:D", "I")]),
    ("first", ("*I", "launch:QN", "O"), [("*I", "u_lane0:data_in", "I")]),
    ("middle", ("*I", "u_lane0:data_out", "O"), [("*I", "u_lane1:data_in", "I")]),
    ("last", ("*I", "u_lane1:data_out", "O"), [("*I", "capture:D", "I")]),
    ("q", ("*I", "capture:QN", "O"), [("*I", "out_buffer:A", "I")]),
    ("y", ("*I", "out_buffer:Y", "O"), [("*P", "y", "O")]),
]


def spef(design, ports, nets):
    text = [HEADER.format(design=design, ports="\n".join(ports))]
    for name, driver, loads in nets:
        pins = [driver] + loads
        text.append(f"*D_NET {name} 0.002\n*CONN")
        text.extend(f"{kind} {pin} {direction}" for kind, pin, direction in pins)
        text.append("*CAP")
        text.extend(f"{index} {pin[1]} {0.002 / len(pins):.6f}" for index, pin in enumerate(pins, 1))
        text.append("*RES")
        text.extend(f"{index} {driver[1]} {load[1]} 20.0" for index, load in enumerate(loads, 1))
        text.append("*END\n")
    return "\n".join(text)


SPEFS = {
    "lane": spef("tiadc_lane", LANE_PORTS, LANE_NETS),
    "top": spef("tiadc_top", TOP_PORTS, TOP_NETS),
    # the lane's net q left out
    "lane_missing_net": spef("tiadc_lane", LANE_PORTS, [net for net in LANE_NETS if net[0] != "q"]),
    # a net that the lane's netlist does not have
    "lane_wrong_net": spef("tiadc_lane", LANE_PORTS,
                           [("q_renamed",) + net[1:] if net[0] == "q" else net for net in LANE_NETS]),
    # parasitics of another design
    "lane_other_design": spef("tiadc_other", LANE_PORTS, LANE_NETS),
}


def check(tmp_path, lane_spef="lane", top_spef="top", *settings):
    """Run the check on the small two-lane top; parasitics go in per corner."""
    folders = {}
    for name, source in (("lane", lane_spef), ("top", top_spef)):
        folders[name] = tmp_path / name
        folders[name].mkdir()
        if source:
            for corner in ("SS", "FF"):
                (folders[name] / f"{corner}.spef").write_text(SPEFS[source])
    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/flat.mk", "check-flat",
                             "FLAT_TOP_NETLIST=tests/cases/flat/top.v",
                             "FLAT_LANE_NETLIST=tests/cases/flat/lane.v",
                             f"FLAT_TOP_SPEF_DIR={folders['top']}", f"FLAT_LANE_SPEF_DIR={folders['lane']}",
                             "FLAT_LANES=u_lane0 u_lane1", "FLAT_MODES=func_hi",
                             "FLAT_SDC_DIR=tests/cases/flat", "FLAT_LANE_SDC=tests/cases/flat/lanes.sdc",
                             f"FLAT_DIR={tmp_path / 'run'}", *settings],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout


def test_good_design_passes(tmp_path):
    status, output = check(tmp_path)
    assert status == 0, output
    assert "PASS  flat timing func_hi SS setup" in output
    assert "PASS  flat timing func_hi FF hold" in output
    assert "FIGURE flat_func_hi_SS_setup_crossing_wns_ps" in output


@pytest.mark.parametrize("lane_spef, reason", [
    ("lane_missing_net", "u_lane0, u_lane1: 1 nets without parasitics, such as stage/QN"),
    ("lane_wrong_net", "reader warnings"),
    ("lane_other_design", "is extracted from 'tiadc_other', not tiadc_lane"),
])
def test_bad_lane_parasitics_fail(tmp_path, lane_spef, reason):
    status, output = check(tmp_path, lane_spef)
    assert status != 0
    assert reason in output


def test_missing_top_parasitics_fail(tmp_path):
    status, output = check(tmp_path, "lane", None)
    assert status != 0
    assert "top/SS.spef not found" in output


def test_missing_lane_instance_fails(tmp_path):
    status, output = check(tmp_path, "lane", "top", "FLAT_LANES=u_lane0 u_lane2")
    assert status != 0
    assert "the top has no lane instance u_lane2" in output


def test_negative_slack_fails(tmp_path):
    status, output = check(tmp_path, "lane", "top", "FLAT_SDC_DIR=tests/cases/flat/tight")
    assert status != 0
    assert "FAIL  flat timing: setup slack" in output
