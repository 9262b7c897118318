VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN capon_bf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 160 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 160 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_kept sg13g2_buf_4 + PLACED ( 20160 11340 ) N ;
    - u_unknown sg13g2_missing_1 + FIXED ( 40000 11340 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 11340 ) ( 86880 11340 ) ;
END SPECIALNETS
END DESIGN
