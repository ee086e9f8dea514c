VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE 100.000 BY 50.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  10.140 0.000 10.340 0.720 ;
    END
  END clk
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  20.1 0 20.3 0.72 ;
    END
  END din
  PIN dout[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 20.1 100 20.3 ;
    END
  END dout[0]
  PIN dout[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 21.1 100 21.3 ;
    END
  END dout[1]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  30.1 0 30.3 0.72 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  80 30 88 38 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  10 10 18 18 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  30 10 38 18 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT 0.000 0.000 100.000 50.000 ;
    LAYER Metal3 ;
     RECT 0.000 0.000 98.900 50.000 ;
     RECT 98.900 0.000 100.000 19.720 ;
     RECT 98.900 20.680 100.000 20.720 ;
     RECT 98.900 21.680 100.000 50.000 ;
    LAYER Metal4 ;
     RECT 0.000 1.000 100.000 50.000 ;
    LAYER TopMetal1 ;
     RECT 0.000 0.000 100.000 50.000 ;
  END
END blk
END LIBRARY
