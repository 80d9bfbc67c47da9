VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eis_warp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 370 BY 1 STEP 54 0 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
TRACKS X 60 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
COMPONENTS 4 ;
    - tree_buffer BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - leaf_flop SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - wide_gate AO32x1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - abutting_inverter INVx1_ASAP7_75t_L + PLACED ( 11232 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 42 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( tree_buffer A )
      + ROUTED M4 ( 1000 42 ) ( 1000 1200 ) + USE CLOCK ;
    - clock_leaf ( tree_buffer Y ) ( leaf_flop CLK )
      + ROUTED M2 ( 1300 1200 ) ( 5500 * ) + USE CLOCK ;
    - data ( leaf_flop QN ) ( wide_gate A1 )
      + ROUTED M6 ( 2000 16 ) ( 9000 16 )
      NEW M7 ( 272 500 ) ( 272 3000 ) ;
END NETS
END DESIGN
