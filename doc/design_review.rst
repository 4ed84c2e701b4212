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
     - scan shift simulation (``make check-scan``), run on the ECO layout at release 1.3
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

Findings G1 to G16 come from a review of the 10 GS/s grade, in which the high-rate clocks of the lanes and the DSP
domain run at 1.25 GHz (0.8 ns) on the same layout as the 1.125 GHz grade. The grade was reviewed before it was
built, against the requirements, the specification and the figures of release 1.3. The function is unchanged,
so the locked benches run at the 1.125 GHz periods and check the cycle behaviour, while timing at 1.25 GHz rests
on static timing, flat timing and the switch simulation. The benches do not run clean at 0.8 ns for reasons of
their own, because the lane's clock checker holds ``out_clk`` to the 400 ps phase of the 1.125 GHz grade, the
top's ``fifo_drift`` drifts a fixed 844 ps, and both benches make the low rate 1.5 high-rate periods.

The lane's figures at 800 ps come from a sign-off timing run of release 1.3's routed lane against the 10 GS/s
limits (called "release 1.3's routed lane at 800 ps" below), and those at 889 ps from the same netlist against
the 1.125 GHz limits. Release 1.3's top was not timed at 800 ps. Its figures are those of release 1.3's sign-off
run at 889 ps, moved by the shorter period, the 24 ps uncertainty and the grade's port budgets (86.2 ps less
for a path within one clock, 88.9 ps less for a crossing bound), and are marked as estimates. Synthesis figures
come from the first synthesis at 800 ps, by synthesis's own estimate with ideal clocks and before any repair.
The top's timing reports of that synthesis ended at a constraint error in both functional modes and were not
used. The findings are listed below with the check, run or testbench run (``+test=`` name) that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The budget per cycle of section 8.1 leaves 537 ps for logic at 800 ps, against 619 ps at 889 ps. Of the
       period, 24 ps go to setup uncertainty (3% of 800 ps, which both levels' constraints derive as 24.00 ps),
       80 ps to skew and 32 ps to setup, and the 664 ps left are 1.05 (95 + L). Release 1.3's routed lane at
       800 ps misses setup in func_hi at SS by up to 51.3 ps at 103 endpoints (1,885 ps in all), where it met
       with +34.9 ps at 889 ps, and 113 more endpoints lie within 20 ps. The first synthesis at 800 ps
       estimates -18.2 ps (749 ps in all).
     - serious
     - Section 8.1 gets a column for 800 ps, and every one-cycle unit is sized to 0.54 ns. A stage cannot be
       added, because the locked benches check a latency of exactly 6 cycles, so units that miss are
       restructured between their existing registers (G2 to G6), sized, or given SLVT cells (2.67% of the
       lane's cells in release 1.3, against 32%).
     - sign-off of tiadc_lane_10g (slack setup/func_hi/SS and setup/func_lo/SS), ``make check-latency``,
       ``make check-vt``, lane ``vectors`` and ``workload``
   * - G2
     - The eight-slot idle chain keeps +1.7 ps in release 1.3's routed lane at 800 ps, from the choice bit of
       slot 0 (``u_select.lfsr[7]``) through the eight selects to ``adc_index[30]`` (+88.0 ps at 889 ps). A
       rebuilt layout has no margin to spend there, and the chain cannot take two cycles, because its last carry
       closes the loop into the next word.
     - moderate
     - The chain is written as a priority select. The carry after slot s is the freed sub-ADC of the last slot
       k up to s whose choice bit is 1, or the old carry if there is none, and slot s takes the carry before it
       in the same way. The choice bits come from flops, so eight select levels become three, with the same
       registers and the same words.
     - sign-off of tiadc_lane_10g (slack setup/func_hi/SS), equivalence, lane ``vectors`` and ``workload`` (the
       converter model fails on any busy choice)
   * - G3
     - The switch's status reaches the selector through ``switching`` and ``force_idle`` at every lane edge.
       From the idle source's flops this is a crossing bounded to 0.8 ns without clock latency. Release 1.3's
       routed lane at 800 ps misses it by 38.3 ps in func_hi (``sel_b_sync`` to ``adc_index[5]``, 839.9 ps,
       18 endpoints in the selector) and by 18.5 ps in func_lo (``sel_a_sync``, 10 endpoints). The shared net
       holds 19 hold buffers, 503.5 ps at SS. They are far more than hold asks, because at FF the running
       source's path from ``sel_a_sync`` to ``adc_index[5]`` keeps +207.1 ps of hold with them (214.4 ps of
       buffers at FF), so one buffer would do.
     - serious
     - The surplus hold buffers are removed and the repair step that placed them is traced in the run record.
       With the one buffer that hold needs, the path takes about 360 ps at SS against the 0.8 ns bound. No RTL
       change is needed.
     - sign-off of tiadc_lane_10g (slack setup/func_hi/SS, setup/func_lo/SS, ``hold/*/FF``),
       ``make check-switch`` at 1.25 GHz, lane ``switch``, ``switch_reset``
   * - G4
     - Each sub-ADC's sort-and-accumulate misses in release 1.3's routed lane at 800 ps. ``u_estimate.restart``
       drives the operand select of all 750 accumulator bits ahead of a 21-bit add, and the accumulators miss
       by up to 50.8 ps (``error_sum`` 17 endpoints, ``magnitude_sum`` 15, ``after_sum`` 10, ``before_sum`` 5).
       The sum of the observed slots into stage 2 misses by 51.3 ps (``sign_1`` to ``level_sum_2``), because
       the four second sign bits enter an eight-row sum, and stage 3 keeps 2.5 ps. The first synthesis at
       800 ps gives +3.3 ps from ``restart`` before its fan-out is buffered.
     - serious
     - The restart select moves behind the adder (restart ? term : sum + term, the same value), so the adder
       starts from flops and ``restart`` drives only the last select. The four second sign bits are counted in
       stage 1, where ``sign_1`` keeps +546.3 ps, so stage 2 sums five rows. The accumulation edge and the block
       timing at the ports do not move.
     - sign-off of tiadc_lane_10g (slack setup/func_hi/SS), equivalence, lane ``vectors`` (bit for bit
       against the model), ``converge``
   * - G5
     - The engine's one-cycle steps miss in release 1.3's routed lane at 800 ps. The saturating add of pass 1
       (``work_offset[0]`` to ``work_offset[9]``) misses by 24.3 ps at 12 endpoints, the trim shift of pass 2
       (``trim_mean`` to ``work_trim``) by 10.7 ps, the skew step by 8.3 ps and the dead-band compare
       (``pass1_ending`` to ``skew_late``) by 7.3 ps, while the gain step and the division digits of the gain
       and trim means keep 0.4 to 2.4 ps. The configuration read (``address_held`` to ``cfg_rdata``) misses by
       8.5 ps. The schedule of section 3.5 (D_COMMIT of 30 cycles) gives each step one cycle.
     - moderate
     - Sizing and placement first. Where they do not close a step, its saturation is decided from the adder's
       top carries instead of a compare of the 32-bit sum, within the engine's registers, so that the schedule
       and the commit edge stay as they are.
     - sign-off of tiadc_lane_10g (slack setup/func_hi/SS), equivalence, lane ``converge``, ``vectors``,
       ``registers``
   * - G6
     - The output stage's final sum misses in release 1.3's routed lane at 800 ps by 40.5 ps at 18 endpoints
       (``corrected[87]`` to ``out_data`` and ``estimate_data``). The first synthesis at 800 ps has its worst
       path there as well, a ripple of 14 full adders and the saturation, at -18.2 ps. The latency is exactly 6
       cycles (section 3.3), so the stage cannot be split.
     - serious
     - Stage 4 of the correction keeps +140.0 ps (``row_3`` to ``corrected``), so part of the carry-propagate
       add moves there and the output stage adds fewer bits before the saturation. Both registers keep their
       cycle, and the words at the ports do not change.
     - sign-off of tiadc_lane_10g (slack setup/func_hi/SS), equivalence, ``make check-latency``, lane
       ``vectors``, ``workload``
   * - G7
     - Checked: the lane outputs to the top's FIFOs on ``out_clk`` at half a period, 400 ps where it was
       444 ps. Release 1.3's routed lane at 800 ps keeps +41.4 ps on ``out_valid`` (+83.2 ps at 889 ps),
       +62.3 ps on ``out_data`` and +72.3 ps on ``out_rst_n``. At the top the FIFO entries keep +335.8 ps of
       setup at 889 ps, about +249.6 ps at 800 ps (estimate), and their hold at FF (+16.9 ps) does not depend
       on the period.
     - holds
     - No change is needed. ``out_valid`` keeps the least margin, as R23 found, so the port buffer of
       ``out_clk`` is not made larger.
     - sign-off of tiadc_lane_10g (output setup against ADC_HI_OUT), sign-off of tiadc_top_10g (slack
       setup/func_hi/SS), ``make check-flat``
   * - G8
     - Checked: the converter port budgets of 320 and 360 ps. Release 1.3's routed lane at 800 ps keeps
       +220.0 ps at ``adc_data`` (+270.2 ps at 889 ps), +233.9 ps at ``adc_index`` and +260.8 ps at
       ``adc_trim``. At the top, the sign-off rows that count these budgets from the port's clock (``tool:`` in
       signoff/pending) grow from -69.9 to about -116.2 ps at ``adc_index`` (the lane view's arc of 532.2 ps
       against 416 ps) and from -43.2 to about -89.4 ps at ``adc_trim`` (estimate). The pending rows name the
       400 ps budget and are keyed to tiadc_top only.
     - minor
     - The 10 GS/s top gets pending rows of its own with the figures of its first whole run, and flat timing
       judges the budgets from the lanes' registers at 320 and 360 ps.
     - sign-off of tiadc_lane_10g (input and output setup), sign-off of tiadc_top_10g (slack
       output_setup/func_hi/SS, ``hold/func_hi/*``), ``make check-flat``, ``make check-converter-ports``
   * - G9
     - The crossings between the DSP domain and the lanes do not all fit 0.8 ns. In release 1.3's top,
       ``rate_lo`` reaches lane 7 in func_lo at 604.4 ps through an inverter and eight buffers from the DSP
       registers at the die's centre, and the lane view adds 213.6 ps to its synchroniser on the low source, so
       +70.9 ps at 889 ps become about -18.0 ps at 800 ps (estimate). ``out_rst_n`` into the DSP side's lane
       reset synchroniser keeps +96.2 ps, about +7.3 ps at 800 ps (estimate), behind 6 or 7 hold buffers on
       seven of the lanes (46 in all, about 200 ps at SS). Only the shift mode's hold check asks for them, and
       they leave it +107.5 ps at FF.
     - serious
     - ``rate_lo`` and ``enable`` are repaired against the 0.8 ns bound with the lane's part counted, by larger
       repeaters on upper metal. The lane reset synchronisers' first stages take no D input while ``scan_en``
       is 1, so in shift they keep the functional bound without a hold check, as in G10, and their hold buffers
       go.
     - sign-off of tiadc_top_10g (slack setup/func_lo/SS, setup/func_hi/SS, hold/shift/FF),
       ``make check-flat``, ``make check-hold-buffers``, ``make check-scan``, top ``rate``, ``lane_reset``
   * - G10
     - Checked, with the open finding of release 1.2: the FIFO crossings at a bound of 0.8 ns. In release 1.3's
       top the FIFO words keep +554.7 ps and the Gray write pointers into their synchronisers +307.4 ps at
       889 ps, about +465.8 and +218.5 ps at 800 ps (estimate). The pointer paths carry 313 hold buffers in
       the synchronisers' D inputs, 4 to 11 on each of the 40 bits, which only the shift mode's hold check asks
       for. With them that check keeps +93.4 to +148.7 ps at FF, so they are more than it needs as well.
     - moderate
     - The synchronisers' first stages take no D input while ``scan_en`` is 1, as the FIFO read registers do,
       so in shift the pointers keep the functional bound without a hold check, with the scan shift simulation
       as the proof, and the 313 buffers go. The bound keeps the spread between pointer bits under one write
       period, so at most one Gray bit is in transition at a read-side edge.
     - ``make check-hold-buffers`` (write-pointer synchronisers, before and after), ``make check-scan``, sign-off
       of tiadc_top_10g (slack hold/shift/FF, setup/func_hi/SS), top ``fifo_drift``, ``fifo_slip``
   * - G11
     - Checked, with a fault in the DSP logic: the 768-bit bus past the SRAMs and around the keep-out. In
       release 1.3's top the FIFO read registers reach the output registers at the north edge with +586.5 ps
       and the bus ports keep +156.4 ps at 889 ps, about +500.3 ps and +114.2 ps against 400 ps at 800 ps
       (estimate). The 16-entry read multiplexer keeps about +48.7 ps and the capture's word select about
       +67.4 ps. The DSP logic would miss by about 20.8 ps in the post-trigger count (``post_remaining``, 3
       endpoints), which the ECO placed around release 1.2's cells, and by about 0.8 ps at the rate switch's
       ``hold`` register, which drives every alignment unit and which the first synthesis at 800 ps puts up to
       4.7 ps short at two of its endpoints.
     - moderate
     - The rebuilt top places the post-trigger count with the capture control. ``hold`` is repaired as a
       fan-out across the die, or each alignment unit gets a copy of it with the same cycle.
     - sign-off of tiadc_top_10g (slack setup/func_hi/SS, output_setup/func_hi/SS), ``make check-flat``, top
       ``rate``, ``capture_post_count``
   * - G12
     - Checked: SRAM timing on the typical-only views with their 10% derate. In release 1.3's top the SRAM
       inputs keep +131.3 ps (``addr_in``), +176.5 ps (``ce_in``), +182.0 ps (``we_in``) and +210.9 ps
       (``wd_in``), and the read data into ``u_capture.read_data`` +148.3 ps at 889 ps, about +45.1, +90.3,
       +95.7, +124.7 and +62.1 ps at 800 ps (estimate). The first synthesis at 800 ps reports -537.0 ps at every
       ``addr_in``, from ``u_capture.running`` through one INVx1 that drives 40 loads (85.7 fF) before any
       repair. The macro's shortest clock period is 157 ps.
     - holds
     - No change is needed. Placement repair buffers the address select, as it did at 889 ps. The figures rest
       on a typical view and are marked as estimates wherever they are given.
     - sign-off of tiadc_top_10g (slack setup/func_hi/SS), ``make check-flat``, top ``capture_oneshot``,
       ``capture_continuous``
   * - G13
     - The thin hold margin at FF (+3.0 ps in flat timing at release 1.2) matches sign-off's least hold at FF,
       which lies at the SRAM data inputs. In release 1.3's top ``u_capture.word[180]`` reaches ``wd_in[52]``
       of bank 3, column 2 with +3.1 ps at FF in every mode, through an inverter and a buffer (54.8 ps),
       against a hold time of 50 ps from the typical view, and 11 such endpoints lie under 10 ps. The SRAM's
       clock arrives 7.3 ps after the word register's. At FF the cells are fastest, and the grade's repair for
       setup can put faster cells on the capture side. In the lane the least hold at FF is +8.7 ps, on scan hops
       between neighbouring flops.
     - moderate
     - The flow's hold repair keeps 20 ps more at every SRAM input, as it does at the scan inputs, so the
       margin does not rest on the typical view's hold time alone. Any hold path that moves between the layouts
       is traced to its cause in the run record.
     - sign-off of tiadc_top_10g (slack ``hold/*/FF``), ``make check-flat`` (FF hold), ``make check-hold-buffers``,
       ``make check-vt``
   * - G14
     - Checked: the clock switch pulses at 1.25 GHz. The source's half period is 400 ps against the limit of
       360 ps. The switch simulation runs a netlist without delays, so it sees whole source pulses of 400 ps
       and none of the duty-cycle distortion of the gates, the merge, the test multiplexer and the tree.
       Static timing of release 1.3's routed lane at 800 ps at SS (rise and fall arrivals) gives a high phase of
       404.1 to 407.1 ps at the switch output and up to 410.6 ps at the output registers, so the shortest phase
       there is 389.4 ps. The DSP registers see about 388 ps (estimate, from release 1.3's top). Sign-off's
       pulse-width check holds the flops only to their Liberty limits of about 40 ps.
     - minor
     - The clock tree check reports the high and low phase at the switch output and at ``out_clk`` from static
       timing and fails under 360 ps. The integration notes give the duty cycle that the converter and
       synthesizer clocks must keep at 1.25 GHz, because 29 ps of source error would use the margin.
     - ``make check-switch`` at 1.25 GHz, ``make check-clock-tree-final``, sign-off of tiadc_lane_10g and
       tiadc_top_10g (slack pulse width)
   * - G15
     - Checked: static IR drop at the higher power. Release 1.3 gives 0.31% and 0.33% in the lane against its
       1.0% share and 0.68% and 0.76% in the top against 1.5%, with 3 mW for each SRAM. Every current scaled by
       1.25/1.125 gives at most 0.37% and 0.84%, and 3.33 mW for each SRAM add 4 mW to the row's 36 mW.
     - holds
     - No change is needed.
     - sign-off of tiadc_lane_10g and tiadc_top_10g (ir)
   * - G16
     - Sign-off's power check takes the workload's activity with the clock of the most registers at the SDC's
       period, within 1%. The 10 GS/s configurations read the design files whose benches run ``clk_hi`` at
       0.889 ns, 11.1% slower than the 0.8 ns of their constraints, so the power check, and the IR check at that
       power, cannot pass as configured, and a power figure from these runs is 1.125 GHz activity.
     - moderate
     - The 10 GS/s configurations name a power run of their own, the workload with ``+period_ns=0.8`` given
       ahead of the period that sign-off appends (the bench reads the first). If the locked bench cannot serve
       it, the check stays in signoff/pending, and the documents give the 10 GS/s power as an estimate from the
       named run at 1.125 GHz.
     - sign-off of tiadc_lane_10g and tiadc_top_10g (power, ir), lane ``workload``, top ``workload``

The grade was then built and judged in the release 2.0 run. The lane was laid out at 800 ps from release 1.3's
RTL with no unit restructured, so the RTL fixes proposed in G2, G4, G5 and G6 were not needed and were not built.
The outcome of each finding on the release layout is given below, with the run or check that gave each figure.
The phase report of G14 was built in release 2.1, and its row gives the figures of that release's layout.

.. list-table:: Outcome in release 2.0 (G14 in release 2.1)
   :header-rows: 1
   :widths: 5 65 30

   * - id
     - outcome on the release layout
     - run or check
   * - G1
     - The lane meets setup at SS with +28.0 ps in func_hi and +69.9 ps in func_lo at 800 ps, where release
       1.3's lane at 800 ps missed by 51.3 ps. SLVT cells are 1.79% of the lane's cells, and the latency is 6
       cycles in both modes.
     - tiadc_lane_10g, ``make check-vt-final``, ``make check-latency``
   * - G2
     - The idle chain is as in release 1.3 and lies within the lane's +28.0 ps at SS in func_hi.
     - tiadc_lane_10g
   * - G3
     - The switch status paths meet their 0.8 ns bound within the lane's +28.0 ps (func_hi) and +69.9 ps
       (func_lo) at SS, and the lane's hold at FF is +9.0 ps. The hold buffers on the shared net were not
       counted on the release layout. The switch simulation at 1.25 GHz passed (shortest pulse 400 ps, old clock
       within 3 cycles, new within 4).
     - tiadc_lane_10g, ``make check-switch-final`` (10 GS/s)
   * - G4
     - The accumulators and the sum of stage 2 are as in release 1.3 and lie within the lane's +28.0 ps at SS.
     - tiadc_lane_10g
   * - G5
     - The engine's steps are as in release 1.3 and lie within the lane's +28.0 ps at SS.
     - tiadc_lane_10g
   * - G6
     - The output stage is as in release 1.3 and lies within the lane's +28.0 ps at SS. Flat timing gives the
       lane +25.9 ps at SS in func_hi.
     - tiadc_lane_10g, ``make check-flat`` (10 GS/s)
   * - G7
     - The lane's outputs to the FIFOs pass every output check of the lane's run, and flat timing keeps +76.1 ps
       on the crossings and +44.9 ps inside the top at SS in func_hi.
     - tiadc_lane_10g, ``make check-flat`` (10 GS/s)
   * - G8
     - The lane meets the 320 and 360 ps budgets. The top's ``tool:`` row, counted from the port's clock, is
       -100.0 ps at 360 ps (896 of 1,749 endpoints), against an estimate of -116.2 ps, and -53.7 ps at 400 ps
       (-69.9 ps at release 1.3). The 10 GS/s top has pending rows of its own, and all 1,872 converter ports
       abut their lane pins.
     - tiadc_lane_10g, tiadc_top_10g, tiadc_top, ``make check-converter-ports``
   * - G9
     - ``rate_lo`` reaches the lanes' pins with at least +190.2 ps in func_lo at SS (estimate -18.0 ps). ``out_rst_n`` into the
       DSP side's lane reset synchronisers keeps +47.6 ps in func_hi at SS, the top's worst own path (estimate
       +7.3 ps). The scan shift simulation passed every chain.
     - tiadc_top_10g, ``make check-scan``
   * - G10
     - None of the top's 1,119 hold buffers (1,438 at release 1.3) is on the FIFO write-pointer synchronisers,
       where the first 800 ps layout had 178 and release 1.2 had 313. The scan shift simulation returned every
       chain's pattern, which shows that no first stage takes its D input while shifting.
     - ``make check-hold-buffers``, trace of the closure step, ``make check-scan``
   * - G11
     - The DSP bus ports keep +123.1 ps against 400 ps at SS (estimate +114.2 ps), and the rate switch's
       ``hold`` register reaches ``hold_count`` with +54.1 ps. Every other path of the DSP logic, the
       post-trigger count among them, keeps at least the top's worst +47.6 ps.
     - tiadc_top_10g
   * - G12
     - The worst SRAM input keeps +158.2 ps at SS in func_hi (``addr_in`` from ``u_capture.running``), an
       estimate on the typical view.
     - tiadc_top_10g
   * - G13
     - The least functional hold at FF is +6.6 ps in sign-off (``g_align[4].u_fifo.g_entry[5].stored[2]``) and
       +6.6 ps in flat timing. The SRAM data inputs keep +7.2 ps at FF (``wd_in[53]`` of bank 3, column 0),
       where release 1.3 kept +3.1 ps. The proposed 20 ps hold margin at the SRAM inputs was not built. In shift
       at FF flat timing misses by 0.1 ps from ``scan_in[35]`` into lane 3's FIFO chain.
     - tiadc_top, tiadc_top_10g, ``make check-flat`` (both grades)
   * - G14
     - The clock tree check reports the phases from static timing. With a 50% source at 1.25 GHz the shortest
       phase at SS is 388.2 ps at the lane's switch output, 384.3 ps at its ``out_clk``, 388.8 ps at the DSP
       switch output and 380.0 ps at the lanes' ``out_clk`` pins at the top, all over the 360 ps floor, and
       44.4 ps longer at 1.125 GHz. Behind the trees the lane's registers see 373.5 ps, the DSP registers
       373.7 ps and the FIFO write registers 355.9 to 360.2 ps, which sign-off's pulse-width checks hold to
       the flops' own limits. The switch simulation, without cell delays, saw no pulse under 400 ps.
     - ``make check-clock-tree-final`` (both grades), ``make check-switch-final`` (10 GS/s), tiadc_lane_10g,
       tiadc_top_10g
   * - G15
     - At 1.125 GHz the drop is 0.36% (VDD) and 0.37% (VSS) in the lane and 1.09% and 0.85% in the top, where
       release 1.3's top gave 0.68% and 0.76% at the same power. Scaled to 10 GS/s the top's VDD drop is about
       1.21% (estimate), above the review's 0.84% and within the 1.5% share. The 10 GS/s runs gave no drop.
     - tiadc_lane, tiadc_top, tiadc_lane_10g and tiadc_top_10g (ir)
   * - G16
     - Power and IR failed at both 10 GS/s levels as foreseen, and stand in signoff/pending. The locked lane
       bench stops at 0.8 ns (out_clk high phase of 0.400 ns), so the 10 GS/s power is an estimate from the
       1.125 GHz workload scaled by 1.25/1.125 (lane about 28.6 mW, block about 337 mW).
     - tiadc_lane_10g, tiadc_top_10g (power, ir)
