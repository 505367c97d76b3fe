VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_core.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_core.lost_reg SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - spare_core_0_20 SDFHx1_ASAP7_75t_R + PLACED ( 6000 1350 ) FS ;
    - spare_core_0_21 SDFHx1_ASAP7_75t_R + PLACED ( 8000 1350 ) FS ;
    - spare_tie_core_0_4 TIELOx1_ASAP7_75t_R + PLACED ( 9000 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 100 )
        + PLACED ( 1000 9900 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 100 )
        + PLACED ( 3000 9900 ) S ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.state_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( u_core.state_reg QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_tie_core_0_4 ( spare_tie_core_0_4 L ) ( spare_core_0_20 D ) ( spare_core_0_20 SI ) ( spare_core_0_20 SE ) ( spare_core_0_21 SI ) ( spare_core_0_21 SE ) + USE SIGNAL ;
    - eco_net ( u_core.lost_reg QN ) ( spare_core_0_21 D ) + USE SIGNAL ;
END NETS
END DESIGN
