.. ----------------------------------------------------------------------------
.. release-1.0.rst  The release run of version 1.0
.. ----------------------------------------------------------------------------

Release 1.0
===========

1. Run
------

Release 1.0 is commit b7a85d0, tagged ``v1.0``. It was built and judged by::

   make signoff SIGNOFF_CORES=4 SIGNOFF_TOP_CORES=10 SIGNOFF_TOP_ARGS=--record

in a fresh clone with an empty build folder, beside the locked limits. The
clone was first checked out at 1105b24, where its layouts were built with
``make layout-lane``, ``make views-lane VIEWS_STAGE=6_final`` and
``make layout-top``; it was then brought to b7a85d0, which changes only the
Makefile (``SIGNOFF_TOP_ARGS``), ``runs/signoff.csv`` (the lane's recorded
figures) and the pictures, and ``make signoff`` ran there. The run made the
lane's views again and rebuilt the top from its netlist. Both levels' DEFs
are byte for byte those of the builds on which the lane's figures were
recorded (lane_r7, top-route-5).

The top's figures were recorded by this run (``--record``), because a
separate recording run of the top on the same layout did not finish in time,
so the top's record check was not compared in it. The lane's record check
compared all 19 figures and passed.

2. Sign-off
-----------

The last line of each level's run::

   SIGNOFF PASS tiadc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tiadc_top (not signed off): 26 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's open items are the rows marked ``tool:`` in ``signoff/pending``,
all at the converter ports, where each top port lies on its lane's pin at
the die edge and the command, which reads the lanes as macros, counts the
budgets from the top's own registers::

   fail output_setup/func_hi/SS: -0.069943 ns (at least 0), u_lane0/adc_index[30] to adc0_index[30]; 896 of 1749 endpoints miss
   fail hold/func_hi/SS: -0.2438 ns (at least 0), adc0_data[33] to u_lane0/adc_data[33]; 960 of 31821 endpoints miss
   fail port_buffers: 1856 ports meet logic with no buffer or pad between
   fail SS: 1872 of 46973 loaded nets have no or partial parasitics

.. table:: Main figures of the release run

   ==========================  ====================  ====================
   figure                      tiadc_lane            tiadc_top
   ==========================  ====================  ====================
   setup, func_hi SS           +34.9 ps              -69.9 ps (tool row)
   setup, func_lo SS           +70.4 ps              +76.6 ps
   setup, shift SS             +216.5 ps             +550.7 ps
   hold, FF, functional        +8.7 ps               -160.8 ps (tool row)
   hold, FF, shift             +8.7 ps               +7.5 ps
   IR drop, VDD / VSS          0.31% / 0.33%         0.73% / 0.91%
   power                       25.75 mW              304.6 mW (estimate)
   cell area                   5,487 um2             8,207 um2 (own cells)
   die area (goal)             9,410.8 (9,500) um2   155,915 (156,000) um2
   drc                         0 violations          0 violations, 317 windows
   mutants, all / control      100% / 95%            100% / 100%
   ==========================  ====================  ====================

The lane's one surviving mutant (``u_estimate.word_count[3]``) is proved
equivalent by ``make proofs``.


3. The project's own checks
---------------------------

``make checks`` ran at the end of ``make signoff`` (which then exited 2,
since the top is not signed off and two own checks miss). Its results:

.. table:: The project's own checks on the release build

   ==========================================  ======  ==================================================
   check                                       result  figure
   ==========================================  ======  ==================================================
   routed lane targets                         pass    4 chains of 1,843 to 1,845, utilization 59.2%
   clock-switch simulation, routed lane        pass
   four-state reset simulations (4)            pass    RTL and netlist of both levels
   SLVT share (2)                              pass    lane 2.67%, top 6.68%
   clock trees, lane, every mode and corner    pass    328.9 to 335.3 ps, 6.4 ps at SS
   clock trees, top, functional modes          pass    DSP 288.4 to 334.6 ps, 40.7 ps at SS
   clock trees, top, shift                     fail    own SCAN_CLK registers 562.8 to 603.5 ps at SS
                                                       against 350 (pending; FIFO write sides pass)
   scan shift simulation, lane and top         pass    4 and 42 chains, functional inputs random
   flat timing, setup (SS) and functional      pass    setup +34.0 ps, hold +8.7 ps
   hold (FF)
   flat timing, shift hold at FF               fail    -13.6 ps at scan_in[33] (pending)
   latency across lanes                        pass    spread 28 ps (hi), 42 ps (lo)
   converter ports                             pass    1,872 ports abut their lane pins
   hold buffers by interface                   pass    2,700 classified
   mutant proof (word count bit 3)             pass    EQUIVALENT
   ==========================================  ======  ==================================================


4. Hand-off
-----------

``make handoff`` on the release build (from a clone of commit cf27acf, whose
hand-off read-back check counts an unconnected output pin as a driver
without a load; it failed on lane_r7's unused adder carries before) wrote
and read back both levels' views: GDS, LEF, Liberty and SPEF at SS, TT and
FF, netlist, SDC a mode and corner, manifest; exit 0. The top's Liberty
views rest on the SRAM's typical-only view and are marked as estimates in
the manifest.

``make handoff-timing`` then timed each level on its views beside the
release run's figures::

   handoff timing tiadc_lane: 18 passed, 0 failed
   handoff timing tiadc_top: 18 passed, 0 failed

Every figure agreed within 0.5 ps or 1%. The top was timed with the lane
views that sign-off read, which are now written from sign-off's own
extraction.

