VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE unit
  CLASS CORE ;
  SIZE 1 BY 10 ;
END unit

MACRO wide
  CLASS CORE ;
  SIZE 50 BY 10 ;
  SITE unit ;
END wide

MACRO filler
  CLASS CORE SPACER ;
  SIZE 10 BY 10 ;
  SITE unit ;
END filler

MACRO memory
  CLASS BLOCK ;
  SIZE 30 BY 40 ;
END memory

END LIBRARY
