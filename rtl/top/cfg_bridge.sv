// ============================================================================
// cfg_bridge.sv : register path from clk_cfg to the partitions
// ============================================================================

module cfg_bridge (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Partition access from axil_regs, held until part_done
  input  logic        part_start,
  input  logic        part_write,
  input  logic [2:0]  part_index,
  input  logic [11:0] part_offset,
  input  logic [31:0] part_wdata,
  output logic        part_done,
  output logic        part_err,
  output logic [31:0] part_rdata,
  output logic        core_ready,

  // UE fetches from ue_log
  input  logic        ue_req_valid,
  input  logic        ue_req_write,
  input  logic [2:0]  ue_req_part,
  input  logic [11:0] ue_req_offset,
  output logic        ue_req_grant,
  output logic        ue_rsp_valid,
  output logic        ue_rsp_err,
  output logic [17:0] ue_rsp_data,
  output logic        ue_clear_valid,
  output logic [2:0]  ue_clear_part,

  // Register bus to the channel stages
  output logic [7:0]  ctl_req_valid,
  output logic        ctl_req_write,
  output logic [11:0] ctl_req_addr,
  output logic [31:0] ctl_req_wdata,
  output logic [1:0]  ctl_req_tag,
  input  logic        evt_rsp_valid,
  input  logic [1:0]  evt_rsp_tag,
  input  logic        evt_rsp_err,
  input  logic [31:0] evt_rsp_data
);

  localparam logic [11:0] UE_CLEAR_OFFSET = 12'h020;

  logic        cfg_req;
  logic        cfg_wait;
  logic        core_ack;
  logic        core_err;
  logic        abandoned;
  logic        busy;
  logic        owner_cfg;
  logic        last_cfg;
  logic [5:0]  timer;
  logic        cfg_pending;
  logic        grant_cfg;
  logic        grant_ue;
  logic        match;
  logic        timeout;
  logic        finish;
  logic        rsp_valid;
  logic [1:0]  rsp_tag;
  logic        rsp_err;
  logic [31:0] rsp_data;

  // ==========================================================================
  // clk_cfg side
  // ==========================================================================

  // Both directions use levels held until the other side answers, because
  // clk_cfg samples only every second clk_core edge.
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_wait  <= 1'b0;
      cfg_req   <= 1'b0;
      part_done <= 1'b0;
      part_err  <= 1'b0;
    end else begin
      part_done <= 1'b0;
      if (cfg_req) begin
        if (!core_ready || core_ack) begin
          cfg_req   <= 1'b0;
          part_done <= 1'b1;
          part_err  <= !core_ready || core_err;
        end
      end else if ((cfg_wait || part_start) && !core_ack) begin
        cfg_wait <= 1'b0;
        if (core_ready) begin
          cfg_req <= 1'b1;
        end else begin
          part_done <= 1'b1;
          part_err  <= 1'b1;
        end
      end else if (part_start) begin
        cfg_wait <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Response input register
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= evt_rsp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    rsp_tag  <= evt_rsp_tag;
    rsp_err  <= evt_rsp_err;
    rsp_data <= evt_rsp_data;
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // clk_cfg accesses win unless the previous grant was also theirs.
  assign cfg_pending  = cfg_req && core_ready && !core_ack && !busy;
  assign grant_ue     = ue_req_valid && !busy && (!cfg_pending || last_cfg);
  assign grant_cfg    = cfg_pending && !grant_ue;
  assign ue_req_grant = grant_ue;

  // ==========================================================================
  // Outstanding access
  // ==========================================================================

  assign match   = busy && rsp_valid && rsp_tag == ctl_req_tag;
  assign timeout = busy && !match && timer == 6'd63;
  assign finish  = match || timeout;

  // Software writes to UE_CLEAR, so that ue_log can drop a fetch that one
  // of them overtook
  assign ue_clear_valid = grant_cfg && part_write && part_offset == UE_CLEAR_OFFSET;
  assign ue_clear_part  = part_index;

  assign ue_rsp_valid = finish && !owner_cfg;
  assign ue_rsp_err   = timeout || rsp_err;
  assign ue_rsp_data  = rsp_data[17:0];

  // An access whose cfg_req falls before it finishes was cut off by rst_cfg_n.
  // It completes on the bus, but its response is dropped, so that it is never
  // taken as the answer to the next request.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_ready    <= 1'b0;
      core_ack      <= 1'b0;
      core_err      <= 1'b0;
      abandoned     <= 1'b0;
      busy          <= 1'b0;
      owner_cfg     <= 1'b0;
      last_cfg      <= 1'b0;
      timer         <= '0;
      ctl_req_valid <= '0;
      ctl_req_tag   <= '0;
    end else begin
      ctl_req_valid <= '0;
      if (!cfg_req) begin
        core_ready <= 1'b1;
        core_ack   <= 1'b0;
      end
      if (grant_cfg || grant_ue) begin
        abandoned     <= 1'b0;
        busy          <= 1'b1;
        owner_cfg     <= grant_cfg;
        last_cfg      <= grant_cfg;
        timer         <= '0;
        ctl_req_tag   <= ctl_req_tag + 2'd1;
        ctl_req_valid <= 8'd1 << (grant_cfg ? part_index : ue_req_part);
      end else if (busy) begin
        timer <= timer + 6'd1;
        if (owner_cfg && !cfg_req) begin
          abandoned <= 1'b1;
        end
        if (finish) begin
          busy <= 1'b0;
          if (owner_cfg && cfg_req && !abandoned) begin
            core_ack <= 1'b1;
            core_err <= timeout || rsp_err;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (grant_cfg) begin
      ctl_req_write <= part_write;
      ctl_req_addr  <= part_offset;
      ctl_req_wdata <= part_wdata;
    end else if (grant_ue) begin
      ctl_req_write <= ue_req_write;
      ctl_req_addr  <= ue_req_offset;
      ctl_req_wdata <= '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (finish && owner_cfg) begin
      part_rdata <= rsp_data;
    end
  end

endmodule
