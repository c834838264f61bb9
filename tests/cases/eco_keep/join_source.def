VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN join_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
NETS 2 ;
    - kept ( d1 Y ) ( u1 A ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 900 * )
      NEW M1 ( 100 100 ) VIA12
      NEW M1 ( 900 100 ) VIA12 ;
    - held ( d2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 100 1500 ) ( 900 * )
      NEW M1 ( 100 1500 ) VIA12
      NEW M1 ( 900 1500 ) VIA12 ;
END NETS
END DESIGN
