VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nlf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90300 112050 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 1672 BY 1 STEP 54 0 ;
ROW ROW_414 asap7sc7p5t 0 111780 FS DO 1672 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
- u_window_a.u_ram fakeram_256x128 + FIXED ( 0 14064 ) N ;
- u_window_b.u_ram fakeram_256x128 + FIXED ( 24720 14064 ) N ;
- u_child_tile.u_ram fakeram_256x64 + FIXED ( 49440 14064 ) N ;
- u_parent_tile.u_ram fakeram_256x64 + FIXED ( 49440 56064 ) N ;
- stray_q SDFHx1_ASAP7_75t_R + PLACED ( 18036 50220 ) N ;
END COMPONENTS

PINS 11 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 45132 112038 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 12 60012 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 90276 100012 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 90276 100060 ) N ;
- dist_win_valid + NET dist_win_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 90276 20012 ) N ;
- prog_busy + NET prog_busy + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 90276 40012 ) N ;
- err_valid + NET err_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 90276 85012 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 90276 30012 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 90276 50012 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M2 ( -9 -9 ) ( 9 9 ) + FIXED ( 100 100 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M2 ( -9 -9 ) ( 9 9 ) + FIXED ( 100 400 ) N ;
END PINS

NETS 9 ;
- clk ( PIN clk ) ( stray_q CLK ) ;
- out_valid ( PIN out_valid ) ( stray_q QN ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- dist_win_valid ( PIN dist_win_valid ) ;
- prog_busy ( PIN prog_busy ) ;
- err_valid ( PIN err_valid ) ;
- ring_in_valid ( PIN ring_in_valid ) ;
- rst_n ( PIN rst_n ) ;
END NETS

END DESIGN
