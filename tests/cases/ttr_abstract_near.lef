# An M7 wire 12 nm from the footprint of the reserved track at 16.912 um (fails)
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
      RECT  11.317 16.768 264.811 16.8 ;
      RECT  11.317 17.088 264.811 17.12 ;
      RECT  14.197 32.768 267.691 32.8 ;
    LAYER M7 ;
      RECT  11.328 16.64 11.36 178.24 ;
      RECT  17.088 16.64 17.12 178.24 ;
      RECT  16.94 40.0 16.972 60.0 ;
  END
END ttr

END LIBRARY
