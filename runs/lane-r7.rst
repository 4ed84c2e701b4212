.. ----------------------------------------------------------------------------
.. lane-r7.rst  Lane with the trim anchor and out_clk at the root
.. ----------------------------------------------------------------------------

Lane run 7: trim anchor and out_clk at the root
===============================================

1. Changes
----------

Three changes went into this lane, built with ``make layout-lane`` from an
empty build folder:

* RTL: the ten skew trims are anchored to their array average at every skew
  decision (review finding F3). Synthesis gave 29,203 cells (29,017 before)
  with an estimate of +17 ps.
* Clock: the tree builder had hung the buffer of ``out_clk`` on a leaf net of
  the lane's tree (``clknet_leaf_229_lane_clock`` on lane_r6), so ``out_clk``
  left the lane as late as the registers. After the tree the buffer now goes
  back onto the root net, and the switch's output multiplexer and the buffer
  are placed at the ``out_clk`` pin (F1). The stage log reads::

     [INFO FLW-0946] output451 moved from clknet_leaf_37_lane_clock to lane_clock.

* Scan: one stitching script for both levels removes the ``scan_en``
  repeaters left from placement (F5): 415 removed. The chains hold 1,843 to
  1,845 flops.

The lane's views are now written on sign-off's extraction (OpenROAD on a
DEF of the routed database), where the router's own gave 10% more wire
capacitance.

2. Results
----------

The router finished with 0 violations. The forwarded clock's arcs in the
views, before and after:

.. table:: Lane clock port to out_clk (view arcs, smallest slew and load)

   ============  ==================  ==================
   arc           lane_r6 (ps)        lane_r7 (ps)
   ============  ==================  ==================
   clk_hi, SS    316                 155
   clk_hi, FF    189                 88
   scan_clk, SS  233                 76
   ============  ==================  ==================

The clock-to-output of ``out_data`` is unchanged (430 ps at SS on lane_r6),
so the top's FIFO write side now captures at about the lanes' launch time.

``signoff run signoff/tiadc_lane.toml`` with every physical check and
``--record`` (design, bench, coverage, mutants and gatesim run apart, once
the bench was updated):

.. table:: Lane sign-off figures

   ===============================  ============  ============
   figure                           lane_r6       lane_r7
   ===============================  ============  ============
   setup, func_hi SS                +35.9 ps      +34.9 ps
   setup, func_lo SS                +54.6 ps      +70.4 ps
   setup, shift SS                  +325.0 ps     +216.5 ps
   hold, FF                         +9.4 ps       +8.7 ps
   IR drop                          0.37%         0.33%
   power (workload)                 -             25.75 mW
   cell area / core                 59.0%         58.7%
   die area                         9,410.8 um2   9,410.8 um2
   ===============================  ============  ============

drc, lvs, slack, clocks, electrical, parasitics, sdc, constrained,
exceptions, crossings, equiv and the rest passed. The lane's own clock tree
check (``make check-clock-tree-final``) gives 328.9 to 335.3 ps at SS in
func_hi with 6.4 ps of skew, against 350 and 80.
