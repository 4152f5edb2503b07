VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN meb_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1230720 1534680 ) ;
ROW ROW_0 CoreSite 3840 3780 FS DO 2548 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 3840 1526900 N DO 2548 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_bank0_lo.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 21120 1294910 ) N ;
    - u_bank0_hi.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 806930 1294910 ) FS ;
    - u_bank1_lo.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 21120 875140 ) FS ;
    - u_bank1_hi.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 806930 875140 ) W ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 600000 400000 ) N ;
    - second sg13g2_sdfrbpq_1 + PLACED ( 720000 1280000 ) N ;
    - loose sg13g2_sdfrbpq_1 + PLACED ( 300000 200000 ) N ;
END COMPONENTS
PINS 6 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 77280 360 ) N ;
    - adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 72480 1534320 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 720000 1533680 ) N ;
    - scan_out[0] + NET chain_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 730000 1534320 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 1000 700000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -3000 -10000 ) ( 3000 10000 )
        + FIXED ( 60000 10000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - link ( first Q ) ( second SCD ) + USE SIGNAL ;
    - chain_end ( PIN scan_out[0] ) ( second Q ) + USE SIGNAL ;
END NETS
END DESIGN
