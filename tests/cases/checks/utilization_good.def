VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW row0 core 0 0 N DO 100 BY 1 STEP 100 0 ;
ROW row1 core 0 1000 N DO 100 BY 1 STEP 100 0 ;
ROW row2 core 0 2000 N DO 100 BY 1 STEP 100 0 ;
ROW row3 core 0 3000 N DO 100 BY 1 STEP 100 0 ;
ROW row4 core 0 4000 N DO 100 BY 1 STEP 100 0 ;
ROW row5 core 0 5000 N DO 100 BY 1 STEP 100 0 ;
ROW row6 core 0 6000 N DO 100 BY 1 STEP 100 0 ;
ROW row7 core 0 7000 N DO 100 BY 1 STEP 100 0 ;
ROW row8 core 0 8000 N DO 100 BY 1 STEP 100 0 ;
ROW row9 core 0 9000 N DO 100 BY 1 STEP 100 0 ;
COMPONENTS 66 ;
  - tap0 TAP + PLACED ( 0 0 ) N ;
  - cell0 CELL + PLACED ( 200 0 ) N ;
  - cell1 CELL + PLACED ( 1200 0 ) N ;
  - cell2 CELL + PLACED ( 2200 0 ) N ;
  - cell3 CELL + PLACED ( 3200 0 ) N ;
  - cell4 CELL + PLACED ( 4200 0 ) N ;
  - cell5 CELL + PLACED ( 5200 0 ) N ;
  - cell6 CELL + PLACED ( 6200 0 ) N ;
  - cell7 CELL + PLACED ( 7200 0 ) N ;
  - cell8 CELL + PLACED ( 8200 0 ) N ;
  - cell9 CELL + PLACED ( 200 1000 ) N ;
  - cell10 CELL + PLACED ( 1200 1000 ) N ;
  - cell11 CELL + PLACED ( 2200 1000 ) N ;
  - cell12 CELL + PLACED ( 3200 1000 ) N ;
  - cell13 CELL + PLACED ( 4200 1000 ) N ;
  - cell14 CELL + PLACED ( 5200 1000 ) N ;
  - cell15 CELL + PLACED ( 6200 1000 ) N ;
  - cell16 CELL + PLACED ( 7200 1000 ) N ;
  - cell17 CELL + PLACED ( 8200 1000 ) N ;
  - cell18 CELL + PLACED ( 200 2000 ) N ;
  - cell19 CELL + PLACED ( 1200 2000 ) N ;
  - cell20 CELL + PLACED ( 2200 2000 ) N ;
  - cell21 CELL + PLACED ( 3200 2000 ) N ;
  - cell22 CELL + PLACED ( 4200 2000 ) N ;
  - cell23 CELL + PLACED ( 5200 2000 ) N ;
  - cell24 CELL + PLACED ( 6200 2000 ) N ;
  - cell25 CELL + PLACED ( 7200 2000 ) N ;
  - cell26 CELL + PLACED ( 8200 2000 ) N ;
  - cell27 CELL + PLACED ( 200 3000 ) N ;
  - cell28 CELL + PLACED ( 1200 3000 ) N ;
  - cell29 CELL + PLACED ( 2200 3000 ) N ;
  - cell30 CELL + PLACED ( 3200 3000 ) N ;
  - cell31 CELL + PLACED ( 4200 3000 ) N ;
  - cell32 CELL + PLACED ( 5200 3000 ) N ;
  - cell33 CELL + PLACED ( 6200 3000 ) N ;
  - cell34 CELL + PLACED ( 7200 3000 ) N ;
  - cell35 CELL + PLACED ( 8200 3000 ) N ;
  - cell36 CELL + PLACED ( 200 4000 ) N ;
  - cell37 CELL + PLACED ( 1200 4000 ) N ;
  - cell38 CELL + PLACED ( 2200 4000 ) N ;
  - cell39 CELL + PLACED ( 3200 4000 ) N ;
  - cell40 CELL + PLACED ( 4200 4000 ) N ;
  - cell41 CELL + PLACED ( 5200 4000 ) N ;
  - cell42 CELL + PLACED ( 6200 4000 ) N ;
  - cell43 CELL + PLACED ( 7200 4000 ) N ;
  - cell44 CELL + PLACED ( 8200 4000 ) N ;
  - cell45 CELL + PLACED ( 200 5000 ) N ;
  - cell46 CELL + PLACED ( 1200 5000 ) N ;
  - cell47 CELL + PLACED ( 2200 5000 ) N ;
  - cell48 CELL + PLACED ( 3200 5000 ) N ;
  - cell49 CELL + PLACED ( 4200 5000 ) N ;
  - cell50 CELL + PLACED ( 5200 5000 ) N ;
  - cell51 CELL + PLACED ( 6200 5000 ) N ;
  - cell52 CELL + PLACED ( 7200 5000 ) N ;
  - cell53 CELL + PLACED ( 8200 5000 ) N ;
  - cell54 CELL + PLACED ( 200 6000 ) N ;
  - cell55 CELL + PLACED ( 1200 6000 ) N ;
  - cell56 CELL + PLACED ( 2200 6000 ) N ;
  - cell57 CELL + PLACED ( 3200 6000 ) N ;
  - cell58 CELL + PLACED ( 4200 6000 ) N ;
  - cell59 CELL + PLACED ( 5200 6000 ) N ;
  - fill0 FILL + PLACED ( 9000 0 ) N ;
  - fill1 FILL + PLACED ( 9000 1000 ) N ;
  - fill2 FILL + PLACED ( 9000 2000 ) N ;
  - fill3 FILL + PLACED ( 9000 3000 ) N ;
  - fill4 FILL + PLACED ( 9000 4000 ) N ;
END COMPONENTS
END DESIGN
