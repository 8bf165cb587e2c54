# ----------------------------------------------------------------------------
# utilization_bad.def    Over-full core; the utilization check must reject it
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2592 972 ) ;
ROW ROW_0 asap7sc7p5t 216 216 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 486 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_flop_0 SDFHx1_ASAP7_75t_R ;
    - u_flop_1 SDFHx1_ASAP7_75t_R ;
    - u_inv_0 INVx1_ASAP7_75t_R ;
    - u_nand_0 NAND2x1_ASAP7_75t_SL ;
    - u_buf_0 BUFx2_ASAP7_75t_L ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2052 216 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 216 486 ) N ;
END COMPONENTS
END DESIGN
