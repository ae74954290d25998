# Hand-written test input: top ports off the north edge and out of order, and u_fiber2 unmirrored
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbg_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3810240 4615380 ) ;
COMPONENTS 4 ;
    - u_fiber0 fbg_fiber + FIXED ( 255360 1979460 ) N ;
    - u_fiber1 fbg_fiber + FIXED ( 255360 7560 ) N ;
    - u_fiber2 fbg_fiber + FIXED ( 1925760 1979460 ) N ;
    - u_fiber3 fbg_fiber + FIXED ( 1925760 7560 ) FN ;
END COMPONENTS
PINS 7 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -500 ) ( 100 500 ) + PLACED ( 100000 4614880 ) N ;
    - adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -500 ) ( 100 500 ) + PLACED ( 200000 4614880 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -500 ) ( 100 500 ) + PLACED ( 150000 4614880 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -500 ) ( 100 500 ) + PLACED ( 250000 500 ) N ;
    - adc_data[2] + NET adc_data[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -500 ) ( 100 500 ) + PLACED ( 400000 4614880 ) N ;
    - adc_data[3] + NET adc_data[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -500 ) ( 100 500 ) + PLACED ( 500000 4614880 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -500 ) ( 100 500 ) + PLACED ( 600000 4614880 ) N ;
END PINS
NETS 7 ;
    - adc_data[0] ( PIN adc_data[0] ) ;
    - adc_data[1] ( PIN adc_data[1] ) ;
    - clk ( PIN clk ) ;
    - rst_n ( PIN rst_n ) ;
    - adc_data[2] ( PIN adc_data[2] ) ;
    - adc_data[3] ( PIN adc_data[3] ) ;
    - irq ( PIN irq ) ;
END NETS
END DESIGN
