VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO core_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN core_pll 0 0 ;
  SIZE 40.000 BY 40.000 ;
  SYMMETRY X Y ;
  PIN REF_CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 8.004 39.760 8.028 40.000 ;
    END
  END REF_CLK
  PIN RESET
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.508 39.760 11.532 40.000 ;
    END
  END RESET
  PIN FB_DIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.948 39.760 12.972 40.000 ;
    END
  END FB_DIV[0]
  PIN FB_DIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.388 39.760 14.412 40.000 ;
    END
  END FB_DIV[1]
  PIN FB_DIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.828 39.760 15.852 40.000 ;
    END
  END FB_DIV[2]
  PIN FB_DIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.268 39.760 17.292 40.000 ;
    END
  END FB_DIV[3]
  PIN FB_DIV[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.708 39.760 18.732 40.000 ;
    END
  END FB_DIV[4]
  PIN FB_DIV[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.148 39.760 20.172 40.000 ;
    END
  END FB_DIV[5]
  PIN CLK_OUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 23.988 39.760 24.012 40.000 ;
    END
  END CLK_OUT
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.828 39.760 27.852 40.000 ;
    END
  END LOCK
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.000 40.000 2.544 ;
        RECT 0.000 6.800 40.000 7.344 ;
        RECT 0.000 11.600 40.000 12.144 ;
        RECT 0.000 16.400 40.000 16.944 ;
        RECT 0.000 21.200 40.000 21.744 ;
        RECT 0.000 26.000 40.000 26.544 ;
        RECT 0.000 30.800 40.000 31.344 ;
        RECT 0.000 35.600 40.000 36.144 ;
    END
  END VDDPLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 4.400 40.000 4.944 ;
        RECT 0.000 9.200 40.000 9.744 ;
        RECT 0.000 14.000 40.000 14.544 ;
        RECT 0.000 18.800 40.000 19.344 ;
        RECT 0.000 23.600 40.000 24.144 ;
        RECT 0.000 28.400 40.000 28.944 ;
        RECT 0.000 33.200 40.000 33.744 ;
        RECT 0.000 38.000 40.000 38.544 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M8 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M9 ;
      RECT 0.000 0.000 40.000 40.000 ;
  END
END core_pll

END LIBRARY
