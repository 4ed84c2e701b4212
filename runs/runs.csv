run,level,stage,wns_setup_ps,tns_setup_ps,worst_hold_ps,grt_overflow,drc,cell_area_um2,note
lane_r1,tiadc_lane,4_cts,5.2,0.0,10.0,,,,tree delayed the switch's clock gate; insertion 488 ps at SS
lane_r2,tiadc_lane,6_final,21.7,0.0,10.0,0,0,5449,sign-off setup +32.6 hold +8.6 util 58.8%; structure crossings electrical sdc gatesim failed
top-place-1,tiadc_top,3_place,-625.4,-9352186.7,,4527,,7698,first placement; placed lane views without tree; func_hi -589.9 func_lo -625.4 shift 60.8; idle lane source timed against the mode's budgets
top-place-2,tiadc_top,3_place,-16.4,-83.2,,5029,,7643,lane sources exclusive per lane; capture read data registered; lane views after tree; func_hi -16.4 func_lo 17.3 shift 17.3
top-place-3,tiadc_top,3_place,-39.7,-479.6,,4975,,7624,capture registers fenced to the north band; overflow unchanged; reverted
top-place-4,tiadc_top,3_place,35.3,0.0,,4466,,7605,as top-place-3 with 21.6 um SRAM pin channels; overflow barely moved; width is not the cause
top-place-5,tiadc_top,3_place,-153.2,-714.7,,1,,7608,groups take their own logic; FIFO read multiplexers back in their bands; func -104.9 shift -153.2 on the dsp_rst_n bound
top-place-6,tiadc_top,3_place,-19.6,-78.3,,5,,7603,as top-place-5 with 21.6 um pin channels; func 21.0 shift -19.6 on the dsp_rst_n bound
top-place-7,tiadc_top,3_place,-102.0,-589.0,,4,,7608,FIFO bands as wide as their lanes so the lane channels take passing buffers; routed lane views; dsp_rst_n bound met; scan_out of lane 7 over 600 um misses the 888.89 ps bound
top-place-8,tiadc_top,3_place,-218.7,-10637.3,,4,,7608,lane pins bounded through (sign-off saw no bound before); idle source arcs disabled; scan_out bounded by the scan period; func_hi -198.0 func_lo -196.2 on lane responses; repair buffers still pushed out of the bands
top-place-9,tiadc_top,3_place,-156.4,-8338.0,,7,,7671,buffers join the region they stand in; own paths met (DSP_HI 44.0); func_hi -156.4 func_lo -154.6 shift 22.7 only on lane cfg_ack and cfg_rdata against the 888.89 ps bound
lane_r3,tiadc_lane,6_final,23.7,0.0,10.0,0,0,,scan_out tie cells removed; not signed off
lane_r4,tiadc_lane,6_final,23.7,0.0,10.0,0,0,5467,SIGNOFF PASS; sign-off setup +36.0 hold +9.2; util 59.0%; insertion 334 ps skew 5.7 ps at SS
top-place-10,tiadc_top,3_place,95.1,0.0,,,,7748,make place-top; responses and synchronisers into PCLK and the reset ports bounded by one PCLK period; func_hi 113.0 func_lo 106.6 shift 95.1
lane_r5,tiadc_lane,6_final,23.7,0.0,10.0,0,0,5467,repeat of r4 for reproducibility; every stage's DEF identical
synth-1,tiadc_lane,synth,-129.0,,,,,,first full-size synthesis; 26347 cells at OBS_SLOTS 8 and 23951 at 4; ideal clock at 889 ps; runs/synthesis-first.rst
synth-1,tiadc_top,synth,,,,,,,first synthesis without lanes; 27559 cells; runs/synthesis-first.rst
synth-3,tiadc_lane,synth,-4.6,-7.8,,,,,after two rounds of retiming; 29017 cells; project constraints with uncertainty and derates
top-route-1,tiadc_top,6_final,-91.6,-33660.0,-234.2,6,0,10099,scan stitched in four chains by clock root with nine lockup latches; LVT trees (DSP 293-359 ps skew 66 at SS); router 0 violations; sign-off misses only on converter ports (output setup and hold at the lane pins) plus port buffers and parasitics of those nets; setup and hold met on every other path in all modes
lane_r6,tiadc_lane,6_final,35.9,0.0,9.4,0,0,5467,make layout-lane from an empty build; port-buffer nets named without brackets; sign-off figures: SIGNOFF PASS (27 checks) with --record for the new bench latency figures; setup +35.9/+54.6/+325.0 ps hold +9.4 ps
top-route-2,tiadc_top,6_final,-88.9,-32820.0,-238.8,,0,,make layout-top from an empty build; SRAM clock buffers and a scan clock tree; sign-off figures (run stopped after 20 checks): misses only at the converter ports; shift input hold -78.3 ps at SS; DSP insertion 355.0 ps at SS; runs/top-route-2.rst
top-route-3,tiadc_top,6_final,-88.9,-32820.0,-238.8,14,0,,switch clock gates ahead of the root buffers: DSP insertion 342.1 ps at SS; flat timing fixed and run (shift hold -57.9 ps at FF); runs/top-route-3.rst
top-route-4,tiadc_top,6_final,-88.9,-32820.0,-238.8,15,0,10217,scan clock branch to the DSP and PCLK roots out and back along the lane row; whole sign-off: 26 checks pass (drc and levels among them); slack fails only at the converter ports (tool rows); no shift miss; flat timing meets both functional modes and misses shift hold by 9.9 ps at FF; runs/top-route-4.rst
lane_r7,tiadc_lane,6_final,34.9,0.0,8.7,0,0,5487,trim anchor (F3); out_clk from the root beside its pin (F1); one scan stitching script (F5); views on sign-off's extraction; sign-off figures recorded; runs/lane-r7.rst
top-route-5,tiadc_top,6_final,-69.9,-28100.0,-243.8,30,0,8207,lane_r7 views; ten own chains by clock branch (F6); FIFO words bounded in shift; PCLK scan branch delayed; hold buffers 2700 (25160 on top-route-4); slack misses only at the converter ports (tool rows); runs/top-route-5.rst
top-route-6,tiadc_top,6_final,-69.9,-28100.0,-243.8,7,0,8086,hold repair to the 10 ps margin without the router's crosstalk padding; top's own scan inputs repaired with 30 ps more in the flow; hold buffers 1091 (2700 on top-route-5); slack misses only at the converter ports (tool rows); shift hold +2.7 ps at FF; runs/top-route-6.rst
top-route-7,tiadc_top,6_final,-69.9,-28100.0,-243.8,5,0,8096,scan clock root BUFx24 and branch points BUFx16f (lane pins 12 ps earlier at SS); every scan input repaired with 50 ps more hold in shift in the flow; FIFO write sides in shift 560.4-582.5 ps (lane 7 had 598.4); own SCAN_CLK registers 565.2-601.8 ps (open); hold buffers 1438; slack misses only at the converter ports (tool rows); runs/top-route-7.rst
eco-1,tiadc_top_eco,6_final,-69.9,-28100.0,-243.8,,0,8117,post-trigger count as an ECO on top-route-7: 211 cells added (22 flops on the DSP west chain) 23 removed 0 moved; 373 nets rerouted; 0 router violations; internal setup +65.4 ps at SS on the new count; slack misses only at the converter ports (tool rows); whole sign-off in the release 1.3 run; runs/eco-1.rst
synth-g10,tiadc_lane,synth,2.0,,,,,4656,first synthesis at 800 ps (SPEED_GRADE=10); 29501 cells; synthesis estimate; runs/grade10-first.rst
synth-g10,tiadc_top,synth,-19.0,,,,,14028,first synthesis at 800 ps; 27534 cells; synthesis estimate at dsp_valid[0]; runs/grade10-first.rst
g10-1,tiadc_lane,5_1_grt,16.0,0.0,10.2,0,,,first layout at 800 ps; release 1.3 RTL and floorplan; runs/grade10-first.rst
g10-1,tiadc_lane,6_final,28.0,0.0,9.0,0,0,,sign-off timing at 800 ps (tiadc_lane_10g): func_hi SS +28.0 ps; at 889 ps +90.5 ps; runs/grade10-first.rst
g10-1,tiadc_top,5_1_grt,8.5,0.0,10.0,0,,,first top layout at 800 ps; u_dsp_regs.hold sets setup; runs/grade10-first.rst
g10-1,tiadc_top,6_final,-100.0,,-221.8,0,0,,sign-off timing at 800 ps: own paths +38.1 ps; misses only at the converter ports (tool rows); 1485 hold buffers, 178 on FIFO pointer synchronisers; runs/grade10-first.rst
release-2.0,tiadc_lane,6_final,28.0,0.0,9.0,0,0,5498,release run at both grades; SIGNOFF FAIL on rtl (tool row) and at 10 GS/s power and ir (locked bench at 0.8 ns); 1.125 GHz setup +90.5 ps; runs/release-2.0.rst
release-2.0,tiadc_top,6_final,-100.0,,-221.8,0,0,8095,release run at both grades; own paths +47.6 ps (10 GS/s) +136.5 ps (1.125 GHz); misses at the converter ports (tool rows) and levels; hold buffers 1119 (none on FIFO pointer synchronisers); runs/release-2.0.rst
release-2.1,tiadc_lane,6_final,26.1,0.0,8.3,0,0,5521,release run at both grades; rate/enable mend; SIGNOFF PASS at 1.125 GHz (setup +67.9 ps); OPEN at 10 GS/s on power and ir; runs/release-2.1.rst
release-2.1,tiadc_top,6_final,-139.3,,-242.9,0,0,8186,release run at both grades; own paths +46.6 ps (10 GS/s) +132.8 ps (1.125 GHz); FAIL on slew at 37 scan-enable pins and a stale levels row; converter-port tool rows; hold buffers 964; runs/release-2.1.rst
release-2.2,tiadc_lane,6_final,26.1,0.0,8.3,0,0,5521,release run at both grades; lane as release 2.1 (same DEF); SIGNOFF PASS at 1.125 GHz; OPEN at 10 GS/s on power and ir; runs/release-2.2.rst
release-2.2,tiadc_top,6_final,-139.3,,-242.9,0,0,8127,release run at both grades; scan_en/test_mode slew repair, lane crossings bounded less the lane insertion, copied test multiplexers on their root's scan branch; SIGNOFF OPEN at both grades (converter-port tool rows; power/ir/levels at 10 GS/s); own setup +16.6 ps (10 GS/s) +102.8 ps (1.125 GHz); hold buffers 872; runs/release-2.2.rst
