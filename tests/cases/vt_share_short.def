VERSION 5.8 ;
DESIGN short ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u1 INVx1_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
END COMPONENTS
END DESIGN
