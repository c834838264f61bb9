VERSION 5.8 ;

LAYER V0
  TYPE CUT ;
END V0

LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
  AREA 0.000666 ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
  WIDTH 0.018 ;
  AREA 0.000666 ;
END M2

LAYER V2
  TYPE CUT ;
END V2

LAYER M3
  TYPE ROUTING ;
  WIDTH 0.018 ;
  AREA 0.000666 ;
END M3

LAYER V3
  TYPE CUT ;
END V3

LAYER M4
  TYPE ROUTING ;
  WIDTH 0.024 ;
  AREA 0.002 ;
END M4

END LIBRARY
