VERSION 5.8 ;
DESIGN heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u1 NAND2xp5_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - u2 BUFx2_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - u3 INVx2_ASAP7_75t_L + PLACED ( 648 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 864 0 ) N ;
END COMPONENTS
END DESIGN
