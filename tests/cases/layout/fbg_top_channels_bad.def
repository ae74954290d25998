# Hand-written test input: partitions with a 45 um column channel and overlapping rows in the west column
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbg_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3810240 4615380 ) ;
COMPONENTS 4 ;
    - u_fiber0 fbg_fiber + FIXED ( 255360 1937140 ) N ;
    - u_fiber1 fbg_fiber + FIXED ( 255360 7560 ) N ;
    - u_fiber2 fbg_fiber + FIXED ( 1930360 1977140 ) FN ;
    - u_fiber3 fbg_fiber + FIXED ( 1930360 7560 ) FN ;
END COMPONENTS
END DESIGN
