VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nlf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 270 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 108 270 ) FS ;
    - DECAP_0 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 270 0 ) N ;
    - DECAP_1 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 1458 0 ) N ;
    - DECAP_2 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( 270 270 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2646 0 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 810 270 ) FS ;
END COMPONENTS
END DESIGN
