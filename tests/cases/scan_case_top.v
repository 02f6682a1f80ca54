// ============================================================================
// scan_case_top.v : small stitched top over two scan_case_part
// ============================================================================

// Chains 0 to 3 pass through the partitions, chain 4 holds the top's own
// two clk_ref flops. The reset synchronizer flop has no scan twin.
module scan_case_top (clk_core,
    clk_ref,
    rst_core_n,
    rst_ref_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk_core;
 input clk_ref;
 input rst_core_n;
 input rst_ref_n;
 input scan_en;
 input test_mode;
 input [1:0] data_in;
 output [3:0] data_out;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire net_in0;
 wire net_in1;
 wire net_out0;
 wire net_out1;
 wire tie_hi;
 wire ref_rst_qn;
 wire tq0;
 wire tq1;

 // ==========================================================================
 // Partitions
 // ==========================================================================

 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(net_in0));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[1]),
    .Y(net_in1));
 scan_case_part u_part0 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in({data_in[1],
    data_in[0]}),
    .data_out({data_out[1],
    data_out[0]}),
    .scan_in({net_in1,
    net_in0}),
    .scan_out({net_out1,
    net_out0}));
 BUFx2_ASAP7_75t_R output0 (.A(net_out0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output1 (.A(net_out1),
    .Y(scan_out[1]));

 scan_case_part u_part1 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in({data_in[0],
    data_in[1]}),
    .data_out({data_out[3],
    data_out[2]}),
    .scan_in({scan_in[3],
    scan_in[2]}),
    .scan_out({scan_out[3],
    scan_out[2]}));

 // ==========================================================================
 // Top chain
 // ==========================================================================

 TIEHIx1_ASAP7_75t_R tie_hi_cell (.H(tie_hi));
 DFFASRHQNx1_ASAP7_75t_R ref_rst_sync (.CLK(clk_ref),
    .D(tie_hi),
    .QN(ref_rst_qn),
    .RESETN(rst_ref_n),
    .SETN(tie_hi));
 SDFHx1_ASAP7_75t_R t0 (.CLK(clk_ref),
    .D(ref_rst_qn),
    .QN(tq0),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R t1 (.CLK(clk_ref),
    .D(tq0),
    .QN(tq1),
    .SE(scan_en),
    .SI(tq0));
 BUFx2_ASAP7_75t_R scan_out_buffer_4 (.A(tq1),
    .Y(scan_out[4]));
endmodule
