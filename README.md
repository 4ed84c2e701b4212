# girder-tiadc

girder-tiadc is the converter back end of an 8-channel direct-RF-sampling
receiver, built RTL to GDS in ASAP7. Eight hardened calibration lanes sit on
the south edge of the block, one over each randomized time-interleaved
converter of 10 sub-ADCs. Each lane picks the idle sub-ADCs of every slot with
an LFSR, puts the samples into time order, corrects offset and gain, estimates
offset, gain and timing skew per sub-ADC, and returns a skew trim to its
converter. The top holds the APB register file, eight alignment FIFOs, the
768-bit bus to the down-converters and a capture buffer of 12 SRAMs. Lane and
DSP clocks run at 1.125 GHz (1.25 GHz in the 10 GS/s grade) or 750 MHz, in
the modes `func_hi`, `func_lo` and `shift` on one layout.

Release 2.0 adds the 10 GS/s speed grade. The specification's grade runs the
high-rate clocks of the lanes and the DSP domain at 1.125 GHz, and the 10 GS/s
grade runs them at 1.25 GHz. The function is unchanged, and the same layout,
built at the 10 GS/s constraints, is signed off at both grades (specification,
section 2.5).

**The design is not signed off.** At release 1.3 the lane passed its whole
sign-off run (SIGNOFF PASS). The top was routed to GDS with its lanes merged,
and its whole sign-off run ended SIGNOFF OPEN: every check passed except at
the converter ports, where each port meets its lane's pin at the die edge.
The sign-off command counts the top's port budgets from the top's own
registers and reads the lanes as macros, so it finds no register behind these
ports, no buffer at them and no wire on their nets; those items stand in
`signoff/pending` as limits of the command (rows marked `tool:`), with
`make check-flat` and `make check-converter-ports` standing in. One of the
project's own checks also missed, in shift: the top's own registers saw the
scan clock 565 to 602 ps after its port at SS against a 350 ps limit, above a
floor of 554 ps that the scan distribution and the lanes' trees set
(specification, section 8.3). Release 2.0's verdicts at both grades are given
in the tables below, and each open item and its cause stands in
`signoff/pending`.

![Routed top: eight lanes on the south edge, the PLL keep-out between lanes 3 and 4, the FIFO band above the lanes, the SRAM row and the output stage at the north edge](doc/pictures/tiadc_top_routed.png)

## Targets and results

The tables give the specification's targets against the figures of the
release 2.0 run, `make signoff` on commit pending, recorded in pending. The first
table holds the 1.125 GHz grade and every figure of the layout itself, which
is the same at both grades: cells, area, routing, SLVT share, hold buffers,
scan, converter ports, mutants and coverage. The second holds the 10 GS/s
grade's runs and checks at 1.25 GHz. Runs are recorded in `runs/`
(`runs/runs.csv` and one record per deciding run). Release 1.3's figures at
the 1.125 GHz grade are in `runs/release-1.3.rst`.

| target | specification | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS in every mode | pending | release 2.0, tiadc_lane |
| lane setup, SS, routed | no negative slack | pending | tiadc_lane |
| lane hold, FF, routed | no negative slack | pending | tiadc_lane |
| lane clock insertion / skew, SS | 350 ps / 80 ps | pending | `make check-clock-tree-final` |
| lane IR drop | 1.0% (share of 2.5%) | pending | tiadc_lane |
| lane utilization, aspect | 58%, about 1:2.3 | pending | tiadc_lane |
| SLVT share | at most 32% of cells, none in flops or clock trees | pending | `make check-vt-final` |
| lane cells (synthesized) | 52,000 limit (26,000 planned) | pending | release 2.0 |
| top cells without lanes | 38,000 limit | pending | release 2.0 |
| top routing | no violation, no overflow | pending | release 2.0 |
| top hold buffers | an order of magnitude fewer than top-route-4 (25,160); none in shift on the FIFO write-pointer synchronisers (313 at release 1.2) | pending | `make check-hold-buffers` |
| top sign-off | SIGNOFF PASS in every mode | pending | tiadc_top |
| flat timing, both levels | no negative slack | pending | `make check-flat` |
| converter ports | each abuts its lane's buffered pin | pending | `make check-converter-ports` |
| DSP clock insertion / skew, SS | 350 ps / 80 ps | pending | `make check-clock-tree-final` |
| lane clocks at the FIFOs, SS | 595 ps / 100 ps | pending | `make check-clock-tree-final` |
| top's own registers in shift, SS | 350 ps / 80 ps | pending | `make check-clock-tree-final` |
| top IR drop | 1.5% (share of 2.5%), SRAMs at 3 mW | pending | tiadc_top |
| block power, TT | recorded | pending | tiadc_lane, tiadc_top |
| die area goals | lane 9,500 um2, top 156,000 um2 | pending | release 2.0 |
| scan shift simulation | a pattern through every chain | pending | `make check-scan` |
| lane samples per cycle | 8 | pending | lane bench `workload` |
| bus samples per DSP cycle | 64 | pending | top bench `workload` |
| latency, converter port to lane output | at most 7 cycles, equal across lanes | pending | `checks/latency_report.py` |
| clock-switch simulation | no pulse under 400 ps, switch within 4 cycles | pending | `make check-switch-final` |
| mutants caught | 26 of 30, 14 of 20 control | pending | release 2.0 |
| coverage | 90% lines and branches | pending | release 2.0 |
| mutant kept as equivalent | proved | pending | `make proofs` |

The 10 GS/s grade is judged on the same layout with its own limits. The
benches run at the 1.125 GHz periods in these runs too, because they do not
run clean at 0.8 ns for reasons of their own (specification, section 2.5), so
the bench rows check the cycle behaviour, and timing at 1.25 GHz rests on
static timing, flat timing and the switch simulation. The power of this grade
comes from the activity of pending, and is an estimate unless that run
clocks the high rate at 1.25 GHz.

| target | 10 GS/s grade | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS in every mode | pending | release 2.0, tiadc_lane_10g |
| lane setup, SS, routed | no negative slack at 0.8 ns | pending | tiadc_lane_10g |
| lane hold, FF, routed | no negative slack | pending | tiadc_lane_10g |
| lane clock insertion / skew, SS | 350 ps / 80 ps | pending | `make check-clock-tree-final` |
| lane IR drop | 1.0% (share of 2.5%) | pending | tiadc_lane_10g |
| top sign-off | SIGNOFF PASS in every mode | pending | tiadc_top_10g |
| converter port budgets, func_hi | data in 320 ps, indices and trim out 360 ps | pending | tiadc_lane_10g, `make check-flat` |
| DSP bus budget, func_hi | 400 ps | pending | tiadc_top_10g |
| flat timing, both levels | no negative slack, setup at SS and hold at FF in every mode | pending | `make check-flat` |
| DSP clock insertion / skew, SS | 350 ps / 80 ps | pending | `make check-clock-tree-final` |
| lane clocks at the FIFOs, SS | 595 ps / 100 ps | pending | `make check-clock-tree-final` |
| top's own registers in shift, SS | 350 ps / 80 ps | pending | `make check-clock-tree-final` |
| top IR drop | 1.5% (share of 2.5%), SRAMs at 3.33 mW | pending | tiadc_top_10g |
| block power, TT | recorded | pending | tiadc_lane_10g, tiadc_top_10g |
| latency, converter port to lane output | 6 cycles, equal across lanes | pending | `checks/latency_report.py` |
| clock-switch simulation at 1.25 GHz and 750 MHz | no pulse under 360 ps, switch within 4 cycles | pending | `make check-switch-final` |

The gain loop normalises its magnitude error to full scale, so ten matched
sub-ADCs under a full-scale tone hold a gain ripple of 0.086% rms instead of
5.4% (`python3 model figures --only noise`). The skew trims are anchored to
their array average, which holds their mean within 127.5 to 128.4
(`python3 model figures --only anchor`). At OBS_SLOTS = 4 the loops need
2.34 times the samples of OBS_SLOTS = 8, not twice, because each error
carries a factor (P - 1)/P; OBS_SLOTS is 8.

## Releases and tags

Release 2.0 is built from release 1.3's design, with the post-trigger count of
continuous capture (CAP_CTRL[29:20], specification, section 4.4) now in the
RTL, testbench and model. Release 1.3 (`v1.3`) made that change as an ECO on
release 1.2's routed top, and release 1.2 is tagged `v1.2` (earlier releases
`v1.1` and `v1.0`). Both stay buildable from their tags. Check a tag out in a
clone of its own, so that its build does not share a build folder with this
one, and run `make signoff` there:

```
git clone <repository> tiadc-v1.3 && cd tiadc-v1.3 && git checkout v1.3 && make signoff
```

At `v1.3` this builds release 1.2's lane and top, applies the ECO to the
routed top and runs the three whole sign-off runs and the own checks of both
tops; its two top runs side by side come close to 47 GB, so nothing else
should run beside it (`runs/release-1.3.rst`). At `v1.2` it builds and judges
release 1.2's lane and top. The ECO stage itself stays in `flow/eco/` for the
next ECO (specification, section 9.1).

## RTL freeze

The RTL was frozen at the tag `rtl-freeze`, after the lane's whole sign-off
run passed and the top met placed timing. Every later RTL change cites a
sign-off report, a review finding or a failing test in its commit message.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbenches of both levels and their models |
| `model/` | bit-exact reference model of the lane, FIFO and capture models |
| `tests/` | model and check tests; `tests/cases/` holds generated vectors and small check inputs |
| `constraints/` | SDC by level and mode, with the speed grade from `SPEED_GRADE` |
| `flow/` | floorplan, pin, power-grid, scan, clock-tree, routing and view scripts of both levels |
| `checks/` | the project's own target checks |
| `signoff/` | sign-off configurations of both grades, the locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools needed

- The sign-off command `signoff`, which is the project's sign-off; only its
  SIGNOFF PASS counts.
- The synthesis, layout, simulation and equivalence tools that `tools/README.rst`
  lists, with OpenROAD-flow-scripts and its ASAP7 platform (`FLOW_HOME`),
  OpenROAD, OpenSTA, Yosys, Verilator and KLayout.
- Python 3.11 with NumPy and pytest.

## Building and testing

`make ci` is the test command. It runs the model and check tests, lock,
design, bench, coverage and mutants of both levels through the sign-off
command, synthesis of both levels, the lane's flow through placement with a
gate on unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, the equivalence of the placed lane with the RTL, early
sign-off runs of both levels and the floorplan targets, and ends with one line
`N passed, M failed`. `.ci/run` installs what it needs and calls it. Its
sign-off steps use the 1.125 GHz configurations, and synthesis and placement
run at the build's grade.

The build exports `SPEED_GRADE=10` unless it is given, so synthesis and layout
use the 10 GS/s constraints; the constraints read the grade from the
environment (9 or 10). `make layout-lane` rebuilds the lane, `make views-lane
VIEWS_STAGE=6_final` its views, and `make place-top` and `make layout-top` the
top. `make signoff` builds each level once, then runs the whole sign-off runs
of `signoff/tiadc_lane.toml` and `tiadc_lane_10g.toml` beside the top's
layout, then those of `tiadc_top.toml` and `tiadc_top_10g.toml` side by side,
and ends with `make checks`, the project's own checks on the final layouts at
both grades: routed lane targets, the netlist clock-switch simulation at each
grade's high rate, the four-state simulations, the SLVT share, both levels'
clock trees, the scan shift simulation of every chain, flat timing, latency
across lanes, the converter port abutment, the top's hold buffers by interface
and the proof of the one mutant kept as equivalent. Checks that read only the
layout run once, and those that depend on the period run at each grade. A
sampler beside each whole run writes its peak memory and time to
`build/signoff/measured.csv`. On the release 2.0 run the four runs peaked at
pending, and the whole target took pending. The top's configurations set
patience 8, which multiplies every tool's time-out by eight, because the
top's constraint audit took 98 of the 100 minutes that patience 5 allowed at
release 1.3.

`make handoff` writes each level's hand-off views (GDS, LEF, Liberty and SPEF
a corner, netlist, SDC a mode, corner and grade) into `build/handoff/`, and
`make handoff-timing` times each level on them at both grades beside that
grade's sign-off figures. The checks are in `checks/`, their command lines in
`tools/checks.mk`, `tools/scan.mk` and `tools/flat.mk`.
