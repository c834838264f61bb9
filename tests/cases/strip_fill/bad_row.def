VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strip_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 26000 12000 ) ;
ROW ROW_0 unit 1000 1000 N DO 2 BY 1 STEP 1000 0 ;
ROW ROW_1 unit 5000 1000 N DO 3 BY 1 STEP 1000 0 ;
ROW ROW_2 unit 10000 1000 N DO 15 BY 1 STEP 1000 0 ;
ROW ROW_3 unit 1000 2000 FS DO 2 BY 1 STEP 1000 0 ;
ROW ROW_4 unit 5000 2000 FS DO 3 BY 1 STEP 1000 0 ;
ROW ROW_5 unit 10000 2000 FS DO 1 BY 1 STEP 1000 0 ;
ROW ROW_6 unit 22000 2000 FS DO 3 BY 1 STEP 1000 0 ;
ROW ROW_7 unit 1000 3000 N DO 2 BY 1 STEP 1000 0 ;
ROW ROW_8 unit 5000 3000 N DO 3 BY 1 STEP 1000 0 ;
ROW ROW_9 unit 10000 3000 N DO 1 BY 1 STEP 1000 0 ;
ROW ROW_10 unit 22000 3000 N DO 3 BY 1 STEP 1000 0 ;
ROW ROW_11 unit 1000 4000 FS DO 2 BY 1 STEP 1000 0 ;
ROW ROW_12 unit 5000 4000 FS DO 3 BY 1 STEP 1000 0 ;
ROW ROW_13 unit 10000 4000 FS DO 1 BY 1 STEP 1000 0 ;
ROW ROW_14 unit 22000 4000 FS DO 3 BY 1 STEP 1000 0 ;
ROW ROW_15 unit 1000 5000 N DO 24 BY 1 STEP 1000 ;
ROW ROW_16 unit 1000 6000 FS DO 24 BY 1 STEP 1000 0 ;
ROW ROW_17 unit 1000 7000 N DO 2 BY 1 STEP 1000 0 ;
ROW ROW_18 unit 5000 7000 N DO 3 BY 1 STEP 1000 0 ;
ROW ROW_19 unit 10000 7000 N DO 1 BY 1 STEP 1000 0 ;
ROW ROW_20 unit 22000 7000 N DO 3 BY 1 STEP 1000 0 ;
ROW ROW_21 unit 1000 8000 FS DO 2 BY 1 STEP 1000 0 ;
ROW ROW_22 unit 5000 8000 FS DO 3 BY 1 STEP 1000 0 ;
ROW ROW_23 unit 10000 8000 FS DO 1 BY 1 STEP 1000 0 ;
ROW ROW_24 unit 22000 8000 FS DO 3 BY 1 STEP 1000 0 ;
ROW ROW_25 unit 1000 9000 N DO 2 BY 1 STEP 1000 0 ;
ROW ROW_26 unit 5000 9000 N DO 3 BY 1 STEP 1000 0 ;
ROW ROW_27 unit 10000 9000 N DO 1 BY 1 STEP 1000 0 ;
ROW ROW_28 unit 22000 9000 N DO 3 BY 1 STEP 1000 0 ;
ROW ROW_29 unit 1000 10000 FS DO 2 BY 1 STEP 1000 0 ;
ROW ROW_30 unit 5000 10000 FS DO 3 BY 1 STEP 1000 0 ;
ROW ROW_31 unit 10000 10000 FS DO 15 BY 1 STEP 1000 0 ;
COMPONENTS 27 ;
    - gen_column\[0\].u_tile_south lrf_tile + FIXED ( 11000 2000 ) N ;
    - gen_column\[1\].u_tile_south lrf_tile + FIXED ( 17000 2000 ) N ;
    - gen_column\[0\].u_tile_north lrf_tile + FIXED ( 11000 7000 ) FS ;
    - gen_column\[1\].u_tile_north lrf_tile + FIXED ( 17000 7000 ) FS ;
    - u_position_even fakeram_small + FIXED ( 3000 1000 ) S ;
    - u_position_odd fakeram_small + FIXED ( 3000 7000 ) FN ;
    - u_force_even fakeram_small + FIXED ( 8000 1000 ) FS ;
    - u_force_odd fakeram_small + FIXED ( 8000 7000 ) N ;
    - port_a BUFx2_ASAP7_75t_L + PLACED ( 1000 3000 ) N ;
    - port_b BUFx2_ASAP7_75t_L + PLACED ( 2000 3000 ) N ;
    - gap_a BUFx2_ASAP7_75t_L + PLACED ( 3000 5000 ) N ;
    - logic_a BUFx2_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - logic_b BUFx2_ASAP7_75t_L + PLACED ( 6000 1000 ) N ;
    - logic_c BUFx2_ASAP7_75t_L + SOURCE TIMING
      + PLACED ( 7000 2000 ) FS ;
    - force_a BUFx2_ASAP7_75t_L + PLACED ( 10000 2000 ) FS ;
    - south_a BUFx2_ASAP7_75t_L + PLACED ( 12000 1000 ) N ;
    - south_b BUFx2_ASAP7_75t_L + PLACED ( 18000 1000 ) N ;
    - spine_a BUFx2_ASAP7_75t_L + PLACED ( 12000 5000 ) N ;
    - spine_b BUFx2_ASAP7_75t_L + PLACED ( 13000 5000 ) N ;
    - spine_c BUFx2_ASAP7_75t_L + PLACED ( 14000 6000 ) FS ;
    - spine_d BUFx2_ASAP7_75t_L + PLACED ( 20000 6000 ) FS ;
    - north_a BUFx2_ASAP7_75t_L + PLACED ( 15000 10000 ) FS ;
    - east_a BUFx2_ASAP7_75t_L + PLACED ( 22000 3000 ) N ;
    - east_b BUFx2_ASAP7_75t_L + PLACED ( 23000 4000 ) FS ;
    - tap_a TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1000 1000 ) N ;
    - tie_a TIEHIx1_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - east_c BUFx2_ASAP7_75t_L + PLACED ( 24000 9000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
