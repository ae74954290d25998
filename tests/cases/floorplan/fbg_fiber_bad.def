VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbg_fiber ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1630000 2087000 ) ;
COMPONENTS 4 ;
    - upper_west RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 5280 1455000 ) N ;
    - upper_east RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 840000 1455000 ) N ;
    - lower_west RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 5280 7560 ) N ;
    - lower_east RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 840000 7560 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + FIXED ( 500 1040000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + FIXED ( 815000 2086500 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ;
    - rst_n ( PIN rst_n ) ;
END NETS
END DESIGN
