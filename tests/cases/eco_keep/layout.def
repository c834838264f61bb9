VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trim_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
NETS 3 ;
    - tie ( lo L ) ( u1 A ) ( u2 A ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 300 * )
      NEW M2 ( 300 100 ) ( 500 * )
      NEW M2 ( 500 100 ) ( 600 * )
      NEW M3 ( 600 100 ) ( * 400 )
      NEW M2 ( 600 400 ) ( 700 * )
      NEW M3 ( 600 400 ) RECT ( -9 0 9 20 )
      NEW M2 ( 600 100 ) VIA23
      NEW M2 ( 600 400 ) VIA23
      NEW M1 ( 100 100 ) VIA12
      NEW M1 ( 300 100 ) VIA12
      NEW M1 ( 500 100 ) VIA12
      NEW M1 ( 700 400 ) VIA12 ;
    - over ( d1 Y ) ( u4 A ) ( u5 A ) + USE SIGNAL
      + ROUTED M1 ( 100 900 ) ( 300 * ) ;
    - held ( d2 Y ) ( u6 A ) + USE SIGNAL
      + ROUTED M2 ( 100 1500 ) ( 900 * )
      NEW M1 ( 100 1500 ) VIA12
      NEW M1 ( 900 1500 ) VIA12 ;
END NETS
END DESIGN
