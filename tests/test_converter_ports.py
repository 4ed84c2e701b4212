# ----------------------------------------------------------------------------
# test_converter_ports.py  Converter port abutment check on small layouts
# ----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/converter_ports"
SCRIPT = ROOT / "checks/converter_ports.py"

# Two lanes with one bit of index and trim and two of data: 6 ports each
SMALL = ["--lanes", "2", "--data-bits", "2", "--index-bits", "1", "--trim-bits", "1"]


def run(top="top.def", lef="lane.lef", lane="lane.def", extra=()):
    paths = [CASES / name if isinstance(name, str) else name for name in (top, lef, lane)]
    result = subprocess.run(
        [sys.executable, str(SCRIPT), str(paths[0]), "--lane-lef", str(paths[1]),
         "--lane-def", str(paths[2]), *SMALL, *extra],
        capture_output=True, text=True, cwd=ROOT, timeout=120)
    return result.returncode, result.stdout


def test_good_layout_passes():
    status, output = run()
    assert status == 0, output
    assert output.splitlines()[-1] == "PASS  converter ports: 12 ports abut their lane pins"
    assert "zero-length pin accesses within the pin shapes 1" in output
    assert "clk_hi reaches ICGx2_ASAP7_75t_L u_clock_switch.u_gate_a.u_icg/CLK" in output


@pytest.mark.parametrize("top, lane, fault, verdict", [
    ("extra_load.def", "lane.def", "nets      adc0_data[0]: net adc0_data[0] also joins port_buffer_0 A",
     "1 of 12 ports fail (nets 1)"),
    ("routed.def", "lane.def", "wiring    adc1_index[0]: wire 1.056 um on M4 M5 in 2 segments, vias 1",
     "1 of 12 ports fail (wiring 1)"),
    ("misplaced.def", "lane.def", "abutment  adc0_trim[0]: port shape misses u_lane0 adc_trim[0] by 0.476 um",
     "1 of 12 ports fail (abutment 1)"),
    ("missing_port.def", "lane.def", "ports     adc1_data[1]: no such port in the top",
     "1 of 12 ports fail (ports 1)"),
    ("top.def", "lane_unbuffered.def", "tiadc_lane adc_data[1]: reaches DFFHQNx1_ASAP7_75t_L u_sample[1]/D",
     "2 of 12 ports fail (buffers 1)"),
    ("top.def", "lane_clock_open.def", "tiadc_lane clk_lo: clock pin reaches no cell",
     "2 of 12 ports fail (buffers 1)"),
])
def test_bad_layout_fails(top, lane, fault, verdict):
    status, output = run(top=top, lane=lane)
    assert status == 1, output
    assert fault in output
    assert output.splitlines()[-1] == f"FAIL  converter ports: {verdict}"


@pytest.mark.parametrize("top, lef, label, reason", [
    ("truncated.def", "lane.lef", "top DEF", "NETS has no END NETS"),
    ("top.def", "truncated.lef", "lane LEF", "no END tiadc_lane"),
    ("top.def", "absent.lef", "lane LEF", "No such file"),
])
def test_unreadable_input_fails(top, lef, label, reason):
    status, output = run(top=top, lef=lef)
    assert status == 1, output
    assert f"read      {label} " in output
    assert reason in output
    assert output.splitlines()[-1] == "FAIL  converter ports: 1 of 3 inputs not read"


def test_mirrored_lane_is_placed_by_its_orientation(tmp_path):
    unmirrored = tmp_path / "unmirrored.def"
    text = (CASES / "top.def").read_text()
    unmirrored.write_text(text.replace("u_lane1 tiadc_lane + FIXED ( 12000 0 ) FN",
                                       "u_lane1 tiadc_lane + FIXED ( 12000 0 ) N"))
    status, output = run(top=unmirrored)
    assert status == 1, output
    # clk_lo sits on the lane's centre line, so mirroring leaves it in place
    assert "5 of 12 ports fail (abutment 5)" in output
    assert "adc1_clk_lo" not in output


def test_stale_abstract_fails(tmp_path):
    stale = tmp_path / "stale.lef"
    text = (CASES / "lane.lef").read_text()
    stale.write_text(text.replace("RECT  7.988 0 8.012 0.288", "RECT  8.488 0 8.512 0.288"))
    status, output = run(lef=stale)
    assert status == 1, output
    assert "abstract  tiadc_lane adc_trim[0]: abstract shape is not where the layout's pin is" in output
    assert "(abutment 2, abstract 1)" in output


def test_fault_list_is_capped():
    status, output = run(top="missing_port.def", extra=["--show", "0"])
    assert status == 1, output
    assert "ports     ... and 1 more" in output
    assert "no such port" not in output
