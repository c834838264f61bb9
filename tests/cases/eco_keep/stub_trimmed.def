VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stub_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
NETS 1 ;
    - stub ( d Y ) ( u1 A ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 300 * )
      NEW M3 ( 300 100 ) ( * 103 )
      NEW M4 ( 300 103 ) ( 900 * )
      NEW M3 ( 900 103 ) ( * 200 )
      NEW M1 ( 100 100 ) VIA12
      NEW M2 ( 300 100 ) VIA23
      NEW M3 ( 300 103 ) VIA34
      NEW M3 ( 900 103 ) VIA34
      NEW M2 ( 900 200 ) VIA23
      NEW M1 ( 900 200 ) VIA12
      NEW M3 ( 300 103 ) RECT ( -9 -9 9 28 ) ;
END NETS
END DESIGN
