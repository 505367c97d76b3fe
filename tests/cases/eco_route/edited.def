VERSION 5.8 ;
DESIGN eco ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 17080 1080 ) N ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 5080 1080 ) N ;
    - u_c NAND2xp5_ASAP7_75t_R + PLACED ( 9080 1080 ) N ;
    - spare_0 NAND2xp5_ASAP7_75t_R + PLACED ( 13080 1080 ) N ;
END COMPONENTS
NETS 5 ;
    - n_a ( u_a Y ) ( u_c A ) + USE SIGNAL
      + ROUTED M2 ( 1300 1300 ) ( 9300 * )
      NEW M1 ( 1300 1300 ) VIA12
      NEW M1 ( 9300 1300 ) VIA12 ;
    - n_b ( u_b Y ) ( spare_0 A ) + USE SIGNAL
      + ROUTED M3 ( 5300 1200 ) ( * 2200 )
      NEW M2 ( 5300 2200 ) ( 9500 * )
      NEW M1 ( 5300 1200 ) VIA12 ;
    - n_tie ( tie_0 L ) ( spare_0 B ) + USE SIGNAL
      + ROUTED M2 ( 13200 1300 ) ( 13600 * ) ;
    - n_held ( u_a A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1500 ) ( 1200 * ) ;
    - eco_n0 ( spare_0 Y ) ( u_c B ) + USE SIGNAL ;
END NETS
END DESIGN
