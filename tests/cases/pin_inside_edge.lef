VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO asrc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2624.2 BY 1749.47 ;
  PIN mod_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2623.4 870.15 2624.2 870.45 ;
    END
  END mod_valid
  PIN mod_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2600.0 880.15 2600.8 880.45 ;
    END
  END mod_ready
END asrc
END LIBRARY
