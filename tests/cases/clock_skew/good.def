VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moonstone_tl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 30 ;
    - u_clkgen.u_mux_core.u_select_inv INVx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - u_clkgen.u_mux_core.u_out AO22x2_ASAP7_75t_R + PLACED ( 2000 4000 ) N ;
    - u_clkgen.u_mux_div2.u_select_inv INVx1_ASAP7_75t_R + PLACED ( 6000 2000 ) N ;
    - u_clkgen.u_mux_div2.u_out AO22x2_ASAP7_75t_R + PLACED ( 6000 4000 ) N ;
    - u_clkgen.u_mux_div4.u_select_inv INVx1_ASAP7_75t_R + PLACED ( 10000 2000 ) N ;
    - u_clkgen.u_mux_div4.u_out AO22x2_ASAP7_75t_R + PLACED ( 10000 4000 ) N ;
    - u_clkgen.div2_clock DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 6000 ) N ;
    - u_clkgen.div4_clock DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 6000 ) N ;
    - u_tree.core_0 BUFx4_ASAP7_75t_R + PLACED ( 2000 8000 ) N ;
    - u_tree.core_1 BUFx4_ASAP7_75t_R + PLACED ( 2000 10000 ) N ;
    - u_tree.core_2 BUFx4_ASAP7_75t_R + PLACED ( 2000 12000 ) N ;
    - u_tree.core_3 BUFx4_ASAP7_75t_R + PLACED ( 2000 14000 ) N ;
    - u_tree.div2_0 BUFx4_ASAP7_75t_R + PLACED ( 6000 8000 ) N ;
    - u_tree.div4_0 BUFx4_ASAP7_75t_R + PLACED ( 10000 8000 ) N ;
    - u_unit.core_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - u_unit.core_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 16000 10000 ) N ;
    - u_unit.core_reg\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 10000 ) N ;
    - u_unit.core_reg\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - u_unit.core_reg\[4\] DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 12000 ) N ;
    - u_unit.core_reg\[5\] DFFHQNx1_ASAP7_75t_R + PLACED ( 16000 12000 ) N ;
    - u_unit.core_reg\[6\] DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 12000 ) N ;
    - u_unit.core_reg\[7\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 12000 ) N ;
    - u_unit.div2_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 16000 ) N ;
    - u_unit.div2_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 16000 16000 ) N ;
    - u_unit.div2_reg\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 16000 ) N ;
    - u_unit.div2_reg\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 16000 ) N ;
    - u_unit.div4_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 20000 ) N ;
    - u_unit.div4_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 16000 20000 ) N ;
    - u_unit.div4_reg\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 20000 ) N ;
    - u_unit.div4_reg\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
END COMPONENTS
PINS 15 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - rst_div_n + NET rst_div_n + DIRECTION INPUT + USE SIGNAL ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL ;
    - ll_tx_ready + NET ll_tx_ready + DIRECTION INPUT + USE SIGNAL ;
    - fab_tx_valid + NET fab_tx_valid + DIRECTION INPUT + USE SIGNAL ;
    - axil_awvalid + NET axil_awvalid + DIRECTION INPUT + USE SIGNAL ;
    - div_phase\[0\] + NET core_out_7 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out\[0\] + NET core_out_6 + DIRECTION OUTPUT + USE SIGNAL ;
    - ll_tx_valid + NET core_out_3 + DIRECTION OUTPUT + USE SIGNAL ;
    - fab_tx_ready + NET div4_out_3 + DIRECTION OUTPUT + USE SIGNAL ;
    - axil_awready + NET div2_out_3 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 40 ;
    - clk_core ( PIN clk_core ) ( u_clkgen.u_mux_core.u_out A1 ) + USE CLOCK ;
    - scan_clk ( PIN scan_clk ) ( u_clkgen.u_mux_core.u_out B1 ) ( u_clkgen.u_mux_div2.u_out B1 ) ( u_clkgen.u_mux_div4.u_out B1 ) ;
    - scan_mode ( PIN scan_mode ) ( u_clkgen.u_mux_core.u_select_inv A ) ( u_clkgen.u_mux_core.u_out B2 ) ( u_clkgen.u_mux_div2.u_select_inv A ) ( u_clkgen.u_mux_div2.u_out B2 ) ( u_clkgen.u_mux_div4.u_select_inv A ) ( u_clkgen.u_mux_div4.u_out B2 ) ;
    - scan_en ( PIN scan_en ) ;
    - rst_div_n ( PIN rst_div_n ) ( u_unit.core_reg\[4\] D ) ;
    - rst_core_n ( PIN rst_core_n ) ( u_unit.core_reg\[1\] D ) ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( u_unit.core_reg\[5\] D ) ;
    - ll_tx_ready ( PIN ll_tx_ready ) ( u_unit.core_reg\[0\] D ) ;
    - fab_tx_valid ( PIN fab_tx_valid ) ( u_unit.div4_reg\[2\] D ) ;
    - axil_awvalid ( PIN axil_awvalid ) ( u_unit.div2_reg\[2\] D ) ;
    - core_select_n ( u_clkgen.u_mux_core.u_select_inv Y ) ( u_clkgen.u_mux_core.u_out A2 ) ;
    - clk_core_root ( u_clkgen.u_mux_core.u_out Y ) ( u_clkgen.div2_clock CLK ) ( u_clkgen.div4_clock CLK ) ( u_tree.core_0 A ) + USE CLOCK ;
    - div2_select_n ( u_clkgen.u_mux_div2.u_select_inv Y ) ( u_clkgen.u_mux_div2.u_out A2 ) ;
    - div2_q ( u_clkgen.u_mux_div2.u_out A1 ) ( u_clkgen.div2_clock D ) ( u_clkgen.div2_clock QN ) ;
    - clk_div2_root ( u_clkgen.u_mux_div2.u_out Y ) ( u_tree.div2_0 A ) + USE CLOCK ;
    - div4_select_n ( u_clkgen.u_mux_div4.u_select_inv Y ) ( u_clkgen.u_mux_div4.u_out A2 ) ;
    - div4_q ( u_clkgen.u_mux_div4.u_out A1 ) ( u_clkgen.div4_clock D ) ( u_clkgen.div4_clock QN ) ;
    - clk_div4_root ( u_clkgen.u_mux_div4.u_out Y ) ( u_tree.div4_0 A ) + USE CLOCK ;
    - core_clock_0 ( u_tree.core_0 Y ) ( u_tree.core_1 A ) + USE CLOCK ;
    - core_clock_1 ( u_tree.core_1 Y ) ( u_tree.core_2 A ) + USE CLOCK ;
    - core_clock_2 ( u_tree.core_2 Y ) ( u_tree.core_3 A ) + USE CLOCK ;
    - core_clock_3 ( u_tree.core_3 Y ) ( u_unit.core_reg\[0\] CLK ) ( u_unit.core_reg\[1\] CLK ) ( u_unit.core_reg\[2\] CLK ) ( u_unit.core_reg\[3\] CLK ) ( u_unit.core_reg\[4\] CLK ) ( u_unit.core_reg\[5\] CLK ) ( u_unit.core_reg\[6\] CLK ) ( u_unit.core_reg\[7\] CLK ) + USE CLOCK ;
    - div2_leaf ( u_tree.div2_0 Y ) ( u_unit.div2_reg\[0\] CLK ) ( u_unit.div2_reg\[1\] CLK ) ( u_unit.div2_reg\[2\] CLK ) ( u_unit.div2_reg\[3\] CLK ) + USE CLOCK ;
    - div4_leaf ( u_tree.div4_0 Y ) ( u_unit.div4_reg\[0\] CLK ) ( u_unit.div4_reg\[1\] CLK ) ( u_unit.div4_reg\[2\] CLK ) ( u_unit.div4_reg\[3\] CLK ) + USE CLOCK ;
    - core_out_0 ( u_unit.core_reg\[0\] QN ) ( u_unit.div2_reg\[0\] D ) ;
    - core_out_1 ( u_unit.core_reg\[1\] QN ) ( u_unit.div2_reg\[1\] D ) ;
    - div2_out_0 ( u_unit.core_reg\[2\] D ) ( u_unit.div2_reg\[0\] QN ) ;
    - core_out_2 ( u_unit.core_reg\[2\] QN ) ;
    - div2_out_1 ( u_unit.core_reg\[3\] D ) ( u_unit.div2_reg\[1\] QN ) ;
    - core_out_3 ( u_unit.core_reg\[3\] QN ) ( PIN ll_tx_valid ) ;
    - core_out_4 ( u_unit.core_reg\[4\] QN ) ( u_unit.div4_reg\[0\] D ) ;
    - core_out_5 ( u_unit.core_reg\[5\] QN ) ( u_unit.div4_reg\[1\] D ) ;
    - div4_out_0 ( u_unit.core_reg\[6\] D ) ( u_unit.div4_reg\[0\] QN ) ;
    - core_out_6 ( u_unit.core_reg\[6\] QN ) ( PIN scan_out\[0\] ) ;
    - div4_out_1 ( u_unit.core_reg\[7\] D ) ( u_unit.div4_reg\[1\] QN ) ;
    - core_out_7 ( u_unit.core_reg\[7\] QN ) ( PIN div_phase\[0\] ) ;
    - div2_out_2 ( u_unit.div2_reg\[2\] QN ) ( u_unit.div2_reg\[3\] D ) ;
    - div2_out_3 ( u_unit.div2_reg\[3\] QN ) ( PIN axil_awready ) ;
    - div4_out_2 ( u_unit.div4_reg\[2\] QN ) ( u_unit.div4_reg\[3\] D ) ;
    - div4_out_3 ( u_unit.div4_reg\[3\] QN ) ( PIN fab_tx_ready ) ;
END NETS
END DESIGN
