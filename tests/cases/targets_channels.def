VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 540000 200000 ) ;

COMPONENTS 4 ;
  - u_part0 meb_part + FIXED ( 20000 20000 ) N ;
  - u_part1 meb_part + FIXED ( 140000 20000 ) N ;
  - u_part2 meb_part + FIXED ( 300000 20000 ) N ;
  - u_part3 meb_part + FIXED ( 420000 20000 ) N ;
END COMPONENTS

END DESIGN
