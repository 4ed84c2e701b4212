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

Release 2.0 added the 10 GS/s speed grade. The specification's grade runs the
high-rate clocks of the lanes and the DSP domain at 1.125 GHz, and the 10 GS/s
grade runs them at 1.25 GHz. The same layout, built at the 10 GS/s
constraints, is signed off at both grades (specification, section 2.5).
Release 2.1 mends the lane for a CTRL write that enables a lane and changes
the rate at once: the lane now holds its index words at all 15 while its own
synchronised `rate_lo` differs from the source that runs its clock, and its
`enable` passes one flop more (specification, section 3.2). The clock tree
check now measures the switched clocks' phases, and flat timing times hold at
SS as well as at FF. Both levels were laid out again for the change.
Release 2.2 lays the top out again for three faults of release 2.1's top
layout: the flow now repairs the slew of the `scan_en` and `test_mode`
trees, which every mode holds constant, in a mode with both free; the
constraints bound the crossings into the lanes at the lane pins less the
lanes' clock insertion, which the lane view's setup arcs leave out; and the
flow's scan clock step gives a copy of a test multiplexer, made by the tree
builder, its root's branch. The RTL and the lane are those of release 2.1.

**The design is not signed off.** On the release 2.2 run the lane gave
SIGNOFF PASS at 1.125 GHz and SIGNOFF OPEN at 10 GS/s, and both tops gave
SIGNOFF OPEN. No item of either level fails. Each open item stands in
`signoff/pending` with its figure and cause.

- Lane and top, 10 GS/s: power and IR drop give no figure, because the
  command runs the workload at the constraints' 0.8 ns and the locked lane
  bench does not run clean there. The 10 GS/s power and IR drop below are
  estimates, and the 10 GS/s top's levels item reads the lane's OPEN run.
- Top, both grades: at the converter ports the command finds no register
  behind the ports, no buffer at them and no wire on their nets, because it
  reads the lanes as macros and each port meets its lane's pin at the die
  edge. These items are rows marked `tool:`, with `make check-flat` and
  `make check-converter-ports` standing in. The hold rows match exactly the
  960 converter data inputs of 31,865 endpoints at every corner.
- Own check, both grades: in shift the top's own registers see the scan clock
  556.9 to 589.4 ps after its port at SS against 350 ps, above the floor that
  the scan distribution and the lanes' trees set (specification, section
  8.3). Their skew is 32.6 ps against 80 ps.

![Routed top: eight lanes on the south edge, the PLL keep-out between lanes 3 and 4, the FIFO band above the lanes, the SRAM row and the output stage at the north edge](doc/pictures/tiadc_top_routed.png)

## Targets and results

The tables give the specification's targets against the figures of the
release 2.2 run, `make signoff` on commit 3389fde, recorded in
`runs/release-2.2.rst`. The first table holds the 1.125 GHz grade and every
figure of the layout itself, which is the same at both grades: cells, area,
routing, SLVT share, hold buffers, scan, converter ports, mutants and
coverage. The second holds the 10 GS/s grade's runs and checks at 1.25 GHz.
Runs are recorded in `runs/` (`runs/runs.csv` and one record per deciding
run). Release 2.1's figures are in `runs/release-2.1.rst`; the lane's are
the same in both, since release 2.2 builds the same lane.

| target | specification | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS, 27 passed | release 2.2, tiadc_lane |
| lane setup, SS, routed | no negative slack | +67.9 ps func_hi, +145.0 ps func_lo, +418.6 ps shift | tiadc_lane |
| lane hold, FF, routed | no negative slack | +8.3 ps (+29.1 ps at SS) | tiadc_lane |
| lane clock insertion / skew, SS | 350 ps / 80 ps | 324.4 to 330.2 ps / 5.7 ps | `make check-clock-tree-final` |
| lane IR drop | 1.0% (share of 2.5%) | 0.36% VDD, 0.33% VSS | tiadc_lane |
| lane utilization, aspect | 58%, about 1:2.3 | 59.6%, 63.72 x 147.69 um (1:2.32) | tiadc_lane |
| SLVT share | at most 32% of cells, none in flops or clock trees | lane 1.87%, top 5.64%, none in flops or clock trees | `make check-vt-final` |
| lane cells (synthesized) | 52,000 limit (26,000 planned) | 29,712 (7,512 registers) | release 2.2, tiadc_lane |
| top cells without lanes | 38,000 limit | 27,514 (14,972 registers) | release 2.2, tiadc_top |
| top routing | no violation, no overflow | 0 router violations, DRC 0 in 317 windows | release 2.2, tiadc_top |
| top hold buffers | an order of magnitude fewer than top-route-4 (25,160); none in shift on the FIFO write-pointer synchronisers | 872, none on the write-pointer synchronisers | `make check-hold-buffers` |
| top sign-off | SIGNOFF PASS in every mode | SIGNOFF OPEN, 26 passed, open parasitics, slack and electrical (converter-port `tool:` rows) | tiadc_top |
| top own setup, SS | no negative slack | +102.8 ps func_hi, +123.9 ps func_lo, +510.9 ps shift | tiadc_top |
| top own hold, SS and FF | no negative slack | +16.8 ps at SS, +5.4 ps at FF; the 960 converter data inputs miss only in the `tool:` rows | tiadc_top |
| electrical, top | no slew, load or fanout over the limits | none over in any mode or corner; open only on the converter ports' buffers (`tool:` row) | tiadc_top |
| flat timing, both levels | no negative slack | setup at SS +102.8 ps func_hi, +145.0 ps func_lo, +503.4 ps shift, crossings +242.7 ps; hold at SS +16.8 ps, at FF +5.3 ps in every mode | `make check-flat` |
| converter ports | each abuts its lane's buffered pin | 1,872 of 1,872 abut, no wire, each lane pin on one buffer | `make check-converter-ports` |
| DSP clock insertion / skew, SS | 350 ps / 80 ps | 292.0 to 324.6 ps / 32.6 ps | `make check-clock-tree-final` |
| lane clocks at the FIFOs, SS | 595 ps / 100 ps | 322.1 to 349.0 ps / 12.8 ps, in shift 567.2 to 586.5 ps / 12.8 ps | `make check-clock-tree-final` |
| top's own registers in shift, SS | 350 ps / 80 ps | 556.9 to 589.4 ps, FAIL (listed); skew 32.6 ps | `make check-clock-tree-final` |
| switched clock phase, SS | no pulse under 400 ps at the switches and `out_clk` | 432.6 ps at the lane's switch, 428.8 ps at its `out_clk`, 433.1 ps at the DSP switch, 424.7 ps at the lanes' `out_clk` at the top; registers 418.0 ps (lane), 416.4 ps (DSP), 398.8 ps (FIFO write side of lane 7) | `make check-clock-tree-final` |
| top IR drop | 1.5% (share of 2.5%), SRAMs at 3 mW | 1.33% VDD, 1.06% VSS (estimate) | tiadc_top |
| block power, TT | recorded | lane 25.76 mW, block 304.3 mW (estimate) | tiadc_lane, tiadc_top |
| die area goals | lane 9,500 um2, top 156,000 um2 | lane 9,410.8 um2, top 155,915 um2 | release 2.2, tiadc_lane, tiadc_top |
| scan shift simulation | a pattern through every chain | 42 chains, longest 1,846 flops, every pattern returned | `make check-scan` |
| lane samples per cycle | 8 | 8 | lane bench `workload`, tiadc_lane |
| bus samples per DSP cycle | 64 | 64 | top bench `workload`, tiadc_top |
| latency, converter port to lane output | at most 7 cycles, equal across lanes | 6 cycles hi and lo, spread across lanes 28 ps (hi) and 42 ps (lo) | `checks/latency_report.py` |
| clock-switch simulation | no pulse under 400 ps, switch within 4 cycles | 102 switches, shortest pulse 444 ps, old clock within 3 cycles, new within 4 | `make check-switch-final` |
| rate and enable in one CTRL write | all-15 words until the switch and the enable are done | 20 cases, enable taken up to one edge before or after the rate, no real word on the old clock | lane bench `switch_cal,rate_enable` |
| mutants caught | 26 of 30, 14 of 20 control | lane 100% (control 95%), top 100% (control 100%) | release 2.2, tiadc_lane, tiadc_top |
| coverage | 90% lines and branches | lane 99.68% / 98.54%, top 99.60% / 97.69% | release 2.2, tiadc_lane, tiadc_top |
| mutant kept as equivalent | proved | EQUIVALENT | `make proofs` |

The 10 GS/s grade is judged on the same layout with its own limits. The
benches run at the 1.125 GHz periods in these runs too, because they do not
run clean at 0.8 ns for reasons of their own (specification, section 2.5), so
the bench rows check the cycle behaviour, and timing at 1.25 GHz rests on
static timing, flat timing and the switch simulation. The power of this grade
is an estimate. It is the 1.125 GHz grade's figure, from the activity of the
workload run (`test=workload` with the high rate at 0.889 ns), with its
dynamic part scaled by 1.25/1.125 and the SRAMs at 3.33 mW, and the IR drop is
scaled by the same factor.

| target | 10 GS/s grade | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS in every mode | SIGNOFF OPEN, 25 passed, open power and ir | release 2.2, tiadc_lane_10g |
| lane setup, SS, routed | no negative slack at 0.8 ns | +26.1 ps func_hi, +56.1 ps func_lo, +329.7 ps shift | tiadc_lane_10g |
| lane hold, FF, routed | no negative slack | +8.3 ps | tiadc_lane_10g |
| lane IR drop | 1.0% (share of 2.5%) | about 0.40% VDD, 0.37% VSS (estimate, no figure from the run) | tiadc_lane, scaled |
| top sign-off | SIGNOFF PASS in every mode | SIGNOFF OPEN, 23 passed, open power, ir, levels, parasitics, slack and electrical | tiadc_top_10g |
| top own setup, SS | no negative slack at 0.8 ns | +16.6 ps func_hi, +35.0 ps func_lo, +422.0 ps shift | tiadc_top_10g |
| converter port budgets, func_hi | data in 320 ps, indices and trim out 360 ps | met in the lane's run and in flat timing, -139.3 ps in the top's `tool:` row, which counts from the port's clock | tiadc_lane_10g, `make check-flat`, tiadc_top_10g |
| flat timing, both levels | no negative slack | setup at SS +16.6 ps func_hi, +56.1 ps func_lo, +414.5 ps shift, crossings +197.0 ps; hold as at 1.125 GHz | `make check-flat` |
| switched clock phase, SS | no pulse under 360 ps at the switches and `out_clk` | 388.2 ps at the lane's switch, 384.3 ps at its `out_clk`, 388.6 ps at the DSP switch, 380.2 ps at the lanes' `out_clk` at the top; registers 373.5 ps (lane), 372.0 ps (DSP), 354.3 ps (FIFO write side of lane 7) | `make check-clock-tree-final` |
| top IR drop | 1.5% (share of 2.5%), SRAMs at 3.33 mW | about 1.47% VDD, 1.18% VSS (estimate, no figure from the run) | tiadc_top, scaled |
| block power, TT | recorded | lane about 28.6 mW, block about 337.7 mW (estimate) | tiadc_lane, tiadc_top, scaled |
| latency, converter port to lane output | 6 cycles, equal across lanes | 6 cycles hi and lo, spread 28 ps (hi) and 42 ps (lo) at the benches' 0.889 ns | `checks/latency_report.py` |
| clock-switch simulation at 1.25 GHz and 750 MHz | no pulse under 360 ps, switch within 4 cycles | 102 switches, shortest pulse 400 ps, old clock within 3 cycles, new within 4 | `make check-switch-final` |

The gain loop normalises its magnitude error to full scale, so ten matched
sub-ADCs under a full-scale tone hold a gain ripple of 0.086% rms instead of
5.4% (`python3 model figures --only noise`). The skew trims are anchored to
their array average, which holds their mean within 127.5 to 128.4
(`python3 model figures --only anchor`). At OBS_SLOTS = 4 the loops need
2.34 times the samples of OBS_SLOTS = 8, not twice, because each error
carries a factor (P - 1)/P; OBS_SLOTS is 8.

## Releases and tags

Release 2.2 is release 2.1 with the top laid out again for the slew of the
test nets, the crossings into the lanes and the scan clock's copied test
multiplexers (`runs/release-2.2.rst`); it needs no ECO. Release 2.1 is
release 2.0 with the lane's rate and enable change
(specification, section 3.2), its test, the phase measurement of the clock
tree check and flat hold at SS, laid out again and judged at both grades.
Release 2.0 folded in the post-trigger count of continuous capture
(CAP_CTRL[29:20], specification, section 4.4), which release 1.3 (`v1.3`) had
made as an ECO on release 1.2's routed top; release 1.2 is tagged `v1.2`
(earlier releases `v1.1` and `v1.0`). The tags stay buildable. Check a tag
out in a clone of its own, so that its build does not share a build folder
with this one, and run `make signoff` there:

```
git clone <repository> tiadc-v1.3 && cd tiadc-v1.3 && git checkout v1.3 && make signoff
```

At `v1.3` (commit 606cd45) this builds release 1.2's lane and top, applies the
ECO to the routed top and runs the three whole sign-off runs and the own
checks of both tops; its two top runs side by side come close to 47 GB, so
nothing else should run beside it (`runs/release-1.3.rst`). At `v1.2` it
builds and judges release 1.2's lane and top. The ECO stage stays in
`flow/eco/`, outside the build and CI; it runs at `v1.3` (606cd45), and the
current layouts are built without it (specification, section 9.1).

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
`N passed, M failed`. `.ci/run` installs what it needs and calls it. Lock,
design and bench run under the configurations of both grades, coverage and
mutants under the 1.125 GHz ones, and synthesis, placement and the early
sign-off runs at the build's grade, 10 GS/s. The last dry run of `make ci`
from an empty clone passed its 13 steps in 1,248 s.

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
across lanes, the converter port abutment, the top's hold buffers by interface,
the routed lane's equivalence with the RTL (`make equiv-lane-final`) and the
proof of the one mutant kept as equivalent. Checks that read only the
layout run once, and those that depend on the period run at each grade. A
sampler beside each whole run writes its peak memory and time to
`build/signoff/measured.csv`. The figures of the release 2.2 run are given
below. The two lane runs went side by side beside the top's layout, and the
two top runs side by side after them.

| run | peak memory | time |
|---|---|---|
| tiadc_lane | 11.3 GB | 51.1 min |
| tiadc_lane_10g | 9.0 GB | 48.6 min |
| tiadc_top | 20.4 GB | 102.6 min |
| tiadc_top_10g | 18.6 GB | 102.1 min |

The whole target took 10,088 s (2 h 48 min) in the release clone and ended
with exit 2, because the tops are OPEN and the clock tree check fails on
its listed miss (above). Nothing else ran on the machine beside the top
runs. The top's configurations set
patience 8, which multiplies every tool's time-out by eight, because the
top's constraint audit took 98 of the 100 minutes that patience 5 allowed at
release 1.3. On the release 2.2 run the longest check of a top was drc, at
102 minutes.

`make handoff` writes each level's hand-off views (GDS, LEF, Liberty and SPEF
a corner, netlist, SDC a mode, corner and grade) into `build/handoff/`, and
`make handoff-timing` times each level on them at both grades beside that
grade's sign-off figures. The checks are in `checks/`, their command lines in
`tools/checks.mk`, `tools/scan.mk` and `tools/flat.mk`.
