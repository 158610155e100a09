# Every used layer covered over the whole block, as -bloat_occupied_layers writes it (fails)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ttr
  FOREIGN ttr 0 0 ;
  CLASS BLOCK ;
  SIZE 279.072 BY 204.12 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.616 203.62 83.64 204.12 ;
    END
  END ahb_haddr[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  8.64 16.64 270.432 18.24 ;
    END
  END VDD
  OBS
    LAYER M5 ;
      RECT  129.312 52.908 129.528 151.212 ;
    LAYER M6 ;
      RECT  0 0 279.072 204.12 ;
    LAYER M7 ;
      RECT  0 0 279.072 204.12 ;
  END
END ttr

END LIBRARY
