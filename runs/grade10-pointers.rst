.. ----------------------------------------------------------------------------
.. grade10-pointers.rst  FIFO write pointers in shift, before and after
.. ----------------------------------------------------------------------------

===============================================================
Closure step: FIFO write pointers without a hold check in shift
===============================================================

The first layout at 800 ps (run g10-1, ``runs/grade10-first.rst``) met
timing at the top, but kept the open finding of release 1.2: hold buffers in
the D inputs of the FIFO write pointers' synchronisers. A trace of every hold
buffer of g10-1 to the register inputs that it feeds (a script on
``6_final.odb``, following each buffer chain) found 178 of the 1,485 on the
40 first stages of ``g_align[*].u_fifo.u_pointer_sync.meta``.

1. Cause
========

In shift every register runs on ``scan_clk``. The Gray write pointers
(``g_align[*].u_fifo.write_gray``) hang on each lane's ``out_clk`` branch and
their synchronisers on the DSP branch, so the pointers were plain shift paths
between two branches of one clock, with a hold check. The FIFO words, which
cross between the same two branches, already kept only their bound in shift.
Every first stage is an ``SDFHx1`` whose ``SE`` comes from the scan enable
tree (``scan_en``), so while shifting it takes ``SI`` and never ``D``:

.. code-block:: text

   SDFHx1_ASAP7_75t_L \g_align[0].u_fifo.u_pointer_sync.meta[0]$_DFF_P_  (.CLK(clknet_leaf_23_dsp_clock),
       .QN(_14543_), .D(net14924), .SE(scan_enable_0_314), .SI(_14694_));

2. Fix
======

In shift the pointers keep the crossing bound (one high-rate period) without
a hold check into the first stages (``constraints/tiadc_top/crossings.sdc``,
Alignment FIFOs), as the words do. OpenSTA on the g10-1 netlist in shift found
40 sources and 40 first stages, no hold path between them after the change,
and the bound met with +360.4 ps at 889 ps with the old buffers in place. The
scan shift simulation is the proof that no first stage takes its D input while
shifting (``make check-scan``, every chain returns its pattern bit for bit).

3. Before and after
===================

The table compares g10-1 with the release 2.0 build, which is g10-1's RTL,
floorplans and flow with this change (commit 9bb75ce).

.. table:: FIFO write pointers in shift

   ==============================================  ==========  ==============
   figure                                          g10-1       release 2.0
   ==============================================  ==========  ==============
   hold buffers, top                               1,485       1,119
   of them on the pointer synchronisers            178         0
   sign-off hold, shift, TT, tiadc_top_10g         +10.1 ps    +13.4 ps
   sign-off hold, shift, FF, tiadc_top_10g         -10.2 ps    +2.1 ps
   ==============================================  ==========  ==============

The hold buffers fell by 366, of which 178 were on the first stages; the
other 188 were not traced one by one. The worst hold in
shift at FF is at the converter outputs in both builds (``u_lane6/adc_trim[17]``
to ``adc6_trim[17]``), which sign-off counts from the mean scan clock arrival
at the top's own registers. It moved from -10.2 ps to +2.1 ps with the rebuilt layout, and the cause of
that move was not traced. The margin is thin, and the next layout should keep
more there.
