# Bank 0 rank 1 is turned to S, so its pins face away from the channel; the floorplan check must refuse this placement.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN capon_bf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2291520 1636740 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4732 BY 427 STEP 480 3780 ;
COMPONENTS 12 ;
    - u_bank0.u_rank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1432620 ) N ;
    - u_bank0.u_rank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1161900 ) S ;
    - u_bank1.u_rank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1496960 1432620 ) N ;
    - u_bank1.u_rank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1496960 1161900 ) FS ;
    - u_bank2.u_rank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 12780 ) FS ;
    - u_bank2.u_rank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 283500 ) N ;
    - u_bank3.u_rank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1496960 12780 ) FS ;
    - u_bank3.u_rank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1496960 283500 ) N ;
    - u_steering.u_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1496960 483740 ) FS ;
    - u_fifo.wptr_reg sg13g2_sdfrbpq_1 + PLACED ( 100320 800100 ) N ;
    - u_fifo.rptr_reg sg13g2_sdfrbpq_1 + PLACED ( 120480 800100 ) N ;
    - fill_0 sg13g2_fill_2 + PLACED ( 140160 800100 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -807250 ) ( 1100 807250 )
        + FIXED ( 24700 818370 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -807250 ) ( 1100 807250 )
        + FIXED ( 29900 818370 ) N ;
    - clk_in + NET clk_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 0 ) ( 100 400 )
        + PLACED ( 0 800100 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 400 )
        + PLACED ( 1145760 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 400 )
        + PLACED ( 1100000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 400 )
        + PLACED ( 1110000 0 ) N ;
END PINS
BLOCKAGES 9 ;
    - PLACEMENT RECT ( 10080 10780 ) ( 796560 209120 ) ;
    - PLACEMENT RECT ( 10080 278500 ) ( 796560 476840 ) ;
    - PLACEMENT RECT ( 10080 1159900 ) ( 796560 1358240 ) ;
    - PLACEMENT RECT ( 10080 1427620 ) ( 796560 1625960 ) ;
    - PLACEMENT RECT ( 1494960 10780 ) ( 2281440 209120 ) ;
    - PLACEMENT RECT ( 1494960 278500 ) ( 2281440 476840 ) ;
    - PLACEMENT RECT ( 1494960 481740 ) ( 2281440 553100 ) ;
    - PLACEMENT RECT ( 1494960 1159900 ) ( 2281440 1358240 ) ;
    - PLACEMENT RECT ( 1494960 1427620 ) ( 2281440 1625960 ) ;
END BLOCKAGES
NETS 4 ;
    - clk_in ( PIN clk_in ) ( u_fifo.wptr_reg CLK ) ( u_fifo.rptr_reg CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fifo.wptr_reg SCD ) + USE SIGNAL ;
    - wptr ( u_fifo.wptr_reg Q ) ( u_fifo.rptr_reg SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_fifo.rptr_reg Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
