// ============================================================================
// xcheck_standin_late.sv : stand-in top with a late unknown output
// ============================================================================

// The clean stand-in, except that bank_cmd_valid[0] is unknown for one cycle
// 140 cycles after the second release of rst_core_n, past the reset sweep.
module xcheck_standin_late (
  input  logic           clk_core,
  input  logic           clk_cfg,
  input  logic           clk_ref,
  input  logic           rst_core_n,
  input  logic           rst_cfg_n,
  input  logic           rst_ref_n,
  output logic [31:0]    bank_cmd_valid,
  output logic [63:0]    bank_cmd_op,
  output logic [383:0]   bank_cmd_row,
  output logic [63:0]    bank_cmd_col,
  output logic [4607:0]  bank_cmd_wdata,
  input  logic [31:0]    bank_rd_valid,
  input  logic [4607:0]  bank_rd_data,
  input  logic [7:0]     llc_req_valid,
  output logic [7:0]     llc_req_ready,
  input  logic [7:0]     llc_req_write,
  input  logic [15:0]    llc_req_bank,
  input  logic [95:0]    llc_req_row,
  input  logic [15:0]    llc_req_col,
  input  logic [47:0]    llc_req_tag,
  input  logic [1151:0]  llc_req_wdata,
  output logic [7:0]     llc_rsp_valid,
  output logic [47:0]    llc_rsp_tag,
  output logic [1151:0]  llc_rsp_data,
  input  logic [7:0]     llc_rpt_valid,
  input  logic [15:0]    llc_rpt_bank,
  input  logic [95:0]    llc_rpt_row,
  input  logic [7:0]     llc_rpt_half,
  input  logic [63:0]    llc_rpt_syndrome,
  input  logic [7:0]     llc_rpt_fatal,
  input  logic           cfg_awvalid,
  output logic           cfg_awready,
  input  logic [15:0]    cfg_awaddr,
  input  logic           cfg_wvalid,
  output logic           cfg_wready,
  input  logic [31:0]    cfg_wdata,
  output logic           cfg_bvalid,
  input  logic           cfg_bready,
  output logic [1:0]     cfg_bresp,
  input  logic           cfg_arvalid,
  output logic           cfg_arready,
  input  logic [15:0]    cfg_araddr,
  output logic           cfg_rvalid,
  input  logic           cfg_rready,
  output logic [31:0]    cfg_rdata,
  output logic [1:0]     cfg_rresp,
  output logic           cfg_irq,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [103:0]   scan_in,
  output logic [103:0]   scan_out
);

  localparam int LATE_CYCLE = 140;

  logic [31:0] clean_valid;
  logic        core_seen     = 1'b0;
  int          releases      = 0;
  int          since_release = 0;

  xcheck_standin_top u_clean (
    .bank_cmd_valid (clean_valid),
    .*
  );

  // Releases of rst_core_n and the cycles since the last one
  always @(posedge clk_core) begin
    core_seen <= rst_core_n;
    if (!rst_core_n) begin
      since_release <= 0;
    end else begin
      if (!core_seen) begin
        releases <= releases + 1;
      end
      since_release <= since_release + 1;
    end
  end

  assign bank_cmd_valid = (releases >= 2 && since_release == LATE_CYCLE) ? {clean_valid[31:1], 1'bx} : clean_valid;

endmodule
