VERSION 5.8 ;
MACRO test_memory
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
END test_memory
END LIBRARY
