VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 6 ;
    - u_bank_0 tsu_bank + FIXED ( 1000 1000 ) N ;
    - u_rob.g_memory\[0\].u_memory.u_macro fakeregfile_128x64 + FIXED ( 20000 1000 ) FN ;
    - g_bank_reset\[0\].u_stage.stage$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - hold12 BUFx2_ASAP7_75t_SL + PLACED ( 12000 1080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 14000 1080 ) N ;
    - FILLER_0_7 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 15000 1080 ) N ;
END COMPONENTS
END DESIGN
