# ------------------------------------------------------------------------------
# untimed.def  Cell named as a hold buffer but not from repair
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 3 ;
- u_lane0 tiadc_lane + PLACED ( 0 0 ) N ;
- g_align\[0\].u_fifo.g_entry\[0\].stored\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 21600 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 21000 24300 ) N ;
END COMPONENTS
NETS 2 ;
- lane_data ( u_lane0 out_data[0] ) ( hold1 A ) ;
- lane_data_hold ( hold1 Y ) ( g_align\[0\].u_fifo.g_entry\[0\].stored\[0\]$_DFF_P_ D ) ;
END NETS
END DESIGN
