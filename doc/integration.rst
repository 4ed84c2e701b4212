==============================
girder-tiadc integration notes
==============================

1 Placement in the chip
=======================

The block (``tiadc_top``) sits between the eight interleaved converters and the down-converters. Its south edge
faces the converters, with the ports of lane i directly below lane i, and its north edge faces the
down-converters. APB, resets and scan enter on the west edge. The sampling-clock PLL goes into the 60 x 45 um
keep-out centred on the south edge between lanes 3 and 4, which holds no cell and no signal wire of the block
on any layer. The die outline, pin order and supply pins (M7) are in the block's LEF.

2 Clocks
========

2.1 Clocks to provide
---------------------

The chip must provide the clocks below. Each must be defined at the block's port with the name given, because
the block's constraints and timing views use these names.

=====================  =================  ===========  =========================================================
port                   SDC clock          period (ns)  source and condition
=====================  =================  ===========  =========================================================
``adc<i>_clk_hi``      ``ADC_HI_<i>``     0.88889      converter i, 9 GS/s / 8, runs whenever lane i is out of reset
``adc<i>_clk_lo``      ``ADC_LO_<i>``     1.33333      converter i, 6 GS/s / 8, runs while lane i is on or switches to the low rate
``dsp_clk_hi``         ``DSP_HI``         0.88889      chip synthesizer, runs whenever ``dsp_rst_n`` is high
``dsp_clk_lo``         ``DSP_LO``         1.33333      chip synthesizer, runs while the DSP is on or switches to the low rate
``pclk``               ``PCLK``           10           APB clock
``scan_clk``           ``SCAN_CLK``       10           scan shift, defined in the shift mode only
=====================  =================  ===========  =========================================================

The high-rate clocks must have a duty cycle between 45% and 55%, because a clock switch passes whole source
pulses and the specification allows no pulse under 400 ps (45% of 0.889 ns). The high-rate sources must run
during and after every reset, because each clock switch starts from its high-rate side. A source that is
selected, or to which a switch is made, must keep running while it is in use. A lane or DSP clock that stops
while its domain is out of reset leaves an APB transfer to that domain waiting with ``pready`` low.

2.2 Frequency lock
------------------

Each lane clock must be frequency-locked to the DSP clock of the same rate, for example by deriving the
converter clocks and the DSP clocks from one reference. Only the phase may differ, and it may drift slowly. A
lane cannot be stalled and its FIFO absorbs phase only, so any frequency offset slips one FIFO entry every
1/(offset x 1.125 GHz), 0.89 ms at 1 ppm. The block detects each slip before a word is lost, sets the lane's
sticky error bit, raises the interrupt if enabled and realigns the lane, but the words of the realignment are
lost (``dsp_valid`` low). The phase between a lane and the DSP clock may move by one cycle each way from where
the alignment found it without any flag.

2.3 Modes
---------

The block is timed in three modes. The chip's constraints must use the same case analysis.

============  ========================================================================
mode          setting
============  ========================================================================
``func_hi``   ``test_mode`` = 0, ``scan_en`` = 0, every switch on the high source
``func_lo``   ``test_mode`` = 0, ``scan_en`` = 0, every switch on the low source
``shift``     ``test_mode`` = 1, ``scan_en`` = 1, ``scan_clk`` at every clock root
============  ========================================================================

The lane clocks reach the top's FIFO registers through the lane's ``out_clk`` pin, as a generated clock of the
lane clock. The lane's Liberty view carries the arcs from ``clk_hi``, ``clk_lo`` and ``scan_clk`` to ``out_clk``
at every corner.

3 Resets
========

The block has three resets, each asserted asynchronously and released inside the block through a synchroniser
on its own clock. Any of them may be asserted alone at any time. The specification, section 5.2, gives what
each does alone.

At power-up all resets must be low while the clocks start. They may then be released in any order. The order
below brings the block up with the fewest error responses:

1. release ``presetn``,
2. release ``dsp_rst_n`` with ``dsp_clk_hi`` running,
3. release ``adc_rst_n[7:0]`` with the converter clocks running,
4. program the lane registers (calibration settings, and states if they are restored),
5. write CTRL with the rate and the lane enables.

An APB transfer to a domain that is still in reset ends with PSLVERR, so software can poll a harmless read
(such as lane INFO) until it completes without error. ``dsp_rst_n`` alone disables every lane and returns the
rate to high, so CTRL must be written again after it. ``presetn`` alone leaves the data path running.

4 Rate switch
=============

A write to CTRL that changes bit 8 switches every lane clock and the DSP clock. Each lane sends all-15 index
words from the cycle in which it sees the change until its new clock runs, so its converter takes no sample in
that time. The converters must change their own sampling rate while their lane sends all-15 words, and must be
at the new rate when the lane sends real words again. The block has no output that tells the converter to
switch, so the chip must order the two.

The procedure below is safe for any converter:

1. write CTRL with all lane enables 0 and the present rate, so every lane sends all-15 words,
2. switch the converters to the new rate,
3. write CTRL with the new rate and the enables still 0,
4. read STATUS until bit 16 shows the new DSP source, and lane STATUS[1] of each lane until it shows the new
   lane source (a lane read ends with PSLVERR until the switch is done, which software can simply retry),
5. write CTRL with the lane enables.

Steps 2 and 3 may be exchanged. The lanes are realigned after the switch and again as each is enabled, and
``dsp_valid`` returns once each realignment completes.

A converter that can change its rate within the all-15 period of the lane may be switched with the lanes
enabled. The lane then sends real words on the new clock at once after its switch. Such a converter must
follow the rule of the testbench's converter model, which changes its rate at the first all-15 word that it
reads after the change of ``rate_lo``. That read comes one old period after the lane's last edge on the old
clock, and the lane's first edge on the new clock comes at least three new periods later. A converter that
waits for a second all-15 word has no margin on a switch from the low to the high rate, because two low periods
equal three high periods.

5 Converter interface
=====================

The converter must follow the timing of the specification, section 3.1. It reads ``adc_index`` at each rising
edge of its current clock, samples with word W(n) in the cycle after edge n+1, and drives each result on its
port after edge n+3 (CONV_LATENCY = 2). It applies the trim that is on ``adc_trim`` with the same word. Code 15
means no sample. A higher trim code must delay the sampling instant of the sub-ADC, with 128 as the nominal
setting.

The port budgets at the block's edge are the specification's. The converter data must arrive no later than 356 ps
(533 ps at the low rate) after the clock edge at the block's port, and the block's ``adc_index`` and ``adc_trim``
leave enough of the cycle for 400 ps (600 ps) outside the block, with a load of 5 fF. These times count from
the mean arrival of the lane clock at the port registers, which the lane's timing view gives.

6 Tie-offs and static inputs
============================

Inside the top, ``lane_id`` of instance ``u_lane<i>`` is tied to i, which gives every lane its own LFSR seed.
A design that instantiates ``tiadc_lane`` on its own must tie ``lane_id`` to a different value in every
instance, or the lanes choose their sub-ADCs in the same sequence. ``test_mode`` and ``scan_en`` must be 0 in
functional operation.

7 Scan
======

The block has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``. Lane i's four chains stay inside the
lane on bits ``[4i+3:4i]``, and the top's own four chains are on bits 35 to 32, so no chain crosses a clock
root. In the shift mode ``test_mode`` = 1 selects ``scan_clk`` at every clock root and ``scan_en`` = 1 shifts,
at up to 100 MHz. The scan outputs are tied to 0 in the RTL and are connected when the chains are stitched in
the layout flow. The lane's chains hold 1,838 to 1,840 flops each and the top's own chains 3,689 to 3,841, with a
lockup latch where a top chain passes from one clock root to the next.

Inside the top, ``scan_clk`` reaches the eight lanes and the DSP and PCLK roots through a tree of equal branches,
so the lanes' registers and the top's see it within about 40 ps of each other at SS and FF (run top-route-4).

The chip must stop the converter, DSP and APB clocks while it shifts, and hold ``scan_clk`` low outside the
shift mode. The clock switches' own flops run on the raw sources ahead of the test multiplexer, so they are not
on any chain, and the constraints time the functional modes with ``scan_clk`` held at 0.

8 Hand-off views
================

Each level (``tiadc_lane`` and ``tiadc_top``) is handed over with the views below. ``make handoff`` builds them
from the final layouts into ``build/handoff/<level>``, reads each one back, and writes a manifest with a hash of
every file.

==================  ======================================================================
view                contents
==================  ======================================================================
GDS                 layout with the lanes merged into the top
LEF                 outline, pins and obstructions, supply pins on M6 (lane) and M7 (top)
Liberty             timing views at SS, TT and FF, written from the routed layout
netlist             routed netlist with scan stitched
SPEF                parasitics, one file, since the kit has one set of extraction rules
SDC                 constraints of ``func_hi``, ``func_lo`` and ``shift``, with the port budgets'
                    reference pins resolved
==================  ======================================================================

The static IR limit of 2.5% per rail is shared as 1.0% inside the lane and 1.5% in the top, measured from the
top's M7 supply pins. The drop of the chip's own grid up to those pins is not part of it. Each capture SRAM is
counted at 3 mW.

9 Status
========

The lane passes its whole sign-off run. The top is routed to GDS and its whole sign-off run fails only at the
converter ports, where each port meets its lane's pin at the die edge. The sign-off command counts the top's
port budgets from the top's own registers, and the converter ports have none behind them, so those misses are
listed as limits of the command; flat timing across both levels, which counts from the lanes' registers,
meets them in both functional modes. The figures, the runs that made them and the open items are in the
README and ``signoff/pending``. Until the top passes, the timing figures of these notes are design budgets.
