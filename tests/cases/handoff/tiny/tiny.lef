MACRO tiny
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END tiny
