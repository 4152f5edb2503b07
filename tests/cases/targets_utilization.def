VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 110000 ) ;

ROW row_0 unit 5000 5000 N DO 100 BY 1 STEP 1000 0 ;
ROW row_1 unit 5000 15000 FS DO 100 BY 1 STEP 1000 0 ;
ROW row_2 unit 5000 25000 N DO 100 BY 1 STEP 1000 0 ;
ROW row_3 unit 5000 35000 FS DO 100 BY 1 STEP 1000 0 ;
ROW row_4 unit 5000 45000 N DO 100 BY 1 STEP 1000 0 ;
ROW row_5 unit 5000 55000 FS DO 100 BY 1 STEP 1000 0 ;
ROW row_6 unit 5000 65000 N DO 100 BY 1 STEP 1000 0 ;
ROW row_7 unit 5000 75000 FS DO 100 BY 1 STEP 1000 0 ;
ROW row_8 unit 5000 85000 N DO 100 BY 1 STEP 1000 0 ;
ROW row_9 unit 5000 95000 FS DO 100 BY 1 STEP 1000 0 ;

COMPONENTS 14 ;
  - u_memory memory + FIXED ( 5000 5000 ) N ;
  - u_wide0 wide + PLACED ( 35000 5000 ) N ;
  - u_wide1 wide + PLACED ( 35000 15000 ) FS ;
  - u_wide2 wide + PLACED ( 35000 25000 ) N ;
  - u_wide3 wide + PLACED ( 35000 35000 ) FS ;
  - u_wide4 wide + PLACED ( 5000 45000 ) N ;
  - u_wide5 wide + PLACED ( 55000 45000 ) N ;
  - u_wide6 wide + PLACED ( 5000 55000 ) FS ;
  - u_wide7 wide + PLACED ( 55000 55000 ) FS ;
  - u_wide8 wide + PLACED ( 5000 65000 ) N ;
  - u_wide9 wide + PLACED ( 55000 65000 ) N ;
  - u_wide10 wide + PLACED ( 5000 75000 ) FS ;
  - u_wide11 wide + PLACED ( 55000 75000 ) FS ;
  - u_filler0 filler + PLACED ( 85000 5000 ) N ;
END COMPONENTS

END DESIGN
