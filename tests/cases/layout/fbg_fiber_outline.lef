# Hand-written test input: the partition's outline with three of its west-edge pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fbg_fiber
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN fbg_fiber 0 0 ;
  SIZE 1630 BY 1931.58 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 1123.5 1 1123.7 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 1122.66 1 1122.86 ;
    END
  END rst_n
  PIN feed_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 1121.82 1 1122.02 ;
    END
  END feed_valid
  OBS
    LAYER Metal1 ;
      RECT 0 0 1630 1931.58 ;
    LAYER Metal2 ;
      RECT 0 0 1630 1931.58 ;
    LAYER Metal3 ;
      RECT 0 0 1630 1931.58 ;
    LAYER Metal4 ;
      RECT 0 0 1630 1931.58 ;
    LAYER Metal5 ;
      RECT 0 0 1630 1931.58 ;
  END
END fbg_fiber

END LIBRARY
