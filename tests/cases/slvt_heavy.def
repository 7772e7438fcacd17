# Bad input for the flavour check: half of the four placed cells are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1296 1080 ) N ;
    - u_and INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_or NAND2x1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
END COMPONENTS
END DESIGN
