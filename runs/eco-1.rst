.. ----------------------------------------------------------------------------
.. eco-1.rst  Release 1.3 ECO: post-trigger count on the routed top
.. ----------------------------------------------------------------------------

ECO 1: post-trigger count on release 1.2's routed top
=====================================================

1. Change
---------

Release 1.3 adds the post-trigger count of continuous capture (specification,
4.4, and interface, sections 5 and 6) to release 1.2 as an ECO on its routed
top. The RTL, testbench and model changes are the patches in ``eco/``. The
patched top was synthesised with the release top's script, and the ECO stage
(specification, 9.1) placed and routed the difference on release 1.2's
``6_final.odb``. The figures below come from the ECO build and whole sign-off
run of this record (``make eco-build``, then ``signoff run
signoff/tiadc_top_eco.toml --record -j 7``), on release 1.2 rebuilt from
commit 4317849's sources. Its top DEF and lane DEF were byte for byte those
of the release 1.2 run.

2. The stage
------------

The netlist comparison found 22 new registers (``u_capture.post_words``,
``post_remaining``, ``post_active`` and ``post_wait``) and 13 changed ones
(``u_capture.running`` and ``done``, and ``u_dsp_regs.rdata`` bits 13 and 20
to 29). Every other register, port and macro input kept a cone without a new
register. The stage then logged::

   ECO: 211 cells added, 23 removed.
   ECO: clock root u_dsp_clock.u_test_mux.u_mux, 2246 ungated registers on it.
   ECO: 2567 fill cells cleared.
   ECO: 2383 fill cells restored, 184 give way.
   ECO: added cells legalised, largest move 7.887 um.
   ECO: 22 registers stitched ahead of u_capture.done$_DFFE_PP_.
   ECO: 332 nets to route.

The 211 cells are the 22 new flops (SDFH, on the chain of ``scan_in[40]``
ahead of ``u_capture.done``, which grows from 1,274 to 1,296 flops) and the
189 gates of the copied cones. The 23 removed cells are the 19 gates and 4
repair buffers of the old cones of ``running``, ``done`` and the read-back
bits. No start cell moved. The detailed route of the 332 nets ended with 0
violations, and the antenna check after it found none.

The stage's own timing estimate at global route, before extraction, gave
setup +44.4 ps at SS (``post_remaining[6]/D``) and hold +0.6 ps at FF in
shift (``post_words[4]/D``), both above the flow's zero.

3. Sign-off
-----------

The ECO's whole sign-off run in the release run (``runs/release-1.3.rst``),
on this DEF, passed frozen (7 of 7 items: ports, pins, pin order, outline,
placement and clock tree as release 1.2's, with the 22 flops and 23 removed
cells excepted), equiv (6 of 6, the ECO layout against the patched RTL's
netlist, with ``scan_en`` at 0), crossings (22 of 22), bench (34 of 34),
gatesim (24 of 24), coverage, power, IR drop, routing, LVS and the
constraint checks. Its slack, parasitics and electrical checks fail only at
the converter ports, under the ``tool:`` rows of ``signoff/pending``, with
release 1.2's figures::

   fail output_setup/func_hi/SS: -0.069943 ns (at least 0), u_lane0/adc_index[30] to adc0_index[30]; 896 of 1749 endpoints miss
   fail hold/func_hi/SS: -0.2438 ns (at least 0), adc0_data[33] to u_lane0/adc_data[33]; 960 of 31865 endpoints miss
   fail port_buffers: 1856 ports meet logic with no buffer or pad between
   fail SS: 1872 of 45961 loaded nets have no or partial parasitics

Hold is timed at 31,865 endpoints against release 1.2's 31,821: the 22 new
flops' data and scan inputs.

The worst setup and hold slack of every mode and corner, before the ECO
(``signoff run --only parasitics,slack`` on release 1.2's top as rebuilt
here, the same DEF as the release run's) and after it (the ECO's whole run),
are below. The functional hold rows are the converter inputs' ``tool:``
rows. Output setup at the converter ports (-69.9 ps at SS, also a ``tool:``
row) is not in the table and did not move.

.. table:: Worst slack before and after the ECO

   ========  =========  ======  ============  ============  =======
   check     mode       corner  release 1.2   ECO           change
   ========  =========  ======  ============  ============  =======
   setup     func_hi    SS          +96.2 ps      +65.4 ps   -30.8
   setup     func_hi    TT         +270.8 ps     +271.3 ps    +0.5
   setup     func_hi    FF         +337.2 ps     +337.6 ps    +0.4
   setup     func_lo    SS          +71.0 ps      +70.9 ps    -0.1
   setup     func_lo    TT         +330.4 ps     +330.4 ps    +0.0
   setup     func_lo    FF         +457.1 ps     +457.1 ps    +0.0
   setup     shift      SS         +554.7 ps     +554.7 ps    +0.0
   setup     shift      TT         +667.3 ps     +667.3 ps    +0.0
   setup     shift      FF         +728.0 ps     +728.0 ps    +0.0
   hold      func_hi    SS         -243.8 ps     -243.8 ps    +0.0
   hold      func_hi    TT         -190.3 ps     -190.3 ps    +0.0
   hold      func_hi    FF         -160.8 ps     -160.8 ps    +0.0
   hold      func_lo    SS         -242.9 ps     -242.9 ps    +0.0
   hold      func_lo    TT         -189.6 ps     -189.6 ps    +0.0
   hold      func_lo    FF         -160.1 ps     -160.1 ps    +0.0
   hold      shift      SS          +22.0 ps      +16.6 ps    -5.4
   hold      shift      TT          +14.5 ps      +10.4 ps    -4.2
   hold      shift      FF           +3.1 ps       +3.1 ps    +0.0
   ========  =========  ======  ============  ============  =======

Setup in func_hi at SS now ends on the new count, from
``u_capture.post_remaining[5]`` to ``post_remaining[6]`` (+65.4 ps), 30.8 ps
under release 1.2's worst register path. In shift at SS and TT the worst hold
path, ``u_dsp_regs.u_active_sync.meta`` to the scan input of its second
stage, lost 5.4 and 4.2 ps. The ECO adds no cell on that path, and the
cause was not traced. Hold at FF, the binding corner, did not change. The record rows of the
configuration, written by this run, are in ``runs/signoff.csv``.

4. Hold buffers and own checks
------------------------------

The ECO adds no hold buffer. ``make check-hold-buffers-eco`` classifies the
same 1,438 hold buffers as release 1.2, 281 of them on the capture logic.
``make checks-eco`` gave release 1.2's results:

.. table:: Own checks on the ECO layout

   ==========================================  ======  ==================================================
   check                                       result  figure
   ==========================================  ======  ==================================================
   flat timing, setup SS, every mode           pass    +34.0 ps (func_hi), +35.0 ps (func_lo),
                                                       +547.8 ps (shift)
   flat timing, hold FF, every mode            pass    +3.0 ps in every mode, +10.8 ps in shift across
                                                       the lane pins
   clock trees, functional modes, SS TT FF     pass
   clock trees, shift                          fail    own SCAN_CLK registers (2,457) 565.6 to 602.2 ps
                                                       at SS against 350 ps; every FIFO write side
                                                       passes (560.8 to 582.9 ps against 595)
   scan shift simulation                       pass    42 chains, DSP west chain 1,296 flops
   four-state reset simulations                pass    patched RTL and netlist
   hold buffers by interface                   pass    1,438 classified
   converter ports                             pass    1,872 ports abut their lane pins
   SLVT share                                  pass    5.43%
   floorplan targets                           pass    16 of 16
   latency across lanes                        pass    spread 28 ps (hi), 42 ps (lo)
   ==========================================  ======  ==================================================

The shift miss of the top's own registers stands in ``signoff/pending``, as
at release 1.2 (565.2 to 601.8 ps there). The ECO keeps release 1.2's scan
tree and adds 22 sinks to the DSP root.

5. What failed on the way
-------------------------

* The first run of the sweep of dead cells crashed. Its worklist held net
  handles, and a net was destroyed with its driver while still listed. The
  worklist now holds names and looks each net up again.
* The first search for a clock leaf for the new flops found no ungated
  register on the DSP root, because the walk up the clock tree went through
  the test clock mux into the clock switch's own gates and called every
  register gated. The walk now stops at the test mux.
* The first whole run's parasitics check counted 1,922 nets without
  parasitics, 50 more than release 1.2. The new instances had been created
  with the netlist's names (``post_words[4]``), while the database keeps them
  escaped (``post_words\[4\]``), so the extraction's netlist named them
  differently. Names are now escaped as the database writes them, and the
  count is release 1.2's 1,872.
* The first bench patch held one run a test, 24 in all against the design
  check's limit of 12. The capture tests now run in two grouped runs.
* The bench rule read the verdict from the first ``BENCH`` line of a grouped
  run, so a failing later test went unseen. It now reads the last.
* The first whole sign-off run of the ECO (in the work tree, beside a lane
  run, a CI run and hand-off sessions) failed two checks on time. The
  constraint audit of func_hi at SS had not finished after the default 60
  minutes, so sdc, clocks, constrained and exceptions ended in ERROR. The
  netlist simulation (gatesim) of the two grouped capture runs gave no verdict
  within 20 minutes: each held seven or eight capture tests, 167,000 and
  171,500 DSP cycles on the RTL, and the first had finished five tests when
  it was stopped. The top's configurations now take ``patience = 5``, and the
  ECO bench runs the capture tests two to a run (at most 48,900 DSP cycles a
  run), with release 1.2's seven short tests in one run, still twelve runs.
  The regrouped bench passed on the RTL (``make function-eco``, 34 of 34).

6. Weaknesses and what was not done
-----------------------------------

* The patched top bench takes 82 s alone and 198 s beside other runs,
  against the 40 s after which the sign-off command notes that gatesim and
  mutants slow down. The capture tests are long (15,000 to 34,000 DSP
  cycles each), because each case fills or wraps the buffer of 1,024 words.
* ``capture_post_done_clear`` places a CAP_STATUS write that follows a
  trigger as far after it as a second CAP_CTRL write is (121 DSP cycles,
  measured by the test), and does not observe the edge of the CAP_STATUS
  write itself.
* The ECO does not repair timing. Its added cells take the patched
  netlist's sizes, and the hold margin at FF in shift on the new registers
  is that of the routed layout (section 3).
