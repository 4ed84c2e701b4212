.. ----------------------------------------------------------------------------
.. top-place-9.rst  Top placement: passing buffers, crossing bounds, lane views
.. ----------------------------------------------------------------------------

Top placement 9: passing buffers and the lane crossing bounds
=============================================================

1. Runs
-------

Three runs followed top-place-5 and top-place-6. All of them used the routed
lane views (the lane's 6_final, clk_hi to out_clk 312 to 557 ps at SS) and
16.2 um SRAM pin channels.

* top-place-7: each FIFO band as wide as its lane, not half a channel wider
  on each side, so that the lane channels between the bands take the buffers
  of nets that pass along them. The dsp_rst_n bound to the clock switch at
  the die centre went from -104.9 ps to 183 ps.
* top-place-8: the crossing constraints as the sign-off reads them (below).
* top-place-9: repair buffers join the region they stand in before they are
  legalised (flow/tiadc_top/join_groups.tcl, before detailed placement and
  again in the top's own repair step).

2. Crossing constraints
-----------------------

An early sign-off run on the synthesized netlist, the first one with the lane
views in place, failed the check constrained:

.. code-block:: text

   fail crossings/func_hi: ADC_HI_0 to ADC_LO_0: no bound on the paths to
        u_lane0/adc_data[0] ...; ADC_HI_0 to PCLK, ...: no bound on the paths
        to u_apb.prdata[0]$_DFFE_PP_/D ...
   fail clock/func_hi: 8 register clock pins have no clock: u_lane0/scan_clk ...
   fail input_delay/func_hi: 1 inputs have no set_input_delay: scan_clk

Three causes, three changes:

* Lane bounds written ``-from`` a lane output pin. The router's timer takes
  such a pin as a startpoint, the sign-off's does not, so those paths had no
  bound at sign-off. They are now written ``-through`` the pins, and the bound
  covers the lane's own clock-to-output.
* Clock groups between a lane's two sources are not accepted, since the
  sign-off cannot see the lane's multiplexer inside the view. The view's arcs
  from the idle source are disabled instead, in each functional mode.
* scan_clk is held at 0 in the functional modes, as the converter and system
  clocks are in shift. The lane pins on scan_clk are then constant, as
  clk_hi and clk_lo are in shift.

The bound on scan_out in the functional modes is the scan period, since
scan_out is observed only while shifting and a lane's chain ends up to 600 um
from the west edge (lane 7 missed 888.89 ps by 102 ps in top-place-7).

3. Buffers of no group
----------------------

In top-place-8 the dsp_rst_n bound (-69.4 ps) and the DSP reset fanout
(-65.1 ps) failed on buffer chains such as

.. code-block:: text

   load_slew8088/Y (BUFx4f)   0.5 fF   53.1 ps
   load_slew8041/Y (BUFx2)    0.6 fF   19.5 ps
   load_slew8076/Y (BUFx2)    1.0 fF   20.1 ps

three buffers in a row with no wire between them. Repair had spread them
along the net, and the legaliser then moved every one that stood in a FIFO
band into the nearest free rows. In top-place-9 727 such cells joined the
band they stood in after repair_design, and both paths met (216.9 ps on the
reset).

4. Results
----------

Placed timing at SS with ideal clocks, after the placement's repair:

=====================  ============  ============  ============
figure                 top-place-7   top-place-8   top-place-9
=====================  ============  ============  ============
func_hi WNS            -102.0 ps     -198.0 ps     -156.4 ps
func_lo WNS            -102.0 ps     -196.2 ps     -154.6 ps
shift WNS              112.9 ps      -218.7 ps     22.7 ps
DSP_HI worst           88.4 ps       -65.1 ps      44.0 ps
overflow (tracks)      4             4             7
cell area (um^2)       7,608         7,608         7,671
=====================  ============  ============  ============

The shift figure of top-place-9 was read with the final constraints, which
leave the lane response paths to scan_clk's period in shift (-70.4 ps under
the bound).

5. Open
-------

Every failing path of top-place-9 runs from a lane's cfg_ack or cfg_rdata to
the APB side at the die centre, against the 888.89 ps crossing bound:

.. code-block:: text

   u_lane0/clk_hi -> u_lane0/cfg_ack        701.2 ps (5.9 fF)
   -> u_apb.u_ack_sync.meta[0]/D            1007.2 ps   slack -156.4 ps
   u_lane7/clk_hi -> u_lane7/cfg_rdata[25]  648.3 ps (14.5 fF)
   -> u_apb.prdata[25]/D                    1020.5 ps   slack -155.9 ps

The lane's view gives 600 to 700 ps from clk_hi to these pins, which leaves
under 190 ps for the 300 um from lanes 0 and 7 to the centre. The miss is one
of the budget between the levels, not of the top's placement. Hold, clock
tree, routing and the flat timing across the hierarchy were not run.
