# ============================================================================
# cells_banned.def
# Placed cells with banned repair and ECO cells
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1000 0 ) N ;
    - clkbuf_1_0__f_clk BUFx12f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 0 ) N ;
    - hold1 HB2xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 0 ) N ;
    - eco_fix MAJx2_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - rebuffer7 OAI33xp33_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
