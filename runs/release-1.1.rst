.. ----------------------------------------------------------------------------
.. release-1.1.rst  The release run of version 1.1
.. ----------------------------------------------------------------------------

Release 1.1
===========

1. Run
------

Release 1.1 is commit 1b2197a, tagged ``v1.1``. It was built and judged by::

   make signoff SIGNOFF_CORES=4 SIGNOFF_TOP_CORES=10

in a fresh clone with an empty build folder, beside the locked limits. The
clone was first checked out at 4bd7751, where ``make layout-lane``,
``make views-lane VIEWS_STAGE=6_final`` and ``make synth-top`` ran; it was
then brought to 1b2197a, which changes only run records, ``runs/signoff.csv``
(the top's cell area and wire length from the candidate's sign-off), the
routed picture and the design review, and ``make signoff`` ran there
(7,426 s). The run made the lane's views again and built the top from its
netlist. Both DEFs are byte for byte those of the candidate builds: the
lane's of lane_r7 (release 1.0), the top's of top-route-6.

2. Sign-off
-----------

The last line of each level's run::

   SIGNOFF PASS tiadc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tiadc_top (not signed off): 27 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Both record checks compared every figure and passed (lane 19, top 36
items). The top's open items are the rows marked ``tool:`` in
``signoff/pending``, all at the converter ports, with the same figures as
release 1.0::

   fail output_setup/func_hi/SS: -0.069943 ns (at least 0), u_lane0/adc_index[30] to adc0_index[30]; 896 of 1749 endpoints miss
   fail hold/func_hi/SS: -0.2438 ns (at least 0), adc0_data[33] to u_lane0/adc_data[33]; 960 of 31821 endpoints miss
   fail port_buffers: 1856 ports meet logic with no buffer or pad between
   fail SS: 1872 of 46973 loaded nets have no or partial parasitics

.. table:: Main figures of the release run

   ==========================  ====================  ====================
   figure                      tiadc_lane            tiadc_top
   ==========================  ====================  ====================
   setup, func_hi SS           +34.9 ps              -69.9 ps (tool row)
   setup, func_lo SS           +70.4 ps              +111.1 ps
   setup, shift SS             +216.5 ps             +549.2 ps
   hold, FF, functional        +8.7 ps               -160.8 ps (tool row)
   hold, FF, shift             +8.7 ps               +2.7 ps
   IR drop, VDD / VSS          0.31% / 0.33%         0.69% / 0.76%
   power                       25.75 mW              303.9 mW (estimate)
   cell area                   5,487 um2             8,086 um2 (own cells)
   die area (goal)             9,410.8 (9,500) um2   155,915 (156,000) um2
   drc                         0 violations          0 violations, 317 windows
   mutants, all / control      100% / 95%            100% / 100%
   ==========================  ====================  ====================

The top's worst shift hold, +2.7 ps at FF, is an SRAM data input of the
capture buffer (``u_capture.word[144]`` into ``wd_in[16]`` of bank 3, column
2), whose view asks 50 ps of hold.

3. The project's own checks
---------------------------

``make checks`` ran at the end of ``make signoff``, which then exited 2,
since the top is not signed off and one own check misses. Its results:

.. table:: The project's own checks on the release build

   ==========================================  ======  ==================================================
   check                                       result  figure
   ==========================================  ======  ==================================================
   routed lane targets                         pass    4 chains of 1,843 to 1,845, utilization 59.2%
   clock-switch simulation, routed lane        pass
   four-state reset simulations (4)            pass    RTL and netlist of both levels
   SLVT share (2)                              pass    lane 2.67%, top 4.26%
   clock trees, lane, every mode and corner    pass    328.9 to 335.3 ps, 6.4 ps at SS
   clock trees, top, functional modes          pass    DSP 289.5 to 330.7 ps, 35.9 ps at SS; lane
                                                       clocks at the FIFOs 328.0 to 346.3 ps
   clock trees, top, shift                     fail    own SCAN_CLK registers 575.2 to 611.0 ps at SS
                                                       (453.4 to 480.3 TT, 380.0 to 406.1 FF) against
                                                       350; FIFO write side of lane 7 598.4 ps at SS
                                                       against 595 (others 573.3 to 594.9)
   scan shift simulation, lane and top         pass    4 and 42 chains, functional inputs random
   flat timing, setup (SS) and hold (FF), all  pass    setup +34.0 ps; hold +2.6 ps (functional), +1.6
   modes                                               ps (shift)
   latency across lanes                        pass    spread 28 ps (hi), 42 ps (lo)
   converter ports                             pass    1,872 ports abut their lane pins
   hold buffers by interface                   pass    1,091 classified
   mutant proof (word count bit 3)             pass    EQUIVALENT
   ==========================================  ======  ==================================================

Flat timing now meets shift hold (release 1.0: -13.6 ps at ``scan_in[33]``).
In shift at SS the scan clock reached the lanes' ``scan_clk`` pins at 333.2
to 344.2 ps, 6 to 11 ps later than on top-route-5 (322 to 338 ps) on the same
scan tree and placement, and the FIFO write side of lane 7 spread 16.1 ps
(the others 5.6 to 9.0 ps), with its latest register in entry 12, whose
clock gate drives a subtree of three buffer levels where entry 3's has two
(a timing report of the two registers' clock paths on the release database);
so it ends 3.4 ps over its 595 ps limit, where top-route-5 met it with 588
ps. No ECO was made for it.

4. Hand-off
-----------

``make handoff`` and then ``make handoff-timing`` ran on the candidate build
of 1b2197a, whose lane and top DEFs are those of the release run, with the
top's sign-off run of that candidate (section 4 of runs/top-route-6.rst) and
the lane's sign-off run of release 1.0 (the same lane) as the reference.
``make handoff`` wrote and read back both levels' views (1,725 s, exit 0),
and::

   handoff timing tiadc_lane: 18 passed, 0 failed
   handoff timing tiadc_top: 18 passed, 0 failed

Hand-off was not run in the release clone itself.
