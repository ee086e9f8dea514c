VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tobago_dfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 14 ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 10080 11340 ) N ;
    - _05_ sg13g2_and2_1 + PLACED ( 20000 11340 ) N ;
    - clkbuf_0_clock_tap_group_0 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 30000 11340 ) N ;
    - clkbuf_0_gated sg13g2_buf_4 + SOURCE TIMING + PLACED ( 40000 11340 ) N ;
    - clkbuf_1_clock_tap_group_0 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 50000 11340 ) N ;
    - clock_pad_0 sg13g2_buf_8 + PLACED ( 60000 11340 ) N ;
    - clock_tap_gate_1_buffer sg13g2_buf_16 + FIXED ( 70000 15120 ) FS ;
    - clock_tap_group_0_buffer sg13g2_buf_16 + FIXED ( 80000 15120 ) FS ;
    - clock_trunk_buffer_0 sg13g2_buf_16 + FIXED ( 90000 15120 ) FS ;
    - u_a.data_reg\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 10000 30240 ) N ;
    - u_a.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 20000 30240 ) N ;
    - u_a.u_memory.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 40000 50000 ) N ;
    - u_b.count_reg sg13g2_sdfrbpq_1 + PLACED ( 30000 30240 ) N ;
    - u_b.flag_reg sg13g2_sdfrbpq_1 + PLACED ( 40000 30240 ) N ;
    - u_regs.ack_reg sg13g2_sdfrbpq_1 + PLACED ( 50000 30240 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - _01_ ( u_a.data_reg\[0\]$_DFF_PN0_ D ) ( _05_ X ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( 100 400 )
      NEW Metal3 ( 100 400 ) ( 300 * ) ;
    - clk ( PIN clk ) ( clock_trunk_buffer_0 A ) + USE CLOCK ;
    - clkbuf_net_0 ( clkbuf_0_clock_tap_group_0 X ) ( u_b.count_reg CLK ) + USE CLOCK ;
    - clkbuf_net_1 ( clkbuf_1_clock_tap_group_0 X ) ( u_b.flag_reg CLK ) + USE CLOCK ;
    - clock_pad_net_0 ( clock_tap_group_0_buffer X ) ( clock_pad_0 A ) + USE CLOCK ;
    - clock_tap_gate_1 ( clock_tap_gate_1_buffer X ) ( u_a.u_gate.u_cell CLK ) + USE CLOCK ;
    - clock_tap_group_0 ( clock_pad_0 X ) ( clkbuf_0_clock_tap_group_0 A )
      ( clkbuf_1_clock_tap_group_0 A ) + USE CLOCK ;
    - clock_trunk_0 ( clock_trunk_buffer_0 X ) ( clock_tap_group_0_buffer A ) ( clock_tap_gate_1_buffer A ) + USE CLOCK
      + ROUTED Metal3 ( 90000 16000 ) ( 70000 * ) ;
    - gated ( u_a.u_gate.u_cell GCLK ) ( clkbuf_0_gated A ) + USE CLOCK ;
    - gated_leaf ( clkbuf_0_gated X ) ( u_a.data_reg\[0\]$_DFF_PN0_ CLK ) ( u_a.u_memory.u_macro A_CLK ) ( _05_ A ) + USE CLOCK ;
    - reg_clk ( PIN reg_clk ) ( u_regs.ack_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
