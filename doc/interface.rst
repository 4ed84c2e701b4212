======================
girder-tiadc interface
======================

1 Lane ports
============

The lane (``tiadc_lane``) has the ports below. A bus of slots or sub-ADCs is packed with element 0 in the low
bits. Timing that the clock column does not give is in the specification, sections 3 and 5.

==================  ====  =====  =================  =====================================================
port                dir   width  clock              description
==================  ====  =====  =================  =====================================================
``clk_hi``          in    1      source             high-rate clock from the converter (ADC_HI)
``clk_lo``          in    1      source             low-rate clock from the converter (ADC_LO)
``rst_n``           in    1      asynchronous       lane reset, active low
``lane_id``         in    3      static             instance number, seeds the LFSR
``rate_lo``         in    1      asynchronous       1 selects ``clk_lo``, quasi-static, from the DSP domain
``enable``          in    1      asynchronous       1 lets the selector send real words, quasi-static
``adc_data``        in    120    lane               port j in ``[12j+11:12j]``, two's complement
``adc_index``       out   32     lane               slot s in ``[4s+3:4s]``, codes 0 to 9 and 15
``adc_trim``        out   80     lane               sub-ADC j in ``[8j+7:8j]``, unsigned, 128 nominal
``out_clk``         out   1      (clock)            switched lane clock
``out_data``        out   96     ``out_clk``        slot s in ``[12s+11:12s]``, two's complement
``out_valid``       out   1      ``out_clk``        ``out_data`` holds a real word
``out_rst_n``       out   1      ``out_clk``        lane's synchronised reset, 0 while the lane is in reset
``cfg_req``         in    1      asynchronous       request level of the configuration handshake
``cfg_write``       in    1      held by request    1 for a write
``cfg_addr``        in    6      held by request    register word address
``cfg_wdata``       in    32     held by request    write data
``cfg_ack``         out   1      lane               acknowledge level
``cfg_rdata``       out   32     held by ack        read data
``scan_clk``        in    1      source             scan clock (SCAN_CLK)
``test_mode``       in    1      static             1 selects ``scan_clk`` at the clock root
``scan_en``         in    1      SCAN_CLK           shift enable
``scan_in``         in    4      SCAN_CLK           chain inputs
``scan_out``        out   4      SCAN_CLK           chain outputs, 0 until the chains are stitched
==================  ====  =====  =================  =====================================================

2 Top ports
===========

The top (``tiadc_top``) has the ports below. The converter group is repeated for i = 0 to 7.

======================  ====  =====  ==============  ==================================================
port                    dir   width  clock           description
======================  ====  =====  ==============  ==================================================
``adc<i>_clk_hi``       in    1      source          lane i high-rate clock (ADC_HI_<i>)
``adc<i>_clk_lo``       in    1      source          lane i low-rate clock (ADC_LO_<i>)
``adc<i>_data``         in    120    lane i          as ``adc_data`` of the lane
``adc<i>_index``        out   32     lane i          as ``adc_index`` of the lane
``adc<i>_trim``         out   80     lane i          as ``adc_trim`` of the lane
``adc_rst_n``           in    8      asynchronous    bit i resets lane i and the write side of FIFO i
``dsp_clk_hi``          in    1      source          DSP_HI
``dsp_clk_lo``          in    1      source          DSP_LO
``dsp_rst_n``           in    1      asynchronous    DSP domain reset, active low
``dsp_data``            out   768    DSP             lane i in ``[96i+95:96i]``, slot order as ``out_data``
``dsp_valid``           out   8      DSP             bit i qualifies lane i's word
``pclk``                in    1      source          APB clock (PCLK)
``presetn``             in    1      asynchronous    APB reset, active low
``psel``                in    1      PCLK            APB select
``penable``             in    1      PCLK            APB enable
``pwrite``              in    1      PCLK            APB direction
``paddr``               in    16     PCLK            byte address, bits 1:0 ignored
``pwdata``              in    32     PCLK            write data
``prdata``              out   32     PCLK            read data
``pready``              out   1      PCLK            transfer done
``pslverr``             out   1      PCLK            transfer error, valid with ``pready``
``irq``                 out   1      PCLK            interrupt, active high level
``scan_clk``            in    1      source          scan clock
``test_mode``           in    1      static          1 selects ``scan_clk`` at every clock root
``scan_en``             in    1      SCAN_CLK        shift enable
``scan_in``             in    42     SCAN_CLK        lane i on ``[4i+3:4i]``, FIFO write side of lane i on
                                                     ``[32+i]``, DSP chains on ``[41:40]``
``scan_out``            out   42     SCAN_CLK        as ``scan_in``, 0 until the chains are stitched
======================  ====  =====  ==============  ==================================================

Inside the top, lane i is instance ``u_lane<i>`` with ``lane_id`` tied to i. ``rate_lo`` and ``enable`` of every
lane come from the DSP register CTRL, and the configuration group of lane i from the APB side.

3 APB transfers
===============

The APB slave follows the AMBA APB protocol with wait states and error response. Every transfer has at least
one wait state, because ``pready`` is registered. A transfer to a PCLK register, and a transfer that ends at once
with an error, completes in the second cycle of the access phase. A transfer to a DSP or lane register runs one
four-phase handshake (specification, section 5.3) and completes when its acknowledge has returned low, so its
number of wait states depends on the phase of the clocks. The APB side runs one transfer at a time, and the
next transfer starts only after the handshake of the previous one has returned to idle.

A transfer ends with PSLVERR, read data 0 and no effect in these cases:

* the address is unmapped,
* the register's domain is in reset (DSP, or lane i for its own registers), as seen through the synchronised
  reset of that domain,
* a lane register while a rate switch is in progress (section 6),
* a CAP_DATA read while the capture is busy,
* the target domain is seen in reset while the transfer waits for it,
* no acknowledge arrives within 64 PCLK cycles of the request (specification, section 5.3).

Where the responder performed the transfer just before its domain's reset, that reset clears the effect.

``prdata`` is defined only in the cycle in which ``pready`` completes a transfer. A read that completes without
error returns the register's value, and a transfer that ends with PSLVERR returns 0, whether it is a read or a
write. After a write that completes without error, ``prdata`` holds a value of no meaning, which the requester
must ignore.

3.1 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. The outputs hold the values below while
their domain's reset is low, and the flops that drive them are reset asynchronously where the domain's clock
is stopped.

==============================  ===============  ========================================================
port                            reset            value or behaviour
==============================  ===============  ========================================================
``adc_index``                   lane             all 15, so the converter samples nothing
``adc_trim``                    lane             all 128
``adc_data``                    lane             ignored
``out_valid``, ``out_rst_n``    lane             0
``cfg_ack``                     lane             0, no request is taken
``dsp_valid``                   DSP              0
``dsp_data``                    DSP              not qualified, holds any value
``pready``, ``pslverr``         PCLK             0, no transfer completes
``irq``                         PCLK             0 from the first PCLK edge of the reset
APB transfer to a lane or DSP   lane or DSP      PSLVERR at once, read data 0, no request
==============================  ===============  ========================================================

4 Lane registers
================

The lane registers are addressed by the 6-bit word address ``cfg_addr``. They live in the lane clock domain
and are reset by the lane reset. Index j runs from 0 to 9.

===========  ===============  ======  ============  ==============================================
address      name             access  reset         fields
===========  ===============  ======  ============  ==============================================
0x00         CTRL             RW      0x0000000F    [0] cal_enable, [1] offset loop, [2] gain loop,
                                                    [3] skew loop
0x01         STEP             RW      0x00000010    [4:0] step shift s
0x02         SKEW_BLOCKS      RW      0x00000010    [7:0] skew decision interval in blocks
0x03         SKEW_DB          RW      0x00001000    [23:0] skew dead band
0x04         STATUS           RO      see fields    [0] enabled, [1] on ``clk_lo``, [2] out_valid,
                                                    [15:8] committed engine passes
0x05         INFO             RO      see fields    [2:0] lane_id, [15:8] OBS_SLOTS
0x10 + j     OFFSET_j         RW*     0             [27:0] offset state ``O_j``
0x20 + j     GAIN_j           RW*     0             [27:0] gain state ``G_j``
0x30 + j     TRIM_j           RW*     0x00000080    [7:0] skew trim of sub-ADC j
===========  ===============  ======  ============  ==============================================

Field rules are as follows.

* Bits not listed read 0 and ignore writes. Every other address reads 0 and ignores writes.
* CTRL: a loop bit at 0 stops the updates of that loop, and its state holds. cal_enable at 0 makes every word a
  gap at the estimator, which discards the partial block and drops a pass whose 24-word window is not complete.
  States, trims and skew sums hold (specification, sections 3.4, 3.5 and 3.8).
* STEP: a write below 8 stores 8, a write above 16 stores 16, and the stored value is read back.
* SKEW_BLOCKS: a write of 0 stores 1, and reads back as 1.
* STATUS: [0] is ``enable`` after its synchroniser. [1] is 1 while ``clk_lo`` owns the lane clock. [2] is the
  current ``out_valid``. [15:8] counts engine passes that committed, modulo 256, and is cleared by reset.
* INFO: [15:8] is 4 or 8, the OBS_SLOTS of the netlist.
* OFFSET_j and GAIN_j read sign-extended from bit 27 and take bits 27:0 of a write. TRIM_j takes bits 7:0.
* RW*: a write to OFFSET_j, GAIN_j or TRIM_j takes effect only while CTRL.cal_enable is 0, and is ignored
  otherwise. The access completes without error in both cases. For an access performed at lane edge a, a
  written state applies from the word that enters the offset stage at edge a+3, and a written trim is on
  ``adc_trim`` after edge a+1.
* STEP, SKEW_BLOCKS, SKEW_DB and the loop bits of CTRL are taken by the engine when a block completes, so a
  write takes effect from the first block that completes after it.

5 Top registers
===============

The APB registers are 32 bits wide at the byte addresses below. The domain column gives the clock domain that
holds the register. A register in the DSP domain is reset by ``dsp_rst_n`` only, and one in the PCLK domain by
``presetn`` only.

=======================  ============  ==========  ======  ==========  ======================================
address                  name          access      domain  reset       fields
=======================  ============  ==========  ======  ==========  ======================================
0x0000                   ID            RO          PCLK    0x7ADC0001  [31:0] identification
0x0004                   CTRL          RW          DSP     0x00000000  [7:0] lane enables, [8] rate_lo
0x0008                   ALIGN         WO          DSP     none        [0] write 1 to realign all lanes
0x000C                   STATUS        RO, W1C     DSP     0x00000000  [7:0] fill error (W1C), [15:8] aligned,
                                                                       [16] DSP clock on the low source
0x0010                   IRQ_EN        RW          PCLK    0x00000000  [0] FIFO error, [1] capture done
0x0014                   IRQ_STATUS    RO          PCLK    0x00000000  [0] FIFO error, [1] capture done
0x0020                   CAP_CTRL      RW          DSP     0x00000000  [2:0] lane A, [6:4] lane B,
                                                                       [8] continuous, [16] arm / running,
                                                                       [17] trigger, [29:20] post-trigger
                                                                       words
0x0024                   CAP_STATUS    RO, W1C     DSP     0x00000000  [0] running, [1] done (W1C),
                                                                       [12:2] word count, [13] post-trigger
                                                                       count running,
                                                                       [25:16] next write address
0x0028                   CAP_ADDR      RW          PCLK    0x00000000  [9:0] word, [12:10] part
0x002C                   CAP_DATA      RO          DSP     none        [31:0] addressed part of a word
0x1000 + 0x100 i + 4 r   lane i, r     section 4   lane i  section 4   lane register r (0 to 63) of lane i
=======================  ============  ==========  ======  ==========  ======================================

Field rules are as follows.

* Bits not listed read 0 and ignore writes. A write to ID, IRQ_STATUS or CAP_DATA, and a read of ALIGN,
  completes without error and has no effect (ALIGN reads 0), also while the DSP domain is in reset, because the
  APB side answers them without a handshake. Every address not in the table is unmapped.
* CTRL: bit i enables lane i. A 0 makes lane i send all-15 words and drop out of alignment. A change of bit 8
  switches every lane clock and the DSP clock. Bits 7:0 and bit 8 are held by an asynchronous reset and return
  to 0 as soon as ``dsp_rst_n`` falls.
* STATUS: bit i of [7:0] is set when lane i's fill leaves its window and stays set until a write of 1 to it.
  Bit i of [15:8] is 1 while lane i is aligned and its words are read.
* IRQ_STATUS: [0] is 1 while any bit of STATUS[7:0] is set, and [1] while CAP_STATUS.done is set, both seen
  through synchronisers and both 0 while the DSP domain is in reset. The bits are cleared at their source.
  ``irq`` is 1 while a bit of IRQ_STATUS and the same bit of IRQ_EN are both 1, registered on PCLK.
* CAP_CTRL: a write with [16] = 1 arms the capture, clears done and the count, takes the lane, mode and
  post-trigger fields, and starts writing at word 0, also while running. A write with [17] = 1 while running in
  continuous mode triggers. A write of the lane or mode fields without arm is taken only while the capture is
  not running. The post-trigger field [29:20] (N, 0 to 1023) is taken by an arm, and by a write with [17] = 0
  while the capture is not running, so a trigger never changes it, also one performed after the capture has
  stopped. The arm that starts a capture sets N from its own bits. [16] reads as running, [17] reads 0, and
  [29:20] reads the N held.
* CAP_STATUS: [1] (done) is set at every stop other than an arm or ``dsp_rst_n``: word 1023 in one-shot mode, a
  trigger with N = 0, the end of the count, and a second trigger. It is cleared by a write of 1 or by an arm.
  [12:2] counts the words written since the arm and stops at 1024. [13] is 1 while the post-trigger count runs,
  and stays 0 with N = 0. [25:16] is the address of the next word to be written, which after a continuous
  capture that has wrapped is the oldest word. When a capture with N > 0 ends by its count, the trigger word is
  at address (next write address - 1 - N) mod 1024.
* CAP_ADDR: part p (0 to 5) of word w holds bits ``32p+31:32p`` of the 192-bit word. Parts 6 and 7 read 0, and
  a read of either advances to part 0 of the next word.
* CAP_DATA: a read returns the part that CAP_ADDR points to, and then advances CAP_ADDR by one part, from part
  5 to part 0 of the next word and from word 1023 to word 0. A read that ends with PSLVERR leaves CAP_ADDR
  unchanged.

6 Requests that meet
====================

The outcome of every case in which two requests meet on one register, domain or resource is given below. A
case marked "order free" has two legal outcomes, and a testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A lane register is written while the previous access to that lane is still in its handshake
     - The APB side starts no transfer before the handshake of the previous one is idle, so the new transfer
       waits with ``pready`` low. Accesses take effect once each, in APB order.
   * - OFFSET_j, GAIN_j or TRIM_j is written while CTRL.cal_enable is 1
     - The write is ignored and completes without error. To load a state, write CTRL.cal_enable to 0 first.
   * - CTRL.cal_enable is written to 0 while an engine pass runs
     - With the block's last word on ``out_data`` after edge t, the pass is dropped if the write is performed at
       lane edge t+27 or earlier, and commits otherwise. States hold.
   * - STEP, SKEW_BLOCKS, SKEW_DB or a loop bit is written while the calibration runs
     - The engine takes the new value at the next block that completes. A pass in flight keeps the old value.
   * - A register is read right after a write to it, or right after a write that clears the source of an
       IRQ_STATUS bit
     - The read returns the state after the write, because a DSP or lane write is performed before its
       acknowledge rises and the next transfer starts only when the handshake is idle again. When a write
       that clears CAP_STATUS[1], or the last set bit of STATUS[7:0], completes, IRQ_STATUS[1] or [0] already
       reads 0 and ``irq`` has followed it, unless the source has set a bit again.
   * - OFFSET_j, GAIN_j or TRIM_j is read while the calibration runs
     - The value held before the lane edge of the access is returned. With the block's last word on ``out_data``
       after edge t, a pass shows in OFFSET_j, GAIN_j and STATUS[15:8] from edge t+28 and in TRIM_j from t+29,
       before the data path uses it at t+30. A read performed at edge t+29 therefore returns the new offset and
       gain states. Reads of different states may come from different passes. Write CTRL.cal_enable to 0 first
       to read one set.
   * - CAP_DATA is read while CAP_STATUS[0] reads 1 (the last word is written at the edge at which it falls)
     - PSLVERR, read data 0, CAP_ADDR unchanged. The capture is not disturbed.
   * - CAP_CTRL is written with arm while the capture is running
     - The capture restarts at word 0 with the new lanes and mode. Done and the count are cleared.
   * - CAP_CTRL is written with arm and trigger together
     - Arm wins and the trigger is ignored, with any N.
   * - A trigger in continuous mode with N = 0
     - As without the post-trigger count: the capture stops one DSP edge after the write, keeping the word of
       the trigger's cycle if both lanes had a valid word in it.
   * - A trigger in continuous mode with N > 0
     - The post-trigger count starts one DSP edge after the write and CAP_STATUS[13] rises. The trigger word is
       the first word written from then on: the word of the trigger's cycle if both lanes had a valid word in
       it, or else the next word written. It is not counted. The capture stops, with done set, at the edge that
       writes the N-th word after it.
   * - A trigger before the buffer has wrapped once
     - The count runs as usual. While fewer than 1024 words have been written in all, the oldest word is word 0,
       the word count gives the number of words, and the next write address is not the oldest word.
   * - N = 1023
     - The trigger word is the oldest word kept, at the next write address.
   * - Cycles without a valid word of both chosen lanes during the count (a realignment, a disabled lane, a
       lane in reset)
     - Nothing is written and the count waits. It resumes when both lanes deliver valid words again.
   * - A second trigger during the post-trigger count
     - The capture stops one DSP edge after the write, as a trigger with N = 0 would, so fewer than N words
       follow the trigger word. This stops a count whose lanes no longer deliver words.
   * - A trigger performed after the count has ended
     - Ignored. As for any CAP_CTRL write while not running, the lane and mode fields are taken, but N is kept.
   * - CAP_CTRL is written with arm during the post-trigger count, or at the DSP edge at which the count ends
     - Arm wins. The capture restarts at word 0 with the new lanes, mode and N. Done and the word count are
       cleared, and the count is dropped.
   * - CAP_CTRL is written without arm during the post-trigger count
     - No field is taken. The count runs on with the N taken at the arm.
   * - CAP_CTRL is written with [17] = 0 while the capture is not running
     - The lane, mode and post-trigger fields are taken. The arm that starts the next capture takes them again
       from its own bits.
   * - CAP_DATA is read during the post-trigger count
     - PSLVERR, read data 0, CAP_ADDR unchanged, because the capture is running. The count is not disturbed.
   * - ``dsp_rst_n`` alone during the post-trigger count
     - The capture stops with done cleared, the count is dropped and CAP_CTRL returns to 0, N with it. The SRAM
       contents are kept. DSP registers answer as in the rows on resets below.
   * - ``presetn`` alone during the post-trigger count
     - The count runs on and ends as it would have. IRQ_EN returns to 0, so ``irq`` stays low until it is
       enabled again, and IRQ_STATUS[1] follows done 2 to 3 PCLK cycles after the first PCLK edge that sees
       done set, readable by the first access that completes after ``presetn``.
   * - ``adc_rst_n[i]`` of a chosen lane alone during the post-trigger count
     - Lane i's words are not valid while it is in reset and until it is realigned, so the count waits and then
       resumes. ``adc_rst_n`` of another lane has no effect on the capture.
   * - The capture sets done in the DSP cycle of a write of 1 to CAP_STATUS[1]
     - Done stays set.
   * - A fill error of lane i sets STATUS[i] in the DSP cycle of a write of 1 to it
     - STATUS[i] stays set.
   * - ALIGN is written, or a lane is realigned, during traffic
     - Each lane concerned leaves alignment at once. ``dsp_valid`` of that lane is 0 for at least
       STOP_CYCLES + READ_START = 19 DSP cycles, and the lane words of that time are lost. A running capture
       skips those cycles, so its words are not contiguous in time across the realignment. An ALIGN write
       during an alignment restarts it.
   * - CTRL changes rate_lo while lane accesses follow
     - From the DSP edge of the CTRL write until the DSP clock has run 16 cycles on its new source, and for the
       2 to 3 PCLK cycles of the synchroniser after that, every lane access ends with PSLVERR at once. A
       ``dsp_rst_n`` in this window keeps it open until the DSP clock runs again after the release, and for the
       2 to 3 PCLK cycles of the synchroniser after that. DSP-register accesses complete normally, delayed by
       the DSP switch. All lanes are then realigned together.
   * - CTRL changes rate_lo and lane enables in one write
     - Each lane sees the two bits through separate synchronisers, so the order is free. It sends all-15 words
       until both the switch and its enable are done.
   * - A lane or DSP register is accessed while its clock switches for another reason (``dsp_rst_n`` returns
       the rate to high)
     - The responder pauses while its clock is stopped, and the access completes when it runs again.
   * - Any access to a domain in reset
     - PSLVERR at once, read data 0, no request started.
   * - An access in the first cycle after a domain's reset ends
     - PSLVERR until the requester has seen the domain's synchronised reset high through its own
       synchroniser (2 to 3 PCLK cycles after the domain's logic is out of reset). The first access after that
       completes normally.
   * - ``presetn`` during an access to a lane or to the DSP domain
     - The transfer is abandoned. A write that the responder had already performed stays done, and a write it
       had not seen is lost. Nothing is repeated.
   * - An access in the first cycles after ``presetn`` ends
     - An access to a lane or DSP register, other than a read of ALIGN or a write of CAP_DATA, whose access
       phase starts within four PCLK edges after ``presetn`` rises ends with PSLVERR, because the APB side has
       not yet seen those domains up. A later access waits until the responder's acknowledge has been seen low
       and then completes normally. PCLK registers, ALIGN reads and CAP_DATA writes answer normally once the
       APB side is out of reset.
   * - ``adc_rst_n[i]`` or ``dsp_rst_n`` during an access to that domain
     - Order free. A transfer that ends with PSLVERR has no effect that survives. A transfer that ends without
       error was performed, and if the reset came after it, keeps only what the reset does not clear. The
       responder is not armed before it sees the request low, so nothing is replayed. After a short reset
       pulse the PSLVERR can come as late as the 64-cycle time-out.
   * - ``adc_rst_n[i]`` or ``dsp_rst_n`` during an access to another domain
     - No effect on that access.
   * - A lane register is accessed while the lane is disabled
     - The access completes normally. The lane clock runs while the lane is disabled.

7 Port timing
=============

7.1 Clocks and margins
----------------------

The ports are timed against the clocks of the specification, section 2.1, at one of two speed grades
(specification, section 2.5). The clocks and their margins at both grades are given below. Only the high-rate
clocks and their setup uncertainty differ.

==============================================  ==================  ==================
clock                                           1.125 GHz grade     10 GS/s grade
==============================================  ==================  ==================
``ADC_HI_<i>``, ``DSP_HI`` (lane ``ADC_HI``)    0.88889 ns          0.8 ns
``ADC_LO_<i>``, ``DSP_LO`` (lane ``ADC_LO``)    1.33333 ns          1.33333 ns
``PCLK``, ``SCAN_CLK``                          10 ns               10 ns
setup uncertainty, high rate                    26.67 ps            24 ps
setup uncertainty, low rate                     40 ps               40 ps
setup uncertainty, PCLK and SCAN_CLK            300 ps              300 ps
hold uncertainty                                8 ps                8 ps
==============================================  ==================  ==================

7.2 Top ports
-------------

The external delays of the top's ports count from the mean arrival of the port's clock at the block's registers
on that clock (specification, section 8.2). The minimum external delay is 0 on every port. The maximum external delays of
each mode and grade are given below. In the shift mode every port is timed on SCAN_CLK.

=================================  ==================  ===========  ===========  ===========  ===========
ports                              clock               func_hi,     func_hi,     func_lo,     shift
                                                       1.125 GHz    1.25 GHz     both grades
=================================  ==================  ===========  ===========  ===========  ===========
``adc<i>_data`` (in)               ``ADC_HI_<i>`` or   356 ps       320 ps       533 ps       4 ns
                                   ``ADC_LO_<i>``
``adc<i>_index``, ``adc<i>_trim``  ``ADC_HI_<i>`` or   400 ps       360 ps       600 ps       4 ns
(out)                              ``ADC_LO_<i>``
``dsp_data``, ``dsp_valid`` (out)  ``DSP_HI`` or       444 ps       400 ps       667 ps       4 ns
                                   ``DSP_LO``
APB inputs and outputs             ``PCLK``            4 ns         4 ns         4 ns         4 ns
=================================  ==================  ===========  ===========  ===========  ===========

The resets (``presetn``, ``dsp_rst_n``, ``adc_rst_n``) are asynchronous and bounded by one PCLK period without a
hold check, at both grades. In the functional modes ``scan_in`` and ``scan_out`` are bounded by one scan period
without a hold check, because the chains are read only while shifting. Every input is driven by a BUFx4, the
converter outputs drive 5 fF and every other output 10 fF.

7.3 Lane ports
--------------

The lane's own constraints count the converter ports from the mean arrival of the lane clock at the lane's
registers, and the outputs to the top from the forwarded clock at ``out_clk``. The minimum external delay is 0 on
every port. The maximum external delays are given below.

=====================================  =============  ===========  ===========  ===========  ===========
ports                                  counted from   func_hi,     func_hi,     func_lo,     shift
                                                      1.125 GHz    1.25 GHz     both grades
=====================================  =============  ===========  ===========  ===========  ===========
``adc_data`` (in)                      lane clock     356 ps       320 ps       533 ps       4 ns
``adc_index``, ``adc_trim`` (out)      lane clock     400 ps       360 ps       600 ps       4 ns
``out_data``, ``out_valid``,           ``out_clk``    444 ps       400 ps       667 ps       4 ns
``out_rst_n`` (out)
``scan_in`` (in), ``scan_out`` (out)   lane clock     444 ps       400 ps       667 ps       4 ns
=====================================  =============  ===========  ===========  ===========  ===========

``rst_n``, ``rate_lo``, ``enable``, ``lane_id``, the configuration request and its payload (``cfg_req``,
``cfg_write``, ``cfg_addr``, ``cfg_wdata``), and the acknowledge and read data (``cfg_ack``, ``cfg_rdata``) are
asynchronous to the lane clock. Each is bounded by one high-rate period without a hold check, 0.889 ns at the
1.125 GHz grade and 0.8 ns at the 10 GS/s grade. Every lane input is driven by a BUFx4 and every output drives
5 fF.
