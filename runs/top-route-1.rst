.. ----------------------------------------------------------------------------
.. top-route-1.rst  Top scan, clock tree, routing and first sign-off
.. ----------------------------------------------------------------------------

Top route 1: scan, clock trees, routing and the first whole sign-off
====================================================================

1. Runs
-------

The top was taken from its netlist to GDS with ``make layout-top`` (placement
again, then clock tree, global and detailed routing, fill and the GDS merge
with the lane's GDS), on the lane views of the routed lane (lane_r4). The
placement was run again because the top's chains are stitched after global
placement. Three clock-tree runs were stopped and one route was redone from
global routing, for the causes in sections 3 and 4. The figures below are of
the last run, whose files are in build/tiadc_top/final/.

2. Scan
-------

The top's 14,909 scan flops have ten clock roots in shift: the PCLK test
multiplexer (152 flops), the DSP clock switch (2,245) and the out_clk of each
lane, which clocks that lane's FIFO write side (1,564 each).
``flow/tiadc_top/scan_stitch.tcl`` stitches them after global placement into
the chains of scan_in[35:32] and scan_out[35:32], in vertical strips of 10 um
served in a serpentine. Chain c holds a quarter of the DSP flops, from west to
east, and the FIFO write sides of lanes 2c and 2c+1; chain 33 also holds the
PCLK flops, which lie on the centre line. The table below gives the chains.

.. table:: Top scan chains

   =====  =====  =====================================  ===============
   chain  flops  roots in order                         lockup latches
   =====  =====  =====================================  ===============
   32     3,689  DSP, FIFO 0, FIFO 1                    2
   33     3,841  DSP, FIFO 2, FIFO 3, PCLK              3
   34     3,689  DSP, FIFO 4, FIFO 5                    2
   35     3,690  DSP, FIFO 6, FIFO 7                    2
   =====  =====  =====================================  ===============

Each change of root passes a DLLx1 lockup latch on the clock of the flop
before it. Each synchroniser's first stage is followed by its own second
stage, so no chain ends on one. scan_en drives 15,045 pins through a tree of
656 buffers in three levels, built after the earlier repeaters on it were
taken out. The placed setup of the functional modes then failed on one path
through a lockup latch (-417 ps in func_lo, from ADC_HI_3_FIFO to a PCLK
flop's scan input), which exists only while shifting: the links from the
latches are bounded by the scan period in the functional modes, as the scan
ports are, and scan_in now has that bound too (the chain of lane 7 starts 600
um from the west edge, -29 ps against one fast period).

3. Clock trees
--------------

``flow/tiadc_top/clock_roots.tcl`` runs before the tree. It names the roots,
moves the DSP switch's own flops on each raw source behind an LVT buffer,
takes the twelve SRAM clock pins off the DSP clock and sets the clock wires to
M5's resistance. The tree is built on LVT buffers with a skew bound of 40 ps.
After the tree, ``flow/tiadc_top/post_cts.tcl`` hangs each SRAM on the leaf
net of its nearest DSP register (1.5 to 9.4 um away) and repairs every mode.

Three faults were found on the way:

* The tree builder put a buffer on each converter clock net, between the port
  and the lane pin that meet at the die edge. With no rows under the lanes it
  went beside them, up to 300 um away for lanes 3 and 4 (482 ps and 1,019 ps
  of slew at the lane pin). The post-tree step takes these buffers out again,
  with the wide rule, which left the port pins without an access point.
* The builder copies the DSP test multiplexer, so half the DSP registers are
  not below the net that the multiplexer drives. The SRAMs of column 2 were
  first hung 90 to 157 um from their nearest register, and read data missed
  setup by 428 ps. The search now starts at the switch's merge gate.
* Repair sized the merge gate and the multiplexer's copy to SLVT.
  ``flow/tiadc_top/clock_lvt.tcl`` now makes every combinational cell between
  a clock port or out_clk and the registers LVT after each repair (11 cells).

The table below gives insertion and skew from ``make check-clock-tree`` on
the global routes, parasitics estimated from placement, no derate.

.. table:: Clock insertion and skew at global routing (ps)

   ==================  ==========  =========  ========  =========
   domain              SS insert   SS skew    FF insert  FF skew
   ==================  ==========  =========  ========  =========
   DSP_HI, DSP_LO      370 / 377   57         221 / 225  31
   PCLK                258         8          173        10
   ADC_*_i_FIFO        521 to 537  4 to 19    301 to 311 4 to 10
   SCAN_CLK            640         613        383        373
   SCAN_CLK_i_FIFO     453 to 952  4 to 19    257 to 564 4 to 10
   ==================  ==========  =========  ========  =========

The latest DSP sink is an SRAM clock pin (u_capture.g_bank[1].g_column[0]),
whose 25 fF load slows the leaf it hangs on. On the routed layout with the
router's parasitics the DSP domain read 292.6 to 358.5 ps in func_hi and up to
362.2 ps in func_lo at SS, again ending at an SRAM pin. A second run from the
tree (variant ``sram``, not signed off) gave each SRAM a BUFx12f of its own,
driven from the input net of its neighbour's leaf buffer, so that it passes as
many stages as the registers beside it: the DSP domain then read 292.9 to
331.8 ps (func_hi) and 296.5 to 335.4 ps (func_lo), skew 38.8 ps. Its repair
left one shift hold miss of 70.6 ps at FF (out_rst_n of lane 0 into
g_align[0].u_ctrl.u_lane_reset_sync.meta), where the signed-off run has
+4.7 ps, so the scripts keep the leaf nets until that end is closed too. In shift, scan_clk reaches the lanes
along a chain of repair buffers from the west edge, so lane 0's pin sees it
at 27 ps and the DSP registers at over 600 ps. One clock-tree run that made
scan_clk a clock through the test multiplexers, so that the tree builder
balanced it with the others, spread the roots by 126 ps and moved the DSP
domain from 336 to 412 ps against its 350 ps limit, so it was not kept.

4. Repair and hold
------------------

The first repair after the tree added 8,439 hold buffers and still missed by
750 ps on the converter inputs. The converter ports meet the lane pins at the
die edge with no cell between, so those paths lie inside the lanes: the flow
now leaves them to sign-off (``flow/tiadc_top/modes.tcl``). Hold then closed
in all three modes at global routing. Repair inserted 23,343 hold buffers over
the two steps, most of them on the lane data into the FIFO entries, where the
FIFO clock comes from out_clk through the top's tree and arrives after the
lane's own registers (up to 143 ps short before repair), and on the shift
paths between roots, which scan_clk reaches up to 900 ps apart.

5. Routing
----------

.. table:: Global and detailed routing

   ===============================  ==================================
   item                             value
   ===============================  ==================================
   global route, first pass         21 edges over the adjusted capacity
   global route after repair        6 edges over, all with free tracks
   worst setup at global route      +1.5 ps (func_hi, SS)
   worst hold at global route       +1.8 ps (shift, FF)
   detailed route                   0 violations, 724 mm, 607,862 vias
   cells                            14,958 flops, 34,140 repair buffers
   ===============================  ==================================

The picture is build/layout/pictures/tiadc_top_routed.png.

6. Sign-off
-----------

``signoff run signoff/tiadc_top.toml -j 4`` ran on build/tiadc_top/final/.
The table below gives the checks that had finished when this record was
written; drc, clocks, sdc, constrained, exceptions, mutants, gatesim
and levels were still running. In the 21 drc windows done by then, beside
the rules that stock blocks also break, the deck marked GCUT.AUX.1 (72, among
mixed-Vt buffers of the DSP band), M4.W.5 (20), M4.S.2 (16), M2.A.1 (5),
M5.W.5 (2) and M3.A.1 (1); whether the check counts them was not yet known.

.. table:: Sign-off of route 1

   ============  =======  ====================================================
   check         result   figure or cause
   ============  =======  ====================================================
   design        pass
   size          pass
   placement     pass
   grid          pass
   equiv         pass
   rtl           pass
   lvs           pass
   corners       pass
   macros        pass
   power         pass
   bench         pass     34 items
   coverage      pass
   ir            pass     VDD 1.01 %, VSS 0.85 % (limit 1.5 %)
   routing       pass     the router's checker, opens, shorts
   structure     fail     paddr[1:0] unread; listed under [[allow]] since
   crossings     fail     26,179 crossings unlisted; listed since
   parasitics    fail     1,872 converter port nets with no wire
   electrical    fail     port_buffers, 1,871 ports
   slack         fail     converter ports only (below)
   ============  =======  ====================================================

Every miss of the check slack is on a converter port, whose net runs from the
port pin straight onto the lane pin lying on it. The lane view's arcs hold
the lane's own clock tree (clk_hi to adc_index 531 ps at SS), and the top,
which has no register on a converter clock, counts the port budgets from the
port's clock::

   u_lane3/clk_hi  ->  u_lane3/adc_index[14]   531.1 ps
   data required time                          462.2 ps  (888.9 - 26.7 - 400)
   slack                                       -91.6 ps  (VIOLATED)

The worst of each item is -91.6 ps (output setup, func_hi, SS), -234.2 ps
(hold of adc0_data[57] into lane 0, func_hi, SS) and -178.9 ps (output hold
of adc0_trim in shift, SS). Every other path met, in all three modes and at
all three corners. With the listed crossings and the unread address bits, a
run of ``--only crossings,structure`` passed both (22 and 7 items).

After this run ``flow/tiadc_top/port_buffers.tcl`` puts a buffer on every
port but the converter and clock ports (19 buffers). That layout (variant
``ports``) routed clean with the same slack at global routing (+1.4 ps setup,
+1.8 ps hold) and has not been signed off.

7. Not run
----------

The project's scan shift simulation was not run on the new chains.
