# ------------------------------------------------------------------------------
# unknown.def  Hold buffer between registers of no known block
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 3 ;
- u_spare.flag$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 21600 ) N ;
- u_spare.copy$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 22000 21600 ) N ;
- hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 21000 24300 ) N ;
END COMPONENTS
NETS 2 ;
- flag_q ( u_spare.flag$_DFF_P_ QN ) ( hold1 A ) ;
- flag_hold ( hold1 Y ) ( u_spare.copy$_DFF_P_ D ) ;
END NETS
END DESIGN
