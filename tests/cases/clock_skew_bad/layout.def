VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eis_warp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 1620 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1890 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 2430 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 2700 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 72 ;
    - clkbuf_west BUFx4_ASAP7_75t_L + PLACED ( 17280 1080 ) N ;
    - clkbuf_east BUFx4_ASAP7_75t_L + PLACED ( 17280 1620 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 9180 1080 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 12420 1080 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 15660 1080 ) N ;
    - flop_10 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - flop_11 SDFHx1_ASAP7_75t_L + PLACED ( 2700 1350 ) N ;
    - flop_12 SDFHx1_ASAP7_75t_L + PLACED ( 4320 1350 ) N ;
    - flop_13 SDFHx1_ASAP7_75t_L + PLACED ( 5940 1350 ) N ;
    - flop_14 SDFHx1_ASAP7_75t_L + PLACED ( 7560 1350 ) N ;
    - flop_15 SDFHx1_ASAP7_75t_L + PLACED ( 9180 1350 ) N ;
    - flop_16 SDFHx1_ASAP7_75t_L + PLACED ( 10800 1350 ) N ;
    - flop_17 SDFHx1_ASAP7_75t_L + PLACED ( 12420 1350 ) N ;
    - flop_18 SDFHx1_ASAP7_75t_L + PLACED ( 14040 1350 ) N ;
    - flop_19 SDFHx1_ASAP7_75t_L + PLACED ( 15660 1350 ) N ;
    - flop_20 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - flop_21 SDFHx1_ASAP7_75t_L + PLACED ( 2700 1620 ) N ;
    - flop_22 SDFHx1_ASAP7_75t_L + PLACED ( 4320 1620 ) N ;
    - flop_23 SDFHx1_ASAP7_75t_L + PLACED ( 5940 1620 ) N ;
    - flop_24 SDFHx1_ASAP7_75t_L + PLACED ( 7560 1620 ) N ;
    - flop_25 SDFHx1_ASAP7_75t_L + PLACED ( 9180 1620 ) N ;
    - flop_26 SDFHx1_ASAP7_75t_L + PLACED ( 10800 1620 ) N ;
    - flop_27 SDFHx1_ASAP7_75t_L + PLACED ( 12420 1620 ) N ;
    - flop_28 SDFHx1_ASAP7_75t_L + PLACED ( 14040 1620 ) N ;
    - flop_29 SDFHx1_ASAP7_75t_L + PLACED ( 15660 1620 ) N ;
    - flop_30 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - flop_31 SDFHx1_ASAP7_75t_L + PLACED ( 2700 1890 ) N ;
    - flop_32 SDFHx1_ASAP7_75t_L + PLACED ( 4320 1890 ) N ;
    - flop_33 SDFHx1_ASAP7_75t_L + PLACED ( 5940 1890 ) N ;
    - flop_34 SDFHx1_ASAP7_75t_L + PLACED ( 7560 1890 ) N ;
    - flop_35 SDFHx1_ASAP7_75t_L + PLACED ( 9180 1890 ) N ;
    - flop_36 SDFHx1_ASAP7_75t_L + PLACED ( 10800 1890 ) N ;
    - flop_37 SDFHx1_ASAP7_75t_L + PLACED ( 12420 1890 ) N ;
    - flop_38 SDFHx1_ASAP7_75t_L + PLACED ( 14040 1890 ) N ;
    - flop_39 SDFHx1_ASAP7_75t_L + PLACED ( 15660 1890 ) N ;
    - flop_40 SDFHx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - flop_41 SDFHx1_ASAP7_75t_L + PLACED ( 2700 2160 ) N ;
    - flop_42 SDFHx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - flop_43 SDFHx1_ASAP7_75t_L + PLACED ( 5940 2160 ) N ;
    - flop_44 SDFHx1_ASAP7_75t_L + PLACED ( 7560 2160 ) N ;
    - flop_45 SDFHx1_ASAP7_75t_L + PLACED ( 9180 2160 ) N ;
    - flop_46 SDFHx1_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
    - flop_47 SDFHx1_ASAP7_75t_L + PLACED ( 12420 2160 ) N ;
    - flop_48 SDFHx1_ASAP7_75t_L + PLACED ( 14040 2160 ) N ;
    - flop_49 SDFHx1_ASAP7_75t_L + PLACED ( 15660 2160 ) N ;
    - flop_50 SDFHx1_ASAP7_75t_L + PLACED ( 1080 2430 ) N ;
    - flop_51 SDFHx1_ASAP7_75t_L + PLACED ( 2700 2430 ) N ;
    - flop_52 SDFHx1_ASAP7_75t_L + PLACED ( 4320 2430 ) N ;
    - flop_53 SDFHx1_ASAP7_75t_L + PLACED ( 5940 2430 ) N ;
    - flop_54 SDFHx1_ASAP7_75t_L + PLACED ( 7560 2430 ) N ;
    - flop_55 SDFHx1_ASAP7_75t_L + PLACED ( 9180 2430 ) N ;
    - flop_56 SDFHx1_ASAP7_75t_L + PLACED ( 10800 2430 ) N ;
    - flop_57 SDFHx1_ASAP7_75t_L + PLACED ( 12420 2430 ) N ;
    - flop_58 SDFHx1_ASAP7_75t_L + PLACED ( 14040 2430 ) N ;
    - flop_59 SDFHx1_ASAP7_75t_L + PLACED ( 15660 2430 ) N ;
    - flop_60 SDFHx1_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
    - flop_61 SDFHx1_ASAP7_75t_L + PLACED ( 2700 2700 ) N ;
    - flop_62 SDFHx1_ASAP7_75t_L + PLACED ( 4320 2700 ) N ;
    - flop_63 SDFHx1_ASAP7_75t_L + PLACED ( 5940 2700 ) N ;
    - flop_64 SDFHx1_ASAP7_75t_L + PLACED ( 7560 2700 ) N ;
    - flop_65 SDFHx1_ASAP7_75t_L + PLACED ( 9180 2700 ) N ;
    - flop_66 SDFHx1_ASAP7_75t_L + PLACED ( 10800 2700 ) N ;
    - flop_67 SDFHx1_ASAP7_75t_L + PLACED ( 12420 2700 ) N ;
    - flop_68 SDFHx1_ASAP7_75t_L + PLACED ( 14040 2700 ) N ;
    - flop_69 SDFHx1_ASAP7_75t_L + PLACED ( 15660 2700 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 42 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( clkbuf_west A ) ( clkbuf_east A ) + USE CLOCK ;
    - clk_west ( clkbuf_west Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_13 CLK ) ( flop_14 CLK ) ( flop_20 CLK ) ( flop_21 CLK ) ( flop_22 CLK ) ( flop_23 CLK ) ( flop_24 CLK ) ( flop_30 CLK ) ( flop_31 CLK ) ( flop_32 CLK ) ( flop_33 CLK ) ( flop_34 CLK ) ( flop_40 CLK ) ( flop_41 CLK ) ( flop_42 CLK ) ( flop_43 CLK ) ( flop_44 CLK ) ( flop_50 CLK ) ( flop_51 CLK ) ( flop_52 CLK ) ( flop_53 CLK ) ( flop_54 CLK ) ( flop_60 CLK ) ( flop_61 CLK ) ( flop_62 CLK ) ( flop_63 CLK ) ( flop_64 CLK ) + USE CLOCK ;
    - clk_east ( clkbuf_east Y ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK ) ( flop_15 CLK ) ( flop_16 CLK ) ( flop_17 CLK ) ( flop_18 CLK ) ( flop_19 CLK ) ( flop_25 CLK ) ( flop_26 CLK ) ( flop_27 CLK ) ( flop_28 CLK ) ( flop_29 CLK ) ( flop_35 CLK ) ( flop_36 CLK ) ( flop_37 CLK ) ( flop_38 CLK ) ( flop_39 CLK ) ( flop_45 CLK ) ( flop_46 CLK ) ( flop_47 CLK ) ( flop_48 CLK ) ( flop_49 CLK ) ( flop_55 CLK ) ( flop_56 CLK ) ( flop_57 CLK ) ( flop_58 CLK ) ( flop_59 CLK ) ( flop_65 CLK ) ( flop_66 CLK ) ( flop_67 CLK ) ( flop_68 CLK ) ( flop_69 CLK ) + USE CLOCK ;
END NETS
END DESIGN
