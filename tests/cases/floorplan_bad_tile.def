# Hand-written bad input for the floorplan check, which must fail on it:
# a west link pin on the east edge, a cell in the core margin, too few cells for the
# planned utilization, and one scan chain that stops at its only flop.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN firebrat_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_link_in.entry_flop SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_margin_buffer BUFx2_ASAP7_75t_R + PLACED ( 108 108 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5400 42 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 10758 5400 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 10758 5400 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2160 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3240 42 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( u_link_in.entry_flop CLK ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( u_link_in.entry_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_link_in.entry_flop SI ) + USE SIGNAL ;
    - flop_out ( u_link_in.entry_flop QN ) ( u_margin_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
