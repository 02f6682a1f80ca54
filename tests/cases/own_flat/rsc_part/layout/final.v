// ============================================================================
// final.v : small partition netlist for the flat timing self-test
// ============================================================================

module rsc_part (clk_core, bank_rd_data, llc_req_valid, bank_cmd_valid, llc_rsp_valid);
  input clk_core;
  input bank_rd_data;
  input llc_req_valid;
  output bank_cmd_valid;
  output llc_rsp_valid;

  wire capture_q;
  wire capture_d;
  wire launch_q;
  wire request_q;

  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_core), .D(bank_rd_data), .QN(capture_q));
  INVx1_ASAP7_75t_R invert (.A(capture_q), .Y(capture_d));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_core), .D(capture_d), .QN(launch_q));
  BUFx2_ASAP7_75t_R drive (.A(launch_q), .Y(bank_cmd_valid));
  DFFHQNx1_ASAP7_75t_R request (.CLK(clk_core), .D(llc_req_valid), .QN(request_q));
  BUFx2_ASAP7_75t_R respond (.A(request_q), .Y(llc_rsp_valid));
endmodule
