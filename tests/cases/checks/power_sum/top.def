VERSION 5.8 ;
DESIGN adak_pme ;
COMPONENTS 5 ;
    - u_hub pme_hub + FIXED ( 0 0 ) N ;
    - u_slice0 pme_slice + FIXED ( 0 0 ) N ;
    - u_slice1 pme_slice + FIXED ( 0 0 ) FS ;
    - u_slice2 pme_slice + FIXED ( 0 0 ) FN ;
    - u_slice3 pme_slice + FIXED ( 0 0 ) S ;
END COMPONENTS
END DESIGN
