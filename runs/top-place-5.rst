.. ----------------------------------------------------------------------------
.. top-place-5.rst  Top placement: congestion at the SRAM pin channels
.. ----------------------------------------------------------------------------

Top placement 5: congestion at the SRAM pin channels
====================================================

1. Symptom
----------

Global routing of the placed top (M2 to M7, 25% adjustment) left 4,527 tracks
of overflow in top-place-1 and 5,029 in top-place-2. The congestion report put
the crowded gcells at y = 170 to 200 um, at the mouths and inside the pin
channels of the four outer SRAM pairs (x near 182, 232, 406 and 457 um), just
above the FIFO bands of lanes 2 to 5.

.. code-block:: text

   [INFO GRT-9011] Tightest area (196.1, 173.3) (198.4, 175.6) um: 122% of what
                   detailed routing can fill; 0.6% of the die is above 100%.

2. Two tries that did not help
------------------------------

Two causes were tried first, each in one run.

* top-place-3: the capture's registers were placed in the north band, so that
  its SRAM wires would leave the channels to the north. Overflow 4,975.
* top-place-4: the same with pin channels of 21.6 um instead of 16.2 um.
  Overflow 4,466.

Neither the channel width nor the capture logic was the cause.

3. Cause
--------

The route guides of top-place-3 were sorted by the driver of each net. Of the
7,190 vertical wires crossing y = 178 um (inside the SRAM row) between x = 160
and 500 um, 3,826 were driven by FIFO registers, although each FIFO sends only
its 97 read-data bits north. A count of cells by row showed why: in the FIFO
bands of lanes 2 to 5 (y = 150 to 171 um) there were only registers, and the
1,500 or so gates of each FIFO's 16-entry read multiplexer sat in the pin
channels and above the SRAM row.

The placer keeps every cell that is not in a group out of a region. The FIFO
regions held only the named registers of each FIFO, so their own
combinational logic was pushed out of the band, and the band itself was
fenced off for every other net's buffers.

4. Fix
------

After the regions are made, each group takes every unnamed cell whose inputs
all come from that group, round by round until none is left
(flow/tiadc_top/placement.tcl). This added 9,219 cells, about 1,100 to each
FIFO, and put each FIFO's multiplexer back in its band (758 um^2 of cells in
a 1,853 um^2 band, 41%). The capture's registers were left free again.

5. Results
----------

=====================  ============  ============  ============
figure                 top-place-2   top-place-5   top-place-6
=====================  ============  ============  ============
pin channel            16.2 um       16.2 um       21.6 um
overflow (tracks)      5,029         1             5
wire length (um)       1,129,300     749,017       758,316
func_hi WNS            -16.4 ps      -104.9 ps     21.0 ps
shift WNS              17.3 ps       -153.2 ps     -19.6 ps
=====================  ============  ============  ============

The channel width makes no difference once the FIFOs are whole, so it stays at
16.2 um. The new worst path in both runs was the bound of 888.89 ps from
dsp_rst_n to the clock switch's reset synchroniser at the die centre. Its 30
buffers stood in the rows just above and below the FIFO regions, the only
rows left to a cell of no group along the band. That is the subject of
top-place-9.
