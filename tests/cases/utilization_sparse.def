VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ijroc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 1400000 ) ;
ROW ROW_0 CoreSite 200160 200340 N DO 2083 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 200160 1196280 FS DO 2083 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_core.g_lane\[0\].u_bank_controller.u_bank_0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 400000 500000 ) N ;
    - u_core.u_buffer_0 sg13g2_buf_1 + PLACED ( 200160 200340 ) N ;
    - u_core.u_buffer_1 sg13g2_buf_1 + PLACED ( 210240 200340 ) N ;
    - FILLER_0 sg13g2_fill_2 + PLACED ( 220320 200340 ) N ;
END COMPONENTS
END DESIGN
