.. ----------------------------------------------------------------------------
.. lane-r1-clock-tree.rst  Lane clock tree and the delayed clock gate
.. ----------------------------------------------------------------------------

Lane run r1: clock tree rooted at the switch
============================================

1. Run
------

The lane netlist of synthesis (28,633 cells) was taken through the layout flow
to the clock tree, with scan flops swapped in after the floorplan, four chains
stitched after global placement and hold repaired in func_hi, func_lo and shift
after the tree. The tree builder was given the switch output (``lane_clock``)
and both raw source nets (``clk_hi``, ``clk_lo``) as separate trees, in LVT
buffers only.

2. Result
---------

Placement met func_hi at SS with +42.0 ps. The lane tree itself was good (356
buffers, 193.6 to 195.8 ps from the switch output, 2.2 ps of skew), but the
insertion from ``clk_hi`` to the lane's registers was far over the
specification's 350 ps. The post-tree report gave::

   Clock ADC_HI
    192.64 source latency u_clock_switch.sel_a_sync$_DFF_P_/CLK ^
   -487.74 target latency u_select.previous[4][3]$_SDFF_PP0_/CLK ^

The tree builder had pushed the whole ``clk_hi`` net 128 ps late ("a tree is
built to end up 128 ps later than it could"), so that the switch's own flops
would line up with the lane registers for hold. The switch's clock gate
``u_gate_a.u_icg`` sits on that net, so the whole lane tree moved late with it.

3. Fix
------

Before the tree is built, the eight flops of each raw source are moved behind
an LVT buffer onto a net of their own (``clk_hi_flops``, ``clk_lo_flops``), and
only those nets and ``lane_clock`` are handed to the tree builder. The clock
gates stay on the port nets, so any delay that the builder adds for the
synchroniser flops no longer reaches the lane. The change is in
``flow/common/clock_root.tcl``.

.. table:: Clock insertion at SS from the source port, before and after

   ========  ====================================  =====================
   run       lane registers, ADC_HI (func_hi)      skew across the lane
   ========  ====================================  =====================
   r1        487.7 ps (with the 5% late derate)    2.2 ps (tree report)
   r2        322.1 to 329.2 ps (no derate)         7.1 ps
   ========  ====================================  =====================

The r2 figures are from the routed lane with the flow's extracted parasitics
(``checks/clock_tree.tcl``); r1 was stopped after the tree and never routed.
