VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 95000 50000 ) ;
ROW south core 0 0 N DO 950 BY 1 STEP 100 0 ;
ROW north core 0 49000 N DO 950 BY 1 STEP 100 0 ;
COMPONENTS 3 ;
  - u_part0 PART + FIXED ( 8000 5000 ) N ;
  - u_part1 PART + FIXED ( 36000 5000 ) N ;
  - u_part2 PART + FIXED ( 67000 5000 ) N ;
END COMPONENTS
END DESIGN
