# ----------------------------------------------------------------------------
# buffer_chain.def  Two flops, one behind a buffer chain
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 14 ;
- u_flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 21600 ) N ;
- u_flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 21600 ) N ;
- u_delay_0 BUFx2_ASAP7_75t_L + PLACED ( 2000 10800 ) N ;
- u_delay_1 BUFx2_ASAP7_75t_L + PLACED ( 6000 10800 ) N ;
- u_delay_2 BUFx2_ASAP7_75t_L + PLACED ( 10000 10800 ) N ;
- u_delay_3 BUFx2_ASAP7_75t_L + PLACED ( 14000 10800 ) N ;
- u_delay_4 BUFx2_ASAP7_75t_L + PLACED ( 18000 10800 ) N ;
- u_delay_5 BUFx2_ASAP7_75t_L + PLACED ( 22000 10800 ) N ;
- u_delay_6 BUFx2_ASAP7_75t_L + PLACED ( 26000 10800 ) N ;
- u_delay_7 BUFx2_ASAP7_75t_L + PLACED ( 30000 10800 ) N ;
- u_delay_8 BUFx2_ASAP7_75t_L + PLACED ( 34000 10800 ) N ;
- u_delay_9 BUFx2_ASAP7_75t_L + PLACED ( 38000 10800 ) N ;
- u_delay_10 BUFx2_ASAP7_75t_L + PLACED ( 42000 10800 ) N ;
- u_delay_11 BUFx2_ASAP7_75t_L + PLACED ( 46000 10800 ) N ;
END COMPONENTS
PINS 4 ;
- clk_hi + NET clk_hi + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 0 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 20000 ) N ;
- q_a + NET q_a + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 60000 20000 ) N ;
- q_b + NET q_b + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 60000 30000 ) N ;
END PINS
NETS 16 ;
- clk_hi ( PIN clk_hi ) ( u_flop_a CLK ) ( u_delay_0 A ) + USE CLOCK ;
- delay_0 ( u_delay_0 Y ) ( u_delay_1 A ) + USE CLOCK ;
- delay_1 ( u_delay_1 Y ) ( u_delay_2 A ) + USE CLOCK ;
- delay_2 ( u_delay_2 Y ) ( u_delay_3 A ) + USE CLOCK ;
- delay_3 ( u_delay_3 Y ) ( u_delay_4 A ) + USE CLOCK ;
- delay_4 ( u_delay_4 Y ) ( u_delay_5 A ) + USE CLOCK ;
- delay_5 ( u_delay_5 Y ) ( u_delay_6 A ) + USE CLOCK ;
- delay_6 ( u_delay_6 Y ) ( u_delay_7 A ) + USE CLOCK ;
- delay_7 ( u_delay_7 Y ) ( u_delay_8 A ) + USE CLOCK ;
- delay_8 ( u_delay_8 Y ) ( u_delay_9 A ) + USE CLOCK ;
- delay_9 ( u_delay_9 Y ) ( u_delay_10 A ) + USE CLOCK ;
- delay_10 ( u_delay_10 Y ) ( u_delay_11 A ) + USE CLOCK ;
- delay_11 ( u_delay_11 Y ) ( u_flop_b CLK ) + USE CLOCK ;
- d ( PIN d ) ( u_flop_a D ) ( u_flop_b D ) ;
- q_a ( u_flop_a QN ) ( PIN q_a ) ;
- q_b ( u_flop_b QN ) ( PIN q_b ) ;
END NETS
END DESIGN
