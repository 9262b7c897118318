VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN capon_bf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
COMPONENTS 4 ;
    - _000002_ sg13g2_buf_4 + PLACED ( 20160 11340 ) N ;
    - u_output.valid$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 30240 11340 ) N ;
    - u_output.valid$_DFF_PP0__1 sg13g2_tiehi + PLACED ( 40320 11340 ) N ;
    - rebuffer1 sg13g2_buf_1 + PLACED ( 50400 11340 ) N ;
END COMPONENTS
END DESIGN
