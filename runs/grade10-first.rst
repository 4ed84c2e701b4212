.. ----------------------------------------------------------------------------
.. grade10-first.rst  First synthesis and layout at 800 ps
.. ----------------------------------------------------------------------------

===========================================
Run g10-1: first build at the 10 GS/s grade
===========================================

Both levels were synthesized and laid out from the folded release 1.3 sources
with ``SPEED_GRADE=10``, before any change for the grade: ``make synth``,
``make synth-timing``, then ``make layout-lane``, ``make views-lane
VIEWS_STAGE=6_final`` and ``make layout-top`` on commit 3aa8d85 (lane layout
475 s, views 231 s, top layout 540 s, at 6 and 8 threads). The RTL, the
floorplans and the flow settings are release 1.3's. The whole sign-off runs of
the lane at both grades and the top's timing at both grades were then run on
this layout (commit 3aa8d85 plus the patience change, work tree).

1. Synthesis
============

Synthesis maps for the period of the SDC, so the grade reaches the netlist.
Its own estimate of the layout (wires, clock tree, port buffers) reads:

.. code-block:: text

   lane  29501 cells, 7509 of them registers, area 4656.0; the clock of 800 ps is met with 2 ps to spare
         latest path u_correct.corrected[28] to u_output.estimate_data[0]
   top   27534 cells, 14972 of them registers, area 14027.9; the clock of 800 ps is missed by 19 ps
         latest path u_dsp_out.dsp_valid[0] to dsp_valid[0]

``make synth-timing`` (ideal clocks, no wires) gives the lane +58.6 ps of
setup in func_hi, +269.2 ps in func_lo and +411.9 ps in shift. The top's
functional modes stop in that report at ``func_hi.sdc, 13 invalid command name
"NULL"``: the synthesized top holds the lanes as black boxes, and the clock
selection of ``clocks.sdc`` finds no cell there. The same error comes from
release 1.3's constraints on this netlist, so it is older than the grade; the
report is not a check and the layout flow reads the lanes' views.

2. Placement and global routing
===============================

The paths that set the slack after placement, with ideal clocks and placement
parasitics at SS in func_hi (``3_place.odb``, OpenSTA), are:

.. code-block:: text

   lane  +56.3  u_output.estimate_data[61] to u_estimate.step_1[5][11]
         +68.8  u_engine.work_offset[0][0] to u_engine.work_offset[9][23]
         +75.1  u_estimate.restart to u_estimate.magnitude_sum[7][19]
         +151.5 u_output.out_valid to out_valid
   top   +40.1  u_capture.select_column[1] to u_capture.read_data[9]
         +41.3  u_capture.select_bank[0] to u_capture.read_data[15]
         +224.0 u_lane0/adc_index[3] to adc0_index[3] (through the lane view)

After the clock tree and at global routing the flow reports (scene slow is
func_hi at SS, fast is func_hi at FF):

.. code-block:: text

   lane, 4_1_cts  scene slow           setup worst slack     19.4 ps at u_engine.gain_remainder[2]
                  scene func_lo_slow   setup worst slack     49.5 ps at u_select.previous[7][3]
                  scene fast           hold  worst slack     10.0 ps
   lane, 5_1_grt  scene slow           setup worst slack     16.0 ps at u_estimate.after_sum[8][16]
                  scene func_lo_slow   setup worst slack     42.5 ps at u_select.lfsr[19]
                  scene fast           hold  worst slack     10.2 ps
   top, 4_1_cts   scene slow           setup worst slack      0.8 ps at g_align[0].u_fifo.u_pointer_sync.meta[1]
                  scene shift_fast     hold  worst slack     -8.1 ps at g_align[0].u_ctrl.u_lane_reset_sync.meta
   top, 5_1_grt   scene slow           setup worst slack      8.5 ps at u_dsp_regs.hold
                  scene func_lo_slow   setup worst slack     61.5 ps at u_dsp_regs.hold
                  scene shift_fast     hold  worst slack     10.0 ps

Both levels routed with no violation (lane 0 after 6 iterations, top 0 after
8) and no overflow.

3. Sign-off timing
==================

The lane's whole runs at both grades (``signoff/tiadc_lane_10g.toml``,
``signoff/tiadc_lane.toml``) and the top's timing at both grades came from
this layout. At 800 ps the lane meets setup with +28.0 ps at SS in func_hi,
where release 1.3's routed lane timed against the same limits missed by 51.3
ps (103 endpoints, ``sign_1`` to ``level_sum_2``). The top's own paths meet
with +38.1 ps (``u_dsp_regs.hold``). The only setup misses at the top are the
converter outputs, which the command counts from the port's clock (the
``tool:`` rows of ``signoff/pending``), at -100.0 ps at 800 ps and -53.7 ps at
889 ps.

.. table:: First layout at 800 ps against release 1.3 at 889 ps

   ===========================================  =====================  =====================
   figure                                       release 1.3, 889 ps    g10-1, 800 ps
   ===========================================  =====================  =====================
   lane synthesis estimate                      +17 ps                 +2 ps
   lane cells, synthesized                      29,203                 29,501
   lane setup, global route, SS                 +22.2 ps               +16.0 ps
   lane setup, sign-off, SS, func_hi            +34.9 ps               +28.0 ps
   lane hold, sign-off, FF                      +8.7 ps                +9.0 ps
   top synthesis estimate                       -1 ps                  -19 ps
   top setup, global route, SS, func_hi         +57.7 ps               +8.5 ps
   top own setup, sign-off, SS, func_hi         +65.4 ps (eco-1)       +38.1 ps
   top hold buffers                             1,438                  1,485
   of them on FIFO pointer synchronisers        313 (release 1.2)      178
   ===========================================  =====================  =====================

The release 1.3 figures at global route are those of its flow logs, and at
sign-off those of its record (``runs/lane-r7.rst``, ``runs/eco-1.rst``).

4. Decisions
============

The grade closes on the release 1.3 RTL and floorplans, so no unit was
restructured. The review's proposals for the idle chain, the accumulators and
the output sum (design review, G2, G4 and G6) were not needed: the lane built
at 800 ps meets them, since repair now sizes against 800 ps.

The 178 hold buffers on the FIFO write pointers' synchronisers came from shift,
where the pointers cross from each lane's ``out_clk`` branch to the DSP branch
of ``scan_clk``. Every first stage is a scan flop whose scan enable is
``scan_en``, so none takes its D input while shifting. The pointers now keep
the crossing bound without a hold check in shift, as the FIFO words already
did (``constraints/tiadc_top/crossings.sdc``, commit 9bb75ce); the release
run rebuilds the top with it.

Not run on this layout: the top's whole sign-off runs (the 1.125 GHz one was
stopped after its timing, the 10 GS/s one ran on beside the release run), the
own checks and the hand-off views.
