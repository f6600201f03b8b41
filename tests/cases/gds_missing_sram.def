VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_missing_sram ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 300000 ) ;

COMPONENTS 2 ;
    - u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 14400 94500 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 6720 30240 ) N ;
END COMPONENTS

PINS 1 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 32340 ) N ;
END PINS

NETS 2 ;
    - din ( PIN din ) ( u_buf A ) + USE SIGNAL
      + ROUTED Metal3 ( 480 32340 ) ( 7200 * ) Via2_YX
      NEW Metal2 ( 7200 32340 ) Via1_XY ;
    - din_w ( u_buf X ) ( u_sram A_DIN[0] ) + USE SIGNAL
      + ROUTED Metal2 ( 8160 33000 ) ( * 60000 ) Via2_YX
      NEW Metal3 ( 8160 60000 ) ( 17820 * ) Via2_YX
      NEW Metal2 ( 17820 60000 ) ( * 94630 )
      NEW Metal1 ( 8160 33000 ) Via1_XY ;
END NETS

END DESIGN
