VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eis_warp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3620 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 147570 FS DO 3620 BY 1 STEP 54 0 ;
TRACKS X 16 DO 3125 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2343 STEP 64 LAYER M6 ;
TRACKS X 12 DO 4166 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 3125 STEP 48 LAYER M4 ;
COMPONENTS 22 ;
    - u_line_cache.u_bank_0_0.u_macro fakeram_256x64 + FIXED ( 40000 60000 ) N ;
    - u_line_cache.u_bank_0_1.u_macro fakeram_256x64 + FIXED ( 40000 103200 ) N ;
    - u_line_cache.u_bank_0_2.u_macro fakeram_256x64 + FIXED ( 62000 60000 ) N ;
    - u_line_cache.u_bank_0_3.u_macro fakeram_256x64 + FIXED ( 62000 103000 ) N ;
    - u_line_cache.u_bank_1_0.u_macro fakeram_256x64 + FIXED ( 80000 60000 ) N ;
    - u_line_cache.u_bank_1_1.u_macro fakeram_256x64 + FIXED ( 80000 103200 ) N ;
    - u_line_cache.u_bank_1_2.u_macro fakeram_256x64 + FIXED ( 102000 60000 ) N ;
    - u_line_cache.u_bank_1_3.u_macro fakeram_256x64 + FIXED ( 102000 103000 ) N ;
    - u_line_cache.u_bank_2_0.u_macro fakeram_256x64 + FIXED ( 120000 60000 ) N ;
    - u_line_cache.u_bank_2_1.u_macro fakeram_256x64 + FIXED ( 120000 103200 ) N ;
    - u_line_cache.u_bank_2_2.u_macro fakeram_256x64 + FIXED ( 142000 60000 ) N ;
    - u_line_cache.u_bank_2_3.u_macro fakeram_256x64 + FIXED ( 142000 103000 ) N ;
    - u_line_cache.u_bank_3_0.u_macro fakeram_256x64 + FIXED ( 160000 60000 ) N ;
    - u_line_cache.u_bank_3_1.u_macro fakeram_256x64 + FIXED ( 160000 103200 ) N ;
    - u_line_cache.u_bank_3_2.u_macro fakeram_256x64 + FIXED ( 182000 60000 ) N ;
    - u_line_cache.u_bank_3_3.u_macro fakeram_256x64 + FIXED ( 182000 103000 ) E ;
    - u_matrix_table.u_table.u_macro fakeram7_64x256 + FIXED ( 2160 100000 ) N ;
    - ring_flop SDFHx1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - core_flop SDFHx1_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
    - wide_gate AO222x2_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
    - neighbour INVx1_ASAP7_75t_L + PLACED ( 30648 2160 ) N ;
    - near_macro INVx1_ASAP7_75t_L + PLACED ( 39500 60000 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100000 42 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42 80000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42 70000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + FIXED ( 199958 61000 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42 10000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -70000 ) ( 60 70000 )
        + FIXED ( 100000 75000 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 0 ) ( 200000 32 ) ;
END BLOCKAGES
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( ring_flop SI ) + USE SIGNAL ;
    - chain_0 ( ring_flop QN ) ( core_flop SI ) + USE SIGNAL ;
    - chain_1 ( core_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( ring_flop CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( ring_flop SE ) ( core_flop SE ) + USE SIGNAL ;
END NETS
END DESIGN
