VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN old_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1100640 2105460 ) ;
COMPONENTS 1 ;
    - u_cb0.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 113280 1893780 ) N ;
END COMPONENTS
END DESIGN
