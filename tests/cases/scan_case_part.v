// ============================================================================
// scan_case_part.v : small stitched partition for the scan shift check
// ============================================================================

// Chain 0 holds five flops (output inverted), two of them behind the clock
// gate and one behind a hold buffer. Chain 1 holds three flops and an
// inverter (output true). mode_reg has no scan twin and keeps its power-up
// value, so only scan_en opens the clock gate during shift.
module scan_case_part (clk_core,
    rst_core_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk_core;
 input rst_core_n;
 input scan_en;
 input test_mode;
 input [1:0] data_in;
 output [1:0] data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_net0;
 wire gated_clk;
 wire se_net;
 wire mode_qn;
 wire mode_hold;
 wire net1;
 wire hold_net1;
 wire q5_n;
 wire d0;
 wire d1;
 wire d2;
 wire d3;
 wire d6;
 wire d7;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire q7;

 // ==========================================================================
 // Clock and scan enable
 // ==========================================================================

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk_core),
    .Y(clk_net0));
 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se_net));
 DFFHQNx1_ASAP7_75t_R mode_reg (.CLK(clk_net0),
    .D(mode_hold),
    .QN(mode_qn));
 INVx1_ASAP7_75t_R mode_inv (.A(mode_qn),
    .Y(mode_hold));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_net0),
    .ENA(mode_hold),
    .SE(se_net),
    .GCLK(gated_clk));

 // ==========================================================================
 // Chain 0
 // ==========================================================================

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk_net0),
    .D(d0),
    .QN(q0),
    .SE(se_net),
    .SI(net1));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk_net0),
    .D(d1),
    .QN(q1),
    .SE(se_net),
    .SI(q0));
 HB1xp67_ASAP7_75t_R hold1 (.A(q1),
    .Y(hold_net1));
 SDFHx1_ASAP7_75t_R f2 (.CLK(gated_clk),
    .D(d2),
    .QN(q2),
    .SE(se_net),
    .SI(hold_net1));
 SDFHx1_ASAP7_75t_R f3 (.CLK(gated_clk),
    .D(q2),
    .QN(q3),
    .SE(se_net),
    .SI(q2));
 SDFHx1_ASAP7_75t_R f4 (.CLK(clk_net0),
    .D(d3),
    .QN(q4),
    .SE(se_net),
    .SI(q3));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q4),
    .Y(scan_out[0]));

 // ==========================================================================
 // Chain 1
 // ==========================================================================

 SDFHx1_ASAP7_75t_R f5 (.CLK(clk_net0),
    .D(data_in[1]),
    .QN(q5),
    .SE(se_net),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R chain_inv (.A(q5),
    .Y(q5_n));
 SDFHx1_ASAP7_75t_R f6 (.CLK(clk_net0),
    .D(d6),
    .QN(q6),
    .SE(se_net),
    .SI(q5_n));
 SDFHx1_ASAP7_75t_R f7 (.CLK(gated_clk),
    .D(d7),
    .QN(q7),
    .SE(se_net),
    .SI(q6));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(q7),
    .Y(scan_out[1]));

 // ==========================================================================
 // Function
 // ==========================================================================

 AND2x2_ASAP7_75t_R func_and0 (.A(data_in[0]),
    .B(rst_core_n),
    .Y(d0));
 XOR2x2_ASAP7_75t_R func_xor1 (.A(q0),
    .B(q3),
    .Y(d1));
 NAND2x1_ASAP7_75t_R func_nand2 (.A(q1),
    .B(data_in[1]),
    .Y(d2));
 OR2x2_ASAP7_75t_R func_or3 (.A(q3),
    .B(q7),
    .Y(d3));
 OR2x2_ASAP7_75t_R func_or6 (.A(q5),
    .B(q7),
    .Y(d6));
 AND2x2_ASAP7_75t_R func_and7 (.A(q6),
    .B(test_mode),
    .Y(d7));
 INVx1_ASAP7_75t_R output0 (.A(q4),
    .Y(data_out[0]));
 BUFx2_ASAP7_75t_R output1 (.A(q7),
    .Y(data_out[1]));
endmodule
