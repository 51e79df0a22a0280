VERSION 5.8 ;
MACRO rast_engine
  CLASS BLOCK ;
  SIZE 202.23 BY 113.13 ;
END rast_engine
MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 16.72 BY 84.0 ;
END fakeram_256x128
MACRO fakeram7_256x32
  CLASS BLOCK ;
  SIZE 8.36 BY 42.0 ;
END fakeram7_256x32
END LIBRARY
