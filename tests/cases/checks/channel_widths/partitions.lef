VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pme_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 105.0 BY 178.0 ;
END pme_slice

MACRO pme_hub
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 44.0 BY 368.0 ;
END pme_hub

END LIBRARY
