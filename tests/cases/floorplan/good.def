VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moonstone_tl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170154 220590 ) ;
COMPONENTS 50 ;
    - g_tx_bank[0].u_bank.u_macro fakeram_256x128 + FIXED ( 31080 135510 ) FN ;
    - g_rx_bank[0].u_bank.u_macro fakeram_256x128 + FIXED ( 31080 1080 ) FN ;
    - g_tx_bank[1].u_bank.u_macro fakeram_256x128 + FIXED ( 65080 135510 ) N ;
    - g_rx_bank[1].u_bank.u_macro fakeram_256x128 + FIXED ( 65080 1080 ) N ;
    - g_tx_bank[2].u_bank.u_macro fakeram_256x128 + FIXED ( 99080 135510 ) FN ;
    - g_rx_bank[2].u_bank.u_macro fakeram_256x128 + FIXED ( 99080 1080 ) FN ;
    - g_tx_bank[3].u_bank.u_macro fakeram_256x128 + FIXED ( 133080 135510 ) N ;
    - g_rx_bank[3].u_bank.u_macro fakeram_256x128 + FIXED ( 133080 1080 ) N ;
    - u_tx_queue.u_macro fakeregfile_128x64 + FIXED ( 39440 93495 ) FN ;
    - u_rx_queue.u_macro fakeregfile_128x64 + FIXED ( 133080 93495 ) N ;
    - u_clkgen.u_mux_core.u_out AO22x2_ASAP7_75t_R + PLACED ( 90440 86430 ) N ;
    - u_clkgen.u_mux_core.u_select_inv INVx1_ASAP7_75t_R + PLACED ( 90440 86700 ) N ;
    - u_clkgen.u_mux_div2.u_out AO22x2_ASAP7_75t_R + PLACED ( 90440 86970 ) N ;
    - u_clkgen.u_mux_div2.u_select_inv INVx1_ASAP7_75t_R + PLACED ( 90440 87240 ) N ;
    - u_clkgen.u_mux_div4.u_out AO22x2_ASAP7_75t_R + PLACED ( 90440 87510 ) N ;
    - u_clkgen.u_mux_div4.u_select_inv INVx1_ASAP7_75t_R + PLACED ( 90440 87780 ) N ;
    - u_clkgen.u_div2_flop.u_dff DFFHQNx3_ASAP7_75t_SL + PLACED ( 90440 88050 ) N ;
    - u_clkgen.u_div4_flop.u_dff DFFHQNx3_ASAP7_75t_SL + PLACED ( 90440 88320 ) N ;
    - u_unit.stage_0_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 11080 ) N ;
    - u_unit.stage_0_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 11080 ) N ;
    - u_unit.stage_1_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 16080 ) N ;
    - u_unit.stage_1_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 16080 ) N ;
    - u_unit.stage_2_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 21080 ) N ;
    - u_unit.stage_2_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 21080 ) N ;
    - u_unit.stage_3_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 26080 ) N ;
    - u_unit.stage_3_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 26080 ) N ;
    - u_unit.stage_4_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 31080 ) N ;
    - u_unit.stage_4_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 31080 ) N ;
    - u_unit.stage_5_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 36080 ) N ;
    - u_unit.stage_5_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 36080 ) N ;
    - u_unit.stage_6_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 41080 ) N ;
    - u_unit.stage_6_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 41080 ) N ;
    - u_unit.stage_7_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 46080 ) N ;
    - u_unit.stage_7_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 46080 ) N ;
    - u_unit.stage_8_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 51080 ) N ;
    - u_unit.stage_8_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 51080 ) N ;
    - u_unit.stage_9_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 56080 ) N ;
    - u_unit.stage_9_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 56080 ) N ;
    - u_unit.stage_10_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 61080 ) N ;
    - u_unit.stage_10_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 61080 ) N ;
    - u_unit.stage_11_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 66080 ) N ;
    - u_unit.stage_11_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 66080 ) N ;
    - u_unit.stage_12_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 71080 ) N ;
    - u_unit.stage_12_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 71080 ) N ;
    - u_unit.stage_13_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 76080 ) N ;
    - u_unit.stage_13_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 76080 ) N ;
    - u_unit.stage_14_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 81080 ) N ;
    - u_unit.stage_14_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 81080 ) N ;
    - u_unit.stage_15_a SDFHx1_ASAP7_75t_R + PLACED ( 5080 86080 ) N ;
    - u_unit.stage_15_b SDFHx1_ASAP7_75t_R + PLACED ( 7080 86080 ) N ;
END COMPONENTS
PINS 39 ;
    - fab_tx_data[0] + NET fab_tx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 100 214510 ) N ;
    - fab_tx_data[1] + NET fab_tx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + FIXED ( 100 215510 ) N ;
    - fab_rx_data[0] + NET fab_rx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 100 6080 ) N ;
    - ll_tx_data[0] + NET ll_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 170054 214510 ) N ;
    - ll_rx_data[0] + NET ll_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + FIXED ( 170054 6080 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 90440 100 ) N ;
    - axil_awvalid + NET axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 165154 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 2080 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 2580 100 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 3080 100 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 3580 100 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 4080 100 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 4580 100 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 5080 100 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 5580 100 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 6080 100 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 6580 100 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7080 100 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7580 100 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 8080 100 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 8580 100 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 9080 100 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 9580 100 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 10080 100 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 10580 100 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 11080 100 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 11580 100 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12080 100 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12580 100 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 13080 100 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 13580 100 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 14080 100 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 14580 100 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 15080 100 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 15580 100 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 16080 100 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 16580 100 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 17080 100 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 17580 100 ) N ;
END PINS
BLOCKAGES 10 ;
    - PLACEMENT RECT ( 30000 134430 ) ( 48880 220590 ) ;
    - PLACEMENT RECT ( 30000 0 ) ( 48880 86160 ) ;
    - PLACEMENT RECT ( 64000 134430 ) ( 82880 220590 ) ;
    - PLACEMENT RECT ( 64000 0 ) ( 82880 86160 ) ;
    - PLACEMENT RECT ( 98000 134430 ) ( 116880 220590 ) ;
    - PLACEMENT RECT ( 98000 0 ) ( 116880 86160 ) ;
    - PLACEMENT RECT ( 132000 134430 ) ( 150880 220590 ) ;
    - PLACEMENT RECT ( 132000 0 ) ( 150880 86160 ) ;
    - PLACEMENT RECT ( 38360 92415 ) ( 48880 128175 ) ;
    - PLACEMENT RECT ( 132000 92415 ) ( 142520 128175 ) ;
END BLOCKAGES
NETS 71 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_unit.stage_0_a SI ) + USE SIGNAL ;
    - link_0 ( u_unit.stage_0_a QN ) ( u_unit.stage_0_b SI ) + USE SIGNAL ;
    - scan_out[0] ( u_unit.stage_0_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - clock_0 ( u_clkgen.u_mux_core.u_out Y ) ( u_unit.stage_0_a CLK ) ( u_unit.stage_0_b CLK ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_unit.stage_1_a SI ) + USE SIGNAL ;
    - link_1 ( u_unit.stage_1_a QN ) ( u_unit.stage_1_b SI ) + USE SIGNAL ;
    - scan_out[1] ( u_unit.stage_1_b QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - clock_1 ( u_clkgen.u_mux_div2.u_out Y ) ( u_unit.stage_1_a CLK ) ( u_unit.stage_1_b CLK ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_unit.stage_2_a SI ) + USE SIGNAL ;
    - link_2 ( u_unit.stage_2_a QN ) ( u_unit.stage_2_b SI ) + USE SIGNAL ;
    - scan_out[2] ( u_unit.stage_2_b QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - clock_2 ( u_clkgen.u_mux_div4.u_out Y ) ( u_unit.stage_2_a CLK ) ( u_unit.stage_2_b CLK ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_unit.stage_3_a SI ) + USE SIGNAL ;
    - link_3 ( u_unit.stage_3_a QN ) ( u_unit.stage_3_b SI ) + USE SIGNAL ;
    - scan_out[3] ( u_unit.stage_3_b QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - clock_3 ( u_clkgen.u_mux_core.u_out Y ) ( u_unit.stage_3_a CLK ) ( u_unit.stage_3_b CLK ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_unit.stage_4_a SI ) + USE SIGNAL ;
    - link_4 ( u_unit.stage_4_a QN ) ( u_unit.stage_4_b SI ) + USE SIGNAL ;
    - scan_out[4] ( u_unit.stage_4_b QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - clock_4 ( u_clkgen.u_mux_div2.u_out Y ) ( u_unit.stage_4_a CLK ) ( u_unit.stage_4_b CLK ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_unit.stage_5_a SI ) + USE SIGNAL ;
    - link_5 ( u_unit.stage_5_a QN ) ( u_unit.stage_5_b SI ) + USE SIGNAL ;
    - scan_out[5] ( u_unit.stage_5_b QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - clock_5 ( u_clkgen.u_mux_div4.u_out Y ) ( u_unit.stage_5_a CLK ) ( u_unit.stage_5_b CLK ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_unit.stage_6_a SI ) + USE SIGNAL ;
    - link_6 ( u_unit.stage_6_a QN ) ( u_unit.stage_6_b SI ) + USE SIGNAL ;
    - scan_out[6] ( u_unit.stage_6_b QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - clock_6 ( u_clkgen.u_mux_core.u_out Y ) ( u_unit.stage_6_a CLK ) ( u_unit.stage_6_b CLK ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_unit.stage_7_a SI ) + USE SIGNAL ;
    - link_7 ( u_unit.stage_7_a QN ) ( u_unit.stage_7_b SI ) + USE SIGNAL ;
    - scan_out[7] ( u_unit.stage_7_b QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - clock_7 ( u_clkgen.u_mux_div2.u_out Y ) ( u_unit.stage_7_a CLK ) ( u_unit.stage_7_b CLK ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_unit.stage_8_a SI ) + USE SIGNAL ;
    - link_8 ( u_unit.stage_8_a QN ) ( u_unit.stage_8_b SI ) + USE SIGNAL ;
    - scan_out[8] ( u_unit.stage_8_b QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - clock_8 ( u_clkgen.u_mux_div4.u_out Y ) ( u_unit.stage_8_a CLK ) ( u_unit.stage_8_b CLK ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_unit.stage_9_a SI ) + USE SIGNAL ;
    - link_9 ( u_unit.stage_9_a QN ) ( u_unit.stage_9_b SI ) + USE SIGNAL ;
    - scan_out[9] ( u_unit.stage_9_b QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - clock_9 ( u_clkgen.u_mux_core.u_out Y ) ( u_unit.stage_9_a CLK ) ( u_unit.stage_9_b CLK ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_unit.stage_10_a SI ) + USE SIGNAL ;
    - link_10 ( u_unit.stage_10_a QN ) ( u_unit.stage_10_b SI ) + USE SIGNAL ;
    - scan_out[10] ( u_unit.stage_10_b QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - clock_10 ( u_clkgen.u_mux_div2.u_out Y ) ( u_unit.stage_10_a CLK ) ( u_unit.stage_10_b CLK ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_unit.stage_11_a SI ) + USE SIGNAL ;
    - link_11 ( u_unit.stage_11_a QN ) ( u_unit.stage_11_b SI ) + USE SIGNAL ;
    - scan_out[11] ( u_unit.stage_11_b QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - clock_11 ( u_clkgen.u_mux_div4.u_out Y ) ( u_unit.stage_11_a CLK ) ( u_unit.stage_11_b CLK ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_unit.stage_12_a SI ) + USE SIGNAL ;
    - link_12 ( u_unit.stage_12_a QN ) ( u_unit.stage_12_b SI ) + USE SIGNAL ;
    - scan_out[12] ( u_unit.stage_12_b QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - clock_12 ( u_clkgen.u_mux_core.u_out Y ) ( u_unit.stage_12_a CLK ) ( u_unit.stage_12_b CLK ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_unit.stage_13_a SI ) + USE SIGNAL ;
    - link_13 ( u_unit.stage_13_a QN ) ( u_unit.stage_13_b SI ) + USE SIGNAL ;
    - scan_out[13] ( u_unit.stage_13_b QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - clock_13 ( u_clkgen.u_mux_div2.u_out Y ) ( u_unit.stage_13_a CLK ) ( u_unit.stage_13_b CLK ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_unit.stage_14_a SI ) + USE SIGNAL ;
    - link_14 ( u_unit.stage_14_a QN ) ( u_unit.stage_14_b SI ) + USE SIGNAL ;
    - scan_out[14] ( u_unit.stage_14_b QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - clock_14 ( u_clkgen.u_mux_div4.u_out Y ) ( u_unit.stage_14_a CLK ) ( u_unit.stage_14_b CLK ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_unit.stage_15_a SI ) + USE SIGNAL ;
    - link_15 ( u_unit.stage_15_a QN ) ( u_unit.stage_15_b SI ) + USE SIGNAL ;
    - scan_out[15] ( u_unit.stage_15_b QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - clock_15 ( u_clkgen.u_mux_core.u_out Y ) ( u_unit.stage_15_a CLK ) ( u_unit.stage_15_b CLK ) + USE SIGNAL ;
    - fab_tx_data[0] ( PIN fab_tx_data[0] ) + USE SIGNAL ;
    - fab_tx_data[1] ( PIN fab_tx_data[1] ) + USE SIGNAL ;
    - fab_rx_data[0] ( PIN fab_rx_data[0] ) + USE SIGNAL ;
    - ll_tx_data[0] ( PIN ll_tx_data[0] ) + USE SIGNAL ;
    - ll_rx_data[0] ( PIN ll_rx_data[0] ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - axil_awvalid ( PIN axil_awvalid ) + USE SIGNAL ;
END NETS
END DESIGN
