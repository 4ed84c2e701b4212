==========================
girder-tiadc design review
==========================

The plan was reviewed before design work against the requirements alone, by working concrete cases through
it. Findings R1 to R12 come from the first pass. R13 to R17 come from a second pass over the plan with its
first fixes in, and each of them held for that plan. Every finding is fixed in the specification. The last
column names the testbench runs (lane bench ``tb/lane``, top bench ``tb/top``, by their ``+test=`` name) or the
check that covers it.

Findings F1 to F7 come from a review of the first routed layouts of both levels (lane_r6 and top-route-4).
F1 asked for a change of the clock relationship between the levels, and that change was reviewed in turn
before it was built, by working its cases through the routed databases in static timing. R18 to R24 are the
faults that review found, and R25 to R30 the cases it checked and found to hold.

Findings E1 to E13 come from a review of the post-trigger count of release 1.3 (specification, 4.4), made
before it was built, against the requirements, the specification and the interface document of release 1.2
and the change's draft. Each was fixed in the change's specification before the RTL patch was written, and
they are listed in the second table.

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
   * - F1
     - The tree builder hung the buffer of ``out_clk`` on a leaf net of the lane's tree, so ``out_clk`` left the
       lane a whole tree after the switch (316 to 336 ps at SS), and the top's FIFO write side, which adds its
       own tree, captured up to 143 ps after the lane's output registers launched. The top's repair put
       10,547 of its 25,160 hold buffers on lane data into the FIFO entries.
     - serious
     - The buffer goes back onto the root net after the tree is built, and the root and the buffer are placed
       at the ``out_clk`` pin (specification, 6.1). Reviewed before it was built (R18 to R30). The top's hold
       repair then keeps the 10 ps margin and no more: the router had padded lane data into the FIFO entries
       against crosstalk, which no limit asks for, where every such end already held 17 ps.
     - ``make check-hold-buffers`` on the routed top, before and after (runs/top-route-5.rst,
       runs/top-route-6.rst)
   * - F2
     - In shift the top's own SCAN_CLK registers spread 129.5 ps at SS (PCLK before DSP) against 80 ps, their
       insertion is 491 to 620 ps against 350 ps, and the FIFO write sides see 742 to 777 ps against 595 ps.
       Flat timing missed shift hold at FF by 9.9 ps at the converter inputs of lanes 4 to 6 and by 5.8 ps at
       ``scan_in[33]``.
     - serious
     - The converter inputs' D pins are not selected while ``scan_en`` is 1, so flat timing drops their hold
       check in shift, with the scan shift simulation, which now drives every functional input at random, as
       its proof. The scan inputs keep 20 ps more hold, and the flow repairs every scan input with 50 ps
       more, for the lanes' registers that it cannot see. The PCLK leaf of the scan clock tree follows six small
       buffers, ``out_clk`` leaves from the lane's root (F1), and the scan tree's root and branch points are
       BUFx24 and BUFx16f, which brought the FIFO write sides under 595 ps (runs/top-route-7.rst). The
       floor that the scan distribution and the lane's tree set on the insertion is derived in the
       specification (8.3); the top's own registers stay above the limit and are listed as open.
     - ``make check-clock-tree-final`` (shift), ``make check-flat`` (shift, FF), ``make check-scan``
   * - F4
     - ``error_any`` ORed eight DSP flops ahead of one PCLK synchroniser, which can glitch when one bit clears
       as another sets.
     - minor
     - The OR is registered in the DSP domain, and the crossing is listed as a synchroniser.
     - sign-off crossing check, top ``registers``
   * - F5
     - The scan stitching read a local ``enable_repeaters`` where its procedure filled the global one, so the
       lane kept 248 earlier ``scan_en`` repeaters that drove nothing. The top ran its own copy of the script.
     - minor
     - One script for both levels, driven by settings, and the repeaters that fed only scan inputs are
       removed.
     - stitch log of each level (repeaters removed), floorplan and scan targets check
   * - F6
     - The top's own chains reached 3,841 flops against 1,840 in each lane chain, so shift took twice the time
       that the lanes need.
     - minor
     - Ten own chains of at most 1,564 flops, on ``scan_in[41:32]`` and ``scan_out[41:32]`` (specification,
       2.4), ordered by clock branch so that the FIFO chains need no hold buffers.
     - floorplan and scan targets check (``--longest 1845``), ``make check-scan``
   * - F7
     - Six mutants survived the benches: PRDATA of CAP_STATUS, a slot compare in the output stage, an offset
       state bit, a gap exactly at word 32, the skew state's reset value, and the lane's word count bit 3.
     - minor
     - Better tests in both benches, and the outcome of a read during a write is settled in
       doc/interface.rst.
     - sign-off mutants check of both levels
   * - R18
     - In shift, the write sides of the FIFOs still miss the 595 ps insertion limit after the change. Flat
       timing at SS (no derate) gives 559.9 to 592.7 ps. Before the change it gave 721.8 to 754.5 ps, and
       lane 6 is 2.3 ps under the limit. On the same layout the abstract-based clock tree check reads 20 to
       22 ps above flat timing (742 to 777 ps before the change), so the change would leave lanes 0, 4, 5
       and 6 at about 600 to 615 ps (estimate). The extra load on the root adds 2 to 19 ps more (R19). The
       main cause is that the top's scan distribution spends 329 to 339 ps of the 595 ps before the lane
       pins, and section 8.3 has no budget for it. The lane segment is 250 ps and the top segment is 345 ps,
       which together already use the whole 595 ps.
     - serious
     - Section 8.3 gives shift its own budget rows: the scan distribution to the lane pins, the lane from
       its scan pin to ``out_clk``, and the top's write tree. What the routed top still misses stands open in
       signoff/pending with its figure and cause.
     - ``make check-clock-tree`` on the top (SCAN_CLK_i_FIFO rows, SS), ``make check-flat`` (shift)
   * - R19
     - The root is driven by the test multiplexer (AO22x2), which slows by about 3.6 ps per fF at SS. The
       lane's insertion is 333.0 ps at SS against a 350 ps limit, so 17 ps are left. If the port buffer stays
       at the out_clk pin (35.4, 147.4) and the root net is extended 34 um to it (about 5 fF of wire), the
       lane tree moves about 19 ps later (estimate, from a run without parasitics), to about 352 ps. A BUFx12f
       input (2.26 fF) in place of the BUFx4 (0.53 fF) costs about 8 ps.
     - serious
     - The moved buffer stays a BUFx4 and is placed at the root, which is itself placed at the pin (R20),
       so the root net carries no long wire. The lane's clock tree is checked again on the rebuilt lane.
     - ``make check-clock-tree`` on the lane (ADC_HI, ADC_LO, SCAN_CLK at SS), sign-off clocks check of the
       lane
   * - R20
     - The saving depends on where the placer put the test multiplexer. In the routed lane the AO22 is at
       (1.6, 146.6), at the north edge next to scan_clk and test_mode. It is 120 um of wire after the OR2
       merge at (20.4, 45.4), and the root is therefore 34 um from out_clk. Section 6.1 places the switch at
       the middle of the south edge. With the root there, the tap is about 147 um from the pin. By the kit's
       clock RC (0.051 kOhm/um and 0.145 fF/um), that wire alone has about 80 ps of Elmore delay (estimate).
       The SS saving would then fall from about 168 ps to under 90 ps, and the FIFO would again need hold
       repair. Its raw SS hold of -112 ps would become about -30 ps (estimate).
     - serious
     - The flow places the test multiplexer and the forwarded clock's buffer at the ``out_clk`` pin before
       the tree is built (specification, 6.1).
     - floorplan target check of the lane (position of the root cells), ``make check-clock-tree`` on the
       lane
   * - R21
     - An incremental rebuild on the routed top fails setup. If the new lane views are timed against the
       top-route-4 database, the hold chains on lane data (up to 530 ps at SS) stay in place while the capture
       edge moves 182 ps earlier. Flat timing at SS in func_hi then gives setup at the FIFO entries of
       -4.8 ps on lane 1 (``g_align[1].u_fifo.g_entry[10].stored[1]``) and -2.8 ps on lane 5. Before the
       change these paths had +159.2 and +161.2 ps.
     - serious
     - The top is rebuilt from placement with the new lane views (``make layout-top``).
     - ``make check-flat`` (func_hi, SS setup), sign-off slack of the top
   * - R22
     - Shift hold on the read side of the FIFOs gets worse by about 96 ps at FF. In shift these paths are
       plain SCAN_CLK paths, because crossings.sdc bounds them only in the functional modes. The write side
       now launches about 100 ps earlier, while the DSP root does not move. At FF, flat timing moves FIFO
       entries to ``read_data`` from +74.3 to -22.0 ps (25 ends, for example
       ``g_align[7].u_fifo.g_entry[10].stored[3]`` to ``read_data[3]``), ``read_valid`` from +101.6 to
       +5.3 ps and ``write_gray`` to ``u_pointer_sync.meta`` from +119.1 to +22.8 ps. At SS the worst is
       +48.0 ps.
     - minor
     - A top trial put some 7,300 hold buffers there. In shift the FIFO words now keep the crossing bound
       of the functional modes without a hold check, to the read registers only, because no read register
       takes D while ``scan_en`` is 1 (shown by the scan shift simulation) and capture does not cross the
       FIFOs.
     - ``make check-flat`` (shift, FF hold), sign-off slack of the top in shift, scan shift simulation
   * - R23
     - The lane's own output budget becomes small. The outputs must settle within half a period after
       out_clk. In lane-level timing at SS in func_hi, the slack falls from +189.5 to +25.6 ps on out_valid,
       from +230.5 to +66.6 ps on out_data and from +278.0 to +114.0 ps on out_rst_n. out_valid leaves an
       asynchronous-reset flop (DFFASRHQNx1, 101.6 ps) through an INVx1 (53.2 ps) and a BUFx2 (66.5 ps).
       Making the port buffer larger moves out_clk earlier, and each ps taken that way comes off this
       margin. In func_lo the worst slack is +234.5 ps.
     - minor
     - The port buffer is not made larger. The flow repairs the output path against the budget, and the
       lane's sign-off judges it.
     - sign-off slack of the lane (output setup against ADC_HI_OUT and ADC_LO_OUT)
   * - R24
     - The change removes about 11,000 buffers, not the whole 25,000. In the top-route-4 netlist, 10,468 of
       the 25,160 hold cells and 743 of the 4,265 rebuffer cells have a lane output as their source. Another
       10,524 hold cells start at FIFO entry flops and sit on scan hops between entries, such as entry 14 QN
       to entry 8 SI, which are shift hold between the entries' gated subtrees. The change does not touch
       these hops.
     - minor
     - The chains are ordered by clock branch, so each FIFO chain passes through one entry's flops before
       it moves to the next (F6).
     - hold-cell count by source in the run record of the rebuilt top
   * - R25
     - Checked: hold at the FIFO write registers after the change, from out_data, out_valid and out_rst_n
       into the entries, write_pointer, write_gray and the start synchroniser. The raw slack is the slack
       with no delay in the top's wire. It is +50.6 to +76.1 ps in func_hi at SS, +13.0 to +25.5 ps in func_hi
       at FF, +15.1 to +27.6 ps in func_lo at FF and +15.2 to +27.7 ps in shift at FF. Before the change it
       was -93.9 to -116.9 ps at SS and -80.6 to -92.1 ps at FF. The lane abstract loses the reconvergence
       credit of the common path to the root (9.8 ps at FF, 18.6 ps at SS), so the top's sign-off would see
       about +3 to +16 ps at FF before the top's wire (estimate). No hold repair is needed at the FIFO
       entries.
     - none
     - No change is needed, because the raw slack is positive in every mode and at both corners.
     - ``make check-flat`` (FF hold), sign-off slack of the top
   * - R26
     - Checked: setup at the FIFO write registers once the top is rebuilt. The capture edge moves 182 ps
       earlier at SS. The lane pin settles by 591 ps at the latest (out_valid), and the required time is
       about 1,170 ps, which leaves more than 400 ps before the top's wire (estimate). func_lo has 444 ps
       more, and shift runs at 10 ns.
     - none
     - No change is needed, because the margin is more than 400 ps once the hold chains are gone.
     - ``make check-flat`` (SS setup)
   * - R27
     - Checked: insertion and skew in the functional modes. At SS without derate, the FIFO write side
       drops from 475.0 to 502.2 ps to 313.3 to 340.4 ps (flat timing). The skew within each lane clock is
       5.5 to 11.8 ps and does not change. out_clk moves from about 358 to 191 ps after the lane's clock
       port at SS, and from 210 to 107 ps at FF (mean of early and late). The lane segment of section 8.3
       (250 ps) is now met, where before it was missed. The top segment stays at about 120 to 150 ps against its
       345 ps. The capture at the FIFO now comes about 20 ps after the lane's launching registers, where
       before it came about 143 ps after. The saving is larger than the expected 150 ps (SS) and 85 ps (FF).
     - none
     - No change is needed, because every figure is inside its limit. The shift figures are covered by R18.
     - ``make check-clock-tree`` on both levels
   * - R28
     - Checked: the clock switch during a rate change. out_clk and every lane register take the same root
       net. Their pulses are therefore the same whole source pulses, formed by the clock gates and the OR2
       ahead of the root, and the tap adds one buffer and no gating. At SS the out_clk high phase is about
       450 ps, so no pulse is shortened. The switch simulation drives a netlist without delays and watches
       out_clk, so it sees the root and a leaf alike. When rst_n stops the clock asynchronously, out_rst_n
       can still meet the last edge at the FIFO, just as before the change. The three low edges of
       out_rst_n after the restart clear the write side.
     - none
     - No change is needed, because the tap adds no gating and shares the root with the lane's registers.
     - ``make -f tools/checks.mk check-switch``, top ``lane_reset``
   * - R29
     - Checked: out_rst_n, the start synchroniser and the fill window. The start level is bounded without
       clock latency, so the bound does not move. The write clock shifts by about 0.2 cycle at the high
       rate. The shift is the same in every lane and lies inside the lane-clock phase range x in (0, 1] of
       section 4.2, because the lanes are asynchronous to the DSP clock in any case. The fill window and
       READ_START are unchanged.
     - none
     - No change is needed, because the phase shift is common to all lanes and lies within the derived window.
     - top ``fifo_drift``, ``lane_reset``
   * - R30
     - Checked: the spread between the eight lanes. The lane part is the same for every lane because all
       lanes use one abstract, so only the top tree differs. After the change the lanes span 313 to 340 ps
       in func_hi and 560 to 593 ps in shift at SS, against 100 ps of skew within each lane clock.
     - none
     - No change is needed, because the skew limit applies within each lane clock and every lane is under 12 ps.
     - ``make check-clock-tree`` on the top

The findings of the review of the post-trigger count are below, with the testbench runs of the release 1.3
top bench (``+test=`` names) or the check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A chosen lane is disabled, or held in reset, during a count of N = 500. No more words are taken, so the
       capture runs for good and every CAP_DATA read ends with PSLVERR. Only an arm or ``dsp_rst_n`` end it,
       and both clear the next write address, so the trigger word is lost. Software also cannot tell a
       capture waiting for its trigger from one stuck in its count.
     - serious
     - A second trigger during the count stops the capture at once and keeps the words and the address.
       CAP_STATUS[13] reads 1 while the count runs.
     - top ``capture_post_retrigger``, ``capture_post_status``, ``capture_post_lane_reset``
   * - E2
     - A chosen lane is realigning when the trigger is performed, so the trigger's cycle writes no word. The
       draft still started the count there, so next write address - 1 - N pointed at an older word, and after
       an arm and a trigger before any word with N = 5, at word 1023 of the previous capture.
     - serious
     - The trigger word is the first word written from the trigger's cycle on, and is not counted. The trigger
       word is then always at next write address - 1 - N when the count ends the capture.
     - top ``capture_post_pause``
   * - E3
     - N = 200 is written while idle and the capture is then armed with bits 29:20 at 0. The arm takes N = 0,
       against the draft's row that a written N is used by the next capture.
     - serious
     - One rule: the arm that starts a capture takes N from its own bits, and a write while idle sets only the
       value read back until then (interface, section 5 and 6).
     - top ``capture_post_fields``
   * - E4
     - A late trigger write (only bit 17) after the count has ended is a write while not running, so by the
       draft it set N to 0. Software that reads N back to find the trigger word is then N words off.
     - serious
     - N is taken only by an arm or by a write with bit 17 at 0 while idle, so no trigger changes it.
     - top ``capture_post_fields``
   * - E5
     - An arm performed at the DSP edge at which the count ends had no stated outcome. If the stop won, the arm
       was lost and done read 1 for a capture that had not run.
     - moderate
     - The arm wins, as in every other case (interface, section 6).
     - top ``capture_post_arm_end``
   * - E6
     - The draft's trigger term did not exclude a write that also arms, so an arm and trigger in one write would
       have started a count on the new capture.
     - moderate
     - An arm clears the seen trigger, so arm and trigger in one write is an arm, with any N.
     - top ``capture_post_meet``
   * - E7
     - The draft left the scan chain of the new registers open, so the chain table and the shift simulation had
       no length to check.
     - moderate
     - The 22 registers join the chain of the capture's own registers, on ``scan_in[40]`` (DSP west and PCLK),
       ahead of the register that holds done: 1,296 flops, under the longest lane chain (specification, 2.4).
     - ``make checks-eco`` (scan shift simulation)
   * - E8
     - The draft named only the capture unit as changed, while the DSP read data register also changes in bits
       13 and 20 to 29, which were constant before.
     - minor
     - The specification lists every changed register (section 9), and the equivalence check compares the ECO
       layout with the patched RTL's netlist.
     - ``signoff`` equiv on the ECO
   * - E9
     - The 10 N bits are new ends of the held request data from the APB side, which the draft called no new
       crossing.
     - minor
     - They are listed with the other capture registers under the qualified request crossing, and the crossing
       check covers them.
     - ``signoff`` crossings on the ECO
   * - E10
     - The one-cycle budget of the new stop term was asserted, not derived, while ``take`` starts at the FIFO
       read registers about 500 um away.
     - minor
     - The routed slack of the changed paths is given in the ECO's record.
     - ``signoff`` slack on the ECO
   * - E11
     - The row on ``presetn`` said IRQ_STATUS shows done once PCLK runs, but PCLK does not stop during
       ``presetn``.
     - minor
     - The row gives the synchroniser's 2 to 3 PCLK cycles and the first access that completes.
     - top ``capture_post_apb_reset``
   * - E12
     - The row on a trigger in the DSP cycle right after another cannot occur, because the APB side performs
       DSP writes tens of DSP cycles apart, and the reachable cases were missing.
     - minor
     - The rows give a trigger during the count, at its end and after it.
     - top ``capture_post_retrigger``, ``capture_post_fields``
   * - E13
     - "N = 0 behaves as release 1.2" is not true in shift, where a chain is 22 flops longer, nor for a program
       that wrote the reserved bits 29:20.
     - minor
     - The claim is limited to the functional modes and the scan chain table gives the new length.
     - top ``capture_post_zero``
