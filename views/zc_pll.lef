VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO zc_pll
  CLASS BLOCK ;
  FOREIGN zc_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 40.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 2.016 0.000 2.040 0.288 ;
    END
  END ref_clk
  PIN ctrl[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.976 0.000 3.000 0.288 ;
    END
  END ctrl[0]
  PIN ctrl[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.456 0.000 3.480 0.288 ;
    END
  END ctrl[1]
  PIN ctrl[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.936 0.000 3.960 0.288 ;
    END
  END ctrl[2]
  PIN ctrl[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.416 0.000 4.440 0.288 ;
    END
  END ctrl[3]
  PIN ctrl[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.896 0.000 4.920 0.288 ;
    END
  END ctrl[4]
  PIN ctrl[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.376 0.000 5.400 0.288 ;
    END
  END ctrl[5]
  PIN ctrl[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.856 0.000 5.880 0.288 ;
    END
  END ctrl[6]
  PIN ctrl[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.336 0.000 6.360 0.288 ;
    END
  END ctrl[7]
  PIN ctrl[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.816 0.000 6.840 0.288 ;
    END
  END ctrl[8]
  PIN ctrl[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.296 0.000 7.320 0.288 ;
    END
  END ctrl[9]
  PIN ctrl[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.776 0.000 7.800 0.288 ;
    END
  END ctrl[10]
  PIN ctrl[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.256 0.000 8.280 0.288 ;
    END
  END ctrl[11]
  PIN ctrl[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.736 0.000 8.760 0.288 ;
    END
  END ctrl[12]
  PIN ctrl[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.216 0.000 9.240 0.288 ;
    END
  END ctrl[13]
  PIN ctrl[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.696 0.000 9.720 0.288 ;
    END
  END ctrl[14]
  PIN ctrl[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.176 0.000 10.200 0.288 ;
    END
  END ctrl[15]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.136 0.000 11.160 0.288 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 29.712 19.968 30.000 19.992 ;
    END
  END clk_out
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2.752 0.200 3.296 39.800 ;
        RECT 12.736 0.200 13.280 39.800 ;
        RECT 22.720 0.200 23.264 39.800 ;
    END
  END VDDPLL
  PIN VSSPLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 7.744 0.200 8.288 39.800 ;
        RECT 17.728 0.200 18.272 39.800 ;
        RECT 27.712 0.200 28.256 39.800 ;
    END
  END VSSPLL
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 40.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 40.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 40.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 40.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 40.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 40.000 ;
  END
END zc_pll

END LIBRARY
