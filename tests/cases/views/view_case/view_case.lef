VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO view_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN view_case 0 0 ;
  SIZE 4.32 BY 2.16 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.264 0.096 0.288 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.744 0.096 0.768 ;
    END
  END b
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 1.224 0.096 1.248 ;
    END
  END clk
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.224 0.744 4.32 0.768 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 0 1.8 4.32 1.896 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 0 0.36 4.32 0.456 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.2 0.2 4.12 1.96 ;
  END
END view_case

END LIBRARY
