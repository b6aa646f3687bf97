VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_bad
  FOREIGN views_bad 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 4.93 0 5.07 0.49 ;
    END
  END clk
  PIN d_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 9.93 0 10.07 0.49 ;
    END
  END d_in
  PIN q_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 14.93 0 15.07 0.49 ;
    END
  END q_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT 0 7.2 20 8.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT 0 2.2 20 3.8 ;
    END
  END VSS
  OBS
    LAYER met1 ;
      RECT 0 0 20 10 ;
    LAYER met2 ;
      RECT 0 0.63 20 10 ;
      RECT 0 0 4.79 0.63 ;
      RECT 5.21 0 9.79 0.63 ;
      RECT 10.21 0 14.79 0.63 ;
      RECT 15.21 0 20 0.63 ;
    LAYER met4 ;
      RECT 0 0 20 10 ;
  END
END views_bad
END LIBRARY
