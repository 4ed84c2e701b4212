# ----------------------------------------------------------------------------
# no_switch.def  Two flops and out_clk on the clock port, no switch
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 2 ;
- u_flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 21600 ) N ;
- u_flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 21600 ) N ;
END COMPONENTS
PINS 5 ;
- clk_hi + NET clk_hi + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 0 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 20000 ) N ;
- q_a + NET q_a + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 60000 20000 ) N ;
- q_b + NET q_b + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 60000 30000 ) N ;
- out_clk + NET clk_hi + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 21000 60000 ) N ;
END PINS
NETS 4 ;
- clk_hi ( PIN clk_hi ) ( u_flop_a CLK ) ( u_flop_b CLK ) ( PIN out_clk ) + USE CLOCK ;
- d ( PIN d ) ( u_flop_a D ) ( u_flop_b D ) ;
- q_a ( u_flop_a QN ) ( PIN q_a ) ;
- q_b ( u_flop_b QN ) ( PIN q_b ) ;
END NETS
END DESIGN
