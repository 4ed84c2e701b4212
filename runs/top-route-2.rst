.. ----------------------------------------------------------------------------
.. top-route-2.rst  Top with SRAM clock buffers and a scan clock tree
.. ----------------------------------------------------------------------------

Top route 2: SRAM clock buffers and a scan clock tree
=====================================================

1. Runs
-------

Both levels were built with ``make layout-lane``, ``make views-lane
VIEWS_STAGE=6_final`` and ``make layout-top`` from an empty build folder, at
four threads. Two changes from top-route-1 went into the top's clock-tree
step (``flow/tiadc_top/post_cts.tcl``):

* each SRAM gets a BUFx12f of its own, fed from the net ahead of the leaf
  buffer of its nearest DSP register, in place of a pin on that leaf net;
* ``flow/tiadc_top/scan_clock.tcl`` gives scan_clk a tree of equal branches
  (a trunk from the west edge, a root at the middle of the lane row, one
  branch to each half, one leaf buffer to each pair of lanes, and a branch of
  as many stages to the DSP and PCLK test multiplexers).

The port-buffer step names a bus bit's new net without brackets
(``cfg_addr_3_buffered``), at both levels.

2. Layout
---------

The top's flow took 4 minutes to placement and 10 minutes from the tree to
GDS. The first repair after the tree left a hold miss of -148.7 ps at SS
(RSZ-0064); the repair at global routing closed it. At global routing the
worst setup slack was +94.8 ps (func_hi, SS) and every hold slack at least
+10.0 ps, the flow's margin, in all three modes. The router finished with 0
violations. ``make check-converter-ports`` passed (1,872 ports), and the
scan shift simulation of the top with its eight lanes passed all 36 chains
(``make check-scan-top`` on the routed netlists).

3. Sign-off
-----------

``signoff run signoff/tiadc_top.toml -j 8`` was stopped after 20 checks,
once the top had been built again for the change in top-route-3. The
checks that had reported:

.. table:: Sign-off of route 2, as far as it ran

   ===========  ======  ==================================================
   check        result  figure or cause
   ===========  ======  ==================================================
   lock to rtl  pass    lock, size, design, structure, placement, grid,
                        equiv, crossings, macros, corners, bench, lvs,
                        coverage, power, rtl, ir, routing
   parasitics   open    1,872 converter port nets
   electrical   open    1,856 converter ports without a buffer
   slack        fail    converter ports only; the pending row for output
                        hold in shift no longer matched any miss
   ===========  ======  ==================================================

The shift-mode misses moved with the scan clock tree. Output hold at the
converter ports, which missed by up to -178.9 ps in top-route-1, now passes
at every lane. Input hold at the converter data ports misses in every lane
instead (-78.3 ps at SS, -86.9 ps at FF), because the lanes' registers now
sit later than the top's DSP registers, from whose mean the shift budgets
count.

4. Clock trees
--------------

With the flow's own parasitics the DSP domain read 315.7 to 347.9 ps in
func_hi and 321.7 to 353.9 ps in func_lo at SS; with the sign-off run's
parasitics 350.1 and 355.0 ps. The latest register is now a DSP output
register at the north edge (``u_dsp_out.dsp_data[318]``), not an SRAM pin.
Its clock path runs from the port through the tree builder's root buffer
(29.6 ps), the switch's clock gate, merge gate and test multiplexer (87 ps)
and five tree levels:

::

   dsp_clk_lo (in)                      15.13
   clkbuf_0_dsp_clk_lo/Y   BUFx12f      44.68
   u_dsp_clock.u_gate_b.u_icg/GCLK      72.96
   u_dsp_clock.u_merge/Y                101.25
   u_dsp_clock.u_test_mux.u_mux/Y       130.80
   ...
   clkbuf_leaf_173_dsp_clock/Y          358.42

A tree with BUFx6f leaves and no BUFx4 (tried from the same placement, at
the tree step only) moved the latest sink by 1.9 ps, so it was not kept.
The root buffer ahead of the clock gate was taken out instead (top-route-3).

5. Scan clock
-------------

The lanes' scan_clk pins now see scan_clk within 17 ps of each other at FF
(210.0 to 227.3 ps) and 23 ps at SS, where the repair chain of top-route-1
reached lane 0 after 33 ps and the east lanes hundreds of picoseconds
later. The east half arrives later than the west one because its nets took
longer routes (161.7 against 152.7 um for the half branch, 99.9 against
78.0 um for the leaf to lanes 4 and 5).

For each lane, the window in which the converter ports meet hold in shift
was measured by moving the reference: the input hold misses by up to
-86.9 ps and the output hold passes by at least +88.4 ps at FF, so the lanes'
windows are only 21 to 23 ps wide there and lie 17 ps apart between the two
halves. Delaying the DSP and PCLK branch alone cannot satisfy every lane at
both corners; the halves would have to match to a few picoseconds first.
This was not attempted.

6. Flat timing
--------------

``make check-flat`` on this run found three faults in the flat script, all
fixed before top-route-3: it read the constraints without telling them that
the trees were built, so the DSP bus outputs counted from the port clock
(-208.4 ps); it failed the converter port nets, whose lane parasitics end at
the pin where the top port lies; and it bounded the request fields into
the lanes by the fast-clock bound end to end (-73.8 ps), where the
requester loads them a PCLK period before it raises the request.
