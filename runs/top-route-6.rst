.. ----------------------------------------------------------------------------
.. top-route-6.rst  Hold repair to the margin only; scan inputs with 45 ps
.. ----------------------------------------------------------------------------

Top route 6: hold repair to the margin only
===========================================

1. Cause
--------

top-route-5 kept 2,700 hold buffers, 9.3 times fewer than top-route-4 but
short of ten. ``make check-hold-buffers`` put 960 of them on lane data into
the FIFO entries, which the forwarded clock of lane_r7 was meant to relieve.
All 960 were inserted at global routing (none after the clock tree).

The routed top-route-5 showed these paths far from a hold miss. At FF in
func_hi, lane 7's ``out_data[93]`` reached its FIFO entry with 46.8 ps of
hold slack through two hold buffers of 33.7 ps together, so about 13 ps
without them; at SS the same path held 115.6 ps, and in shift 53.6 ps with the
buffers. A timing session on the database after the clock tree, globally
routed as the flow does and timed with the flow's constraints, gave every
lane data path into the FIFO entries of lanes 0, 3 and 6 a hold slack of
17 ps or more at FF (the worst 17.0 ps, most 20 to 35 ps), against the flow's
margin of 10 ps.

The global routing stage's repair logged 168 endpoints below the margin, the
worst at -7.0 ps on a scan input of the DSP bus registers, and then inserted
1,155 buffers while its worst endpoint stayed at +7.8 ps for 17 rounds. The
router's repair also pads hold ends that meet the margin where it expects
crosstalk to speed their wires up (tools/README.rst). Neither the
specification nor sign-off asks for that: sign-off times without crosstalk.

A first trial (t6a) moved the FIFO entries' clock gates onto each lane
clock's root net at the top, taking out 53 leaf buffers, to clock the entries
earlier. The entries' clock came only 7 ps earlier at FF, since the root
buffer then drove all 16 gates, and the hold buffers stayed at 2,709 (943 on
lane data). The change was dropped.

2. Changes
----------

* The top's hold repair, after the clock tree and at global routing, keeps
  the 10 ps margin and no padding beyond it (``repair_settings.tcl``, which
  reads the router's setting from tools/).
* In the flow's session only, the inputs of the top's own chains
  (``scan_in[41:32]``) take 30 ps more hold in shift than the constraints
  give (``modes.tcl``, ``FLOW_SCAN_HOLD_EXTRA``), for the lanes' registers
  that the flow cannot see.

A second trial (t6b) had the repair change and, in place of the second
item, the constraints' scan input hold raised from 20 to 45 ps. That raised
it for flat timing and sign-off as well: flat timing (with sign-off's
parasitics of that trial) still missed shift hold at FF by 8.8 ps at
``scan_in[32]`` into a FIFO chain, and by 20.4 ps at ``scan_in[1]``, the
input of lane 0's chain, which the lane had closed to 20 ps. The flow had
kept 10 ps at both, so the mean of all SCAN_CLK registers lay 19 ps or more
before the mean of the top's own. The constraints went back to 20 ps.

The lane is lane_r7, unchanged. The top was built from top-route-5's
placement, which these changes do not reach (the placement reads func_hi
alone), by rerunning the flow from the clock tree stage; ``make
layout-top`` from an empty folder runs the same steps.

3. Results
----------

The router finished with 0 violations; 7 global-route edges stayed over
their adjusted capacity, each with free tracks. At global routing the worst
setup slack was +81.8 ps (SS, func_hi, at ``u_dsp_regs.hold``) and every hold
slack at least +10.0 ps in every mode (+66.4 ps and +10 ps on top-route-5).

.. table:: Hold buffers by interface on the routed database (``make check-hold-buffers``)

   ==================================  ============  ============  ============
   interface                           top-route-4   top-route-5   top-route-6
   ==================================  ============  ============  ============
   lane outputs to FIFO write side     10,547        960           5
   FIFO write side, other starts       35            0             0
   converter ports to lanes            0             0             0
   FIFO read side and DSP logic        3,331         774           306
   DSP bus outputs                     2             9             0
   APB and PCLK                        226           171           127
   capture SRAMs and control           302           354           275
   scan paths from FIFO write side     10,471        166           146
   scan paths, other starts            246           266           232
   total                               25,160        2,700         1,091
   area (um2)                          2,071.2       214.8         86.7
   ==================================  ============  ============  ============

The total fell by a factor of 23.1 from top-route-4 and 2.5 from
top-route-5. The repair inserted 1,130 buffers after the clock tree (1,191 on
top-route-5) and 245 at global routing (1,509); later setup repair took some
out again. Trial t6b, with the same repair setting, kept 1,351, of which 585
on the FIFO read side.

Flat timing in shift at FF, with the flow's own extraction of the top (a
check before sign-off), met hold: worst +2.4 ps at an SRAM input of the
capture buffer, +3.6 ps on paths across the lane boundary, where t6b missed
by 20.4 ps.

4. Sign-off of the candidate
----------------------------

The sign-off command ran on this layout with ``--record`` and every check
but drc, bench, coverage and mutants, which the layout does not change or
which the release run makes (``signoff run signoff/tiadc_top.toml -j 10
--record --only ...``), in a clone whose lane came from the release 1.0
build. Slack, parasitics and electrical failed only in their converter port
rows (``tool:`` in ``signoff/pending``), with the same figures as
top-route-5: output setup -69.9 ps (SS), converter input hold -243.8 ps
(SS) to -160.1 ps (FF). Every other slack item passed; in shift the worst
hold was +2.7 ps at FF and the worst setup +549.2 ps at SS. Clocks, sdc,
constrained, exceptions, power, ir (0.76%), routing, lvs, crossings,
gatesim and equiv passed.

Two checks failed for reasons of that run alone. levels found no run of
the lane that had judged the clone's lane GDS, a copy written apart from
the one the lane's sign-off had read; and goals found no bench figure,
since the bench was left out. With the lanes not counted, its power figure
(97.8 mW) held the top's own cells and SRAMs only, so it was not recorded.
Of the figures it wrote to ``runs/signoff.csv``, the cell area (8,085.5
um2, 8,207.2 on top-route-5) and the wire length (697,705 um, 701,613)
changed.
