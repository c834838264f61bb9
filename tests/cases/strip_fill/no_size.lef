VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE unit
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
END unit

MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  ORIGIN 0 0 ;
  SITE unit ;
END BUFx2_ASAP7_75t_L

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 1.000 BY 1.000 ;
  SITE unit ;
END TAPCELL_ASAP7_75t_L

MACRO TIEHIx1_ASAP7_75t_L
  CLASS CORE TIEHIGH ;
  SIZE 1.000 BY 1.000 ;
  SITE unit ;
END TIEHIx1_ASAP7_75t_L

MACRO fakeram_small
  CLASS BLOCK ;
  SIZE 2.000 BY 4.000 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.100 1.100 ;
    END
  END clk
END fakeram_small

MACRO lrf_tile
  CLASS BLOCK ;
  SIZE 5.000 BY 3.000 ;
END lrf_tile

END LIBRARY
