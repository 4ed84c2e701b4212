.. ----------------------------------------------------------------------------
.. top-route-3.rst  DSP switch gates ahead of the root buffers
.. ----------------------------------------------------------------------------

Top route 3: DSP switch gates ahead of the root buffers
=======================================================

1. Change
---------

The tree builder puts a root buffer (BUFx12f) on each synthesizer clock
port, which drove the DSP switch's clock gate as well as the buffers of the
switch's own flops. ``flow/tiadc_top/post_cts.tcl`` now hangs each clock
gate on the port net again, ahead of that buffer, and the port buffers skip
unread inputs (``paddr[1:0]``), whose buffers drove nothing. The top was
built again from its placement with ``make layout-top``.

2. Results
----------

The router finished with 0 violations. At global routing the worst setup
slack was +94.7 ps (func_hi, SS) and every hold slack at least +10.1 ps.
Repair inserted 20,274 hold buffers.

.. table:: DSP domain at SS, flow parasitics (``make check-clock-tree-final``)

   ==========  ====================  ====================  ======
   mode        top-route-2 (ps)      top-route-3 (ps)      limit
   ==========  ====================  ====================  ======
   func_hi     315.7 to 347.9        302.0 to 335.9        350
   func_lo     321.7 to 353.9        308.2 to 342.1        350
   ==========  ====================  ====================  ======

Skew stays at 33.9 ps. Every functional domain of the top is within its
limits at SS, TT and FF; in shift the top's SCAN_CLK registers spread over
165.8 ps at SS, and the FIFO write sides see 724 to 772 ps against 595 ps.

``make check-converter-ports`` passed and the scan shift simulation passed
all 36 chains on the routed netlists.

3. Flat timing
--------------

``make check-flat`` (build/flat/route3), with the fixes of top-route-2:

.. table:: Flat timing of top-route-3

   ===========  =======  =============  ==========  ==========
   mode         check    top (ps)       lane (ps)   crossing
   ===========  =======  =============  ==========  ==========
   func_hi      SS       +109.7         +35.9       +59.1
   func_lo      SS       +109.7         +54.2       +59.1
   shift        SS       +3,283.8       +9,296.7    +3,491.8
   func_hi      FF hold  +8.0           +9.4        +13.5
   func_lo      FF hold  +8.1           +9.4        +13.3
   shift        FF hold  -56.0          +9.4        -57.9
   ===========  =======  =============  ==========  ==========

Counted from the lanes' registers, the converter ports meet their budgets in
both functional modes, where the hierarchical sign-off, counting from the
port clock, misses them. In shift the lanes' registers (about 376 ps at FF)
sit 117 ps behind the top's DSP registers (259 ps): the DSP bus outputs miss
hold against the mean of all registers, and so do request fields from PCLK
registers into lane 4, whose hold the lane view does not carry.

4. Sign-off
-----------

``signoff run signoff/tiadc_top.toml -j 8`` ran on this layout beside a whole
lane run with ``--record`` (SIGNOFF PASS, 27 checks), and was stopped after 19
checks had reported, once top-route-4 had moved the scan clock's DSP and PCLK
branch. Parasitics and electrical stayed open on the converter ports, and
slack failed on the converter ports only, as in top-route-2, with shift input
hold at -71.0 ps (SS), -79.9 ps (TT) and -81.6 ps (FF). Every other check that
reported passed.
