// ============================================================================
// rsc_part.sv : refresh and scrub partition of four sub-banks
// ============================================================================

module rsc_part #(
  // Four entries bring the partition nearest its planned 22,000 cells
  parameter int DQ_DEPTH    = 4,
  parameter int SCAN_CHAINS = 12
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // Bank command, four sub-banks packed, sub-bank s in slice s
  output logic [3:0]             bank_cmd_valid,
  output logic [7:0]             bank_cmd_op,
  output logic [47:0]            bank_cmd_row,
  output logic [7:0]             bank_cmd_col,
  output logic [575:0]           bank_cmd_wdata,
  input  logic [3:0]             bank_rd_valid,
  input  logic [575:0]           bank_rd_data,

  // LLC demand request
  input  logic                   llc_req_valid,
  output logic                   llc_req_ready,
  input  logic                   llc_req_write,
  input  logic [1:0]             llc_req_bank,
  input  logic [11:0]            llc_req_row,
  input  logic [1:0]             llc_req_col,
  input  logic [5:0]             llc_req_tag,
  input  logic [143:0]           llc_req_wdata,

  // LLC read response
  output logic                   llc_rsp_valid,
  output logic [5:0]             llc_rsp_tag,
  output logic [143:0]           llc_rsp_data,

  // LLC ECC report
  input  logic                   llc_rpt_valid,
  input  logic [1:0]             llc_rpt_bank,
  input  logic [11:0]            llc_rpt_row,
  input  logic                   llc_rpt_half,
  input  logic [7:0]             llc_rpt_syndrome,
  input  logic                   llc_rpt_fatal,

  // Register access and time base from the top
  input  logic                   ctl_req_valid,
  input  logic                   ctl_req_write,
  input  logic [11:0]            ctl_req_addr,
  input  logic [31:0]            ctl_req_wdata,
  input  logic [1:0]             ctl_req_tag,
  input  logic [14:0]            ctl_slot,

  // Responses and events to the top
  output logic                   evt_rsp_valid,
  output logic [1:0]             evt_rsp_tag,
  output logic                   evt_rsp_err,
  output logic [31:0]            evt_rsp_data,
  output logic                   evt_ue_pending,
  output logic                   evt_ovf_pending,
  output logic                   evt_fast_valid,
  output logic [6:0]             evt_fast_delta,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The reset pin is registered once, so that its fan-out to every unit gets
  // a whole cycle instead of what the port budget leaves.
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // ==========================================================================
  // Time base and start
  // ==========================================================================

  logic [14:0] slot;
  logic        slot_seen;
  logic [2:0]  round_last;
  logic [7:0]  round_count;
  logic [3:0]  start_count;
  logic        walker_start;

  always_ff @(posedge clk_core) begin
    slot       <= ctl_slot;
    round_last <= slot[14:12];
  end

  // Round changes are counted from the second cycle after reset, once
  // round_last holds a sample taken after reset.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_seen   <= 1'b0;
      round_count <= '0;
    end else begin
      slot_seen <= 1'b1;
      if (slot_seen && slot[14:12] != round_last) begin
        round_count <= round_count + 1'b1;
      end
    end
  end

  // Walker start, one cycle, in the 16th cycle after reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      start_count  <= '0;
      walker_start <= 1'b0;
    end else begin
      walker_start <= (start_count == 4'd14);
      if (start_count != 4'd15) begin
        start_count <= start_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic         patrol_enable;
  logic [15:0]  patrol_interval;
  logic [1:0]   pat_bank;
  logic [11:0]  pat_row;
  logic [1:0]   pat_col;
  logic         sweep_done;
  logic [3:0]   ovf_status;
  logic [3:0]   ovf_clear;

  logic         ue_valid;
  logic         ue_source;
  logic [1:0]   ue_bank;
  logic [11:0]  ue_row;
  logic [1:0]   ue_col;
  logic         ue_half;
  logic [7:0]   ue_syndrome;

  logic         cm_req_valid;
  logic         cm_req_write;
  logic [1:0]   cm_req_bank;
  logic [6:0]   cm_req_word;
  logic         cm_req_half;
  logic [31:0]  cm_req_wdata;
  logic         cm_req_ready;
  logic         cm_rsp_valid;
  logic         cm_rsp_err;
  logic [31:0]  cm_rsp_data;

  logic         log_rd_req;
  logic [7:0]   log_rd_index;
  logic         log_rd_grant;
  logic         log_rd_valid;
  logic [31:0]  log_rd_data;
  logic [7:0]   log_wptr;
  logic         log_wrapped;
  logic [31:0]  corr_count;

  part_regs u_regs (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .ctl_req_valid   (ctl_req_valid),
    .ctl_req_write   (ctl_req_write),
    .ctl_req_addr    (ctl_req_addr),
    .ctl_req_wdata   (ctl_req_wdata),
    .ctl_req_tag     (ctl_req_tag),
    .evt_rsp_valid   (evt_rsp_valid),
    .evt_rsp_tag     (evt_rsp_tag),
    .evt_rsp_err     (evt_rsp_err),
    .evt_rsp_data    (evt_rsp_data),
    .evt_ue_pending  (evt_ue_pending),
    .evt_ovf_pending (evt_ovf_pending),
    .patrol_enable   (patrol_enable),
    .patrol_interval (patrol_interval),
    .patrol_addr     ({pat_bank, pat_row, pat_col}),
    .sweep_done      (sweep_done),
    .ovf_status      (ovf_status),
    .ovf_clear       (ovf_clear),
    .ue_valid        (ue_valid),
    .ue_source       (ue_source),
    .ue_bank         (ue_bank),
    .ue_row          (ue_row),
    .ue_col          (ue_col),
    .ue_half         (ue_half),
    .ue_syndrome     (ue_syndrome),
    .cm_req_valid    (cm_req_valid),
    .cm_req_write    (cm_req_write),
    .cm_req_bank     (cm_req_bank),
    .cm_req_word     (cm_req_word),
    .cm_req_half     (cm_req_half),
    .cm_req_wdata    (cm_req_wdata),
    .cm_req_ready    (cm_req_ready),
    .cm_rsp_valid    (cm_rsp_valid),
    .cm_rsp_err      (cm_rsp_err),
    .cm_rsp_data     (cm_rsp_data),
    .log_rd_req      (log_rd_req),
    .log_rd_index    (log_rd_index),
    .log_rd_grant    (log_rd_grant),
    .log_rd_valid    (log_rd_valid),
    .log_rd_data     (log_rd_data),
    .log_wptr        (log_wptr),
    .log_wrapped     (log_wrapped),
    .corr_count      (corr_count)
  );

  // ==========================================================================
  // Demand queue
  // ==========================================================================

  logic         dmd_valid;
  logic         dmd_write;
  logic [1:0]   dmd_bank;
  logic [11:0]  dmd_row;
  logic [1:0]   dmd_col;
  logic [5:0]   dmd_tag;
  logic [143:0] dmd_wdata;
  logic         dmd_pop;

  dmd_queue #(
    .DQ_DEPTH (DQ_DEPTH)
  ) u_dmd (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .rst_core_n    (rst_core_n),
    .llc_req_valid (llc_req_valid),
    .llc_req_ready (llc_req_ready),
    .llc_req_write (llc_req_write),
    .llc_req_bank  (llc_req_bank),
    .llc_req_row   (llc_req_row),
    .llc_req_col   (llc_req_col),
    .llc_req_tag   (llc_req_tag),
    .llc_req_wdata (llc_req_wdata),
    .head_valid    (dmd_valid),
    .head_write    (dmd_write),
    .head_bank     (dmd_bank),
    .head_row      (dmd_row),
    .head_col      (dmd_col),
    .head_tag      (dmd_tag),
    .head_wdata    (dmd_wdata),
    .head_pop      (dmd_pop)
  );

  // ==========================================================================
  // Refresh walkers
  // ==========================================================================

  logic [3:0]   cm_pf_req;
  logic [27:0]  cm_pf_word;
  logic [3:0]   cm_pf_grant;
  logic [3:0]   cm_pf_valid;
  logic [255:0] cm_pf_data;
  logic         cm_commit_valid;
  logic [1:0]   cm_commit_bank;
  logic [6:0]   cm_commit_word;
  logic [63:0]  cm_commit_data;
  logic [3:0]   cm_all_1x;

  logic [3:0]   ref_req_valid;
  logic [3:0]   ref_req_urgent;
  logic [47:0]  ref_req_row;
  logic [3:0]   ref_grant;

  for (genvar s = 0; s < 4; s++) begin : g_walker
    ref_walker #(
      .BANK (2'(s))
    ) u_walker (
      .clk_core        (clk_core),
      .rst_n           (rst_n),
      .slot            (slot),
      .start           (walker_start),
      .all_1x          (cm_all_1x[s]),
      .cm_pf_req       (cm_pf_req[s]),
      .cm_pf_word      (cm_pf_word[7*s +: 7]),
      .cm_pf_grant     (cm_pf_grant[s]),
      .cm_pf_valid     (cm_pf_valid[s]),
      .cm_pf_data      (cm_pf_data[64*s +: 64]),
      .cm_commit_valid (cm_commit_valid),
      .cm_commit_bank  (cm_commit_bank),
      .cm_commit_word  (cm_commit_word),
      .cm_commit_data  (cm_commit_data),
      .ref_req_valid   (ref_req_valid[s]),
      .ref_req_urgent  (ref_req_urgent[s]),
      .ref_req_row     (ref_req_row[12*s +: 12]),
      .ref_grant       (ref_grant[s])
    );
  end

  // ==========================================================================
  // Patrol
  // ==========================================================================

  logic         pat_cmd_valid;
  logic         pat_cmd_write;
  logic [143:0] pat_cmd_wdata;
  logic         pat_cmd_grant;
  logic         pat_cmd_drop;
  logic         pat_rd_done;
  logic         pat_rd_valid;
  logic [143:0] pat_rd_data;
  logic         pat_rpt_valid;
  logic         pat_rpt_half;
  logic [7:0]   pat_rpt_syndrome;
  logic         pat_rpt_fatal;
  logic         pat_rpt_ready;

  patrol_scrub u_patrol (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (patrol_enable),
    .interval     (patrol_interval),
    .addr_bank    (pat_bank),
    .addr_row     (pat_row),
    .addr_col     (pat_col),
    .cmd_valid    (pat_cmd_valid),
    .cmd_write    (pat_cmd_write),
    .cmd_wdata    (pat_cmd_wdata),
    .cmd_grant    (pat_cmd_grant),
    .cmd_drop     (pat_cmd_drop),
    .rd_done      (pat_rd_done),
    .rd_valid     (pat_rd_valid),
    .rd_data      (pat_rd_data),
    .rpt_valid    (pat_rpt_valid),
    .rpt_half     (pat_rpt_half),
    .rpt_syndrome (pat_rpt_syndrome),
    .rpt_fatal    (pat_rpt_fatal),
    .rpt_ready    (pat_rpt_ready)
  );

  // ==========================================================================
  // Scheduler and bank ports
  // ==========================================================================

  logic         cmd_valid;
  logic [1:0]   cmd_bank;
  logic [1:0]   cmd_op;
  logic [11:0]  cmd_row;
  logic [1:0]   cmd_col;
  logic [143:0] cmd_wdata;
  logic [3:0]   rd_valid;
  logic [575:0] rd_data;

  cmd_sched u_sched (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .ref_req_valid  (ref_req_valid),
    .ref_req_urgent (ref_req_urgent),
    .ref_req_row    (ref_req_row),
    .ref_grant      (ref_grant),
    .dmd_valid      (dmd_valid),
    .dmd_write      (dmd_write),
    .dmd_bank       (dmd_bank),
    .dmd_row        (dmd_row),
    .dmd_col        (dmd_col),
    .dmd_tag        (dmd_tag),
    .dmd_wdata      (dmd_wdata),
    .dmd_pop        (dmd_pop),
    .pat_cmd_valid  (pat_cmd_valid),
    .pat_cmd_write  (pat_cmd_write),
    .pat_cmd_bank   (pat_bank),
    .pat_cmd_row    (pat_row),
    .pat_cmd_col    (pat_col),
    .pat_cmd_wdata  (pat_cmd_wdata),
    .pat_cmd_grant  (pat_cmd_grant),
    .pat_cmd_drop   (pat_cmd_drop),
    .cmd_valid      (cmd_valid),
    .cmd_bank       (cmd_bank),
    .cmd_op         (cmd_op),
    .cmd_row        (cmd_row),
    .cmd_col        (cmd_col),
    .cmd_wdata      (cmd_wdata),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .llc_rsp_valid  (llc_rsp_valid),
    .llc_rsp_tag    (llc_rsp_tag),
    .llc_rsp_data   (llc_rsp_data),
    .pat_rd_done    (pat_rd_done),
    .pat_rd_valid   (pat_rd_valid),
    .pat_rd_data    (pat_rd_data)
  );

  for (genvar s = 0; s < 4; s++) begin : g_bank
    bank_port #(
      .BANK (2'(s))
    ) u_bank (
      .clk_core       (clk_core),
      .rst_n          (rst_n),
      .cmd_valid      (cmd_valid),
      .cmd_bank       (cmd_bank),
      .cmd_op         (cmd_op),
      .cmd_row        (cmd_row),
      .cmd_col        (cmd_col),
      .cmd_wdata      (cmd_wdata),
      .bank_cmd_valid (bank_cmd_valid[s]),
      .bank_cmd_op    (bank_cmd_op[2*s +: 2]),
      .bank_cmd_row   (bank_cmd_row[12*s +: 12]),
      .bank_cmd_col   (bank_cmd_col[2*s +: 2]),
      .bank_cmd_wdata (bank_cmd_wdata[144*s +: 144]),
      .bank_rd_valid  (bank_rd_valid[s]),
      .bank_rd_data   (bank_rd_data[144*s +: 144]),
      .rd_valid       (rd_valid[s]),
      .rd_data        (rd_data[144*s +: 144])
    );
  end

  // ==========================================================================
  // Class map and correction log
  // ==========================================================================

  logic         log_wr_valid;
  logic [31:0]  log_wr_entry;

  class_update u_class (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .round_count      (round_count),
    .llc_rpt_valid    (llc_rpt_valid),
    .llc_rpt_bank     (llc_rpt_bank),
    .llc_rpt_row      (llc_rpt_row),
    .llc_rpt_half     (llc_rpt_half),
    .llc_rpt_syndrome (llc_rpt_syndrome),
    .llc_rpt_fatal    (llc_rpt_fatal),
    .pat_rpt_valid    (pat_rpt_valid),
    .pat_rpt_bank     (pat_bank),
    .pat_rpt_row      (pat_row),
    .pat_rpt_col      (pat_col),
    .pat_rpt_half     (pat_rpt_half),
    .pat_rpt_syndrome (pat_rpt_syndrome),
    .pat_rpt_fatal    (pat_rpt_fatal),
    .pat_rpt_ready    (pat_rpt_ready),
    .cm_req_valid     (cm_req_valid),
    .cm_req_write     (cm_req_write),
    .cm_req_bank      (cm_req_bank),
    .cm_req_word      (cm_req_word),
    .cm_req_half      (cm_req_half),
    .cm_req_wdata     (cm_req_wdata),
    .cm_req_ready     (cm_req_ready),
    .cm_rsp_valid     (cm_rsp_valid),
    .cm_rsp_err       (cm_rsp_err),
    .cm_rsp_data      (cm_rsp_data),
    .cm_pf_req        (cm_pf_req),
    .cm_pf_word       (cm_pf_word),
    .cm_pf_grant      (cm_pf_grant),
    .cm_pf_valid      (cm_pf_valid),
    .cm_pf_data       (cm_pf_data),
    .cm_commit_valid  (cm_commit_valid),
    .cm_commit_bank   (cm_commit_bank),
    .cm_commit_word   (cm_commit_word),
    .cm_commit_data   (cm_commit_data),
    .cm_all_1x        (cm_all_1x),
    .sweep_done       (sweep_done),
    .ovf_status       (ovf_status),
    .ovf_clear        (ovf_clear),
    .ue_valid         (ue_valid),
    .ue_source        (ue_source),
    .ue_bank          (ue_bank),
    .ue_row           (ue_row),
    .ue_col           (ue_col),
    .ue_half          (ue_half),
    .ue_syndrome      (ue_syndrome),
    .log_wr_valid     (log_wr_valid),
    .log_wr_entry     (log_wr_entry),
    .evt_fast_valid   (evt_fast_valid),
    .evt_fast_delta   (evt_fast_delta)
  );

  corr_log u_log (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .log_wr_valid (log_wr_valid),
    .log_wr_entry (log_wr_entry),
    .log_rd_req   (log_rd_req),
    .log_rd_index (log_rd_index),
    .log_rd_grant (log_rd_grant),
    .log_rd_valid (log_rd_valid),
    .log_rd_data  (log_rd_data),
    .log_wptr     (log_wptr),
    .log_wrapped  (log_wrapped),
    .corr_count   (corr_count)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis. The inputs are gathered here only to
  // mark them as used until then.
  assign scan_out = '0;

  logic unused_scan;

  assign unused_scan = &{1'b0, scan_in, test_mode};

endmodule
