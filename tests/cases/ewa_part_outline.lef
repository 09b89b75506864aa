VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ewa_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1028.16 BY 1292.76 ;
END ewa_part

END LIBRARY
