VERSION 5.8 ;
DESIGN stranger ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_ram fakeram7_256x32 + FIXED ( 1000 1000 ) N ;
END COMPONENTS
END DESIGN
