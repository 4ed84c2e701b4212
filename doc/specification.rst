==========================
girder-tiadc specification
==========================

1 Design
========

girder-tiadc is the converter back end of an 8-channel direct-RF-sampling receiver in ASAP7. Each of the eight
lanes serves one randomized time-interleaved converter of 10 sub-ADCs, of which 8 convert and 2 are idle in
every lane cycle. A lane chooses the sub-ADC for each of the 8 slots of the next cycle, puts the returned
samples into time order, removes offset and gain mismatch, estimates offset, gain and timing skew per sub-ADC,
and returns a skew trim to its converter. The top aligns the eight lane streams to the DSP clock, drives the
768-bit bus to the down-converters, and holds the capture buffer and the APB register file.

Two levels are hardened. The lane is placed eight times from one abstract.

=========  ===============  ==============================  =============  ==================
level      module           instances                       planned cells  sign-off name
=========  ===============  ==============================  =============  ==================
lane       ``tiadc_lane``   ``u_lane0`` to ``u_lane7``      26,000         ``tiadc_lane``
top        ``tiadc_top``    1                               27,000 own     ``tiadc_top``
=========  ===============  ==============================  =============  ==================

The top's figure is 19,000 cells for the APB side, the output stage and capture control, and 8,000 for the
second half of the 16-entry alignment FIFOs. The specification's cell limits are 52,000 for the lane and
38,000 for the top. The ports and registers of both levels are given in the interface document, and the
integration notes cover what the chip must provide.

2 Clocks and modes
==================

2.1 Clocks
----------

The clocks below reach the design. Every name is the SDC name. The high-rate clocks depend on the speed grade
(section 2.5), and the others are the same at both grades.

=====================  =================  ============  ======================  ======================
SDC clock              top port           lane port     1.125 GHz grade         10 GS/s grade
=====================  =================  ============  ======================  ======================
``ADC_HI_<i>``         ``adc<i>_clk_hi``  ``clk_hi``    0.88889 ns, 1.125 GHz   0.8 ns, 1.25 GHz
``ADC_LO_<i>``         ``adc<i>_clk_lo``  ``clk_lo``    1.33333 ns, 750 MHz     1.33333 ns, 750 MHz
``DSP_HI``             ``dsp_clk_hi``                   0.88889 ns, 1.125 GHz   0.8 ns, 1.25 GHz
``DSP_LO``             ``dsp_clk_lo``                   1.33333 ns, 750 MHz     1.33333 ns, 750 MHz
``PCLK``               ``pclk``                         10 ns, 100 MHz          10 ns, 100 MHz
``SCAN_CLK``           ``scan_clk``       ``scan_clk``  10 ns, 100 MHz          10 ns, 100 MHz
=====================  =================  ============  ======================  ======================

In the lane's own constraints the lane clocks are named ``ADC_HI`` and ``ADC_LO``. A generated clock (a switch
output, the forwarded ``out_clk``) takes a name that begins with its master's name, such as ``ADC_HI_OUT`` on
the lane's ``out_clk`` port, so that the limits of the master bind it too.

The lanes are asynchronous to each other, to the DSP clock and to PCLK. The block works only when each lane
clock is frequency-locked to the DSP clock of the same rate, because a lane cannot be stalled and its FIFO
absorbs phase only. At 1 ppm of offset one entry slips every 0.89 ms at 1.125 GHz and every 0.8 ms at 1.25 GHz.
A slip is detected and the lane is realigned (section 4.2), but data is lost at each slip.

2.2 Modes
---------

Three modes share one layout. Case analysis is set on an input of the combining cell of each clock root, never
on an ICG enable, because the timer passes no edge through an ASAP7 ICG whose enable is held at 1.

============  =====================================================  ================================
mode          case analysis                                          clocks that reach the logic
============  =====================================================  ================================
``func_hi``   ``test_mode`` = 0, ``scan_en`` = 0, high source        ADC_HI, DSP_HI, PCLK
``func_lo``   ``test_mode`` = 0, ``scan_en`` = 0, low source         ADC_LO, DSP_LO, PCLK
``shift``     ``test_mode`` = 1, ``scan_en`` = 1                     SCAN_CLK through every clock root
============  =====================================================  ================================

Both source clocks are defined in both functional modes, because each clock switch has flops on each raw
source. SCAN_CLK is not defined in the functional modes.

2.3 Clock roots
---------------

Every lane and the DSP domain have a clock switch (``clock_switch``) as their root. It contains two ICG cells,
one on each source, an OR2 of the gated clocks and a test multiplexer to ``scan_clk`` selected by
``test_mode``. PCLK has a plain test multiplexer. Clock switches and clock-tree cells are LVT, and no SLVT
cell is used in a clock tree or as a flop.

Each source side x (a for the high source, b for the low one) has its own flops on the raw source clock. These
are a reset synchroniser, a two-flop synchroniser of the select ``sel_b`` (1 selects the low source), an
enable flop ``own_x`` that drives the ICG enable of that source, and a release toggle ``rel_x``. Each release
toggle reaches the other side through a two-flop synchroniser. One token passes between the sides:

* side a holds the token when ``rel_a`` equals the synchronised ``rel_b``,
* side b holds the token when the synchronised ``rel_a`` differs from ``rel_b``.

A side that holds the token and is selected sets its ``own_x``. A side that holds the token and is not selected
clears ``own_x`` and toggles ``rel_x`` at the same edge, which passes the token. A side without the token keeps
``own_x`` at 0. A source can therefore start only after the other has stopped, whatever the select does in the
middle of a switch, and both sources are never on together. A switch built from two cross-coupled two-flop
interlocks does not have this property, because a select that reverses in mid-switch (a DSP reset during a rate
switch) can turn both sources on and put a runt pulse on the clock (review finding R16). The ICG latch is opaque
while its clock is high, so a running pulse always completes and the output carries whole source pulses only.

The reset ``rst_n`` clears ``own_a``, ``own_b``, ``rel_a`` and ``rel_b`` asynchronously, so the token is at
side a and both sources are off. The switched clock is stopped while the reset is low. After the release the
selected source starts, and the other never runs.

The timing of one switch follows from the synchronisers. Let ``T_old`` and ``T_new`` be the periods of the two
sources.

* The old source has its last rising edge at the output at most 3 ``T_old`` after ``sel_b`` changes (two
  synchroniser edges and one to clear ``own_x``), plus the resolution time of the first synchroniser flop.
* The new source has its first rising edge at the output at most 4 ``T_new`` after the last falling edge of the
  old source (two synchroniser edges for the token, one to set ``own_x``, one for the ICG latch).
* The output stays low between the two for at least 3 ``T_new`` minus the old source's high phase (half of
  ``T_old`` at a 50% duty cycle). At a 50% duty cycle a switch to the low source takes 3.6 ns at both grades,
  and a switch to the high source 2.0 ns at 1.125 GHz and 1.7 ns at 1.25 GHz. The integration notes, section
  5.2, give the figures at the limits of the high-rate sources' duty cycle.
* Every high pulse is a whole source pulse, so no pulse is shorter than the source's own high phase. With a
  50% duty cycle that is 444 ps at 1.125 GHz, 400 ps at 1.25 GHz and 667 ps at 750 MHz.

The specification's limit is 4 cycles of each clock and no pulse under 400 ps at the 1.125 GHz grade. The
10 GS/s grade keeps the 4 cycles and takes 360 ps, 90% of its 400 ps half period, which is the ratio of 400 ps
to 444 ps at the 1.125 GHz grade. Both are checked by a netlist simulation of 50 switches each way at random
phase, with resets at random times during switching, with the high source at the grade's frequency and the low
source at 750 MHz.

The switch has two status outputs. ``switching`` is 1 from the edge at which the running side sees a change of
the select until the new source runs, and is synchronous to the running source. ``active_b`` is 1 while the low
source owns the output.

2.4 Scan chains
---------------

Every flop that ``scan_clk`` reaches is a scan flop (SDFHx1) on a chain. Each lane has four chains on one root,
its clock switch, and the top passes them through on ports of their own. The top's own chains follow its clock
roots: the DSP clock switch, the PCLK multiplexer and the ``out_clk`` of each lane, which clocks the write side
of that lane's FIFO. A chain that passes from one root to the next does so through a lockup latch on the clock of
the flop before it.

Shift time is set by the longest chain, so no chain of the top is longer than the longest lane chain (1,845
flops in release 1.3). The top's own scan flops (14,932 in release 1.3) would need at least nine such chains, but
nine would cut across lane roots. Ten chains follow the roots instead: one for each FIFO write side, and two for the DSP root,
split by location, with the PCLK flops behind the west half through the only lockup latch. The 22 registers of
the post-trigger count (section 4.4) are scan flops of the DSP root like the others. They feed the capture's stop
and so the SRAM write enables, so as flops off the chains they would be unknown to a test program and would hide
the faults of the capture control. The chains of the placed layouts are listed below, with ``scan_out`` on the
same bit as ``scan_in``.

=======================  ================  ========================  ======================  ==================
chains                   ``scan_in`` bits  clock root                flops, release 1.3      release 2.1, 2.2
=======================  ================  ========================  ======================  ==================
lane i, four chains      4i + 3 to 4i      clock switch of lane i    1,843 to 1,845          1,844 to 1,846
FIFO write side, lane i  32 + i            ``out_clk`` of lane i     1,564                   1,564
DSP west and PCLK        40                DSP switch, then PCLK     1,296 (1,274 in 1.2)    1,287
DSP east                 41                DSP switch                1,124                   1,133
=======================  ================  ========================  ======================  ==================

The release 2.1 and 2.2 lengths are those of the scan shift simulation in each release run (``make check-scan``),
which returned every chain's pattern. The top's own chains hold 14,932 flops, as in release 1.3, split between the two
DSP chains by location. Each lane holds three flops more than in release 1.3 (section 3.2).

In release 1.3 the ECO placed the count's registers on the DSP west chain, ahead of the capture's done register
(section 9.2). From release 2.0 they are part of the RTL and are stitched by location with the rest of the DSP
root.

While ``scan_en`` is 1 the scan flops do not select their D inputs, so no functional input reaches a chain.
Flat timing of the shift mode can therefore drop hold checks from the converter data ports into the lanes' input
registers. The scan shift simulation is the proof: it drives every input except the clocks and the scan controls
with new random values in every shift cycle, and each chain must return its pattern bit for bit.

Capture is not a mode of the block. The shift mode's hold checks on D inputs within one clock root stand for a
capture cycle on that root. The FIFO words cross from each lane's ``out_clk`` to the DSP root, so in shift they
keep the bound of the functional crossing without a hold check, and a capture cycle must not capture across the
FIFOs. The DSP root and the lanes' roots are pulsed in separate capture cycles, or the FIFO read registers are
masked.

From release 2.0 the Gray write pointers are treated in the same way. In shift they keep the crossing bound into
the first stages of their synchronisers on the DSP root without a hold check, because those stages are scan
flops that take no D input while ``scan_en`` is 1, as the scan shift simulation shows. This removes the hold
buffers that the flow's hold repair had put on these paths for the shift mode alone (313 at release 1.2, 178 on
the first layout at 800 ps).

2.5 Speed grades
----------------

One layout is signed off at two speed grades. The specification's grade runs the high-rate clocks of the lanes
and the DSP domain at 1.125 GHz (9 GS/s a lane), and the 10 GS/s grade, added in release 2.0, runs them at
1.25 GHz. The function, the low rate, PCLK, the scan clock, the outline, the utilization, the routing layers,
the channels, the SLVT share and the IR shares are the same at both. The items that differ, and those that
verification reads at each grade, are given below.

==================================  ================================  ================================
item                                1.125 GHz grade (specification)   10 GS/s grade
==================================  ================================  ================================
ADC_HI, DSP_HI                      1.125 GHz (0.88889 ns)            1.25 GHz (0.8 ns)
ADC_LO, DSP_LO                      750 MHz                           750 MHz
PCLK, SCAN_CLK                      100 MHz                           100 MHz
setup uncertainty, high rate        26.67 ps (3% of the period)       24 ps (3% of the period)
setup uncertainty, 750 MHz          40 ps                             40 ps
hold uncertainty                    8 ps                              8 ps
converter data in, hi / lo          356 / 533 ps                      320 / 533 ps
indices and trim out, hi / lo       400 / 600 ps                      360 / 600 ps
DSP bus out, hi / lo                444 / 667 ps                      400 / 667 ps
lane outputs at ``out_clk``         444 / 667 ps                      400 / 667 ps
APB                                 4 ns each way                     4 ns each way
skew, clock switch included         80 ps, 100 ps into the FIFOs      80 ps, 100 ps into the FIFOs
insertion, clock switch included    350 ps, 595 ps into the FIFOs     350 ps, 595 ps into the FIFOs
crossing bound                      0.889 ns                          0.8 ns
latency, converter port to output   at most 7 cycles, equal across    6 cycles, equal across lanes,
                                    lanes (6 by design)               as the testbenches check
clock switch simulation             no pulse under 400 ps, each       no pulse under 360 ps, each
                                    switch within 4 cycles            switch within 4 cycles
SRAM power for IR                   3 mW a macro                      3.33 mW a macro
sign-off configurations             ``tiadc_lane``, ``tiadc_top``     ``tiadc_lane_10g``,
                                                                      ``tiadc_top_10g``
==================================  ================================  ================================

No minimum-pulse-width or clock-gating violation is allowed at any clock switch, in any mode, at either grade.
The SRAM power of the 10 GS/s grade is the specification's 3 mW scaled with the clock.

The constraints take the grade from the environment variable ``SPEED_GRADE``, which is 9 for the 1.125 GHz
grade and 10 for the 10 GS/s grade. Without it they take the 1.125 GHz grade, and any other value stops them
with an error. The high-rate period is 8 ns divided by the grade. The other figures are derived from the
periods as follows, so one set of constraints a mode serves both grades.

* The setup uncertainty is 3% of the clock's period, rounded up to 0.01 ps.
* The port budgets are shares of the mode's period. Converter data in takes 40%, indices and trim out 45% and
  the DSP bus out 50%, each rounded to the nearest ps, and the lane outputs at ``out_clk`` take half a period.
* The crossings that section 5.5 bounds by one period of the fastest clock take one high-rate period.

Each sign-off configuration sets ``SPEED_GRADE`` in every mode and includes the locked limits of its grade, and
the settings that do not depend on the grade are kept in one file a level that both configurations include. The
build sets ``SPEED_GRADE`` to 10 unless it is given, so the layout is synthesised, placed, routed and repaired
against the 10 GS/s constraints, which are the tighter in every setup check. The one layout is then judged at
both grades, by the whole sign-off runs of the four configurations and by the project's own checks at each
grade.

The testbenches are the same at both grades, and the 10 GS/s configurations run them at the 1.125 GHz periods
(0.889 ns and 1.333 ns). With a high-rate period of 0.8 ns they do not run clean, for reasons in the testbenches
rather than in the design:

* the lane's clock checker holds ``out_clk`` to the 400 ps phase of the 1.125 GHz grade,
* the top's ``fifo_drift`` test drifts a fixed 844 ps, which is 0.95 of a 0.889 ns cycle and more than a whole
  0.8 ns cycle,
* both testbenches make the low-rate period 1.5 high-rate periods, which gives 1.2 ns instead of 1.333 ns.

The testbench runs of the 10 GS/s configurations therefore check the cycle behaviour, which does not depend on
the grade, at the 1.125 GHz periods. Timing at 1.25 GHz rests on static timing in every mode at SS and FF,
flat timing across both levels and the clock switch simulation at 1.25 GHz.

The power of the 10 GS/s grade is computed from the activity of the 1.125 GHz grade's workload run
(``+test=workload`` with the high rate at 0.889 ns), with its dynamic part scaled by 1.25/1.125 and its leakage
unchanged. Every power figure of the 10 GS/s grade is therefore an estimate, and so is every IR drop computed from
it (review finding G16).

3 Lane
======

3.1 Converter timing
--------------------

Lane cycles are counted by the rising edges of the switched lane clock. ``adc_index`` is a register, so word
W(n) is on the port after edge n. The converter reads W(n) at edge n+1 and samples slot s at the time of edge
n+1 plus s/8 of a period (plus the skew of the sub-ADC). The result of each sub-ADC is on its port of
``adc_data`` after edge n+3 (CONV_LATENCY = 2 cycles after the sampling cycle) and is captured by the lane's
input register at edge n+4. A port that carries no new result in a cycle holds a value that the lane ignores.

The skew trim on ``adc_trim`` is registered with the index. The converter samples W(n) with the trim that is
on ``adc_trim`` after edge n, so a trim committed at edge e is used from W(e) on.

The index codes are as follows.

============  ============================================
code          meaning
============  ============================================
0 to 9        sample with this sub-ADC in this slot
15            no sample in this slot
10 to 14      never sent
============  ============================================

A sub-ADC used at absolute slot u (8 slots per cycle) is busy for slots u to u+8 and may be chosen again from
slot u+9. No word repeats an index other than 15. The converter reads ``adc_index`` at every rising edge of the
raw clock of its current rate, so a word that is held while the lane clock is stopped is read again at every
cycle and must still be legal. This is why every held word is all 15 (section 3.2).

3.2 Idle-channel selector
-------------------------

The selector contains a 31-bit Fibonacci LFSR with the polynomial x^31 + x^28 + 1. One step computes
``fb = s[30] ^ s[27]`` and shifts ``s = {s[29:0], fb}``. Eight steps are made for each real word, and the
random bit ``b_k`` of slot k is the ``fb`` of step k (k = 0 to 7), starting from the state before the word's
edge. The LFSR advances only when a real word (not all 15) is produced. Its reset value is
``{lane_id[2:0], 28'hACE15EE}``, which is never zero and differs in every instance because ``lane_id`` is tied
to the instance number at the top. A seed parameter cannot serve, because one hardened abstract is placed
eight times (review finding R17).

The selector state is a 4-bit ``carry``, the indices ``prev[0..7]`` of the previous real word and ``prev2_7``,
slot 7 of the real word before that. At slot s the sub-ADC ``r_s`` becomes free, with ``r_0 = prev2_7`` and
``r_s = prev[s-1]`` for s = 1 to 7. The two idle sub-ADCs at slot s are ``carry`` and ``r_s``, and slot s takes
one of them:

* if ``b_s`` = 1, slot s takes ``carry`` and the new carry is ``r_s``,
* if ``b_s`` = 0, slot s takes ``r_s`` and the carry is kept.

The eight selects form one chain, and the last carry closes the loop into the next cycle.

The selector has a start state of ``carry`` = 9, ``prev2_7`` = 0 and ``prev[k]`` = k+1. It holds this state,
the LFSR holds, and ``adc_index`` is all 15 in these cases:

* while ``rst_n`` is low (asynchronously),
* while the synchronised ``enable`` is 0,
* while the lane's synchronised ``rate_lo`` differs from the source that runs its clock,
* while a rate change is pending, from the cycle in which ``switching`` is seen until the new clock runs.

``rate_lo`` reaches the selector through two flops on the lane clock and ``enable`` through three, so a change of
``enable`` driven after edge k is seen at edge k+4. A CTRL write that sets the enable and the other rate is
therefore seen as a pending rate change no later than as an enable, whichever of the two bits the lane clock
takes first, and the lane sends all 15 until the new clock runs. This holds while the two bits reach the lane
within one lane cycle of each other, as they do from the one DSP register that holds them.

The start state only marks idle sub-ADCs as busy, so the first real word after a forced period is legal for
any history. The word loaded at the last edge of the old clock is all 15, so the word held through the stopped
clock is legal.

3.3 Data path and latency
-------------------------

The data path processes one word of 8 slots per lane cycle. The stages below are given for word W(n).

=====  =========  ===================================================================================
edge   stage      work
=====  =========  ===================================================================================
n+4    input      ``adc_data`` registered at the south edge, W(n) delayed 4 cycles to match
n+5    reorder    ``x_s = port[W(n)[s]]`` for each slot s (12 bits, two's complement)
n+6    offset     ``d_s = x_s - o_j`` with ``j = W(n)[s]``, 13 bits signed, gain trim ``t_j`` taken along
n+7    multiply   ``p_s = d_s * t_j``, 20 bits signed
n+8    gain       ``y_s = d_s + ((p_s + 512) >>> 10)``, 13 bits signed
n+9    output     ``y_s`` saturated to [-2048, 2047] on ``out_data``, ``out_valid`` registered
=====  =========  ===================================================================================

The data of W(n) is on the converter port after edge n+3 and on ``out_data`` after edge n+9, so the latency
from the converter port to the lane output is exactly 6 cycles in both modes and at both grades (the
specification's limit is 7). It is the same in every lane because all lanes are one netlist.

``out_valid`` is 1 exactly for the words of real index words. After a forced period (reset, disable or rate
switch) the first real word W(n) brings ``out_valid`` high after edge n+9, 9 edges after the first real
index word. When ``enable`` falls, the words already sent complete normally and are
valid. At a rate switch, the words sent on the old clock whose port data the lane had not captured when the
old clock stopped are dropped and never valid, and the words already captured complete after the new clock
starts.

``out_clk`` is the switched lane clock, taken directly after the clock switch. ``out_data``, ``out_valid`` and
``out_rst_n`` are launched by ``out_clk``.

3.4 Calibration arithmetic
--------------------------

The calibration follows the first-order accumulate-and-correct loops of FPGA-Assisted Verification of
Digitally-Assisted ADC Calibration Algorithms, section 4, for offset and gain (step 2^-16 against the array
average), and the detect-and-adjust skew trim of Interleaved ADC Calibration Techniques, section Timing
Mismatch. Every quantity below is an integer. ``>>>`` is an arithmetic shift (floor), and ``sat_N`` saturates
to the range of an N-bit signed number.

The lane has one sizing parameter, OBS_SLOTS = P, of 4 or 8. Slots 0 to P-1 of each word are observed. P is a
power of two, so every division by P is a shift. STEP holds the step shift s, from 8 to 16 (reset 16, the
specification's step of 2^-16).

The states and applied coefficients of sub-ADC j are as follows.

==========  ==========  ==============================  ===========  =====================================================
quantity    width       LSB                             reset        applied value
==========  ==========  ==============================  ===========  =====================================================
``O_j``     28 signed   2^-19 LSB of data               0            ``o_j = (O_j + 2^18) >>> 19``, saturated to [-256, 255]
``G_j``     28 signed   2^-30 of gain                   0            ``t_j = G_j >>> 20`` (8 bits signed)
``D_j``     26 signed   1 LSB of data                   0            none
``trim_j``  8 unsigned  one trim code                   128          ``adc_trim[8j+7:8j]``
==========  ==========  ==============================  ===========  =====================================================

The offset state spans [-256, 256) LSB, and ``o_j`` is rounded half up. The gain is ``1 + G_j * 2^-30``, within
[-1/8, 1/8) of unity, and the applied gain is ``1 + t_j/1024`` with ``t_j`` in [-128, 127] (floor). Offset is
subtracted and gain multiplies, so ``d`` stays within [-2303, 2304] and ``p`` within 19 bits of magnitude, and
neither overflows.

Estimators. For every valid output word k, with corrected samples ``y_s`` (from ``out_data``) and sub-ADCs
``j_s`` (the word's index of slot s), the lane forms

* ``S = sum(y_s)`` and ``M = sum(|y_s|)`` over s < P,
* ``E[j_s] += P*y_s - S`` for each s < P (sample error),
* ``A[j_s] += P*|y_s| - M`` for each s < P (magnitude error),
* the step magnitudes ``|d_s|`` with ``d_s = y_s - y_(s-1)`` for s = 0 to 7, where ``y_(-1)`` is slot 7 of word
  k-1,
* ``BEF[j_s] += |d_s|`` if s < P, and ``AFT[j_(s-1)] += |d_s|`` if s-1 < P, where ``j_(-1)`` is the sub-ADC of
  slot 7 of word k-1 (this term exists only for P = 8).

The terms with ``d_0`` are taken only when word k-1 was valid and on ``out_data`` in the cycle before word k,
whether or not word k-1 counted (see Block below). Otherwise both are skipped. Every term computed from word k
belongs to word k's block.

The accumulator widths follow from the largest sums of a block. A sub-ADC appears at most once in a word, so a
block holds at most 32 terms of each kind for it.

===========  ============  ================================================================
accumulator  width         bound over one block
===========  ============  ================================================================
``E``        21 signed     32 x 2(P-1) x 2048 = 917,504 for P = 8, below 2^20
``A``        20 signed     32 x (P-1) x 2048 = 458,752 for P = 8, below 2^19
``BEF``      17 unsigned   32 x 4095 = 131,040, below 2^17
``AFT``      17 unsigned   32 x 4095 = 131,040, below 2^17
===========  ============  ================================================================

Block. The estimator accumulates the word on ``out_data`` after edge t at edge t+4, its accumulation edge. The
word counts when ``out_valid`` is 1 with it and CTRL.cal_enable is 1 before its accumulation edge. A CTRL write
performed at lane edge a therefore acts from the word on ``out_data`` after edge a-3. A word that does not count
is a gap. A block is 32 consecutive words that count. A gap clears the accumulators and the block word count, so
a partial block is discarded and the next word that counts starts a new block. When the 32nd word of a block is
accumulated, the four accumulator sets are copied to a snapshot and cleared, and the engine starts.

Engine. The engine (``lane_engine``) updates one sub-ADC per cycle from the snapshot. With
``sh = 19 - s - log2(P)``, which lies from 0 to 9, it computes

* ``O_j = sat_28(O_j + (E_j << sh))`` if the offset loop is on,
* ``G_j = sat_28(G_j - (A_j << sh))`` if the gain loop is on,
* then, for each of the two sets that was updated, ``m = floor(sum_j X_j / 10)`` and ``X_j = sat_28(X_j - m)``,
* ``D_j = sat_26(D_j + BEF_j - AFT_j)`` if the skew loop is on.

The gain state moves against the magnitude error, because a sub-ADC with too much gain has a positive ``A`` and
must have its gain lowered. The offset state moves with the sample error, because the offset is subtracted.

Skew decision. A committed pass with the skew loop on decides when the count of such passes since the last
decision, itself included, is at least SKEW_BLOCKS, so lowering SKEW_BLOCKS below the count decides at the next
such pass. At a decision every ``D_j`` is compared with the dead band SKEW_DB, and then cleared:

* ``D_j > SKEW_DB`` gives ``trim_j = max(trim_j - 1, 0)``,
* ``D_j < -SKEW_DB`` gives ``trim_j = min(trim_j + 1, 255)``,
* otherwise the trim holds.

The decided trims are then anchored to mid-code (review finding F3). With ``T`` the sum of the ten decided trims,
the engine forms their mean rounded half up, ``m = floor((T + 5) / 10)``, and sets every trim to
``trim_j = min(max(trim_j - (m - 128), 0), 255)``. The +/-1 step of every trim therefore comes before the mean is
taken, and a trim that the shift would take past a rail is held at that rail. A pass without a decision leaves the
trims as they are, so the anchor acts only with the skew loop on. Section 3.7 gives the bound that follows.

A higher trim code delays the sampling instant of the sub-ADC. A sub-ADC that samples late sees a larger step
before its sample than after it, so a positive ``D_j`` advances it. Over the longest interval (255 blocks)
``|D_j|`` stays below 255 x 131,040 = 33,415,200, within the 26-bit range, so the saturation is never reached
in use.

3.5 Coefficient timing
----------------------

Let the 32nd word of a block be on ``out_data`` after edge t. A pass that is not dropped writes ``O_j``,
``G_j`` and the pass count (STATUS[15:8]) at edge t+28 and the trims at t+29. The data path and ``adc_trim``
take the new set at edge t+30, which is t + D_COMMIT with D_COMMIT = 30 lane cycles. The engine counts cycles,
not words.

The pass commits only if each of the 24 words on ``out_data`` after edges t+1 to t+24 counts (section 3.4).
A gap among them drops the pass at the gap's accumulation edge. The states, the trims, the ``D_j`` sums, the
skew interval count and the STATUS block count then keep their values, and the block's snapshot is lost. A gap
on a later word does not stop the pass. The window is defined at the ports by ``out_valid`` and by the edge of
the CTRL write, so a testbench can check it cycle by cycle. For a CTRL write of cal_enable = 0 performed at edge
a, the pass is dropped when a is at most t+27 and commits when a is t+28 or later. A word uses the set that the
data path holds before the edge at which it enters the offset stage (edge n+6 for W(n)), and its gain trim
travels with it, so no word mixes two sets. Such a word is on ``out_data`` 3 edges after that edge.

D_COMMIT is less than 32, the shortest block, so a block never ends before the commit of the previous one.
With continuous traffic the first word of the next block still uses the set before last and its other 31 words
use the last set. The loop therefore acts with one block of delay, which section 3.6 takes into account.

3.6 Loop gain and stability
---------------------------

A sub-ADC is observed 32 P / 10 times per block on average (25.6 for P = 8). The other P-1 observed samples of
its word stand for the array average, so one observation contributes ``(P-1) (r_j - r)`` to ``E_j``, where
``r_j`` is the residual offset of sub-ADC j and ``r`` the array average. The engine adds ``E_j << sh``, which is
``2^-s E_j / P`` in LSB. The offset loop gain per block is therefore

``g = 2^-s x (32 P / 10) x (P-1) / P = 2^-s x 3.2 (P-1)``

which is 22.4 x 2^-s for P = 8 and 9.6 x 2^-s for P = 4. At s = 16 and P = 8 this is 3.4 x 10^-4, and at s = 8
it is 0.0875, the largest setting. P = 4 needs (8-1)/(4-1) = 2.33 times the samples of P = 8.

The gain loop uses the magnitude error. The engine subtracts ``A_j << sh``, which is ``2^-s 2^-11 A_j / P`` in
gain, so the magnitude error is taken relative to full scale (2^11 LSB) before the step. Its loop gain is
``g x E|y| / 2048``, where ``E|y|`` is the mean magnitude of the corrected samples in LSB. It is 0.64 of the
offset loop gain for a full-scale sine and reaches it only for an input that sits at full scale without
clipping. Clipped samples do not respond to the coefficients, so clipping lowers both loop gains.

With one block of delay (section 3.5) the residual follows
``x(k+1) = x(k) - g (31/32 x(k-1) + 1/32 x(k-2))``. Its roots stay inside the unit circle for g below 0.999,
and it settles without overshoot for g up to 0.25. Both loops therefore converge for every STEP setting, with
a time constant of about 1/g blocks.

The reference model measures these figures with ``python3 model figures``, run from the repository root
(``--only convergence``, ``drift``, ``stability``, ``noise``, ``sign`` or ``anchor`` runs one part). Its input is
a sine at 0.1234567 of the sample rate with 0.5 LSB of noise. The loop gain per block, fitted to the error
response of the offset and gain errors of ten sub-ADCs, is given below against the expression above.

====================  ==  ====  =========  ===========  ===========  ===========  ===========
input                 P   STEP  E|y| LSB   offset fit   offset       gain fit     gain
                                                        analytic                  analytic
====================  ==  ====  =========  ===========  ===========  ===========  ===========
full-scale sine       8   8     1301       0.08344      0.08750      0.05326      0.05559
full-scale sine       8   16    1302       0.00036      0.00034      0.00020      0.00022
full-scale sine       4   8     1301       0.03775      0.03750      0.02315      0.02383
full-scale sine       4   16    1302       0.00015      0.00015      0.00007      0.00009
clipping (2x FS)      8   8     1697       0.01858      0.08750      0.00935      0.07251
clipping (2x FS)      8   16    1713       0.00011      0.00034      0.00002      0.00029
====================  ==  ====  =========  ===========  ===========  ===========  ===========

No run rings or diverges. The convergence from known errors (offsets of -31 to 30 LSB, gains of -1.8 to +2%
and skews of -0.03 to 0.03 of a sample period, amplitude 1800 LSB) is given below as the number of blocks for
the error response to fall to 1/e, with the rms residual at the end of the run.

==  ====  ===============  ============  ===============  ============  ===========
P   STEP  offset 1/e       offset final  gain 1/e         gain final    skew 1/e
          (blocks)         (LSB rms)     (blocks)         (% rms)       (blocks)
==  ====  ===============  ============  ===============  ============  ===========
8   16    2,636            2.32          4,649            0.070         128
4   16    6,177            2.26          10,953           0.147         160
8   8     9                40.9          18               1.23          24
4   8     23               27.0          43               1.37          22
==  ====  ===============  ============  ===============  ============  ===========

At STEP 16, P = 4 needs 2.34 times the samples of P = 8 for offset and 2.36 times for gain, as the expression
predicts.

Without the normalisation (review finding R13), the gain loop gain per block would be 2048 times larger, 0.7 for
an input at full scale and s = 16, close to the bound. For perfectly matched sub-ADCs and a full-scale tone
whose samples within a word are uncorrelated, the magnitude error summed over one block has a standard deviation
of about 630 x (22.4)^(1/2) = 3,000 LSB, which would move the gain by 2^-16 x 3,000 = 4.6% per block. The
model's steady state with ten matched sub-ADCs and a full-scale tone (amplitude 2047, P = 8, 40,000 blocks,
first quarter dropped) is given below.

=================================  ====  ================  ===============  =======================
loop                               STEP  offset state      gain state       applied gain trim
                                         (LSB rms)         (% rms)          (codes rms)
=================================  ====  ================  ===============  =======================
as specified                       16    3.05              0.086            1.05
as specified                       8     53.7              1.42             14.5
gain without the 2^-11 factor      16    3.38              5.39             55.1
=================================  ====  ================  ===============  =======================

The ripple grows as 2^((16-s)/2), so STEP values below 16 serve for a fast first convergence only. At s = 8 a
clipping input (twice full scale) drove offset states to the rail of 256 LSB in 86 of 10,000 blocks, which the
saturation absorbs. For inputs that are slow compared with the lane rate the samples of a word are close
together and the ripple is far lower.

3.7 Common drift
----------------

The errors are exact. ``P*y_s - S`` and ``P*|y_s| - M`` contain no truncation, and the terms of each word sum to
exactly zero over its observed slots, so the ten updates of a block sum to zero and the array average of the
states does not move. Only a saturation at the state limits can change the sum, and the mean removal
``X_j - floor(sum/10)`` then brings the sum of the ten states back into [0, 9] state LSBs, that is within
9 x 2^-19 LSB (offset) or 9 x 2^-30 (gain) of zero. No state can drift with the others.

The skew trims have no such balance. Each trim moves by a dead-band decision on its own ``D_j``, and the steps of
the ten trims do not cancel, so without an anchor their mean wanders and nothing pulls it back. A common shift of
all ten trims delays every sub-ADC by the same time and leaves the interleaving error unchanged. The engine
therefore removes the rounded mean at every skew decision (section 3.4), and the differences between the trims
are kept exactly unless a trim meets a rail.

``T + 5 - 10 m`` lies in [0, 9]. Without saturation the sum of the ten trims after the shift is
``T - 10 (m - 128)``, which lies in [1275, 1284], so their mean lies in [127.5, 128.4]. The shift moves all trims
the same way, so a trim held at 0 can only raise the sum and a trim held at 255 can only lower it. With ``S`` the
sum of the ten trims on ``adc_trim`` after a decision is committed:

* ``S >= 1275`` unless a trim is 255,
* ``S <= 1284`` unless a trim is 0.

``S`` is 1280 after reset and changes only at a committed decision or a TRIM_j write, so a testbench can check
both bounds at every edge, except from a TRIM_j write to the next committed decision. A written set of trims is
moved back to a mean of 128 at that decision, with its differences kept.

The reference model shows the mean held with ``python3 model figures --only anchor``, run from the repository
root. It uses the errors of section 3.6 with P = 8, STEP 8, SKEW_BLOCKS 16 and SKEW_DB 0x1000, and is given
below with the anchor and, for comparison, without it. The range is taken over the state after every committed
pass, and the skew residual is the rms about the array mean over the second half of the run.

=======  =======  ==========  ========  ===============  ==============  ===========  ==============
anchor   blocks   samples     time at   mean of the      sum of the      passes with  skew residual
                              9 GS/s    ten trims        ten trims       a trim at a  (Ts rms)
                                                                         rail
=======  =======  ==========  ========  ===============  ==============  ===========  ==============
on       60,000   15,360,000  1.71 ms   127.5 to 128.4   1275 to 1284    0            0.00324
off      60,000   15,360,000  1.71 ms   113.7 to 128.1   1137 to 1281    0            0.00323
on       240,000  61,440,000  6.83 ms   127.5 to 128.4   1275 to 1284    0            0.00323
off      240,000  61,440,000  6.83 ms   111.5 to 128.1   1115 to 1281    0            0.00322
=======  =======  ==========  ========  ===============  ==============  ===========  ==============

With the anchor the sum stays within [1275, 1284] after every pass of both runs, and the skew residual does not
change. Without it the mean falls to 113.7 within 1.7 ms and lies between 111.5 and 128.1 over 6.8 ms, moving both
ways with nothing to pull it back. No trim reaches a rail in these runs, so the rail cases rest on the rule above
and on the model's unit tests.

3.8 Enable, disable and rate switch
-----------------------------------

A disable, a rate switch and CTRL.cal_enable = 0 reach the calibration only through gaps in the words that count
(section 3.4). When ``enable`` falls, the words already sent complete, are valid and are accumulated. The words
dropped at a rate switch (section 3.3) and every word with ``out_valid`` at 0 are gaps. A gap discards the partial
block, and a gap on one of the 24 words after a block's last word drops that block's pass (section 3.5).

The states ``O`` and ``G``, the trims, the ``D_j`` sums and the count of committed passes towards the next skew
decision hold through gaps, so a skew interval can span a disable, a rate switch or a period with cal_enable at
0. Only a reset clears them.

4 Top
=====

4.1 Units
---------

The top contains the units below.

=====================  ===============  =========================================================================
unit                   clock            work
=====================  ===============  =========================================================================
``top_apb``            PCLK             APB slave, PCLK registers, requester of every handshake, interrupt
``top_dsp_regs``       DSP              DSP registers, responder to the APB side, rate and lane enables
``top_align_ctrl`` x8  DSP              alignment sequence, fill check and valid mask of one lane
``top_align_fifo`` x8  ``out_clk``/DSP  16 entries of 97 bits, Gray pointers
``top_dsp_out``        DSP              ``dsp_data`` and ``dsp_valid`` registered at the north edge
``top_capture``        DSP              two lanes into 12 SRAMs, one-shot or continuous until a trigger
=====================  ===============  =========================================================================

4.2 Alignment FIFOs
-------------------

Each FIFO is written with ``{out_valid, out_data}`` at every edge of its lane's ``out_clk`` once started, and
read at every DSP edge once started. The write pointer crosses to the DSP side in Gray code through a two-flop
synchroniser, followed by one register that converts it to binary. The DSP side owns the alignment. It drives
a start level to the write side through a two-flop synchroniser. While the start level is 0, the write side
holds its pointer at 0.

An alignment runs as follows:

1. the lane leaves alignment, its start level falls and its valid is masked at the same edge,
2. the start level stays low for STOP_CYCLES = 8 DSP cycles, so the write side has seen it and holds its
   pointer at 0,
3. the read pointer is cleared and the start level rises (DSP edge 0),
4. the read register loads entry 0 at DSP edge READ_START = 11, and the fill is checked from then on,
5. ``dsp_valid[i]`` carries the valid bit of each word read, one output register later.

The fill window follows from the chain of flops. Let x be the time at which the first write-side synchroniser
flop captures the start level, in DSP cycles after edge 0, including a phase drift of up to one cycle each way.
The phase of the lane clock gives x in (0, 1], the resolution of that flop adds up to one cycle (the start
spread between lanes), and the drift adds one cycle each way, so plain operation covers x in (-1, 3]. Entry j is
written at x + 2 + j. The DSP side sees the written count 3 edges after the write, plus m in {0, 1} for the
resolution of its own first synchroniser flop. The seen fill is the seen write pointer minus the read pointer,
which is
``READ_START - 4 - ceil(x) - m = 7 - ceil(x) - m``.

The resulting window and margins are given below.

=================================  ===============================  =====================================
quantity                           value                            reason
=================================  ===============================  =====================================
seen fill in plain operation       3 to 7                           ceil(x) in 0..3, m in 0..1
seen fill at nominal phase         6 (true fill 8)                  x in (0, 1], m = 0
error                              seen fill below 3 or above 7     one entry beyond the window
read before write                  x of 9 or more                   6 cycles beyond the window
write over an unread entry         x of -7 or less                  6 cycles beyond the window
=================================  ===============================  =====================================

READ_START = 11 centres the window (-1, 3] in the loss-free range (-7, 9). A slip of one entry beyond the
window is flagged, at least 4 entries before any word is lost or read twice. The seen fill is a 5-bit
difference taken as unsigned, so a negative difference counts as above 7.

A lane whose seen fill leaves the window sets its sticky error bit (STATUS), raises the interrupt if enabled,
and is realigned alone. All lanes are realigned together after ``dsp_rst_n``, after a rate switch completes,
and on a write to ALIGN. Lane i alone is realigned after ``adc_rst_n[i]``, after a fill error of lane i, and when
lane i is enabled. ``dsp_valid[i]`` is 0 from the edge at which lane i leaves alignment until its realignment
completes.

4.3 Output stage
----------------

``dsp_data[96i+95:96i]`` and ``dsp_valid[i]`` are registered once after the FIFO read register, at the north
edge. The words of one lane leave in lane order, one per DSP cycle, with no gap while the lane is aligned and
its converter sends real words.

4.4 Capture
-----------

The capture buffer is 12 ``fakeram_256x64`` macros behind ``capture_ram`` wrappers, in 4 banks of 3 macros.
A capture word of 192 bits is ``{lane B word, lane A word}`` (lane A in bits 95:0). Word address w (10 bits)
selects bank w[9:8] and SRAM address w[7:0], and the three macros of a bank hold bits 63:0, 127:64 and 191:128.
This gives 1,024 words, 8,192 samples of each chosen lane.

A word is written in each DSP cycle in which both chosen lanes have a valid word. In one-shot mode an arm
writes words 0 to 1023 and stops with done set. In continuous mode an arm writes circularly from word 0 until
a trigger, and then goes on for a programmed number N of post-trigger words (CAP_CTRL[29:20], 0 to 1023), so
that the buffer holds the event with the words before and after it. With N = 0 the trigger keeps the word of
its own cycle and stops, as in release 1.2. With N > 0 the first word written from the trigger's cycle on is
the trigger word, and the capture stops with done set once N more words are written. CAP_STATUS gives the
next write address (the oldest word, once the buffer has wrapped) and the count, which saturates at 1024. The
trigger word then lies N + 1 words before the next write address. A trigger while not running or in one-shot
mode is ignored, a second trigger during the count stops the capture at once, and an arm while running
restarts from word 0. Done is set at every stop other than an arm or ``dsp_rst_n``: word 1023 in one-shot mode,
a trigger with N = 0, the end of the count, and a second trigger. The capture reads the stream one cycle before
the output register, so it sees the same words as the bus.

The post-trigger count holds N, the remaining count (10 bits), a flag for the count running and a flag for the
trigger word still to come, 22 registers in all. The count is loaded one DSP edge after the trigger write,
with the arm taking priority over every other request. N is taken only by an arm or by a write while idle that
is not a trigger, so a late trigger cannot change the N of a capture that has ended. The cases in which
requests meet are listed in the interface document, section 6.

Release 1.3 added the count as an ECO on release 1.2's routed top (section 9.2). From release 2.0 the count is
part of the RTL, the testbench and the model.

5 Resets and crossings
======================

5.1 Reset structure
-------------------

Each clock domain has its own reset. It is asserted asynchronously and released through a two-flop
synchroniser (``reset_sync``) on the domain's own clock.

=================  =====================================  ===================================================
reset              domain                                 synchronised form
=================  =====================================  ===================================================
``adc_rst_n[i]``   lane i (port ``rst_n``)                ``out_rst_n`` of lane i, also FIFO i's write side
``dsp_rst_n``      DSP                                    DSP reset, also the read side of every FIFO
``presetn``        PCLK                                   APB side
=================  =====================================  ===================================================

The lane and DSP clocks are stopped while their reset is low, because the reset also holds the clock switch.
After the release, the clock starts and the synchronised reset stays low for two more edges, so flops with a
synchronous reset are cleared. Most flops use that synchronous reset, because the kit has no scan flop with an
asynchronous reset. A few flops must hold a defined value while their clock is stopped, and these take the
asynchronous reset, as listed below.

=======  =========================================================================================
level    flops with asynchronous reset
=======  =========================================================================================
lane     ``adc_index`` (all 15), ``adc_trim`` (all 128), ``out_valid`` (0), ``cfg_ack`` (0),
         the reset synchroniser (``out_rst_n``), the clock switch's enables and tokens
top      ``dsp_valid`` (0), CTRL rate and lane enables (0), DSP acknowledge (0), ``pready`` and
         ``pslverr`` (0), the reset synchronisers, the DSP clock switch's enables and tokens
=======  =========================================================================================

5.2 Reset of one domain alone
-----------------------------

Each reset may be asserted alone, at any time, in mid-traffic. Its effects are as follows.

``adc_rst_n[i]`` alone. Lane i stops its clock and clears all its state, so the calibration states return to
0, the trims to 128 and the registers to their reset values. ``adc_index`` is all 15 and ``out_valid`` 0
while the reset is low. FIFO i's write side is held, and the DSP side sees ``out_rst_n`` low through its
synchroniser, masks ``dsp_valid[i]`` and clears its read side synchronously. After the release the lane clock
starts on the source that ``rate_lo`` selects, the lane sends real words again once it sees ``enable``, and
lane i is realigned alone. APB accesses to lane i end with PSLVERR while its ``out_rst_n`` is low. Other lanes,
the DSP domain and the APB side are not affected.

``dsp_rst_n`` alone. The DSP clock stops, ``dsp_valid`` falls at once, and the lane enables and the rate select
return to 0 at once. Every lane then sees ``enable`` low and sends all 15, and a lane on the low source switches
to the high one. When the DSP clock runs again, the capture is stopped with done cleared (the SRAM contents are
kept), and the start levels fall, so the write sides stop until each lane is realigned. The lanes keep their
calibration states and registers. APB accesses to DSP-domain registers end with PSLVERR until the DSP domain is
out of reset. After the release the DSP clock runs on the high source and every lane is disabled until CTRL is
written.

``presetn`` alone. The PCLK registers (IRQ_EN, CAP_ADDR) return to their reset values, and every requester
returns to idle. The lanes and the DSP domain are not affected, so the data path keeps its rate, enables and
stream (the rate and enables are DSP registers for this reason). An access in flight when ``presetn`` falls is
abandoned. A write that the responder had already performed stays done, one it had not seen is lost, and none
is repeated. After the release no request starts until the acknowledge of its responder has been seen low.

5.3 Four-phase handshakes
-------------------------

Every access from the APB side to a lane or to the DSP domain, capture reads included, uses a four-phase level
handshake. A request and an acknowledge are levels whose reset value is the idle level 0.

* The requester loads the payload (write flag, register address, write data) into flops without reset,
  raises the request, and holds the payload until the acknowledge has been seen low again.
* The responder synchronises the request. Once armed, it performs the access once on a high request, loads its
  read data into a held register and raises the acknowledge. A lane does all three at the lane edge at which it
  raises the acknowledge, which is edge a of the access timings. A read returns the values before that edge, so
  lane STATUS[2] is ``out_valid`` before edge a. The responder lowers the acknowledge when it sees the request
  low, and is then armed again.
* The requester takes the read data when it sees the acknowledge high, lowers the request, and ends the APB
  access when it sees the acknowledge low.
* After its own reset the responder is armed only once it has seen the request low, and the requester starts
  no request until it has seen the acknowledge low. Each side's synchroniser of the other side's level resets to
  1, so its own reset value is never taken for a low level.

A reset of either side sets its own level to idle, which the other side reads as the normal end of a phase, so
no reset of one side creates a request or an acknowledge on the other. A toggle handshake fails here, because
a side reset after an odd count changes its toggle, which the other side reads as a new request (a capture
command repeated after ``presetn`` alone, for example).

A requester also checks the responder's domain through the synchronised ``out_rst_n`` (lanes) or the
synchronised DSP reset (the DSP side's own synchronised reset, not the raw port). A responder in reset takes
no request. Because these are the responders' own synchronised resets, the requester sees a domain as up only
after its logic is out of reset and its clock runs.

Once the request is raised, the requester lowers it without an acknowledge in the two cases below, and ends
the APB access with PSLVERR and read data 0.

* The domain is seen in reset in a sample taken after the request rose, which is from the third PCLK cycle of
  the request on. An earlier sample can show a reset that the responder has already left, and a responder that
  left reset before the request reached it still performs the access, so such a sample is ignored.
* No acknowledge is seen within 64 PCLK cycles of raising the request. A responder reset too short for the
  APB side to see leaves the responder disarmed while the request stays high, and the time-out ends that wait.

The requester then starts no request to that responder until it has seen the acknowledge low, as after
``presetn``. With a working responder the APB access ends about 6 PCLK cycles after the request rises, far
inside the time-out.

An access that ends with PSLVERR has no effect that survives, because its responder either never performed it
or performed it just before a reset that clears it. An access whose target is reset after it completed keeps
only what the reset does not clear.

5.4 Reset crossings
-------------------

A reset of one domain never clears a flop of another domain asynchronously. The other domain sees the reset
through a synchroniser and clears its side synchronously. A FIFO reset as a unit by either reset would clear
read-side flops at any moment while the DSP logic that reads them runs (review finding R15). For the FIFOs,
``out_rst_n[i]`` reaches FIFO i's read side through a two-flop synchroniser, ``dsp_valid[i]`` is masked first
and the read side is cleared synchronously, and the read side's flops are cleared asynchronously by the DSP
reset alone. The FIFO holds at least 3 unread entries, so the 2 to 3 DSP cycles before the mask never read a
stale entry.

5.5 Crossings
-------------

Three crossing schemes are used.

* Single control bits (start levels, ``enable``, ``rate_lo``, requests, acknowledges, synchronised resets,
  status bits) pass through two-flop synchronisers. A lane's ``enable`` has one flop more (section 3.2).
* Handshake payloads and read data (``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``, the DSP register
  data and capture read data) are held stable while the request or acknowledge that qualifies them is seen.
* FIFO pointers cross in Gray code, and the FIFO words are qualified by them.

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. The bound is
one period of the fastest clock, 0.889 ns at the 1.125 GHz grade and 0.8 ns at the 10 GS/s grade, so that at
most one Gray pointer bit is in transition at a capture edge and a payload has settled before the synchronised
request or acknowledge that qualifies it is seen, except for the resets, the synchroniser stages of the APB side
and the DSP and lane responses into PCLK, which are bounded by the PCLK period (10 ns) at both grades. The delay
of a reset only moves the cycle in which its domain leaves reset, and the APB side takes read data two PCLK
edges after it can first see the acknowledge, so one PCLK period leaves margin on both.

6 Floorplan
===========

6.1 Lane outline
----------------

The lane outline follows from its cell area and the utilization target. The first estimate was 26,000 cells.
An ASAP7 scan flop (SDFHx1) covers 0.36 um^2 and the logic cells average about 0.12 um^2, so with about one
cell in seven a flop the average cell covers 0.155 um^2 and 26,000 cells cover about 4,000 um^2. At the
specification's 58% utilization and about 1:2.3 this gave a first outline of 55 x 125 um.

The first synthesis of the lane gave 28,481 cells (6,906 of them flops) and about 4,300 um^2 of cells. The
outline is set again from it as follows.

==================================  ===============  ===========================================
item                                value            derivation
==================================  ===============  ===========================================
synthesized cells                   4,347 um^2       first synthesis
scan flops                          491 um^2         swap of every flop to its scan twin
taps, clock tree and repair         12%              allowance
final cell area                     5,418 um^2       (4,347 + 491) x 1.12
core at 58%                         9,342 um^2       5,418 / 0.58
core                                63.72 x 146.61   1,180 sites by 543 rows, 1:2.30
die                                 63.72 x 147.69   two empty rows at the north and south edges
==================================  ===============  ===========================================

The empty rows keep the M5 straps clear of the M5 signal pins on those edges. The lane uses M1 to M6.

The lane's pins are placed by data flow, south to north, on M5.

* South edge: the data port and trim of each sub-ADC together, sub-ADCs 0 to 4 west and 5 to 9 east of the
  clocks, the slot indices next to ``clk_hi`` and ``clk_lo`` at the middle, 234 pins in all.
* North edge: the test and reset pins, ``lane_id``, ``rate_lo``, ``enable``, the configuration group and the
  lane outputs, with ``out_clk`` at the middle of ``out_data``, 189 pins in all.

The input registers sit at the south edge, the output registers at the north edge, and the clock switch's
source gates at the middle of the south edge between the two clock pins. The switch's output multiplexer, which
is the root of the lane's tree, and the buffer that drives ``out_clk`` are placed at the ``out_clk`` pin, so that
``out_clk`` leaves from the root without a wire between them. The tree builder takes that buffer for one of its
sinks and hangs it on a leaf net; the flow puts it back on the root after the tree is built (review finding F1).

6.2 Top die
-----------

The lanes sit in a row on the south edge, flush with it and all in R0, lanes 0 to 3 west of the PLL keep-out
and lanes 4 to 7 east of it. The keep-out is 60 x 45 um, centred on the south edge, and holds no cell and no
signal wire on any layer. The die width follows from the lane row:

``W = 8 x 63.72 + 6 x c + 60 + 2 x g``

with c the channel between neighbouring lanes and g the gap between the keep-out and lanes 3 and 4, each at
most 12 um. With c = g = 10.8 um the width is 656.2 um (12,152 sites).

The SRAM row holds the 12 macros of 16.72 x 42.0 um in MY and R0 pairs whose pin edges (M4) face a shared pin
channel. Each pair leaves 2 x 136 signal pins into its channel, which the vertical layers M3 and M5 carry at
about 49 tracks per um, so a channel of 10.8 um is used to about half. Pairs stand 1.08 um apart back to back,
and the row is split at the die's centre line by a 21.6 um gap for the DSP clock switch. The row is
6 x (2 x 16.72 + 10.8) + 4 x 1.08 + 21.6 = 291.4 um wide and 42 um tall, above the FIFO band.

The die height follows from the bands below, from south to north.

====================  ===========  =======================================================================
band                  height (um)  contents
====================  ===========  =======================================================================
lane row              147.69       eight lanes, keep-out, configuration logic above the keep-out
FIFO band             27           each FIFO above its lane, write side next to ``out_clk`` and ``out_data``
SRAM row              42 + halo    12 macros, APB to the west, capture control to the east
output band           20           DSP output registers in lane order, DSP clock switch at the middle
====================  ===========  =======================================================================

The die is 656.2 x 237.6 um (880 rows), with four empty rows at the north edge that keep the M5 straps clear of
the DSP bus pins. Each FIFO band holds 1,552 storage flops and a 16:1 read multiplexer of 97 bits, about 760
um^2 of cells, which fits 27 um over the 74.5 um pitch of a lane at under 40% utilization. The first synthesis
of the top gave 27,277 cells without the lanes, close to the planned 27,000.

The top uses M1 to M7 and routes over the lanes on M7 only. The 768 bits of the DSP bus run north over the
SRAMs on M5 and M7, which the SRAM obstructions (M1 to M4) leave free. 768 wires over 656 um need 1.2 tracks
per um, against 21 on M5 and 16 on M7. ``dsp_data`` and ``dsp_valid`` leave on the north edge in lane order
with ``dsp_clk_hi`` and ``dsp_clk_lo`` at its middle. APB, resets and scan enter on the west edge above the lane
row, and the converter ports of each lane on the south edge below it.

7 Power
=======

The standard-cell rails are on M1 and M2. The lane has straps on M5 (vertical) and M6 (horizontal), and its
supply pins on M6. The top has straps on M6 and M7, with M7 over the whole die joined to the lanes' M6 pins,
and M5 and M6 straps over the SRAM row to reach the SRAMs' M4 supply pins. M5 and M7 are both vertical, so the
M6 straps join them over the SRAMs. The top's supply pins are on M7.

The drops of the two levels add, so the specification's static IR limit of 2.5% per rail is shared out as
1.0% for the lane (7 mV at 0.7 V) and 1.5% for the top (10.5 mV), at both grades. Each SRAM counts 3 mW at the
1.125 GHz grade, 36 mW for the row, and 3.33 mW at the 10 GS/s grade, 39.96 mW for the row.

8 Timing budgets
================

8.1 Logic per cycle
-------------------

The logic depth of each one-cycle unit is sized to the time left at SS (0.63 V, 100 C) after the fixed costs of
a scan flop to scan flop path. The budget is given below in ps for the high rate of each grade and for the low
rate, which is the same at both.

==================================  ===============  ===============  ========
item                                func_hi,         func_hi,         func_lo
                                    1.125 GHz        1.25 GHz
==================================  ===============  ===============  ========
period                              889              800              1,333
setup uncertainty (3%)              27               24               40
clock skew                          80               80               80
setup time (SDFHx1)                 32               32               32
clock-to-output (SDFHx1)            95               95               95
derate, 5% of the data path         36               32               56
left for logic                      619              537              1,030
==================================  ===============  ===============  ========

The logic left L follows from ``1.05 (95 + L) = period - uncertainty - skew - setup``. The high rate binds. Every
unit was designed for 0.62 ns up to release 1.3, and from release 2.0, whose layout is built at the 10 GS/s
grade, for 0.54 ns.

8.2 Ports
---------

Port budgets count from the mean clock arrival at the port registers, and the registers of a port group lie
within 30 ps of that mean (the sign-off's bar for ASAP7, 5% of the period or 30 ps). The external delays
are the specification's at the 1.125 GHz grade and the same shares of the period at the 10 GS/s grade (section
2.5), given for the high and the low rate. The time left inside the block is given below for the high rate of
each grade, after the setup uncertainty (3% of the period, 300 ps for PCLK), the setup time or the
clock-to-output of the port register and 5% derate.

============================  ==============  ==============  ===========  ===========  ==============================
ports                         external delay  external delay  inside (ps)  inside (ps)  registered at
                              1.125 GHz       1.25 GHz        1.125 GHz    1.25 GHz
============================  ==============  ==============  ===========  ===========  ==============================
``adc_data`` (in)             356 / 533 ps    320 / 533 ps    about 450    about 400    lane input stage, south edge
``adc_index``, ``adc_trim``   400 / 600 ps    360 / 600 ps    about 345    about 300    lane selector and trim
                                                                                        registers, south edge
``dsp_data``, ``dsp_valid``   444 / 667 ps    400 / 667 ps    about 300    about 260    top output stage, north edge
APB inputs and outputs        4 ns            4 ns            about 5,300  about 5,300  ``top_apb``
============================  ==============  ==============  ===========  ===========  ==============================

The minimum external delay is 0 on every port, so hold at the port registers needs only the hold time, the
8 ps hold uncertainty and the 30 ps spread of the registers. ``adc_index`` and ``adc_trim`` drive 5 fF, the top's
other outputs 10 fF, and every input is driven by a BUFx4.

Between the levels, ``out_data``, ``out_valid`` and ``out_rst_n`` change no earlier than ``out_clk`` at the
lane's pins and settle within half a lane period after it (444 ps in func_hi at 1.125 GHz, 400 ps at 1.25 GHz,
and 667 ps in func_lo). The top clocks its FIFO write registers from the ``out_clk`` pin through its own tree,
and repairs hold in the FIFO channel.

8.3 Clock insertion and skew
----------------------------

The specification allows 350 ps of insertion and 80 ps of skew in each domain, and 595 ps of insertion and
100 ps of skew for a lane clock at the top FIFO registers, clock switch included. The limits are the same at
both grades. The 595 ps are shared as below.

=====================================================  ==========
segment                                                budget
=====================================================  ==========
lane clock port through the switch to ``out_clk`` pin  250 ps
``out_clk`` pin to FIFO write registers (top tree)     345 ps
=====================================================  ==========

In shift every root takes ``scan_clk`` from the west edge, and the same limits are read against the scan port.
The insertion then has the parts given below, with the figures at SS of release 1.2's layouts (lane_r7,
top-route-7), which release 1.3 kept. The scan clock runs at 100 MHz at both grades. Release 2.0's figures are
given in the README.

=========================================================  ==============  =====================================
segment                                                    SS (ps)         set by
=========================================================  ==============  =====================================
``scan_clk`` port to the lanes' ``scan_clk`` pins          320 to 332      a balanced tree over the lane row,
                                                                           about 600 um from the west edge
lane ``scan_clk`` pin to its registers                     234 to 240      the lane's tree (350 ps limit)
lane ``scan_clk`` pin to ``out_clk``                       76 to 86        root and forwarded clock's buffer
``out_clk`` pin to FIFO write registers                    about 160       the top's write tree
DSP multiplexer to the DSP registers                       about 220       the DSP tree
=========================================================  ==============  =====================================

The converter ports' shift budgets are counted from the mean arrival at the top's own SCAN_CLK registers, and
the lanes capture them behind their own trees, so the top's registers must see ``scan_clk`` no earlier than the
lanes' registers. That sets a floor of 320 + 234 = 554 ps at SS on the top's own SCAN_CLK registers, against
the 350 ps limit, which cannot be met while the scan port sits on the west edge of a 656 um die. The FIFO write
sides' floor is 320 + 76 + 160 = 556 ps against their 595 ps limit; they see 560 to 583 ps. Below these floors,
only a shorter path from the scan port to the lane pins or a shorter lane tree would help. The scan tree's
root drives three ways of 184 um on M6 and M7, to both halves of the lane row and to the core branch; a BUFx24
there and BUFx16f at the three branch points took 12 to 13 ps off the way to the lane pins, where repeaters
every 100 um or 60 um on those ways added 10 to 56 ps (top-route-7). A lane tree of four levels with clusters
of 64 registers came to the same 192 to 199 ps as lane_r7's five levels. In release 1.2 the top's own registers
saw 565 to 602 ps, with 36.5 ps of skew.

The DSP switch sits at the middle of the top, so its tree reaches FIFO 0 and FIFO 7 over about 300 um each
way. In RVT the switch, this reach and two leaf levels were estimated at about 370 ps (review finding R9), so
the switch and the tree are LVT.

8.4 Threshold voltage
---------------------

SLVT cells are used only where timing repair needs them, never in a clock tree or as a flop, and stay at or
under 32% of the cells of each level. Clock switches, clock-tree cells and flops are LVT.

9 ECO
=====

9.1 ECO stage
-------------

A functional change to a released top can be made as an ECO on its routed database, so that the rest of the
layout stays as it was signed off. The released RTL, testbench, model and layout scripts are kept as they are, so
the build still gives the released databases. The ECO's change to the RTL, the testbench or the model is a set of
patches in ``eco/``, which the ECO's make file applies to a copy. That make file synthesises the patched RTL with
the top's script and settings and includes the rules of the ECO stage (``flow/eco``). The stage runs as a variant
of the top's flow on the routed database, in these steps:

1. The patched netlist is compared with the routed netlist by register name. A register is new when the routed
   netlist lacks it, and changed when its fan-in cone in the patched netlist reaches a new register. Every
   other register, port and macro input must keep a cone that reaches no new register, or the stage stops.
2. The cones of the new and changed registers are copied from the patched netlist, with their leaves on the
   outputs of the unchanged registers. Each changed register's data input moves to its new cone, and the old
   cone's cells that then drive nothing are removed.
3. The new registers become scan flops. All of them must be on one clock net that a changed register shares.
   Each takes the clock leaf and the scan enable of the nearest register of that clock root that is not behind
   a clock gate. They join the chain of that changed register, ahead of it, in an order that keeps each link
   short.
4. Each added cell starts at the mean position of the cells that it connects to. Fill cells near those points
   make room, every other cell is locked, and the added cells are legalised. Fill cells that no added cell
   covers go back as they were.
5. The nets whose pins changed lose their wires and are routed again, globally and then in detail. Fill,
   supply connection, extraction and the GDS merge follow as in the release flow.

The ECO has its own sign-off configuration for each grade. Each includes that grade's locked limits and adds a
frozen table, whose start is the released routed top, and goals on the size of the change (cells added,
removed, resized and moved, and nets rerouted). Release 2.0 has no ECO. Its databases are built with
``SPEED_GRADE`` at 10, so the next ECO starts from the routed top of that grade and keeps the same setting.

9.2 Release 1.3
---------------

Release 1.3 made the post-trigger count of section 4.4 in this way on release 1.2's routed top (run eco-1). The
comparison found 22 new registers, the count, and 13 changed ones, the capture's running and done registers and
11 bits of the DSP register read-back. The stage added 211 cells (the 22 flops and 189 gates of their cones) and
removed 23 (19 gates and 4 repair buffers of the old cones). No cell of release 1.2 moved, no clock buffer or
port was added, and 332 nets changed a pin. The new registers joined the DSP west chain ahead of the capture's
done register. Release 2.0 folds the change into the RTL, the testbench and the model, and builds the top from
them.
