VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 225720 112860 ) ;
ROW ROW_0 asap7sc7p5t 1728 2160 N DO 4116 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t 1728 110430 FS DO 4116 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - engine_0 ( 60000 46440 ) ( 94720 108000 ) ;
END REGIONS
COMPONENTS 5 ;
    - u_rc.u_ram.u_macro fakeram_256x64 + FIXED ( 20000 2160 ) N + HALO 1080 540 1080 540 ;
    - g_eng\[0\].u_eng.u_store.u_ram_lo.u_macro fakeram_256x64 + FIXED ( 60000 2160 ) FN + HALO 1080 540 1080 540 ;
    - g_eng\[0\].u_eng.u_store.u_ram_hi.u_macro fakeram_256x64 + FIXED ( 78000 2160 ) N + HALO 1080 540 1080 540 ;
    - g_eng\[0\].u_eng.u_ctx_file.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 70000 50220 ) N ;
    - g_eng\[0\].u_eng.u_coder.u_inv INVx1_ASAP7_75t_R + PLACED ( 80000 50220 ) N ;
END COMPONENTS
END DESIGN
