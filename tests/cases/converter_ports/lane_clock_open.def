# ------------------------------------------------------------------------------
# lane_clock_open.def  Lane whose clk_lo pin reaches no cell
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiadc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 20000 ) ;
COMPONENTS 10 ;
    - input0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 864 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1890 1080 ) N ;
    - output0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6912 1080 ) N ;
    - output1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7884 1080 ) N ;
    - u_clock_switch.u_gate_a.u_icg ICGx2_ASAP7_75t_L + PLACED ( 3888 5400 ) N ;
    - u_clock_switch.u_gate_b.u_icg ICGx2_ASAP7_75t_L + PLACED ( 4968 5400 ) N ;
    - clk_hi_flops_buffer BUFx4_ASAP7_75t_L + PLACED ( 3888 5940 ) FS ;
    - clk_lo_flops_buffer BUFx4_ASAP7_75t_L + PLACED ( 4968 5940 ) FS ;
    - u_sample\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 8100 ) N ;
    - u_sample\[1\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 8100 ) N ;
END COMPONENTS
PINS 7 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 1000 144 ) N ;
    - adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 2000 144 ) N ;
    - clk_hi + NET clk_hi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 4000 144 ) N ;
    - clk_lo + NET clk_lo + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 5000 144 ) N ;
    - adc_index[0] + NET adc_index[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 7000 144 ) N ;
    - adc_trim[0] + NET adc_trim[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 8000 144 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 5000 19856 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 ) ;
END SPECIALNETS
NETS 11 ;
    - adc_data[0] ( PIN adc_data[0] ) ( input0 A ) + USE SIGNAL
      + ROUTED M5 ( 1000 12 ) ( * 1188 )
      NEW M4 ( 1000 1188 ) ( 918 * )
      NEW M4 ( 1000 1188 ) VIA45 ;
    - adc_data[1] ( PIN adc_data[1] ) ( input1 A ) + USE SIGNAL ;
    - adc_index[0] ( PIN adc_index[0] ) ( output0 Y ) + USE SIGNAL ;
    - adc_trim[0] ( PIN adc_trim[0] ) ( output1 Y ) + USE SIGNAL ;
    - clk_hi ( PIN clk_hi ) ( u_clock_switch.u_gate_a.u_icg CLK ) ( clk_hi_flops_buffer A ) + USE CLOCK ;
    - clk_lo ( PIN clk_lo ) + USE CLOCK ;
    - data_buffered\[0\] ( input0 Y ) ( u_sample\[0\] D ) + USE SIGNAL ;
    - data_buffered\[1\] ( input1 Y ) ( u_sample\[1\] D ) + USE SIGNAL ;
    - index_next ( u_sample\[0\] QN ) ( output0 A ) + USE SIGNAL ;
    - trim_next ( u_sample\[1\] QN ) ( output1 A ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( u_sample\[1\] QN ) + USE SIGNAL ;
END NETS
END DESIGN
