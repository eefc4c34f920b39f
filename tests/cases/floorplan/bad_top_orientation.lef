VERSION 5.8 ;
MACRO greip_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 87.278 BY 20.000 ;
END greip_slice
END LIBRARY
