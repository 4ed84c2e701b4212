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
the block's constraints and timing views use these names. The block is signed off at two speed grades on one
layout (specification, section 2.5), and only the high-rate clocks differ between them.

==================  ==============  ===========  ===========  ======================================================
port                SDC clock       period (ns)  period (ns)  source and condition
                                    1.125 GHz    10 GS/s
==================  ==============  ===========  ===========  ======================================================
``adc<i>_clk_hi``   ``ADC_HI_<i>``  0.88889      0.8          converter i, the grade's sample rate / 8, runs
                                                              whenever lane i is out of reset
``adc<i>_clk_lo``   ``ADC_LO_<i>``  1.33333      1.33333      converter i, 6 GS/s / 8, runs while lane i is on or
                                                              switches to the low rate
``dsp_clk_hi``      ``DSP_HI``      0.88889      0.8          chip synthesizer, runs whenever ``dsp_rst_n`` is high
``dsp_clk_lo``      ``DSP_LO``      1.33333      1.33333      chip synthesizer, runs while the DSP is on or
                                                              switches to the low rate
``pclk``            ``PCLK``        10           10           APB clock
``scan_clk``        ``SCAN_CLK``    10           10           scan shift, defined in the shift mode only
==================  ==============  ===========  ===========  ======================================================

A clock switch passes whole source pulses, so the high-rate sources set the shortest pulse of the switched clocks.
The specification allows no pulse under 400 ps at the 1.125 GHz grade and under 360 ps at the 10 GS/s grade at
the clock switches' outputs and at each lane's ``out_clk``. Static timing of the release layout (``make
check-clock-tree-final``) shortens a source phase by up to 11.8 ps at a switch output and by up to 20.0 ps at the
lanes' ``out_clk`` pins, at SS. The layout and the clock path are the same at both grades, so the same loss
applies to both. At the 1.125 GHz grade each phase of the high-rate sources must therefore be at least 420 ps, a
duty cycle between 47.3% and 52.7%. At the 10 GS/s grade each phase must be at least 380 ps, a duty cycle between
47.5% and 52.5%.

Behind the trees the registers see shorter phases, which sign-off holds to the flops' own minimum pulse widths.
With a 50% source at SS the shortest phase is 373.5 ps at the lane's registers and 373.7 ps at the DSP registers
at 1.25 GHz, and 355.9 ps at the FIFO write registers of lane 3, where the top's tree delays the falling edge
more than the rising one (a loss of 44.1 ps). At 1.125 GHz these phases are 44.4 ps longer.

The high-rate sources must run during and after every reset, because each clock switch starts from its high-rate
side. A source that is selected, or to which a switch is made, must keep running while it is in use. A lane or DSP
clock that stops while its domain is out of reset leaves an APB transfer to that domain waiting with ``pready``
low.

2.2 Frequency lock
------------------

Each lane clock must be frequency-locked to the DSP clock of the same rate, for example by deriving the
converter clocks and the DSP clocks from one reference. A lane cannot be stalled and its alignment FIFO absorbs
phase only. The conditions below follow from the FIFO's fill window (specification, section 4.2).

=======================================  ==================  ==================  ==================  =========================
quantity                                 func_hi, 1.125 GHz  func_hi, 1.25 GHz   func_lo             reason
=======================================  ==================  ==================  ==================  =========================
frequency offset, lane to DSP clock      0                   0                   0                   a lane cannot be stalled
phase drift after an alignment, no flag  1 DSP cycle either  1 DSP cycle either  1 DSP cycle either  seen fill window of 3 to
                                         way (889 ps)        way (800 ps)        way (1,333 ps)      7 entries covers a start
                                                                                                     phase in (-1, 3]
time to drift one cycle at 1 ppm         0.89 ms             0.8 ms              1.33 ms             1 / (offset x frequency)
drift from a flag to a lost word         at least 4 entries  at least 4 entries  at least 4 entries  window centred in (-7, 9)
``dsp_valid[i]`` low at a realignment    at least 19 DSP     at least 19 DSP     at least 19 DSP     STOP_CYCLES + READ_START
                                         cycles              cycles              cycles
=======================================  ==================  ==================  ==================  =========================

A lane whose seen fill leaves the window sets its bit of STATUS[7:0], raises the interrupt if IRQ_EN[0] is set
and is realigned alone. The words of the realignment are lost. The block detects each slip before a word is
lost or read twice, so a small offset costs data at every slip but never corrupts it. The chip's clock plan must
keep the phase between each lane clock and the DSP clock within one cycle of where the last alignment found it.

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

2.4 Port budgets
----------------

The chip's side of every port must meet the budgets below, which count from the mean arrival of the port's clock
at the block's registers on that clock (specification, section 8.2, and interface document, section 7). The
high-rate budgets are shares of the grade's period, converter data in 40%, indices and trim out 45% and the DSP
bus out 50%. The low-rate and APB budgets are the same at both grades, and the minimum external delay is 0 on
every port.

==========================================  ===============  ===============  =====================================
ports                                       1.125 GHz grade  10 GS/s grade    chip's part
                                            (hi / lo)        (hi / lo)
==========================================  ===============  ===============  =====================================
``adc<i>_data`` (in)                        356 / 533 ps     320 / 533 ps     converter output delay
``adc<i>_index``, ``adc<i>_trim`` (out)     400 / 600 ps     360 / 600 ps     converter setup and its wires
``dsp_data``, ``dsp_valid`` (out)           444 / 667 ps     400 / 667 ps     down-converters' setup and wires
APB inputs and outputs                      4 ns             4 ns             APB master
==========================================  ===============  ===============  =====================================

The hand-off SDC of each mode and grade holds these budgets (section 10).

3 Converter interface
=====================

3.1 Protocol
------------

The converter must follow the timing of the specification, section 3.1. It reads ``adc_index`` at each rising
edge of its current clock, samples with word W(n) in the cycle after edge n+1, and drives each result on its
port after edge n+3 (CONV_LATENCY = 2). It applies the trim that is on ``adc_trim`` with the same word. Code 15
means no sample. A higher trim code must delay the sampling instant of the sub-ADC, with 128 as the nominal
setting. The lane captures ``adc_data`` at edge n+4, so every converter output is launched at one edge and
captured at the next.

3.2 Data window at the lane pins
--------------------------------

The converter ports of the top abut the pins of their lane with no wire and no cell of the top between
(``make check-converter-ports``), so the converter sees the lane's own pins. The tables below give the window at
these pins, counted from the rising edge of the lane clock at the lane's own clock pin (``clk_hi`` in func_hi,
``clk_lo`` in func_lo). They are generated from the lane's timing views at SS, TT and FF, which hold the lane's
clock tree, port buffers and parasitics as routed.

For ``adc_data`` the view's setup and hold times set the interval in which data launched at one edge must reach
the pin. It must not arrive before the hold time after that edge, and must be settled one period plus the
setup time after it (the setup times are negative). For ``adc_index`` and ``adc_trim`` the view's clock-to-output
times give when each word changes at the pin. The converter then has the period less the latest time for its
setup, and the earliest time for its hold.

The specification's budgets (section 8.2) count from the mean arrival of the lane clock at the lane's registers,
not from the pin. To compare the two, that arrival is added to the budget. The lane's sign-off run of release 1.2
(lane_r7, kept in release 1.3) measured it at 323 ps (SS), 237 ps (TT) and 190 ps (FF) in func_hi, the mean of
the register clock pins in its timing reports, so at SS the 1.125 GHz grade places the converter data at the pin
323 to 679 ps after the edge, inside that run's window of 248 to 976 ps. The setup times from ``clk_hi`` and ``clk_lo`` differ by about 2
ps, where the two clocks' setup uncertainties differ by 13 ps, so the views appear to hold no clock uncertainty
and the chip adds its own.

The tables are written again from rebuilt views with the commands below, one for each grade, where RUN names
the run that the views come from. The second reads the 10 GS/s grade's budgets from that grade's limits. Each
command fails, and leaves its table as it was, when a view, pin, arc or table is missing or cannot be read.

.. code-block:: text

   python3 checks/converter_window.py --run RUN build/tiadc_lane/abstract doc/generated/converter_window.rst
   python3 checks/converter_window.py --run RUN --limits signoff/tiadc_lane_10g.limits.toml \
     build/tiadc_lane/abstract doc/generated/converter_window_10g.rst

The tables below come from the views of the release 2.1 lane, written in the release run. The first pair holds
the 1.125 GHz grade.

.. include:: generated/converter_window.rst

The second pair holds the 10 GS/s grade. It differs from the first only where the high-rate period enters, in
the latest arrival of ``adc_data``, the time left to the converter's setup and the budgets.

.. include:: generated/converter_window_10g.rst

4 Resets
========

4.1 Reset of one domain
-----------------------

The block has three resets, each asserted asynchronously and released inside the block through a synchroniser
on its own clock. Any of them may be asserted alone at any time, also in mid-traffic. The effect of each alone
is given below (specification, section 5.2). The port values while a reset is low are in the interface
document, section 3.1.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - reset
     - while low
     - not affected
     - after the release
   * - ``adc_rst_n[i]``
     - Lane i stops its clock and clears all its state, calibration states, trims (128) and registers included.
       ``adc_index`` is all 15 and ``dsp_valid[i]`` is 0. Lane i's registers answer with PSLVERR.
     - other lanes, DSP domain, APB side
     - The lane clock starts on the source that ``rate_lo`` selects, the lane sends real words once it sees
       ``enable``, and lane i is realigned alone. Calibration restarts from reset values unless software
       restores them.
   * - ``dsp_rst_n``
     - The DSP clock stops, ``dsp_valid`` falls, and the rate and lane enables return to 0 at once, so every
       lane sends all 15 and a lane on the low source switches to the high one. DSP registers answer with
       PSLVERR.
     - lane calibration states and registers, capture SRAM contents
     - The DSP clock runs on the high source, the capture is stopped with done cleared, and every lane stays
       disabled until CTRL is written. Each lane is realigned when it is enabled.
   * - ``presetn``
     - IRQ_EN and CAP_ADDR return to reset values, and an access in flight is abandoned (a write already
       performed stays done).
     - the whole data path, with its rate and enables
     - Lane and DSP accesses, other than ALIGN reads and CAP_DATA writes, whose access phase starts within
       four PCLK edges end with PSLVERR, and later ones complete normally.

4.2 Order at power-up
---------------------

At power-up all resets must be low while the clocks start. They may then be released in any order. The order
below brings the block up with the fewest error responses:

1. release ``presetn``,
2. release ``dsp_rst_n`` with ``dsp_clk_hi`` running,
3. release ``adc_rst_n[7:0]`` with the converter clocks running,
4. program the lane registers (calibration settings, and states if they are restored),
5. write CTRL with the rate and the lane enables.

A domain leaves reset two edges of its own clock after its synchroniser has taken the release, and the APB side
sees it up 2 to 3 PCLK cycles later. Until then an APB transfer to that domain ends with PSLVERR, so software can
poll a harmless read (such as lane INFO) until it completes without error. ``dsp_rst_n`` alone disables every
lane and returns the rate to high, so CTRL must be written again after it.

5 Rate switch
=============

5.1 Procedure
-------------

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
``dsp_valid`` returns once each realignment completes. The calibration sees the switch only as a gap in its
words, which discards the block in progress. The offset and gain states, the trims and the skew sums hold, so
calibration need not restart after a switch (specification, section 3.8).

A converter that can change its rate within the all-15 period of the lane may be switched with the lanes
enabled. The lane then sends real words on the new clock at once after its switch. Such a converter must
follow the rule of the testbench's converter model, which changes its rate at the first all-15 word that it
reads after the change of ``rate_lo``. That read comes one old period after the lane's last edge on the old
clock, and the lane's first edge on the new clock comes at least three new periods later. A converter that
waits for a second all-15 word has no margin on a switch from the low to the high rate at the 1.125 GHz grade,
because two low periods equal three high periods. At the 10 GS/s grade it is late, because two low periods
(2.67 ns) are longer than three high periods (2.4 ns).

With the lanes enabled, ``rate_lo`` may change only once every enabled lane sends real words after its reset, that
is, once an access to that lane has completed without error since the reset. Until then a lane can still be
sending the all-15 words of its reset, and a converter that follows the rule then changes its rate at once. The
lane can see its enable before it sees the change of ``rate_lo`` and send one real word on the old clock, which
the converter reads at the new rate.

5.2 Timing
----------

Each clock switch hands over through synchronisers on both sources (specification, section 2.3). Its timing, and
that of the register side, is given below, with T_old and T_new the periods of the two sources. Where a bound is
worked out, the first figure is that of the 1.125 GHz grade and the second, in parentheses, that of the 10 GS/s
grade.

=====================================================  ====================================  ==================
interval                                               bound                                 source
=====================================================  ====================================  ==================
change of ``rate_lo`` to the last old edge of a lane   at most 3 T_old, plus the resolution   specification 2.3
                                                       time of the first synchroniser flop
last old falling edge to the first new edge            at most 4 T_new                       specification 2.3
lane clock low between the two                         at least 3 T_new minus the old        specification 2.3
                                                       source's high phase, worked out
                                                       below
change of ``rate_lo`` to the first new edge            at most 3.5 T_old + 4 T_new, about    the two bounds
                                                       8.4 ns (8.1 ns) to low and 8.2 ns     above
                                                       (7.9 ns) to high
lane accesses that end with PSLVERR                    from the CTRL write until the DSP     interface 6
                                                       clock has run 16 cycles on its new
                                                       source, then 2 to 3 PCLK cycles
``dsp_valid[i]`` low after the switch                  at least 19 DSP cycles                interface 6
=====================================================  ====================================  ==================

The low time is shortest when the old source's high phase is longest. It is worked out below at a 50% duty cycle
and at the upper limit of the high-rate sources' duty cycle (section 2.1). No duty cycle is set for the low-rate
sources, so a switch to the high rate is given at 50%, and a longer high phase of the low-rate source shortens
the low time by as much.

==================  ===========  ============  ============================  =============
switch              grade        3 T_new (ps)  old source's high phase (ps)  low time (ps)
==================  ===========  ============  ============================  =============
to the low rate     1.125 GHz    4,000         444 (50%)                     3,556
to the low rate     1.125 GHz    4,000         469 (52.7%)                   3,531
to the low rate     10 GS/s      4,000         400 (50%)                     3,600
to the low rate     10 GS/s      4,000         420 (52.5%)                   3,580
to the high rate    1.125 GHz    2,667         667 (50%)                     2,000
to the high rate    10 GS/s      2,400         667 (50%)                     1,733
==================  ===========  ============  ============================  =============

At the 1.125 GHz grade, the netlist simulation of the routed lane of lane_r7 (``make check-switch-final`` in the
release 1.2 run) made 52 switches to the low rate and 50 to the high rate at random phase, with 12 resets and 12
reversals of the select during a switch. Its shortest pulse was 444 ps, and the old clock stopped within 3 of its
cycles and the new one ran within 4. After a reversal or a reset release the selected source ran alone again
within 7.95 ns. The same simulation of the release 2.1 lane in the release run made 52 switches to the low rate
and 50 to the high rate at each grade, with 12 resets and 12 reversals. At the 1.125 GHz grade its shortest pulse
was 444 ps against a floor of 400 ps, and at the 10 GS/s grade, with the high source at 1.25 GHz, 400 ps against
a floor of 360 ps. At both grades the old clock stopped within 3 of its cycles and the new one ran within 4.

6 Capture buffer
================

The capture buffer holds 1,024 words of 192 bits in 12 SRAMs. Each word is ``{lane B word, lane A word}``, one
DSP cycle of two chosen lanes, so a full buffer holds 8,192 samples of each. A word is written in each DSP cycle
in which both chosen lanes have a valid word, and the capture reads the stream one cycle before the output
register, so it sees the same words as the bus (specification, section 4.4). The registers are in the interface
document, section 5.

A capture runs as follows:

1. write CAP_CTRL with lane A in [2:0], lane B in [6:4], [8] at 0 for one-shot or 1 for continuous, the
   post-trigger words N in [29:20] (release 1.3; 0 for the behaviour of release 1.2), and [16] at 1 to arm,
2. in one-shot mode, wait for CAP_STATUS[1] (done), or for ``irq`` with IRQ_EN[1] set,
3. in continuous mode, write CAP_CTRL[17] at 1 to trigger. With N = 0 in CAP_CTRL[29:20] the capture keeps the
   word of the trigger's cycle and stops. With N > 0 it writes N more words after the trigger word and then
   stops, with done set as in one-shot mode, while CAP_STATUS[13] reads 1,
4. write CAP_ADDR with the first word to read and part 0 (word 0 after a one-shot capture, and
   CAP_STATUS[25:16], the oldest word, after a continuous one that has wrapped; the trigger word then lies at
   CAP_STATUS[25:16] - 1 - N, modulo 1024),
5. read CAP_DATA six times a word. Each read returns 32 bits and steps to the next part, and after part 5 to
   part 0 of the next word.

Parts 0 to 2 of a word hold lane A's eight samples and parts 3 to 5 lane B's, slot s in bits 12s+11:12s of the
lane's 96 bits. A one-shot capture fills the buffer in 1,024 DSP cycles with both lanes valid, 0.91 us at the
high rate of the 1.125 GHz grade, 0.82 us at 1.25 GHz and 1.37 us at the low rate. Every CAP_DATA read is a handshake transfer to the DSP domain of about
8 PCLK cycles (the handshake itself ends about 6 PCLK cycles after the request rises), so reading the whole buffer
takes roughly 0.5 ms at 100 MHz. That figure is estimated from the handshake, not measured.

Note the following cases. A CAP_DATA read while CAP_STATUS[0] reads 1 ends with PSLVERR and leaves CAP_ADDR as
it was (the last word is written at the edge at which it falls). A realignment of a chosen lane skips cycles, so
the words are not contiguous in time across it, and a chosen lane that is disabled stops the capture from
advancing, also during the post-trigger count. A second trigger during the count stops the capture at once and
keeps its words, which is the way out when a chosen lane no longer delivers words. ``dsp_rst_n`` stops a capture
and clears done but keeps the SRAM contents. The SRAMs' timing and power views are typical only, so every
capture figure that rests on them is an estimate.

7 Tie-offs and static inputs
============================

Inside the top, ``lane_id`` of instance ``u_lane<i>`` is tied to i, which gives every lane its own LFSR seed.
A design that instantiates ``tiadc_lane`` on its own must tie ``lane_id`` to a different value in every
instance, or the lanes choose their sub-ADCs in the same sequence. ``test_mode`` and ``scan_en`` must be 0 in
functional operation.

8 Scan
======

The scan chains are given in the table below, which is the one place for their count, ports and lengths. The
top's ports ``scan_in`` and ``scan_out`` are as wide as the block's total. Each lane's chains stay inside the
lane on the lane's bits. The top's own chains follow its clock roots: one chain for each lane's FIFO write side,
on that lane's ``out_clk``, and two on the DSP root, the first of which passes to the PCLK root through the only
lockup latch. Inside a chain the flops behind one clock gate follow each other. No chain is longer than the
longest lane chain.

==============  ==================  ========  ==================  ==================  =================================
chains          ``scan_in``,        count     flops a chain,      flops a chain,      clock root in shift
                ``scan_out`` bits             release 1.3         release 2.1
==============  ==================  ========  ==================  ==================  =================================
lane i          ``[4i+3:4i]``       4 a lane  1,843 to 1,845      1,844 to 1,846      lane i's clock switch
FIFO i          ``[32+i]``          1 a lane  1,564               1,564               lane i's ``out_clk``
DSP west, PCLK  ``[40]``            1         1,296               1,287               DSP clock switch, then PCLK
                                                                                      multiplexer
DSP east        ``[41]``            1         1,124               1,133               DSP clock switch
block           ``[41:0]``          42        longest 1,845       longest 1,846       one load of 1,846 flops takes
                                                                                      18.5 us at 100 MHz
==============  ==================  ========  ==================  ==================  =================================

In the shift mode ``test_mode`` = 1 selects ``scan_clk`` at every clock root and ``scan_en`` = 1 shifts, at up to
100 MHz. The scan outputs are tied to 0 in the RTL and are connected when the chains are stitched in the layout
flow. Inside the top, ``scan_clk`` reaches the eight lanes and the DSP and PCLK roots through a tree of equal
branches.

The chip must stop the converter, DSP and APB clocks while it shifts, and hold ``scan_clk`` low outside the
shift mode. The clock switches' own flops run on the raw sources ahead of the test multiplexer, so they are not
on any chain, and the constraints time the functional modes with ``scan_clk`` held at 0.

The scan shift simulation (``make check-scan``) passes a pattern through every chain with every functional
clock at 0, while every other input, resets included, takes new random values at each shift cycle. Only shift
is timed and simulated. Capture is not a mode of this block: no capture pattern was generated and the capture
cycle (``test_mode`` = 1, ``scan_en`` = 0) is not timed as such, so the block's fault coverage is not known.
The shift mode's hold checks on D inputs within one clock root stand for a capture cycle on that root. Between
roots they are kept except for the FIFO words and, from release 2.0, the FIFO write pointers into the first
stages of their synchronisers. Both cross from the lanes' ``out_clk`` to the DSP root and are bounded without a
hold check, so a capture cycle must not capture across the FIFOs (for example, pulse the DSP root and the lanes'
roots in separate capture cycles, or mask the FIFO read registers).

9 Power and IR drop
===================

9.1 Power
---------

The power of each level comes from its whole sign-off run at each grade, on the routed netlist with extracted
parasitics at TT (0.7 V). The 1.125 GHz grade takes the activity of the testbench's ``workload`` run at the high
rate, which is simulated without cell delays, so glitch power is left out. The 10 GS/s grade's runs could not
measure power, because the locked lane bench does not run at 0.8 ns (specification, section 2.5). Its figures are
therefore estimates, the 1.125 GHz figures with their dynamic part scaled by 1.25/1.125, their leakage unchanged
and the SRAMs at 3.33 mW. The figures of release 2.2 are given below, from tiadc_lane and tiadc_top.

=============================  ==========  ==========  ======================================================
item                           1.125 GHz   10 GS/s     content
                               (mW)        (mW)
=============================  ==========  ==========  ======================================================
lane, each                     25.76       28.62       internal, switching and leakage, clock network among
                                                       them
top's own cells                24.41       26.94       clock network, sequential and combinational
12 capture SRAMs (estimate)    73.79       81.78       the SRAM's typical-only view (37.79 mW at 1.125 GHz),
                                                       and 3 mW a macro at 1.125 GHz or 3.33 mW at 10 GS/s
                                                       added by the limits
8 lanes in the top (estimate)  206.10      228.96      8 times the lane's figure
block (estimate)               304.30      337.68      top's own cells, SRAMs and 8 lanes
=============================  ==========  ==========  ======================================================

The top's run reads each lane as a block at the power of the lane's own workload, not at the activity of the
top's workload, and counts each SRAM at its Liberty power plus the macro power of the limits file. Both rest on
abstract or typical-only views, so the top's figures are estimates. Every figure of the 10 GS/s column is an
estimate. At release 2.0 the 1.125 GHz grade gave 25.71 mW a lane and 303.74 mW for the block (estimate), at release 2.1
25.76 mW and 304.82 mW.

9.2 IR drop
-----------

The drops of the two levels add, so the specification's static limit of 2.5% per rail is shared out as 1.0% for
the lane and 1.5% for the top at both grades, in the limits files of the two levels. The top's analysis feeds its
grid at its M7 supply pins and counts each lane and SRAM at its power above, and the lane's analysis feeds the
lane's grid at its M6 pins. The drop of the chip's own grid up to the top's pins is not part of either. The
shares and the measured static drops of release 2.2, at the power above with ideal supplies, are given below.

=========  ===============  ===========  ===========  ===========  ===========
level      share of 2.5%    VDD,         VSS,         VDD,         VSS,
                            1.125 GHz    1.125 GHz    10 GS/s      10 GS/s
=========  ===============  ===========  ===========  ===========  ===========
lane       1.0% (7.0 mV)    0.36%        0.33%        0.40%        0.37%
top        1.5% (10.5 mV)   1.33%        1.06%        1.47%        1.18%
sum        2.5% (17.5 mV)   1.69%        1.39%        1.87%        1.55%
=========  ===============  ===========  ===========  ===========  ===========

The 1.125 GHz drops are those of tiadc_lane and tiadc_top. The 10 GS/s runs gave no drop, because their power was
not known, so the 10 GS/s drops are the 1.125 GHz drops scaled by 1.25/1.125 and are estimates. The top's drops are
estimates at both grades, because they rest on the lane and SRAM power above. The sum adds the worst drop of
each level, wherever it lies. At release 2.0 the 1.125 GHz grade gave 0.36% (VDD) and 0.37% (VSS) in the lane and
1.09% and 0.85% in the top (estimate), at release 2.1 1.21% and 0.68%, and at release 1.3 0.68% and 0.76% in the top. Only static drop at TT was analysed. Dynamic drop, drop at SS and FF, and electromigration limits were
not checked.

10 Hand-off views
=================

Each level (``tiadc_lane`` and ``tiadc_top``) is handed over with the views below. The one layout serves both
grades, so only the constraints are written once a grade. ``make handoff`` builds the views from the final
layouts into ``build/handoff/<level>``, reads each one back, and writes a manifest with a hash of every file.

==================  ==========================================================================================
view                contents
==================  ==========================================================================================
GDS                 layout with the lanes merged into the top
LEF                 outline, pins and obstructions, supply pins on M6 (lane) and M7 (top)
Liberty             timing views at SS, TT and FF, written from the routed layout with the 10 GS/s
                    constraints, for both grades
netlist             routed netlist with scan stitched
SPEF                parasitics, one file a corner; the kit has one set of extraction rules, so the three
                    hold the same extraction
SDC                 constraints of ``func_hi``, ``func_lo`` and ``shift`` at both grades, one file a mode,
                    corner and grade (``<level>_9g_<mode>_<corner>.sdc`` at the 1.125 GHz grade and
                    ``<level>_10g_<mode>_<corner>.sdc`` at the 10 GS/s grade), with the port budgets'
                    reference pins resolved for that corner
==================  ==========================================================================================

Of the arcs of the Liberty views, only the minimum period of each clock pin holds a constraint, the setup
uncertainty of the 10 GS/s grade, so the views serve the 1.125 GHz grade as well. ``make handoff-timing`` times
each level on its views at both grades, with the SDC of the grade, and sets the result beside that grade's
sign-off run. On release 2.1 the views, written in the release clone by ``make handoff`` and timed there after the
whole runs, gave 18 passed and 0 failed at each grade for the lane (``make handoff-timing-lane``) and for the top
(``make handoff-timing-top``), every input compared being sign-off's own.

The converter window of section 3.2 comes from the lane views in ``build/tiadc_lane/abstract``. For lane_r7 the
hand-off views in ``build/handoff/tiadc_lane`` give the same table to the last digit.

11 Status
=========

Release 2.1 changes the lane so that a CTRL write that enables a lane and changes the rate sends no real word on
the old clock (specification, section 3.2). Both levels were laid out again at the 10 GS/s constraints, and the
one layout was judged at both grades by ``make signoff`` on commit 17d0efe, recorded in the run record of release
2.1. Its verdicts are given below, and its figures and open items are in the README and ``signoff/pending``.

==============  ============  =================================================================================
run             verdict       items that did not pass
==============  ============  =================================================================================
tiadc_lane      SIGNOFF PASS  none, 27 passed
tiadc_lane_10g  SIGNOFF OPEN  25 passed, open power and ir (the workload at 0.8 ns)
tiadc_top       SIGNOFF FAIL  25 passed, failed electrical (slew at 37 scan-enable pins) and levels (a stale
                              pending row), open parasitics and slack (converter ports)
tiadc_top_10g   SIGNOFF FAIL  23 passed, failed electrical, open power, ir, levels, parasitics and slack
==============  ============  =================================================================================

Of the project's own checks, the clock tree check failed at both grades for the top's own registers in shift
(565.5 to 591.0 ps at SS against 350 ps, and two flops at 450.1 ps, so 140.9 ps of skew against 80 ps), and flat
timing failed at the 10 GS/s grade by 50.7 ps on lane 0's enable crossing. Every other own check passed, flat
hold at SS and FF among them.

Release 2.0 added the 10 GS/s grade, built from the sources of release 1.3 with the post-trigger count in the
RTL, on commit 0e06a1c. It ended SIGNOFF FAIL at every level (the lane on its register comparison with the RTL,
the tops on levels, and the 10 GS/s runs on power and IR).

Release 1.3 (tag ``v1.3``) is release 1.2 with the post-trigger count of continuous capture, made as an ECO on
release 1.2's routed top (specification, section 9.2). The ECO changed only the capture unit and the DSP register
read-back, and no port, pin, lane or SRAM. Its top's whole sign-off run ended as release 1.2's top did, SIGNOFF
OPEN at the converter ports only (eco-1).

Release 1.2 (tag ``v1.2``) was made by one ``make signoff`` run on commit 4317849. The lane passed its whole
sign-off run (lane_r7). The top's whole sign-off run (top-route-7) ended SIGNOFF OPEN and missed only at the
converter ports, where the sign-off command counts the port budgets from the top's own registers and finds none
behind these ports. Flat timing across both levels, which counts from the lanes' registers, met those budgets and
every other setup and hold check in all three modes. In shift at SS the top's own registers saw the scan clock 565
to 602 ps after the port, against a limit of 350 ps, and every FIFO write side met its 595 ps.

For these notes the converter window generator was run on the lane views of the release 2.1 run. Every other figure is read from the reports and logs of the run named beside it, and no timing, power, IR or
simulation run was made for these notes. The figures of release 2.1 come from its release run.
