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
COMPONENTS 31 ;
    - u_w0 AND4x1_ASAP7_75t_L + PLACED ( 13050 5400 ) N ;
    - u_w1 AND4x1_ASAP7_75t_L + PLACED ( 13050 5670 ) FS ;
    - u_w2 AND4x1_ASAP7_75t_L + PLACED ( 14526 5400 ) N ;
    - u_w3 AND4x1_ASAP7_75t_L + PLACED ( 14526 5670 ) FS ;
    - u_wn NAND4xp25_ASAP7_75t_L + PLACED ( 16002 5400 ) N ;
    - u_ma AND2x2_ASAP7_75t_L + PLACED ( 5022 5400 ) N ;
    - u_mc AND2x2_ASAP7_75t_L + PLACED ( 5022 5670 ) FS ;
    - u_rare XOR2x2_ASAP7_75t_L + PLACED ( 6048 5940 ) N ;
    - u_q BUFx2_ASAP7_75t_L + PLACED ( 12042 5940 ) N ;
    - r2 SDFHx1_ASAP7_75t_L + PLACED ( 9018 5400 ) N ;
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
PINS 24 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 4000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 4250 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 4500 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 4750 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 5000 ) N ;
    - w0 + NET w0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 5250 ) N ;
    - w1 + NET w1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 5500 ) N ;
    - w2 + NET w2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 5750 ) N ;
    - w3 + NET w3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 6000 ) N ;
    - w4 + NET w4 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 6250 ) N ;
    - w5 + NET w5 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 6500 ) N ;
    - w6 + NET w6 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 6750 ) N ;
    - w7 + NET w7 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 7000 ) N ;
    - w8 + NET w8 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 7250 ) N ;
    - w9 + NET w9 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 7500 ) N ;
    - w10 + NET w10 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 7750 ) N ;
    - w11 + NET w11 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 8000 ) N ;
    - w12 + NET w12 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 8250 ) N ;
    - w13 + NET w13 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 8500 ) N ;
    - w14 + NET w14 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 8750 ) N ;
    - w15 + NET w15 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 9000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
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
        + FIXED ( 16000 6500 ) N ;
END PINS
END DESIGN
