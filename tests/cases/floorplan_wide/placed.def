VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 225720 112860 ) ;
ROW ROW_0 asap7sc7p5t 1728 2160 N DO 4116 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t 1728 110430 FS DO 4116 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_rc.u_ram.u_macro fakeram_256x64 + FIXED ( 20000 2160 ) N + HALO 1080 540 1080 540 ;
    - g_eng\[0\].u_eng.u_store.u_ram_lo.u_macro fakeram_256x64 + FIXED ( 60000 2160 ) FN + HALO 1080 540 1080 540 ;
    - g_eng\[0\].u_eng.u_store.u_ram_hi.u_macro fakeram_256x64 + FIXED ( 78000 2160 ) N + HALO 1080 540 1080 540 ;
    - g_eng\[0\].u_eng.u_ctx_file.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 70000 50220 ) N ;
    - g_eng\[0\].u_eng.u_coder.u_inv INVx1_ASAP7_75t_R + PLACED ( 80000 50220 ) N ;
END COMPONENTS
BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 14000 2160 ) ( 20000 50160 ) ;
    - PLACEMENT + SOFT RECT ( 76720 2160 ) ( 78000 50160 ) ;
END BLOCKAGES
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 100000 112660 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 110000 112660 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 111000 112660 ) N ;
    - lv_valid + NET lv_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 56000 ) N ;
    - bs_tvalid + NET bs_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 225520 56000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( g_eng\[0\].u_eng.u_ctx_file.state_reg CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_eng\[0\].u_eng.u_ctx_file.state_reg SI ) ;
    - scan_out[0] ( g_eng\[0\].u_eng.u_ctx_file.state_reg QN ) ( PIN scan_out[0] ) ;
    - lv_valid ( PIN lv_valid ) ( g_eng\[0\].u_eng.u_coder.u_inv A ) ;
    - bs_tvalid ( g_eng\[0\].u_eng.u_coder.u_inv Y ) ( PIN bs_tvalid ) ;
END NETS
END DESIGN
