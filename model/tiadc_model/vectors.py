# ----------------------------------------------------------------------------
# vectors.py  Lane testbench vectors from the cycle-exact model
# ----------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

from . import lane as lanemod
from .converter import Converter, ConverterPorts, pack_ports
from .lane import Lane
from .selector import pack_index

TAIL_LINES = 256
OP_END     = 0
OP_WRITE   = 1
OP_READ    = 2
OP_ENABLE  = 3

# enable driven after edge k is seen by the selector at edge k+4 (three flops)
ENABLE_DELAY = 4


@dataclass
class Scenario:
    name: str
    lane_id: int
    observed: int
    check_lines: int
    converter: dict
    setup: list = field(default_factory=list)
    idle_seed: int = 7
    events: list = field(default_factory=list)


def write(address, data):
    return (OP_WRITE, address, data & 0xFFFFFFFF)


def read(address):
    return (OP_READ, address, None)


def at(line, op, address=0, data=0):
    """Event driven after edge line: a register write request or the enable level."""
    return (line, op, address, data & 0xFFFFFFFF)


def gap_words(first, count=1):
    """Enable low long enough to leave out_data lines first..first+count-1 invalid."""
    line = first - ENABLE_DELAY - lanemod.OUT_DELAY
    return [at(line, OP_ENABLE, 0, 0), at(line + count, OP_ENABLE, 0, 1)]


def calibration(first, on):
    """CTRL write that starts or stops accumulation with the word on out_data line first."""
    return [at(first, OP_WRITE, lanemod.CTRL, 0xF if on else 0xE)]


SCENARIOS = {
    "step8": Scenario(
        name="step8", lane_id=3, observed=8, check_lines=3000,
        converter=dict(amplitude=1800.0, frequency=0.1234567, phase=0.3, noise=0.7,
                       offset=[12.0, -7.0, 4.0, 0.0, -3.0, 9.0, -15.0, 6.0, 0.0, -6.0],
                       gain=[0.010, 0.0, -0.008, 0.005, 0.0, -0.012, 0.0, 0.003, 0.0, 0.0],
                       skew=[0.02, 0.0, -0.015, 0.0, 0.01, 0.0, 0.0, -0.02, 0.0, 0.005],
                       seed=11),
        setup=[write(lanemod.CTRL, 0x0), write(lanemod.OFFSET_BASE + 2, 0x00100000),
               write(lanemod.GAIN_BASE + 5, 0x00300000), write(lanemod.GAIN_BASE + 6, 0xFFD00000),
               write(lanemod.TRIM_BASE + 7, 0x84), write(lanemod.STEP, 3), read(lanemod.STEP),
               write(lanemod.STEP, 8), write(lanemod.SKEW_BLOCKS, 2), write(lanemod.SKEW_DB, 0x400),
               read(lanemod.OFFSET_BASE + 2), read(lanemod.GAIN_BASE + 6), read(lanemod.INFO),
               write(lanemod.CTRL, 0xF), write(lanemod.OFFSET_BASE + 3, 0x123),
               read(lanemod.OFFSET_BASE + 3), read(lanemod.TRIM_BASE + 7), read(lanemod.CTRL)]),
    "obs4": Scenario(
        name="obs4", lane_id=5, observed=4, check_lines=2500,
        converter=dict(amplitude=1500.0, frequency=0.0713, phase=1.1, noise=0.7,
                       offset=[-10.0, 5.0, 0.0, 8.0, 0.0, -4.0, 0.0, 0.0, 13.0, -9.0],
                       gain=[0.0, 0.008, 0.0, -0.010, 0.0, 0.0, 0.006, 0.0, -0.004, 0.0],
                       skew=[0.0, -0.02, 0.0, 0.0, 0.015, 0.0, -0.01, 0.0, 0.0, 0.02],
                       seed=12),
        setup=[write(lanemod.CTRL, 0x0), write(lanemod.STEP, 8), write(lanemod.SKEW_BLOCKS, 2),
               write(lanemod.SKEW_DB, 0x200), read(lanemod.INFO), read(lanemod.SKEW_DB),
               write(lanemod.CTRL, 0xF)]),
    "plain": Scenario(
        name="plain", lane_id=0, observed=8, check_lines=2500,
        converter=dict(amplitude=2040.0, frequency=0.2107, phase=2.0, noise=0.7,
                       offset=[3.0, -2.0, 1.0, 0.0, 5.0, 0.0, -4.0, 0.0, 2.0, -1.0],
                       gain=[0.004, 0.0, -0.003, 0.0, 0.0, 0.002, 0.0, -0.005, 0.0, 0.0],
                       skew=[0.0, 0.01, 0.0, -0.01, 0.0, 0.0, 0.0, 0.0, 0.005, 0.0],
                       seed=13),
        setup=[read(lanemod.INFO), read(lanemod.STEP), read(lanemod.CTRL),
               read(lanemod.SKEW_BLOCKS), read(lanemod.SKEW_DB), read(lanemod.TRIM_BASE + 9)]),
    "gaps": Scenario(
        name="gaps", lane_id=6, observed=8, check_lines=1100,
        converter=dict(amplitude=1700.0, frequency=0.1618, phase=0.7, noise=0.7,
                       offset=[-6.0, 11.0, 0.0, -3.0, 7.0, 0.0, 5.0, -12.0, 0.0, 2.0],
                       gain=[0.006, -0.01, 0.0, 0.0, 0.004, 0.009, 0.0, -0.006, 0.0, 0.0],
                       skew=[0.02, 0.0, -0.02, 0.0, 0.0, 0.015, 0.0, 0.0, -0.015, 0.0],
                       seed=14),
        setup=[write(lanemod.CTRL, 0x0), write(lanemod.STEP, 8), write(lanemod.SKEW_BLOCKS, 2),
               write(lanemod.SKEW_DB, 0x300), write(lanemod.CTRL, 0xF)],
        events=gap_words(132) + gap_words(188) + gap_words(245)
        + calibration(307, 0) + calibration(332, 1) + calibration(387, 0) + calibration(412, 1)
        + calibration(468, 0) + [at(482, OP_WRITE, lanemod.OFFSET_BASE + 4, 0x00A00000),
                                 at(502, OP_WRITE, lanemod.TRIM_BASE + 2, 0x86)]
        + calibration(522, 1) + gap_words(569, 40) + [at(572, OP_WRITE, lanemod.STEP, 9)]
        + gap_words(641)),
}


@dataclass
class Trace:
    cfg: list
    adc_data: list
    adc_index: list
    adc_trim: list
    out_data: list
    out_valid: list
    commits: list
    model: object = None


def snapshot(model, edge):
    return [edge] + [v & 0xFFFFFFFF for v in model.cal.offset] + \
        [v & 0xFFFFFFFF for v in model.cal.gain] + list(model.cal.trim) + [model.commits & 0xFF]


def run_scenario(scenario, lines=None):
    """Replay the set-up, enable at edge 0 and run the lane with its converter."""
    lines = scenario.check_lines + TAIL_LINES if lines is None else lines
    model = Lane(scenario.lane_id, scenario.observed)
    cfg = []
    for op, address, data in scenario.setup:
        if op == OP_WRITE:
            model.write(address, data)
            cfg.append((op, address, data))
        else:
            cfg.append((op, address, model.read(address)))

    ports = ConverterPorts(Converter(**scenario.converter), seed=scenario.idle_seed)
    trace = Trace(cfg, [], [], [], [], [], [snapshot(model, 0)], model)
    driven = [0] * 10
    enable = 1
    enable_line = deque([1] * ENABLE_DELAY, maxlen=ENABLE_DELAY)
    events = sorted(scenario.events)
    for edge in range(lines):
        commits = model.commits
        out = model.edge(driven, enable=enable_line[0])
        if model.commits != commits:
            trace.commits.append(snapshot(model, edge))
        for line, op, address, data in events:
            if line == edge and op == OP_WRITE:
                model.request(address, data)
            elif line == edge and op == OP_ENABLE:
                enable = data & 1
        enable_line.append(enable)
        ports.observe(edge, out.adc_index, out.adc_trim)
        driven = ports.drive(edge)
        trace.adc_data.append(pack_ports(driven))
        trace.adc_index.append(pack_index(out.adc_index))
        trace.adc_trim.append(pack_ports(out.adc_trim, 8))
        trace.out_data.append(pack_ports(out.out_data))
        trace.out_valid.append(out.out_valid)
    return trace


def write_scenario(scenario, directory, command):
    trace = run_scenario(scenario)
    directory = Path(directory) / scenario.name
    directory.mkdir(parents=True, exist_ok=True)
    header = f"// generated by: {command} (scenario {scenario.name}); do not edit\n"

    def dump(name, values, digits):
        with open(directory / name, "w") as stream:
            stream.write(header)
            for value in values:
                stream.write(f"{value:0{digits}x}\n")

    lines = len(trace.adc_data)
    config = [scenario.check_lines, lines, scenario.lane_id, scenario.observed, len(trace.cfg),
              len(trace.commits) - 1, len(scenario.events), 0]
    dump("config.hex", config, 8)
    if scenario.events:
        dump("events.hex", [(line << 44) | (op << 40) | (address << 32) | data
                            for line, op, address, data in sorted(scenario.events)] + [OP_END << 40], 16)
    dump("cfg.hex", [(op << 40) | (address << 32) | data for op, address, data in trace.cfg]
         + [OP_END << 40], 11)
    dump("adc_data.hex", trace.adc_data, 30)
    dump("adc_index.hex", trace.adc_index, 8)
    dump("adc_trim.hex", trace.adc_trim, 20)
    dump("out_data.hex", trace.out_data, 24)
    dump("out_valid.hex", trace.out_valid, 1)
    dump("commits.hex", [v for record in trace.commits for v in record], 8)
    return trace
