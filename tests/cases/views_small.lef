VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_small
  FOREIGN views_small 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  3.728 0.2 4.272 19.8 ;
        RECT  15.728 0.2 16.272 13.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  5.728 0.2 6.272 19.8 ;
        RECT  17.728 0.2 18.272 13.8 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.988 0 6.012 0.5 ;
    END
  END clk
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  11.5 14.988 12 15.012 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  11.5 15.988 12 16.012 ;
    END
  END din[1]
  PIN din[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  11.5 16.988 12 17.012 ;
    END
  END din[2]
  PIN din[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  11.5 17.988 12 18.012 ;
    END
  END din[3]
  PIN dout[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.988 0.5 15.012 ;
    END
  END dout[0]
  PIN dout[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.988 0.5 16.012 ;
    END
  END dout[1]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.988 0 7.012 0.5 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.988 0 8.012 0.5 ;
    END
  END scan_en
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 14.000 ;
      RECT 0.000 14.000 12.000 20.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.000 14.000 ;
      RECT 0.000 14.000 12.000 20.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 20.000 14.000 ;
      RECT 0.000 14.000 12.000 20.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 20.000 14.000 ;
      RECT 0.000 14.000 12.000 20.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 20.000 14.000 ;
      RECT 0.000 14.000 12.000 20.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 20.000 14.000 ;
      RECT 0.000 14.000 12.000 20.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 20.000 14.000 ;
      RECT 0.000 14.000 12.000 20.000 ;
  END
END views_small
END LIBRARY
