# Hand-written test input: partition wires on Metal1 and TopMetal1, an open net and a Metal3 supply strap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbg_fiber ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
VIAS 1 ;
    - via_m5_tm1
      + RECT Metal5 ( -1000 -1000 ) ( 1000 1000 )
      + RECT TopVia1 ( -450 -450 ) ( 450 450 )
      + RECT TopMetal1 ( -1000 -1000 ) ( 1000 1000 ) ;
END VIAS
COMPONENTS 5 ;
    - u_a sg13g2_buf_1 + PLACED ( 10080 20160 ) N ;
    - u_b sg13g2_buf_1 + PLACED ( 40320 20160 ) N ;
    - u_c sg13g2_buf_1 + PLACED ( 70080 20160 ) N ;
    - u_d sg13g2_buf_1 + PLACED ( 10080 39060 ) N ;
    - u_e sg13g2_buf_1 + PLACED ( 40320 39060 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 ( 0 23940 ) ( 100000 * )
      NEW Metal3 2200 ( 50000 0 ) ( * 60000 )
      NEW TopMetal1 2200 ( 20000 0 ) ( * 60000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 ( 0 20160 ) ( 100000 * )
      NEW TopMetal1 2200 ( 80000 0 ) ( * 60000 ) ;
END SPECIALNETS
NETS 5 ;
    - ok_link ( u_a X ) ( u_b A )
      + ROUTED Metal2 ( 11600 22000 ) ( 40600 * ) ;
    - high_link ( u_b X ) ( u_c A )
      + ROUTED Metal5 ( 41600 30000 ) ( 60000 * )
      NEW TopMetal1 ( 60000 30000 ) ( 70400 * ) ;
    - via_link ( u_c X ) ( u_d A )
      + ROUTED Metal5 ( 71600 45000 ) ( 80000 * ) via_m5_tm1 ;
    - low_link ( u_d X ) ( u_e A )
      + ROUTED Metal1 ( 11600 41000 ) ( 40600 * ) ;
    - open_link ( u_e X ) ( u_a A ) ;
END NETS
END DESIGN
