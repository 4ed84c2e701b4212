.. ----------------------------------------------------------------------------
.. top-route-7.rst  Stronger scan clock root and branches; scan input hold
.. ----------------------------------------------------------------------------

Top route 7: stronger scan clock root and branches
==================================================

1. Cause
--------

On top-route-6 (release 1.1) ``make check-clock-tree-final`` failed in shift
at SS in two domains: the top's own SCAN_CLK registers saw 575.2 to 611.0 ps
against 350 ps, and lane 7's FIFO write side up to 598.4 ps against 595 ps
(specification, 8.3). The other FIFO write sides came to 573.3 to 594.9 ps,
lane 5's within 0.1 ps of the limit.

A timing session on the routed top (shift, SS, the sign-off parasitics of
release 1.1) gave, per FIFO entry, the latest register clock pin. Lane 7's
entry 12 was latest, 3 to 6 ps behind its siblings: the tree builder had given
its clock gate a third buffer level (16 leaf buffers under five middle
buffers). Lane 7's entries 15 and 2 were over the limit as well, by 0.6 and
0.4 ps, entry 2 with a gate that shares a lane clock leaf buffer with five
other loads. Lane 5's latest entries all lay within 2.6 ps of each other. The misses were
therefore not one subtree's but the common path's: the FIFO write sides sat
4 to 29 ps above the floor of 569 ps that the specification derives.

On the clock path from ``scan_clk`` to lane 7's FIFO registers (late, SS),
the scan tree took 358 ps to the lane pin, of which two stages took 222 ps:
the tree's root buffer (BUFx12f), which drove three ways of 184 um each (to
both halves of the lane row and to the core branch) and the wire from the
last trunk repeater, 100.3 ps; and the half-row branch buffer (BUFx8) with
the 184 um way to it, 122.4 ps. The other stages took 24 to 57 ps.

2. Trials
---------

Each trial reran the flow from the clock tree stage on top-route-6's
placement, which none of the changes reaches, and was judged with ``make
check-clock-tree`` on the routed database with the flow's own extraction.
Figures are at SS in shift; "pins" are the lanes' ``scan_clk`` pins.

.. table:: Trials (shift, SS)

   =========================================  ==============  ==============  ==============
   trial                                      lane pins (ps)  own regs (ps)   FIFO writes (ps)
   =========================================  ==============  ==============  ==============
   top-route-6 (release 1.1)                  333.2 - 344.2   575.2 - 611.0   573.3 - 598.4
   eco1: FIFO gate subtrees to two levels     333.2 - 344.2   575.3 - 611.1   573.3 - 595.7
   t7a: repeaters every 100 um on the ways    334.2 - 354.1   577.0 - 613.7   575.5 - 604.7
   t7b: repeaters every 60 um                 388.3 - 400.2   624.1 - 660.0   628.9 - 651.6
   t7c: root BUFx24, branches BUFx16f         317.9 - 321.4   564.4 - 601.7   559.0 - 578.6
   t7d: as t7c, leaf buffers BUFx12f          318.7 - 325.7   570.6 - 608.5   557.3 - 575.4
   t7e: as t7c, 30 ps more scan input hold    316.4 - 320.7   561.1 - 598.5   556.8 - 574.8
   t7f: as t7c, 50 ps more scan input hold    320.3 - 332.0   565.2 - 601.8   560.4 - 582.5
   =========================================  ==============  ==============  ==============

* eco1 was an ECO on the routed database before the fill cells: each FIFO
  gate whose root buffer drove middle buffers had its leaf buffers moved onto
  the root buffer's net, the middle buffers deleted and the root net routed
  again (0 router violations). It flattened 11 subtrees in lanes 1, 2, 3, 5
  and 7 (one of 17 leaves, in lane 1, was left). Lane 7 came down by 2.7 ps
  only, still over the limit at entry 2, and the flattened entries came
  earlier than their siblings, so lanes 1 and 5 spread 17 ps where they had
  spread 6 to 9 ps. It was dropped, and its script was not kept.
* t7a and t7b put repeaters (BUFx12f) on the trunk, so that no segment was
  longer than the step (the trunk's loop had left 195 um before the root),
  and on the three ways from the root. Every added stage cost more than the
  wire it cut: at 100 um the lane pins came up to 10 ps later, at 60 um 56 ps
  later. The wires lie on M6 and M7; the long stages appear to be held back
  by the load on their drivers more than by the wires' resistance, which
  t7c then tested.
* t7c gave the root a BUFx24 and the three branch buffers (both halves and
  the core branch) BUFx16f; the leaf buffers stayed BUFx6f. The lane pins came
  15 to 23 ps earlier and closer together (3.5 ps apart where they were 11.0),
  and every FIFO write side met its limit with 16 ps or more to spare. The
  top's own registers came 10 to 11 ps earlier at SS (at TT and FF they moved
  less than 4 ps). t7d, with BUFx12f leaf buffers as well, was later again.
* Sign-off's slack, parasitics and electrical checks on t7c (``--only``,
  with the lane's sign-off outputs of release 1.1) failed only at the
  converter port rows. Flat timing then missed shift hold at FF by 3.5 ps at
  ``scan_in[1]``, lane 0's chain input: the mean of all SCAN_CLK registers,
  from which flat timing counts that input's budget, lay 50.5 ps before lane
  0's registers, where it had lain 45.4 ps before them on release 1.1 (+1.6 ps).
  The flow's 30 ps of extra hold on scan inputs (``FLOW_SCAN_HOLD_EXTRA``),
  which top-route-6 gave the top's own chain inputs only, was given to every
  scan input (``FLOW_SCAN_HOLD_INPUTS``): t7e. It repaired ``scan_in[1]``,
  and flat timing then missed by 0.5 ps at ``scan_in[2]``, which the flow had
  seen with 40 ps or more, so the two means lay over 40 ps apart. t7f gave
  every scan input 50 ps more.

Lane trials, from lane_r7's placement to the clock tree (``make cts`` of the
stock flow with other tree settings):

* ``-no_tree_balance``: the lane clock's tree kept 192.7 to 195.7 ps (as
  lane_r7); the 148 ps that the tree builder logs as waiting for hold
  (CTS-0957) had delayed the clock switch's eight flops on the raw clock
  only, which came to 7.7 ps.
* A shallower tree (``-sink_clustering_size 64``, BUFx12f at the clusters,
  ``-max_slew 60``): four levels and 128 buffers where lane_r7 has five and
  282, but 192.1 to 199.4 ps, since each wider stage is slower; setup at SS
  after the tree +2.6 ps against +9.5 ps. With ``-no_tree_balance`` as well,
  the same latency.

A shallower lane tree therefore does not lower the floor, and neither
trial was taken further. The lane stays lane_r7.

3. Changes
----------

* ``SCAN_CLOCK_ROOT_BUFFER`` BUFx24 (was BUFx12f) and
  ``SCAN_CLOCK_BRANCH_BUFFER`` BUFx16f (was BUFx8), in
  ``flow/tiadc_top/config.mk``; scan_clock.tcl is unchanged.
* ``FLOW_SCAN_HOLD_INPUTS`` lists every scan input, 0 to 41, where
  ``FLOW_TOP_SCAN_INPUTS`` listed 32 to 41, and ``FLOW_SCAN_HOLD_EXTRA`` is
  50 ps (was 30 ps), in the flow's session only (``modes.tcl``); the
  constraints keep 20 ps.

4. Results
----------

The lane is lane_r7, unchanged. The top was built from top-route-6's
placement by rerunning the flow from the clock tree stage (t7f); ``make
layout-top`` from an empty folder runs the same steps, and the release run
(``runs/release-1.2.rst``) did so, to a DEF byte for byte that of t7f.

The router finished with 0 violations; 5 global-route edges stayed over
their adjusted capacity, each with free tracks. At global routing the worst
setup slack was +57.7 ps (SS, func_hi, at ``u_capture.word[108]``; +81.8 ps
on top-route-6) and every hold slack at least +10.0 ps in every mode.

.. table:: Figures of t7f against top-route-6

   ==================================================  ==================  ==================
   figure                                              top-route-6         top-route-7 (t7f)
   ==================================================  ==================  ==================
   lane ``scan_clk`` pins, shift, SS                   333.2 - 344.2 ps    320.3 - 332.0 ps
   own SCAN_CLK registers, shift, SS / TT / FF         575.2 - 611.0 /     565.2 - 601.8 /
                                                       453.4 - 480.3 /     453.2 - 480.6 /
                                                       380.0 - 406.1 ps    385.9 - 411.1 ps
   FIFO write sides, shift, SS                         573.3 - 598.4 ps    560.4 - 582.5 ps
   sign-off hold, shift, FF (``--only``)               +2.7 ps             +3.1 ps
   sign-off setup, func_lo, SS (``--only``)            +111.1 ps           +71.0 ps
   flat timing hold, shift, FF, across lane pins       +1.6 ps             +10.8 ps
   flat timing hold, shift, FF, top                    +2.6 ps             +3.0 ps
   hold buffers                                        1,091               1,438
   ==================================================  ==================  ==================

The sign-off figures are those of ``signoff run signoff/tiadc_top.toml
--only parasitics,slack`` on t7f, with the lane's sign-off outputs of release
1.1, and flat timing (``make check-flat``) read that run's parasitics. Slack
and parasitics failed only in their converter port rows (``tool:`` in
``signoff/pending``), with the figures of top-route-6.

The release run gave the same figures as t7f for every row of this table
(``runs/release-1.2.rst``).

The hold buffers rose by 347. ``make check-hold-buffers`` puts 311 of them
in "FIFO read side and DSP logic". A trace of each hold buffer to the ends it
feeds counted 313 on the D inputs of the FIFO write pointers'
synchronisers in the DSP root (78 on top-route-6), now on all five bits of
every lane. In shift these first stages are plain paths of scan_clk with a
hold check, while the FIFO words, which cross between the same two roots,
keep only their bound (``constraints/tiadc_top/crossings.sdc``). At SS the
FIFO write sides moved 13 to 16 ps earlier and the top's own registers 9 to
10 ps, so the pointers leave their roots earlier against the synchronisers'
clock; the buffered paths were not read one by one. The synchronisers' D
inputs are not selected while ``scan_en`` is 1, as the read registers' are
not, so they could be treated as the FIFO words are in shift, with the scan
shift simulation as the proof; that was not done for this release. The total
stays 17.5 times below top-route-4's 25,160.
