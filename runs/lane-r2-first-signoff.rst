.. ----------------------------------------------------------------------------
.. lane-r2-first-signoff.rst  First routed lane and its sign-off run
.. ----------------------------------------------------------------------------

Lane run r2: first routed lane under sign-off
=============================================

1. Run
------

The lane was taken from the synthesized netlist to GDS with the clock fix of
r1, four scan chains of 1,838 to 1,840 flops, a scan_en tree of 320 buffers,
hold repair in all three modes at FF after the tree and again after global
routing, and routing on M2 to M6. The whole flow took 207 s on 4 threads. The
routed lane was then run through ``signoff run signoff/tiadc_lane.toml -j 4``.

The table below gives the figures of the flow at global route, and of the
sign-off run on the extracted layout.

.. table:: Lane r2 figures

   ==========================  ==============  ==================
   figure                      global route    sign-off
   ==========================  ==============  ==================
   setup slack, func_hi, SS    +21.7 ps        +32.6 ps
   setup slack, func_lo, SS    +43.7 ps        +51.9 ps
   setup slack, shift, SS      +275.0 ps       +310.9 ps
   hold slack, all modes, FF   +10.0 ps        +8.6 ps
   global route overflow       0               --
   router violations           0               0
   utilization                 --              58.8 %
   IR drop                     --              0.33 %
   ==========================  ==============  ==================

Insertion at SS from the source port to the lane's registers was 329.2 ps in
func_hi and 326.4 ps in func_lo, with 7.1 ps of skew (``checks/clock_tree.tcl``
on the flow's SPEF). SLVT was 1.54 % of the cells, with none in the trees.

2. Failures
-----------

The run ended in SIGNOFF FAIL. Slack (63 items), equiv, rtl, drc, lvs,
routing, ir, clocks and power passed. The failing lines were::

   FAIL  structure  fail drivers: 4 nets with drivers that can fight ...: scan_out[0] ...
   FAIL  structure  fail unread_input: ... cfg_wdata[28] ... cfg_wdata[31]
   FAIL  crossings  fail unlisted/func_hi: 217 crossings with no [[crossing]] entry:
                    u_clock_switch.own_b (ADC_LO) to u_select.previous[7][3] (ADC_HI) ...
   FAIL  electrical fail port_buffers: 4 ports meet logic with no buffer or pad between:
                    cfg_wdata[1], cfg_wdata[5], cfg_wdata[7], cfg_wdata[8]
   FAIL  sdc        fail output_delay/func_hi: scan_out[0] ...: no [[timing.port]] gives output_ns
   FAIL  gatesim    fail final/test=switch_cal: fails from seed2: old source still running
                    9 cycles after the request
   ERROR record     runs/signoff.csv has no row for tiadc_lane

3. Diagnosis and fixes
----------------------

* The RTL ties ``scan_out`` low. Stitching moved each port to its chain but left
  the tie cell driving a net of the port's name, which the written netlist
  joins to the port. The stitch script now removes that tie cell and its net.
* Bits 31 to 28 of ``cfg_wdata`` are unread because no lane register is wider
  than 28 bits, as the interface specification states. They are listed under
  ``[[allow]]``.
* The clock switch passes its token through two-flop synchronisers
  (``rel_a``, ``rel_b``), and its status flops of the idle source reach the
  lane through ``switching``. Both are now listed under ``[[crossing]]``, the
  second as ``other``, with the switch's own argument as the reason.
* Setup repair had taken out the flow's buffers on four ``cfg_wdata`` inputs
  before the tree. The hook after global routing now puts a buffer back on
  every signal port that lacks one (7 in r4).
* ``scan_out`` had budgets in the SDC for the functional modes but none in the
  configuration. Entries of half a period were added.
* The gate-level failure is one random start state (seed 2) of the routed
  netlist; the synthesized netlist passes the same test and seed. It is
  followed up in the next run.

Runs r3 and r4 carried these fixes; r4 was signed off next.
