VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO off_edge
  FOREIGN off_edge 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.968 0.48 4.992 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.6 5.256 1.08 5.28 ;
    END
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.52 4.968 20 4.992 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  2 1 18 1.5 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 20 10 ;
  END
END off_edge

END LIBRARY
