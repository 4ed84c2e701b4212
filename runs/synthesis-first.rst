.. ----------------------------------------------------------------------------
.. synthesis-first.rst  First full-size synthesis and the OBS_SLOTS choice
.. ----------------------------------------------------------------------------

First synthesis of both levels
==============================

1. Runs
-------

Both levels were synthesized at full size from their first RTL, at SS with
LVT and RVT cells (LVT flops), before any timing work. The lane was built at
both ends of the accepted range of the estimator's observation slots. The top
was built with the lane as a black box, so its count is its own.

.. table:: Cells of the first synthesis

   =================  ==========  ======  =========  ====================================
   netlist            OBS_SLOTS   cells   registers  worst register path at 889 ps
   =================  ==========  ======  =========  ====================================
   tiadc_lane         8           26,347  6,898      -129 ps (engine divide by ten)
   tiadc_lane         4           23,951  6,560      -131 ps (same path)
   tiadc_top (own)    --          27,559  14,909     met by the tool's layout estimate
   =================  ==========  ======  =========  ====================================

The worst-path figures of this table come from an ideal-clock constraint at
889 ps without uncertainty, derates or clock skew.

2. Decision
-----------

OBS_SLOTS stays 8. Its count (26,347) is the nearer to the planned 26,000
cells a lane, and it keeps the estimators' convergence at the shorter of the
two sample counts. At 4 the model needs 2.34 times the samples for the offset
loop and 2.36 times for the gain loop, not 2 times as first planned, because
the error of a sample against the mean of P observed slots carries a factor
(P - 1) / P (``python3 model figures --only convergence``).

The top's own count is 27,559, against 19,000 planned for its logic and 8,000
for the FIFOs. The split is the other way round: the eight 16 x 97-bit FIFOs
take about 22,400 cells (12,416 of them storage flops) and the rest about
5,200. The specification's limit for the top is 38,000.

3. After retiming
-----------------

Two rounds of retiming of the lane (engine divide in 4-bit digits, pass
registers, Booth rows registered, estimator pair sums) took the worst setup
slack at SS in func_hi, under the project's constraints (27 ps uncertainty,
5% derates), from -104.8 ps to -4.6 ps, at 29,017 cells and 7,488 registers
(``make synth-lane``). The model's vectors replay on each version with no
mismatch at both rates.
