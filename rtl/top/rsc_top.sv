// ============================================================================
// rsc_top.sv : refresh and scrub controller of one LLC slice
// ============================================================================

module rsc_top #(
  parameter int PARTS            = 8,
  parameter int PART_SCAN_CHAINS = 12,
  parameter int TOP_SCAN_CHAINS  = 8,
  parameter int SCAN_CHAINS      = PARTS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS
) (
  input  logic                   clk_core,
  input  logic                   clk_cfg,
  input  logic                   clk_ref,
  input  logic                   rst_core_n,
  input  logic                   rst_cfg_n,
  input  logic                   rst_ref_n,

  // Bank command, 32 sub-banks packed, sub-bank b = 4p + s in slice b
  output logic [31:0]            bank_cmd_valid,
  output logic [63:0]            bank_cmd_op,
  output logic [383:0]           bank_cmd_row,
  output logic [63:0]            bank_cmd_col,
  output logic [4607:0]          bank_cmd_wdata,
  input  logic [31:0]            bank_rd_valid,
  input  logic [4607:0]          bank_rd_data,

  // LLC demand request, partition p in slice p
  input  logic [7:0]             llc_req_valid,
  output logic [7:0]             llc_req_ready,
  input  logic [7:0]             llc_req_write,
  input  logic [15:0]            llc_req_bank,
  input  logic [95:0]            llc_req_row,
  input  logic [15:0]            llc_req_col,
  input  logic [47:0]            llc_req_tag,
  input  logic [1151:0]          llc_req_wdata,

  // LLC read response
  output logic [7:0]             llc_rsp_valid,
  output logic [47:0]            llc_rsp_tag,
  output logic [1151:0]          llc_rsp_data,

  // LLC ECC report
  input  logic [7:0]             llc_rpt_valid,
  input  logic [15:0]            llc_rpt_bank,
  input  logic [95:0]            llc_rpt_row,
  input  logic [7:0]             llc_rpt_half,
  input  logic [63:0]            llc_rpt_syndrome,
  input  logic [7:0]             llc_rpt_fatal,

  // AXI4-Lite configuration slave on clk_cfg
  input  logic                   cfg_awvalid,
  output logic                   cfg_awready,
  input  logic [15:0]            cfg_awaddr,
  input  logic                   cfg_wvalid,
  output logic                   cfg_wready,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_bvalid,
  input  logic                   cfg_bready,
  output logic [1:0]             cfg_bresp,
  input  logic                   cfg_arvalid,
  output logic                   cfg_arready,
  input  logic [15:0]            cfg_araddr,
  output logic                   cfg_rvalid,
  input  logic                   cfg_rready,
  output logic [31:0]            cfg_rdata,
  output logic [1:0]             cfg_rresp,
  output logic                   cfg_irq,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Partitions west of the channel repeater
  localparam int WEST = PARTS / 2;

  logic                        rst_core_sync_n;
  logic                        rst_cfg_sync_n;
  logic                        rst_ref_sync_n;

  logic [14:0]                 slot_gray;
  logic                        restart_req;
  logic                        restart_ack;
  logic                        bi_req;
  logic                        bi_write;
  logic [15:0]                 bi_wdata;
  logic                        bi_ready;
  logic                        bi_ack;
  logic [15:0]                 bi_rdata;

  logic [11:0]                 pace_period;
  logic [14:0]                 slot;
  logic                        following;
  logic                        pacing;

  logic                        bridge_start;
  logic                        bridge_write;
  logic [2:0]                  bridge_index;
  logic [11:0]                 bridge_offset;
  logic [31:0]                 bridge_wdata;
  logic                        bridge_done;
  logic                        bridge_err;
  logic [31:0]                 bridge_rdata;
  logic                        core_ready;

  logic                        ue_req_valid;
  logic                        ue_req_write;
  logic [2:0]                  ue_req_part;
  logic [11:0]                 ue_req_offset;
  logic                        ue_req_grant;
  logic                        ue_rsp_valid;
  logic                        ue_rsp_err;
  logic [17:0]                 ue_rsp_data;
  logic                        ue_clear_valid;
  logic [2:0]                  ue_clear_part;

  logic                        log_pop;
  logic [1:0]                  ue_event;
  logic [7:0]                  overflow;
  logic [3:0]                  log_count;
  logic [28:0]                 log_head;
  logic [127:0]                ue_count;
  logic [119:0]                fast_rows;

  logic [7:0]                  ctl_valid;
  logic                        ctl_write;
  logic [11:0]                 ctl_addr;
  logic [31:0]                 ctl_wdata;
  logic [1:0]                  ctl_tag;
  logic [36*PARTS-1:0]         rsp_chain;
  logic [35:0]                 rsp_merged;
  logic [7:0]                  chan_ue_pending;
  logic [7:0]                  chan_ovf_pending;
  logic [7:0]                  chan_fast_valid;
  logic [55:0]                 chan_fast_delta;
  logic [7:0]                  stage_ue_pending;
  logic [7:0]                  stage_ovf_pending;
  logic [7:0]                  stage_fast_valid;
  logic [55:0]                 stage_fast_delta;

  logic                        west_rst_n;
  logic [WEST-1:0]             west_ctl_valid;
  logic                        west_ctl_write;
  logic [11:0]                 west_ctl_addr;
  logic [31:0]                 west_ctl_wdata;
  logic [1:0]                  west_ctl_tag;
  logic [14:0]                 west_slot;

  logic [7:0]                  part_rst_n;
  logic [7:0]                  part_ctl_valid;
  logic [7:0]                  part_ctl_write;
  logic [95:0]                 part_ctl_addr;
  logic [255:0]                part_ctl_wdata;
  logic [15:0]                 part_ctl_tag;
  logic [119:0]                part_slot;
  logic [7:0]                  part_rsp_valid;
  logic [15:0]                 part_rsp_tag;
  logic [7:0]                  part_rsp_err;
  logic [255:0]                part_rsp_data;
  logic [7:0]                  part_ue_pending;
  logic [7:0]                  part_ovf_pending;
  logic [7:0]                  part_fast_valid;
  logic [55:0]                 part_fast_delta;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  rst_sync u_rst_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (rst_core_sync_n)
  );

  rst_sync u_rst_sync_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .rst_out_n (rst_cfg_sync_n)
  );

  rst_sync u_rst_sync_ref (
    .clk       (clk_ref),
    .rst_in_n  (rst_ref_n),
    .rst_out_n (rst_ref_sync_n)
  );

  // ==========================================================================
  // Time base and core slot count
  // ==========================================================================

  time_base u_time_base (
    .clk_ref     (clk_ref),
    .rst_ref_n   (rst_ref_sync_n),
    .slot_gray   (slot_gray),
    .restart_req (restart_req),
    .restart_ack (restart_ack),
    .bi_req      (bi_req),
    .bi_write    (bi_write),
    .bi_wdata    (bi_wdata),
    .bi_ready    (bi_ready),
    .bi_ack      (bi_ack),
    .bi_rdata    (bi_rdata)
  );

  slot_sync u_slot_sync (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_sync_n),
    .slot_gray   (slot_gray),
    .restart_req (restart_req),
    .restart_ack (restart_ack),
    .pace_period (pace_period),
    .ctl_slot    (slot),
    .following   (following),
    .pacing      (pacing)
  );

  // ==========================================================================
  // Configuration registers and register path
  // ==========================================================================

  axil_regs u_axil_regs (
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_sync_n),
    .awvalid     (cfg_awvalid),
    .awready     (cfg_awready),
    .awaddr      (cfg_awaddr),
    .wvalid      (cfg_wvalid),
    .wready      (cfg_wready),
    .wdata       (cfg_wdata),
    .bvalid      (cfg_bvalid),
    .bready      (cfg_bready),
    .bresp       (cfg_bresp),
    .arvalid     (cfg_arvalid),
    .arready     (cfg_arready),
    .araddr      (cfg_araddr),
    .rvalid      (cfg_rvalid),
    .rready      (cfg_rready),
    .rdata       (cfg_rdata),
    .rresp       (cfg_rresp),
    .irq         (cfg_irq),
    .part_start  (bridge_start),
    .part_write  (bridge_write),
    .part_index  (bridge_index),
    .part_offset (bridge_offset),
    .part_wdata  (bridge_wdata),
    .part_done   (bridge_done),
    .part_err    (bridge_err),
    .part_rdata  (bridge_rdata),
    .core_ready  (core_ready),
    .bi_req      (bi_req),
    .bi_write    (bi_write),
    .bi_wdata    (bi_wdata),
    .bi_ready    (bi_ready),
    .bi_ack      (bi_ack),
    .bi_rdata    (bi_rdata),
    .pace_period (pace_period),
    .slot        (slot),
    .following   (following),
    .pacing      (pacing),
    .log_pop     (log_pop),
    .ue_event    (ue_event),
    .overflow    (overflow),
    .log_count   (log_count),
    .log_head    (log_head),
    .fast_count  (fast_rows),
    .ue_count    (ue_count)
  );

  cfg_bridge u_cfg_bridge (
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_sync_n),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .part_start    (bridge_start),
    .part_write    (bridge_write),
    .part_index    (bridge_index),
    .part_offset   (bridge_offset),
    .part_wdata    (bridge_wdata),
    .part_done     (bridge_done),
    .part_err      (bridge_err),
    .part_rdata    (bridge_rdata),
    .core_ready    (core_ready),
    .ue_req_valid  (ue_req_valid),
    .ue_req_write  (ue_req_write),
    .ue_req_part   (ue_req_part),
    .ue_req_offset (ue_req_offset),
    .ue_req_grant  (ue_req_grant),
    .ue_rsp_valid  (ue_rsp_valid),
    .ue_rsp_err    (ue_rsp_err),
    .ue_rsp_data   (ue_rsp_data),
    .ue_clear_valid (ue_clear_valid),
    .ue_clear_part (ue_clear_part),
    .ctl_req_valid (ctl_valid),
    .ctl_req_write (ctl_write),
    .ctl_req_addr  (ctl_addr),
    .ctl_req_wdata (ctl_wdata),
    .ctl_req_tag   (ctl_tag),
    .evt_rsp_valid (rsp_merged[35]),
    .evt_rsp_tag   (rsp_merged[34:33]),
    .evt_rsp_err   (rsp_merged[32]),
    .evt_rsp_data  (rsp_merged[31:0])
  );

  // ==========================================================================
  // UE log and fast-row counts
  // ==========================================================================

  ue_log u_ue_log (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_sync_n),
    .ue_pending  (chan_ue_pending),
    .ovf_pending (chan_ovf_pending),
    .req_valid   (ue_req_valid),
    .req_write   (ue_req_write),
    .req_part    (ue_req_part),
    .req_offset  (ue_req_offset),
    .req_grant   (ue_req_grant),
    .rsp_valid   (ue_rsp_valid),
    .rsp_err     (ue_rsp_err),
    .rsp_data    (ue_rsp_data),
    .clear_valid (ue_clear_valid),
    .clear_part  (ue_clear_part),
    .log_pop     (log_pop),
    .ue_event    (ue_event),
    .overflow    (overflow),
    .log_count   (log_count),
    .log_head    (log_head),
    .ue_count    (ue_count)
  );

  fast_count u_fast_count (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_sync_n),
    .fast_valid (chan_fast_valid),
    .fast_delta (chan_fast_delta),
    .count      (fast_rows)
  );

  // ==========================================================================
  // Channel stages
  // ==========================================================================

  // The response bus runs east from u_part0 and reaches the top logic after
  // the last stage. Across eight stages it is too long for one cycle, so
  // the stage beside u_part3 registers it.
  assign rsp_merged = rsp_chain[36*(PARTS-1) +: 36];

  // The western half of the strip is too far from the top logic for one
  // cycle, so its reset, ctl_ bus, slot and events pass a repeater
  // register beside u_part3, in the same stage as the response bus.
  for (genvar p = 0; p < PARTS; p++) begin : g_chan
    logic [35:0] rsp_west;
    logic        stage_rst_n;
    logic        stage_valid;
    logic        stage_write;
    logic [11:0] stage_addr;
    logic [31:0] stage_wdata;
    logic [1:0]  stage_tag;
    logic [14:0] stage_slot;

    if (p == 0) begin : g_first
      assign rsp_west = '0;
    end else begin : g_next
      assign rsp_west = rsp_chain[36*(p-1) +: 36];
    end

    if (p < WEST) begin : g_west
      assign stage_rst_n                    = west_rst_n;
      assign stage_valid                    = west_ctl_valid[p];
      assign stage_write                    = west_ctl_write;
      assign stage_addr                     = west_ctl_addr;
      assign stage_wdata                    = west_ctl_wdata;
      assign stage_tag                      = west_ctl_tag;
      assign stage_slot                     = west_slot;
    end else begin : g_east
      assign stage_rst_n                    = rst_core_sync_n;
      assign stage_valid                    = ctl_valid[p];
      assign stage_write                    = ctl_write;
      assign stage_addr                     = ctl_addr;
      assign stage_wdata                    = ctl_wdata;
      assign stage_tag                      = ctl_tag;
      assign stage_slot                     = slot;
      assign chan_ue_pending[p]             = stage_ue_pending[p];
      assign chan_ovf_pending[p]            = stage_ovf_pending[p];
      assign chan_fast_valid[p]             = stage_fast_valid[p];
      assign chan_fast_delta[7*p +: 7]      = stage_fast_delta[7*p +: 7];
    end

    if (p == WEST - 1) begin : g_repeater
      chan_repeater #(
        .WEST (WEST)
      ) u_chan_repeater (
        .clk_core        (clk_core),
        .rst_in_n        (rst_core_sync_n),
        .ctl_valid_in    (ctl_valid[WEST-1:0]),
        .ctl_write_in    (ctl_write),
        .ctl_addr_in     (ctl_addr),
        .ctl_wdata_in    (ctl_wdata),
        .ctl_tag_in      (ctl_tag),
        .slot_in         (slot),
        .rst_out_n       (west_rst_n),
        .ctl_valid_out   (west_ctl_valid),
        .ctl_write_out   (west_ctl_write),
        .ctl_addr_out    (west_ctl_addr),
        .ctl_wdata_out   (west_ctl_wdata),
        .ctl_tag_out     (west_ctl_tag),
        .slot_out        (west_slot),
        .ue_pending_in   (stage_ue_pending[WEST-1:0]),
        .ovf_pending_in  (stage_ovf_pending[WEST-1:0]),
        .fast_valid_in   (stage_fast_valid[WEST-1:0]),
        .fast_delta_in   (stage_fast_delta[7*WEST-1:0]),
        .ue_pending_out  (chan_ue_pending[WEST-1:0]),
        .ovf_pending_out (chan_ovf_pending[WEST-1:0]),
        .fast_valid_out  (chan_fast_valid[WEST-1:0]),
        .fast_delta_out  (chan_fast_delta[7*WEST-1:0])
      );
    end

    chan_stage #(
      .REGISTER_EAST (p == WEST - 1)
    ) u_chan_stage (
      .clk_core        (clk_core),
      .rst_core_n      (stage_rst_n),
      .ctl_valid_in    (stage_valid),
      .ctl_write_in    (stage_write),
      .ctl_addr_in     (stage_addr),
      .ctl_wdata_in    (stage_wdata),
      .ctl_tag_in      (stage_tag),
      .slot_in         (stage_slot),
      .part_rst_n      (part_rst_n[p]),
      .ctl_req_valid   (part_ctl_valid[p]),
      .ctl_req_write   (part_ctl_write[p]),
      .ctl_req_addr    (part_ctl_addr[12*p +: 12]),
      .ctl_req_wdata   (part_ctl_wdata[32*p +: 32]),
      .ctl_req_tag     (part_ctl_tag[2*p +: 2]),
      .ctl_slot        (part_slot[15*p +: 15]),
      .evt_rsp_valid   (part_rsp_valid[p]),
      .evt_rsp_tag     (part_rsp_tag[2*p +: 2]),
      .evt_rsp_err     (part_rsp_err[p]),
      .evt_rsp_data    (part_rsp_data[32*p +: 32]),
      .evt_ue_pending  (part_ue_pending[p]),
      .evt_ovf_pending (part_ovf_pending[p]),
      .evt_fast_valid  (part_fast_valid[p]),
      .evt_fast_delta  (part_fast_delta[7*p +: 7]),
      .rsp_west        (rsp_west),
      .rsp_east        (rsp_chain[36*p +: 36]),
      .ue_pending      (stage_ue_pending[p]),
      .ovf_pending     (stage_ovf_pending[p]),
      .fast_valid      (stage_fast_valid[p]),
      .fast_delta      (stage_fast_delta[7*p +: 7])
    );
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  rsc_part u_part0 (
    .clk_core         (clk_core),
    .rst_core_n       (part_rst_n[0]),
    .bank_cmd_valid   (bank_cmd_valid[0*4 +: 4]),
    .bank_cmd_op      (bank_cmd_op[0*8 +: 8]),
    .bank_cmd_row     (bank_cmd_row[0*48 +: 48]),
    .bank_cmd_col     (bank_cmd_col[0*8 +: 8]),
    .bank_cmd_wdata   (bank_cmd_wdata[0*576 +: 576]),
    .bank_rd_valid    (bank_rd_valid[0*4 +: 4]),
    .bank_rd_data     (bank_rd_data[0*576 +: 576]),
    .llc_req_valid    (llc_req_valid[0]),
    .llc_req_ready    (llc_req_ready[0]),
    .llc_req_write    (llc_req_write[0]),
    .llc_req_bank     (llc_req_bank[0*2 +: 2]),
    .llc_req_row      (llc_req_row[0*12 +: 12]),
    .llc_req_col      (llc_req_col[0*2 +: 2]),
    .llc_req_tag      (llc_req_tag[0*6 +: 6]),
    .llc_req_wdata    (llc_req_wdata[0*144 +: 144]),
    .llc_rsp_valid    (llc_rsp_valid[0]),
    .llc_rsp_tag      (llc_rsp_tag[0*6 +: 6]),
    .llc_rsp_data     (llc_rsp_data[0*144 +: 144]),
    .llc_rpt_valid    (llc_rpt_valid[0]),
    .llc_rpt_bank     (llc_rpt_bank[0*2 +: 2]),
    .llc_rpt_row      (llc_rpt_row[0*12 +: 12]),
    .llc_rpt_half     (llc_rpt_half[0]),
    .llc_rpt_syndrome (llc_rpt_syndrome[0*8 +: 8]),
    .llc_rpt_fatal    (llc_rpt_fatal[0]),
    .ctl_req_valid    (part_ctl_valid[0]),
    .ctl_req_write    (part_ctl_write[0]),
    .ctl_req_addr     (part_ctl_addr[0*12 +: 12]),
    .ctl_req_wdata    (part_ctl_wdata[0*32 +: 32]),
    .ctl_req_tag      (part_ctl_tag[0*2 +: 2]),
    .ctl_slot         (part_slot[0*15 +: 15]),
    .evt_rsp_valid    (part_rsp_valid[0]),
    .evt_rsp_tag      (part_rsp_tag[0*2 +: 2]),
    .evt_rsp_err      (part_rsp_err[0]),
    .evt_rsp_data     (part_rsp_data[0*32 +: 32]),
    .evt_ue_pending   (part_ue_pending[0]),
    .evt_ovf_pending  (part_ovf_pending[0]),
    .evt_fast_valid   (part_fast_valid[0]),
    .evt_fast_delta   (part_fast_delta[0*7 +: 7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  rsc_part u_part1 (
    .clk_core         (clk_core),
    .rst_core_n       (part_rst_n[1]),
    .bank_cmd_valid   (bank_cmd_valid[1*4 +: 4]),
    .bank_cmd_op      (bank_cmd_op[1*8 +: 8]),
    .bank_cmd_row     (bank_cmd_row[1*48 +: 48]),
    .bank_cmd_col     (bank_cmd_col[1*8 +: 8]),
    .bank_cmd_wdata   (bank_cmd_wdata[1*576 +: 576]),
    .bank_rd_valid    (bank_rd_valid[1*4 +: 4]),
    .bank_rd_data     (bank_rd_data[1*576 +: 576]),
    .llc_req_valid    (llc_req_valid[1]),
    .llc_req_ready    (llc_req_ready[1]),
    .llc_req_write    (llc_req_write[1]),
    .llc_req_bank     (llc_req_bank[1*2 +: 2]),
    .llc_req_row      (llc_req_row[1*12 +: 12]),
    .llc_req_col      (llc_req_col[1*2 +: 2]),
    .llc_req_tag      (llc_req_tag[1*6 +: 6]),
    .llc_req_wdata    (llc_req_wdata[1*144 +: 144]),
    .llc_rsp_valid    (llc_rsp_valid[1]),
    .llc_rsp_tag      (llc_rsp_tag[1*6 +: 6]),
    .llc_rsp_data     (llc_rsp_data[1*144 +: 144]),
    .llc_rpt_valid    (llc_rpt_valid[1]),
    .llc_rpt_bank     (llc_rpt_bank[1*2 +: 2]),
    .llc_rpt_row      (llc_rpt_row[1*12 +: 12]),
    .llc_rpt_half     (llc_rpt_half[1]),
    .llc_rpt_syndrome (llc_rpt_syndrome[1*8 +: 8]),
    .llc_rpt_fatal    (llc_rpt_fatal[1]),
    .ctl_req_valid    (part_ctl_valid[1]),
    .ctl_req_write    (part_ctl_write[1]),
    .ctl_req_addr     (part_ctl_addr[1*12 +: 12]),
    .ctl_req_wdata    (part_ctl_wdata[1*32 +: 32]),
    .ctl_req_tag      (part_ctl_tag[1*2 +: 2]),
    .ctl_slot         (part_slot[1*15 +: 15]),
    .evt_rsp_valid    (part_rsp_valid[1]),
    .evt_rsp_tag      (part_rsp_tag[1*2 +: 2]),
    .evt_rsp_err      (part_rsp_err[1]),
    .evt_rsp_data     (part_rsp_data[1*32 +: 32]),
    .evt_ue_pending   (part_ue_pending[1]),
    .evt_ovf_pending  (part_ovf_pending[1]),
    .evt_fast_valid   (part_fast_valid[1]),
    .evt_fast_delta   (part_fast_delta[1*7 +: 7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  rsc_part u_part2 (
    .clk_core         (clk_core),
    .rst_core_n       (part_rst_n[2]),
    .bank_cmd_valid   (bank_cmd_valid[2*4 +: 4]),
    .bank_cmd_op      (bank_cmd_op[2*8 +: 8]),
    .bank_cmd_row     (bank_cmd_row[2*48 +: 48]),
    .bank_cmd_col     (bank_cmd_col[2*8 +: 8]),
    .bank_cmd_wdata   (bank_cmd_wdata[2*576 +: 576]),
    .bank_rd_valid    (bank_rd_valid[2*4 +: 4]),
    .bank_rd_data     (bank_rd_data[2*576 +: 576]),
    .llc_req_valid    (llc_req_valid[2]),
    .llc_req_ready    (llc_req_ready[2]),
    .llc_req_write    (llc_req_write[2]),
    .llc_req_bank     (llc_req_bank[2*2 +: 2]),
    .llc_req_row      (llc_req_row[2*12 +: 12]),
    .llc_req_col      (llc_req_col[2*2 +: 2]),
    .llc_req_tag      (llc_req_tag[2*6 +: 6]),
    .llc_req_wdata    (llc_req_wdata[2*144 +: 144]),
    .llc_rsp_valid    (llc_rsp_valid[2]),
    .llc_rsp_tag      (llc_rsp_tag[2*6 +: 6]),
    .llc_rsp_data     (llc_rsp_data[2*144 +: 144]),
    .llc_rpt_valid    (llc_rpt_valid[2]),
    .llc_rpt_bank     (llc_rpt_bank[2*2 +: 2]),
    .llc_rpt_row      (llc_rpt_row[2*12 +: 12]),
    .llc_rpt_half     (llc_rpt_half[2]),
    .llc_rpt_syndrome (llc_rpt_syndrome[2*8 +: 8]),
    .llc_rpt_fatal    (llc_rpt_fatal[2]),
    .ctl_req_valid    (part_ctl_valid[2]),
    .ctl_req_write    (part_ctl_write[2]),
    .ctl_req_addr     (part_ctl_addr[2*12 +: 12]),
    .ctl_req_wdata    (part_ctl_wdata[2*32 +: 32]),
    .ctl_req_tag      (part_ctl_tag[2*2 +: 2]),
    .ctl_slot         (part_slot[2*15 +: 15]),
    .evt_rsp_valid    (part_rsp_valid[2]),
    .evt_rsp_tag      (part_rsp_tag[2*2 +: 2]),
    .evt_rsp_err      (part_rsp_err[2]),
    .evt_rsp_data     (part_rsp_data[2*32 +: 32]),
    .evt_ue_pending   (part_ue_pending[2]),
    .evt_ovf_pending  (part_ovf_pending[2]),
    .evt_fast_valid   (part_fast_valid[2]),
    .evt_fast_delta   (part_fast_delta[2*7 +: 7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  rsc_part u_part3 (
    .clk_core         (clk_core),
    .rst_core_n       (part_rst_n[3]),
    .bank_cmd_valid   (bank_cmd_valid[3*4 +: 4]),
    .bank_cmd_op      (bank_cmd_op[3*8 +: 8]),
    .bank_cmd_row     (bank_cmd_row[3*48 +: 48]),
    .bank_cmd_col     (bank_cmd_col[3*8 +: 8]),
    .bank_cmd_wdata   (bank_cmd_wdata[3*576 +: 576]),
    .bank_rd_valid    (bank_rd_valid[3*4 +: 4]),
    .bank_rd_data     (bank_rd_data[3*576 +: 576]),
    .llc_req_valid    (llc_req_valid[3]),
    .llc_req_ready    (llc_req_ready[3]),
    .llc_req_write    (llc_req_write[3]),
    .llc_req_bank     (llc_req_bank[3*2 +: 2]),
    .llc_req_row      (llc_req_row[3*12 +: 12]),
    .llc_req_col      (llc_req_col[3*2 +: 2]),
    .llc_req_tag      (llc_req_tag[3*6 +: 6]),
    .llc_req_wdata    (llc_req_wdata[3*144 +: 144]),
    .llc_rsp_valid    (llc_rsp_valid[3]),
    .llc_rsp_tag      (llc_rsp_tag[3*6 +: 6]),
    .llc_rsp_data     (llc_rsp_data[3*144 +: 144]),
    .llc_rpt_valid    (llc_rpt_valid[3]),
    .llc_rpt_bank     (llc_rpt_bank[3*2 +: 2]),
    .llc_rpt_row      (llc_rpt_row[3*12 +: 12]),
    .llc_rpt_half     (llc_rpt_half[3]),
    .llc_rpt_syndrome (llc_rpt_syndrome[3*8 +: 8]),
    .llc_rpt_fatal    (llc_rpt_fatal[3]),
    .ctl_req_valid    (part_ctl_valid[3]),
    .ctl_req_write    (part_ctl_write[3]),
    .ctl_req_addr     (part_ctl_addr[3*12 +: 12]),
    .ctl_req_wdata    (part_ctl_wdata[3*32 +: 32]),
    .ctl_req_tag      (part_ctl_tag[3*2 +: 2]),
    .ctl_slot         (part_slot[3*15 +: 15]),
    .evt_rsp_valid    (part_rsp_valid[3]),
    .evt_rsp_tag      (part_rsp_tag[3*2 +: 2]),
    .evt_rsp_err      (part_rsp_err[3]),
    .evt_rsp_data     (part_rsp_data[3*32 +: 32]),
    .evt_ue_pending   (part_ue_pending[3]),
    .evt_ovf_pending  (part_ovf_pending[3]),
    .evt_fast_valid   (part_fast_valid[3]),
    .evt_fast_delta   (part_fast_delta[3*7 +: 7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  rsc_part u_part4 (
    .clk_core         (clk_core),
    .rst_core_n       (part_rst_n[4]),
    .bank_cmd_valid   (bank_cmd_valid[4*4 +: 4]),
    .bank_cmd_op      (bank_cmd_op[4*8 +: 8]),
    .bank_cmd_row     (bank_cmd_row[4*48 +: 48]),
    .bank_cmd_col     (bank_cmd_col[4*8 +: 8]),
    .bank_cmd_wdata   (bank_cmd_wdata[4*576 +: 576]),
    .bank_rd_valid    (bank_rd_valid[4*4 +: 4]),
    .bank_rd_data     (bank_rd_data[4*576 +: 576]),
    .llc_req_valid    (llc_req_valid[4]),
    .llc_req_ready    (llc_req_ready[4]),
    .llc_req_write    (llc_req_write[4]),
    .llc_req_bank     (llc_req_bank[4*2 +: 2]),
    .llc_req_row      (llc_req_row[4*12 +: 12]),
    .llc_req_col      (llc_req_col[4*2 +: 2]),
    .llc_req_tag      (llc_req_tag[4*6 +: 6]),
    .llc_req_wdata    (llc_req_wdata[4*144 +: 144]),
    .llc_rsp_valid    (llc_rsp_valid[4]),
    .llc_rsp_tag      (llc_rsp_tag[4*6 +: 6]),
    .llc_rsp_data     (llc_rsp_data[4*144 +: 144]),
    .llc_rpt_valid    (llc_rpt_valid[4]),
    .llc_rpt_bank     (llc_rpt_bank[4*2 +: 2]),
    .llc_rpt_row      (llc_rpt_row[4*12 +: 12]),
    .llc_rpt_half     (llc_rpt_half[4]),
    .llc_rpt_syndrome (llc_rpt_syndrome[4*8 +: 8]),
    .llc_rpt_fatal    (llc_rpt_fatal[4]),
    .ctl_req_valid    (part_ctl_valid[4]),
    .ctl_req_write    (part_ctl_write[4]),
    .ctl_req_addr     (part_ctl_addr[4*12 +: 12]),
    .ctl_req_wdata    (part_ctl_wdata[4*32 +: 32]),
    .ctl_req_tag      (part_ctl_tag[4*2 +: 2]),
    .ctl_slot         (part_slot[4*15 +: 15]),
    .evt_rsp_valid    (part_rsp_valid[4]),
    .evt_rsp_tag      (part_rsp_tag[4*2 +: 2]),
    .evt_rsp_err      (part_rsp_err[4]),
    .evt_rsp_data     (part_rsp_data[4*32 +: 32]),
    .evt_ue_pending   (part_ue_pending[4]),
    .evt_ovf_pending  (part_ovf_pending[4]),
    .evt_fast_valid   (part_fast_valid[4]),
    .evt_fast_delta   (part_fast_delta[4*7 +: 7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[4*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[4*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  rsc_part u_part5 (
    .clk_core         (clk_core),
    .rst_core_n       (part_rst_n[5]),
    .bank_cmd_valid   (bank_cmd_valid[5*4 +: 4]),
    .bank_cmd_op      (bank_cmd_op[5*8 +: 8]),
    .bank_cmd_row     (bank_cmd_row[5*48 +: 48]),
    .bank_cmd_col     (bank_cmd_col[5*8 +: 8]),
    .bank_cmd_wdata   (bank_cmd_wdata[5*576 +: 576]),
    .bank_rd_valid    (bank_rd_valid[5*4 +: 4]),
    .bank_rd_data     (bank_rd_data[5*576 +: 576]),
    .llc_req_valid    (llc_req_valid[5]),
    .llc_req_ready    (llc_req_ready[5]),
    .llc_req_write    (llc_req_write[5]),
    .llc_req_bank     (llc_req_bank[5*2 +: 2]),
    .llc_req_row      (llc_req_row[5*12 +: 12]),
    .llc_req_col      (llc_req_col[5*2 +: 2]),
    .llc_req_tag      (llc_req_tag[5*6 +: 6]),
    .llc_req_wdata    (llc_req_wdata[5*144 +: 144]),
    .llc_rsp_valid    (llc_rsp_valid[5]),
    .llc_rsp_tag      (llc_rsp_tag[5*6 +: 6]),
    .llc_rsp_data     (llc_rsp_data[5*144 +: 144]),
    .llc_rpt_valid    (llc_rpt_valid[5]),
    .llc_rpt_bank     (llc_rpt_bank[5*2 +: 2]),
    .llc_rpt_row      (llc_rpt_row[5*12 +: 12]),
    .llc_rpt_half     (llc_rpt_half[5]),
    .llc_rpt_syndrome (llc_rpt_syndrome[5*8 +: 8]),
    .llc_rpt_fatal    (llc_rpt_fatal[5]),
    .ctl_req_valid    (part_ctl_valid[5]),
    .ctl_req_write    (part_ctl_write[5]),
    .ctl_req_addr     (part_ctl_addr[5*12 +: 12]),
    .ctl_req_wdata    (part_ctl_wdata[5*32 +: 32]),
    .ctl_req_tag      (part_ctl_tag[5*2 +: 2]),
    .ctl_slot         (part_slot[5*15 +: 15]),
    .evt_rsp_valid    (part_rsp_valid[5]),
    .evt_rsp_tag      (part_rsp_tag[5*2 +: 2]),
    .evt_rsp_err      (part_rsp_err[5]),
    .evt_rsp_data     (part_rsp_data[5*32 +: 32]),
    .evt_ue_pending   (part_ue_pending[5]),
    .evt_ovf_pending  (part_ovf_pending[5]),
    .evt_fast_valid   (part_fast_valid[5]),
    .evt_fast_delta   (part_fast_delta[5*7 +: 7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[5*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  rsc_part u_part6 (
    .clk_core         (clk_core),
    .rst_core_n       (part_rst_n[6]),
    .bank_cmd_valid   (bank_cmd_valid[6*4 +: 4]),
    .bank_cmd_op      (bank_cmd_op[6*8 +: 8]),
    .bank_cmd_row     (bank_cmd_row[6*48 +: 48]),
    .bank_cmd_col     (bank_cmd_col[6*8 +: 8]),
    .bank_cmd_wdata   (bank_cmd_wdata[6*576 +: 576]),
    .bank_rd_valid    (bank_rd_valid[6*4 +: 4]),
    .bank_rd_data     (bank_rd_data[6*576 +: 576]),
    .llc_req_valid    (llc_req_valid[6]),
    .llc_req_ready    (llc_req_ready[6]),
    .llc_req_write    (llc_req_write[6]),
    .llc_req_bank     (llc_req_bank[6*2 +: 2]),
    .llc_req_row      (llc_req_row[6*12 +: 12]),
    .llc_req_col      (llc_req_col[6*2 +: 2]),
    .llc_req_tag      (llc_req_tag[6*6 +: 6]),
    .llc_req_wdata    (llc_req_wdata[6*144 +: 144]),
    .llc_rsp_valid    (llc_rsp_valid[6]),
    .llc_rsp_tag      (llc_rsp_tag[6*6 +: 6]),
    .llc_rsp_data     (llc_rsp_data[6*144 +: 144]),
    .llc_rpt_valid    (llc_rpt_valid[6]),
    .llc_rpt_bank     (llc_rpt_bank[6*2 +: 2]),
    .llc_rpt_row      (llc_rpt_row[6*12 +: 12]),
    .llc_rpt_half     (llc_rpt_half[6]),
    .llc_rpt_syndrome (llc_rpt_syndrome[6*8 +: 8]),
    .llc_rpt_fatal    (llc_rpt_fatal[6]),
    .ctl_req_valid    (part_ctl_valid[6]),
    .ctl_req_write    (part_ctl_write[6]),
    .ctl_req_addr     (part_ctl_addr[6*12 +: 12]),
    .ctl_req_wdata    (part_ctl_wdata[6*32 +: 32]),
    .ctl_req_tag      (part_ctl_tag[6*2 +: 2]),
    .ctl_slot         (part_slot[6*15 +: 15]),
    .evt_rsp_valid    (part_rsp_valid[6]),
    .evt_rsp_tag      (part_rsp_tag[6*2 +: 2]),
    .evt_rsp_err      (part_rsp_err[6]),
    .evt_rsp_data     (part_rsp_data[6*32 +: 32]),
    .evt_ue_pending   (part_ue_pending[6]),
    .evt_ovf_pending  (part_ovf_pending[6]),
    .evt_fast_valid   (part_fast_valid[6]),
    .evt_fast_delta   (part_fast_delta[6*7 +: 7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[6*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[6*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  rsc_part u_part7 (
    .clk_core         (clk_core),
    .rst_core_n       (part_rst_n[7]),
    .bank_cmd_valid   (bank_cmd_valid[7*4 +: 4]),
    .bank_cmd_op      (bank_cmd_op[7*8 +: 8]),
    .bank_cmd_row     (bank_cmd_row[7*48 +: 48]),
    .bank_cmd_col     (bank_cmd_col[7*8 +: 8]),
    .bank_cmd_wdata   (bank_cmd_wdata[7*576 +: 576]),
    .bank_rd_valid    (bank_rd_valid[7*4 +: 4]),
    .bank_rd_data     (bank_rd_data[7*576 +: 576]),
    .llc_req_valid    (llc_req_valid[7]),
    .llc_req_ready    (llc_req_ready[7]),
    .llc_req_write    (llc_req_write[7]),
    .llc_req_bank     (llc_req_bank[7*2 +: 2]),
    .llc_req_row      (llc_req_row[7*12 +: 12]),
    .llc_req_col      (llc_req_col[7*2 +: 2]),
    .llc_req_tag      (llc_req_tag[7*6 +: 6]),
    .llc_req_wdata    (llc_req_wdata[7*144 +: 144]),
    .llc_rsp_valid    (llc_rsp_valid[7]),
    .llc_rsp_tag      (llc_rsp_tag[7*6 +: 6]),
    .llc_rsp_data     (llc_rsp_data[7*144 +: 144]),
    .llc_rpt_valid    (llc_rpt_valid[7]),
    .llc_rpt_bank     (llc_rpt_bank[7*2 +: 2]),
    .llc_rpt_row      (llc_rpt_row[7*12 +: 12]),
    .llc_rpt_half     (llc_rpt_half[7]),
    .llc_rpt_syndrome (llc_rpt_syndrome[7*8 +: 8]),
    .llc_rpt_fatal    (llc_rpt_fatal[7]),
    .ctl_req_valid    (part_ctl_valid[7]),
    .ctl_req_write    (part_ctl_write[7]),
    .ctl_req_addr     (part_ctl_addr[7*12 +: 12]),
    .ctl_req_wdata    (part_ctl_wdata[7*32 +: 32]),
    .ctl_req_tag      (part_ctl_tag[7*2 +: 2]),
    .ctl_slot         (part_slot[7*15 +: 15]),
    .evt_rsp_valid    (part_rsp_valid[7]),
    .evt_rsp_tag      (part_rsp_tag[7*2 +: 2]),
    .evt_rsp_err      (part_rsp_err[7]),
    .evt_rsp_data     (part_rsp_data[7*32 +: 32]),
    .evt_ue_pending   (part_ue_pending[7]),
    .evt_ovf_pending  (part_ovf_pending[7]),
    .evt_fast_valid   (part_fast_valid[7]),
    .evt_fast_delta   (part_fast_delta[7*7 +: 7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[7*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  // Stitched after synthesis, so the top chains are open in the RTL.
  assign scan_out[PARTS*PART_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

endmodule
