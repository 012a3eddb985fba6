VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1728 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1728 55080 FS DO 1000 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - engine_0 ( 20000 50160 ) ( 53440 58000 ) ;
END REGIONS
COMPONENTS 3 ;
    - u_rc.u_ram.u_macro fakeram_256x64 + FIXED ( 1728 2160 ) FN + HALO 1080 540 1080 540 ;
    - f_core SDFHx1_ASAP7_75t_R + PLACED ( 30000 55080 ) FS ;
    - f_apb SDFHx1_ASAP7_75t_R + PLACED ( 40000 55080 ) FS ;
END COMPONENTS
END DESIGN
