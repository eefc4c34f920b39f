VERSION 5.8 ;
MACRO greip_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 17.038 BY 20.000 ;
END greip_slice
END LIBRARY
