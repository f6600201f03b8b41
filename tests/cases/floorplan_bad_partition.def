VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsb_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 910000 1460000 ) ;

ROW ROW_0 CoreSite 4800 3780 N DO 1876 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1876 BY 1 STEP 480 0 ;

COMPONENTS 6 ;
    - u_cb0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 18240 1251180 ) N + HALO 10000 10000 10000 10000 ;
    - u_cb1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 474720 1251180 ) N + HALO 5000 5000 5000 5000 ;
    - u_cb2.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 18240 510300 ) W + HALO 10000 10000 10000 10000 ;
    - u_cb3.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 474720 600000 ) FS + HALO 10000 10000 10000 10000 ;
    - u_trk.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 474720 60480 ) N ;
    - halo_cell sg13g2_buf_1 + PLACED ( 440160 1300000 ) N ;
END COMPONENTS

PINS 4 ;
    - clk_fe + NET clk_fe + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -105 0 ) ( 105 720 ) + PLACED ( 20160 0 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -105 0 ) ( 105 720 ) + PLACED ( 10080 0 ) N ;
    - rst_fe_n + NET rst_fe_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -105 0 ) ( 105 720 ) + PLACED ( 455040 1460000 ) S ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal2 ( -1000 0 ) ( 1000 2000 ) + PLACED ( 600000 0 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 100000 0 ) ( 100000 1460000 ) ;
END SPECIALNETS

NETS 4 ;
    - clk_fe ( PIN clk_fe ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - rst_fe_n ( PIN rst_fe_n ) + USE SIGNAL ;
    - spare_in ( PIN spare_in ) ( halo_cell A ) + USE SIGNAL ;
END NETS

END DESIGN
