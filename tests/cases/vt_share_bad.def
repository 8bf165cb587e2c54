# ----------------------------------------------------------------------------
# vt_share_bad.def    Mostly SLVT cells; the share check must reject it
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 12 ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_inv_1 INVx2_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - u_nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 1836 1080 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_L + PLACED ( 3456 1080 ) N ;
    - u_or_0 OR2x2_ASAP7_75t_R + PLACED ( 3942 1080 ) N ;
    - u_memory fakeram7_64x28 + FIXED ( 5400 2700 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4428 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4536 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4644 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
END COMPONENTS
END DESIGN
