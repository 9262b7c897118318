# Two spare groups with planted faults, each of which the spare report must name.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN capon_bf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 1208 BY 1 STEP 480 0 ;
COMPONENTS 50 ;
    - u_parser.state\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 92160 151200 ) N ;
    - u_config.pending_lambda\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 140160 98280 ) N ;
    - u_config.active_lambda\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150240 136080 ) N ;
    - u_output.full$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 190080 117180 ) N ;
    - u_output.entry\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 170880 177660 ) N ;
    - u_fifo.read_gray\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 120000 238140 ) N ;
    - u_engine.post_word\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 480000 351540 ) N ;
    - u_fifo.write_gray\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 80160 328860 ) N ;
    - u_config.clock_gate sg13g2_slgcp_1 + PLACED ( 170400 143640 ) N ;
    - clkbuf_core sg13g2_buf_4 + PLACED ( 200160 200340 ) N ;
    - clkbuf_in sg13g2_buf_4 + PLACED ( 40320 300510 ) N ;
    - reset_core_root sg13g2_buf_4 + PLACED ( 220320 204120 ) N ;
    - reset_in_root sg13g2_buf_4 + PLACED ( 40320 306180 ) N ;
    - scan_en_root sg13g2_buf_4 + PLACED ( 230400 200340 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 130080 105840 ) N ;
    - spare_g001_inv_0 sg13g2_inv_2 + FIXED ( 100320 117180 ) N ;
    - spare_g001_inv_1 sg13g2_inv_2 + FIXED ( 102240 117180 ) N ;
    - spare_g001_nand2_0 sg13g2_nand2_2 + FIXED ( 104160 117180 ) N ;
    - spare_g001_nand2_1 sg13g2_nand2_2 + FIXED ( 107040 117180 ) N ;
    - spare_g001_nor2_0 sg13g2_nor2_2 + FIXED ( 109920 117180 ) N ;
    - spare_g001_nor2_1 sg13g2_nor2_2 + FIXED ( 112800 117180 ) N ;
    - spare_g001_aoi21_0 sg13g2_a21oi_2 + FIXED ( 115680 117180 ) N ;
    - spare_g001_oai21_0 sg13g2_o21ai_1 + FIXED ( 119520 117180 ) N ;
    - spare_g001_xor2_0 sg13g2_xor2_1 + FIXED ( 121920 117180 ) N ;
    - spare_g001_mux2_0 sg13g2_mux2_2 + FIXED ( 125760 117180 ) N ;
    - spare_g001_flop_0 sg13g2_sdfrbpq_2 + FIXED ( 100320 120960 ) FS ;
    - spare_g001_flop_1 sg13g2_sdfrbpq_2 + FIXED ( 117600 120960 ) FS ;
    - spare_g001_tielo_0 sg13g2_tielo + FIXED ( 134880 120960 ) FS ;
    - spare_g001_tielo_1 sg13g2_tielo + FIXED ( 136800 120960 ) FS ;
    - spare_g001_tielo_2 sg13g2_tielo + FIXED ( 138720 120960 ) FS ;
    - spare_g001_tielo_3 sg13g2_tielo + FIXED ( 140640 120960 ) FS ;
    - spare_g001_tiehi_0 sg13g2_tiehi + FIXED ( 142560 120960 ) FS ;
    - spare_g002_inv_0 sg13g2_inv_1 + FIXED ( 85440 298620 ) N ;
    - spare_g002_inv_1 sg13g2_inv_1 + FIXED ( 86880 298620 ) N ;
    - spare_g002_nand2_0 sg13g2_nand2_1 + FIXED ( 88320 298620 ) N ;
    - spare_g002_nand2_1 sg13g2_nand2_1 + FIXED ( 90240 298620 ) N ;
    - spare_g002_nor2_0 sg13g2_nor2_1 + FIXED ( 92160 298620 ) N ;
    - spare_g002_nor2_1 sg13g2_nor2_1 + FIXED ( 94080 298620 ) N ;
    - spare_g002_aoi21_0 sg13g2_a21oi_1 + FIXED ( 96000 298620 ) N ;
    - spare_g002_oai21_0 sg13g2_o21ai_1 + FIXED ( 98400 298620 ) N ;
    - spare_g002_xor2_0 sg13g2_xor2_1 + FIXED ( 100800 298620 ) N ;
    - spare_g002_mux2_0 sg13g2_mux2_2 + FIXED ( 104640 298620 ) N ;
    - spare_g002_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 109920 298620 ) N ;
    - spare_g002_flop_1 sg13g2_sdfrbpq_1 + FIXED ( 85440 302400 ) FS ;
    - spare_g002_tielo_0 sg13g2_tielo + FIXED ( 102240 302400 ) FS ;
    - spare_g002_tielo_1 sg13g2_tielo + FIXED ( 104160 302400 ) FS ;
    - spare_g002_tielo_2 sg13g2_tielo + FIXED ( 106080 302400 ) FS ;
    - spare_g002_tielo_3 sg13g2_tielo + FIXED ( 108000 302400 ) FS ;
    - spare_g002_tiehi_0 sg13g2_tiehi + FIXED ( 109920 302400 ) FS ;
    - FILLER_0_1 sg13g2_fill_2 + PLACED ( 300000 117180 ) N ;
END COMPONENTS
PINS 9 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 20000 0 ) N ;
    - clk_in + NET clk_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 40000 0 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 60000 0 ) N ;
    - rst_in_n + NET rst_in_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 80000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 100000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 120000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 140000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 160000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 180000 0 ) N ;
END PINS
NETS 37 ;
    - clk_core ( PIN clk_core ) ( clkbuf_core A ) + USE SIGNAL ;
    - clknet_core ( clkbuf_core X ) ( u_parser.state\[0\]$_DFF_PP0_ CLK ) ( u_config.pending_lambda\[0\]$_DFF_PP0_ CLK ) ( u_output.full$_DFF_PP0_ CLK ) ( u_output.entry\[3\]$_DFF_P_ CLK ) ( u_fifo.read_gray\[0\]$_DFF_PP0_ CLK ) ( u_engine.post_word\[0\]$_DFF_P_ CLK ) ( u_config.clock_gate CLK ) ( spare_g001_flop_0 CLK ) ( spare_g001_flop_1 CLK ) + USE SIGNAL ;
    - u_config.gated_clk ( u_config.clock_gate GCLK ) ( u_config.active_lambda\[0\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - clk_in ( PIN clk_in ) ( clkbuf_in A ) + USE SIGNAL ;
    - clknet_in ( clkbuf_in X ) ( u_fifo.write_gray\[0\]$_DFF_PP0_ CLK ) ( spare_g002_flop_0 CLK ) ( spare_g002_flop_1 CLK ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) ( reset_core_root A ) + USE SIGNAL ;
    - rst_core_tree ( reset_core_root X ) ( u_parser.state\[0\]$_DFF_PP0_ RESET_B ) ( u_config.pending_lambda\[0\]$_DFF_PP0_ RESET_B ) ( u_config.active_lambda\[0\]$_DFF_PP0_ RESET_B ) ( u_output.full$_DFF_PP0_ RESET_B ) ( u_output.entry\[3\]$_DFF_P_ RESET_B ) ( u_fifo.read_gray\[0\]$_DFF_PP0_ RESET_B ) ( u_engine.post_word\[0\]$_DFF_P_ RESET_B ) ( spare_g001_flop_0 RESET_B ) ( spare_g001_flop_1 RESET_B ) + USE SIGNAL ;
    - rst_in_n ( PIN rst_in_n ) ( reset_in_root A ) + USE SIGNAL ;
    - rst_in_tree ( reset_in_root X ) ( u_fifo.write_gray\[0\]$_DFF_PP0_ RESET_B ) ( spare_g002_flop_0 RESET_B ) ( spare_g002_flop_1 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_root A ) + USE SIGNAL ;
    - scan_en_tree ( scan_en_root X ) ( u_parser.state\[0\]$_DFF_PP0_ SCE ) ( u_config.pending_lambda\[0\]$_DFF_PP0_ SCE ) ( u_config.active_lambda\[0\]$_DFF_PP0_ SCE ) ( u_output.full$_DFF_PP0_ SCE ) ( u_output.entry\[3\]$_DFF_P_ SCE ) ( u_fifo.read_gray\[0\]$_DFF_PP0_ SCE ) ( u_engine.post_word\[0\]$_DFF_P_ SCE ) ( u_fifo.write_gray\[0\]$_DFF_PP0_ SCE ) ( u_config.clock_gate SCE ) ( spare_g001_flop_0 SCE ) ( spare_g001_flop_1 SCE ) ( spare_g002_flop_0 SCE ) ( spare_g002_flop_1 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_parser.state\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - _001_ ( u_parser.state\[0\]$_DFF_PP0_ Q ) ( u_config.pending_lambda\[0\]$_DFF_PP0_ SCD ) ( u_config.clock_gate GATE ) + USE SIGNAL ;
    - _002_ ( u_config.pending_lambda\[0\]$_DFF_PP0_ Q ) ( hold1 A ) ( u_config.active_lambda\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - _003_ ( hold1 X ) ( spare_g001_flop_0 SCD ) + USE SIGNAL ;
    - spare_g001_scan_0 ( spare_g001_flop_0 Q ) ( spare_g001_flop_1 SCD ) + USE SIGNAL ;
    - spare_g001_scan_1 ( spare_g001_flop_1 Q ) ( u_config.active_lambda\[0\]$_DFF_PP0_ SCD ) ( u_output.full$_DFF_PP0_ D ) + USE SIGNAL ;
    - _004_ ( u_config.active_lambda\[0\]$_DFF_PP0_ Q ) ( u_output.full$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - _005_ ( u_output.full$_DFF_PP0_ Q ) ( u_output.entry\[3\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - _006_ ( u_output.entry\[3\]$_DFF_P_ Q ) ( u_fifo.read_gray\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - _007_ ( u_fifo.read_gray\[0\]$_DFF_PP0_ Q ) ( u_engine.post_word\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_engine.post_word\[0\]$_DFF_P_ Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - _009_ ( spare_g001_xor2_0 X ) ( u_engine.post_word\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_fifo.write_gray\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - _010_ ( u_fifo.write_gray\[0\]$_DFF_PP0_ Q ) ( spare_g002_flop_0 SCD ) + USE SIGNAL ;
    - spare_g002_scan_0 ( spare_g002_flop_0 Q ) ( spare_g002_flop_1 SCD ) + USE SIGNAL ;
    - spare_g002_scan_1 ( spare_g002_flop_1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - spare_g001_tie_0 ( spare_g001_tielo_0 L_LO ) ( spare_g001_flop_0 D ) ( spare_g001_flop_1 D ) ( spare_g001_inv_0 A ) ( spare_g001_inv_1 A ) ( spare_g001_nor2_0 A ) ( spare_g001_nor2_0 B ) + USE SIGNAL ;
    - spare_g001_tie_1 ( spare_g001_tielo_1 L_LO ) ( spare_g001_nor2_1 A ) ( spare_g001_nor2_1 B ) ( spare_g001_aoi21_0 A1 ) ( spare_g001_aoi21_0 A2 ) ( spare_g001_aoi21_0 B1 ) + USE SIGNAL ;
    - spare_g001_tie_2 ( spare_g001_tielo_2 L_LO ) ( spare_g001_xor2_0 A ) ( spare_g001_xor2_0 B ) ( spare_g001_mux2_0 A0 ) ( spare_g001_mux2_0 A1 ) ( spare_g001_mux2_0 S ) ( spare_g002_nand2_1 B ) + USE SIGNAL ;
    - spare_g001_tie_3 ( spare_g001_tielo_3 L_LO ) ( spare_g001_oai21_0 A1 ) ( spare_g001_oai21_0 A2 ) ( spare_g001_oai21_0 B1 ) + USE SIGNAL ;
    - spare_g001_tiehi ( spare_g001_tiehi_0 L_HI ) ( spare_g001_nand2_0 A ) ( spare_g001_nand2_0 B ) ( spare_g001_nand2_1 A ) ( spare_g001_nand2_1 B ) + USE SIGNAL ;
    - spare_g002_tie_0 ( spare_g002_tielo_0 L_LO ) ( spare_g002_flop_0 D ) ( spare_g002_flop_1 D ) ( spare_g002_inv_0 A ) ( spare_g002_inv_1 A ) ( spare_g002_nor2_0 A ) ( spare_g002_nor2_0 B ) + USE SIGNAL ;
    - spare_g002_tie_1 ( spare_g002_tielo_1 L_LO ) ( spare_g002_nor2_1 A ) ( spare_g002_nor2_1 B ) ( spare_g002_aoi21_0 A1 ) ( spare_g002_aoi21_0 A2 ) ( spare_g002_aoi21_0 B1 ) + USE SIGNAL ;
    - spare_g002_tie_2 ( spare_g002_tielo_2 L_LO ) ( spare_g002_xor2_0 A ) ( spare_g002_xor2_0 B ) ( spare_g002_mux2_0 A0 ) ( spare_g002_mux2_0 A1 ) ( spare_g002_mux2_0 S ) + USE SIGNAL ;
    - spare_g002_tie_3 ( spare_g002_tielo_3 L_LO ) ( spare_g002_oai21_0 A1 ) ( spare_g002_oai21_0 A2 ) ( spare_g002_oai21_0 B1 ) + USE SIGNAL ;
    - spare_g002_tiehi ( spare_g002_tiehi_0 L_HI ) ( spare_g002_nand2_0 A ) ( spare_g002_nand2_0 B ) ( spare_g002_nand2_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
