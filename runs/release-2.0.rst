.. ----------------------------------------------------------------------------
.. release-2.0.rst  The release run of version 2.0
.. ----------------------------------------------------------------------------

Release 2.0
===========

1. Run
------

Release 2.0 adds the 10 GS/s grade: the lanes' and the DSP domain's high-rate
clocks at 1.25 GHz, on the one layout that is also signed off at the
specification's 1.125 GHz. The layout is built at the 10 GS/s constraints
(``SPEED_GRADE=10``) from release 1.3's RTL with the capture change folded in,
release 1.3's floorplans and flow, and one constraint change for the grade's
findings (``runs/grade10-pointers.rst``). It was built and judged by::

   make signoff SIGNOFF_ARGS=--record

in a fresh clone with an empty build folder, beside the locked limits, made at
commit 0e06a1c. ``--record`` wrote the figures of the four configurations to
``runs/signoff.csv``, since each configuration's layout or limits are new.
While the run went on, the clone was brought forward to later commits whose
changes no layout step reads: ``signoff/pending``, run records, documents and
pictures, the own check ``equiv-lane-final`` (added to ``make checks`` before
the checks began) and the early check's configuration in the make file. The
sign-off command reads the pending list when a run starts, so each whole run
was judged against the list of its start.

The run started at 20:59. Both levels were synthesized at 800 ps, the lane
was laid out and its views written by 21:08, and the top was laid out by
21:19. The two lane runs went side by side from 21:08 to 21:50 (4 cores each)
beside the top's layout, and the two top runs side by side from 21:50 to
00:59 (6 cores each). The lane's DEF is byte for byte that of the first
800 ps build g10-1 (fa9c66a4, the first bytes of its SHA-256), and the top's
DEF is 9cc19661. ``make checks`` began at 00:59. The same own checks had been
started by hand in the clone at 00:50, on the same files (the top runs' last
check, drc, does not write them), with ``make checks-common`` and ``make
checks-grade SPEED_GRADE=9`` and ``10``. ``make checks`` within the run gave
the same results: every check passed except ``check-flat-final`` and
``check-clock-tree-final`` at both grades (section 5). ``make signoff``
ended after 15,398 s with exit 2, since no level passed. The hand-off views were written in the clone beside the top runs
(``make handoff``, 2,876 s) and timed after them.

2. Sign-off
-----------

The last line of each whole run::

   SIGNOFF FAIL tiadc_lane (not signed off): 26 passed; failed: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL tiadc_lane_10g (not signed off): 24 passed; failed: rtl, power, ir; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL tiadc_top (not signed off): 25 passed; failed: levels; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL tiadc_top_10g (not signed off): 23 passed; failed: power, ir, levels; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The lane's runs failed one item at both grades:

.. code-block:: text

   fail registers: 330 of 7547 registers' next states differ from the RTL: u_estimate.error_3[0][0], ...

The differing registers are the estimator's stages 1 to 3 (``present_1``,
``error_3``, ``magnitude_3``). In the routed netlist ``present_1[0]`` takes
exactly the RTL's next state, the OR of ``u_output.out_match[0]``, ``[10]``
to ``[70]`` with the lane's reset (an AOI21 over the AND of the eight QN
outputs), equiv against the synthesized netlist passes, and every gatesim
run passes. eqcheck proves the routed lane equivalent to the RTL with
``scan_en`` at 0 and finds a copy with that AOI21 made an OAI21 not
equivalent (``make equiv-lane-final``). The same RTL passed the comparison
at release 1.3 with the 889 ps synthesis. A run of the comparison alone with
the stages' sums listed as moved registers gave the same 330, so the
difference is not in those sums. The comparison's counterexample was not
obtained, and the row stands in ``signoff/pending`` as ``tool:``.

The 10 GS/s runs failed power and IR because the command runs the workload
at the SDC's 0.8 ns, and the design files' benches run the high-rate clocks
at 0.889 ns (specification, 2.5). The locked lane bench does not run at 0.8
ns (its clock checker stops it: ``BENCH FAIL out_clk at 44600: high phase of
0.400 ns``), while the top's own workload does (``+period_ns=0.8`` on the
RTL, BENCH PASS). The tops' levels item failed because the lanes' reports
said FAIL.

The command reads ``signoff/pending`` when a run starts. The rows for the
lanes' comparison, the 10 GS/s power and IR and the tops' levels were
written while the runs went on, so they do not count in these verdicts. A
run of the lane's power and IR alone with the rows present at its start
printed OPEN for both. With the list as committed, every failing item of the
four runs is a listed row; no run was repeated with it. Every other check
passed: drc with no violation in the top's 317 windows and the lane's 36,
lvs, gatesim (24 runs on each netlist), mutants, coverage, the constraint
audits, crossings, clocks and the bench at each level.

3. Figures
----------

The figures of the one layout at both grades, from the four runs:

.. table:: Sign-off figures of release 2.0

   ==========================================  ===================  ===========  ===================
   figure                                      1.125 GHz            10 GS/s      release 1.3
   ==========================================  ===================  ===========  ===================
   lane setup, func_hi, SS                     +90.5 ps             +28.0 ps     +34.9 ps
   lane setup, func_lo, SS                     +158.8 ps            +69.9 ps     +70.4 ps
   lane hold, FF                               +9.0 ps              +9.0 ps      +8.7 ps
   top own setup, func_hi, SS                  +136.5 ps            +47.6 ps     +65.4 ps
   top setup at the converter outputs, SS      -53.7 ps             -100.0 ps    -69.9 ps
   top hold at the converter inputs, SS, FF    -221.8, -147.8 ps    the same     -243.8, -160.8 ps
   top own hold, FF                            +6.6 ps              +6.6 ps      not recorded
   top hold in shift, FF                       +2.1 ps              +2.1 ps      not recorded
   lane cells placed, utilization              32,593, 59.4%        the same     33,208, 59.2%
   top cells placed, utilization               41,278, 73.3%        the same     not recorded
   top wire length                             705,735 um           the same     700,311 um
   top hold buffers                            1,119                the same     1,438
   ==========================================  ===================  ===========  ===================

The converter-port figures are the ``tool:`` rows of ``signoff/pending``.
Release 1.3's top figures are those of its ECO run (``runs/eco-1.rst``).

4. Memory and time
------------------

Each whole run's peak memory (its process and all below it, sampled every
10 s by ``flow/common/measure_run.py``) and time, from
``build/signoff/measured.csv``:

.. table:: Peak memory and time of the whole runs

   ================  ========  ==========  ========================================
   run               peak      time        beside it
   ================  ========  ==========  ========================================
   tiadc_lane        10.0 GB   39.6 min    the other lane run, the top's layout
   tiadc_lane_10g    9.8 GB    41.8 min    the other lane run, the top's layout
   tiadc_top         20.4 GB   188.4 min   the other top run, hand-off views
   tiadc_top_10g     19.8 GB   186.7 min   the other top run, hand-off views
   ================  ========  ==========  ========================================

The two tops side by side stay under 41 GB of the machine's 47 GB, with
nothing else large running, so ``make signoff`` keeps them together. The
first whole runs of the grade, in the work tree, had four whole runs going at
once (two lanes, two tops) and other work, and reached 41 GB in all; the run
order of ``make signoff`` keeps at most two whole runs and a layout together.
The longest single tool step of the tops, the constraint audit of func_lo
at SS, took 65 minutes (59 at 10 GS/s) against the 480 minutes that
``patience = 8`` allows; at release 1.3 it took 98 of 100.

5. Own checks
-------------

The own checks on the release layout, at each grade where the grade matters:

.. list-table:: Own checks of release 2.0
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - 1.125 GHz
     - 10 GS/s
   * - flat timing, setup at SS
     - pass: top +131.2, lane +112.2, crossings +165.0 ps
     - pass: top +44.9, lane +25.9, crossings +76.1 ps
   * - flat timing, hold at FF
     - functional modes pass (top +6.6, lane +9.0 ps); shift misses by 0.1 ps at scan_in[35]
     - the same
   * - clock trees
     - every functional domain and FIFO write side passes; the top's own SCAN_CLK registers in shift see 572.9 to 624.8 ps at SS against 350 ps (open)
     - the same
   * - clock switch simulation
     - pass, shortest pulse 444 ps against 400 ps, switches within 3 old and 4 new cycles
     - pass, shortest pulse 400 ps against 360 ps, within 3 and 4 cycles
   * - latency across lanes
     - pass, 6 cycles, spread 28 ps (high rate) and 42 ps (low rate)
     - pass, the same
   * - scan shift simulation
     - pass: 42 chains, every pattern back after its chain's length, 1,021 input bits random
     - shift does not depend on the grade
   * - SLVT share
     - lane 1.79%, top 10.50%, none in flops or clock trees
     - the same layout
   * - hold buffers by interface
     - 1,119, none on the FIFO write-pointer synchronisers
     - the same layout
   * - converter ports
     - 1,872 ports abut their lane pins
     - the same layout
   * - routed lane against the RTL
     - EQUIVALENT (make equiv-lane-final)
     - the same netlist
   * - four-state simulations, floorplan targets, proofs
     - pass
     - the same

The flat hold miss in shift is at the first flop of the top's scan chain 35
(``g_align[3].u_fifo.g_entry[5].stored[3]``, SI), counted from the mean
scan clock arrival over every register of the flat netlist, which lies later
than the top's own mean that the flow repaired to. Sign-off of the top alone
meets it. The miss and the top's own scan clock insertion stand in
``signoff/pending``; the insertion is 22.6 ps later at its latest than at
release 1.3 (602.2 ps), with 51.9 ps of skew against 36.5.

6. Hand-off
-----------

``make handoff`` wrote the GDS, LEF, netlist, SPEF and Liberty of each level
and one SDC for each mode, corner and grade (18 a level).
``make handoff-timing-lane`` compared the lane's views with its sign-off
runs: 18 passed at 9 GS/s and 18 at 10 GS/s. ``make handoff-timing-top`` did the same for the top, after its runs: 18
passed at 9 GS/s and 18 at 10 GS/s.

7. Power
--------

At 1.125 GHz the power comes from the top bench's ``test=workload`` at
0.889 ns: 303.74 mW at TT for the block (each lane counted with its own
run's 25.71 mW, the SRAMs at 3 mW a macro, an estimate since their view is
typical only), with 1.089% of static IR drop at the top against its 1.5%
share and 0.369% in the lane against 1.0%.

The 10 GS/s power could not be measured (section 2). It is given as the
1.125 GHz figures with their dynamic part scaled by 1.25/1.125 and leakage
unchanged, an estimate from the activity of the 0.889 ns workload: 337.3 mW
for the block and 28.6 mW for a lane, with the drops scaled alike to about
1.21% at the top and 0.41% in a lane.

8. Not run, failed and weak
---------------------------

- The four verdicts are FAIL, not OPEN, because the pending rows written during the run did not count (section 2). The next whole runs, with the list as committed, are the check of that list.
- The lane's register-by-register comparison with the RTL was not explained; the ``tool:`` row rests on the own equivalence proof and the hand derivation of one register.
- The 10 GS/s power and IR rest on scaling, since the locked lane bench does not run at 0.8 ns.
- Flat timing misses hold by 0.1 ps in shift at one scan input, and the converter outputs keep only +2.1 ps of hold in shift at FF in sign-off. The proposed 20 ps of extra hold at the SRAM inputs (design review, G13) was not built.
- The top's own scan clock insertion is later than at release 1.3.
- The top's static IR drop is 1.09% on VDD against 0.68% at release 1.3 at about the same power; the cause was not traced. The FIFO write sides in shift reach 590.2 ps at SS against 595 ps.
