.. ----------------------------------------------------------------------------
.. top-place-2.rst  Top placement: idle lane sources and capture read path
.. ----------------------------------------------------------------------------

Top placement 2: idle lane sources and the capture read path
=============================================================

1. Failing paths of the first placement
---------------------------------------

The first placement of the top (top-place-1) missed setup at SS by 589.9 ps in
func_hi and 625.4 ps in func_lo. Almost every failing path ran through a lane's
timing view from the source that the mode does not select.

.. code-block:: text

   Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by ADC_LO_0)
   Endpoint: adc0_index[0] (output port clocked by ADC_HI_0)
                            -589.9   slack (VIOLATED)
   Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by ADC_LO_0)
   Endpoint: g_align[0].u_fifo.g_entry[9].stored[27]$_DFF_P_
                            -409.2   slack (VIOLATED)

The lane's view carries arcs from clk_hi, clk_lo and scan_clk to out_clk and
to its outputs, because it is written with all three clocks defined. Inside
the lane the clock switch passes one source, so a path launched by the idle
source and captured against the mode's budget cannot occur.

The worst path of the top's own logic was the capture read, at -54.4 ps: the
read state of u_dsp_regs selected the twelve SRAM outputs, through a
multiplexer spread over the 326 um SRAM row, into u_dsp_regs.rdata in the
same cycle as the SRAM access (218 ps, 10% derate).

2. Fixes
--------

* Constraints: in each functional mode the idle source's arcs of every lane
  view are disabled (the first try, logically exclusive clock groups per lane,
  removed the same paths, but the sign-off's crossing check accepts such
  groups only behind a clock multiplexer that it can see, and the lane's is
  inside its view).
* RTL: top_capture registers the selected 32-bit part next to the SRAM row,
  and top_dsp_regs takes it one cycle later (state READ_DATA). A capture read
  now answers three DSP cycles after the read is issued instead of two. The
  APB transfer keeps its handshake, so its wait states still depend on the
  clock phases as the interface document states.
* Lane views after the lane's clock tree (216 to 352 ps from clk_hi to
  out_clk at SS) in place of the placed lane's.

The top bench passed all 12 runs with the new RTL. With the read data taken in
READ_WAIT, one state early, capture_oneshot failed ("captured words not seen
on the bus"), so the bench sees the latency.

3. Results
----------

Placed timing at SS, ideal clocks, 3_place:

=============  ============  ============  ==========  =================
mode           top-place-1   top-place-2   target      worst path now
=============  ============  ============  ==========  =================
func_hi WNS    -589.9 ps     -16.4 ps      -44 ps      u_dsp_regs.state
func_lo WNS    -625.4 ps     17.3 ps       -44 ps      met
shift WNS      60.8 ps       17.3 ps       0           met
overflow       4,527         5,029         0           SRAM channels
=============  ============  ============  ==========  =================

The congestion was not touched by this run and is the subject of top-place-5.
