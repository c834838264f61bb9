VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN join_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
PINS 1 ;
    - eco_join_1 + NET eco_join_1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -409 -9 ) ( 409 9 )
        + PLACED ( 500 100 ) N ;
END PINS
NETS 1 ;
    - eco_join_1 ( PIN eco_join_1 ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 900 * )
      NEW M3 ( 500 100 ) ( * 300 )
      NEW M2 ( 500 100 ) VIA23
      NEW M2 ( 500 300 ) VIA23
      NEW M1 ( 500 300 ) VIA12 ;
END NETS
END DESIGN
