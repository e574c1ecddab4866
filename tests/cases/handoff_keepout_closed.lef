VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO keepout_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 16 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT  0 3.988 0.084 4.012 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT  19.916 3.988 20 4.012 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  0 13.2 20 14.8 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20 16 ;
    LAYER M2 ;
     RECT  0 0 20 16 ;
    LAYER M3 ;
     RECT  0 0 20 16 ;
    LAYER M4 ;
     RECT  0 0 20 16 ;
  END
END keepout_case

END LIBRARY
