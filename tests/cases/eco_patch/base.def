VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - u_and AND2x2_ASAP7_75t_L + PLACED ( 5022 5400 ) N ;
    - r1 SDFHx1_ASAP7_75t_L + PLACED ( 6048 5400 ) N ;
    - r1_clone SDFHx1_ASAP7_75t_L + PLACED ( 6048 5670 ) FS ;
    - g1 ICGx1_ASAP7_75t_L + PLACED ( 8046 5940 ) N ;
    - r2 SDFHx1_ASAP7_75t_L + PLACED ( 9018 5400 ) N ;
    - u_y INVx1_ASAP7_75t_L + PLACED ( 12042 5670 ) FS ;
    - u_z INVx1_ASAP7_75t_L + PLACED ( 12042 5400 ) N ;
    - u_scan_out BUFx2_ASAP7_75t_L + PLACED ( 14040 5940 ) N ;
    - spare_g00_inv INVx1_ASAP7_75t_L + PLACED ( 6048 9180 ) N ;
    - spare_g00_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 6480 9180 ) N ;
    - spare_g00_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 7074 9180 ) N ;
    - spare_g00_and2 AND2x2_ASAP7_75t_L + PLACED ( 7668 9180 ) N ;
    - spare_g00_or2 OR2x2_ASAP7_75t_L + PLACED ( 8424 9180 ) N ;
    - spare_g00_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 9126 9180 ) N ;
    - spare_g00_xnor2 XNOR2x2_ASAP7_75t_L + PLACED ( 10206 9180 ) N ;
    - spare_g00_ao21 AO21x1_ASAP7_75t_L + PLACED ( 11286 9180 ) N ;
    - spare_g00_oa21 OA21x2_ASAP7_75t_L + PLACED ( 6048 9450 ) FS ;
    - spare_g00_flop SDFHx1_ASAP7_75t_L + PLACED ( 7020 9450 ) FS ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 9018 9450 ) FS ;
    - spare_g00_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 9504 9450 ) FS ;
    - spare_g00_buf0 BUFx2_ASAP7_75t_L + PLACED ( 9990 9450 ) FS ;
    - spare_g00_buf1 BUFx2_ASAP7_75t_L + PLACED ( 10530 9450 ) FS ;
    - spare_g00_buf2 BUFx2_ASAP7_75t_L + PLACED ( 11070 9450 ) FS ;
    - spare_g00_hb1 HB1xp67_ASAP7_75t_L + PLACED ( 11610 9450 ) FS ;
    - spare_g00_hb2 HB2xp67_ASAP7_75t_L + PLACED ( 12042 9450 ) FS ;
    - spare_g00_hb3 HB3xp67_ASAP7_75t_L + PLACED ( 6048 9720 ) N ;
    - spare_g00_hb4 HB4xp67_ASAP7_75t_L + PLACED ( 6750 9720 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 7000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 8000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 9000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 4000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 5000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 5500 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 6000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 16000 5500 ) N ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 16000 6000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 16000 9000 ) N ;
END PINS
END DESIGN
