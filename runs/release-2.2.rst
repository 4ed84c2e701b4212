.. ----------------------------------------------------------------------------
.. release-2.2.rst  The release run of version 2.2
.. ----------------------------------------------------------------------------

Release 2.2
===========

1. Change
---------

Release 2.1's top layout failed three checks that release 2.0's had met.
Release 2.2 mends their causes in the top's flow and constraints and lays
the top out again. The RTL and the lane are those of release 2.1; the lane's
flow gives the same routed lane (DEF 57fa58bd, the first bytes of its
SHA-256).

**Slew at the scan-enable pins.** Every mode holds ``scan_en`` and
``test_mode`` by case analysis, and the router's timer gives a net under a
constant no edge of its own. Its repairs therefore never saw the slew of
the scan-enable tree or the ``test_mode`` nets: the clock tree stage's repair
made ``rebuffer7791`` a BUFx6f, and the global route stage's setup repair,
which also sizes cells for area, shrank it to a BUFx2. Its net then held
335 ps by the global routes' own estimate with both ports free (27.6 ps
with them held), and 326 ps in sign-off's extraction. The global route hook
now ends with ``flow/tiadc_top/test_nets.tcl``: in a mode of its own, with
``func_hi``'s constraints and both ports free, the driver of every net of
the two trees whose slew comes within 5% of the 320 ps limit grows one size
at a time. On release 2.1's global routes the step grows ``rebuffer7791``
to a BUFx3 and leaves the worst slew of the trees at 259.4 ps. On release
2.2's global routes it grows nothing (worst 227.2 ps). ``repair_design`` in
the same mode was tried first and dropped: besides the one slew it put some
640 buffers on the trees to sharpen edges over the lanes.

**Lane 0's enable crossing.** The top bounded ``rate_lo``, ``enable`` and the
request level only up to the lane pins, without clock latency. A lane
view's setup arc at a pin is the lane's path to its register and the
register's setup, less the lane clock's insertion at that register, so the
bound left the lane's insertion to the top's path. These three are now
bounded at the pins by the crossing bound less ``lane_sync_insertion``
(300 ps) in ``constraints/tiadc_top/crossings.sdc``. Flat timing at SS on
release 2.1's layout put the view's arcs 229 to 272 ps short of the lanes'
own paths and setup at these pins: the top's timing gave the three pins of
lane 0 221.3 ps (``enable``), 422.0 ps (``rate_lo``) and 332.3 ps
(``cfg_req``) of slack, flat timing -50.7, +192.8 and +61.8 ps. ``enable``
and ``rate_lo`` keep one bound (specification, 3.2). Under the new
constraints the top's own timing of release 2.1's layout misses at
``u_lane0/enable`` by -78.7 ps (func_hi, SS, 10 GS/s), as flat timing does.

**The early scan-clock pair.** The tree builder copied the PCLK test
multiplexer (``clone_1_u_pclk_mux_u_mux``), and the scan clock step gave the
delay string of six buffers only to the instance named as the PCLK root.
The step now matches each sink to a clock root by structure (the root, or
an instance whose inputs other than the scan clock pin lie on the root's
nets) and gives a copy its root's branch; a sink that matches no root stops
the step. On release 2.2's layout it finds copies of both the PCLK and the
DSP multiplexer.

2. Run
------

The release was built and judged by::

   make signoff SIGNOFF_ARGS=--record

in a fresh clone with an empty build folder, beside the locked limits, at
commit 3389fde, from 21:54. The lane was laid out and its views written by
21:58 (DEF 57fa58bd, as release 2.1) and the top by 22:03 (DEF cd077cd3),
the same DEF as the trial layout in the working tree from which the
figures of section 1 on release 2.2's layout come. The two lane runs went
side by side from 21:58 to 22:49 beside the top's layout, and the two top
runs side by side from 22:49.
The two top runs ended at 00:42, and ``make checks`` ran after them:
``make signoff`` ended at 00:42 after 10,088 s with exit 2, because the
tops are OPEN, not PASS, and the clock tree check fails on its listed
miss (section 6). ``make handoff`` was not run for this release.

3. Sign-off
-----------

The last line of each whole run::

   SIGNOFF PASS tiadc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tiadc_lane_10g (not signed off): 25 passed; open: power, ir; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tiadc_top (not signed off): 26 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN tiadc_top_10g (not signed off): 23 passed; open: power, ir, parasitics, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Against release 2.1 (tiadc_top FAIL on electrical and levels, tiadc_top_10g
FAIL on electrical), no top item fails. Electrical passes slew,
capacitance and fanout in every mode and corner at both grades and is open
only on the ``tool:`` row of the converter ports' buffers. Levels passes at
1.125 GHz. Every other open item of the tops is a row of
``signoff/pending``: parasitics and slack at the converter ports at both
grades, and at 10 GS/s power and IR (the locked bench at 0.8 ns) and levels
(the lane's OPEN 10 GS/s run). The lane's runs give the verdicts and
figures of release 2.1.

4. Before and after
-------------------

Each of the three checks fails on release 2.1's database and passes on
release 2.2's:

.. list-table:: The three faults, before and after
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - release 2.1
     - release 2.2
   * - sign-off electrical, slew at SS, both grades
     - fail: 37 pins over 0.32 ns, worst 0.3263 ns at ``g_align[1].u_fifo.g_entry[5].stored[67]$_DFF_P_/SE``
     - pass in every mode and corner; the worst slew of any pin in sign-off's SS extraction is 207.2 ps, on the scan-enable tree
   * - ``make check-flat``, setup at SS, 10 GS/s
     - fail: -50.7 ps at ``u_lane0/u_enable_sync.meta`` (func_hi and func_lo)
     - pass: crossings +197.0 ps; the whole check passes in every mode at both corners
   * - ``make check-flat``, setup at SS, 1.125 GHz
     - pass: +38.2 ps at the same crossing
     - pass: crossings +242.7 ps (func_hi), +285.9 ps (func_lo)
   * - top's own timing at the lane pins, 10 GS/s, func_hi, SS, under release 2.2's constraints
     - fail: -78.7 ps at ``u_lane0/enable``
     - pass: +167.5 ps at worst; +35.0 ps at ``u_lane0/rate_lo`` in func_lo
   * - ``make check-clock-tree-final``, top's own SCAN_CLK in shift at SS
     - 565.5 to 591.0 ps, two flops at 450.1 ps; skew 140.9 ps against 80 ps
     - 556.9 to 589.4 ps; skew 32.6 ps against 80 ps
   * - sign-off levels, tiadc_top
     - fail, on the stale pending row ``tiadc_top:levels:*``
     - pass

The worst slew of 207.2 ps and the top's own timing at the lane pins were
read in sessions of the router's timer on the routed databases: the slews
with sign-off's SS parasitics and no constraints, so that no case analysis
holds a net; the lane pins with sign-off's SS parasitics under
``func_hi.sdc`` at ``SPEED_GRADE=10``. They are not part of the checks.

The top's own SCAN_CLK registers still see the scan clock later than 350 ps
in shift. Their latest arrival, 589.4 ps at SS, is below release 2.1's
591.0 ps, and the listed miss stays in ``signoff/pending``.

5. Figures
----------

The figures of the one layout at both grades, from the four runs and the
top's timing reports (own paths leave out the converter ports):

.. table:: Sign-off figures of release 2.2

   ==========================================  ===================  ===========  =====================
   figure                                      1.125 GHz            10 GS/s      release 2.1
   ==========================================  ===================  ===========  =====================
   lane setup, func_hi, SS                     +67.9 ps             +26.1 ps     the same
   lane hold, FF                               +8.3 ps              +8.3 ps      the same
   top own setup, func_hi, SS                  +102.8 ps            +16.6 ps     +132.8, +46.6 ps
   top own setup, func_lo, SS                  +123.9 ps            +35.0 ps     +169.9, +81.0 ps
   top own hold, SS                            +16.8 ps             +16.8 ps     +3.1 ps
   top own hold, FF                            +5.4 ps              +5.4 ps      +2.1 ps
   top setup at the converter outputs, SS      -93.1 ps             -139.3 ps    the same
   top hold at the converter inputs, SS, FF    -242.9, -158.5 ps    the same     the same
   top cells placed, utilization               41,589, 73.3%        the same     42,030, 73.3%
   top cell area                               8,126.8 um2          the same     8,186.0 um2
   top wire length                             705,420 um           the same     705,986 um
   top hold buffers                            872                  the same     964
   top SLVT share                              5.64%                the same     8.67%
   block power, TT                             304.3 mW             estimate     304.8 mW
   top IR drop, VDD / VSS                      1.33% / 1.06%        estimate     1.21% / 0.68%
   ==========================================  ===================  ===========  =====================

The worst own setup at 10 GS/s is ``u_dsp_regs.hold`` from
``u_dsp_regs.state[1]`` in func_hi; in func_lo it is the new bound of
``u_lane0/rate_lo``. The worst own hold at SS is a scan input of lane 5's
FIFO read register, at FF an SRAM write-data pin. Peak memory and time of
the whole runs: lanes 11.3 and 9.0 GB in 51.1 and 48.6 minutes, tops 20.4
and 18.6 GB in 102.6 and 102.1 minutes, side by side.

6. Own checks
-------------

``make checks`` gave, at both grades unless noted:

.. list-table:: Own checks of release 2.2
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - 1.125 GHz
     - 10 GS/s
   * - flat timing
     - pass: setup at SS +102.8 ps (top), lane +112.6 ps, crossings +242.7 ps; hold at SS +16.8 ps, at FF +5.3 ps
     - pass: setup at SS +16.6 ps (top), lane +26.4 ps, crossings +197.0 ps; hold as at 1.125 GHz
   * - clock trees and phases
     - fail in shift only, on the listed insertion of the top's own SCAN_CLK registers (556.9 to 589.4 ps against 350 ps, skew 32.6 ps); every functional domain and phase at the switches and ``out_clk`` passes
     - the same in shift; phases pass (380.2 ps at the lanes' ``out_clk`` at the top, the least)
   * - clock switch simulation
     - pass
     - pass
   * - latency across lanes
     - pass
     - pass
   * - scan shift simulation
     - pass: 42 chains, longest 1,846, every pattern back after its chain's length
     - shift does not depend on the grade
   * - SLVT share, hold buffers, converter ports, lane targets
     - lane 1.87%, top 5.64%; 872 buffers; 1,872 ports abut; every lane target met
     - the same layout
   * - routed lane against the RTL, four-state simulations, proofs
     - pass
     - the same

The DSP domain sees 292.0 to 324.6 ps at SS in func_hi (skew 32.6 ps), and
the FIFO write sides 322.1 to 349.0 ps, 567.2 to 586.5 ps in shift.

7. Not run, failed and weak
---------------------------

- The top's own SCAN_CLK registers see the scan clock at up to 589.4 ps in shift against 350 ps, a listed miss.
- The top's IR drop at 1.125 GHz rose to 1.33% on VDD and 1.06% on VSS (1.21% and 0.68% at release 2.1) at about the same power, against the top's 1.5% share; the worst VDD point is a DSP clock buffer near the die's centre. Scaled to 10 GS/s, the VDD estimate is 1.47%. The cause was not traced.
- The top's own setup margin at 10 GS/s fell from +46.6 ps to +16.6 ps, on the same DSP path, and ``u_lane0/rate_lo`` now holds +35.0 ps in func_lo under its new bound.
- The FIFO write registers see a low phase of 354.3 to 360.1 ps at SS at 1.25 GHz (355.9 to 360.2 ps at release 2.1). Only the flops' minimum pulse widths judge them, and sign-off's clocks item passes.
- ``lane_sync_insertion`` is a figure of the lane's layout. A new lane layout with a slower tree needs it checked again; flat timing is the check that shows it.
- On release 2.2's global routes the slew step of the test nets changed nothing; it was seen to act only on release 2.1's global routes, in a session of its own (section 1).
- The converter-port ``tool:`` rows are unchanged; the 10 GS/s power and IR still rest on scaling.
- ``make handoff`` and ``make handoff-timing`` were not run on this layout.
