VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - _1_ INVx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_gate.u_cell ICGx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_row.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_staging.u_macro fakeregfile_128x64 + FIXED ( 5000 5000 ) N ;
    - clkbuf_0_core_clk BUFx16f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 1000 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2000 2160 ) N ;
    - rebuffer2 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 3000 2160 ) N ;
    - remap3 NAND2x1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4000 2160 ) N ;
    - input4 BUFx3_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 1000 3240 ) N ;
    - u_gate.u_cell_5 TIELOx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2000 3240 ) N ;
    - spare_regs_1 INVx2_ASAP7_75t_L + PLACED ( 3000 3240 ) N ;
    - TAP_TAPCELL_ROW_0_6 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - FILLER_0_7 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
