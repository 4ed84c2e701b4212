.. ----------------------------------------------------------------------------
.. release-2.1.rst  The release run of version 2.1
.. ----------------------------------------------------------------------------

Release 2.1
===========

1. Change
---------

A disabled lane whose converter already runs at the other rate sent one real
index word on the old clock when one CTRL write set its enable and the rate.
The lane's enable synchroniser runs on the switched lane clock and the clock
switch's select synchronisers on the raw sources. When the enable was taken
at lane edge k and ``rate_lo`` one edge later, ``enabled`` rose at k+1 while
``switching`` was still 0, and ``adc_index`` loaded a real word at k+2. The
converter, already at the new rate, read it at that rate; on a switch to the
high rate it read the word at two high edges, which reuses every sub-ADC of
the word after 8 slots. At the top the raw sources lead the switched clocks
by the tree's insertion, so bits arriving between the two sampling instants
were taken by the enable first.

The lane now takes ``rate_lo`` through a synchroniser of its own on the lane
clock and holds the selector idle while that view differs from the source
that runs the clock (``active_b``). ``enable`` passes one flop more than that
view, so the rate is seen no later than the enable. A change of ``enable``
driven after edge k now acts at k+4 instead of k+3; the reference model's
enable delay and the gaps scenario's events follow. The forced idle ends
where it did, when the switch completes.

The lane bench's new test ``rate_enable`` (run with ``switch_cal`` in one
bench run, ``+test=switch_cal,rate_enable``) changes ``enable`` and
``rate_lo`` 2 to 30 ps either side of one lane edge, in both orders and both
switch directions, 20 cases. On release 2.0's RTL it fails in the 10 cases
with the enable taken first:

.. code-block:: text

   BENCH FAIL switch_cal,rate_enable at 9881376: high to low, enable 2 ps before lane edge k, rate_lo 2 ps after: adc_index 75493210 loaded at edge k+2 on the old clock
   BENCH FAIL switch_cal,rate_enable at 9887361: high to low, enable 2 ps before lane edge k, rate_lo 2 ps after: the converter read 1 real word(s) at the new rate before the new clock ran, last 75493210
   BENCH FAIL switch_cal,rate_enable: 34 errors

On the mended RTL every lane and top bench run passes, the re-timed
``rate_lo`` test included.

2. Run
------

The release was built and judged by::

   make signoff SIGNOFF_ARGS=--record

in a fresh clone with an empty build folder, beside the locked limits, made
at commit 17d0efe at 16:13. The lane's flow used 7,512 registers (7,509 at
release 2.0: the rate synchroniser's two flops and the enable's third). The
lane was laid out and its views written by 16:17 (DEF 57fa58bd, the first
bytes of its SHA-256) and the top by 16:22 (DEF 40a23830). The two lane runs
went side by side from 16:17 to 17:09 beside the top's layout, and the two
top runs side by side from 17:09 to 18:58. ``make checks`` ran from 18:58
to 19:09, and ``make signoff`` ended after 10,511 s with exit 2. Before ``make checks`` began,
the clone was brought forward to 7b29129, which adds the phase measurement
to the clock tree check and reads no layout step. ``make handoff`` ran in the
clone beside the top runs, and ``make handoff-timing`` after them: 18 passed
and 0 failed for each level at each grade.

3. Sign-off
-----------

The last line of each whole run::

   SIGNOFF PASS tiadc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tiadc_lane_10g (not signed off): 25 passed; open: power, ir; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL tiadc_top (not signed off): 25 passed; failed: electrical, levels; open: parasitics, slack; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL tiadc_top_10g (not signed off): 23 passed; failed: electrical; open: power, ir, parasitics, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

Against release 2.0 (lane FAIL on rtl, lane 10 GS/s FAIL on rtl, power and
ir, tops FAIL on levels and, at 10 GS/s, power and ir), the lane now passes
at 1.125 GHz and is open only on power and IR at 10 GS/s. The register
comparison with the RTL passes on this layout at both grades, so its
``tool:`` rows were removed; the cause of release 2.0's report was not
traced. The tops fail on one new item of the layout:

.. code-block:: text

   fail slew/func_hi/SS: 37 pins over; worst g_align[1].u_fifo.g_entry[5].stored[67]$_DFF_P_/SE 0.3263 ns (at most 0.32)

The 37 pins are scan-enable inputs of lane 1's FIFO behind one repeater,
``rebuffer7791``, whose own input sees 0.324 ns, and exceed the limit by up
to 6.3 ps. Why the top's repair left them was not traced. It fails in every mode at SS, at both grades. It was not mended: an ECO on the
routed top and two new top runs did not fit the session. The 1.125 GHz top
also failed levels on the pending row ``tiadc_top:levels:*``, under which
nothing failed any more:

.. code-block:: text

   fail pending/*: nothing fails under the pending row tiadc_top:levels:*: remove the row

The row is removed. Every other item passed or is a listed row: drc with no
violation in 317 windows, lvs, equiv, rtl, gatesim, mutants, coverage,
crossings, clocks, the constraint audits and the bench at each level.

4. Figures
----------

The figures of the one layout at both grades, from the four runs and the
top's timing reports (own paths leave out the converter ports):

.. table:: Sign-off figures of release 2.1

   ==========================================  ===================  ===========  ===================
   figure                                      1.125 GHz            10 GS/s      release 2.0
   ==========================================  ===================  ===========  ===================
   lane setup, func_hi, SS                     +67.9 ps             +26.1 ps     +90.5, +28.0 ps
   lane setup, func_lo, SS                     +145.0 ps            +56.1 ps     +158.8, +69.9 ps
   lane hold, FF                               +8.3 ps              +8.3 ps      +9.0 ps
   top own setup, func_hi, SS                  +132.8 ps            +46.6 ps     +136.5, +47.6 ps
   top own hold, SS                            +3.1 ps              +3.1 ps      not recorded
   top own hold, FF                            +2.1 ps              +2.1 ps      +6.6 ps
   top setup at the converter outputs, SS      -93.1 ps             -139.3 ps    -53.7, -100.0 ps
   top hold at the converter inputs, SS, FF    -242.9, -158.5 ps    the same     -221.8, -147.8 ps
   lane cells synthesized, registers           29,712, 7,512        the same     29,501, 7,509
   top cells placed, utilization               42,030, 73.3%        the same     41,278, 73.3%
   top wire length                             705,986 um           the same     705,735 um
   top hold buffers                            964                  the same     1,119
   block power, TT                             304.8 mW             estimate     303.7 mW
   top IR drop, VDD / VSS                      1.21% / 0.68%        estimate     1.09% / 0.85%
   ==========================================  ===================  ===========  ===================

The converter-port figures are the ``tool:`` rows of ``signoff/pending``. The
lane's setup at 1.125 GHz is 22.6 ps less than release 2.0's on the same
floorplan; its 10 GS/s margin moved by 1.9 ps. The worst own hold at SS is on
``u_dsp_clock.sel_a_meta`` from ``u_dsp_regs.rate_lo``, at FF on the
capture's scan input from lane 3's FIFO. Peak memory and time of the whole
runs: lanes 9.9 and 10.1 GB in 52 minutes each, tops 19.4 and 19.1 GB in
108 minutes each, side by side.

5. Hold at SS
-------------

Every hold item of the tops in func_hi and func_lo fails at SS, TT and FF on
exactly the 960 converter data inputs (8 lanes of 120 ``adc*_data`` pins
into the lane pins) of 31,865 endpoints, which the ``tool:`` rows of
``signoff/pending`` name:

.. code-block:: text

   fail hold/func_hi/SS: -0.24287 ns (at least 0), adc0_data[80] to u_lane0/adc_data[80]; 960 of 31865 endpoints miss, by 219.3 ns in all
   fail hold/func_lo/SS: -0.2408 ns (at least 0), adc0_data[80] to u_lane0/adc_data[80]; 960 of 31865 endpoints miss, by 217.3 ns in all

Flat timing now times hold at SS as well as at FF (``FLAT_RUNS``), with
those pins behind the lanes' trees and every other path of the top and the
lanes. It meets hold in every mode at both corners:

.. table:: Flat hold, worst endpoint (both grades)

   ========  ==========  ==========
   mode      SS          FF
   ========  ==========  ==========
   func_hi   +3.3 ps     +2.1 ps
   func_lo   +24.6 ps    +2.1 ps
   shift     +24.6 ps    +2.1 ps
   ========  ==========  ==========

6. Phase of the switched clocks
-------------------------------

The clock tree check now takes the high and low phase of each switched clock
from the rise and fall arrivals, judged at the switch outputs and at
``out_clk`` against 400 ps (1.125 GHz) and 360 ps (1.25 GHz) and reported
over the registers. With a 50% source, the shortest phases at SS:

.. table:: Shortest phase at SS, 1.25 GHz (1.125 GHz is 44.4 ps longer)

   ==============================  =========  =========  ==========
   place                           high       low        loss
   ==============================  =========  =========  ==========
   lane switch output              397.6 ps   388.2 ps   11.8 ps
   lane ``out_clk``                399.8 ps   384.3 ps   15.7 ps
   lane registers                  385.8 ps   373.5 ps   26.5 ps
   DSP switch output               400.0 ps   388.8 ps   11.2 ps
   lanes' ``out_clk`` at the top   398.8 ps   380.0 ps   20.0 ps
   DSP registers                   392.7 ps   373.7 ps   26.3 ps
   FIFO write registers, lane 3    390.2 ps   355.9 ps   44.1 ps
   ==============================  =========  =========  ==========

Every judged place passes at both grades and every corner. The FIFO write
registers of seven lanes see a low phase under 360 ps at 1.25 GHz (355.9 to
359.2 ps), because the top's lane-clock trees delay the fall more than the
rise (BUFx4 stages, 2 to 5 ps each) and the early and late arrivals of one
corner differ by about 14 ps at these pins. The flops' own minimum pulse
widths are held by sign-off. The integration notes give the duty cycle from
the judged places: at least 420 ps a phase at 1.125 GHz, 380 ps at 1.25 GHz.

7. Own checks
-------------

``make checks`` gave, at both grades unless noted:

.. list-table:: Own checks of release 2.1
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - 1.125 GHz
     - 10 GS/s
   * - flat timing
     - pass: setup at SS +38.2 ps (lane 0's enable crossing), top +130.9, lane +112.6 ps; hold at SS +3.3 ps, at FF +2.1 ps
     - fail: setup at SS -50.7 ps at lane 0's enable crossing (one endpoint), top +46.7, lane +26.4 ps; hold as at 1.125 GHz
   * - clock trees and phases
     - fail in shift only: the top's own SCAN_CLK registers 565.5 to 591.0 ps, u_presetn_sync at 450.1 ps, skew 140.9 ps; every phase at the switches and ``out_clk`` passes
     - the same in shift; phases pass (380.0 ps at the lanes' ``out_clk`` at the top, the least)
   * - clock switch simulation
     - pass, 102 switches, shortest pulse 444 ps, 3 old and 4 new cycles
     - pass, shortest pulse 400 ps against 360 ps
   * - latency across lanes
     - pass, 6 cycles, spread 28 ps (high rate) and 42 ps (low rate)
     - the same
   * - scan shift simulation
     - pass: 42 chains, longest 1,846, every pattern back after its chain's length
     - shift does not depend on the grade
   * - SLVT share, hold buffers, converter ports, lane targets
     - lane 1.87%, top 8.67%; 964 buffers, none on the write-pointer synchronisers; 1,872 ports abut; every lane target met
     - the same layout
   * - routed lane against the RTL, four-state simulations, proofs
     - EQUIVALENT; pass; pass
     - the same

The early SCAN_CLK pair hangs on ``clone_1_u_pclk_mux_u_mux``, a copy of the
PCLK test multiplexer that the tree builder made. The flow's scan clock step
drives that copy from its trunk without the chain of seven buffers that the
original multiplexer gets, so the copy's output switches 132.8 ps earlier and
the two flops behind it see the scan clock 115 ps before the earliest of the
rest. The enable crossing runs 737 ps through ten
BUFx2 and BUFx3 repeaters from the DSP registers to lane 0's pin. The top's
own timing stops at the lane pin, where the lane view's setup arc holds the
lane's clock insertion. Flat timing counts the 800 ps bound to the
synchroniser itself. The latest arrivals of ``enable`` and ``rate_lo`` at each
lane's synchronisers differ by at most 243.6 ps at SS, so the ordering of
specification 3.2 holds.

8. Not run, failed and weak
---------------------------

- Both tops fail electrical on 37 scan-enable pins at SS (section 3). Not mended.
- Flat timing at 10 GS/s misses one crossing bound by 50.7 ps (section 7). The top's constraints do not see it, because the lane view's setup arc holds the lane's clock insertion. Not mended.
- The top's own scan clock insertion still exceeds 350 ps in shift, and a copied test multiplexer now gives two flops 115 ps less (section 7).
- The FIFO write registers see a low phase of 355.9 to 360.2 ps at SS at 1.25 GHz, under the floor that the switches and ``out_clk`` keep, since the top's trees stretch the fall (section 6). Only the flops' minimum pulse widths judge them.
- The converter-port ``tool:`` rows are worse than release 2.0's: output setup -93.1 ps and -139.3 ps, from the new lane view's clock-to-output arcs.
- The 10 GS/s power and IR rest on scaling, since the locked lane bench does not run at 0.8 ns.
- The top's IR drop on VDD rose to 1.21% (1.09% at release 2.0, 0.68% at release 1.3) at about the same power. The cause was not traced.
- The clone was brought forward to 7b29129 before the own checks (section 2). The ``make test`` fix in 7eae0af (grade of the phase tests under ``make``) and the records came after the run.
