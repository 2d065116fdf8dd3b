VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_gap ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 100000 60000 ) ;

COMPONENTS 3 ;
- u_carrier0 llr_carrier + FIXED ( 2000 38000 ) N ;
- u_carrier1 llr_carrier + FIXED ( 2000 2000 ) FS ;
- u_parser BUFx2_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
END COMPONENTS

REGIONS 1 ;
- spine_west ( 2000 22000 ) ( 20000 38000 ) + TYPE FENCE ;
END REGIONS

GROUPS 1 ;
- spine_west u_parser + REGION spine_west ;
END GROUPS

END DESIGN
