==========================
girder-tiadc design review
==========================

The plan was reviewed before design work against the requirements alone, by working concrete cases through
it. Findings R1 to R12 come from the first pass. R13 to R17 come from a second pass over the plan with its
first fixes in, and each of them held for that plan. Every finding is fixed in the specification. The last
column names the testbench runs (lane bench ``tb/lane``, top bench ``tb/top``, by their ``+test=`` name) or the
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Eight entries are too few for the pointer synchronisers. Started at half full, a lane released one cycle
       early holds 7 or 8 entries at the first read, and the write side's delayed copy of the read pointer
       reaches 9, a false overflow in plain streaming.
     - serious
     - 16 entries, writes started on all lanes by a DSP-side start level, reads 11 DSP cycles later, seen fill
       window 3 to 7 derived from the synchronisers, start spread and drift (specification, 4.2).
     - top ``fifo_drift``
   * - R2
     - A lane reset alone takes the Gray write pointer from 0101 to 0000 in one step, so the read side may
       decode any fill and pass stale words as valid. A DSP reset alone does the same to every write side.
     - serious
     - Each side reset by its own domain, the other side cleared through a synchroniser, ``dsp_valid[i]``
       masked until an automatic realignment completes.
     - top ``lane_reset``, ``dsp_reset``
   * - R3
     - A lane reset alone after an odd number of accesses clears the lane's toggles while the request toggle is
       1, and the lane performs the last write again into its reset registers.
     - serious
     - Replaced by four-phase level handshakes (R14). An access to a domain in reset ends with PSLVERR and
       leaves nothing pending.
     - top ``handshake_lane``, ``handshake_dsp``
   * - R4
     - A PCLK reset alone sends every clock switch back to the high source while the converters keep the low
       rate.
     - serious
     - Rate select and lane enables are DSP registers, written over the handshake.
     - top ``rate``
   * - R5
     - A word held through a reset or a stopped clock is used again in the next cycle. A sub-ADC is free only 9
       slots after use, so the held word selects busy sub-ADCs and the reorder mislabels their data.
     - serious
     - Index code 15 for no sample, sent at reset, while disabled and through a rate switch, with the selector
       restarted from a safe state.
     - lane ``switch``, ``switch_reset``, ``reset``, ``rate_lo`` (the converter model fails on any busy choice)
   * - R6
     - Summing a whole block before a 2^-16 step gives a gain loop gain per block of 1.8 for blocks of 128
       cycles and 3.6 for 256 cycles with a full-scale sine, so the loop rings or diverges.
     - serious
     - Blocks of 32 words, loop gain derived with one block of delay and normalised to full scale (R13),
       stable for every STEP setting (specification, 3.6).
     - lane ``converge`` (full-scale and clipping inputs), ``python3 model figures --only stability``
   * - R7
     - A mean taken by a truncating shift is low by (S mod 8)/8, so the errors of a cycle sum to about 3.5 LSB
       and all offset states drift together by about 6,000 LSB/s. With 5 to 7 observed slots the mean is not a
       shift at all.
     - serious
     - Errors kept exact as P times the sample minus the sum, 1/P folded into the step, mean of the ten states
       removed at each update (specification, 3.7).
     - lane ``vectors`` (bit for bit against the model), ``python3 model figures --only drift``
   * - R8
     - Adding the gain error into its state moves a sub-ADC with gain 1.01 to a higher trim, until it reaches
       +127.
     - serious
     - The gain state moves against the magnitude error.
     - lane ``converge``, ``python3 model figures --only sign``
   * - R9
     - An RVT tree brings the DSP clock to the FIFOs in about 370 ps against 350. An SLVT root makes every flop
       SLVT as well, about 45% of the top's cells against 32%.
     - serious
     - LVT clock switches and tree cells, DSP switch at the middle of the top, no SLVT in trees or flops.
     - sign-off timing check (clock latency and skew per domain), SLVT share script
   * - R10
     - A lane cannot be stalled and the bus runs at the lane rate, so 1 ppm of frequency offset slips an
       entry every 0.89 ms.
     - minor
     - Frequency lock stated in the integration notes. A slip is detected and the lane realigned.
     - top ``fifo_slip``
   * - R11
     - With scan flops (clock-to-output about 93 ps at SS), 32 ps setup, 27 ps uncertainty, 5% derate and
       80 ps skew, 0.62 ns is left for logic, not 0.73.
     - minor
     - Units sized to 0.62 ns (specification, 8.1).
     - placed timing at SS with scan flops in (sign-off slack check of the lane)
   * - R12
     - M5 and M7 both run vertically in ASAP7, so M7 straps cannot join M5 straps over the SRAMs.
     - minor
     - M5 and M6 straps over the SRAM row, joined to M7.
     - sign-off grid and IR checks of the top
   * - R13
     - With a gain loop gain of 0.7 per block in LSB units, a full-scale tone on perfectly matched sub-ADCs
       gives a summed magnitude error of about 3,000 LSB rms per block, which moves the gain by 4.5% per block
       and leaves about 5% of random gain error.
     - serious
     - Magnitude error normalised to full scale (2^11) before the 2^-16 step, 11 more fractional bits in the
       gain state.
     - lane ``workload`` (gain and offset ripple with matched sub-ADCs), ``python3 model figures --only noise``
   * - R14
     - Resetting one side of a toggle handshake changes its toggle, which the other side reads as a request.
       ``presetn`` alone after an odd count repeats a capture command.
     - serious
     - Four-phase level handshakes with idle reset levels, payload flops without reset held until the
       acknowledge is low, no request after a reset before the acknowledge is seen low, responder armed only
       after it has seen the request low.
     - top ``handshake_lane``, ``handshake_dsp`` (reset of either side after odd and even counts and during
       an access), ``reset_pulse`` (short resets swept through an access), lane ``reset``
   * - R15
     - A lane reset clears FIFO flops asynchronously that feed running DSP logic.
     - serious
     - The lane reset reaches the DSP side through a synchroniser. Valid and fill are masked first, the read
       side is cleared synchronously, and DSP flops are cleared asynchronously by the DSP reset only.
     - top ``lane_reset``, sign-off crossing check
   * - R16
     - A DSP reset during a rate switch reverses the select in mid-switch, and with two-flop interlocks both
       sources can be on, which puts a runt pulse on a running lane clock.
     - serious
     - Token-passing switch that cannot turn both sources on (specification, 2.3).
     - lane ``switch`` (reversed switches), ``switch_reset``, netlist switch simulation with resets at random
       times (``make -f tools/checks.mk check-switch``)
   * - R17
     - One hardened lane is placed eight times, so a seed set by a parameter is the same in every instance.
     - minor
     - 3-bit ``lane_id`` input tied per instance at the top, LFSR seed derived from it.
     - top ``registers`` (INFO of each instance), lane ``vectors`` (lane_id 0, 3 and 5)
   * - F3
     - The ten skew trims of a lane have no anchor. Their dead-band steps do not cancel, so the mean of the
       trims wanders with nothing to pull it back. At STEP 8 the model's mean ranged from 113.7 to 128.1
       over 15.4 M samples (1.7 ms). Once it has wandered far enough, part of the array sits at a trim rail
       and can no longer be corrected.
     - serious
     - The rounded mean of the ten decided trims is removed at each skew decision, with the trims saturated at
       0 and 255, which holds their sum within 1275 to 1284 (specification, 3.4 and 3.7).
     - ``python3 model figures --only anchor``, lane bench: skew trim mean assertion
