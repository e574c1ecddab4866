VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tree_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - clkbuf_0_clk BUFx24_ASAP7_75t_SL + PLACED ( 9000 18000 ) N ;
    - clkbuf_1_0_clk BUFx8_ASAP7_75t_SL + PLACED ( 4000 10000 ) N ;
    - clkbuf_1_1_clk BUFx8_ASAP7_75t_SL + PLACED ( 14000 10000 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 14000 12000 ) N ;
    - reg_a SDFHx1_ASAP7_75t_R + PLACED ( 2000 6000 ) N ;
    - reg_b SDFHx1_ASAP7_75t_R + PLACED ( 6000 6000 ) N ;
    - reg_c SDFHx1_ASAP7_75t_R + PLACED ( 12000 6000 ) N ;
    - reg_d SDFHx1_ASAP7_75t_R + PLACED ( 16000 6000 ) N ;
    - logic_a NAND2xp5_ASAP7_75t_R + PLACED ( 4000 4000 ) N ;
    - logic_b INVx1_ASAP7_75t_R + PLACED ( 14000 4000 ) N ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 19958 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11000 19958 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 5000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_root ( clkbuf_0_clk Y ) ( clkbuf_1_0_clk A ) ( clkbuf_1_1_clk A ) + USE CLOCK ;
    - clk_west ( clkbuf_1_0_clk Y ) ( reg_a CLK ) ( reg_b CLK ) + USE CLOCK ;
    - clk_east ( clkbuf_1_1_clk Y ) ( u_gate CLK ) ( reg_c CLK ) + USE CLOCK ;
    - clk_gated ( u_gate GCLK ) ( reg_d CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_gate ENA ) ( logic_a A ) + USE SIGNAL ;
    - data_a ( reg_a QN ) ( logic_a B ) + USE SIGNAL ;
    - data_b ( logic_a Y ) ( logic_b A ) ( reg_b D ) ( reg_c D ) ( reg_d D ) + USE SIGNAL ;
    - out ( PIN out ) ( logic_b Y ) + USE SIGNAL ;
END NETS
END DESIGN
