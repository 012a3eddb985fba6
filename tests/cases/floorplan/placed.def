VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1728 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1728 55080 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_rc.u_ram.u_macro fakeram_256x64 + FIXED ( 1728 4320 ) N ;
    - u_apb.u_sync_set_ack.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 40000 55080 ) FS ;
    - f_core SDFHx1_ASAP7_75t_R + PLACED ( 30000 55080 ) FS ;
    - f_spare DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 55080 ) FS ;
    - g_eng\[0\].u_eng.u_store.u_ram_lo.u_macro fakeram_256x64 + FIXED ( 20000 2160 ) N + HALO 1080 540 1080 540 ;
    - g_eng\[0\].u_eng.u_store.u_ram_hi.u_macro fakeram_256x64 + FIXED ( 36720 2160 ) FN + HALO 1080 540 1080 540 ;
    - g_eng\[0\].u_eng.u_far INVx1_ASAP7_75t_R + PLACED ( 58000 55080 ) FS ;
END COMPONENTS
BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 10000 2160 ) ( 20000 50160 ) ;
    - PLACEMENT + SOFT RECT ( 53440 2160 ) ( 60000 50160 ) ;
END BLOCKAGES
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 30000 59800 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 31000 59800 ) N ;
    - lv_valid + NET lv_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 20000 59800 ) N ;
    - bs_tvalid + NET bs_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 59800 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 40000 59800 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 41000 59800 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( f_core CLK ) ( f_spare CLK ) ;
    - pclk ( PIN pclk ) ( u_apb.u_sync_set_ack.stage1 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( f_core SI ) ;
    - q_core ( f_core QN ) ( u_apb.u_sync_set_ack.stage1 SI ) ;
    - scan_out[0] ( u_apb.u_sync_set_ack.stage1 QN ) ( PIN scan_out[0] ) ;
    - bs_tvalid ( PIN bs_tvalid ) ( f_spare QN )
      + ROUTED M8 ( 20000 55000 ) ( 59800 * ) ;
END NETS
END DESIGN
