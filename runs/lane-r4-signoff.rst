.. ----------------------------------------------------------------------------
.. lane-r4-signoff.rst  Lane signed off with scan, tree and all modes
.. ----------------------------------------------------------------------------

Lane run r4: sign-off pass
==========================

1. Run
------

Run r4 is r2 with the fixes that its sign-off asked for: the stitch script
removes the tie cells left on ``scan_out``, and the hook after global routing
puts back the port buffers that repair had taken out (7 ports). The
configuration lists the unread ``cfg_wdata`` bits, the clock switch's
crossings and the functional budgets of ``scan_out``. The flow ran from the
same synthesized netlist (sha256 ``f5fcc58f...``) in 559 s on 4 threads, next
to a sign-off run.

``signoff run signoff/tiadc_lane.toml -j 4 --record`` then ended with::

   SIGNOFF PASS tiadc_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

2. Figures
----------

The figures below are the sign-off run's, on the extracted layout, except the
insertion and skew, which come from ``checks/clock_tree.tcl`` on the flow's
SPEF at SS, and the global-route figures of the flow.

.. table:: Lane r4 slack by mode and corner (ps)

   ========  =====  =====  =====  =====  =====  =====
   mode      setup                hold
   --------  -------------------  -------------------
   ..        SS     TT     FF     SS     TT     FF
   ========  =====  =====  =====  =====  =====  =====
   func_hi   +36.0  +254.9 +297.7 +28.5  +16.6  +9.2
   func_lo   +55.0  +325.4 +470.5 +28.5  +16.6  +9.2
   shift     +318.6 +505.2 +608.4 +28.5  +16.6  +9.2
   ========  =====  =====  =====  =====  =====  =====

.. table:: Lane r4 layout figures

   ===============================  ==========================================
   figure                           value
   ===============================  ==========================================
   setup slack at global route      +23.7 ps (func_hi, SS), TNS 0
   global route overflow            0 (406 tracks before its own repair)
   router violations, DRC markers   0, 0 beyond the stock rules
   utilization                      59.0 % (5,467 um2 of cells on 9,342 um2)
   SLVT share                       1.5 %, none in flops or clock trees
   insertion, func_hi at SS         328 to 334 ps from clk_hi, limit 350
   insertion, func_lo at SS         324 to 330 ps from clk_lo, limit 350
   skew of the lane registers       5.7 ps at SS, 8.0 ps at FF, limit 80
   clock slew at registers (TT)     25.8 ps, limit 60
   IR drop                          0.37 % against 1.0 %
   scan chains                      4 of 1,838 to 1,840 flops
   ===============================  ==========================================

The switch's own flops on each raw source are not part of the lane tree:
those of ``clk_hi`` sit at about 237 ps and those of ``clk_lo`` at about
66 ps at SS. Sign-off's ``clock_skew_ns`` (257 ps) spans them with the lane
registers of the same source; the lane's own spread is the 5.7 ps above.

3. Not checked
--------------

The r2 gate-level failure (``switch_cal``, seed 2) did not come back on r4,
where all 24 gate-level runs passed; its start state was not kept, so its
cause is not known. No shift simulation through the chains has been run yet.
The chains were traced in the final layout instead (``make chains-lane``): all
7,355 scan flops lie on the four chains, and every link has an even number of
inversions, since repair had split some links into inverter pairs.

A second run of the same flow (r5) wrote the same DEF at every stage, so
``make layout-lane`` rebuilds this layout from the same netlist.
