# ============================================================================
# good.def : one or more instances of every kind
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN count_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;

PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

COMPONENTS 29 ;
    - ff_data DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - ff_scan SDFHx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - latch_high DHLx1_ASAP7_75t_R + PLACED ( 16000 1080 ) N ;
    - latch_low DLLx1_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 12000 1350 ) FS ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 14000 1350 ) FS ;
    - clkbuf_leaf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 16000 1350 ) FS ;
    - clock_segment_0 BUFx12f_ASAP7_75t_L + PLACED ( 18000 1350 ) FS ;
    - clock_segment_0_delay_0 BUFx4_ASAP7_75t_L + PLACED ( 20000 1350 ) FS ;
    - clkload0 INVx1_ASAP7_75t_R + PLACED ( 22000 1350 ) FS ;
    - u_core/hold7 BUFx2_ASAP7_75t_R + PLACED ( 12000 1620 ) N ;
    - u_scan/_14_ HB1xp67_ASAP7_75t_R + PLACED ( 14000 1620 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 12000 1890 ) FS ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 14000 1890 ) FS ;
    - split3 BUFx2_ASAP7_75t_R + PLACED ( 16000 1890 ) FS ;
    - eco_port_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 18000 1890 ) FS ;
    - eco_midpoint_0_1 BUFx6f_ASAP7_75t_R + PLACED ( 20000 1890 ) FS ;
    - scan_in_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 22000 1890 ) FS ;
    - _10_ NAND2xp5_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - _11_ INVx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - _12_ BUFx2_ASAP7_75t_R + PLACED ( 16000 2160 ) N ;
    - _13_ BUFx2_ASAP7_75t_R + PLACED ( 18000 2160 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - ram0 fakeram7_256x32 + FIXED ( 1080 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 11000 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 11000 1350 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 24000 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 24000 1350 ) FS ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 24000 1620 ) N ;
END COMPONENTS

NETS 23 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_leaf_0_clk A ) ( clock_segment_0 A ) ( clkload0 A ) ( _13_ A ) + USE CLOCK ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( ff_data CLK ) ( clock_gate CLK ) ( ram0 clk ) ;
    - gated_clk ( clock_gate GCLK ) ( ff_scan CLK ) ;
    - clock_segment_0_net ( clock_segment_0 Y ) ( clock_segment_0_delay_0 A ) ;
    - clock_segment_0_delay_0_net ( clock_segment_0_delay_0 Y ) ( latch_high CLK ) ( latch_low CLK ) ;
    - din ( PIN din ) ( input1 A ) ;
    - net1 ( input1 Y ) ( u_core/hold7 A ) ;
    - net7 ( u_core/hold7 Y ) ( ff_data D ) ;
    - en ( PIN en ) ( eco_port_buffer_0 A ) ;
    - eco_port_buffer_0_net ( eco_port_buffer_0 Y ) ( clock_gate ENA ) ;
    - scan_in ( PIN scan_in ) ( scan_in_buffer_0 A ) ;
    - scan_in_buffered_0 ( scan_in_buffer_0 Y ) ( u_scan/_14_ A ) ;
    - net8 ( u_scan/_14_ Y ) ( ff_scan SI ) ;
    - ff_data_qn ( ff_data QN ) ( _11_ A ) ( split3 A ) ;
    - net11 ( _11_ Y ) ( _10_ A ) ;
    - net13 ( _13_ Y ) ( _10_ B ) ;
    - net10 ( _10_ Y ) ( _12_ A ) ;
    - net12 ( _12_ Y ) ( eco_midpoint_0_1 A ) ;
    - eco_midpoint_0_1_net ( eco_midpoint_0_1 Y ) ( ff_scan D ) ( latch_high D ) ( latch_low D ) ( ram0 wd_in[0] ) ;
    - net3 ( split3 Y ) ( output2 A ) ;
    - dout ( PIN dout ) ( output2 Y ) ;
    - tie_net ( tie_low L ) ( ff_scan SE ) ( clock_gate SE ) ( ram0 we_in ) ( ram0 ce_in ) ;
END NETS

END DESIGN
