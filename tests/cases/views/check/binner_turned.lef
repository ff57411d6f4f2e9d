VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO binner
  FOREIGN binner 0 0 ;
  CLASS BLOCK ;
  SIZE 120 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 59.8 0 60.2 1 ;
    END
  END clk
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 20.8 1 21.2 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 23.8 1 24.2 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 26.8 1 27.2 ;
    END
  END s_axis_tready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 30 10 32.2 70 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 60 10 62.2 70 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 120 80 ;
  END
END binner
END LIBRARY
