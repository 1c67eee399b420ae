VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nlf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 321408 238986 ) ;

COMPONENTS 6 ;
- u_lane0 nlf_lane + FIXED ( 0 124464 ) N ;
- u_lane1 nlf_lane + FIXED ( 193104 124464 ) FN ;
- u_lane2 nlf_lane + FIXED ( 0 24 ) FS ;
- u_lane3 nlf_lane + FIXED ( 193104 24 ) S ;
- clk_root BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 160380 119340 ) N ;
- clk_bar_west_buffer BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 150012 ) N ;
END COMPONENTS

END DESIGN
