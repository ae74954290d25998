# Hand-written test input: top-level nets across two partitions on TopMetal2, on Metal1, and to a partition pin and 10 um beyond it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbg_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3810240 4615380 ) ;
COMPONENTS 8 ;
    - u_fiber0 fbg_fiber + FIXED ( 255360 1979460 ) N ;
    - u_fiber1 fbg_fiber + FIXED ( 255360 7560 ) N ;
    - u_fiber2 fbg_fiber + FIXED ( 1925760 1979460 ) FN ;
    - u_fiber3 fbg_fiber + FIXED ( 1925760 7560 ) FN ;
    - u_west sg13g2_buf_1 + PLACED ( 100320 3000060 ) N ;
    - u_east sg13g2_buf_1 + PLACED ( 3700320 3000060 ) N ;
    - u_band sg13g2_buf_1 + PLACED ( 1900320 4300020 ) N ;
    - u_sink sg13g2_buf_1 + PLACED ( 2000160 4300020 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 ( 5280 4303800 ) ( 3804960 * )
      NEW TopMetal2 4000 ( 10000 7560 ) ( * 4607820 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 ( 5280 4300020 ) ( 3804960 * )
      NEW TopMetal2 4000 ( 47800 7560 ) ( * 4607820 ) ;
END SPECIALNETS
NETS 3 ;
    - feed_link ( u_west X ) ( u_fiber0 clk )
      + ROUTED Metal3 ( 101600 3103060 ) ( 255860 * )
      NEW Metal3 ( 255860 3103060 ) ( 265360 * ) ;
    - cross_link ( u_east X ) ( u_west A )
      + ROUTED TopMetal2 ( 101000 3500000 ) ( 3701000 * ) ;
    - band_link ( u_band X ) ( u_sink A )
      + ROUTED Metal1 ( 1901600 4302000 ) ( 2000500 * ) ;
END NETS
END DESIGN
