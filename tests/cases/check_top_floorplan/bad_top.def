VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hiu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520398 260820 ) ;
ROW ROW_0 asap7sc7p5t 1080 100980 N DO 9597 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 230040 FS DO 9597 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - g_lane\[0\].u_lane hiu_lane + FIXED ( 4032 187920 ) N ;
    - g_lane\[2\].u_lane hiu_lane + FIXED ( 100032 187920 ) N ;
    - g_lane\[1\].u_lane hiu_lane + FIXED ( 4032 1080 ) FS ;
    - g_lane\[3\].u_lane hiu_lane + FIXED ( 84096 1080 ) N ;
    - g_bank\[0\].u_bank.u_state_sram.u_macro fakeram_256x128 + FIXED ( 52380 87984 ) W ;
    - g_bank\[0\].u_bank.g_coef\[0\].u_coef_sram.u_macro fakeram_256x128 + FIXED ( 150000 87984 ) FN ;
    - g_bank\[0\].u_bank.g_coef\[1\].u_coef_sram.u_macro fakeram_256x128 + FIXED ( 170000 87984 ) N ;
    - monitor_buffer BUFx2_ASAP7_75t_L + PLACED ( 500000 240000 ) N ;
    - u_intake.req_ready_q DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 100980 ) N ;
END COMPONENTS
PINS 6 ;
    - req_data[0] + NET req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 400 12 ) + FIXED ( 30000 260420 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + FIXED ( 8012 260420 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 0 ) ( 16 400 ) + FIXED ( 260176 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 0 ) ( 16 400 ) + FIXED ( 116048 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -272 -1000 ) ( 272 1000 ) + FIXED ( 260000 130000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -1000 ) ( 800 1000 ) + FIXED ( 270000 130000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - req_data[0] ( PIN req_data[0] ) ;
    - ring_clk ( PIN ring_clk ) ;
    - scan_en ( PIN scan_en ) ( u_intake.req_ready_q D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_lane\[0\].u_lane scan_in[0] ) ;
    - monitor_net ( monitor_buffer Y )
      + ROUTED M3 ( 490008 230000 ) ( 490008 250000 )
      NEW M8 ( 300000 150040 ) ( 320000 150040 ) ;
END NETS
END DESIGN
