VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44000 24000 ) ;
ROW ROW_0 asap7sc7p5t 1728 2160 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1728 21870 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - spare_0_0_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 10000 2160 ) N ;
    - spare_0_0_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 10324 2160 ) N ;
    - spare_0_0_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 10486 2160 ) N ;
    - spare_0_0_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 10648 2160 ) N ;
    - spare_1_0_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 30000 2160 ) N ;
    - spare_1_0_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 20000 2160 ) N ;
    - spare_1_0_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 30500 2160 ) N ;
    - spare_1_0_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 31000 2160 ) N ;
    - spare_extra INVx1_ASAP7_75t_R + FIXED ( 33000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1728 21870 ) FS ;
    - f_core SDFHx1_ASAP7_75t_R + PLACED ( 2000 21870 ) FS ;
    - f_apb SDFHx1_ASAP7_75t_R + PLACED ( 20000 21870 ) FS ;
    - u_logic INVx1_ASAP7_75t_R + PLACED ( 36000 21870 ) FS ;
    - u_far INVx1_ASAP7_75t_R + PLACED ( 40000 21870 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 20000 23800 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 21000 23800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 22000 23800 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 23000 23800 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 24000 23800 ) N ;
    - lv_valid + NET lv_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 12000 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( spare_0_0_sdfh_0 CLK ) ( f_core CLK ) ;
    - pclk ( PIN pclk ) ( f_apb CLK ) ;
    - scan_en ( PIN scan_en ) ( spare_0_0_sdfh_0 SE ) ( spare_1_0_sdfh_0 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_0_0_sdfh_0 SI ) ;
    - q_spare ( spare_0_0_sdfh_0 QN ) ( f_core SI ) ;
    - scan_out[0] ( f_core QN ) ( PIN scan_out[0] ) ;
    - spare_0_0_tie_lo ( spare_0_0_tielo_0 L ) ( spare_0_0_nand2_0 A ) ( spare_0_0_nand2_0 B ) ( spare_0_0_sdfh_0 D ) ;
    - spare_1_0_tie_lo ( spare_1_0_tielo_0 L ) ( spare_1_0_nor2_0 A ) ( spare_1_0_sdfh_0 D ) ( f_core D ) ;
    - lv_valid ( PIN lv_valid ) ( u_logic A ) ;
    - logic_net ( u_logic Y ) ( spare_1_0_nor2_0 B ) ( spare_1_0_sdfh_0 CLK ) ( u_far A ) ;
    - nor_out ( spare_1_0_nor2_0 Y ) ( f_apb D ) ;
    - far_out ( u_far Y ) ( spare_extra A ) ;
END NETS
END DESIGN
