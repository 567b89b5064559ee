VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adak_pme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 281000 380000 ) ;
COMPONENTS 6 ;
    - u_slice0 pme_slice + FIXED ( 0 12000 ) N ;
    - u_slice1 pme_slice + FIXED ( 0 202000 ) FS ;
    - u_slice2 pme_slice + FIXED ( 176000 12000 ) FN ;
    - u_slice3 pme_slice + FIXED ( 176000 202000 ) S ;
    - u_hub pme_hub + FIXED ( 117000 12000 ) N ;
    - u_ingress_reg INVx1_ASAP7_75t_L + PLACED ( 20000 195000 ) N ;
END COMPONENTS
END DESIGN
