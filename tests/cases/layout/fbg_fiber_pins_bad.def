# Hand-written test input: partition ports off the west edge and out of order
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbg_fiber ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 150000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 100000 ) N ;
    - feed_valid + NET feed_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 120000 ) N ;
    - feed_sum[0] + NET feed_sum[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 90000 ) N ;
    - feed_sum[1] + NET feed_sum[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -500 ) ( 100 500 ) + PLACED ( 50000 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 50000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ;
    - rst_n ( PIN rst_n ) ;
    - feed_valid ( PIN feed_valid ) ;
    - feed_sum[0] ( PIN feed_sum[0] ) ;
    - feed_sum[1] ( PIN feed_sum[1] ) ;
    - scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
