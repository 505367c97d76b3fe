VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - a INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - b INVx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( a Y ) ( b A )
      + ROUTED M2 ( 1100 1100 ) ( 3100 * ) ;
    - n\[2\] ( b Y )
      + ROUTED M2 ( 3200 1100 ) ( 4000 * ) ;
    - n3 ( a A ) ;
END NETS
END DESIGN
