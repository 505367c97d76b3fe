VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18000 9000 ) ;
ROW ROW_0 core 1000 1000 N DO 32 BY 1 STEP 500 0 ;
COMPONENTS 16 ;
    - u_ram.u_macro fakeregfile_2x2 + FIXED ( 8000 4000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1500 1000 ) N ;
    - input2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 1000 ) N ;
    - input3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2500 1000 ) N ;
    - output4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 17000 1000 ) N ;
    - u_in.data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u_in.data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
    - u_core.sum$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 13000 1000 ) N ;
    - _1_ INVx2_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
    - remap5 NAND2xp5_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10000 1000 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 1000 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 12000 1000 ) N ;
    - rebuffer20 HB2xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 16000 7000 ) N ;
    - hold10 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 1500 ) N ;
    - hold11 HB2xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7000 4500 ) N ;
    - hold13 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7000 1500 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 0 ;
END NETS
END DESIGN
