VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hiu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - plain_q DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - scan_q SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - fast_q SDFHx1_ASAP7_75t_SL + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + FIXED ( 5412 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + FIXED ( 6012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 400 12 ) + FIXED ( 0 5403 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + FIXED ( 7212 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -5400 -144 ) ( 5400 144 ) + FIXED ( 5400 5400 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -5400 -144 ) ( 5400 144 ) + FIXED ( 5400 8100 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 0 5400 ) ( 10800 5400 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 8100 ) ( 10800 8100 ) ;
END SPECIALNETS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( plain_q CLK ) ( scan_q CLK ) ( fast_q CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_q SI ) + USE SIGNAL ;
    - scan_q_out ( scan_q QN ) ( plain_q D ) ( fast_q D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( plain_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
