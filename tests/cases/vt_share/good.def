# ----------------------------------------------------------------------------
# good.def  Small placed design within every Vt rule
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 5 ;
- u_clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
- u_nand NAND2x1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
- u_tap TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- d + NET d + DIRECTION INPUT + USE SIGNAL ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( u_clock_buffer A ) + USE CLOCK ;
- clk_buffered ( u_clock_buffer Y ) ( u_flop CLK ) + USE CLOCK ;
- d ( PIN d ) ( u_inv A ) ( u_nand A ) ;
- inverted ( u_inv Y ) ( u_nand B ) ;
- gated ( u_nand Y ) ( u_flop D ) ;
- q ( u_flop QN ) ( PIN q ) ;
END NETS
END DESIGN
