VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO binner
  FOREIGN binner 0 0 ;
  CLASS BLOCK ;
  SIZE 2651.55 BY 1574.92 ;
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 219.8 1 220.2 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 225.38 1 225.78 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 230.96 1 231.36 ;
    END
  END s_axis_tvalid
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 236.54 1 236.94 ;
    END
  END s_axis_tready
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 2650.55 229.8 2651.55 230.2 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 2650.55 232.06 2651.55 232.46 ;
    END
  END m_axis_tvalid
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 2650.55 234.32 2651.55 234.72 ;
    END
  END m_axis_tready
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1325.56 0 1325.96 1 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1337.56 0 1337.96 1 ;
    END
  END rst_n
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 2160.28 0 2160.68 1 ;
    END
  END scan_in[0]
  PIN status_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 49.72 1573.92 50.12 1574.92 ;
    END
  END status_busy
  PIN status_config_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 83.32 1573.92 83.72 1574.92 ;
    END
  END status_config_error
  PIN status_order_overflow
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 116.92 1573.92 117.32 1574.92 ;
    END
  END status_order_overflow
  PIN status_seg_overflow
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 150.52 1573.92 150.92 1574.92 ;
    END
  END status_seg_overflow
END binner
END LIBRARY
