VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 core 1000 1000 N DO 36 BY 1 STEP 500 0 ;
COMPONENTS 16 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1000 1000 ) N ;
    - TAP_TAPCELL_ROW_0_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 18000 1000 ) N ;
    - u_ram.u_macro fakeregfile_2x2 + FIXED ( 8000 2000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1500 1000 ) N ;
    - input2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 1000 ) N ;
    - input3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2500 1000 ) N ;
    - output4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 17000 1000 ) N ;
    - u_in.data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u_in.data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
    - u_core.sum$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 13000 1000 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
    - _2_ NAND2xp5_ASAP7_75t_R + PLACED ( 10000 1000 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 11000 1000 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 12000 1000 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 1000 ) N ;
    - hold10 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 1500 ) N ;
END COMPONENTS
END DESIGN
