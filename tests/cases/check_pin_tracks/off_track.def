VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN off_track ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 60048 30240 ) ;

TRACKS X 12 DO 1251 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 630 STEP 48 LAYER M5 ;

COMPONENTS 4 ;
- u_carrier0 llr_carrier + FIXED ( 2160 17280 ) N ;
- u_carrier1 llr_carrier + FIXED ( 2000 2160 ) FS ;
- u_carrier2 llr_carrier + FIXED ( 30672 17280 ) N ;
- u_carrier3 llr_carrier + FIXED ( 30672 2160 ) FS ;
END COMPONENTS

END DESIGN
