VERSION 5.8 ;
MACRO hpic_part
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
END hpic_part
END LIBRARY
