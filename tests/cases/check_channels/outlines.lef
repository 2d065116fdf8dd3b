VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO llr_carrier
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 20 ;
  OBS
    LAYER M1 ;
      RECT 0 0 40 20 ;
  END
END llr_carrier

END LIBRARY
