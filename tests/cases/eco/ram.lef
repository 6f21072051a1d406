VERSION 5.8 ;
MACRO test_ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50.0 BY 40.0 ;
END test_ram
END LIBRARY
