# ------------------------------------------------------------------------------
# chain_lockup.def  Lane layout whose chain passes a lockup latch
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiadc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 63720 147690 ) ;
PINS 17 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 36 ) + PLACED ( 5000 0 ) N ;
    - adc_data[12] + NET adc_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 36 ) + PLACED ( 10000 0 ) N ;
    - adc_data[24] + NET adc_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 36 ) + PLACED ( 15000 0 ) N ;
    - adc_data[36] + NET adc_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 36 ) + PLACED ( 20000 0 ) N ;
    - adc_data[48] + NET adc_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 36 ) + PLACED ( 25000 0 ) N ;
    - adc_data[60] + NET adc_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 36 ) + PLACED ( 30000 0 ) N ;
    - adc_data[72] + NET adc_data[72] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 36 ) + PLACED ( 35000 0 ) N ;
    - adc_data[84] + NET adc_data[84] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 36 ) + PLACED ( 40000 0 ) N ;
    - adc_data[96] + NET adc_data[96] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 36 ) + PLACED ( 45000 0 ) N ;
    - adc_data[108] + NET adc_data[108] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 36 ) + PLACED ( 50000 0 ) N ;
    - clk_hi + NET clk_hi + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 36 ) + PLACED ( 30240 0 ) N ;
    - clk_lo + NET clk_lo + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 36 ) + PLACED ( 33480 0 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -9 0 ) ( 9 36 ) + PLACED ( 10000 147690 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -9 0 ) ( 9 36 ) + PLACED ( 20000 147690 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -9 0 ) ( 9 36 ) + PLACED ( 30000 147690 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -9 0 ) ( 9 36 ) + PLACED ( 40000 147690 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -16 -144 ) ( 16 144 ) + FIXED ( 0 73800 ) N ;
END PINS
COMPONENTS 6 ;
    - u_sync DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_shift SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_scan_in_buffer BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_chain\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_chain\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - scan_lockup_0_0 DLLx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
END COMPONENTS
NETS 7 ;
    - clk_hi ( PIN clk_hi ) ( u_sync CLK ) + USE SIGNAL ;
    - clk_root ( u_shift CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan_in_buffer A ) + USE SIGNAL ;
    - chain_in ( u_scan_in_buffer Y ) ( u_chain\[0\] SI ) + USE SIGNAL ;
    - chain_q0 ( u_chain\[0\] QN ) ( u_shift D ) ( scan_lockup_0_0 D ) + USE SIGNAL ;
    - scan_lockup_0_0_q ( scan_lockup_0_0 Q ) ( u_chain\[1\] SI ) + USE SIGNAL ;
    - scan_out[0] ( u_chain\[1\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
