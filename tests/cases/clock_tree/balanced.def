# ----------------------------------------------------------------------------
# balanced.def  Clock switch output driving two flops and out_clk
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 4 ;
- u_clock_switch.u_test_mux.u_mode_inv INVx2_ASAP7_75t_L + PLACED ( 16000 10800 ) N ;
- u_clock_switch.u_test_mux.u_mux AO22x2_ASAP7_75t_L + PLACED ( 20000 10800 ) N ;
- u_flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 21600 ) N ;
- u_flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 21600 ) N ;
END COMPONENTS
PINS 7 ;
- clk_hi + NET clk_hi + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 0 ) N ;
- scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 10000 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 12000 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 20000 ) N ;
- q_a + NET q_a + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 60000 20000 ) N ;
- q_b + NET q_b + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 60000 30000 ) N ;
- out_clk + NET clk + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 21000 60000 ) N ;
END PINS
NETS 8 ;
- clk_hi ( PIN clk_hi ) ( u_clock_switch.u_test_mux.u_mux A1 ) + USE CLOCK ;
- scan_clk ( PIN scan_clk ) ( u_clock_switch.u_test_mux.u_mux B1 ) + USE CLOCK ;
- test_mode ( PIN test_mode ) ( u_clock_switch.u_test_mux.u_mode_inv A ) ( u_clock_switch.u_test_mux.u_mux B2 ) ;
- functional ( u_clock_switch.u_test_mux.u_mode_inv Y ) ( u_clock_switch.u_test_mux.u_mux A2 ) ;
- clk ( u_clock_switch.u_test_mux.u_mux Y ) ( u_flop_a CLK ) ( u_flop_b CLK ) ( PIN out_clk ) + USE CLOCK ;
- d ( PIN d ) ( u_flop_a D ) ( u_flop_b D ) ;
- q_a ( u_flop_a QN ) ( PIN q_a ) ;
- q_b ( u_flop_b QN ) ( PIN q_b ) ;
END NETS
END DESIGN
