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

**The design is not signed off.** The lane passes its whole sign-off run
(SIGNOFF PASS). The top is routed to GDS with its lanes merged, and its whole
sign-off run ends SIGNOFF OPEN: every check passes except at the converter
ports, where each port meets its lane's pin at the die edge. The sign-off
command counts the top's port budgets from the top's own registers and reads
the lanes as macros, so it finds no register behind these ports, no buffer at
them and no wire on their nets; those items stand in `signoff/pending` as
limits of the command (rows marked `tool:`), with `make check-flat` and
`make check-converter-ports` standing in. One of the project's own checks
also misses, in shift: the top's own registers see the scan clock 565 to
602 ps after its port at SS against a 350 ps limit, above a floor of 554 ps
that the scan distribution and the lanes' trees set (specification, 8.3).
Each open item and its cause stands in `signoff/pending` and in the tables
below.

Release 1.3 is the tag `v1.3`. It is release 1.2 (`v1.2`; earlier releases
`v1.1`, `v1.0`) with one functional change, made as an ECO on release 1.2's
routed top: in continuous capture the buffer keeps a programmed number of
words after the trigger (CAP_CTRL[29:20], specification 4.4 and 9). The
RTL, testbench and model of release 1.2 stay as they are, so `make` still
builds release 1.2's databases, and the change is a set of patches in `eco/`
that the build applies to a copy. The ECO's top gives the verdict of release
1.2's top, with the same open items.

![Routed top: eight lanes on the south edge, the PLL keep-out between lanes 3 and 4, the FIFO band above the lanes, the SRAM row and the output stage at the north edge](doc/pictures/tiadc_top_routed.png)

## Targets and results

The table gives the specification's targets against the figures of the
release run: `make signoff` on commit 4317849 (lane run lane_r7, top run
top-route-7, `runs/release-1.2.rst`). Runs are recorded in `runs/`
(`runs/runs.csv` and one record per deciding run).

| target | specification | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS, 28 checks, its figures within 2% of the record | release, lane_r7 |
| lane setup, SS, routed | no negative slack | +34.9 ps func_hi, +70.4 ps func_lo, +216.5 ps shift | lane_r7 |
| lane hold, FF, routed | no negative slack | +8.7 ps in all modes | lane_r7 |
| lane clock insertion / skew, SS | 350 ps / 80 ps | 328.9 to 335.3 ps / 6.4 ps | lane_r7, `make check-clock-tree-final` |
| lane IR drop | 1.0% (share of 2.5%) | 0.33% | lane_r7 |
| lane utilization, aspect | 58%, about 1:2.3 | 58.7%, 63.72 x 147.69 um (1:2.32), die 9,410.8 um2 (goal 9,500) | lane_r7 |
| SLVT share | at most 32% of cells | lane 2.67%, top 5.45%; none in flops or clock trees | release, `make check-vt-final` |
| lane cells (synthesized) | 52,000 limit (26,000 planned) | 29,203 at OBS_SLOTS = 8 | lane_r7 |
| top cells without lanes | 38,000 limit | 27,451 synthesized | release, top-route-7 |
| top routing | no violation, no overflow | 0 router violations; 5 global-route edges over, with free tracks | top-route-7, `runs/top-route-7.rst` |
| top hold buffers | an order of magnitude fewer than top-route-4 | 1,438 against 25,160 (17.5 times fewer), at equal sign-off slack; 313 of them on the FIFO write pointers' synchronisers in shift (`runs/top-route-7.rst`) | release, `make check-hold-buffers` |
| top sign-off | SIGNOFF PASS in every mode | SIGNOFF OPEN: 27 checks pass, drc (317 windows, 0 violations), levels and record among them; open only at the converter ports, as `tool:` rows: output setup -69.9 ps at SS, converter input hold -243.8 ps (SS) to -160.1 ps (FF), 1,856 ports without a buffer, 1,872 nets without parasitics | release, top-route-7 |
| flat timing, both levels | no negative slack | setup +34.0 ps (SS) in every mode; hold +3.0 ps (FF) in every mode, +10.8 ps in shift across the lane pins | release, `make check-flat` |
| converter ports | each abuts its lane's buffered pin | 1,872 ports, no wire | release, `make check-converter-ports` |
| DSP clock insertion / skew, SS | 350 ps / 80 ps | 289.3 to 331.1 ps / 36.6 ps | release, `make check-clock-tree-final` |
| lane clocks at the FIFOs, SS | 595 ps / 100 ps | 327.9 to 346.3 ps in the functional modes; 560.4 to 582.5 ps / at most 16.3 ps in shift | release |
| top's own registers in shift, SS | 350 ps / 80 ps | 565.2 to 601.8 ps / 36.5 ps (floor 554 ps) | release |
| top IR drop | 1.5% (share of 2.5%) | VDD 0.68%, VSS 0.76% (estimate: SRAM and lane power from their views) | release |
| die area goals | lane 9,500 um2, top 156,000 um2 | 9,410.8 and 155,915 um2 | release |
| scan shift simulation | a pattern through every chain | 42 chains at the top (32 lane chains of 1,843 to 1,845 flops, 10 of the top's own of 1,124 to 1,564), every functional input random in every shift cycle | release, `make check-scan` |
| lane samples per cycle | 8 | 8 | lane bench `workload` |
| bus samples per DSP cycle | 64 | 64 | top bench `workload` |
| latency, converter port to lane output | at most 7 cycles, equal across lanes | 6 cycles at both rates; lanes within 28 ps (hi) and 42 ps (lo) of each other | release, `checks/latency_report.py` |
| clock-switch simulation | no pulse under 400 ps, switch within 4 cycles | passed on the routed lane netlist | release, `make check-switch-final` |
| mutants caught | 26 of 30, 14 of 20 control | lane 30 and 19 (the survivor, word count bit 3, proved equivalent); top 30 and 20 | release |
| coverage | 90% lines and branches | passed at both levels | release |
| mutant kept as equivalent | proved | lane word count bit 3: EQUIVALENT (equivalence checker, unit by unit; tools/) | `make proofs` |

### Release 1.3 ECO

The table below gives the ECO top's targets against the figures of its build
(run eco-1, `runs/eco-1.rst`) and of the release 1.3 run, `make signoff`
on commit 302f646 (`runs/release-1.3.rst`), with its whole sign-off run of
the ECO and `make checks-eco`. That run rebuilt the lane and the release 1.2
top byte for byte, so every other figure of release 1.3 is release 1.2's in
the table above.

| target | specification | measured | run |
|---|---|---|---|
| ECO top sign-off | the verdict of release 1.2's top, frozen and equiv passing, own goals met | SIGNOFF OPEN: 27 checks pass, drc (317 windows, 0 violations), frozen (7 of 7), equiv (6 of 6), goals (7 of 7), levels, gatesim and mutants among them; open only at the converter ports, as the `tool:` rows of release 1.2 with its figures | release 1.3 |
| frozen design | release 1.2's ports, pins, pin order, outline, placement and clock tree | kept; the 22 new flops join the DSP tree and 23 cells of the replaced cones go | eco-1 |
| size of the change (goals) | cells added at most 211, removed 23, resized 0, moved 0; nets rerouted at most 400 | 211, 23, 0, 0; 373 nets | eco-1 |
| post-trigger count | N of 0 to 1023 words, N = 0 as release 1.2 | 12 bench runs pass, with every case of interface section 6 and each reset alone during the count | eco-1 |
| scan | new registers on a chain no longer than a lane chain (1,845) | DSP west chain 1,296 flops (1,274 in 1.2); shift simulation passes on all 42 chains | eco-1, `make checks-eco` |
| flat timing, both levels | no negative slack | setup +34.0 ps (SS), hold +3.0 ps (FF) in every mode | eco-1, `make checks-eco` |
| top hold buffers | no more than release 1.2 | 1,438, none added | eco-1, `make checks-eco` |
| SLVT share | at most 32% | 5.43% | eco-1, `make checks-eco` |
| top's own registers in shift, SS | 350 ps / 80 ps | 565.6 to 602.2 ps / 36.5 ps (open, as in 1.2) | eco-1, `make checks-eco` |

The added cells are drawn in green among the capture logic in
`doc/pictures/tiadc_top_eco.png`.

The gain loop normalises its magnitude error to full scale, so ten matched
sub-ADCs under a full-scale tone hold a gain ripple of 0.086% rms instead of
5.4% (`python3 model figures --only noise`). The skew trims are anchored to
their array average, which holds their mean within 127.5 to 128.4
(`python3 model figures --only anchor`). At OBS_SLOTS = 4 the loops need
2.34 times the samples of OBS_SLOTS = 8, not twice, because each error
carries a factor (P - 1)/P; OBS_SLOTS is 8.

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
command, the patched model tests and lock, design and bench of the release
1.3 ECO, synthesis of both levels, the lane's flow through placement with a
gate on unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, the equivalence of the placed lane with the RTL, early
sign-off runs of both levels and the floorplan targets, and ends with one line
`N passed, M failed`. `.ci/run` installs what it needs and calls it.

`make layout-lane` rebuilds the signed-off lane, `make views-lane
VIEWS_STAGE=6_final` its views, and `make place-top` and `make layout-top` the
top; from an empty build folder both levels take about twenty minutes at four
threads. `make signoff` does all of that, runs the sign-off command whole on
each level and then `make checks`, the project's own checks on the final
layouts: routed lane targets, the netlist clock-switch simulation, the
four-state simulations, the SLVT share, both levels' clock trees, the scan
shift simulation of every chain, flat timing, latency across lanes, the
converter port abutment, the top's hold buffers by interface and the proof of
the one mutant kept as equivalent. `make handoff` writes each level's hand-off
views (GDS, LEF, Liberty and SPEF a corner, netlist, SDC a mode and corner)
into `build/handoff/`, and `make handoff-timing` times each level on them
beside its sign-off figures.

`make signoff` also builds the release 1.3 ECO on the routed top (`make
eco-build`: the patched sources, their synthesis and the ECO stage of
`flow/eco/`), runs the ECO's whole sign-off run (`signoff/tiadc_top_eco.toml`)
beside the top's, and ends with `make checks-eco`, the same own checks on the
ECO layout. `make handoff-eco` and `make handoff-timing-eco` write and time
the ECO top's views in `build/handoff_eco/`. The checks are in `checks/`, their command lines in
`tools/checks.mk`, `tools/scan.mk` and `tools/flat.mk`.
