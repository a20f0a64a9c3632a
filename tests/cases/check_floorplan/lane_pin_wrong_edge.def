VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN redshank_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - capture_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - chain_flop SDFHx1_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - drive_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - phy_symbols[0] + NET phy_symbols[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 3000 5300 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 100 2700 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -100 -12 ) ( 100 12 ) + PLACED ( 10700 2700 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 5400 5300 ) N ;
END PINS
NETS 4 ;
    - phy_symbols[0] ( PIN phy_symbols[0] ) ( capture_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( capture_flop SI ) + USE SIGNAL ;
    - capture_flop_qn ( capture_flop QN ) ( drive_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
