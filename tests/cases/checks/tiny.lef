VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.001 ;

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.1 ;
  WIDTH 0.05 ;
END M1

SITE core
  CLASS CORE ;
  SIZE 0.1 BY 1.0 ;
END core

MACRO CELL
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.0 BY 1.0 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.4 0.2 0.5 ;
    END
  END A
END CELL

MACRO TAP
  CLASS CORE WELLTAP ;
  ORIGIN 0 0 ;
  SIZE 0.2 BY 1.0 ;
  SITE core ;
END TAP

MACRO FILL
  CLASS CORE SPACER ;
  ORIGIN 0 0 ;
  SIZE 1.0 BY 1.0 ;
  SITE core ;
END FILL

MACRO PART
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 40.0 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 10.0 39.9 10.1 40.0 ;
    END
  END clk
END PART

END LIBRARY
