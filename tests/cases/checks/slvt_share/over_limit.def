VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pme_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 14 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_c BUFx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_d INVx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_e NAND2xp5_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_f BUFx2_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_g SDFHx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - u_h SDFHx1_ASAP7_75t_L + PLACED ( 1000 2160 ) FS ;
    - u_i TIELOx1_ASAP7_75t_R + PLACED ( 5000 2160 ) FS ;
    - u_j AND2x2_ASAP7_75t_R + PLACED ( 6000 2160 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 2160 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 8000 1080 ) N ;
    - u_table fakeram_256x128 + FIXED ( 10000 5000 ) N ;
END COMPONENTS
END DESIGN
