.. ----------------------------------------------------------------------------
.. top-route-4.rst  Scan clock branch to the DSP and PCLK roots
.. ----------------------------------------------------------------------------

Top route 4: scan clock branch to the DSP and PCLK roots
========================================================

1. Cause
--------

In shift, a lane's registers see scan_clk through the lane's own tree, about
130 ps at FF behind the lane's pin, and the top's DSP registers see it
through the DSP tree behind the test multiplexer. In top-route-3 the branch
of the scan clock tree to the DSP and PCLK multiplexers started at the root,
so those roots saw scan_clk 82 ps before the mean of the lane pins at FF and
107 ps before at SS (router's parasitics). The top's DSP registers then sat
about 117 ps ahead of the lanes' registers at FF. Two checks failed on it:

* sign-off, whose shift budgets at the converter ports count from the top
  registers' mean arrival: hold at every lane's data inputs, -71.0 ps (SS)
  to -81.6 ps (FF);
* flat timing, which counts from the mean of all registers: hold of the DSP
  bus outputs (-56.0 ps) and of request fields from PCLK registers into the
  lanes (-57.9 ps) at FF.

2. Change
---------

The DSP and PCLK branch now runs out to the west half's branch point and
back before its leaf buffers (``flow/tiadc_top/scan_clock.tcl``), so that its
wire is about as long as a lane branch's and follows it across corners. The
top was built again from its placement with ``make layout-top``; the result
is identical, DEF for DEF, to a trial run of the same scripts beside it.

A step that added buffers to the branch until a target lead over the lane
pins was reached, measured on the placement estimate, was tried on the
tree-stage database of top-route-3 and dropped: the estimate was 33 ps off
the router's parasitics on one layout and 44 ps off, the other way, on the
next.

3. Results
----------

.. table:: Scan clock at the roots, router's parasitics (ps)

   ==============================  ==================  ==================
   item                            top-route-3         top-route-4
   ==============================  ==================  ==================
   lane pins, FF (mean of early    215 to 231          222 to 228
   and late arrival)
   DSP multiplexer output, FF      155.5               272.7
   lane pins, SS                   322 to 340          329 to 339
   DSP multiplexer output, SS      248.8               385.9
   top registers' mean, FF / SS    279.6 / 452.9       393.7 / 587.0
   ==============================  ==================  ==================

The lane pins now lie within 7 ps of each other at FF, and the top's
registers sit 37 ps behind the lanes' registers at FF and 27 ps at SS. The
router finished with 0 violations. At global routing the worst setup slack
was +47.6 ps (func_hi, SS, at ``dsp_data[84]``) and every hold slack at least
+10.0 ps. Repair inserted 25,207 hold buffers, 4,933 more than in
top-route-3, most of them at global routing. ``make check-converter-ports``
and the scan shift simulation of all 36 chains passed.

4. Sign-off
-----------

``signoff run signoff/tiadc_top.toml -j 12`` ran whole on this layout, with
the lane's whole run (lane_r6, SIGNOFF PASS) beside it:

.. table:: Whole sign-off run of top-route-4

   ============  ======  =================================================
   check         result  figure or cause
   ============  ======  =================================================
   26 checks     pass    lock, size, structure, design, placement, grid,
                         corners, rtl, bench, equiv, coverage, macros,
                         crossings, gatesim, lvs, power, routing, ir
                         (VDD 0.71 %, VSS 0.76 %), clocks, exceptions,
                         constrained, sdc, mutants, drc (317 of 1,584
                         windows), levels, goals
   parasitics    open    1,872 converter port nets
   electrical    open    1,856 converter ports without a buffer
   slack         fail    converter ports in func_hi and func_lo only;
                         two pending rows for shift matched nothing
   record        error   runs/signoff.csv had no row for the top
   ============  ======  =================================================

No shift-mode path misses any more, so the two pending rows for shift hold
at the converter ports were removed. Every functional-mode miss is at a
converter port, counted from the port's clock (the effective SDC has no
reference pin on them, where the DSP bus has one)::

   set_input_delay 0.000000 -clock [get_clocks {ADC_HI_0}] -min -add_delay [get_ports {adc0_data[0]}]
   set_output_delay 0.444000 -clock [get_clocks {DSP_HI}] -max -add_delay -reference_pin [get_pins {u_dsp_out.dsp_data[600]$_DFF_P_/CLK}] [get_ports {dsp_data[0]}]

These items stand in ``signoff/pending`` as rows marked ``tool:``, with flat
timing and the converter port check standing in. A second whole run on the
same layout, with ``--record`` and the pending list so amended, wrote the
top's figures into runs/signoff.csv and ended::

   SIGNOFF OPEN tiadc_top (not signed off): 26 passed; open: parasitics, slack, electrical

5. Flat timing
--------------

``make check-flat`` on the sign-off run's netlists and parasitics of both
levels:

.. table:: Flat timing of top-route-4

   ===========  =======  ===========  ==========  ==========
   mode         check    top (ps)     lane (ps)   crossing
   ===========  =======  ===========  ==========  ==========
   func_hi      SS       +77.0        +35.9       +56.6
   func_lo      SS       +129.5       +54.2       +56.6
   shift        SS       +3,444.5     +9,296.7    +3,519.4
   func_hi      FF hold  +7.1         +9.4        +13.5
   func_lo      FF hold  +7.1         +9.4        +13.3
   shift        FF hold  -5.8         +9.4        -9.9
   ===========  =======  ===========  ==========  ==========

Lane slack equals the lane's own sign-off (+35.9 ps, +9.4 ps). The
converter ports meet their budgets in both functional modes, counted from
the lanes' registers. In shift at FF the converter data inputs of lanes 4
to 6 miss hold by up to 9.9 ps (82 ends) and one scan input by 5.8 ps: the
flat budgets count from the mean of all registers on SCAN_CLK, mostly the
lanes', the east lanes see scan_clk up to 7 ps after the west ones, and each
lane leaves a window of only about 9 ps at FF at these ports.

6. Not run
----------

No ECO was run on this layout.
