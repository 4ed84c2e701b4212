============
girder-tiadc
============

girder-tiadc is the converter back end of an 8-channel direct-RF-sampling receiver in ASAP7. It holds eight
calibration lanes, their alignment to the DSP clock, a capture buffer and an APB register file. Its documents
are the following.

============================  ====================================================================
document                      contents
============================  ====================================================================
Specification                 function, arithmetic, resets, floorplan, clocking and budgets
Interface                     ports, registers and the outcome of requests that meet
Integration notes             what the chip must provide, procedures and hand-off views
Design review                 review findings, their fixes and the runs that cover them
============================  ====================================================================
