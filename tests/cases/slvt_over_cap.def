# ----------------------------------------------------------------------------
# slvt_over_cap.def : placement with two SLVT cells in five
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cases_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
COMPONENTS 9 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - and_0 AND2x2_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - inv_1 INVx1_ASAP7_75t_L + PLACED ( 594 0 ) N ;
    - y_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - out_0 INVx1_ASAP7_75t_R + PLACED ( 1188 270 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 756 0 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 864 0 ) N ;
END COMPONENTS
END DESIGN
