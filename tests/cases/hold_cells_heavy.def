VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_cells_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - hold1 HB4xp67_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - hold2 HB4xp67_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
