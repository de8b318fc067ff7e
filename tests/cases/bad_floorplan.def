VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN puw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1200000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 2400 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_win_store.g_ram\[0\].u_ram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 100000 100000 ) W ;
    - u_rst_sync.stage1_q_reg sg13g2_dfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_out.valid_reg sg13g2_sdfrbpq_1 + PLACED ( 600000 11340 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 500 )
        + FIXED ( 500000 1200000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + FIXED ( 0 20000 ) E ;
    - depth_valid + NET depth_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -100 ) ( 100 100 )
        + FIXED ( 1199900 600000 ) W ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_rst_sync.stage1_q_reg CLK ) ( u_out.valid_reg CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_out.valid_reg SCD ) ;
    - depth_valid ( PIN depth_valid ) ( u_out.valid_reg Q ) ;
END NETS
END DESIGN
