# Bad abstract: ren_valid[0] on the west edge, ret_valid[0] on M4 at the south edge, VSS on M7, M3 open, M9 closed
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO khella_du
  FOREIGN khella_du 0 0 ;
  CLASS BLOCK ;
  SIZE 163.35 BY 126.9 ;
  PIN cfg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.608 0.069 60.64 ;
    END
  END cfg_req
  PIN dec_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.64 126.831 80.664 126.9 ;
    END
  END dec_valid
  PIN ren_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.848 0.084 70.872 ;
    END
  END ren_valid[0]
  PIN ret_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  90.7 0 90.784 0.024 ;
    END
  END ret_valid[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  5.076 2.151 6.676 124.749 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  2.356 2.12 3.956 124.78 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 163.35 126.9 ;
    LAYER M2 ;
     RECT  0 0 163.35 126.9 ;
    LAYER M4 ;
     RECT  0 0 163.35 126.9 ;
    LAYER M5 ;
     RECT  0 0 163.35 126.9 ;
    LAYER M6 ;
     RECT  0 0 163.35 126.9 ;
    LAYER M7 ;
     RECT  0 0 163.35 126.9 ;
    LAYER M9 ;
     RECT  0 0 163.35 126.9 ;
  END
END khella_du

END LIBRARY
