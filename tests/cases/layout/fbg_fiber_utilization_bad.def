# Hand-written test input: a partition whose channel of two rows is packed to about 68%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbg_fiber ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 364380 ) ;
ROW row_0 CoreSite 5280 7560 N DO 311 BY 1 STEP 480 0 ;
ROW row_91 CoreSite 5280 351540 N DO 311 BY 1 STEP 480 0 ;
ROW row_92 CoreSite 5280 355320 FS DO 311 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - u_sram RM_IHPSG13_1P_1024x8_c2_bm_bist + FIXED ( 5280 7560 ) N ;
    - u_flop_0 sg13g2_sdfrbp_2 + PLACED ( 5280 351540 ) N ;
    - u_flop_1 sg13g2_sdfrbp_2 + PLACED ( 24480 351540 ) N ;
    - u_flop_2 sg13g2_sdfrbp_2 + PLACED ( 43680 351540 ) N ;
    - u_flop_3 sg13g2_sdfrbp_2 + PLACED ( 62880 351540 ) N ;
    - u_flop_4 sg13g2_sdfrbp_2 + PLACED ( 82080 351540 ) N ;
    - u_flop_5 sg13g2_sdfrbp_2 + PLACED ( 101280 351540 ) N ;
    - u_flop_6 sg13g2_sdfrbp_2 + PLACED ( 120480 351540 ) N ;
    - u_flop_7 sg13g2_sdfrbp_2 + PLACED ( 5280 355320 ) FS ;
    - u_flop_8 sg13g2_sdfrbp_2 + PLACED ( 24480 355320 ) FS ;
    - u_flop_9 sg13g2_sdfrbp_2 + PLACED ( 43680 355320 ) FS ;
    - u_flop_10 sg13g2_sdfrbp_2 + PLACED ( 62880 355320 ) FS ;
    - u_flop_11 sg13g2_sdfrbp_2 + PLACED ( 82080 355320 ) FS ;
    - u_flop_12 sg13g2_sdfrbp_2 + PLACED ( 101280 355320 ) FS ;
    - u_flop_13 sg13g2_sdfrbp_2 + PLACED ( 120480 355320 ) FS ;
    - u_diode sg13g2_antennanp + PLACED ( 139680 351540 ) N ;
    - u_fill sg13g2_fill_8 + PLACED ( 141120 351540 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 280 2560 ) ( 157160 349020 ) ;
END BLOCKAGES
END DESIGN
