.. ----------------------------------------------------------------------------
.. top-place-10.rst  Top placement with PCLK-period bounds on responses
.. ----------------------------------------------------------------------------

Top placement 10: responses into PCLK
=====================================

1. Failing paths
----------------

After top-place-9 every remaining setup miss of the placed top at SS was a
crossing into PCLK. The lane's view takes 600 to 735 ps from ``clk_hi`` to
``cfg_ack`` and ``cfg_rdata``, and the synchroniser of lane 7's acknowledge
sits at the die's centre, 300 um away. Against the 888.89 ps bound that the
constraints set on every crossing::

    Startpoint: u_lane7 (rising edge-triggered flip-flop clocked by ADC_HI_7)
    Endpoint: u_apb.u_ack_sync.meta[7]$_DFF_P_
         735.5  735.5 ^ u_lane7/cfg_ack (tiadc_lane)
                988.8   data arrival time
         888.9  888.9   max_delay
                -129.3   slack (VIOLATED)

The same run of ``make place-top`` also showed ``dsp_rst_n`` reaching the
DSP clock switch's reset synchroniser through 26 slew buffers (825 ps).

2. Diagnosis
------------

The fast-clock bound is not what the handshake needs. The APB requester loads
the read data two PCLK edges after the edge at which the acknowledge's first
synchroniser stage can first see it, and the responder launches its data no
later than its acknowledge. A bound of one PCLK period on both leaves a whole
PCLK period of margin on the data. The synchronisers on PCLK take a level once
a PCLK period, and a reset port's delay only moves the cycle in which its
domain leaves reset.

3. Fix
------

``constraints/tiadc_top/crossings.sdc`` bounds the PCLK synchronisers, the
lane and DSP responses and the reset ports by one PCLK period (10 ns), each
with its reason beside it. All other crossings keep one fast period.

4. Figures
----------

Placed at SS, ideal clocks, ``make place-top`` then ``make report-top``, with
the lane views from the routed lane (lane_r2).

.. table:: Worst setup slack before and after (ps)

   =========  ============  =============
   mode       top-place-9   top-place-10
   =========  ============  =============
   func_hi    -156.4        +113.0
   func_lo    -154.6        +106.6
   shift      +22.7         +95.1
   =========  ============  =============

Global-route overflow was not measured in this run; top-place-9 had 7
tracks with the same floorplan. Hold, the clock tree and routing of the top
were not run.
