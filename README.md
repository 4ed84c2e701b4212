# girder-tiadc

girder-tiadc is the converter back end of an 8-channel direct-RF-sampling
receiver, built RTL to GDS in ASAP7. Eight hardened calibration lanes sit on
the south edge of the block, one over each randomized time-interleaved
converter of 10 sub-ADCs. Each lane picks the idle sub-ADCs of every slot with
an LFSR, puts the samples into time order, corrects offset and gain, estimates
offset, gain and timing skew per sub-ADC, and returns a skew trim to its
converter. The top holds the APB register file, eight alignment FIFOs, the
768-bit bus to the down-converters and a capture buffer of 12 SRAMs. Lane and
DSP clocks run at 1.125 GHz or 750 MHz, in the modes `func_hi`, `func_lo` and
`shift` on one layout.

**The design is not signed off.** The lane passes its whole sign-off run. The
top is routed to GDS with its lanes merged, and its whole sign-off run fails
only at the converter ports, where each port meets its lane's pin at the die
edge (run top-route-4, which ends SIGNOFF OPEN). The sign-off command counts
the top's port budgets from the top's own registers and reads the lanes as
macros, so it finds no register behind these ports, no buffer at them and no
wire on their nets. Those items stand in `signoff/pending` as limits of the
command (rows marked `tool:`), and two checks of the project stand in for
them: `make check-flat`, which times both levels flat and counts the converter
budgets from the lanes' registers, and `make check-converter-ports`, which
shows every converter port abutting its lane's buffered pin with no wire of
the top. Flat timing meets every functional-mode path; in shift it misses hold
at FF by up to 9.9 ps at three lanes' converter inputs and by 5.8 ps at one
scan input. Open items stand in `signoff/pending` and in the table below.

![Routed top: eight lanes on the south edge, the PLL keep-out between lanes 3 and 4, the FIFO band above the lanes, the SRAM row and the output stage at the north edge](doc/pictures/tiadc_top_routed.png)

## Targets and results

The table gives the specification's targets against the latest measured
figures, each with the run that made it. Runs are recorded in `runs/`
(`runs/runs.csv` and one record per deciding run).

| target | specification | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS, 27 checks | lane_r6, `make layout-lane` at commit b477dfb |
| lane setup, SS, routed | no negative slack | +35.9 ps func_hi, +54.6 ps func_lo, +325.0 ps shift | lane_r6 |
| lane hold, FF, routed | no negative slack | +9.4 ps in all modes | lane_r6 |
| lane clock insertion / skew, SS | 350 ps / 80 ps | 326.7 to 333.0 ps / 6.2 ps | lane_r6, `make check-clock-tree-final` |
| lane IR drop | 1.0% (share of 2.5%) | 0.37% | lane_r6 |
| lane utilization, aspect | 58%, about 1:2.3 | 59.0%, 63.72 x 147.69 um (1:2.32) | lane_r6 |
| SLVT share | at most 32% of cells | lane 2.35%, top 2.61%; none in flops or clock trees | `make check-vt-final` |
| lane cells (synthesized) | 52,000 limit (26,000 planned) | 29,017 at OBS_SLOTS = 8 | `make synth-lane`, commit 8bf6e9f |
| top cells without lanes | 38,000 limit | 27,313 | `make synth-top`, commit 6ae8252 |
| top routing | no violation, no overflow | 0 router violations; 15 global-route edges over, with free tracks | top-route-4, commit c2ccd98, `runs/top-route-4.rst` |
| top sign-off | SIGNOFF PASS in every mode | SIGNOFF OPEN: 26 checks pass, drc and levels among them; slack fails only at the converter ports (-88.9 ps output setup at SS, -238.8 ps hold at the lane data pins), 1,856 converter ports without a buffer and 1,872 converter nets without parasitics, all listed as `tool:` rows | top-route-4, commit c2ccd98, `runs/top-route-4.rst` |
| flat timing, both levels | no negative slack | setup +35.9 ps (SS), hold +7.1 ps (FF) in both functional modes; shift hold -9.9 ps at FF at lanes 4 to 6 | top-route-4, `make check-flat` |
| converter ports | each abuts its lane's buffered pin | 1,872 ports, no wire, 232 lane pins on one buffer each | top-route-4, `make check-converter-ports` |
| DSP clock insertion / skew, SS | 350 ps / 80 ps | 307.0 to 341.3 ps (func_lo) / 34.3 ps | top-route-4, `make check-clock-tree-final` |
| lane clocks at the FIFOs, SS | 595 ps / 100 ps | 505 to 539 ps / at most 18.3 ps in the functional modes; 742 to 777 ps in shift | top-route-4 |
| top IR drop | 1.5% (share of 2.5%) | VDD 0.71%, VSS 0.76% | top-route-4 sign-off run |
| scan shift simulation | a pattern through every chain | 36 chains at the top (32 lane chains and 4 of the top's own, 1,838 to 3,841 flops) | top-route-4, `make check-scan-top` |
| lane samples per cycle | 8 | 8 | lane bench `workload` |
| bus samples per DSP cycle | 64 | 64 | top bench `workload` |
| latency, converter port to lane output | at most 7 cycles, equal across lanes | 6 cycles at both rates; lanes within 28 ps (hi) and 42 ps (lo) of each other | lane and top benches, `checks/latency_report.py` |
| clock-switch simulation | no pulse under 400 ps, switch within 4 cycles | shortest pulse 444 ps; old clock stops in 3 cycles, new runs in 4 | `make -f tools/checks.mk check-switch`, synthesized lane |
| mutants caught | 26 of 30, 14 of 20 control | lane 30 and 19; top 27 and 18 | lane_r6 and top-route-4 sign-off runs |
| coverage | 90% lines and branches | passed at both levels | lane_r6 and top-route-4 sign-off runs |

The gain loop normalises its magnitude error to full scale, so ten matched
sub-ADCs under a full-scale tone hold a gain ripple of 0.086% rms instead of
5.4% (`python3 model figures --only noise`). At OBS_SLOTS = 4 the loops need
2.34 times the samples of OBS_SLOTS = 8, not twice, because each error carries
a factor (P - 1)/P; OBS_SLOTS is 8.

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
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pin, power-grid, scan, clock-tree, routing and view scripts of both levels |
| `checks/` | the project's own target checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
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
`N passed, M failed`. `.ci/run` installs what it needs and calls it.

`make layout-lane` rebuilds the signed-off lane, `make views-lane
VIEWS_STAGE=6_final` its views, and `make place-top` and `make layout-top` the
top; from an empty build folder both levels take about half an hour at four
threads. `make signoff` does all of that, runs the sign-off command whole on
each level and then `make checks`, the project's own checks on the final
layouts: routed lane targets, the netlist clock-switch simulation, the
four-state simulations, the SLVT share, both levels' clock trees, the scan
shift simulation of every chain, flat timing, latency across lanes and the
converter port abutment. `make handoff` writes each level's hand-off views
(GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode) into
`build/handoff/`. The checks are in `checks/`, their command lines in
`tools/checks.mk`, `tools/scan.mk` and `tools/flat.mk`.
