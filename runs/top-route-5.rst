.. ----------------------------------------------------------------------------
.. top-route-5.rst  Forwarded clock at the lane root, chains by clock branch
.. ----------------------------------------------------------------------------

Top route 5: forwarded clock at the lane root, chains by clock branch
=====================================================================

1. Cause
--------

On top-route-4 the top's repair inserted 25,160 hold buffers, nearly as many
cells as the top's own logic. ``make check-hold-buffers`` placed them by
interface: 10,547 on lane data into the FIFO entries and 10,471 on scan
links between FIFO entries. The first came from the forwarded clock:
``out_clk`` left each lane from a leaf of the lane's tree, so the FIFO write
registers, behind the top's own tree, captured up to 143 ps after the lane's
output registers launched. The second came from the stitching: the chains
ran by location through bit-sliced entries, so almost every link crossed
from one entry's gated subtree to another's.

2. Changes
----------

The lane (lane_r7) takes ``out_clk`` from its root (F1). At the top the
FIFO write sides are chains of their own, ordered by clock branch (F6), the
FIFO words keep their crossing bound in shift without a hold check (their
read registers take SI while ``scan_en`` is 1, which the scan shift
simulation shows), the PCLK leaf of the scan clock tree follows six small
buffers, the scan inputs keep 20 ps more hold, ``error_any`` is registered
in the DSP domain (F4), and the lanes' views come from sign-off's
extraction. The top was built with ``make layout-top`` from an empty flow
folder at commit c551c8a.

A trial with the DSP branch's scan detour cut to 0.6 lowered the top's
shift insertion by about 35 ps at SS, but put the top's registers ahead of
the lanes' in shift, and sign-off's converter-input budgets in shift then
missed hold by 2.2 ps (SS) to 12.0 ps (FF). The whole detour was kept.

3. Results
----------

The router finished with 0 violations. At global routing the worst setup
slack was +66.4 ps (SS) and every hold slack at least +10 ps, as on
top-route-4 (+47.6 ps setup).

.. table:: Hold buffers by interface on the routed database (``make check-hold-buffers``)

   ==================================  ============  ============
   interface                           top-route-4   top-route-5
   ==================================  ============  ============
   lane outputs to FIFO write side     10,547        960
   FIFO write side, other starts       35            0
   converter ports to lanes            0             0
   FIFO read side and DSP logic        3,331         774
   DSP bus outputs                     2             9
   APB and PCLK                        226           171
   capture SRAMs and control           302           354
   scan paths from FIFO write side     10,471        166
   scan paths, other starts            246           266
   total                               25,160        2,700
   area (um2)                          2,071.2       214.8
   ==================================  ============  ============

The total fell by a factor of 9.3, short of ten.
