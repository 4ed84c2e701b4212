# ------------------------------------------------------------------------------
# good.def  One or two hold buffers on each interface
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 28 ;
- u_lane0 tiadc_lane + PLACED ( 0 0 ) N ;
- g_align\[0\].u_fifo.g_entry\[0\].stored\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 21600 ) N ;
- g_align\[0\].u_fifo.g_entry\[1\].stored\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 22000 21600 ) N ;
- g_align\[0\].u_fifo.u_start_sync.meta\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 24000 21600 ) N ;
- g_align\[0\].u_fifo.read_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 26000 21600 ) N ;
- g_align\[0\].u_ctrl.start$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 28000 21600 ) N ;
- u_dsp_out.dsp_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 30000 21600 ) N ;
- u_dsp_regs.rate_lo$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 32000 21600 ) N ;
- u_apb.prdata\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 34000 21600 ) N ;
- u_capture.word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 36000 21600 ) N ;
- u_capture.status\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 38000 21600 ) N ;
- scan_lockup_32_0 DLLx1_ASAP7_75t_L + PLACED ( 40000 21600 ) N ;
- _100_ AND2x2_ASAP7_75t_R + PLACED ( 42000 21600 ) N ;
- rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 44000 21600 ) N ;
- hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 20000 24300 ) N ;
- hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 21000 24300 ) N ;
- hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 22000 24300 ) N ;
- hold4 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 23000 24300 ) N ;
- hold5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 24000 24300 ) N ;
- hold6 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 25000 24300 ) N ;
- hold7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 26000 24300 ) N ;
- hold8 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 27000 24300 ) N ;
- hold9 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 28000 24300 ) N ;
- hold10 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 29000 24300 ) N ;
- hold11 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30000 24300 ) N ;
- hold12 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 31000 24300 ) N ;
- hold13 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 32000 24300 ) N ;
- hold14 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 33000 24300 ) N ;
END COMPONENTS
PINS 5 ;
- adc0_data[0] + NET adc0_data[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 0 ) N ;
- scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 30000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 40000 ) N ;
- prdata[0] + NET prdata[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 50000 ) N ;
- dsp_data[0] + NET dsp_data[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 30000 60000 ) N ;
END PINS
NETS 29 ;
- lane_data ( u_lane0 out_data[0] ) ( hold1 A ) ;
- lane_data_hold1 ( hold1 Y ) ( hold2 A ) ;
- lane_data_hold2 ( hold2 Y ) ( g_align\[0\].u_fifo.g_entry\[0\].stored\[0\]$_DFF_P_ D ) ( g_align\[0\].u_fifo.g_entry\[1\].stored\[0\]$_DFF_P_ D ) ;
- adc0_data[0] ( PIN adc0_data[0] ) ( hold3 A ) ;
- adc_data_hold ( hold3 Y ) ( u_lane0 adc_data[0] ) ;
- entry0 ( g_align\[0\].u_fifo.g_entry\[0\].stored\[0\]$_DFF_P_ QN ) ( hold4 A ) ( hold14 A ) ;
- entry0_hold ( hold4 Y ) ( _100_ A ) ;
- entry1 ( g_align\[0\].u_fifo.g_entry\[1\].stored\[0\]$_DFF_P_ QN ) ( _100_ B ) ;
- read_word ( _100_ Y ) ( g_align\[0\].u_fifo.read_data\[0\]$_DFF_P_ D ) ;
- read_data ( g_align\[0\].u_fifo.read_data\[0\]$_DFF_P_ QN ) ( hold5 A ) ( scan_lockup_32_0 D ) ;
- read_data_hold ( hold5 Y ) ( u_dsp_out.dsp_data\[0\]$_DFF_P_ D ) ;
- dsp_data_q ( u_dsp_out.dsp_data\[0\]$_DFF_P_ QN ) ( hold6 A ) ;
- dsp_data[0] ( PIN dsp_data[0] ) ( hold6 Y ) ;
- prdata_q ( u_apb.prdata\[0\]$_DFF_P_ QN ) ( hold7 A ) ;
- prdata_hold ( hold7 Y ) ( rebuffer1 A ) ;
- prdata[0] ( PIN prdata[0] ) ( rebuffer1 Y ) ;
- word_q ( u_capture.word\[0\]$_DFF_P_ QN ) ( hold8 A ) ;
- word_hold ( hold8 Y ) ( u_capture.status\[0\]$_DFF_P_ D ) ;
- scan_in[32] ( PIN scan_in[32] ) ( hold9 A ) ;
- scan_in_hold ( hold9 Y ) ( g_align\[0\].u_fifo.g_entry\[0\].stored\[0\]$_DFF_P_ SI ) ;
- lockup_q ( scan_lockup_32_0 Q ) ( hold10 A ) ;
- lockup_hold ( hold10 Y ) ( g_align\[0\].u_fifo.g_entry\[1\].stored\[0\]$_DFF_P_ SI ) ;
- lane_scan ( u_lane0 scan_out[0] ) ( hold11 A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( hold11 Y ) ;
- start_q ( g_align\[0\].u_ctrl.start$_DFF_P_ QN ) ( hold12 A ) ;
- start_hold ( hold12 Y ) ( g_align\[0\].u_fifo.u_start_sync.meta\[0\]$_DFF_P_ D ) ;
- rate_q ( u_dsp_regs.rate_lo$_DFF_P_ QN ) ( hold13 A ) ;
- rate_hold ( hold13 Y ) ( u_lane0 rate_lo ) ;
- entry0_scan ( hold14 Y ) ( g_align\[0\].u_fifo.u_start_sync.meta\[0\]$_DFF_P_ SI ) ;
END NETS
END DESIGN
