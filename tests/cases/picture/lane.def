VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nlf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 128304 114480 ) ;

COMPONENTS 4 ;
- u_queue.u_even.u_ram fakeram_256x128 + FIXED ( 0 15264 ) FN ;
- u_tiles.u_child_tile.u_ram fakeram_256x64 + FIXED ( 49440 15264 ) FN ;
- u_back.state_q SDFHx1_ASAP7_75t_R + PLACED ( 90018 50220 ) N ;
- u_back.next_state INVx1_ASAP7_75t_R + PLACED ( 95040 50490 ) FS ;
END COMPONENTS

END DESIGN
