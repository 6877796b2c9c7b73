VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_layout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - bank fakeram7_64x256 + FIXED ( 10000 2000 ) E ;
    - bank_b fakeram7_64x256 + FIXED ( 10000 60000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -12 ) ( 18 12 )
        + PLACED ( 18 10000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -12 ) ( 18 12 )
        + PLACED ( 18 12000 ) N ;
    - mac_tvalid + NET mac_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -12 ) ( 18 12 )
        + PLACED ( 18 20000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -16 ) ( 16 16 )
        + PLACED ( 59984 30000 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( out_buffer A ) + USE SIGNAL
      + ROUTED M7 ( 2500 1200 ) ( 2500 9000 ) ;
    - out_side ( out_buffer Y ) ( flop_b D ) + USE SIGNAL
      + ROUTED M3 ( 4200 1300 ) ( 4200 5000 ) ;
    - in_valid ( PIN in_valid ) ( flop_b SI ) + USE SIGNAL ;
END NETS
END DESIGN
