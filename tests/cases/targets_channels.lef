VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO meb_part
  CLASS BLOCK ;
  SIZE 100 BY 120 ;
END meb_part

END LIBRARY
