// ============================================================================
// final.v : small top with a late clk_core branch for the flat timing self-test
// ============================================================================

module rsc_top (clk_core, clk_cfg, bank_rd_data, llc_req_valid, bank_cmd_valid, llc_rsp_valid, cfg_wdata, cfg_rdata);
  input clk_core;
  input clk_cfg;
  input [7:0] bank_rd_data;
  input [7:0] llc_req_valid;
  output [7:0] bank_cmd_valid;
  output [7:0] llc_rsp_valid;
  input cfg_wdata;
  output cfg_rdata;

  wire cfg_q;
  wire core_d;
  wire core_q;
  wire core_clock1;
  wire core_clock2;
  wire core_clock3;
  wire core_clock4;
  wire core_clock5;
  wire core_clock6;
  wire core_clock7;
  wire core_clock8;
  wire part_cmd_valid0;
  wire part_rsp_valid0;
  wire part_cmd_valid1;
  wire part_rsp_valid1;
  wire part_cmd_valid2;
  wire part_rsp_valid2;
  wire part_cmd_valid3;
  wire part_rsp_valid3;
  wire part_cmd_valid4;
  wire part_rsp_valid4;
  wire part_cmd_valid5;
  wire part_rsp_valid5;
  wire part_cmd_valid6;
  wire part_rsp_valid6;
  wire part_cmd_valid7;
  wire part_rsp_valid7;

  DFFHQNx1_ASAP7_75t_R cfg_capture (.CLK(clk_cfg), .D(cfg_wdata), .QN(cfg_q));
  INVx1_ASAP7_75t_R cross (.A(cfg_q), .Y(core_d));
  DFFHQNx1_ASAP7_75t_R core_capture (.CLK(core_clock8), .D(core_d), .QN(core_q));
  BUFx2_ASAP7_75t_R reply (.A(core_q), .Y(cfg_rdata));
  BUFx2_ASAP7_75t_R clock_delay1 (.A(clk_core), .Y(core_clock1));
  BUFx2_ASAP7_75t_R clock_delay2 (.A(core_clock1), .Y(core_clock2));
  BUFx2_ASAP7_75t_R clock_delay3 (.A(core_clock2), .Y(core_clock3));
  BUFx2_ASAP7_75t_R clock_delay4 (.A(core_clock3), .Y(core_clock4));
  BUFx2_ASAP7_75t_R clock_delay5 (.A(core_clock4), .Y(core_clock5));
  BUFx2_ASAP7_75t_R clock_delay6 (.A(core_clock5), .Y(core_clock6));
  BUFx2_ASAP7_75t_R clock_delay7 (.A(core_clock6), .Y(core_clock7));
  BUFx2_ASAP7_75t_R clock_delay8 (.A(core_clock7), .Y(core_clock8));
  rsc_part u_part0 (.clk_core(clk_core), .bank_rd_data(bank_rd_data[0]), .llc_req_valid(llc_req_valid[0]), .bank_cmd_valid(part_cmd_valid0), .llc_rsp_valid(part_rsp_valid0));
  BUFx2_ASAP7_75t_R cmd_buffer0 (.A(part_cmd_valid0), .Y(bank_cmd_valid[0]));
  BUFx2_ASAP7_75t_R rsp_buffer0 (.A(part_rsp_valid0), .Y(llc_rsp_valid[0]));
  rsc_part u_part1 (.clk_core(clk_core), .bank_rd_data(bank_rd_data[1]), .llc_req_valid(llc_req_valid[1]), .bank_cmd_valid(part_cmd_valid1), .llc_rsp_valid(part_rsp_valid1));
  BUFx2_ASAP7_75t_R cmd_buffer1 (.A(part_cmd_valid1), .Y(bank_cmd_valid[1]));
  BUFx2_ASAP7_75t_R rsp_buffer1 (.A(part_rsp_valid1), .Y(llc_rsp_valid[1]));
  rsc_part u_part2 (.clk_core(clk_core), .bank_rd_data(bank_rd_data[2]), .llc_req_valid(llc_req_valid[2]), .bank_cmd_valid(part_cmd_valid2), .llc_rsp_valid(part_rsp_valid2));
  BUFx2_ASAP7_75t_R cmd_buffer2 (.A(part_cmd_valid2), .Y(bank_cmd_valid[2]));
  BUFx2_ASAP7_75t_R rsp_buffer2 (.A(part_rsp_valid2), .Y(llc_rsp_valid[2]));
  rsc_part u_part3 (.clk_core(clk_core), .bank_rd_data(bank_rd_data[3]), .llc_req_valid(llc_req_valid[3]), .bank_cmd_valid(part_cmd_valid3), .llc_rsp_valid(part_rsp_valid3));
  BUFx2_ASAP7_75t_R cmd_buffer3 (.A(part_cmd_valid3), .Y(bank_cmd_valid[3]));
  BUFx2_ASAP7_75t_R rsp_buffer3 (.A(part_rsp_valid3), .Y(llc_rsp_valid[3]));
  rsc_part u_part4 (.clk_core(clk_core), .bank_rd_data(bank_rd_data[4]), .llc_req_valid(llc_req_valid[4]), .bank_cmd_valid(part_cmd_valid4), .llc_rsp_valid(part_rsp_valid4));
  BUFx2_ASAP7_75t_R cmd_buffer4 (.A(part_cmd_valid4), .Y(bank_cmd_valid[4]));
  BUFx2_ASAP7_75t_R rsp_buffer4 (.A(part_rsp_valid4), .Y(llc_rsp_valid[4]));
  rsc_part u_part5 (.clk_core(clk_core), .bank_rd_data(bank_rd_data[5]), .llc_req_valid(llc_req_valid[5]), .bank_cmd_valid(part_cmd_valid5), .llc_rsp_valid(part_rsp_valid5));
  BUFx2_ASAP7_75t_R cmd_buffer5 (.A(part_cmd_valid5), .Y(bank_cmd_valid[5]));
  BUFx2_ASAP7_75t_R rsp_buffer5 (.A(part_rsp_valid5), .Y(llc_rsp_valid[5]));
  rsc_part u_part6 (.clk_core(clk_core), .bank_rd_data(bank_rd_data[6]), .llc_req_valid(llc_req_valid[6]), .bank_cmd_valid(part_cmd_valid6), .llc_rsp_valid(part_rsp_valid6));
  BUFx2_ASAP7_75t_R cmd_buffer6 (.A(part_cmd_valid6), .Y(bank_cmd_valid[6]));
  BUFx2_ASAP7_75t_R rsp_buffer6 (.A(part_rsp_valid6), .Y(llc_rsp_valid[6]));
  rsc_part u_part7 (.clk_core(clk_core), .bank_rd_data(bank_rd_data[7]), .llc_req_valid(llc_req_valid[7]), .bank_cmd_valid(part_cmd_valid7), .llc_rsp_valid(part_rsp_valid7));
  BUFx2_ASAP7_75t_R cmd_buffer7 (.A(part_cmd_valid7), .Y(bank_cmd_valid[7]));
  BUFx2_ASAP7_75t_R rsp_buffer7 (.A(part_rsp_valid7), .Y(llc_rsp_valid[7]));
endmodule
