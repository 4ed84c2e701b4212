# ------------------------------------------------------------------------------
# routed.def  Converter net with a wire and a via in the top
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiadc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 5 ;
    - u_lane0 tiadc_lane + FIXED ( 0 0 ) N ;
    - u_lane1 tiadc_lane + FIXED ( 12000 0 ) FN ;
    - g_align\[0\].u_valid DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 22140 ) N ;
    - u_dsp_buffer BUFx2_ASAP7_75t_R + PLACED ( 4860 28620 ) N ;
    - u_reset_sync.meta DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 25110 ) N ;
END COMPONENTS
PINS 14 ;
    - adc0_clk_hi + NET adc0_clk_hi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 4000 144 ) N ;
    - adc0_clk_lo + NET adc0_clk_lo + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( 5000 144 ) N ;
    - adc0_data[0] + NET adc0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 1000 144 ) N ;
    - adc0_data[1] + NET adc0_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 2000 144 ) N ;
    - adc0_index[0] + NET adc0_index[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 7000 144 ) N ;
    - adc0_trim[0] + NET adc0_trim[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 8000 144 ) N ;
    - adc1_clk_hi + NET adc1_clk_hi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 18000 144 ) N ;
    - adc1_clk_lo + NET adc1_clk_lo + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 17000 144 ) N ;
    - adc1_data[0] + NET adc1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 21000 144 ) N ;
    - adc1_data[1] + NET adc1_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 20000 144 ) N ;
    - adc1_index[0] + NET adc1_index[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 15000 144 ) N ;
    - adc1_trim[0] + NET adc1_trim[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 0 ) ( 24 288 )
        + FIXED ( 14012 288 ) S ;
    - adc_rst_n[0] + NET adc_rst_n[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 25000 ) N ;
    - dsp_valid[0] + NET dsp_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 5000 29856 ) N ;
END PINS
NETS 16 ;
    - adc0_clk_hi ( PIN adc0_clk_hi ) ( u_lane0 clk_hi ) + USE SIGNAL ;
    - adc0_clk_lo ( PIN adc0_clk_lo ) ( u_lane0 clk_lo ) + USE SIGNAL ;
    - adc0_data[0] ( PIN adc0_data[0] ) ( u_lane0 adc_data[0] ) + USE SIGNAL ;
    - adc0_data[1] ( PIN adc0_data[1] ) ( u_lane0 adc_data[1] ) + USE SIGNAL
      + ROUTED M5 ( 2000 144 ) ( * * ) ;
    - adc0_index[0] ( PIN adc0_index[0] ) ( u_lane0 adc_index[0] ) + USE SIGNAL ;
    - adc0_trim[0] ( PIN adc0_trim[0] ) ( u_lane0 adc_trim[0] ) + USE SIGNAL ;
    - adc1_clk_hi ( PIN adc1_clk_hi ) ( u_lane1 clk_hi ) + USE SIGNAL ;
    - adc1_clk_lo ( PIN adc1_clk_lo ) ( u_lane1 clk_lo ) + USE SIGNAL ;
    - adc1_data[0] ( PIN adc1_data[0] ) ( u_lane1 adc_data[0] ) + USE SIGNAL ;
    - adc1_data[1] ( PIN adc1_data[1] ) ( u_lane1 adc_data[1] ) + USE SIGNAL ;
    - adc1_index[0] ( PIN adc1_index[0] ) ( u_lane1 adc_index[0] ) + USE SIGNAL
      + ROUTED M5 ( 15000 144 ) ( * 1200 )
      NEW M4 ( 15000 1200 ) VIA45 ;
    - adc1_trim[0] ( PIN adc1_trim[0] ) ( u_lane1 adc_trim[0] ) + USE SIGNAL ;
    - adc_rst_n[0] ( PIN adc_rst_n[0] ) ( u_reset_sync.meta D ) + USE SIGNAL
      + ROUTED M4 ( 0 25000 ) ( 1100 * ) ;
    - lane_valid ( u_lane0 out_valid ) ( g_align\[0\].u_valid D ) + USE SIGNAL
      + ROUTED M5 ( 5000 19856 ) ( * 22200 ) ;
    - valid_aligned ( g_align\[0\].u_valid QN ) ( u_dsp_buffer A ) + USE SIGNAL ;
    - dsp_valid[0] ( PIN dsp_valid[0] ) ( u_dsp_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
