VERSION 5.8 ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_inv INVx1_ASAP7_75t_SRAM + PLACED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN
