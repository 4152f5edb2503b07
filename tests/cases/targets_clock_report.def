VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN counter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;

ROW ROW_0 CoreSite 4800 3780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 100 BY 1 STEP 480 0 ;

COMPONENTS 5 ;
  - tie_high sg13g2_tiehi + PLACED ( 4800 3780 ) N ;
  - invert0 sg13g2_inv_1 + PLACED ( 9600 3780 ) N ;
  - carry1 sg13g2_xor2_1 + PLACED ( 14400 3780 ) N ;
  - bit0 sg13g2_dfrbpq_1 + PLACED ( 4800 7560 ) FS ;
  - bit1 sg13g2_dfrbpq_1 + PLACED ( 24000 7560 ) FS ;
END COMPONENTS

PINS 3 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal2 ( -70 0 ) ( 70 140 ) + PLACED ( 2160 0 ) N ;
  - count[0] + NET count[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER Metal2 ( -70 0 ) ( 70 140 ) + PLACED ( 10080 0 ) N ;
  - count[1] + NET count[1] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER Metal2 ( -70 0 ) ( 70 140 ) + PLACED ( 20160 0 ) N ;
END PINS

NETS 6 ;
  - clk ( PIN clk ) ( bit0 CLK ) ( bit1 CLK ) + USE CLOCK ;
  - count[0] ( PIN count[0] ) ( bit0 Q ) ( invert0 A ) ( carry1 A ) + USE SIGNAL ;
  - count[1] ( PIN count[1] ) ( bit1 Q ) ( carry1 B ) + USE SIGNAL ;
  - next0 ( invert0 Y ) ( bit0 D ) + USE SIGNAL ;
  - next1 ( carry1 X ) ( bit1 D ) + USE SIGNAL ;
  - high ( tie_high L_HI ) ( bit0 RESET_B ) ( bit1 RESET_B ) + USE SIGNAL ;
END NETS

END DESIGN
