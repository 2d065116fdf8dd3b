VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO llr_carrier
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 10.8 ;
  PIN sym_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.200 0 1.224 0.096 ;
    END
  END sym_valid
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 10.800 0 10.824 0.096 ;
    END
  END clk
  PIN llr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.400 0 20.424 0.096 ;
    END
  END llr_valid
  OBS
    LAYER M1 ;
      RECT 0 0 21.6 10.8 ;
  END
END llr_carrier

END LIBRARY
