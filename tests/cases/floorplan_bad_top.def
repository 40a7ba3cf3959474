# Hand-written bad input for the top floorplan check, which must fail on it:
# the tile places of a layout whose 10 um channels were snapped to the 24 nm placement grid, so that
# the channels between tiles 0 and 1 and between tiles 5 and 4 came out 10.032 um wide. The other
# channels are 9.984 um, as on a 48 nm grid, and pass. Apart from one scan chain through tile 0,
# whose routed wires the check must not take for connections, there are no cells, pins or nets.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN firebrat ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 397440 181440 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7320 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_tile_0 firebrat_tile + FIXED ( 55008 100608 ) N ;
    - u_tile_1 firebrat_tile + FIXED ( 140640 100608 ) N ;
    - u_tile_2 firebrat_tile + FIXED ( 226224 100608 ) N ;
    - u_tile_3 firebrat_tile + FIXED ( 311808 100608 ) N ;
    - u_tile_4 firebrat_tile + FIXED ( 311832 15024 ) FN ;
    - u_tile_5 firebrat_tile + FIXED ( 226200 15024 ) FN ;
    - u_tile_6 firebrat_tile + FIXED ( 140616 15024 ) FN ;
    - u_tile_7 firebrat_tile + FIXED ( 55032 15024 ) FN ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60024 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61032 42 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_tile_0 scan_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 60024 42 ) ( * 100608 )
      NEW M4 ( 60024 100608 ) ( 60120 * ) ;
    - scan_out[0] ( u_tile_0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M5 ( 61032 100608 ) ( * 42 ) ;
END NETS
END DESIGN
