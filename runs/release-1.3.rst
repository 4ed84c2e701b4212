.. ----------------------------------------------------------------------------
.. release-1.3.rst  The release run of version 1.3
.. ----------------------------------------------------------------------------

Release 1.3
===========

1. Run
------

Release 1.3 is release 1.2 with the post-trigger count of continuous capture,
made as an ECO on release 1.2's routed top (``runs/eco-1.rst``). It was built
and judged by::

   make signoff SIGNOFF_CORES=4 SIGNOFF_TOP_CORES=7 SIGNOFF_ECO_CORES=7 SIGNOFF_ECO_ARGS=--record

in a fresh clone with an empty build folder, beside the locked limits. The
clone was made at commit 6b3296d. While the run laid out the ECO, before any
sign-off run of the ECO had started, the clone was brought to commit 302f646,
whose only change is the grouping of the ECO bench's runs in
``designs/tiadc_top_eco.json`` (``runs/eco-1.rst``, section 5). No layout step reads that file
for anything but the RTL file list, which did not change.

The run synthesized both levels, laid out the lane and the top to GDS,
applied the ECO to the routed top, ran the three sign-off runs and then
``make checks`` and ``make checks-eco`` (13,139 s, exit 2). The top's
sign-off run did not finish in it: the kernel's out-of-memory killer stopped
its main process (9 GB resident) about eight minutes after it started
beside the ECO's run, while an earlier whole run of the ECO in another build
folder was being stopped. The top's whole run was then
repeated in the clone with the same configuration (``signoff run
signoff/tiadc_top.toml -j 6``), beside the ECO's run, and ``make
check-latency``, the one own check that reads the top's bench logs, after
it, with the rerun's process marked to be the first that the killer takes,
so that the ECO's run was not at risk. Two whole runs of a top side by side
are close to what this machine's 47 GB holds. The lane's and the
top's DEFs are byte for byte those of release 1.2 (lane c6e20fe4, top
290f6644, the first bytes of their SHA-256), and the ECO's DEF (a3d97464)
that of the ECO build of ``runs/eco-1.rst``.

The constraint audits of the top's rerun passed after 5,896 s (about 98
minutes), close to the 100 minutes that ``patience = 5`` allows, since the
machine was busy with the ECO's run and other work. The ECO's audits took
3,848 s.

The tag ``v1.3`` is on the commit that adds this record and the ECO's rows of
``runs/signoff.csv``, so that a rebuild of the tag compares the ECO's figures
with them.

The ECO's sign-off run recorded its figures in ``runs/signoff.csv``
(``--record``), since it is the configuration's first whole run that
finished, so its record check was not compared in this run. The lane's and
the top's record checks compared every figure with the file.

2. Sign-off
-----------

The last line of each run::

   SIGNOFF PASS tiadc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tiadc_top (not signed off): 27 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN tiadc_top_eco (not signed off): 27 passed; open: parasitics, slack, electrical; not applicable: antenna, rebuilt, faults, record

The top's rerun ended as release 1.2's top did, with the same figures at the
converter ports, and its record check compared all 36 figures with
``runs/signoff.csv`` and passed. The ECO's open items are the rows marked ``tool:`` in ``signoff/pending``,
at the converter ports, retried on the ECO layout with the same figures as
release 1.2's top. Its frozen check passed all 7 items (0 changes of ports,
pins, pin order, outline, placement and clock tree outside the listed
exceptions, and no exception that matches nothing), equiv proved 14,974
registers and 1,739 outputs equal to the patched RTL's netlist, and its goals
passed:

.. table:: Goals of the ECO

   ==============  =====  =====
   figure          value  limit
   ==============  =====  =====
   cells_added     211    211
   cells_removed   23     23
   cells_resized   0      0
   cells_moved     0      0
   nets_rerouted   373    400
   ==============  =====  =====

Its drc check found no violation in 317 windows, and gatesim passed all 24
items with the regrouped bench. The main figures of the three runs:

.. table:: Main figures of the release run

   =========================  ===================  =====================  =========================
   figure                     tiadc_lane           tiadc_top              tiadc_top_eco
   =========================  ===================  =====================  =========================
   setup, func_hi SS          +34.9 ps             -69.9 ps (tool row)    -69.9 ps (tool row)
   setup, func_hi SS, inside  +34.9 ps             +96.2 ps               +65.4 ps
   setup, func_lo SS          +70.4 ps             +71.0 ps               +70.9 ps
   setup, shift SS            +216.5 ps            +554.7 ps              +554.7 ps
   hold, FF, functional       +8.7 ps              -160.8 ps (tool row)   -160.8 ps (tool row)
   hold, FF, shift            +8.7 ps              +3.1 ps                +3.1 ps
   IR drop, VDD / VSS         0.31% / 0.33%        0.68% / 0.76%          0.68% / 0.76%
   power                      25.75 mW             303.8 mW (estimate)    303.9 mW (estimate)
   cell area                  5,487 um2            8,096 um2 (own)        8,117 um2 (own)
   die area (goal)            9,410.8 (9,500) um2  155,915 (156,000) um2  155,915 (156,000) um2
   drc                        0 violations         0 violations           0 violations
   =========================  ===================  =====================  =========================

Both tops' drc checks ran 317 windows. "Inside" is the worst setup path between registers, without the converter
outputs' budget. The top's figures are those of its rerun.

3. The project's own checks
---------------------------

``make checks`` and ``make checks-eco`` ran at the end of ``make signoff``.
Their results, with ``make check-latency`` repeated after the top's rerun:

.. table:: The project's own checks on the release build

   ==========================================  ==============  ==============  ==========================================
   check                                       release 1.2     ECO             figure (ECO where it differs)
                                               top and lane    top
   ==========================================  ==============  ==============  ==========================================
   routed lane targets                         pass                            4 chains of 1,843 to 1,845
   clock-switch simulation, routed lane        pass
   four-state reset simulations                pass (4)        pass (2)        RTL and netlist
   SLVT share                                  pass            pass            top 5.45%, ECO 5.43%
   clock trees, functional modes               pass            pass
   clock trees, shift                          fail            fail            own SCAN_CLK registers 565.2 to 601.8
                                                                               ps at SS (ECO 565.6 to 602.2) against 350
   scan shift simulation                       pass            pass            42 chains; DSP west chain 1,296 (ECO)
   flat timing, setup SS and hold FF           pass            pass            setup +34.0 ps, hold +3.0 ps
   latency across lanes                        pass            pass            spread 28 ps (hi), 42 ps (lo)
   converter ports                             pass            pass            1,872 ports abut their lane pins
   hold buffers by interface                   pass            pass            1,438 classified
   floorplan targets                                           pass            16 of 16
   mutant proof (word count bit 3)             pass                            EQUIVALENT
   ==========================================  ==============  ==============  ==========================================

The miss in shift stands in ``signoff/pending`` for both tops.

4. Hand-off
-----------

The hand-off views were not written in the release clone. ``make
handoff-lane`` and ``make handoff-eco`` ran in the work tree, on a build of
the same sources whose lane, top and ECO DEFs equal the release run's (the
hashes of section 1), and both wrote and read back their views (exit 0).
``make handoff-timing-eco``, with the release run's ECO sign-off run as the
reference, ended::

   handoff timing tiadc_top: 18 passed, 0 failed
