VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50760 45360 ) ;
COMPONENTS 38 ;
    - DECAP_0 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 4320 9720 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 5508 5400 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 1080 5400 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 1080 14580 ) N ;
    - _1_ NAND2xp5_ASAP7_75t_L + PLACED ( 5400 14580 ) N ;
    - _2_ INVx1_ASAP7_75t_L + PLACED ( 16200 5670 ) FS ;
    - _3_ NAND2xp5_ASAP7_75t_L + PLACED ( 17280 16200 ) N ;
    - link0 BUFx2_ASAP7_75t_L + PLACED ( 12096 12150 ) N ;
    - r0 SDFHx1_ASAP7_75t_L + PLACED ( 4104 5400 ) N ;
    - r1 SDFHx1_ASAP7_75t_L + PLACED ( 14040 14310 ) FS ;
    - spare_g00_and2 AND2x2_ASAP7_75t_L + PLACED ( 9072 9720 ) N ;
    - spare_g00_ao21 AO21x1_ASAP7_75t_L + PLACED ( 8100 9990 ) FS ;
    - spare_g00_buf0 BUFx2_ASAP7_75t_L + PLACED ( 8100 10260 ) N ;
    - spare_g00_buf1 BUFx2_ASAP7_75t_L + PLACED ( 8424 10260 ) N ;
    - spare_g00_buf2 BUFx2_ASAP7_75t_L + PLACED ( 8748 10260 ) N ;
    - spare_g00_flop SDFHx1_ASAP7_75t_L + PLACED ( 8910 9990 ) FS ;
    - spare_g00_hb1 HB1xp67_ASAP7_75t_L + PLACED ( 9072 10260 ) N ;
    - spare_g00_hb2 HB2xp67_ASAP7_75t_L + PLACED ( 9342 10260 ) N ;
    - spare_g00_hb3 HB3xp67_ASAP7_75t_L + PLACED ( 9666 10260 ) N ;
    - spare_g00_hb4 HB4xp67_ASAP7_75t_L + PLACED ( 10044 10260 ) N ;
    - spare_g00_inv INVx1_ASAP7_75t_L + PLACED ( 8100 9720 ) N ;
    - spare_g00_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 8316 9720 ) N ;
    - spare_g00_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 8694 9720 ) N ;
    - spare_g00_or2 OR2x2_ASAP7_75t_L + PLACED ( 9450 9720 ) N ;
    - spare_g00_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 10530 9990 ) FS ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 10314 9990 ) FS ;
    - spare_g00_xnor2 XNOR2x2_ASAP7_75t_L + PLACED ( 10476 9720 ) N ;
    - spare_g00_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 9828 9720 ) N ;
    - out0 BUFx2_ASAP7_75t_L + PLACED ( 47034 43740 ) N ;
    - spare_g01_buf0 BUFx2_ASAP7_75t_L + PLACED ( 43362 23760 ) N ;
    - spare_g01_inv INVx1_ASAP7_75t_L + PLACED ( 43200 23760 ) N ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 43362 24030 ) FS ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_L + PLACED ( 43200 24030 ) FS ;
    - spare_g02_flop SDFHx1_ASAP7_75t_L + PLACED ( 14040 4050 ) FS ;
    - spare_g02_tielo TIELOx1_ASAP7_75t_L + PLACED ( 15390 4050 ) FS ;
    - u_tile fakeram7_256x32 + FIXED ( 30240 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 11070 9720 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 11124 9720 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL ;
    - q_far + NET q_far + DIRECTION OUTPUT + USE SIGNAL ;
    - q_out + NET n_y + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET q1 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( r0 CLK ) ( r1 CLK ) ( spare_g00_flop CLK ) ( spare_g02_flop CLK ) + USE CLOCK ;
    - d_in ( PIN d_in ) ( r0 D ) ( _1_ B ) + USE SIGNAL ;
    - n_d1 ( _2_ Y ) ( r1 D ) + USE SIGNAL ;
    - n_q0 ( r0 QN ) ( spare_g00_flop SI ) ( _1_ A ) + USE SIGNAL ;
    - n_si1 ( link0 Y ) ( r1 SI ) + USE SIGNAL ;
    - n_x ( _1_ Y ) ( _2_ A ) ( _3_ B ) + USE SIGNAL ;
    - n_y ( _3_ Y ) ( PIN q_out ) ( out0 A ) + USE SIGNAL ;
    - q_far ( out0 Y ) ( PIN q_far ) + USE SIGNAL ;
    - q1 ( r1 QN ) ( PIN scan_out ) ( _3_ A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( r0 SE ) ( r1 SE ) ( spare_g00_flop SE ) ( spare_g02_flop SE ) + USE SIGNAL ;
    - spare_g00_tie ( spare_g00_tielo L ) ( spare_g00_inv A ) ( spare_g00_nand2 A ) ( spare_g00_nand2 B )
      ( spare_g00_nor2 A ) ( spare_g00_nor2 B ) ( spare_g00_and2 A ) ( spare_g00_and2 B ) ( spare_g00_or2 A )
      ( spare_g00_or2 B ) ( spare_g00_xor2 A ) ( spare_g00_xor2 B ) ( spare_g00_xnor2 A ) ( spare_g00_xnor2 B )
      ( spare_g00_ao21 A1 ) ( spare_g00_ao21 A2 ) ( spare_g00_ao21 B )
      ( spare_g00_flop D ) ( spare_g00_buf0 A ) ( spare_g00_buf1 A ) ( spare_g00_buf2 A )
      ( spare_g00_hb1 A ) ( spare_g00_hb2 A ) ( spare_g00_hb3 A ) ( spare_g00_hb4 A ) + USE SIGNAL ;
    - spare_g01_tie ( spare_g01_tielo L ) ( spare_g01_inv A ) ( spare_g01_buf0 A ) + USE SIGNAL ;
    - spare_g02_tie ( spare_g02_tielo L ) ( spare_g02_flop D ) + USE SIGNAL ;
    - spare_link ( spare_g00_flop QN ) ( link0 A ) + USE SIGNAL
      + ROUTED M2 ( 10206 10125 ) ( 12150 * )
      NEW M1 ( 12150 10125 ) VIA12 ;
END NETS
END DESIGN
