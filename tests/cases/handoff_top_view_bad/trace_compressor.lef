# Hand-off bad case: abstract of the small top
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO trace_compressor
  FOREIGN trace_compressor 0 0 ;
  CLASS BLOCK ;
  SIZE 40.32 BY 30.24 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.08 0 10.28 0.72 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  12.0 0 12.2 0.72 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  14.4 0 14.6 0.72 ;
    END
  END scan_en
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  16.8 0 17.0 0.72 ;
    END
  END hsel
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  19.2 0 19.4 0.72 ;
    END
  END haddr[0]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  21.6 0 21.8 0.72 ;
    END
  END haddr[1]
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  24.0 0 24.2 0.72 ;
    END
  END irq
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  2.0 20.0 38.32 22.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  2.0 10.0 38.32 12.2 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 40.32 30.24 ;
    LAYER Metal2 ;
     RECT  0 0 40.32 30.24 ;
    LAYER Metal3 ;
     RECT  0 0 40.32 30.24 ;
    LAYER Metal4 ;
     RECT  0 0 40.32 30.24 ;
    LAYER Metal5 ;
     RECT  0 0 40.32 30.24 ;
    LAYER TopMetal1 ;
     RECT  0 0 40.32 30.24 ;
    LAYER TopMetal2 ;
     RECT  0 0 40.32 30.24 ;
  END
END trace_compressor

END LIBRARY
