// ============================================================================
// chan_stage.sv : channel register stage beside one partition
// ============================================================================

module chan_stage #(
  parameter bit REGISTER_EAST = 1'b0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Toward the partition
  input  logic        ctl_valid_in,
  input  logic        ctl_write_in,
  input  logic [11:0] ctl_addr_in,
  input  logic [31:0] ctl_wdata_in,
  input  logic [1:0]  ctl_tag_in,
  input  logic [14:0] slot_in,
  output logic        part_rst_n,
  output logic        ctl_req_valid,
  output logic        ctl_req_write,
  output logic [11:0] ctl_req_addr,
  output logic [31:0] ctl_req_wdata,
  output logic [1:0]  ctl_req_tag,
  output logic [14:0] ctl_slot,

  // From the partition
  input  logic        evt_rsp_valid,
  input  logic [1:0]  evt_rsp_tag,
  input  logic        evt_rsp_err,
  input  logic [31:0] evt_rsp_data,
  input  logic        evt_ue_pending,
  input  logic        evt_ovf_pending,
  input  logic        evt_fast_valid,
  input  logic [6:0]  evt_fast_delta,

  // Response bus, {valid, tag, err, data}, west to east
  input  logic [35:0] rsp_west,
  output logic [35:0] rsp_east,

  // Events to the top logic
  output logic        ue_pending,
  output logic        ovf_pending,
  output logic        fast_valid,
  output logic [6:0]  fast_delta
);

  logic        rsp_valid;
  logic [1:0]  rsp_tag;
  logic        rsp_err;
  logic [31:0] rsp_data;

  // ==========================================================================
  // Toward the partition
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    part_rst_n    <= rst_core_n;
    ctl_req_write <= ctl_write_in;
    ctl_req_addr  <= ctl_addr_in;
    ctl_req_wdata <= ctl_wdata_in;
    ctl_req_tag   <= ctl_tag_in;
    ctl_slot      <= slot_in;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ctl_req_valid <= 1'b0;
    end else begin
      ctl_req_valid <= ctl_valid_in;
    end
  end

  // ==========================================================================
  // From the partition
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rsp_valid   <= 1'b0;
      ue_pending  <= 1'b0;
      ovf_pending <= 1'b0;
      fast_valid  <= 1'b0;
    end else begin
      rsp_valid   <= evt_rsp_valid;
      ue_pending  <= evt_ue_pending;
      ovf_pending <= evt_ovf_pending;
      fast_valid  <= evt_fast_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    rsp_tag    <= evt_rsp_tag;
    rsp_err    <= evt_rsp_err;
    rsp_data   <= evt_rsp_data;
    fast_delta <= evt_fast_delta;
  end

  // Only the addressed partition answers, and idle fields are 0, so the
  // responses merge by OR.
  logic [35:0] rsp_merged;

  assign rsp_merged = rsp_west | {rsp_valid, rsp_tag, rsp_err, rsp_data};

  // Response bus register
  if (REGISTER_EAST) begin : g_register
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        rsp_east <= '0;
      end else begin
        rsp_east <= rsp_merged;
      end
    end
  end else begin : g_wire
    assign rsp_east = rsp_merged;
  end

endmodule
