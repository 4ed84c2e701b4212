.. ----------------------------------------------------------------------------
.. release-1.2.rst  The release run of version 1.2
.. ----------------------------------------------------------------------------

Release 1.2
===========

1. Run
------

Release 1.2 is commit 4317849, tagged ``v1.2``. It was built and judged by::

   make signoff SIGNOFF_CORES=4 SIGNOFF_TOP_CORES=10

in a fresh clone with an empty build folder, beside the locked limits. The
run synthesized both levels, laid out the lane and the top to GDS, ran both
sign-off runs and then ``make checks`` (10,023 s). Both DEFs are byte for
byte those of the candidate builds: the lane's of lane_r7 (releases 1.0 and
1.1), the top's of trial t7f of top-route-7 (``runs/top-route-7.rst``).

2. Sign-off
-----------

The last line of each level's run::

   SIGNOFF PASS tiadc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tiadc_top (not signed off): 27 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Both record checks compared every figure with ``runs/signoff.csv`` and
passed (lane 19, top 36 items). The top's open items are the rows marked
``tool:`` in ``signoff/pending``, all at the converter ports, with the same
figures as releases 1.0 and 1.1::

   fail output_setup/func_hi/SS: -0.069943 ns (at least 0), u_lane0/adc_index[30] to adc0_index[30]; 896 of 1749 endpoints miss
   fail hold/func_hi/SS: -0.2438 ns (at least 0), adc0_data[33] to u_lane0/adc_data[33]; 960 of 31821 endpoints miss
   fail port_buffers: 1856 ports meet logic with no buffer or pad between
   fail SS: 1872 of 45773 loaded nets have no or partial parasitics

.. table:: Main figures of the release run

   ==========================  ====================  ====================
   figure                      tiadc_lane            tiadc_top
   ==========================  ====================  ====================
   setup, func_hi SS           +34.9 ps              -69.9 ps (tool row)
   setup, func_lo SS           +70.4 ps              +71.0 ps
   setup, shift SS             +216.5 ps             +554.7 ps
   hold, FF, functional        +8.7 ps               -160.8 ps (tool row)
   hold, FF, shift             +8.7 ps               +3.1 ps
   IR drop, VDD / VSS          0.31% / 0.33%         0.68% / 0.76%
   power                       25.75 mW              303.8 mW (estimate)
   cell area                   5,487 um2             8,096 um2 (own cells)
   die area (goal)             9,410.8 (9,500) um2   155,915 (156,000) um2
   drc                         0 violations          0 violations, 317 windows
   ==========================  ====================  ====================

3. The project's own checks
---------------------------

``make checks`` ran at the end of ``make signoff``, which then exited 2,
since the top is not signed off and one own check misses. Its results:

.. table:: The project's own checks on the release build

   ==========================================  ======  ==================================================
   check                                       result  figure
   ==========================================  ======  ==================================================
   routed lane targets                         pass    4 chains of 1,843 to 1,845
   clock-switch simulation, routed lane        pass
   four-state reset simulations (4)            pass    RTL and netlist of both levels
   SLVT share (2)                              pass    lane 2.67%, top 5.45%
   clock trees, lane, every mode and corner    pass
   clock trees, top, functional modes          pass    DSP 289.3 to 331.1 ps, 36.6 ps at SS; lane
                                                       clocks at the FIFOs 327.9 to 346.3 ps
   clock trees, top, shift                     fail    own SCAN_CLK registers 565.2 to 601.8 ps at SS
                                                       (453.2 to 480.6 TT, 385.9 to 411.1 FF) against
                                                       350; every FIFO write side passes (560.4 to
                                                       582.5 ps at SS against 595)
   scan shift simulation, lane and top         pass    4 and 42 chains, functional inputs random
   flat timing, setup (SS) and hold (FF), all  pass    setup +34.0 ps; hold +3.0 ps in every mode,
   modes                                               +10.8 ps in shift across the lane pins
   latency across lanes                        pass    spread 28 ps (hi), 42 ps (lo)
   converter ports                             pass    1,872 ports abut their lane pins
   hold buffers by interface                   pass    1,438 classified
   mutant proof (word count bit 3)             pass    EQUIVALENT
   ==========================================  ======  ==================================================

In shift at SS the scan clock reached the lanes' ``scan_clk`` pins at 320.3
to 332.0 ps (333.2 to 344.2 ps in release 1.1). The top's own registers
remain above their limit, as ``signoff/pending`` states.

4. Hand-off
-----------

``make handoff`` and then ``make handoff-timing`` ran in the release clone
after ``make signoff``'s layouts and sign-off runs. ``make handoff`` wrote
and read back both levels' views (exit 0), and ``make handoff-timing``, with
the release run's sign-off runs as the reference, ended::

   handoff timing tiadc_lane: 18 passed, 0 failed
   handoff timing tiadc_top: 18 passed, 0 failed
