// ============================================================================
// rsc_tb.sv : self-checking testbench of rsc_top
// ============================================================================

module rsc_tb;

  import rsc_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic          clk_core;
  logic          clk_cfg;
  logic          clk_ref;
  logic          rst_core_n;
  logic          rst_cfg_n;
  logic          rst_ref_n;

  logic [31:0]   bank_cmd_valid;
  logic [63:0]   bank_cmd_op;
  logic [383:0]  bank_cmd_row;
  logic [63:0]   bank_cmd_col;
  logic [4607:0] bank_cmd_wdata;
  logic [31:0]   bank_rd_valid;
  logic [4607:0] bank_rd_data;

  logic [7:0]    llc_req_valid;
  logic [7:0]    llc_req_ready;
  logic [7:0]    llc_req_write;
  logic [15:0]   llc_req_bank;
  logic [95:0]   llc_req_row;
  logic [15:0]   llc_req_col;
  logic [47:0]   llc_req_tag;
  logic [1151:0] llc_req_wdata;
  logic [7:0]    llc_rsp_valid;
  logic [47:0]   llc_rsp_tag;
  logic [1151:0] llc_rsp_data;
  logic [7:0]    llc_rpt_valid;
  logic [15:0]   llc_rpt_bank;
  logic [95:0]   llc_rpt_row;
  logic [7:0]    llc_rpt_half;
  logic [63:0]   llc_rpt_syndrome;
  logic [7:0]    llc_rpt_fatal;

  logic          cfg_awvalid;
  logic          cfg_awready;
  logic [15:0]   cfg_awaddr;
  logic          cfg_wvalid;
  logic          cfg_wready;
  logic [31:0]   cfg_wdata;
  logic          cfg_bvalid;
  logic          cfg_bready;
  logic [1:0]    cfg_bresp;
  logic          cfg_arvalid;
  logic          cfg_arready;
  logic [15:0]   cfg_araddr;
  logic          cfg_rvalid;
  logic          cfg_rready;
  logic [31:0]   cfg_rdata;
  logic [1:0]    cfg_rresp;
  logic          cfg_irq;

  logic [103:0]  scan_in;
  logic [103:0]  scan_out;

  // ==========================================================================
  // Design and models
  // ==========================================================================

  rsc_top dut (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .clk_ref          (clk_ref),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .rst_ref_n        (rst_ref_n),
    .bank_cmd_valid   (bank_cmd_valid),
    .bank_cmd_op      (bank_cmd_op),
    .bank_cmd_row     (bank_cmd_row),
    .bank_cmd_col     (bank_cmd_col),
    .bank_cmd_wdata   (bank_cmd_wdata),
    .bank_rd_valid    (bank_rd_valid),
    .bank_rd_data     (bank_rd_data),
    .llc_req_valid    (llc_req_valid),
    .llc_req_ready    (llc_req_ready),
    .llc_req_write    (llc_req_write),
    .llc_req_bank     (llc_req_bank),
    .llc_req_row      (llc_req_row),
    .llc_req_col      (llc_req_col),
    .llc_req_tag      (llc_req_tag),
    .llc_req_wdata    (llc_req_wdata),
    .llc_rsp_valid    (llc_rsp_valid),
    .llc_rsp_tag      (llc_rsp_tag),
    .llc_rsp_data     (llc_rsp_data),
    .llc_rpt_valid    (llc_rpt_valid),
    .llc_rpt_bank     (llc_rpt_bank),
    .llc_rpt_row      (llc_rpt_row),
    .llc_rpt_half     (llc_rpt_half),
    .llc_rpt_syndrome (llc_rpt_syndrome),
    .llc_rpt_fatal    (llc_rpt_fatal),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (cfg_wdata),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (cfg_araddr),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_irq          (cfg_irq),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  edram_model edram (
    .clk       (clk_core),
    .cmd_valid (bank_cmd_valid),
    .cmd_op    (bank_cmd_op),
    .cmd_row   (bank_cmd_row),
    .cmd_col   (bank_cmd_col),
    .cmd_wdata (bank_cmd_wdata),
    .rd_valid  (bank_rd_valid),
    .rd_data   (bank_rd_data)
  );

  axil_master axi (
    .clk     (clk_cfg),
    .rst_n   (rst_cfg_n),
    .awvalid (cfg_awvalid),
    .awready (cfg_awready),
    .awaddr  (cfg_awaddr),
    .wvalid  (cfg_wvalid),
    .wready  (cfg_wready),
    .wdata   (cfg_wdata),
    .bvalid  (cfg_bvalid),
    .bready  (cfg_bready),
    .bresp   (cfg_bresp),
    .arvalid (cfg_arvalid),
    .arready (cfg_arready),
    .araddr  (cfg_araddr),
    .rvalid  (cfg_rvalid),
    .rready  (cfg_rready),
    .rdata   (cfg_rdata),
    .rresp   (cfg_rresp)
  );

  assign scan_in = '0;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  test_name;
  int     seed;
  real    core_period_ns;
  real    ref_period_ns;
  real    watchdog_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    if (!$value$plusargs("ref_ns=%f", ref_period_ns))
      ref_period_ns = 10.0;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 400.0;
  end

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  // clk_cfg rises on every second rising edge of clk_core, in the same
  // process, so that both edges fall in one time step
  bit     core_running;
  longint core_edges;

  initial begin : core_clock
    real base_ns;
    clk_core     = 1'b0;
    clk_cfg      = 1'b0;
    core_running = 1'b1;
    core_edges   = 0;
    #0.1;
    base_ns = $realtime;
    forever begin
      real rise_ns;
      if (!core_running) begin
        wait (core_running);
        base_ns    = $realtime + core_period_ns / 2.0;
        core_edges = 0;
      end
      rise_ns = base_ns + core_edges * core_period_ns;
      if (rise_ns > $realtime)
        #(rise_ns - $realtime);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(rise_ns + core_period_ns / 2.0 - $realtime);
      clk_core   = 1'b0;
      core_edges = core_edges + 1;
    end
  end

  initial begin : ref_clock
    clk_ref = 1'b0;
    #3.7;
    forever begin
      #(ref_period_ns / 2.0);
      clk_ref = 1'b1;
      #(ref_period_ns / 2.0);
      clk_ref = 1'b0;
    end
  end

  // ==========================================================================
  // Common state
  // ==========================================================================

  localparam int  PARTS       = 8;
  localparam int  BANKS       = 32;
  localparam int  ROWS        = 4096;
  localparam longint NEVER    = 64'h3FFF_FFFF_FFFF_FFFF;

  // Loop bounds in the test processes are read from variables, so that the
  // compiler keeps the loops instead of copying their bodies
  int part_count = PARTS;
  int bank_count = BANKS;
  int unit       = 1;

  function automatic int bound(int value);
    return value * unit;
  endfunction

  longint cyc;
  int     errors;
  bit     judge_core;
  logic [15:0] core_low;
  bit          core_mid_low;
  logic [7:0]  core_taken_low;
  longint      core_taken_fall;
  logic [63:0] random_state;

  initial begin
    cyc             = 0;
    errors          = 0;
    judge_core      = 1'b0;
    core_low        = 16'hFFFF;
    core_mid_low    = 1'b1;
    core_taken_low  = 8'hFF;
    core_taken_fall = 0;
    random_state    = 64'h2545_F491_4F6C_DD1D;
  end

  always @(posedge clk_core)
    cyc <= cyc + 1;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string message);
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cyc, message);
    errors++;
    if (errors >= 40) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic wait_ns(real duration);
    #(duration);
    @(posedge clk_core);
  endtask

  // ==========================================================================
  // Time-base model
  // ==========================================================================

  // Register values as the bench has set them
  int     base_interval;
  int     pace_period;
  int     tb_slot;
  int     tb_accumulator;
  longint ref_reset_release_ps;
  longint ref_reset_assert_ps;

  // Last TIMEBASE_STATUS sample and the rates in force since
  bit          timebase_valid;
  logic [14:0] timebase_slot;
  longint      timebase_start_ps;
  longint      timebase_end_ps;
  longint      timebase_fast_ps;
  longint      timebase_slow_ps;

  initial begin
    timebase_valid       = 1'b0;
    timebase_slot        = '0;
    timebase_start_ps    = 0;
    timebase_end_ps      = 0;
    timebase_fast_ps     = 0;
    timebase_slow_ps     = 0;
    base_interval        = 6400;
    pace_period          = 225;
    tb_slot              = 0;
    tb_accumulator       = 0;
    ref_reset_release_ps = 0;
    ref_reset_assert_ps  = 0;
  end

  always @(posedge clk_ref) begin
    if (!rst_ref_n) begin
      tb_slot        <= 0;
      tb_accumulator <= 0;
    end
    else begin
      if (tb_accumulator + 4096 >= base_interval) begin
        tb_accumulator <= tb_accumulator + 4096 - base_interval;
        tb_slot        <= (tb_slot + 1) % 32768;
      end
      else
        tb_accumulator <= tb_accumulator + 4096;
    end
  end

  function automatic longint ref_slot_ps();
    return longint'(real'(base_interval) * ref_period_ns * 1000.0 / 4096.0);
  endfunction

  function automatic longint pace_slot_ps();
    return longint'(real'(pace_period) * core_period_ns * 1000.0 / 16.0);
  endfunction

  function automatic longint slot_ps_min();
    longint ref_ps;
    longint pace_ps;
    ref_ps  = ref_slot_ps();
    pace_ps = pace_slot_ps();
    return ref_ps < pace_ps ? ref_ps : pace_ps;
  endfunction

  function automatic longint slot_ps_max();
    longint ref_ps;
    longint pace_ps;
    ref_ps  = ref_slot_ps();
    pace_ps = pace_slot_ps();
    return ref_ps > pace_ps ? ref_ps : pace_ps;
  endfunction

  // One base interval and the refresh tolerance, from the slower of the two rates
  function automatic longint interval_ps();
    return 4096 * slot_ps_max();
  endfunction

  function automatic longint refresh_tolerance_ps();
    return 32 * slot_ps_max() + 300_000;
  endfunction

  // ==========================================================================
  // Class map and refresh model
  // ==========================================================================

  logic [1:0] class_now       [BANKS][ROWS];
  logic [1:0] class_prev      [BANKS][ROWS];
  longint     class_since     [BANKS][ROWS];
  longint     last_refresh_ps [BANKS][ROWS];
  longint     deadline_ps     [BANKS][ROWS];
  int         fast_count      [PARTS];

  // Walker tracking from the refresh commands
  bit          walk_valid   [BANKS];
  bit          round_valid  [BANKS];
  bit          round_sync   [BANKS];
  logic [14:0] walk_pos     [BANKS];
  longint      walk_cycle   [BANKS];
  bit          walk_lax     [BANKS];
  bit          rate_valid   [BANKS];
  logic [14:0] rate_pos     [BANKS];
  longint      rate_ps      [BANKS];
  longint      rate_hold_ps;
  logic [14:0] sync_slot;
  longint      refresh_count [BANKS];
  longint      skipped_rows  [BANKS];
  longint      walker_seen_ps [BANKS];
  longint      lag_slot_ps    [BANKS];
  longint      longest_gap_ps [BANKS];
  longint      first_refresh  [PARTS];

  // Unbroken runs of reports to one sub-bank, and the first refresh in the
  // walker's class word and in the word before it
  longint      flood_start [BANKS];
  longint      flood_last  [BANKS];
  longint      word_entry  [BANKS];
  longint      prior_entry [BANKS];

  // Longest refresh gap beyond the rows it spans, in slots
  real         lag_worst_slots;
  real         lag_peak_slots [BANKS];

  // Rows refreshed after their deadline
  int          late_rows;
  longint      late_worst_ps;
  int          late_worst_bank;
  int          late_worst_row;

  // Refresh log for the class-update measurement
  typedef struct packed {
    logic [11:0] row;
    longint      cycle;
  } refresh_event_t;

  bit             refresh_logging [BANKS];
  refresh_event_t refresh_log     [BANKS][$];

  // Recent refresh commands of each walker and the busy cycles of each
  // partition's bank pins, from which the backlog of a refresh is bounded
  localparam int RECENT      = 16;
  localparam int BUSY_CYCLES = 256;

  logic [11:0] recent_row   [BANKS][RECENT];
  longint      recent_cycle [BANKS][RECENT];
  longint      recent_count [BANKS];
  bit          part_busy    [PARTS][BUSY_CYCLES];

  typedef struct {
    int          bank;
    logic [11:0] row;
    longint      cycle;
  } backlog_check_t;

  bit             backlog_judged;
  backlog_check_t backlog_queue [$];
  int             backlog_checked;
  int             backlog_unjudged;
  int             backlog_lowest;
  int             backlog_highest;

  initial begin
    for (int bank = 0; bank < bank_count; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        class_now[bank][row]       = 2'd0;
        class_prev[bank][row]      = 2'd0;
        class_since[bank][row]     = 0;
        last_refresh_ps[bank][row] = 0;
        deadline_ps[bank][row]     = NEVER;
      end
      walk_valid[bank]      = 1'b0;
      round_valid[bank]     = 1'b0;
      round_sync[bank]      = 1'b0;
      walk_pos[bank]        = '0;
      walk_cycle[bank]      = 0;
      walk_lax[bank]        = 1'b0;
      rate_valid[bank]      = 1'b0;
      rate_pos[bank]        = '0;
      rate_ps[bank]         = 0;
      refresh_count[bank]   = 0;
      skipped_rows[bank]    = 0;
      walker_seen_ps[bank]  = 0;
      lag_slot_ps[bank]     = 0;
      longest_gap_ps[bank]  = 0;
      flood_start[bank]     = -1000;
      flood_last[bank]      = -1000;
      word_entry[bank]      = 0;
      prior_entry[bank]     = 0;
      lag_peak_slots[bank]  = 0.0;
      refresh_logging[bank] = 1'b0;
      recent_count[bank]    = 0;
    end
    for (int part = 0; part < part_count; part++) begin
      fast_count[part]    = 16384;
      first_refresh[part] = NEVER;
    end
    rate_hold_ps    = 0;
    sync_slot       = '0;
    lag_worst_slots = 0.0;
    late_rows       = 0;
    late_worst_ps   = 0;
    late_worst_bank = 0;
    late_worst_row  = 0;
    backlog_judged   = 1'b0;
    backlog_checked  = 0;
    backlog_unjudged = 0;
    backlog_lowest   = 4096;
    backlog_highest  = -1;
  end

  // A refresh request can wait long for its grant, so a refreshed row is
  // judged by the earliest cycle in which the walker can have decided on it
  function automatic bit may_be_due(int bank, logic [11:0] row, logic [2:0] round, longint earliest_decision);
    if (row_due(class_now[bank][row], round, row))
      return 1'b1;
    return earliest_decision < class_since[bank][row] && row_due(class_prev[bank][row], round, row);
  endfunction

  function automatic bit must_be_due(int bank, logic [11:0] row, logic [2:0] round, longint earliest_decision);
    if (!row_due(class_now[bank][row], round, row))
      return 1'b0;
    return earliest_decision >= class_since[bank][row] || row_due(class_prev[bank][row], round, row);
  endfunction

  // A walker whose class word is held off by reports to its sub-bank in
  // every cycle refreshes as 1x until the word arrives. It asks for a word
  // when it enters the word before, so the word can only be late when the
  // reports began by then and lasted until the decision, or nearly.
  function automatic bit late_word(int bank, longint earliest_decision, longint entry_before);
    return flood_last[bank] - flood_start[bank] >= 32 && flood_start[bank] <= entry_before &&
           flood_last[bank] + 8 >= earliest_decision;
  endfunction

  // New class of one row, with the first cycle whose decisions must see it
  function automatic void set_class(int bank, logic [11:0] row, logic [1:0] code, longint since);
    logic [1:0] old_code;
    int         part;
    part     = bank / 4;
    old_code = class_now[bank][row];
    if (code == old_code) begin
      if (since < class_since[bank][row])
        class_since[bank][row] = since;
      return;
    end
    class_prev[bank][row]  = old_code;
    class_now[bank][row]   = code;
    class_since[bank][row] = since;
    if (code == 2'd0)
      fast_count[part]++;
    if (old_code == 2'd0)
      fast_count[part]--;

    // Deadline follows the shorter interval at once and the longer one from the last refresh
    if (deadline_ps[bank][row] != NEVER) begin
      if (code < old_code) begin
        longint limit;
        limit = now_ps() + (interval_ps() << code) + refresh_tolerance_ps();
        if (limit < deadline_ps[bank][row])
          deadline_ps[bank][row] = limit;
      end
      else begin
        longint limit;
        limit = last_refresh_ps[bank][row] + (interval_ps() << code) + refresh_tolerance_ps();
        if (limit > deadline_ps[bank][row])
          deadline_ps[bank][row] = limit;
      end
    end
  endfunction

  function automatic void whole_bank_fast(int bank, longint since);
    for (int row = 0; row < ROWS; row++)
      set_class(bank, 12'(row), 2'd0, since);
  endfunction

  // Rates changed: deadlines move out to the longer interval
  function automatic void stretch_deadlines();
    for (int bank = 0; bank < bank_count; bank++)
      for (int row = 0; row < ROWS; row++)
        if (deadline_ps[bank][row] != NEVER) begin
          longint limit;
          limit = last_refresh_ps[bank][row] + (interval_ps() << class_now[bank][row]) + refresh_tolerance_ps();
          if (limit > deadline_ps[bank][row])
            deadline_ps[bank][row] = limit;
        end
  endfunction

  function automatic void extend_deadlines(longint extra_ps);
    for (int bank = 0; bank < bank_count; bank++)
      for (int row = 0; row < ROWS; row++)
        if (deadline_ps[bank][row] != NEVER)
          deadline_ps[bank][row] += extra_ps;
  endfunction

  // One row in every eight consecutive positions is due whatever its class,
  // so a walker that keeps pace refreshes a row at least every 15 slots
  function automatic void check_walkers();
    longint limit;
    limit = 32 * slot_ps_max() + 2_000_000;
    for (int bank = 0; bank < bank_count; bank++)
      if (now_ps() - walker_seen_ps[bank] > limit)
        fail($sformatf("sub-bank %0d walker has refreshed no row for %0.3f us", bank,
                       real'(now_ps() - walker_seen_ps[bank]) / 1.0e6));
  endfunction

  // Every row that was not refreshed within its interval
  function automatic void check_deadlines();
    longint now;
    int     late;
    now  = now_ps();
    late = 0;
    for (int bank = 0; bank < bank_count; bank++)
      for (int row = 0; row < ROWS; row++)
        if (deadline_ps[bank][row] < now) begin
          if (late < 4)
            fail($sformatf("sub-bank %0d row %0d class %0d not refreshed since %0.3f us",
                           bank, row, class_now[bank][row], real'(last_refresh_ps[bank][row]) / 1.0e6));
          late++;
        end
    if (late > 4)
      fail($sformatf("%0d rows in all missed their refresh interval", late));
  endfunction

  // ==========================================================================
  // Refresh commands
  // ==========================================================================

  function automatic void refresh_seen(int bank, logic [11:0] row);
    logic [14:0] position;
    longint      now;
    longint      previous_ps;
    longint      slot_ps;
    int          advance;

    now         = now_ps();
    previous_ps = walker_seen_ps[bank];
    slot_ps     = lag_slot_ps[bank] > slot_ps_max() ? lag_slot_ps[bank] : slot_ps_max();
    refresh_count[bank]++;
    walker_seen_ps[bank] = now;
    lag_slot_ps[bank]    = slot_ps_max();
    if (first_refresh[bank / 4] == NEVER)
      first_refresh[bank / 4] = cyc;
    if (refresh_logging[bank])
      refresh_log[bank].push_back('{row: row, cycle: cyc});
    recent_row[bank][recent_count[bank] % RECENT]   = row;
    recent_cycle[bank][recent_count[bank] % RECENT] = cyc;
    recent_count[bank]++;

    // Interval check. The longest gap is taken over 1x rows only, which are
    // due in every round.
    if (now - last_refresh_ps[bank][row] > longest_gap_ps[bank] && class_now[bank][row] == 2'd0)
      longest_gap_ps[bank] = now - last_refresh_ps[bank][row];
    if (now > deadline_ps[bank][row] && deadline_ps[bank][row] != NEVER)
      late_refresh(bank, row, now - deadline_ps[bank][row]);
    last_refresh_ps[bank][row] = now;
    deadline_ps[bank][row]     = now + (interval_ps() << class_now[bank][row]) + refresh_tolerance_ps();

    // Walk order
    if (!walk_valid[bank]) begin
      walk_valid[bank]  = 1'b1;
      walk_pos[bank]    = round_sync[bank] ? absolute_position(row) : {3'd0, row};
      round_valid[bank] = round_sync[bank];
      round_sync[bank]  = 1'b0;
      walk_cycle[bank]  = cyc;
      rate_valid[bank]  = 1'b0;
      return;
    end

    advance  = int'(row - walk_pos[bank][11:0]) & 12'hFFF;
    position = walk_pos[bank] + 15'(advance);
    if (round_sync[bank]) begin
      logic [14:0] absolute;
      absolute = absolute_position(row);
      if (round_valid[bank] && absolute != position)
        fail($sformatf("sub-bank %0d walker at slot %0d, TIMEBASE_STATUS gives %0d",
                       bank, position, absolute));
      if (!round_valid[bank]) begin
        position       = absolute;
        walk_pos[bank] = absolute - 15'(advance);
      end
      round_valid[bank] = 1'b1;
      round_sync[bank]  = 1'b0;
    end

    if (advance == 0 || advance > 16) begin
      if (!walk_lax[bank])
        fail($sformatf("sub-bank %0d walker went from row %0d to row %0d",
                       bank, walk_pos[bank][11:0], row));
    end
    else if (!walk_lax[bank]) begin
      for (int step = 1; step < advance; step++) begin
        logic [14:0] skipped;
        skipped = walk_pos[bank] + 15'(step);
        skipped_rows[bank]++;
        if (round_valid[bank] ? must_be_due(bank, skipped[11:0], skipped[14:12], walk_cycle[bank] - 1)
                              : (class_now[bank][skipped[11:0]] == 2'd0 &&
                                 walk_cycle[bank] - 1 >= class_since[bank][skipped[11:0]]))
          fail($sformatf("sub-bank %0d row %0d (class %0d, round %0d) skipped although due",
                         bank, skipped[11:0], class_now[bank][skipped[11:0]], skipped[14:12]));
      end
      if (round_valid[bank] && !may_be_due(bank, row, position[14:12], walk_cycle[bank] - 1) &&
          !late_word(bank, walk_cycle[bank] - 1, row[11:5] == walk_pos[bank][11:5] ? prior_entry[bank] : word_entry[bank]))
        fail($sformatf("sub-bank %0d row %0d (class %0d) refreshed in round %0d where it is not due",
                       bank, row, class_now[bank][row], position[14:12]));
      if (backlog_judged && round_valid[bank] && !may_be_due(bank, row, position[14:12], walk_cycle[bank] - 1))
        backlog_queue.push_back('{bank: bank, row: row, cycle: cyc});

      // A due row is refreshed within 16 slots of the slot count passing
      // it, so the time since the last refresh is bounded by the rows between
      // them. A slot lasts one or two clk_ref cycles around its mean.
      if (previous_ps >= rate_hold_ps) begin
        longint allowed;
        real    lag;
        lag = real'(now - previous_ps) / real'(slot_ps) - real'(advance);
        if (lag > lag_worst_slots)
          lag_worst_slots = lag;
        if (lag > lag_peak_slots[bank])
          lag_peak_slots[bank] = lag;
        allowed = longint'(advance + 16) * slot_ps + longint'(2000.0 * ref_period_ns) + 30_000;
        if (now - previous_ps > allowed)
          fail($sformatf("sub-bank %0d row %0d refreshed %0.3f us after row %0d, more than 16 slots behind the slot count",
                         bank, row, real'(now - previous_ps) / 1.0e6, walk_pos[bank][11:0]));
      end
    end

    // Progress against the time base. A new window starts at the previous
    // refresh, so that a walker catching up after a stall has its credit.
    if (now >= rate_hold_ps) begin
      if (!rate_valid[bank] || now - rate_ps[bank] > 512 * slot_ps_max()) begin
        if (rate_valid[bank])
          check_rate(bank, position, now);
        rate_valid[bank] = 1'b1;
        rate_pos[bank]   = previous_ps >= rate_hold_ps ? walk_pos[bank] : position;
        rate_ps[bank]    = previous_ps >= rate_hold_ps ? previous_ps : now;
      end
      else
        check_rate(bank, position, now);
    end
    else
      rate_valid[bank] = 1'b0;

    if (position[11:5] != walk_pos[bank][11:5]) begin
      prior_entry[bank] = word_entry[bank];
      word_entry[bank]  = cyc;
    end
    walk_pos[bank]   = position;
    walk_cycle[bank] = cyc;
  endfunction

  // The first few late rows are reported one by one and the rest in a sum
  function automatic void late_refresh(int bank, logic [11:0] row, longint late_ps);
    late_rows++;
    if (late_ps > late_worst_ps) begin
      late_worst_ps   = late_ps;
      late_worst_bank = bank;
      late_worst_row  = int'(row);
    end
    if (late_rows <= 4)
      fail($sformatf("sub-bank %0d row %0d class %0d refreshed %0.3f us after its deadline",
                     bank, row, class_now[bank][row], real'(late_ps) / 1.0e6));
  endfunction

  function automatic void check_rate(int bank, logic [14:0] position, longint now);
    longint moved;
    longint allowed;
    moved   = longint'(15'(position - rate_pos[bank]));
    allowed = (now - rate_ps[bank]) / slot_ps_min() + 40;
    if (moved > allowed)
      fail($sformatf("sub-bank %0d walker moved %0d rows in %0.3f us, ahead of the time base",
                     bank, moved, real'(now - rate_ps[bank]) / 1.0e6));
  endfunction

  // Walker position near the last TIMEBASE_STATUS sample
  function automatic logic [14:0] absolute_position(logic [11:0] row);
    int offset;
    offset = int'(row - sync_slot[11:0]) & 12'hFFF;
    if (offset >= 2048)
      offset -= 4096;
    return sync_slot + 15'(offset);
  endfunction

  // ==========================================================================
  // Backlog at a refresh of a row that is not due
  // ==========================================================================

  // The slot count that a partition's walkers see is read from the other
  // walkers of the partition. Walker k whose refresh of row r-1 is on the pins
  // in cycle c holds position r from then on, and once the slot count passes
  // r it decides on r at once. The scheduler issues a command in every cycle
  // while a request waits, so a cycle t+3 or later with no command of the
  // partition, before the refresh of r, shows that the slot count had not
  // passed r in cycle t. A refresh of a row that is not due on the pins in
  // cycle x was decided in cycle x-3 or earlier, and its backlog then was at
  // most r minus its row. The bound holds only for 1x rows of walker k.
  function automatic int slot_bound(int other, longint decision);
    longint      last;
    longint      from;
    logic [11:0] row;
    int          newest;
    int          index;

    newest = int'(recent_count[other]) - 1;
    index  = newest;
    while (index >= 0 && index > newest - RECENT && recent_cycle[other][index % RECENT] > decision + 1)
      index--;
    if (index < 0 || index <= newest - RECENT)
      return -1;
    row  = recent_row[other][index % RECENT];
    last = recent_cycle[other][index % RECENT];

    for (int step = 0; step < bound(4); step++) begin
      longint next_cycle;
      longint idle;
      row++;
      if (class_now[other][row] != 2'd0)
        return -1;
      next_cycle = NEVER;
      if (index < newest && recent_row[other][(index + 1) % RECENT] == row)
        next_cycle = recent_cycle[other][(index + 1) % RECENT];
      from = (last > decision ? last : decision) + 3;
      idle = NEVER;
      for (longint probe = from; probe < cyc && probe > cyc - BUSY_CYCLES; probe++)
        if (!part_busy[other / 4][probe % BUSY_CYCLES]) begin
          idle = probe;
          break;
        end
      if (idle < next_cycle)
        return int'(row);
      if (next_cycle == NEVER)
        return -1;
      index++;
      last = next_cycle;
    end
    return -1;
  endfunction

  // Judged once the other walkers have had time to show the slot count
  function automatic void backlog_checks();
    while (backlog_queue.size() > 0 && backlog_queue[0].cycle + 48 <= cyc) begin
      backlog_check_t check;
      int             part;
      int             backlog;
      check   = backlog_queue.pop_front();
      part    = check.bank / 4;
      backlog = -1;
      for (int other = 4 * part; other < 4 * part + 4; other++)
        if (other != check.bank) begin
          int slot_row;
          int distance;
          slot_row = slot_bound(other, check.cycle - 3);
          if (slot_row < 0)
            continue;
          distance = int'(12'(12'(slot_row) - check.row));
          if (backlog < 0 || distance < backlog)
            backlog = distance;
        end
      if (backlog < 0) begin
        backlog_unjudged++;
        continue;
      end
      backlog_checked++;
      if (backlog < backlog_lowest)
        backlog_lowest = backlog;
      if (backlog > backlog_highest)
        backlog_highest = backlog;
      if (backlog < 12)
        fail($sformatf("sub-bank %0d row %0d (class %0d, not due) refreshed at a backlog of at most %0d rows, expected 12 or more",
                       check.bank, check.row, class_now[check.bank][check.row], backlog));
    end
  endfunction

  // ==========================================================================
  // Demand, patrol and error state
  // ==========================================================================

  typedef struct {
    longint       accept_cycle;
    bit           write;
    logic [1:0]   bank;
    logic [11:0]  row;
    logic [1:0]   col;
    logic [5:0]   tag;
    logic [143:0] wdata;
    bit           lone;
    bit           drop;
  } request_t;

  typedef struct {
    longint       due;
    logic [5:0]   tag;
    logic [143:0] data;
    bit           valid;
  } response_t;

  typedef struct {
    longint      cycle;
    logic [1:0]  bank;
    logic [11:0] row;
    logic        half;
    logic [7:0]  syndrome;
    logic        fatal;
  } report_t;

  typedef struct {
    logic        source;
    logic [1:0]  bank;
    logic [11:0] row;
    logic [1:0]  col;
    logic        half;
    logic [7:0]  syndrome;
    longint      cycle;
  } error_event_t;

  localparam int LLC_IDLE     = 0;
  localparam int LLC_SATURATE = 1;
  localparam int LLC_RANDOM   = 2;
  localparam int LLC_LONE     = 3;

  request_t     pending        [PARTS][$];
  response_t    responses      [PARTS][$];
  request_t     directed       [PARTS][$];
  report_t      report_plan    [PARTS][$];
  error_event_t log_expect     [PARTS][$];
  error_event_t ue_expect      [PARTS][$];

  int           llc_mode       [PARTS];
  int           llc_load       [PARTS];
  int           write_percent;
  int           drop_permille;
  int           report_permille;
  int           fatal_permille;
  logic [5:0]   next_tag       [PARTS];
  bit           offering       [PARTS];
  request_t     offered        [PARTS];
  longint       lone_gap_until [PARTS];
  longint       demand_commands [PARTS];
  longint       accepted_count  [PARTS];
  longint       response_count  [PARTS];

  // Latency of requests that found nothing pending
  bit           latency_judged;
  longint       urgent_until;
  longint       lone_count;
  int           lone_max;
  longint       lone_histogram [8];

  // Patrol
  bit           patrol_enabled    [PARTS];
  longint       patrol_stop_after [PARTS];
  logic [15:0]  patrol_next       [PARTS];
  bit           patrol_busy       [PARTS];
  bit           patrol_cancelled  [PARTS];
  logic [15:0]  patrol_word       [PARTS];
  logic [143:0] patrol_fixed      [PARTS];
  longint       patrol_deadline   [PARTS];
  longint       patrol_reads      [PARTS];
  longint       patrol_writes     [PARTS];
  longint       patrol_cancels    [PARTS];
  longint       patrol_watch_cycle [PARTS];
  logic [15:0]  patrol_watch_word  [PARTS];
  longint       patrol_wb_cycle    [PARTS];
  longint       demand_write_cycle [PARTS];

  // Errors and registers
  int           corr_total     [PARTS];
  int           ue_total       [PARTS];
  bit           ue_strict;
  bit           cm_read_valid  [PARTS];
  logic [9:0]   cm_read_index  [PARTS];
  bit           cm_read_stale  [PARTS];
  longint       overflow_busy_until [BANKS];
  bit           overflow_status [PARTS][4];
  logic [31:0]  irq_enable;
  longint       irq_enable_ps;
  bit           irq_reported;
  longint       core_release_cycle;
  longint       core_release_ps;
  longint       core_fall_cycle;
  bit           ready_wait     [PARTS];
  bit           ready_before   [PARTS];
  int           ready_offset   [PARTS];
  longint       ready_fault_cycle [PARTS];
  bit           ready_fault_taken [PARTS];
  int           ready_reset_faults;
  int           ready_part_faults;
  int           ready_entries;

  initial begin
    for (int part = 0; part < part_count; part++) begin
      llc_mode[part]           = LLC_IDLE;
      llc_load[part]           = 0;
      next_tag[part]           = 6'(part * 8);
      offering[part]           = 1'b0;
      lone_gap_until[part]     = 0;
      demand_commands[part]    = 0;
      accepted_count[part]     = 0;
      response_count[part]     = 0;
      patrol_enabled[part]     = 1'b0;
      patrol_stop_after[part]  = 0;
      patrol_next[part]        = '0;
      patrol_busy[part]        = 1'b0;
      patrol_cancelled[part]   = 1'b0;
      patrol_word[part]        = '0;
      patrol_fixed[part]       = '0;
      patrol_deadline[part]    = 0;
      patrol_reads[part]       = 0;
      patrol_writes[part]      = 0;
      patrol_cancels[part]     = 0;
      patrol_watch_cycle[part] = -1;
      patrol_watch_word[part]  = '0;
      patrol_wb_cycle[part]    = 0;
      demand_write_cycle[part] = 0;
      corr_total[part]         = 0;
      ue_total[part]           = 0;
      cm_read_valid[part]      = 1'b0;
      cm_read_index[part]      = '0;
      cm_read_stale[part]      = 1'b0;
      ready_wait[part]         = 1'b0;
      ready_before[part]       = 1'b0;
      ready_offset[part]       = -1;
      ready_fault_cycle[part]  = -1;
      ready_fault_taken[part]  = 1'b0;
      for (int local_bank = 0; local_bank < bound(4); local_bank++)
        overflow_status[part][local_bank] = 1'b0;
    end
    for (int bank = 0; bank < bank_count; bank++)
      overflow_busy_until[bank] = 0;
    write_percent      = 50;
    drop_permille      = 0;
    report_permille    = 0;
    fatal_permille     = 0;
    latency_judged     = 1'b0;
    urgent_until       = 0;
    lone_count         = 0;
    lone_max           = 0;
    for (int index = 0; index < bound(8); index++)
      lone_histogram[index] = 0;
    ue_strict          = 1'b1;
    irq_enable         = '0;
    irq_enable_ps      = 0;
    irq_reported       = 1'b0;
    core_release_cycle = 0;
    core_release_ps    = 0;
    core_fall_cycle    = 0;
    ready_reset_faults = 0;
    ready_part_faults  = 0;
    ready_entries      = 0;
    llc_req_valid      = '0;
    llc_req_write      = '0;
    llc_req_bank       = '0;
    llc_req_row        = '0;
    llc_req_col        = '0;
    llc_req_tag        = '0;
    llc_req_wdata      = '0;
    llc_rpt_valid      = '0;
    llc_rpt_bank       = '0;
    llc_rpt_row        = '0;
    llc_rpt_half       = '0;
    llc_rpt_syndrome   = '0;
    llc_rpt_fatal      = '0;
    rst_core_n         = 1'b0;
    rst_cfg_n          = 1'b0;
    rst_ref_n          = 1'b0;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Random demand stays out of sub-bank 0 rows 0 to 1023, where the patrol walks
  function automatic request_t random_request(int part);
    request_t request;
    request.accept_cycle = 0;
    request.bank         = 2'(random_below(4));
    request.row          = 12'(random_below(4096));
    if (request.bank == 2'd0 && request.row < 12'd1024)
      request.row = request.row + 12'd1024 + 12'(random_below(2048));
    request.col   = 2'(random_below(4));
    request.write = random_below(100) < write_percent;
    request.tag   = next_tag[part];
    request.wdata = encode_word(random128());
    request.lone  = 1'b0;
    request.drop  = !request.write && random_below(1000) < drop_permille;
    next_tag[part]++;
    return request;
  endfunction

  function automatic request_t make_request(int part, bit write, int bank, int row, int col, logic [143:0] data);
    request_t request;
    request.accept_cycle = 0;
    request.write        = write;
    request.bank         = 2'(bank);
    request.row          = 12'(row);
    request.col          = 2'(col);
    request.tag          = next_tag[part];
    request.wdata        = data;
    request.lone         = 1'b0;
    request.drop         = 1'b0;
    next_tag[part]++;
    return request;
  endfunction

  // Reports are kept in cycle order
  function automatic void plan_report(int part, longint cycle, int bank, int row, bit half,
                                      logic [7:0] syndrome, bit fatal);
    report_t report;
    int      position;
    report.cycle    = cycle;
    report.bank     = 2'(bank);
    report.row      = 12'(row);
    report.half     = half;
    report.syndrome = syndrome;
    report.fatal    = fatal;
    position        = report_plan[part].size();
    while (position > 0 && report_plan[part][position - 1].cycle > cycle)
      position--;
    if (position > 0 && report_plan[part][position - 1].cycle == cycle)
      fail($sformatf("bench: two reports planned for partition %0d in cycle %0d", part, cycle));
    else
      report_plan[part].insert(position, report);
  endfunction

  function automatic bit report_slot_free(int part, longint cycle);
    foreach (report_plan[part][index])
      if (report_plan[part][index].cycle == cycle)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit patrol_allowed(int part);
    return patrol_enabled[part] || cyc <= patrol_stop_after[part];
  endfunction

  // ==========================================================================
  // Monitor of the core-side ports
  // ==========================================================================

  // The reset tasks change rst_core_n in the time step of a rising edge,
  // where the simulator may show the new level to the bench before the
  // design's flip-flops have taken the old one. The level at the falling edge
  // is the one that the flip-flops take at the next rising edge.
  always @(negedge clk_core)
    core_mid_low = !rst_core_n;

  always @(posedge clk_core) begin
    core_low       = {core_low[14:0], !rst_core_n};
    core_taken_low = {core_taken_low[6:0], core_mid_low};
    if (core_taken_low[0] && !core_taken_low[1])
      core_taken_fall = cyc;
    if (judge_core) begin
      if (core_low[0] && !core_low[1])
        core_reset_seen();
      if (!core_low[0] && core_low[1])
        core_release_seen();
      for (int part = 0; part < part_count; part++) begin
        part_busy[part][cyc % BUSY_CYCLES] = |bank_cmd_valid[4*part +: 4];
        if (ready_wait[part] && !core_low[0] && llc_req_ready[part] && !ready_before[part]) begin
          ready_offset[part] = int'(cyc - core_release_cycle);
          ready_wait[part]   = 1'b0;
        end
        ready_before[part] = llc_req_ready[part];
        monitor_partition(part);
      end
      if (core_taken_low[4] && !core_taken_low[3])
        ready_faults_report();
      backlog_checks();
      if (rst_cfg_n && irq_enable == '0 && cfg_irq && now_ps() - irq_enable_ps > 20_000 && !irq_reported) begin
        fail("cfg_irq high with IRQ_ENABLE at 0");
        irq_reported = 1'b1;
      end
    end
    for (int part = 0; part < part_count; part++) begin
      drive_requests(part);
      drive_reports(part);
    end
  end

  function automatic void core_reset_seen();
    core_fall_cycle = cyc;
    for (int part = 0; part < part_count; part++) begin
      pending[part].delete();
      responses[part].delete();
      log_expect[part].delete();
      ue_expect[part].delete();
      corr_total[part]        = 0;
      ue_total[part]          = 0;
      fast_count[part]        = 16384;
      patrol_enabled[part]    = 1'b0;
      patrol_stop_after[part] = cyc + 3;
      patrol_next[part]       = '0;
      patrol_busy[part]       = 1'b0;
      cm_read_valid[part]     = 1'b0;
      for (int local_bank = 0; local_bank < bound(4); local_bank++)
        overflow_status[part][local_bank] = 1'b0;
    end
    for (int bank = 0; bank < bank_count; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        class_now[bank][row]   = 2'd0;
        class_prev[bank][row]  = 2'd0;
        class_since[bank][row] = 0;
        deadline_ps[bank][row] = NEVER;
      end
      walk_valid[bank]  = 1'b0;
      round_valid[bank] = 1'b0;
      round_sync[bank]  = 1'b0;
      rate_valid[bank]  = 1'b0;
      overflow_busy_until[bank] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++)
      edram.drop_armed[bank] = 1'b0;
    timebase_valid = 1'b0;
  endfunction

  // eDRAM contents are not retained, so every row starts a fresh interval
  function automatic void core_release_seen();
    longint limit;
    core_release_cycle = cyc;
    core_release_ps    = now_ps();
    limit = now_ps() + interval_ps() + refresh_tolerance_ps() + longint'(300.0 * core_period_ns * 1000.0);
    for (int bank = 0; bank < bank_count; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        last_refresh_ps[bank][row] = now_ps();
        deadline_ps[bank][row]     = limit;
      end
      walker_seen_ps[bank] = now_ps();
    end
    for (int part = 0; part < part_count; part++) begin
      first_refresh[part] = NEVER;
      ready_wait[part]    = 1'b1;
    end
    rate_hold_ps = now_ps() + 2_000_000;
  endfunction

  // The synchronized core reset may pass register stages on its way to the
  // partitions, so the ports are held to it from this many cycles on
  localparam int RESET_REACH = 8;

  // Cycles from the fall of rst_core_n to the first reset cycle of a
  // partition's logic: its channel stage and its own reset register, and in
  // the west the repeater as well ("Friarbird-RSC specification", section 2.2)
  function automatic int reset_entry(int part);
    return part < 4 ? 3 : 2;
  endfunction

  // First cycle of each reset in which a partition's ready is high with its
  // logic in reset
  function automatic void ready_fault(int part);
    if (ready_fault_cycle[part] >= 0)
      return;
    ready_fault_cycle[part] = cyc;
    ready_fault_taken[part] = offering[part];
    ready_part_faults++;
  endfunction

  // One line per reset, once the last partition has left its check window;
  // the first few resets are reported one by one and the rest in a sum
  function automatic void ready_faults_report();
    string line;
    line = "";
    for (int part = 0; part < part_count; part++) begin
      longint first;
      string  taken;
      if (ready_fault_cycle[part] < 0)
        continue;
      first = core_taken_fall + longint'(reset_entry(part));
      taken = "";
      if (ready_fault_taken[part])
        taken = ", request accepted";
      if (line != "")
        line = {line, ","};
      line = {line, $sformatf(" partition %0d in cycle %0d (reset cycle %0d%s)", part, ready_fault_cycle[part],
                              ready_fault_cycle[part] - first + 1, taken)};
      ready_fault_cycle[part] = -1;
      ready_fault_taken[part] = 1'b0;
    end
    if (line == "")
      return;
    ready_reset_faults++;
    if (ready_reset_faults <= 12)
      fail($sformatf("rst_core_n low from cycle %0d, llc_req_ready high with the partition in reset:%s",
                     core_taken_fall, line));
  endfunction

  function automatic void monitor_partition(int part);
    logic [3:0] commands;
    bit         quiet;
    bit         ignore;

    quiet    = (core_low[0] && &core_low[RESET_REACH:0]) || (!core_low[0] && (core_low[1] || core_low[2]));
    ignore   = core_low[0] && !(&core_low[RESET_REACH:0]);
    commands = bank_cmd_valid[4*part +: 4];

    // Ready from reset
    if (&core_low[RESET_REACH+1:1] && llc_req_ready[part])
      fail($sformatf("partition %0d llc_req_ready high in or just after reset", part));

    // Ready from the partition's own reset entry
    if (core_taken_low[reset_entry(part)] && llc_req_ready[part])
      ready_fault(part);
    if (core_taken_low[reset_entry(part) - 1] && !core_taken_low[reset_entry(part)] && llc_req_ready[part] &&
        offering[part])
      ready_entries++;

    if ($countones(commands) > 1)
      fail($sformatf("partition %0d issued %0d bank commands in one cycle", part, $countones(commands)));

    if (quiet) begin
      if (commands != 4'd0)
        fail($sformatf("partition %0d bank command while in reset", part));
      if (llc_rsp_valid[part])
        fail($sformatf("partition %0d read response while in reset", part));
      offering_in_reset(part);
      return;
    end
    if (ignore) begin
      offering_in_reset(part);
      return;
    end

    // Bank commands
    for (int local_bank = 0; local_bank < bound(4); local_bank++)
      if (commands[local_bank])
        command_seen(part, local_bank);

    // Read responses
    response_check(part);

    // Reports on the pins
    if (llc_rpt_valid[part])
      report_seen(part, llc_rpt_bank[2*part +: 2], llc_rpt_row[12*part +: 12], llc_rpt_half[part],
                  llc_rpt_syndrome[8*part +: 8], llc_rpt_fatal[part]);

    // Request handshake
    if (offering[part] && llc_req_ready[part])
      request_accepted(part);

    patrol_timeouts(part);
    if (pending[part].size() > 0 && cyc - pending[part][0].accept_cycle > 4000) begin
      fail($sformatf("partition %0d request accepted in cycle %0d never issued", part,
                     pending[part][0].accept_cycle));
      pending[part].pop_front();
    end
  endfunction

  // A handshake while the partition is in reset is consumed and dropped
  function automatic void offering_in_reset(int part);
    if (offering[part] && llc_req_ready[part])
      offering[part] = 1'b0;
  endfunction

  function automatic void request_accepted(int part);
    request_t request;
    request              = offered[part];
    request.accept_cycle = cyc;
    request.lone         = latency_judged && pending[part].size() == 0 && cyc >= urgent_until &&
                           llc_mode[part] != LLC_SATURATE;
    if (request.drop) begin
      foreach (pending[part][index])
        if (!pending[part][index].write && pending[part][index].bank == request.bank &&
            pending[part][index].row == request.row && pending[part][index].col == request.col)
          request.drop = 1'b0;
      if (edram.drop_armed[4 * part + int'(request.bank)])
        request.drop = 1'b0;
      if (request.drop)
        edram.drop_next_read(4 * part + int'(request.bank), request.row, request.col);
    end
    pending[part].push_back(request);
    accepted_count[part]++;
    offering[part] = 1'b0;
    if (llc_mode[part] == LLC_LONE)
      lone_gap_until[part] = cyc + random_below(12);
  endfunction

  function automatic void command_seen(int part, int local_bank);
    int           bank;
    logic [1:0]   op;
    logic [11:0]  row;
    logic [1:0]   col;
    logic [143:0] data;
    logic [15:0]  word;

    bank = 4 * part + local_bank;
    op   = bank_cmd_op[2*bank +: 2];
    row  = bank_cmd_row[12*bank +: 12];
    col  = bank_cmd_col[2*bank +: 2];
    data = bank_cmd_wdata[144*bank +: 144];
    word = {2'(local_bank), row, col};

    case (op)
      OP_REFRESH:
        refresh_seen(bank, row);
      OP_READ:
        if (demand_head_is(part, 1'b0, word))
          demand_issued(part, bank);
        else if (patrol_allowed(part) && word == patrol_next[part])
          patrol_read(part, bank, row, col);
        else if (word == patrol_next[part])
          fail($sformatf("partition %0d patrol read of sub-bank %0d row %0d col %0d while the patrol is off",
                         part, local_bank, row, col));
        else
          fail($sformatf("partition %0d unexpected read of sub-bank %0d row %0d col %0d%s", part,
                         local_bank, row, col, head_text(part)));
      OP_WRITE:
        if (demand_head_is(part, 1'b1, word) && data == pending[part][0].wdata)
          demand_issued(part, bank);
        else if (patrol_busy[part] && word == patrol_word[part] && data == patrol_fixed[part]) begin
          if (patrol_cancelled[part])
            fail($sformatf("partition %0d patrol write-back after a demand write to the word", part));
          patrol_busy[part]     = 1'b0;
          patrol_wb_cycle[part] = cyc;
          patrol_writes[part]++;
        end
        else
          fail($sformatf("partition %0d unexpected write of sub-bank %0d row %0d col %0d%s", part,
                         local_bank, row, col, head_text(part)));
      default:
        fail($sformatf("partition %0d command code 3 on sub-bank %0d", part, local_bank));
    endcase
  endfunction

  function automatic bit demand_head_is(int part, bit write, logic [15:0] word);
    if (pending[part].size() == 0)
      return 1'b0;
    return pending[part][0].write == write &&
           {pending[part][0].bank, pending[part][0].row, pending[part][0].col} == word;
  endfunction

  function automatic string head_text(int part);
    if (pending[part].size() == 0)
      return ", no demand pending";
    return $sformatf(", demand head is %s sub-bank %0d row %0d col %0d",
                     pending[part][0].write ? "write" : "read", pending[part][0].bank,
                     pending[part][0].row, pending[part][0].col);
  endfunction

  function automatic void demand_issued(int part, int bank);
    request_t request;
    longint   latency;
    request = pending[part].pop_front();
    latency = cyc - request.accept_cycle;
    demand_commands[part]++;

    if (latency < 3)
      fail($sformatf("partition %0d demand command %0d cycles after acceptance", part, latency));
    if (request.lone) begin
      lone_count++;
      lone_histogram[latency > 7 ? 7 : latency]++;
      if (latency > lone_max)
        lone_max = int'(latency);
      if (latency > 4)
        fail($sformatf("partition %0d lone request took %0d cycles to its bank command", part, latency));
    end

    if (request.write) begin
      demand_write_cycle[part] = cyc;
      if (patrol_busy[part] && !patrol_cancelled[part] &&
          patrol_word[part] == {request.bank, request.row, request.col}) begin
        patrol_cancelled[part] = 1'b1;
        patrol_cancels[part]++;
      end
    end
    else
      responses[part].push_back('{due: cyc + 4, tag: request.tag,
                                  data: edram.peek(bank, request.row, request.col),
                                  valid: !request.drop});
  endfunction

  function automatic void response_check(int part);
    response_t expected;
    while (responses[part].size() > 0 && responses[part][0].due < cyc) begin
      fail("bench: response expectation passed over");
      void'(responses[part].pop_front());
    end
    if (responses[part].size() > 0 && responses[part][0].due == cyc) begin
      expected = responses[part].pop_front();
      if (!expected.valid) begin
        if (llc_rsp_valid[part])
          fail($sformatf("partition %0d response for a read whose data never came", part));
      end
      else if (!llc_rsp_valid[part])
        fail($sformatf("partition %0d read response tag %0d missing 4 cycles after its command",
                       part, expected.tag));
      else begin
        response_count[part]++;
        if (llc_rsp_tag[6*part +: 6] != expected.tag)
          fail($sformatf("partition %0d response tag %0d, expected %0d", part,
                         llc_rsp_tag[6*part +: 6], expected.tag));
        if (llc_rsp_data[144*part +: 144] != expected.data)
          fail($sformatf("partition %0d response data for tag %0d differs from the array", part,
                         expected.tag));
      end
    end
    else if (llc_rsp_valid[part])
      fail($sformatf("partition %0d read response with no read 4 cycles before", part));
  endfunction

  // ==========================================================================
  // Patrol
  // ==========================================================================

  // Class promotion of a patrol result is bounded from its read command
  localparam int PATROL_REPORT_BOUND = 64;

  function automatic void patrol_read(int part, int bank, logic [11:0] row, logic [1:0] col);
    logic [143:0] word;
    logic [71:0]  fixed  [2];
    logic [7:0]   syndrome [2];
    half_status_t status [2];
    int           local_bank;

    local_bank = bank % 4;
    if (patrol_busy[part] && !patrol_cancelled[part])
      fail($sformatf("partition %0d patrol read before the previous write-back", part));
    patrol_busy[part] = 1'b0;
    patrol_reads[part]++;
    patrol_next[part]++;

    if (patrol_watch_cycle[part] == -2 && patrol_watch_word[part] == {2'(local_bank), row, col})
      patrol_watch_cycle[part] = cyc;

    word = edram.peek(bank, row, col);
    for (int half = 0; half < bound(2); half++)
      status[half] = decode_half(word[72*half +: 72], fixed[half], syndrome[half]);

    if (status[0] == HALF_FATAL || status[1] == HALF_FATAL) begin
      int half;
      half = status[0] == HALF_FATAL ? 0 : 1;
      ue_expect[part].push_back('{source: 1'b1, bank: 2'(local_bank), row: row, col: col,
                                  half: 1'(half), syndrome: syndrome[half], cycle: cyc});
      ue_total[part]++;
      set_class(bank, row, 2'd0, cyc + PATROL_REPORT_BOUND);
      mark_stale(part, local_bank, row);
    end
    else if (status[0] == HALF_CORRECTED || status[1] == HALF_CORRECTED) begin
      for (int half = 0; half < bound(2); half++)
        if (status[half] == HALF_CORRECTED) begin
          log_expect[part].push_back('{source: 1'b1, bank: 2'(local_bank), row: row, col: 2'd0,
                                       half: 1'(half), syndrome: syndrome[half], cycle: cyc});
          corr_total[part]++;
        end
      set_class(bank, row, 2'd0, cyc + PATROL_REPORT_BOUND);
      mark_stale(part, local_bank, row);
      patrol_busy[part]      = 1'b1;
      patrol_cancelled[part] = 1'b0;
      patrol_word[part]      = {2'(local_bank), row, col};
      patrol_fixed[part]     = {fixed[1], fixed[0]};
      patrol_deadline[part]  = cyc + 100;
    end
  endfunction

  function automatic void patrol_timeouts(int part);
    if (patrol_busy[part] && cyc > patrol_deadline[part]) begin
      if (!patrol_cancelled[part])
        fail($sformatf("partition %0d patrol write-back of sub-bank %0d row %0d col %0d missing", part,
                       patrol_word[part][15:14], patrol_word[part][13:2], patrol_word[part][1:0]));
      patrol_busy[part] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Reports
  // ==========================================================================

  function automatic void mark_stale(int part, int local_bank, logic [11:0] row);
    if (cm_read_valid[part] && cm_read_index[part] == {2'(local_bank), row[11:5], row[4]})
      cm_read_stale[part] = 1'b1;
  endfunction

  function automatic void report_seen(int part, logic [1:0] local_bank, logic [11:0] row, logic half,
                                      logic [7:0] syndrome, logic fatal);
    int bank;
    bank = 4 * part + int'(local_bank);
    if (flood_last[bank] != cyc - 1)
      flood_start[bank] = cyc;
    flood_last[bank] = cyc;
    set_class(bank, row, 2'd0, cyc + 6);
    mark_stale(part, int'(local_bank), row);
    if (fatal) begin
      ue_expect[part].push_back('{source: 1'b0, bank: local_bank, row: row, col: 2'd0, half: half,
                                  syndrome: syndrome, cycle: cyc});
      ue_total[part]++;
    end
    else begin
      log_expect[part].push_back('{source: 1'b0, bank: local_bank, row: row, col: 2'd0, half: half,
                                   syndrome: syndrome, cycle: cyc});
      corr_total[part]++;
    end
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================

  function automatic void drive_requests(int part);
    if (!offering[part]) begin
      if (directed[part].size() > 0) begin
        if (directed[part][0].accept_cycle <= cyc + 1) begin
          offered[part]  = directed[part].pop_front();
          offering[part] = 1'b1;
        end
      end
      else
        case (llc_mode[part])
          LLC_SATURATE: begin
            offered[part]  = random_request(part);
            offering[part] = 1'b1;
          end
          LLC_RANDOM:
            if (random_below(100) < llc_load[part]) begin
              offered[part]  = random_request(part);
              offering[part] = 1'b1;
            end
          LLC_LONE:
            if (pending[part].size() == 0 && cyc >= lone_gap_until[part]) begin
              offered[part]  = random_request(part);
              offering[part] = 1'b1;
            end
          default: ;
        endcase
    end

    llc_req_valid[part]            <= offering[part];
    llc_req_write[part]            <= offered[part].write;
    llc_req_bank[2*part +: 2]      <= offered[part].bank;
    llc_req_row[12*part +: 12]     <= offered[part].row;
    llc_req_col[2*part +: 2]       <= offered[part].col;
    llc_req_tag[6*part +: 6]       <= offered[part].tag;
    llc_req_wdata[144*part +: 144] <= offered[part].wdata;
  endfunction

  function automatic void drive_reports(int part);
    bit      send;
    report_t report;
    send = 1'b0;
    while (report_plan[part].size() > 0 && report_plan[part][0].cycle <= cyc) begin
      fail($sformatf("bench: report for cycle %0d planned too late", report_plan[part][0].cycle));
      void'(report_plan[part].pop_front());
    end
    if (report_plan[part].size() > 0 && report_plan[part][0].cycle == cyc + 1) begin
      report = report_plan[part].pop_front();
      send   = 1'b1;
    end
    else if (report_permille > 0 && !core_low[0] && cyc > core_release_cycle + 300 &&
             random_below(1000) < report_permille) begin
      report.bank     = 2'(random_below(4));
      report.row      = 12'(random_below(4096));
      report.half     = 1'(random_below(2));
      report.syndrome = 8'(1 + random_below(255));
      report.fatal    = random_below(1000) < fatal_permille;
      send            = 1'b1;
    end
    llc_rpt_valid[part] <= send;
    if (send) begin
      llc_rpt_bank[2*part +: 2]     <= report.bank;
      llc_rpt_row[12*part +: 12]    <= report.row;
      llc_rpt_half[part]            <= report.half;
      llc_rpt_syndrome[8*part +: 8] <= report.syndrome;
      llc_rpt_fatal[part]           <= report.fatal;
    end
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  function automatic string resp_text(logic [1:0] resp);
    case (resp)
      RESP_OKAY:    return "OKAY";
      RESP_SLVERR:  return "SLVERR";
      RESP_ABORTED: return "no response";
      default:      return "EXOKAY";
    endcase
  endfunction

  // One process drives the AXI master, so that its tasks are expanded once
  bit          access_busy;
  longint      access_posted;
  longint      access_served;
  bit          access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [1:0]  access_resp;

  initial begin
    access_busy   = 1'b0;
    access_posted = 0;
    access_served = 0;
  end

  always begin : access_server
    wait (access_posted != access_served);
    if (access_write)
      axi.write(access_address, access_wdata, access_resp);
    else
      axi.read(access_address, access_rdata, access_resp);
    access_served = access_served + 1;
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [1:0] resp);
    while (access_busy)
      @(posedge clk_cfg);
    access_busy    = 1'b1;
    access_write   = write;
    access_address = address;
    access_wdata   = wdata;
    access_posted  = access_posted + 1;
    wait (access_served == access_posted);
    rdata       = access_rdata;
    resp        = access_resp;
    access_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data,
                          input logic [1:0] expected = RESP_OKAY);
    logic [1:0] resp;
    reg_access(1'b0, address, '0, data, resp);
    if (resp != expected)
      fail($sformatf("read of 0x%04h answered %s, expected %s", address, resp_text(resp),
                     resp_text(expected)));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [1:0] expected = RESP_OKAY);
    logic [1:0]  resp;
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused, resp);
    if (resp != expected)
      fail($sformatf("write of 0x%08h to 0x%04h answered %s, expected %s", data, address,
                     resp_text(resp), resp_text(expected)));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address,
                     data, value, mask));
  endtask

  // ==========================================================================
  // Time base
  // ==========================================================================

  // A core reset loads the time base only once the core side has seen the
  // end of the last time-base restart
  bit expect_timebase_load;
  bit restart_seen_done;

  initial begin
    expect_timebase_load = 1'b0;
    restart_seen_done    = 1'b0;
  end

  function automatic void rates_changed();
    if (slot_ps_min() < timebase_fast_ps)
      timebase_fast_ps = slot_ps_min();
    if (slot_ps_max() > timebase_slow_ps)
      timebase_slow_ps = slot_ps_max();
    stretch_deadlines();
  endfunction

  task automatic irq_enable_set(logic [31:0] value);
    reg_write(IRQ_ENABLE, value);
    irq_enable    = value;
    irq_enable_ps = now_ps();
  endtask

  task automatic set_base_interval(int value, int pace);
    reg_write(BASE_INTERVAL, 32'(value));
    base_interval = value;
    reg_write(PACE_PERIOD, 32'(pace));
    pace_period = pace;
    rates_changed();
  endtask

  // Pace period that matches the time base, in 16ths of a core cycle
  function automatic int matching_pace(int interval);
    return int'(real'(interval) * ref_period_ns * 16.0 / (4096.0 * core_period_ns) + 0.5);
  endfunction

  task automatic timebase_read(output logic [31:0] value, input bit take_rounds = 1'b0);
    longint      start_ps;
    longint      end_ps;
    int          model_start;
    int          model_end;
    logic [14:0] slot;

    start_ps    = now_ps();
    model_start = tb_slot;
    reg_read(TIMEBASE_STATUS, value);
    end_ps    = now_ps();
    model_end = tb_slot;
    slot      = value[14:0];

    // Advance since the previous sample
    if (timebase_valid && end_ps - timebase_start_ps < 6 * interval_ps()) begin
      longint moved;
      longint least;
      longint most;
      moved = longint'(15'(slot - timebase_slot));
      least = (start_ps - timebase_end_ps) / timebase_slow_ps - 3;
      most  = (end_ps - timebase_start_ps) / timebase_fast_ps + 3;
      if (moved < least || moved > most)
        fail($sformatf("TIMEBASE_STATUS moved %0d slots in %0.3f us, expected %0d to %0d", moved,
                       real'(end_ps - timebase_end_ps) / 1.0e6, least, most));
    end

    // Loaded from the time base after a core reset
    if (expect_timebase_load) begin
      if (15'(slot - 15'(model_start) + 15'd6) > 15'(model_end - model_start + 8))
        fail($sformatf("TIMEBASE_STATUS slot %0d after core reset, time base at %0d", slot, model_end));
      expect_timebase_load = 1'b0;
    end

    // Following or pacing
    if (rst_ref_n && now_ps() - ref_reset_release_ps > 3_000_000 && now_ps() - core_release_ps > 3_000_000 &&
        value[17:16] != 2'b01)
      fail($sformatf("TIMEBASE_STATUS 0x%08h with the time base running, expected following", value));
    if (!rst_ref_n && now_ps() - ref_reset_assert_ps > 2_000_000 && value[17:16] != 2'b10)
      fail($sformatf("TIMEBASE_STATUS 0x%08h with the time base in reset, expected pacing", value));

    if (rst_ref_n && rst_core_n && value[17:16] == 2'b01)
      restart_seen_done = 1'b1;
    timebase_valid    = 1'b1;
    timebase_slot     = slot;
    timebase_start_ps = start_ps;
    timebase_end_ps   = end_ps;
    timebase_fast_ps  = slot_ps_min();
    timebase_slow_ps  = slot_ps_max();
    sync_slot         = slot;
    if (take_rounds)
      for (int bank = 0; bank < bank_count; bank++)
        round_sync[bank] = 1'b1;
  endtask

  // ==========================================================================
  // Resets and clock pause
  // ==========================================================================

  task automatic core_reset_assert();
    @(posedge clk_core);
    rst_core_n <= 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    expect_timebase_load = rst_ref_n && restart_seen_done;
  endtask

  task automatic cfg_reset_assert();
    #0.3;
    rst_cfg_n     = 1'b0;
    pace_period   = 225;
    irq_enable    = '0;
    irq_enable_ps = now_ps();
    rates_changed();
  endtask

  task automatic cfg_reset_release();
    @(posedge clk_cfg);
    rst_cfg_n <= 1'b1;
  endtask

  task automatic ref_reset_assert();
    #0.37;
    rst_ref_n           = 1'b0;
    restart_seen_done   = 1'b0;
    ref_reset_assert_ps = now_ps();
    base_interval       = 6400;
    rates_changed();
  endtask

  task automatic ref_reset_release();
    @(posedge clk_ref);
    #1.3;
    rst_ref_n            = 1'b1;
    ref_reset_release_ps = now_ps();
  endtask

  // Stop clk_core with clk_ref running; the walkers then catch up at up to
  // four refreshes per slot per partition
  task automatic pause_core(real duration_ns);
    longint slots;
    longint catch_up_ps;
    @(posedge clk_core);
    #0.2;
    core_running = 1'b0;
    #(duration_ns);
    core_running = 1'b1;
    slots       = longint'(duration_ns * 1000.0) / slot_ps_min() + 1;
    catch_up_ps = 4 * slots * longint'(core_period_ns * 1000.0);
    extend_deadlines(longint'(duration_ns * 1000.0) + 2 * catch_up_ps + 1_000_000);
    rate_hold_ps = now_ps() + 2 * catch_up_ps + 2_000_000;
    urgent_until = cyc + 8 * slots + 2000;
    @(posedge clk_core);
  endtask

  // ==========================================================================
  // Partition registers
  // ==========================================================================

  task automatic wait_sweep_done();
    logic [31:0] data;
    for (int part = 0; part < part_count; part++) begin
      int tries;
      tries = 0;
      forever begin
        reg_read(part_address(part, PART_STATUS), data);
        if (data[0])
          break;
        tries++;
        if (tries > 40) begin
          fail($sformatf("partition %0d SWEEP_DONE not set after reset", part));
          break;
        end
        wait_cycles(32);
      end
    end
  endtask

  task automatic patrol_set(int part, bit enable, int interval = 0);
    if (interval != 0) begin
      reg_write(part_address(part, PATROL_INTERVAL), 32'(interval));
      reg_expect(part_address(part, PATROL_INTERVAL), 32'hFFFF, 32'(interval), "PATROL_INTERVAL");
    end
    if (enable)
      patrol_enabled[part] = 1'b1;
    reg_write(part_address(part, PATROL_CTRL), {31'd0, enable});
    if (!enable) begin
      patrol_enabled[part]    = 1'b0;
      patrol_stop_after[part] = cyc + 40;
    end
  endtask

  // Class-map half word of 16 rows from the model
  function automatic logic [31:0] class_half(int bank, int word, int half);
    logic [31:0] value;
    for (int index = 0; index < bound(16); index++)
      value[2*index +: 2] = class_now[bank][32 * word + 16 * half + index];
    return value;
  endfunction

  task automatic cm_write(int part, int local_bank, int word, int half, logic [31:0] data,
                          bit retry_busy = 1'b0);
    logic [1:0]  resp;
    logic [1:0]  expected;
    logic [31:0] unused;
    int          bank;
    int          tries;

    bank  = 4 * part + local_bank;
    tries = 0;
    forever begin
      reg_write(part_address(part, CM_INDEX), {22'd0, 2'(local_bank), 7'(word), 1'(half)});
      expected = (cm_read_valid[part] && cm_read_stale[part] &&
                  cm_read_index[part] == {2'(local_bank), 7'(word), 1'(half)}) ? RESP_SLVERR : RESP_OKAY;
      reg_access(1'b1, part_address(part, CM_DATA), data, unused, resp);
      if (resp == RESP_SLVERR && retry_busy && cyc < overflow_busy_until[bank] && tries < 20) begin
        tries++;
        wait_cycles(64);
        continue;
      end
      break;
    end
    if (resp != expected)
      fail($sformatf("CM_DATA write partition %0d sub-bank %0d word %0d half %0d answered %s, expected %s",
                     part, local_bank, word, half, resp_text(resp), resp_text(expected)));
    if (resp == RESP_OKAY)
      for (int index = 0; index < bound(16); index++)
        set_class(bank, 12'(32 * word + 16 * half + index), data[2*index +: 2], cyc);
  endtask

  task automatic cm_read(int part, int local_bank, int word, int half, bit check = 1'b1);
    logic [31:0] data;
    logic [1:0]  resp;
    int          bank;
    bank = 4 * part + local_bank;
    reg_write(part_address(part, CM_INDEX), {22'd0, 2'(local_bank), 7'(word), 1'(half)});
    reg_access(1'b0, part_address(part, CM_DATA), '0, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("CM_DATA read partition %0d sub-bank %0d word %0d half %0d answered %s", part,
                     local_bank, word, half, resp_text(resp)));
    else begin
      cm_read_valid[part] = 1'b1;
      cm_read_index[part] = {2'(local_bank), 7'(word), 1'(half)};
      cm_read_stale[part] = 1'b0;
      if (check && data != class_half(bank, word, half))
        fail($sformatf("CM_DATA partition %0d sub-bank %0d word %0d half %0d reads 0x%08h, expected 0x%08h",
                       part, local_bank, word, half, data, class_half(bank, word, half)));
    end
  endtask

  task automatic fast_count_check();
    for (int part = 0; part < part_count; part++)
      reg_expect(FAST_COUNT + 16'(4 * part), 32'h7FFF, 32'(fast_count[part]),
                 $sformatf("FAST_COUNT[%0d]", part));
  endtask

  task automatic ue_count_check();
    for (int part = 0; part < part_count; part++)
      reg_expect(UE_COUNT + 16'(4 * part), 32'hFFFF, 32'(ue_total[part]), $sformatf("UE_COUNT[%0d]", part));
  endtask

  // ==========================================================================
  // Error logs
  // ==========================================================================

  // Partition reads between the polls share the register path with the
  // fetches and shift their steps by various amounts
  task automatic ue_log_wait(int entries, int timeout_cycles);
    logic [31:0] data;
    longint      start;
    int          poll;
    logic [11:0] offsets [3] = '{PART_STATUS, LOG_BASE, CM_INDEX};
    start = cyc;
    poll  = 0;
    forever begin
      reg_read(UE_LOG_STATUS, data);
      if (int'(data[3:0]) >= entries)
        break;
      if (cyc - start > timeout_cycles) begin
        fail($sformatf("UE log holds %0d entries, expected %0d", data[3:0], entries));
        break;
      end
      for (int index = 0; index < bound(3); index++) begin
        reg_read(part_address(poll % PARTS, offsets[poll % 3]), data);
        poll++;
      end
    end
  endtask

  // Pops every UE log entry and matches it with the fatal reports of its partition
  task automatic ue_log_drain(int expected_entries);
    logic [31:0] status;
    logic [31:0] head;
    reg_read(UE_LOG_STATUS, status);
    if (expected_entries >= 0 && int'(status[3:0]) != expected_entries)
      fail($sformatf("UE_LOG_STATUS holds %0d entries, expected %0d", status[3:0], expected_entries));
    for (int entry = 0; entry < int'(status[3:0]); entry++) begin
      int part;
      bit found;
      reg_read(UE_LOG_HEAD, head);
      part  = int'(head[2:0]);
      found = 1'b0;
      while (ue_expect[part].size() > 0) begin
        error_event_t event_entry;
        event_entry = ue_expect[part].pop_front();
        if (head[3] == event_entry.source && head[5:4] == event_entry.bank && head[17:6] == event_entry.row &&
            head[19:18] == event_entry.col && head[20] == event_entry.half &&
            head[28:21] == event_entry.syndrome) begin
          found = 1'b1;
          break;
        end
        if (ue_strict) begin
          fail($sformatf("UE log entry 0x%08h of partition %0d, expected source %0d sub-bank %0d row %0d col %0d half %0d syndrome 0x%02h",
                         head, part, event_entry.source, event_entry.bank, event_entry.row, event_entry.col,
                         event_entry.half, event_entry.syndrome));
          found = 1'b1;
          break;
        end
      end
      if (!found)
        fail($sformatf("UE log entry 0x%08h matches no fatal report of partition %0d", head, part));
      reg_write(UE_LOG_POP, 32'd0);
    end
    reg_expect(UE_LOG_STATUS, 32'hF, 32'd0, "UE_LOG_STATUS after popping");
  endtask

  // Compares the newest correction log entries with the reports seen
  task automatic correction_log_check(int part, int newest);
    logic [31:0] data;
    int          total;
    int          first;
    logic [7:0]  first_stamp;
    longint      first_cycle;
    total = corr_total[part];
    reg_expect(part_address(part, CORR_COUNT), 32'hFFFF_FFFF, 32'(total), $sformatf("CORR_COUNT[%0d]", part));
    reg_expect(part_address(part, LOG_WPTR), 32'h1FF, {23'd0, total >= 256, 8'(total)},
               $sformatf("LOG_WPTR[%0d]", part));
    first = total - newest;
    if (first < 0)
      first = 0;
    if (total - first > 256)
      first = total - 256;
    for (int index = first; index < total; index++) begin
      error_event_t expected;
      bit           matched;
      reg_read(part_address(part, LOG_BASE + 12'(4 * (index % 256))), data);
      matched = 1'b0;
      // Neighbours may commit in either order when they arrive within a few cycles
      for (int near = index; near <= index + 1 && near < total; near++) begin
        expected = log_expect[part][near];
        if (data[31:30] == expected.bank && data[29:18] == expected.row && data[17] == expected.source &&
            data[16] == expected.half && data[15:8] == expected.syndrome &&
            (near == index || log_expect[part][near].cycle - log_expect[part][index].cycle < 24)) begin
          matched = 1'b1;
          if (near != index) begin
            log_expect[part][near]  = log_expect[part][index];
            log_expect[part][index] = expected;
          end
          break;
        end
      end
      if (!matched) begin
        expected = log_expect[part][index];
        fail($sformatf("partition %0d log entry %0d is 0x%08h, expected sub-bank %0d row %0d source %0d half %0d syndrome 0x%02h",
                       part, index, data, expected.bank, expected.row, expected.source, expected.half,
                       expected.syndrome));
      end

      // Time stamps count rounds from the first entry read, give or take the one in progress
      if (index == first) begin
        first_stamp = data[7:0];
        first_cycle = log_expect[part][index].cycle;
      end
      else begin
        real rounds;
        int  stamped;
        rounds  = real'(log_expect[part][index].cycle - first_cycle) * core_period_ns * 1000.0 /
                  real'(interval_ps());
        stamped = int'(8'(data[7:0] - first_stamp));
        if (real'(stamped) > rounds * real'(slot_ps_max()) / real'(slot_ps_min()) + 1.0 ||
            real'(stamped) < rounds - 1.0)
          fail($sformatf("partition %0d log entries %0d and %0d stamped %0d rounds apart, %0.2f rounds passed",
                         part, first, index, stamped, rounds));
      end
    end
  endtask

  // ==========================================================================
  // Start and finish
  // ==========================================================================

  task automatic release_resets();
    #100;
    ref_reset_release();
    #20;
    cfg_reset_release();
    wait_cycles(4);
    core_reset_release();
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (llc_req_ready != 8'hFF) begin
      @(posedge clk_core);
      waited++;
      if (waited > 64) begin
        fail($sformatf("llc_req_ready is 0x%02h 64 cycles after reset", llc_req_ready));
        break;
      end
    end
  endtask

  task automatic settle_after_reset();
    logic [31:0] value;
    wait_ready();
    wait_sweep_done();
    reg_expect(TOP_ID, 32'hFFFF_FFFF, TOP_ID_VALUE, "TOP_ID");
    timebase_read(value, 1'b1);
  endtask

  task automatic start_up();
    wait_cycles(12);
    judge_core = 1'b1;
    axi.judge  = 1'b1;
    release_resets();
    settle_after_reset();
  endtask

  task automatic quiesce();
    int waited;
    for (int part = 0; part < part_count; part++)
      llc_mode[part] = LLC_IDLE;
    report_permille = 0;
    waited = 0;
    forever begin
      bit busy;
      busy = 1'b0;
      for (int part = 0; part < part_count; part++)
        if (pending[part].size() > 0 || offering[part] || directed[part].size() > 0 ||
            report_plan[part].size() > 0 || responses[part].size() > 0)
          busy = 1'b1;
      if (!busy)
        break;
      @(posedge clk_core);
      waited++;
      if (waited > 5000) begin
        fail("traffic did not drain");
        break;
      end
    end
    wait_cycles(64);
  endtask

  task automatic finish_bench();
    quiesce();
    if (late_rows > 4)
      fail($sformatf("%0d refreshes in all came after their deadline, the latest %0.3f us late (sub-bank %0d row %0d)",
                     late_rows, real'(late_worst_ps) / 1.0e6, late_worst_bank, late_worst_row));
    check_deadlines();
    check_walkers();
    if (ready_reset_faults > 12)
      fail($sformatf("%0d core resets in all had llc_req_ready high with a partition in reset, %0d partitions in all",
                     ready_reset_faults, ready_part_faults));
    note($sformatf("requests %0d, responses %0d, patrol reads %0d, refreshes %0d, rows skipped %0d",
                   total(accepted_count), total(response_count), total(patrol_reads), sum_banks(refresh_count),
                   sum_banks(skipped_rows)));
    note($sformatf("longest AXI access %0d cfg cycles", axi.longest_access));
    note($sformatf("longest refresh gap %0.1f slots beyond the rows it spans", lag_worst_slots));
    errors += axi.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic longint total(longint values [PARTS]);
    longint sum;
    sum = 0;
    for (int part = 0; part < part_count; part++)
      sum += values[part];
    return sum;
  endfunction

  function automatic longint sum_banks(longint values [BANKS]);
    longint sum;
    sum = 0;
    for (int bank = 0; bank < bank_count; bank++)
      sum += values[bank];
    return sum;
  endfunction

  function automatic longint refreshes_of(int part);
    return refresh_count[4*part] + refresh_count[4*part+1] + refresh_count[4*part+2] + refresh_count[4*part+3];
  endfunction

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  // Every row that the walkers visit in the window is at 4x. Loading the whole
  // class map over AXI would take far longer than the run, so only the words
  // ahead of the walkers are loaded, far enough ahead to finish in time.
  task automatic test_workload();
    logic [31:0] status;
    int          window;
    longint      start_cycle;
    longint      end_cycle;
    longint      cost_start;
    real         slot_cycles;
    real         write_cycles;
    int          rows_needed;
    int          words;
    int          lead_rows;
    int          first_word;
    int          first_row;
    int          ahead;
    longint      demand_before  [PARTS];
    longint      refresh_before [PARTS];
    longint      patrol_before  [PARTS];
    real         lowest;
    real         start_ns;

    if (!$value$plusargs("window=%d", window))
      window = 5000;
    start_up();
    for (int part = 0; part < part_count; part++)
      patrol_set(part, 1'b1);
    for (int part = 0; part < part_count; part++)
      reg_expect(part_address(part, PATROL_INTERVAL), 32'hFFFF, 32'd64, "PATROL_INTERVAL reset value");
    write_percent = 50;
    for (int part = 0; part < part_count; part++)
      llc_mode[part] = LLC_SATURATE;

    // Cost of one class-map write
    timebase_read(status, 1'b1);
    cost_start = cyc;
    for (int index = 0; index < bound(8); index++)
      cm_write(index, 0, (status[11:5] + 64 + index) % 128, 0, 32'h0000_0000);
    // The load must end before the walkers come within two words of the region
    write_cycles = real'(cyc - cost_start) / 8.0;
    slot_cycles  = real'(ref_slot_ps()) / (core_period_ns * 1000.0);
    rows_needed  = int'(real'(window) / slot_cycles) + 64;
    words        = (rows_needed + 31) / 32;
    lead_rows    = int'(1.05 * real'(words * 64) * write_cycles / slot_cycles) + 96;
    if (lead_rows + words * 32 > 4090)
      fail($sformatf("bench: class-map load of %0d words at %0.1f cycles a write cannot stay ahead of the walkers",
                     words, write_cycles));
    timebase_read(status);
    first_word = ((int'(status[11:0]) + lead_rows) / 32 + 1) % 128;
    first_row  = first_word * 32;
    note($sformatf("loading rows %0d to %0d of every sub-bank at 4x, %0.1f cycles a write",
                   first_row, (first_row + words * 32 - 1) % 4096, write_cycles));

    // Profile load in walking order
    for (int word = 0; word < words; word++)
      for (int part = 0; part < part_count; part++)
        for (int local_bank = 0; local_bank < bound(4); local_bank++)
          for (int half = 0; half < bound(2); half++)
            cm_write(part, local_bank, (first_word + word) % 128, half, 32'hAAAA_AAAA);

    // The prefetch of the first word must come after its load
    timebase_read(status);
    ahead = (first_row - int'(status[11:0])) & 12'hFFF;
    if (ahead < 64 || ahead > 4000)
      fail($sformatf("bench: walkers at row %0d reached the loaded rows before the load ended", status[11:0]));
    wait_ns(real'(ahead + 32) * real'(ref_slot_ps()) / 1000.0);

    // Measurement window
    start_cycle = cyc;
    start_ns    = $realtime;
    for (int part = 0; part < part_count; part++) begin
      demand_before[part]  = demand_commands[part];
      refresh_before[part] = refreshes_of(part);
      patrol_before[part]  = patrol_reads[part] + patrol_writes[part];
    end
    wait_cycles(window);
    end_cycle = cyc;
    timebase_read(status);
    if (((int'(status[11:0]) - first_row) & 12'hFFF) > words * 32 - 8)
      fail("bench: walkers left the loaded rows inside the window");

    lowest = 1.0;
    for (int part = 0; part < part_count; part++) begin
      real demand_rate;
      real refresh_rate;
      real patrol_rate;
      demand_rate  = real'(demand_commands[part] - demand_before[part]) / real'(end_cycle - start_cycle);
      refresh_rate = real'(refreshes_of(part) - refresh_before[part]) / real'(end_cycle - start_cycle);
      patrol_rate  = real'(patrol_reads[part] + patrol_writes[part] - patrol_before[part]) /
                     real'(end_cycle - start_cycle);
      note($sformatf("partition %0d demand %0.4f refresh %0.4f patrol %0.4f per cycle", part, demand_rate,
                     refresh_rate, patrol_rate));
      if (demand_rate < lowest)
        lowest = demand_rate;
      if (refresh_rate < 0.060 || refresh_rate > 0.082)
        fail($sformatf("partition %0d refresh rate %0.4f, expected 0.071 with every row at 4x", part,
                       refresh_rate));
      if (patrol_rate < 0.0140 || patrol_rate > 0.0175)
        fail($sformatf("partition %0d patrol rate %0.4f, expected 1 in 64", part, patrol_rate));
    end
    $display("FIGURE demand_rate %0.4f", lowest);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (lowest < 0.85)
      fail($sformatf("lowest demand rate %0.4f is below 0.85", lowest));

    quiesce();
    fast_count_check();
    finish_bench();
  endtask

  // ==========================================================================
  // Test: demand latency
  // ==========================================================================

  // A base interval of 4096 at 100 MHz puts a refresh on every partition
  // every 2.3 cycles, and four partitions patrol at the fastest interval
  task automatic test_latency();
    int     length;
    longint start_cycle;
    longint patrol_before [PARTS];

    if (!$value$plusargs("cycles=%d", length))
      length = 20000;
    start_up();
    set_base_interval(4096, matching_pace(4096));
    for (int part = 0; part < part_count; part++) begin
      for (int index = 20; index < 400; index += 37)
        edram.flip(4 * part, 12'(index / 4), 2'(index % 4), (index * 5 + part) % 144);
      patrol_set(part, 1'b1, part < 4 ? 16 : 64);
    end

    latency_judged = 1'b1;
    write_percent  = 50;
    for (int part = 0; part < part_count; part++)
      llc_mode[part] = LLC_LONE;
    start_cycle = cyc;
    for (int part = 0; part < part_count; part++)
      patrol_before[part] = patrol_reads[part];
    wait_cycles(length);
    latency_judged = 1'b0;

    for (int part = 0; part < part_count; part++) begin
      longint expected;
      longint seen;
      expected = (cyc - start_cycle) / (part < 4 ? 16 : 64);
      seen     = patrol_reads[part] - patrol_before[part];
      if (seen < expected * 9 / 10 || seen > expected + 2)
        fail($sformatf("partition %0d made %0d patrol reads in %0d cycles, expected %0d", part, seen,
                       cyc - start_cycle, expected));
    end
    note($sformatf("lone requests %0d: %0d in 3 cycles, %0d in 4 cycles", lone_count, lone_histogram[3],
                   lone_histogram[4]));
    if (lone_count < 1000)
      fail($sformatf("bench: only %0d lone requests measured", lone_count));
    $display("FIGURE demand_latency_cycles %0d", lone_max);

    quiesce();
    for (int part = 0; part < part_count; part++)
      correction_log_check(part, 4);
    finish_bench();
  endtask

  // ==========================================================================
  // Test: each reset alone in mid-traffic
  // ==========================================================================

  task automatic test_resets();
    logic [31:0] value;
    logic [1:0]  resp;

    start_up();
    for (int part = 0; part < part_count; part++) begin
      patrol_set(part, 1'b1);
      llc_mode[part] = LLC_RANDOM;
      llc_load[part] = 40;
    end
    drop_permille   = 20;
    report_permille = 2;
    for (int part = 0; part < part_count; part++)
      cm_write(part, part % 4, 20 + 9 * part, part % 2, 32'h5555_5555);
    wait_cycles(2000);
    timebase_read(value, 1'b1);

    // rst_ref_n alone
    note("rst_ref_n alone");
    ref_reset_assert();
    wait_ns(500.0);
    reg_read(BASE_INTERVAL, value, RESP_SLVERR);
    reg_write(BASE_INTERVAL, 32'd5000, RESP_SLVERR);
    wait_ns(2000.0);
    timebase_read(value);
    ref_reset_release();
    directed[2].push_back(make_request(2, 1'b0, 1, 1500, 2, '0));
    reg_access(1'b0, BASE_INTERVAL, '0, value, resp);
    if (resp == RESP_OKAY && value[15:0] != 16'd6400)
      fail($sformatf("BASE_INTERVAL reads %0d at the end of rst_ref_n", value[15:0]));
    if (resp != RESP_OKAY && resp != RESP_SLVERR)
      fail("BASE_INTERVAL access in the first cycle after rst_ref_n got no response");
    wait_ns(4000.0);
    timebase_read(value);
    reg_expect(BASE_INTERVAL, 32'hFFFF, 32'd6400, "BASE_INTERVAL after rst_ref_n");

    // Short pulse, then a write is taken
    ref_reset_assert();
    #30;
    ref_reset_release();
    wait_ns(1000.0);
    reg_write(BASE_INTERVAL, 32'd6000);
    base_interval = 6000;
    reg_write(PACE_PERIOD, 32'(matching_pace(6000)));
    pace_period = matching_pace(6000);
    rates_changed();
    reg_expect(BASE_INTERVAL, 32'hFFFF, 32'd6000, "BASE_INTERVAL");

    // A write in progress when the time base enters reset
    fork
      reg_write(BASE_INTERVAL, 32'd5000, RESP_SLVERR);
      begin
        wait_cycles(6);
        ref_reset_assert();
        wait_ns(200.0);
        ref_reset_release();
      end
    join
    wait_ns(1000.0);
    reg_expect(BASE_INTERVAL, 32'hFFFF, 32'd6400, "BASE_INTERVAL after an interrupted write");
    set_base_interval(6000, matching_pace(6000));
    wait_ns(3000.0);
    timebase_read(value);

    // rst_cfg_n alone
    note("rst_cfg_n alone");
    irq_enable_set(32'h0000_FF03);
    fork
      begin
        logic [31:0] lost;
        reg_access(1'b0, part_address(3, CM_DATA), '0, lost, resp);
        if (resp != RESP_ABORTED)
          fail("access cut by rst_cfg_n got a response");
      end
      begin
        wait_cycles(9);
        cfg_reset_assert();
      end
    join
    axi.probe_in_reset(TOP_ID, 3);
    wait_cycles(100);
    cfg_reset_release();
    directed[5].push_back(make_request(5, 1'b0, 2, 2500, 1, '0));
    reg_access(1'b0, FAST_COUNT + 16'(4 * 3), '0, value, resp);
    if (resp != RESP_OKAY || value[14:0] != 15'(fast_count[3]))
      fail($sformatf("FAST_COUNT[3] in the first cycle after rst_cfg_n: %s 0x%08h, expected %0d",
                     resp_text(resp), value, fast_count[3]));
    reg_expect(BASE_INTERVAL, 32'hFFFF, 32'd6000, "BASE_INTERVAL after rst_cfg_n");
    reg_expect(PACE_PERIOD, 32'hFFF, 32'd225, "PACE_PERIOD after rst_cfg_n");
    reg_expect(IRQ_ENABLE, 32'h0000_FF03, 32'd0, "IRQ_ENABLE after rst_cfg_n");
    reg_write(PACE_PERIOD, 32'(matching_pace(6000)));
    pace_period = matching_pace(6000);
    rates_changed();
    wait_ns(2000.0);
    timebase_read(value);

    // rst_core_n alone; requests and reports keep coming during reset
    note("rst_core_n alone");
    core_reset_assert();
    wait_cycles(5);
    for (int part = 0; part < part_count; part++)
      plan_report(part, cyc + 4 + part, part % 4, 100 * part, 1'b0, 8'h13, part == 5);
    reg_read(part_address(1, PART_STATUS), value, RESP_SLVERR);
    reg_read(TIMEBASE_STATUS, value, RESP_SLVERR);
    reg_read(FAST_COUNT, value, RESP_SLVERR);
    reg_expect(TOP_ID, 32'hFFFF_FFFF, TOP_ID_VALUE, "TOP_ID during core reset");
    reg_expect(BASE_INTERVAL, 32'hFFFF, 32'd6000, "BASE_INTERVAL during core reset");
    for (int part = 0; part < part_count; part++)
      directed[part].push_back(make_request(part, part % 2, (part + 1) % 4, 2000 + part, part % 4,
                                            encode_word(random128())));
    core_reset_release();
    reg_access(1'b0, part_address(2, PART_STATUS), '0, value, resp);
    if (resp == RESP_OKAY && value[0])
      fail("PART_STATUS shows SWEEP_DONE in the first cycle after rst_core_n");
    settle_after_reset();
    fast_count_check();
    ue_count_check();
    for (int part = 0; part < part_count; part++) begin
      reg_expect(part_address(part, PATROL_CTRL), 32'h1, 32'd0, "PATROL_CTRL after rst_core_n");
      reg_expect(part_address(part, CORR_COUNT), 32'hFFFF_FFFF, 32'(corr_total[part]), "CORR_COUNT after rst_core_n");
      reg_expect(part_address(part, UE_TOTAL), 32'hFFFF, 32'(ue_total[part]), "UE_TOTAL after rst_core_n");
      cm_read(part, part % 4, 20 + 9 * part, part % 2);
    end
    for (int part = 0; part < part_count; part++)
      patrol_set(part, 1'b1);
    wait_cycles(2000);
    timebase_read(value, 1'b1);

    // rst_ref_n released after rst_core_n
    note("rst_core_n and rst_ref_n, core released first");
    ref_reset_assert();
    core_reset_assert();
    wait_cycles(40);
    core_reset_release();
    wait_ready();
    wait_sweep_done();
    timebase_read(value, 1'b1);
    wait_ns(2000.0);
    timebase_read(value);
    ref_reset_release();
    wait_ns(3000.0);
    timebase_read(value);
    wait_ns(3000.0);
    timebase_read(value);
    for (int part = 0; part < part_count; part++)
      patrol_set(part, 1'b1);

    // clk_core stopped for 10 us with clk_ref running
    note("clk_core paused");
    wait_cycles(1000);
    timebase_read(value, 1'b1);
    pause_core(10000.0);
    timebase_read(value);
    wait_ns(6000.0);
    timebase_read(value);

    // About 380 slots pass in one sample of the time base
    timebase_read(value, 1'b1);
    pause_core(380.0 * real'(ref_slot_ps()) / 1000.0);
    timebase_read(value);
    wait_ns(4000.0);
    timebase_read(value);

    quiesce();
    saturated_reset_check();
    walker_start_check();
    settle_after_reset();
    minimum_reset_check();
    ready_edge_check();

    quiesce();
    fast_count_check();
    for (int part = 0; part < part_count; part++)
      correction_log_check(part, 6);
    finish_bench();
  endtask

  // Core resets at six points of a saturating demand stream on every
  // partition. Each stream starts from an empty queue a few cycles before
  // the pin falls, so every queue has room as its partition enters reset,
  // and the offered request stays on the pins through the release.
  localparam int STREAM_RESETS = 6;

  task automatic saturated_reset_check();
    int lead [STREAM_RESETS] = '{2, 7, 13, 20, 29, 40};
    int entries_before;
    int faults_before;

    note("core resets in a saturating demand stream");
    entries_before = ready_entries;
    faults_before  = ready_part_faults;
    for (int trial = 0; trial < bound(STREAM_RESETS); trial++) begin
      for (int part = 0; part < part_count; part++)
        llc_mode[part] = LLC_SATURATE;
      wait_cycles(lead[trial]);
      core_reset_assert();
      wait_cycles(9 + trial);
      core_reset_release();
      settle_after_reset();
      quiesce();
    end
    note($sformatf("%0d of %0d partitions entered reset with llc_req_ready high and a request offered, %0d with llc_req_ready high in reset",
                   ready_entries - entries_before, STREAM_RESETS * PARTS, ready_part_faults - faults_before));
  endtask

  // Core resets released at twelve phases of the slot count, two cycles
  // apart. Reports in every cycle around the release find each partition's
  // cycle 1, the first one taken, which LOG[0] holds. The walkers load their
  // position in cycle 16 and decide when the slot count next moves, so the
  // first refresh command comes no sooner than cycle 20 and no later than one
  // slot after it.
  task automatic walker_start_check();
    logic [31:0] entry;
    int          earliest;
    int          latest;
    int          slot_cycles;
    int          release_first [PARTS];
    string       line;

    note("walker start after core resets");
    earliest    = 1000;
    latest      = -1000;
    slot_cycles = int'(real'(slot_ps_max()) / (core_period_ns * 1000.0)) + 1;
    for (int trial = 0; trial < bound(12); trial++) begin
      longint base;

      core_reset_assert();
      wait_cycles(12);
      @(tb_slot);
      wait_cycles(1 + 2 * trial);
      base = cyc;
      for (int part = 0; part < part_count; part++)
        for (int index = 0; index < bound(16); index++)
          plan_report(part, base + 2 + index, part % 4, 200 + 16 * trial + index, 1'b0, 8'(8'h40 + index), 1'b0);
      core_reset_release();
      wait_cycles(100);

      for (int part = 0; part < part_count; part++) begin
        int     first;
        longint offset;
        reg_read(part_address(part, LOG_BASE), entry);
        first = int'(entry[15:8]) - 'h40;
        release_first[part] = first;
        if (first < 2 || first > 15) begin
          fail($sformatf("partition %0d took its first report %0d cycles after rst_core_n rose", part, first));
          continue;
        end

        // Reports before cycle 1 were dropped
        while (log_expect[part].size() > 0 && log_expect[part][0].syndrome < 8'(8'h40 + first)) begin
          void'(log_expect[part].pop_front());
          corr_total[part]--;
        end

        offset = first_refresh[part] - (base + 2 + longint'(first)) + 1;
        if (offset < earliest)
          earliest = int'(offset);
        if (offset > latest)
          latest = int'(offset);
        if (offset < 20 || offset > 20 + slot_cycles)
          fail($sformatf("partition %0d first refresh after a core reset in its cycle %0d, expected 20 to %0d",
                         part, offset, 20 + slot_cycles));
      end
    end
    note($sformatf("first refresh after a core reset in cycles %0d to %0d", earliest, latest));
    line = "";
    for (int part = 0; part < part_count; part++)
      line = {line, $sformatf(" %0d", release_first[part])};
    note({"partitions 0 to 7 take reports from these cycles after rst_core_n rises:", line});
  endtask

  // rst_core_n held for the minimum of 8 cycles while u_part0 takes a
  // correction report in every cycle, from 24 cycles before the pin falls to
  // its last low cycle. The rows are at 4x, so each report that commits sends
  // a delta of +1, and one still on its way to the top when the top leaves
  // reset would show in FAST_COUNT[0]. The log entries outlast the reset and
  // show the last report that committed. A shorter pulse can be given with
  // +core_reset_cycles to show the failure that the minimum prevents.
  localparam int MINIMUM_RESET = 8;
  localparam int REPORTS_AHEAD = 24;

  task automatic minimum_reset_check();
    logic [31:0] count;
    logic [31:0] entry;
    longint      fall;
    int          width;
    int          reports;
    int          first_index;
    int          last_taken;
    int          saved_permille;

    if (!$value$plusargs("core_reset_cycles=%d", width))
      width = MINIMUM_RESET;
    note($sformatf("rst_core_n held for %0d cycles during reports to u_part0", width));
    saved_permille  = report_permille;
    report_permille = 0;
    for (int local_bank = 0; local_bank < bound(4); local_bank++)
      for (int half = 0; half < bound(2); half++)
        cm_write(0, local_bank, 40 + local_bank, half, 32'hAAAA_AAAA);
    fast_count_check();

    // Reports up to the last low cycle of the pin
    first_index = corr_total[0];
    reports     = REPORTS_AHEAD + width;
    fall        = cyc + REPORTS_AHEAD + 4;
    for (int index = 0; index < reports; index++)
      plan_report(0, fall - REPORTS_AHEAD + index, index % 4, 32 * (40 + index % 4) + index / 4, 1'b0,
                  8'(8'h80 + index), 1'b0);
    while (cyc < fall - 1)
      @(posedge clk_core);
    core_reset_assert();
    wait_cycles(width - 1);
    core_reset_release();
    settle_after_reset();
    if (core_fall_cycle != fall || core_release_cycle != fall + width)
      fail($sformatf("bench: rst_core_n low in cycles %0d to %0d, planned %0d to %0d", core_fall_cycle,
                     core_release_cycle - 1, fall, fall + width - 1));

    // Preset count, with no late delta on it
    reg_read(FAST_COUNT, count);
    if (count[14:0] != 15'd16384)
      fail($sformatf("FAST_COUNT[0] reads %0d after a %0d-cycle core reset during reports to u_part0, expected the preset 16384",
                     count[14:0], width));
    fast_count_check();

    // Last report that committed before the reset
    last_taken = -1;
    for (int index = reports - 1; index >= 0 && last_taken < 0; index--) begin
      reg_read(part_address(0, LOG_BASE + 12'(4 * ((first_index + index) % 256))), entry);
      if (entry[15:8] == 8'(8'h80 + index) && entry[29:18] == 12'(32 * (40 + index % 4) + index / 4) &&
          entry[31:30] == 2'(index % 4))
        last_taken = index;
    end
    if (last_taken < 0)
      fail("bench: u_part0 logged none of the reports sent before its reset");
    else
      note($sformatf("u_part0 committed reports up to cycle %0d, rst_core_n low in cycles 0 to %0d with reports in every cycle, FAST_COUNT[0] %0d after release",
                     last_taken - REPORTS_AHEAD, width - 1, count[14:0]));
    report_permille = saved_permille;
  endtask

  // Reports to u_part0 and u_part4 one cycle before and in the cycle in which
  // each one's llc_req_ready rises after a core reset, that cycle being taken
  // from the resets before. The report in the ready cycle must be honoured and
  // the one before may be dropped. Every row is 1x during the reset sweep,
  // so the correction log shows which were honoured. The second trial sends
  // the report of the ready cycle alone and releases on the other clk_cfg
  // phase.
  task automatic ready_edge_check();
    int          parts [2] = '{0, 4};
    int          expected [2];
    logic [31:0] count;
    logic [31:0] entry;
    longint      release_cycle;
    int          saved_permille;
    string       line;
    string       ready_text;
    string       before_text;

    note("reports around the rise of llc_req_ready after rst_core_n");
    saved_permille  = report_permille;
    report_permille = 0;
    for (int trial = 0; trial < bound(2); trial++) begin
      core_reset_assert();
      wait_cycles(12 + trial);
      release_cycle = cyc + 1;
      for (int index = 0; index < bound(2); index++) begin
        int part;
        part            = parts[index];
        expected[index] = ready_offset[part];
        if (expected[index] < 3) begin
          fail($sformatf("bench: no ready cycle of partition %0d from the resets before", part));
          expected[index] = 3;
        end
        if (trial == 0)
          plan_report(part, release_cycle + expected[index] - 1, 1, 600 + 2 * part, 1'b0, 8'h71, 1'b0);
        plan_report(part, release_cycle + expected[index], 1, 601 + 2 * part, 1'b0, 8'h72, 1'b0);
      end
      core_reset_release();
      wait_ready();
      wait_sweep_done();
      if (core_release_cycle != release_cycle)
        fail($sformatf("bench: rst_core_n rose in cycle %0d, planned %0d", core_release_cycle, release_cycle));

      line = "";
      for (int index = 0; index < bound(2); index++) begin
        int part;
        bit before_taken;
        bit ready_taken;
        part = parts[index];
        if (ready_offset[part] != expected[index])
          fail($sformatf("bench: partition %0d llc_req_ready rose %0d cycles after rst_core_n, %0d after the resets before",
                         part, ready_offset[part], expected[index]));

        before_taken = 1'b0;
        ready_taken  = 1'b0;
        reg_read(part_address(part, CORR_COUNT), count);
        for (int slot = 0; slot < int'(count) && slot < 2; slot++) begin
          reg_read(part_address(part, LOG_BASE + 12'(4 * slot)), entry);
          if (entry[31:30] == 2'd1 && entry[17] == 1'b0 && entry[15:8] == 8'h71 &&
              entry[29:18] == 12'(600 + 2 * part) && slot == 0)
            before_taken = 1'b1;
          if (entry[31:30] == 2'd1 && entry[17] == 1'b0 && entry[15:8] == 8'h72 &&
              entry[29:18] == 12'(601 + 2 * part))
            ready_taken = 1'b1;
        end
        if (!ready_taken)
          fail($sformatf("partition %0d dropped the report in the cycle in which its llc_req_ready rose (%0d cycles after rst_core_n)",
                         part, expected[index]));
        if (int'(count) != int'(before_taken) + int'(ready_taken))
          fail($sformatf("partition %0d CORR_COUNT %0d after reports around its ready cycle, log holds %0d of them",
                         part, count, int'(before_taken) + int'(ready_taken)));

        // Model of the log from what was honoured
        log_expect[part].delete();
        corr_total[part] = 0;
        if (before_taken)
          log_expect[part].push_back('{source: 1'b0, bank: 2'd1, row: 12'(600 + 2 * part), col: 2'd0, half: 1'b0,
                                       syndrome: 8'h71, cycle: release_cycle + expected[index] - 1});
        if (ready_taken)
          log_expect[part].push_back('{source: 1'b0, bank: 2'd1, row: 12'(601 + 2 * part), col: 2'd0, half: 1'b0,
                                       syndrome: 8'h72, cycle: release_cycle + expected[index]});
        corr_total[part] = log_expect[part].size();
        ready_text  = ready_taken ? "honoured" : "dropped";
        before_text = trial > 0 ? "not sent" : before_taken ? "honoured" : "dropped";
        line = {line, $sformatf(" u_part%0d ready in cycle %0d, report in it %s, report before it %s;", part,
                                ready_offset[part], ready_text, before_text)};
      end
      note({"after rst_core_n:", line});
    end
    report_permille = saved_permille;
  endtask

  // ==========================================================================
  // Test: class-update latency
  // ==========================================================================

  // Each episode loads four words of one sub-bank per partition at 8x, so that
  // in round r only rows equal to r modulo 8 are due, and stops clk_core just
  // before the walkers reach them. After the restart the walkers are about 96
  // rows behind and pass the not-due rows at one a cycle. A decision on row t
  // then falls in cycle X - 2 + (t - a), where X is the cycle of the refresh
  // command of the last due row a before t on the pins. A report placed d
  // cycles before that decision is honoured when its latency is d - 1 or less.

  localparam int KIND_SINGLE   = 0;
  localparam int KIND_PAIR     = 1;
  localparam int KIND_BURST    = 2;
  localparam int KIND_OVERFLOW = 3;
  localparam int KIND_PREFETCH = 4;

  typedef struct {
    int     part;
    int     bank;
    int     kind;
    int     size;
    int     target;
    longint report_cycle;
    int     distance;
    bit     honoured;
    bit     valid;
  } trial_t;

  trial_t trials [$];
  longint episode_resume_cycle;
  int     episode_resume_row;
  int     last_burst_cycle [PARTS];
  int     runners_active;

  task automatic wait_refresh(int bank, int row, int timeout, output longint cycle, output bit found);
    int index;
    int waited;
    index  = 0;
    waited = 0;
    found  = 1'b0;
    cycle  = 0;
    forever begin
      while (index < refresh_log[bank].size()) begin
        if (int'(refresh_log[bank][index].row) == row) begin
          cycle = refresh_log[bank][index].cycle;
          found = 1'b1;
          return;
        end
        index++;
      end
      if (waited > timeout)
        return;
      @(posedge clk_core);
      waited++;
    end
  endtask

  function automatic void add_trial(int part, int bank, int kind, int size, int target, longint report_cycle);
    trial_t trial;
    trial.part         = part;
    trial.bank         = bank;
    trial.kind         = kind;
    trial.size         = size;
    trial.target       = target;
    trial.report_cycle = report_cycle;
    trial.distance     = 0;
    trial.honoured     = 1'b0;
    trial.valid        = 1'b0;
    trials.push_back(trial);
  endfunction

  // Each runner follows the refresh of every due row in its region. The due row
  // one group (two for pairs and bursts) before a trial's group anchors it.
  task automatic trial_runner(int part, int episode, int kind, int first_row, int round);
    int     local_bank;
    int     bank;
    int     first_due;
    int     anchor_groups;
    int     period;
    longint last_cycle;

    local_bank    = (part + episode) % 4;
    bank          = 4 * part + local_bank;
    first_due     = first_row + (round % 8);
    anchor_groups = kind == KIND_SINGLE ? 1 : 2;
    period        = 12;
    last_cycle    = 0;
    if (kind == KIND_PAIR && part >= 4)
      kind = KIND_PREFETCH;

    for (int anchor = 0; anchor < bound(8); anchor++) begin
      longint anchor_cycle;
      bit     found;
      bit     active;
      int     group;
      int     offset;
      int     distance;
      int     size;
      int     target;
      longint decision;
      longint report;

      wait_refresh(bank, first_due + 8 * anchor, 3000, anchor_cycle, found);
      if (!found) begin
        fail($sformatf("partition %0d walker never refreshed row %0d in the class-update episode", part,
                       first_due + 8 * anchor));
        return;
      end
      if (anchor > 0)
        period = int'(anchor_cycle - last_cycle);
      last_cycle = anchor_cycle;

      // Plan of the group that this row anchors
      group    = anchor + anchor_groups;
      active   = 1'b1;
      offset   = 7;
      size     = 1;
      distance = 0;
      case (kind)
        KIND_SINGLE: begin
          distance = 1 + (part * 8 + group) % 10;
          offset   = distance >= 8 ? 7 : 4 + group % 4;
        end
        KIND_PAIR: begin
          distance = 5 + group % 3;
          size     = 1 + group % 5;
          offset   = 6;
        end
        KIND_BURST: begin
          active   = group % 2 == 1;
          distance = 4 + (group + part) % 5;
          size     = part % 3 == 0 ? 2 : (part % 3 == 1 ? 4 : 7);
        end
        KIND_OVERFLOW: begin
          active   = group == 3;
          distance = 5 + part % 2;
          size     = part % 2 == 0 ? 8 : 12;
        end
        default:
          active = group == 3;
      endcase
      if (!active)
        continue;
      target   = first_due + 8 * group + offset;
      decision = anchor_cycle + period * anchor_groups - 2 + offset;
      report   = decision - distance;

      case (kind)
        KIND_SINGLE: begin
          if (report < cyc + 2 || !report_slot_free(part, report))
            continue;
          plan_report(part, report, local_bank, target, 1'(target % 2), 8'h0B, 1'b0);
          add_trial(part, bank, kind, size, target, report);
        end
        KIND_PAIR: begin
          int other;
          other = ((target + 9) / 32 == target / 32) ? target + 9 : first_due + 8 * group + 2;
          if (report - size < cyc + 2 || !report_slot_free(part, report) ||
              !report_slot_free(part, report - size))
            continue;
          plan_report(part, report - size, local_bank, other, 1'b0, 8'h0D, 1'b0);
          plan_report(part, report, local_bank, target, 1'b1, 8'h0E, 1'b0);
          add_trial(part, bank, kind, size, target, report);
        end
        KIND_BURST, KIND_OVERFLOW: begin
          bit free;
          free = report - size + 1 >= cyc + 2;
          for (int index = 0; index < size; index++)
            free &= report_slot_free(part, report - size + 1 + index);
          if (!free)
            continue;
          // Other reports of the burst go to distinct words far from the walkers
          for (int index = 0; index < size - 1; index++)
            plan_report(part, report - size + 1 + index, local_bank,
                        ((first_row / 32 + 40 + 3 * index) % 128) * 32 + index, 1'b0, 8'h07, 1'b0);
          plan_report(part, report, local_bank, target, 1'b0, 8'h07, 1'b0);
          add_trial(part, bank, kind, size, target, report);
          last_burst_cycle[part] = int'(report);
          if (size >= 8) begin
            whole_bank_fast(bank, report + 6);
            overflow_status[part][local_bank] = 1'b1;
            overflow_busy_until[bank]         = report + 2000;
          end
          else if (size > 4)
            walk_lax[bank] = 1'b1;
        end
        default: begin
          // Reports to the word after next, around the walker's move into the next word
          int boundary;
          int due_before;
          boundary   = first_row + 32;
          due_before = boundary - 8 + (round % 8);
          decision   = anchor_cycle + period * (due_before - first_due - 8 * anchor) / 8 +
                       (boundary - due_before) - 2;
          for (int index = 0; index < bound(11); index++)
            if (decision - 8 + index >= cyc + 2 && report_slot_free(part, decision - 8 + index))
              plan_report(part, decision - 8 + index, local_bank, first_row + 97 + index, 1'b1, 8'h19, 1'b0);
        end
      endcase
    end
  endtask

  // Decision cycle of each trial's row from the refresh commands around it
  function automatic void evaluate_trials(int from);
    for (int index = from; index < trials.size(); index++) begin
      trial_t         trial;
      refresh_event_t anchor;
      bit             have_anchor;
      longint         decision;
      real            slot_cycles;
      int             behind;

      trial       = trials[index];
      have_anchor = 1'b0;
      foreach (refresh_log[trial.bank][entry]) begin
        refresh_event_t seen;
        seen = refresh_log[trial.bank][entry];
        if (int'(seen.row) == trial.target) begin
          trial.honoured = 1'b1;
          break;
        end
        if (int'(seen.row) > trial.target)
          break;
        if (int'(seen.row) + 16 > trial.target) begin
          anchor      = seen;
          have_anchor = 1'b1;
        end
      end
      if (have_anchor) begin
        decision       = anchor.cycle - 2 + (trial.target - int'(anchor.row));
        trial.distance = int'(decision - trial.report_cycle);
        slot_cycles    = real'(ref_slot_ps()) / (core_period_ns * 1000.0);
        behind         = episode_resume_row + int'(real'(anchor.cycle - episode_resume_cycle) / slot_cycles) -
                         int'(anchor.row);
        trial.valid    = behind >= trial.target - int'(anchor.row) + 6;
      end
      trials[index] = trial;
    end
  endfunction

  task automatic class_update_episode(int episode, int kind);
    logic [31:0] status;
    int          first_word;
    int          first_row;
    int          round;
    int          first_trial;
    longint      pause_ps;
    real         slot_ns;

    slot_ns = real'(ref_slot_ps()) / 1000.0;
    timebase_read(status, 1'b1);
    first_word = (int'(status[11:0]) + 320) / 32 + 1;
    if (first_word + 4 > 128) begin
      wait_ns(real'(4096 - int'(status[11:0]) + 16) * slot_ns);
      timebase_read(status, 1'b1);
      first_word = (int'(status[11:0]) + 320) / 32 + 1;
    end
    round     = int'(status[14:12]);
    first_row = first_word * 32;
    note($sformatf("class-update episode %0d at rows %0d to %0d, round %0d", episode, first_row,
                   first_row + 127, round));

    for (int part = 0; part < part_count; part++)
      for (int word = 0; word < bound(4); word++)
        for (int half = 0; half < bound(2); half++)
          cm_write(part, (part + episode) % 4, first_word + word, half, 32'hFFFF_FFFF);

    // Stop the clock as the walkers come within 16 rows of the region
    pause_ps = timebase_start_ps + longint'(first_row - 16 - int'(status[11:0])) * ref_slot_ps();
    if (now_ps() > pause_ps - 100_000)
      fail("bench: class-map load ended after the walkers reached the region");
    else
      #(real'(pause_ps - now_ps()) / 1000.0);
    for (int part = 0; part < part_count; part++) begin
      refresh_log[4 * part + (part + episode) % 4].delete();
      refresh_logging[4 * part + (part + episode) % 4] = 1'b1;
    end
    first_trial = trials.size();
    pause_core(96.0 * slot_ns);
    episode_resume_cycle = cyc;
    episode_resume_row   = first_row + 80;

    runners_active = PARTS;
    for (int part = 0; part < part_count; part++) begin
      automatic int runner_part = part;
      fork
        begin
          trial_runner(runner_part, episode, kind, first_row, round);
          runners_active--;
        end
      join_none
    end
    while (runners_active > 0)
      @(posedge clk_core);
    wait_cycles(1500);
    for (int bank = 0; bank < bank_count; bank++)
      refresh_logging[bank] = 1'b0;
    evaluate_trials(first_trial);

    // Overflow status of the sub-banks that took bursts
    for (int part = 0; part < part_count; part++) begin
      int          local_bank;
      int          bank;
      logic [31:0] part_status;
      local_bank = (part + episode) % 4;
      bank       = 4 * part + local_bank;
      reg_read(part_address(part, PART_STATUS), part_status);
      if (walk_lax[bank] && part_status[4 + local_bank]) begin
        whole_bank_fast(bank, last_burst_cycle[part] + 6);
        overflow_status[part][local_bank] = 1'b1;
        overflow_busy_until[bank]         = cyc + 2000;
      end
      walk_lax[bank] = 1'b0;
      if (part_status[7:4] != {overflow_status[part][3], overflow_status[part][2], overflow_status[part][1],
                               overflow_status[part][0]})
        fail($sformatf("partition %0d PART_STATUS 0x%08h, overflow flags expected %b%b%b%b", part, part_status,
                       overflow_status[part][3], overflow_status[part][2], overflow_status[part][1],
                       overflow_status[part][0]));
      if (part_status[7:4] != 4'd0) begin
        wait_cycles(400);
        reg_write(part_address(part, PART_CLEAR), 32'h0000_00F0);
        for (int index = 0; index < bound(4); index++)
          overflow_status[part][index] = 1'b0;
        reg_expect(part_address(part, PART_STATUS), 32'hF0, 32'd0, "PART_STATUS after PART_CLEAR");
      end
    end

    // Class words of the region, untouched rows still at 8x
    for (int part = 0; part < part_count; part++)
      for (int word = 0; word < bound(4); word++)
        for (int half = 0; half < bound(2); half++)
          cm_read(part, (part + episode) % 4, first_word + word, half);
  endtask

  task automatic test_class_update();
    int figure;
    int counted;
    bit measured_five;
    bit measured_six;

    start_up();
    for (int part = 0; part < part_count; part++)
      last_burst_cycle[part] = 0;
    class_update_episode(0, KIND_SINGLE);
    class_update_episode(1, KIND_PAIR);
    class_update_episode(2, KIND_BURST);
    class_update_episode(3, KIND_OVERFLOW);

    // Largest distance not honoured, over every kind
    figure        = -1;
    counted       = 0;
    measured_five = 1'b0;
    measured_six  = 1'b0;
    foreach (trials[index]) begin
      trial_t trial;
      trial = trials[index];
      if (!trial.valid)
        continue;
      counted++;
      if (trial.kind == KIND_SINGLE && trial.distance == 5)
        measured_five = 1'b1;
      if (trial.kind == KIND_SINGLE && trial.distance == 6)
        measured_six = 1'b1;
      if (!trial.honoured && trial.distance > figure)
        figure = trial.distance;
      if (!trial.honoured && trial.distance >= 6)
        fail($sformatf("partition %0d report to row %0d (kind %0d, %0d) %0d cycles before the decision not honoured",
                       trial.part, trial.target, trial.kind, trial.size, trial.distance));
    end
    for (int kind = 0; kind < bound(4); kind++) begin
      string line;
      line = "";
      foreach (trials[index])
        if (trials[index].valid && trials[index].kind == kind)
          line = {line, $sformatf(" %0d%s", trials[index].distance, trials[index].honoured ? "+" : "-")};
      note($sformatf("kind %0d distances (+ honoured):%s", kind, line));
    end
    if (!measured_five || !measured_six)
      fail("bench: no single report measured at distance 5 or 6");
    if (figure < 0) begin
      figure = 1000;
      foreach (trials[index])
        if (trials[index].valid && trials[index].distance - 1 < figure)
          figure = trials[index].distance - 1;
    end
    note($sformatf("%0d trials measured", counted));
    $display("FIGURE class_update_cycles %0d", figure);

    fast_count_check();
    finish_bench();
  endtask

  // ==========================================================================
  // Test: patrol, uncorrectable errors and the logs
  // ==========================================================================

  function automatic void watch_patrol(int part, int index);
    patrol_watch_word[part]  = {2'd0, 12'(index / 4), 2'(index % 4)};
    patrol_watch_cycle[part] = -2;
  endfunction

  task automatic wait_patrol_watch(int part, int timeout);
    int waited;
    waited = 0;
    while (patrol_watch_cycle[part] < 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("partition %0d patrol never reached word %0d", part, patrol_watch_word[part]));
        return;
      end
    end
  endtask

  function automatic void plan_fatal(int part, longint cycle);
    plan_report(part, cycle, part % 4, 3000 + 17 * part, 1'(part % 2), 8'hC3 ^ 8'(part), 1'b1);
  endfunction

  // A demand write in the hold window of a corrected patrol word cancels the
  // write-back only when it names the same column
  task automatic column_cancel_check(int part, bit same_column);
    logic [143:0] demand_data;
    logic [1:0]   col;
    longint       cancels;
    col = same_column ? 2'd1 : 2'd2;
    wait_patrol_watch(part, 2000);
    cancels     = patrol_cancels[part];
    demand_data = encode_word(random128());
    directed[part].push_back(make_request(part, 1'b1, 0, 6, col, demand_data));
    wait_cycles(100);
    if (demand_write_cycle[part] <= patrol_watch_cycle[part] ||
        (!same_column && demand_write_cycle[part] >= patrol_wb_cycle[part]))
      fail($sformatf("bench: partition %0d demand write missed the patrol hold window", part));
    if (patrol_cancels[part] - cancels != longint'(same_column))
      fail($sformatf("partition %0d write-back %s by a demand write to column %0d", part,
                     same_column ? "not cancelled" : "cancelled", col));
    if (edram.peek(4 * part, 12'd6, col) != demand_data)
      fail($sformatf("partition %0d row 6 column %0d does not hold the demand data", part, col));
  endtask

  // Software UE_CLEAR of one partition against the top's fetch of a single
  // fatal report, issued 0 to 160 cycles after the report so that some land
  // between the steps of the fetch. Each trial starts with the capture and
  // the UE log empty, and must end with the report's own entry or none.
  localparam int CLEAR_TRIALS = 81;
  localparam int CLEAR_STEP   = 2;

  logic [31:0] ue_taken [$];
  int          ue_race_faults;

  initial
    ue_race_faults = 0;

  function automatic logic [31:0] ue_entry(int part, int bank, int row, bit half, logic [7:0] syndrome);
    return {3'd0, syndrome, half, 2'd0, 12'(row), 2'(bank), 1'b0, 3'(part)};
  endfunction

  // The first few faults of each task are reported one by one and the rest in a sum
  function automatic void ue_race_fault(string message);
    ue_race_faults++;
    if (ue_race_faults <= 12)
      fail(message);
  endfunction

  // Waits for the capture to empty and the fetch to end, then pops the UE log
  task automatic ue_log_take(int part);
    logic [31:0] data;
    logic [31:0] head;
    int          tries;

    ue_taken.delete();
    tries = 0;
    forever begin
      reg_read(part_address(part, UE_STATUS), data);
      if (!data[0])
        break;
      tries++;
      if (tries > 8) begin
        fail($sformatf("partition %0d UE_STATUS still valid after %0d reads 64 cycles apart", part, tries));
        reg_write(part_address(part, UE_CLEAR), 32'd0);
        break;
      end
      wait_cycles(64);
    end
    wait_cycles(96);

    reg_read(UE_LOG_STATUS, data);
    for (int entry = 0; entry < int'(data[3:0]); entry++) begin
      reg_read(UE_LOG_HEAD, head);
      ue_taken.push_back(head);
      reg_write(UE_LOG_POP, 32'd0);
    end
    reg_expect(UE_LOG_STATUS, 32'hF, 32'd0, "UE_LOG_STATUS after popping");
    ue_expect[part].delete();
  endtask

  task automatic ue_clear_sweep();
    int own;
    int none;
    int other;

    note("software UE_CLEAR during the UE log fetch");
    ue_race_faults = 0;
    own            = 0;
    none           = 0;
    other          = 0;
    for (int trial = 0; trial < bound(CLEAR_TRIALS); trial++) begin
      int          part;
      int          bank;
      int          row;
      bit          half;
      logic [7:0]  syndrome;
      int          delay;
      longint      report_cycle;
      logic [31:0] expected;

      part     = trial % PARTS;
      bank     = 1 + trial % 3;
      row      = 1 + (trial * 149) % 4095;
      half     = 1'((trial / 3) % 2);
      syndrome = 8'(1 + (trial * 53) % 255);
      delay    = CLEAR_STEP * trial;
      expected = ue_entry(part, bank, row, half, syndrome);

      report_cycle = cyc + 4;
      plan_report(part, report_cycle, bank, row, half, syndrome, 1'b1);
      while (cyc < report_cycle + delay)
        @(posedge clk_core);
      reg_write(part_address(part, UE_CLEAR), 32'd0);
      ue_log_take(part);

      if (ue_taken.size() == 0)
        none++;
      else if (ue_taken.size() == 1 && ue_taken[0] == expected)
        own++;
      else begin
        other++;
        foreach (ue_taken[index])
          if (ue_taken[index] != expected || index > 0)
            ue_race_fault($sformatf("partition %0d UE log entry 0x%08h after a UE_CLEAR issued %0d cycles after its fatal report, expected 0x%08h or no entry",
                                    part, ue_taken[index], delay, expected));
      end
    end
    note($sformatf("UE_CLEAR issued 0 to %0d cycles after a fatal report: %0d trials with the report's entry, %0d with no entry, %0d with another entry",
                   CLEAR_STEP * (CLEAR_TRIALS - 1), own, none, other));
    if (ue_race_faults > 12)
      fail($sformatf("%0d wrong UE log entries in all after a software UE_CLEAR", ue_race_faults));
  endtask

  // A second fatal report to the same partition a few cycles after the
  // software UE_CLEAR has been answered. The capture is then empty, so the
  // second report is captured and must reach the log with its own details,
  // while the first one's entry may be there or not.
  task automatic ue_clear_second_report();
    int delays [4] = '{4, 8, 12, 16};
    int both;
    int second_only;
    int wrong;
    int trial;

    note("second fatal report after a software UE_CLEAR during the fetch");
    ue_race_faults = 0;
    both           = 0;
    second_only    = 0;
    wrong          = 0;
    trial          = 0;
    for (int step = 0; step < bound(4); step++)
      for (int gap = 0; gap < bound(9); gap += 3) begin
        int          part;
        int          bank;
        int          row;
        bit          half;
        logic [7:0]  syndrome;
        longint      report_cycle;
        int          second_bank;
        logic [31:0] first;
        logic [31:0] second;
        bit          first_seen;
        bit          second_seen;

        part        = (3 * trial + 1) % PARTS;
        bank        = 1 + trial % 3;
        second_bank = 1 + (trial + 1) % 3;
        row         = 16 + 97 * trial;
        half        = 1'(trial % 2);
        syndrome    = 8'(8'h21 + 8'(11 * trial));
        first       = ue_entry(part, bank, row, half, syndrome);
        second      = ue_entry(part, second_bank, row + 1024, !half, ~syndrome);
        trial++;

        report_cycle = cyc + 4;
        plan_report(part, report_cycle, bank, row, half, syndrome, 1'b1);
        while (cyc < report_cycle + delays[step])
          @(posedge clk_core);
        reg_write(part_address(part, UE_CLEAR), 32'd0);
        plan_report(part, cyc + 2 + gap, second_bank, row + 1024, !half, ~syndrome, 1'b1);
        wait_cycles(4 + gap);
        ue_log_take(part);

        first_seen  = 1'b0;
        second_seen = 1'b0;
        foreach (ue_taken[index]) begin
          if (ue_taken[index] == first && !first_seen)
            first_seen = 1'b1;
          else if (ue_taken[index] == second && !second_seen)
            second_seen = 1'b1;
          else begin
            wrong++;
            ue_race_fault($sformatf("partition %0d UE log entry 0x%08h is neither report's own: 0x%08h, UE_CLEAR issued %0d cycles after it, then 0x%08h sent %0d cycles after the UE_CLEAR was answered",
                                    part, ue_taken[index], first, delays[step], second, gap + 2));
          end
        end
        if (!second_seen) begin
          wrong++;
          ue_race_fault($sformatf("partition %0d no UE log entry 0x%08h for a second fatal report sent %0d cycles after the UE_CLEAR was answered, UE_CLEAR issued %0d cycles after the first report 0x%08h",
                                  part, second, gap + 2, delays[step], first));
        end
        else if (first_seen)
          both++;
        else
          second_only++;
      end
    note($sformatf("second fatal report after a UE_CLEAR: %0d trials, %0d with both entries, %0d with the second alone, %0d faults",
                   trial, both, second_only, wrong));
    if (ue_race_faults > 12)
      fail($sformatf("%0d wrong or missing UE log entries in all around a second fatal report", ue_race_faults));
  endtask

  task automatic test_errors();
    logic [143:0] demand_data;
    int           busy;

    // Words never written hold no valid code word
    edram.garbage = 1'b1;
    start_up();
    irq_enable_set(32'h0000_0003);
    for (int part = 0; part < part_count; part++) begin
      llc_mode[part] = LLC_RANDOM;
      llc_load[part] = 30;
    end

    // No patrol command and no UE until the patrol is enabled
    wait_cycles(3000);
    reg_expect(UE_LOG_STATUS, 32'hF, 32'd0, "UE_LOG_STATUS with the patrol off");
    reg_expect(IRQ_STATUS, 32'h3, 32'd0, "IRQ_STATUS with the patrol off");
    if (cfg_irq)
      fail("cfg_irq raised with the patrol off");
    ue_count_check();
    for (int part = 0; part < part_count; part++) begin
      reg_expect(part_address(part, PATROL_ADDR), 32'h3FFFC, 32'd0, "PATROL_ADDR with the patrol off");
      reg_expect(part_address(part, PART_STATUS), 32'h100, 32'd0, "PART_STATUS UE pending");
    end

    // The LLC writes code words along the patrol path, sub-bank 0 rows 0 to 63
    for (int part = 0; part < part_count; part++)
      for (int row = 0; row < bound(64); row++)
        for (int col = 0; col < bound(4); col++)
          directed[part].push_back(make_request(part, 1'b1, 0, row, col, encode_word(random128())));
    busy = 1;
    while (busy != 0) begin
      wait_cycles(50);
      busy = 0;
      for (int part = 0; part < part_count; part++)
        busy += directed[part].size();
    end
    wait_cycles(200);
    note("patrol path written");

    // Errors ahead of the patrol
    for (int part = 0; part < part_count; part++) begin
      edram.flip(4 * part, 12'd1, 2'd0, 5 + part);
      edram.flip(4 * part, 12'd2, 2'd1, 64 + 3);
      edram.flip(4 * part, 12'd2, 2'd1, 72 + 40);
      if (part >= 4) begin
        edram.flip(4 * part, 12'd3, 2'd2, 72 + 5);
        edram.flip(4 * part, 12'd3, 2'd2, 72 + 9);
      end
      else begin
        edram.flip(4 * part, 12'd45, 2'd0, 10);
        edram.flip(4 * part, 12'd45, 2'd0, 80);
        edram.flip(4 * part, 12'd45, 2'd0, 81);
      end
    end
    edram.flip(4, 12'd5, 2'd0, 77);
    edram.flip(8, 12'd5, 2'd0, 77);
    for (int part = 3; part < 7; part++) begin
      edram.flip(4 * part, 12'd6, 2'd1, 20 + part);
      watch_patrol(part, 25);
    end
    watch_patrol(7, 14);
    watch_patrol(0, 180);
    watch_patrol(1, 20);
    watch_patrol(2, 20);
    for (int part = 1; part < 7; part++)
      llc_mode[part] = LLC_IDLE;

    fork
      for (int part = 0; part < part_count; part++)
        patrol_set(part, 1'b1, 16);
      // Uncorrectable errors from the patrol and the LLC in several partitions at once
      begin
        wait_patrol_watch(7, 2000);
        for (int part = 0; part < bound(4); part++)
          plan_fatal(part, cyc + 4);
      end
      begin
        wait_patrol_watch(0, 6000);
        for (int part = 4; part < part_count; part++)
          plan_fatal(part, cyc + 4);
        wait_cycles(500);
        for (int part = 0; part < part_count; part++)
          patrol_set(part, 1'b0);
      end

      // Demand write between the patrol read and its write-back
      begin
        wait_patrol_watch(1, 2000);
        demand_data = encode_word(random128());
        directed[1].push_back(make_request(1, 1'b1, 0, 5, 0, demand_data));
        wait_cycles(100);
        if (patrol_cancels[1] != 1)
          fail("partition 1 write-back was not cancelled by the demand write");
        if (edram.peek(4, 12'd5, 2'd0) != demand_data)
          fail("partition 1 word lost the demand data written over the patrol word");
      end
      begin
        logic [143:0] late_data;
        wait_patrol_watch(2, 2000);
        wait_cycles(60);
        late_data = encode_word(random128());
        directed[2].push_back(make_request(2, 1'b1, 0, 5, 0, late_data));
        wait_cycles(40);
        if (patrol_cancels[2] != 0)
          fail("partition 2 write-back cancelled by a later demand write");
        if (edram.peek(8, 12'd5, 2'd0) != late_data)
          fail("partition 2 word does not hold the later demand data");
      end
      column_cancel_check(3, 1'b0);
      column_cancel_check(4, 1'b1);
      column_cancel_check(5, 1'b0);
      column_cancel_check(6, 1'b1);

      // First UE batch in the log
      begin
        ue_log_wait(8, 6000);
        reg_expect(IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after UEs");
        wait_cycles(8);
        if (!cfg_irq)
          fail("cfg_irq low with a UE logged and enabled");
        ue_log_drain(8);
        reg_write(IRQ_STATUS, 32'h1);
        reg_expect(IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after clearing");
        wait_cycles(8);
        if (cfg_irq)
          fail("cfg_irq high after IRQ_STATUS was cleared");
        ue_count_check();
      end
    join
    for (int part = 1; part < 7; part++)
      llc_mode[part] = LLC_RANDOM;

    // Second batch
    ue_log_wait(8, 6000);
    ue_log_drain(8);
    ue_count_check();

    // More UEs than the log holds
    note("UE log overflow");
    for (int part = 0; part < part_count; part++)
      plan_fatal(part, cyc + 10);
    wait_cycles(2500);
    for (int part = 0; part < part_count; part++)
      plan_fatal(part, cyc + 10);
    wait_cycles(2500);
    reg_expect(IRQ_STATUS, 32'h3, 32'h3, "IRQ_STATUS after the UE log filled");
    ue_strict = 1'b0;
    ue_log_drain(8);
    for (int part = 0; part < part_count; part++)
      ue_expect[part].delete();
    ue_count_check();
    reg_write(IRQ_STATUS, 32'h3);
    reg_expect(IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after clearing");

    // Patrol UE in half 0, alone in partition 2 and with half 1 also
    // uncorrectable in partition 5, where half 0 is the one reported
    note("patrol UE in half 0");
    ue_strict = 1'b1;

    // Code words go under the next six patrol addresses, because the patrol
    // can read on past the watched word before the disable reaches it
    for (int part = 2; part < part_count; part += 3) begin
      llc_mode[part] = LLC_IDLE;
      for (int step = 0; step < bound(6); step++) begin
        int index;
        index = int'(patrol_next[part]) + step;
        directed[part].push_back(make_request(part, 1'b1, 0, index / 4, index % 4, encode_word(random128())));
      end
    end
    wait_cycles(400);
    for (int part = 2; part < part_count; part += 3)
      if (directed[part].size() != 0)
        fail($sformatf("bench: partition %0d code words for the patrol not written", part));
    for (int part = 2; part < part_count; part += 3) begin
      int index;
      index = int'(patrol_next[part]) + 1;
      edram.flip(4 * part, 12'(index / 4), 2'(index % 4), 3);
      edram.flip(4 * part, 12'(index / 4), 2'(index % 4), 50);
      if (part == 5) begin
        edram.flip(4 * part, 12'(index / 4), 2'(index % 4), 72 + 11);
        edram.flip(4 * part, 12'(index / 4), 2'(index % 4), 72 + 30);
      end
      watch_patrol(part, index);
      patrol_set(part, 1'b1, 16);
    end
    for (int part = 2; part < part_count; part += 3) begin
      wait_patrol_watch(part, 2000);
      patrol_set(part, 1'b0);
    end
    ue_log_wait(2, 6000);
    ue_log_drain(2);
    ue_count_check();
    reg_write(IRQ_STATUS, 32'h1);
    reg_expect(IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after clearing");

    // Software UE_CLEAR against the fetch, with the LLC ports quiet
    quiesce();
    reg_expect(UE_LOG_STATUS, 32'hF, 32'd0, "UE_LOG_STATUS before the UE_CLEAR trials");
    ue_clear_sweep();
    ue_clear_second_report();

    quiesce();
    for (int part = 0; part < part_count; part++) begin
      reg_expect(part_address(part, PATROL_ADDR), 32'h3FFFC, {14'd0, patrol_next[part], 2'd0}, "PATROL_ADDR");
      reg_expect(part_address(part, UE_TOTAL), 32'hFFFF, 32'(ue_total[part]), "UE_TOTAL");
      reg_expect(part_address(part, UE_STATUS), 32'h1, 32'd0, "UE_STATUS after the top fetched it");
      reg_write(part_address(part, UE_CLEAR), 32'd0);
      reg_expect(part_address(part, PART_STATUS), 32'h100, 32'd0, "PART_STATUS UE pending");
      correction_log_check(part, 6);
    end
    fast_count_check();
    finish_bench();
  endtask

  // ==========================================================================
  // Test: registers, class-map access and overflow
  // ==========================================================================

  task automatic burst(int part, int local_bank, int count, int first_word, longint first_cycle);
    for (int index = 0; index < count; index++)
      plan_report(part, first_cycle + index, local_bank, (first_word + index) * 32 + 1, 1'b0, 8'h31, 1'b0);
  endtask

  // Sixteen class fields, none of them 1x
  function automatic logic [31:0] slow_pattern();
    logic [31:0] value;
    for (int index = 0; index < bound(16); index++)
      value[2*index +: 2] = 2'(1 + random_below(3));
    return value;
  endfunction

  // Waits until the slot count stands near a given row of a class word
  task automatic wait_word_phase(int phase);
    logic [31:0] value;
    timebase_read(value);
    wait_ns(real'((phase - int'(value[4:0])) & 31) * real'(ref_slot_ps()) / 1000.0);
  endtask

  // Software writes never trip the write guard, a report to the other half
  // word leaves it alone, and a report to the half word itself trips it
  task automatic write_guard_check();
    note("write guard");
    for (int part = 0; part < part_count; part++) begin
      int local_bank;
      local_bank = (part + 1) % 4;
      cm_write(part, local_bank, 110, 0, slow_pattern());
      cm_read(part, local_bank, 110, 0);
      cm_write(part, local_bank, 110, 0, slow_pattern());
      cm_write(part, local_bank, 110, 0, slow_pattern());

      plan_report(part, cyc + 8, local_bank, 110 * 32 + 16 + part, 1'b1, 8'h52, 1'b0);
      wait_cycles(30);
      cm_write(part, local_bank, 110, 0, slow_pattern());

      plan_report(part, cyc + 8, local_bank, 110 * 32 + part, 1'b0, 8'h54, 1'b0);
      wait_cycles(30);
      cm_write(part, local_bank, 110, 0, slow_pattern());
      cm_write(part, local_bank, 110, 1, slow_pattern());
      cm_read(part, local_bank, 110, 0);
      cm_write(part, local_bank, 110, 0, slow_pattern());
      cm_read(part, local_bank, 110, 0);
      cm_read(part, local_bank, 110, 1);
    end
  endtask

  // Reports in every cycle to one class word hold the log and the class-map
  // macro of sub-bank 3, and keep replacing a single dirty copy. The flood
  // starts about three slots before the walkers enter a new word and lasts
  // until they have passed it, so that they reach the word after it before
  // it can be fetched. Each log read meanwhile gets SLVERR within 32 cycles,
  // 30 more than a plain register (15 clk_cfg cycles), long before the
  // register path would time out.
  task automatic flood_reads_check();
    logic [31:0] value;
    logic [1:0]  resp;
    int          plain_cycles [PARTS];
    int          slowest;
    int          length;
    longint      start;
    real         slot_ns;

    note("log reads during a report flood");
    for (int part = 0; part < part_count; part++) begin
      reg_read(part_address(part, PART_STATUS), value);
      plain_cycles[part] = axi.last_access;
    end

    slot_ns = real'(ref_slot_ps()) / 1000.0;
    wait_word_phase(29);
    start  = cyc + 4;
    length = int'(42.0 * slot_ns / core_period_ns);
    for (int part = 0; part < part_count; part++)
      for (int index = 0; index < length; index++)
        plan_report(part, start + index, 3, 3840 + index % 32, 1'(index % 2), 8'h25, 1'b0);
    while (cyc < start + 40)
      @(posedge clk_core);

    slowest = 0;
    for (int part = 0; part < part_count; part++) begin
      reg_access(1'b0, part_address(part, LOG_BASE + 12'(4 * part)), '0, value, resp);
      if (axi.last_access - plain_cycles[part] > slowest)
        slowest = axi.last_access - plain_cycles[part];
      if (resp != RESP_SLVERR)
        fail($sformatf("partition %0d log read during a report flood answered %s, expected SLVERR", part,
                       resp_text(resp)));
      if (axi.last_access > plain_cycles[part] + 17)
        fail($sformatf("partition %0d log read during a report flood took %0d clk_cfg cycles, a plain read %0d",
                       part, axi.last_access, plain_cycles[part]));
    end
    note($sformatf("log reads during the flood took up to %0d clk_cfg cycles more than plain reads", slowest));
    if (cyc > start + length - 32)
      fail("bench: log reads outlasted the report flood");
    while (cyc < start + length + 16)
      @(posedge clk_core);
  endtask

  // Back-to-back reports keep the macro reading, so the first commits of a
  // burst go to the dirty buffer. Each burst names one word twice while its
  // first copy is dirty, and another word again after a newer word has gone
  // in. The second burst returns to the words of the first after they have
  // drained. At most three words are dirty at once, and the bursts fall in
  // the middle of a class word, where the walkers read no class word.
  // Twelve reports then overflow the buffer.
  task automatic dirty_buffer_check();
    int          words [5] = '{90, 91, 92, 93, 94};
    int          order [2][7] = '{'{0, 1, 0, 2, 3, 1, 4}, '{3, 4, 3, 1, 0, 4, 2}};
    longint      start;

    note("dirty buffer");
    for (int part = 0; part < part_count; part++)
      for (int local_bank = 0; local_bank < bound(4); local_bank++)
        for (int index = 0; index < bound(5); index++)
          cm_write(part, local_bank, words[index], 0, slow_pattern());

    for (int pass = 0; pass < bound(2); pass++) begin
      wait_word_phase(10);
      start = cyc + 10;
      for (int local_bank = 0; local_bank < bound(4); local_bank++)
        for (int part = 0; part < part_count; part++)
          for (int index = 0; index < bound(7); index++)
            plan_report(part, start + 12 * local_bank + index, local_bank,
                        words[order[pass][index]] * 32 + 7 * pass + index, 1'b0, 8'h34, 1'b0);
      wait_cycles(120);
      for (int part = 0; part < part_count; part++)
        reg_expect(part_address(part, PART_STATUS), 32'hF0, 32'h00, "PART_STATUS after short bursts");
    end
    for (int part = 0; part < part_count; part++)
      for (int local_bank = 0; local_bank < bound(4); local_bank++)
        for (int index = 0; index < bound(5); index++)
          cm_read(part, local_bank, words[index], 0);
    fast_count_check();

    // Overflow and sweep of one sub-bank, partition by partition 64 cycles
    // apart, then of sub-banks 0 and 1 at once, the second overflowing 60
    // cycles after the first. Sub-bank 1 of the even partitions is then swept
    // twice, and the second sweep must again pass every word from word 0. A
    // sweep takes at least 256 cycles, so a class-map read that reaches the
    // partition 20 to 60 cycles after the burst finds it in progress.
    for (int round = 0; round < bound(2); round++) begin
      logic [3:0] swept [PARTS];

      if (round == 0)
        for (int part = 0; part < part_count; part++)
          reg_write(part_address(part, CM_INDEX), {22'd0, 2'((part + 1) % 2), 7'(words[0]), 1'b0});
      else
        for (int part = 0; part < part_count; part++)
          for (int word = 0; word < bound(4); word++)
            cm_write(part, 1, word, 0, slow_pattern());

      start = cyc + 10;
      for (int part = 0; part < part_count; part++) begin
        swept[part] = round == 0 ? 4'b0001 << ((part + 1) % 2) : 4'b0011;
        for (int local_bank = 0; local_bank < bound(2); local_bank++)
          if (swept[part][local_bank]) begin
            int     bank;
            longint first;
            bank  = 4 * part + local_bank;
            first = round == 0 ? start + 64 * part : start + 60 * local_bank;
            for (int index = 0; index < bound(12); index++)
              plan_report(part, first + index, local_bank, (60 + index) * 32 + index, 1'b0, 8'h43, 1'b0);
            whole_bank_fast(bank, first + 11 + 6);
            overflow_status[part][local_bank] = 1'b1;
            overflow_busy_until[bank]         = first + 2000;
          end
      end

      // Class-map reads during the sweep
      for (int part = 0; part < part_count && round == 0; part++) begin
        logic [31:0] value;
        logic [1:0]  resp;
        while (cyc < start + 64 * part + 20)
          @(posedge clk_core);
        if (cyc > start + 64 * part + 30)
          fail($sformatf("bench: class-map read of partition %0d issued late in its sweep", part));
        reg_access(1'b0, part_address(part, CM_DATA), '0, value, resp);
        if (resp != RESP_SLVERR)
          fail($sformatf("partition %0d CM_DATA read during an overflow sweep answered %s, expected SLVERR",
                         part, resp_text(resp)));
      end
      wait_cycles(120);
      for (int part = 0; part < part_count; part++)
        reg_expect(part_address(part, PART_STATUS), 32'hF0, {24'd0, swept[part], 4'd0},
                   "PART_STATUS after 12 reports");
      wait_cycles(900);

      for (int part = 0; part < part_count; part++)
        for (int local_bank = 0; local_bank < bound(2); local_bank++)
          if (swept[part][local_bank]) begin
            for (int index = 0; index < bound(5); index++)
              cm_read(part, local_bank, words[index], 0);
            for (int word = 0; word < bound(4); word++)
              cm_read(part, local_bank, word, 0);
          end
      fast_count_check();
      for (int part = 0; part < part_count; part++) begin
        reg_write(part_address(part, PART_CLEAR), 32'h0000_00F0);
        for (int local_bank = 0; local_bank < bound(4); local_bank++)
          overflow_status[part][local_bank] = 1'b0;
        reg_expect(part_address(part, PART_STATUS), 32'hF0, 32'h0, "PART_STATUS after PART_CLEAR");
      end
    end
  endtask

  // Seven reports a cycle apart to distinct words of one sub-bank: the first
  // four commits meet the macro reads of later reports and take the four
  // dirty entries in order, and the last three write the macro. The second
  // pass puts the complements of the first four words in the same entries,
  // so that every entry holds each word bit at 0 and at 1.
  task automatic dirty_fill_check();
    int     words [2][4] = '{'{25, 38, 74, 14}, '{102, 89, 53, 113}};
    longint start;

    note("full dirty buffer");
    for (int pass = 0; pass < bound(2); pass++) begin
      for (int part = 0; part < part_count; part++)
        for (int local_bank = 0; local_bank < bound(4); local_bank++)
          for (int entry = 0; entry < bound(4); entry++)
            cm_write(part, local_bank, words[pass][entry], entry % 2, slow_pattern());

      wait_word_phase(8);
      start = cyc + 10;
      for (int local_bank = 0; local_bank < bound(4); local_bank++)
        for (int part = 0; part < part_count; part++)
          for (int index = 0; index < bound(7); index++) begin
            int row;
            row = index < 4 ? 32 * words[pass][index] + 16 * (index % 2) + 3 + local_bank
                            : 32 * (words[pass][index - 4] + 1) + 5;
            plan_report(part, start + 16 * local_bank + index, local_bank, row, 1'(index % 2), 8'h46, 1'b0);
          end
      wait_cycles(120);
      for (int part = 0; part < part_count; part++)
        reg_expect(part_address(part, PART_STATUS), 32'hF0, 32'h00, "PART_STATUS after filling the dirty buffer");
      for (int part = 0; part < part_count; part++)
        for (int local_bank = 0; local_bank < bound(4); local_bank++)
          for (int entry = 0; entry < bound(4); entry++)
            cm_read(part, local_bank, words[pass][entry], entry % 2);
    end
    fast_count_check();
  endtask

  // Reports to sub-bank 3 in every cycle from two cycles after a clk_cfg edge,
  // then a read of CM_DATA (sub-bank 2) or LOG[0] issued at that edge.
  task automatic flooded_access(input int part, input bit log_read, input int count, output bit served);
    logic [31:0] value;
    logic [1:0]  resp;
    longint      first;

    @(posedge clk_cfg);
    first = cyc + 2;
    for (int index = 0; index < count; index++)
      plan_report(part, first + index, 3, 32 * 50 + index % 32, 1'(index % 2), 8'h3C, 1'b0);
    reg_access(1'b0, part_address(part, log_read ? LOG_BASE : CM_DATA), '0, value, resp);
    served = resp == RESP_OKAY;
    if (served && !log_read) begin
      cm_read_valid[part] = 1'b1;
      cm_read_index[part] = {2'd2, 7'd7, 1'b0};
      cm_read_stale[part] = 1'b0;
      if (value != class_half(4 * part + 2, 7, 0))
        fail($sformatf("CM_DATA partition %0d sub-bank 2 word 7 half 0 reads 0x%08h after reports, expected 0x%08h",
                       part, value, class_half(4 * part + 2, 7, 0)));
    end
    while (cyc < first + count + 16)
      @(posedge clk_core);
  endtask

  // A class-map access is accepted in the first cycle without an LLC report
  // and a log read granted in the first cycle without a log write, which a
  // report makes 5 cycles after its own. The last cycles allowed, 26 and 30
  // after the request reaches the partition, are four apart, so the longest
  // report run after which a log read is still served is one cycle shorter
  // than for a class-map access, whatever the delay of the register path.
  task automatic grant_limit_check();
    int runs [2];
    int shortest;
    int longest;

    note("last accept and grant cycles");
    shortest = 1000;
    longest  = 0;
    for (int part = 0; part < part_count; part++) begin
      reg_write(part_address(part, CM_INDEX), {22'd0, 2'd2, 7'd7, 1'b0});
      for (int kind = 0; kind < bound(2); kind++) begin
        int served_run;
        int refused_run;
        served_run  = 12;
        refused_run = 60;
        while (refused_run - served_run > 1) begin
          int count;
          bit served;
          count = (served_run + refused_run) / 2;
          flooded_access(part, kind == 1, count, served);
          if (served)
            served_run = count;
          else
            refused_run = count;
        end
        if (served_run == 12 || refused_run == 60)
          fail($sformatf("bench: partition %0d %s limit outside the report runs tried", part,
                         kind == 1 ? "log read" : "class-map"));
        runs[kind] = served_run;
      end
      if (runs[1] != runs[0] - 1)
        fail($sformatf("partition %0d serves a log read after %0d reports and a class-map read after %0d, expected one fewer",
                       part, runs[1], runs[0]));
      if (runs[0] < shortest)
        shortest = runs[0];
      if (runs[0] > longest)
        longest = runs[0];
    end
    note($sformatf("class-map reads served after runs of up to %0d to %0d reports", shortest, longest));
  endtask

  // Reports in every cycle to sub-bank 2 keep its macro reading while the
  // walkers enter a new class word, so the read of the word after that waits
  // for the end of the burst and finds the word only in the dirty buffer. The
  // last reports go to another word, so that no commit of the word read
  // follows the read.
  task automatic walker_fetch_check();
    int          word;
    int          length;
    int          waited;
    logic [11:0] entry_row;
    longint      start;

    note("walker read from the dirty buffer");
    word = (int'(walk_pos[2][11:5]) + 5) % 128;
    for (int part = 0; part < part_count; part++)
      for (int half = 0; half < bound(2); half++)
        cm_write(part, 2, word, half, slow_pattern());

    entry_row = 12'(32 * ((word + 126) % 128) + 26);
    waited    = 0;
    while (12'(walk_pos[2][11:0] - entry_row) >= 12'd64) begin
      @(posedge clk_core);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("bench: sub-bank 2 walker never reached row %0d", entry_row));
        return;
      end
    end

    start  = cyc + 4;
    length = int'(10.0 * real'(ref_slot_ps()) / 1000.0 / core_period_ns);
    for (int part = 0; part < part_count; part++)
      for (int index = 0; index < length; index++)
        plan_report(part, start + index, 2, 32 * (index < length - 6 ? word : (word + 3) % 128) + index % 32,
                    1'(index % 2), 8'h61, 1'b0);
    while (cyc < start + length + 16)
      @(posedge clk_core);
  endtask

  // Reports in every cycle for 24 slots from three slots before the walkers
  // enter a new word hold the macro while the word after next is fetched.
  // The walker holds that word's 32 rows in hand, so it keeps pace and no
  // refresh of the sub-bank comes more than two slots later than the rows
  // passed allow. Each sub-bank of each partition in turn.
  task automatic walker_slack_check();
    int     length;
    longint start;

    note("walker slack under a short report flood");
    length = int'(24.0 * real'(ref_slot_ps()) / 1000.0 / core_period_ns);
    for (int turn = 0; turn < bound(4); turn++) begin
      wait_word_phase(29);
      start = cyc + 4;
      for (int part = 0; part < part_count; part++) begin
        int local_bank;
        int word;
        local_bank = (part + turn) % 4;
        word       = (int'(walk_pos[4 * part + local_bank][11:5]) + 64) % 128;
        lag_peak_slots[4 * part + local_bank] = 0.0;
        for (int index = 0; index < length; index++)
          plan_report(part, start + index, local_bank, 32 * word + index % 32, 1'(index % 2), 8'h29, 1'b0);
      end
      while (cyc < start + 2 * length)
        @(posedge clk_core);
      for (int part = 0; part < part_count; part++) begin
        int bank;
        bank = 4 * part + (part + turn) % 4;
        if (lag_peak_slots[bank] > 2.0)
          fail($sformatf("sub-bank %0d fell %0.1f slots behind under a report flood within its walker's slack",
                         bank, lag_peak_slots[bank]));
      end
    end
  endtask

  // The master holds cfg_bready and cfg_rready low for a few cycles after
  // each response appears
  task automatic held_response_check();
    logic [31:0] value;
    int          part;

    note("held responses");
    for (int hold = 1; hold <= bound(5); hold += 4) begin
      axi.response_wait = hold;
      part              = hold % part_count;
      reg_expect(TOP_ID, 32'hFFFF_FFFF, TOP_ID_VALUE, "TOP_ID");
      reg_expect(BASE_INTERVAL, 32'hFFFF, 32'd6400, "BASE_INTERVAL");
      irq_enable_set(32'h0000_0100 << hold);
      reg_expect(IRQ_ENABLE, 32'hFF03, 32'h0000_0100 << hold, "IRQ_ENABLE");
      reg_write(part_address(part, CM_INDEX), 32'(37 * hold));
      reg_expect(part_address(part, CM_INDEX), 32'h3FF, 32'(37 * hold), "CM_INDEX");
      reg_read(16'h8080, value, RESP_SLVERR);
      reg_write(part_address(part, 12'h100), 32'h1234, RESP_SLVERR);
      fast_count_check();
    end
    irq_enable_set(32'h0);
    axi.response_wait = 0;
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [1:0]  resp;
    longint      start;
    logic [15:0] unmapped_top [7] = '{16'h8024, 16'h803C, 16'h8080, 16'h80FC, 16'h8100, 16'h9000, 16'hFFFC};
    logic [11:0] unmapped_part [6] = '{12'h038, 12'h03C, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    logic [15:0] read_only_top [6] = '{TOP_ID, TIMEBASE_STATUS, UE_LOG_STATUS, UE_LOG_HEAD, 16'h8044, 16'h8068};
    logic [11:0] read_only_part [10] = '{PART_STATUS, PATROL_ADDR, UE_STATUS, UE_ADDR, UE_SYNDROME, UE_TOTAL,
                                         LOG_WPTR, CORR_COUNT, 12'h400, 12'h7FC};

    start_up();

    // Reset values
    reg_expect(BASE_INTERVAL, 32'hFFFF, 32'd6400, "BASE_INTERVAL");
    reg_expect(PACE_PERIOD, 32'hFFF, 32'd225, "PACE_PERIOD");
    reg_expect(IRQ_STATUS, 32'hFF03, 32'd0, "IRQ_STATUS");
    reg_expect(IRQ_ENABLE, 32'hFF03, 32'd0, "IRQ_ENABLE");
    reg_expect(UE_LOG_STATUS, 32'hF, 32'd0, "UE_LOG_STATUS");
    fast_count_check();
    ue_count_check();
    for (int part = 0; part < part_count; part += 7) begin
      reg_expect(part_address(part, PART_STATUS), 32'h1F1, 32'h001, "PART_STATUS");
      reg_expect(part_address(part, PATROL_CTRL), 32'h1, 32'd0, "PATROL_CTRL");
      reg_expect(part_address(part, PATROL_INTERVAL), 32'hFFFF, 32'd64, "PATROL_INTERVAL");
      reg_expect(part_address(part, PATROL_ADDR), 32'h3FFFC, 32'd0, "PATROL_ADDR");
      reg_expect(part_address(part, UE_STATUS), 32'h3, 32'd0, "UE_STATUS");
      reg_expect(part_address(part, UE_ADDR), 32'h3FFFD, 32'd0, "UE_ADDR");
      reg_expect(part_address(part, UE_SYNDROME), 32'hFF, 32'd0, "UE_SYNDROME");
      reg_expect(part_address(part, UE_TOTAL), 32'hFFFF, 32'd0, "UE_TOTAL");
      reg_expect(part_address(part, LOG_WPTR), 32'h1FF, 32'd0, "LOG_WPTR");
      reg_expect(part_address(part, CORR_COUNT), 32'hFFFF_FFFF, 32'd0, "CORR_COUNT");
      reg_expect(part_address(part, CM_INDEX), 32'h3FF, 32'd0, "CM_INDEX");
    end

    // Unmapped addresses, read-only registers and refused values
    note("register errors");
    foreach (unmapped_top[index]) begin
      reg_read(unmapped_top[index], value, RESP_SLVERR);
      reg_write(unmapped_top[index], 32'h1234, RESP_SLVERR);
    end
    for (int part = 1; part < part_count; part += 5)
      foreach (unmapped_part[index]) begin
        reg_read(part_address(part, unmapped_part[index]), value, RESP_SLVERR);
        reg_write(part_address(part, unmapped_part[index]), 32'h1234, RESP_SLVERR);
      end
    foreach (read_only_top[index])
      reg_write(read_only_top[index], 32'h0000_0101, RESP_SLVERR);
    foreach (read_only_part[index])
      reg_write(part_address(3, read_only_part[index]), 32'h0000_0101, RESP_SLVERR);
    reg_expect(TOP_ID, 32'hFFFF_FFFF, TOP_ID_VALUE, "TOP_ID after a write");
    reg_expect(part_address(3, CORR_COUNT), 32'hFFFF_FFFF, 32'd0, "CORR_COUNT after a write");
    reg_write(BASE_INTERVAL, 32'd4095, RESP_SLVERR);
    reg_write(BASE_INTERVAL, 32'd0, RESP_SLVERR);
    reg_expect(BASE_INTERVAL, 32'hFFFF, 32'd6400, "BASE_INTERVAL after refused values");
    reg_write(PACE_PERIOD, 32'd15, RESP_SLVERR);
    reg_write(PACE_PERIOD, 32'd0, RESP_SLVERR);
    reg_expect(PACE_PERIOD, 32'hFFF, 32'd225, "PACE_PERIOD after refused values");
    for (int part = 0; part < part_count; part++) begin
      reg_write(part_address(part, PATROL_INTERVAL), 32'd15, RESP_SLVERR);
      reg_write(part_address(part, PATROL_INTERVAL), 32'h0001_0000, RESP_SLVERR);
      reg_expect(part_address(part, PATROL_INTERVAL), 32'hFFFF, 32'd64, "PATROL_INTERVAL after refused values");
    end

    // Values that are taken
    set_base_interval(4096, 225);
    reg_expect(BASE_INTERVAL, 32'hFFFF, 32'd4096, "BASE_INTERVAL");
    set_base_interval(6400, 16);
    reg_expect(PACE_PERIOD, 32'hFFF, 32'd16, "PACE_PERIOD");
    set_base_interval(6400, 225);
    irq_enable_set(32'h0000_FF03);
    reg_expect(IRQ_ENABLE, 32'hFF03, 32'hFF03, "IRQ_ENABLE");
    irq_enable_set(32'h0);
    reg_write(part_address(2, PATROL_INTERVAL), 32'd16);
    reg_expect(part_address(2, PATROL_INTERVAL), 32'hFFFF, 32'd16, "PATROL_INTERVAL");
    reg_write(part_address(2, PATROL_INTERVAL), 32'd64);
    reg_write(part_address(6, CM_INDEX), 32'h3FF);
    reg_expect(part_address(6, CM_INDEX), 32'h3FF, 32'h3FF, "CM_INDEX");
    held_response_check();

    // Profile load and fast-row counts
    note("class map");
    for (int part = 0; part < part_count; part++) begin
      cm_write(part, part % 4, 3 + part, 0, random32());
      cm_write(part, (part + 1) % 4, 100 - part, 1, random32() | 32'h5555_5555);
      cm_read(part, part % 4, 3 + part, 0);
      cm_read(part, (part + 1) % 4, 100 - part, 1);
    end
    fast_count_check();
    for (int part = 0; part < part_count; part++)
      plan_report(part, cyc + 8, (part + 1) % 4, (100 - part) * 32 + 16 + part, 1'b1, 8'h1C, 1'b0);
    wait_cycles(40);
    fast_count_check();

    // A correction between a class-map read and the write of that half word
    cm_read(2, 1, 30, 0);
    plan_report(2, cyc + 20, 1, 30 * 32 + 5, 1'b0, 8'h2A, 1'b0);
    wait_cycles(60);
    cm_write(2, 1, 30, 0, 32'hFFFF_FFFF);
    cm_read(2, 1, 30, 0);
    cm_write(2, 1, 30, 0, 32'hFFFF_FFFF);
    cm_read(2, 1, 30, 0);

    // Register access during a report flood
    note("report flood");
    start = cyc + 10;
    for (int index = 0; index < 300; index++)
      plan_report(3, start + index, 0, 40 * 32 + index % 32, 1'(index % 2), 8'h0B, 1'b0);
    wait_cycles(60);
    reg_expect(part_address(3, PART_STATUS), 32'h1, 32'h1, "PART_STATUS during a report flood");
    reg_write(part_address(3, CM_INDEX), {22'd0, 2'd2, 7'd7, 1'b0});
    reg_access(1'b0, part_address(3, CM_DATA), '0, value, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("CM_DATA read during a report flood answered %s, expected SLVERR", resp_text(resp)));
    cm_read(4, 2, 7, 0);
    timebase_read(value);
    while (cyc < start + 320)
      @(posedge clk_core);
    wait_cycles(20);
    cm_read(3, 0, 40, 0);
    cm_read(3, 0, 40, 1);
    cm_read(3, 2, 7, 0);
    fast_count_check();

    // Report bursts within and beyond the dirty buffer
    note("report bursts");
    irq_enable_set(32'h0000_FF00);
    for (int word = 0; word < bound(4); word++)
      for (int half = 0; half < bound(2); half++)
        cm_write(5, 2, 80 + word, half, 32'hFFFF_FFFF);
    start = cyc + 10;
    walk_lax[16] = 1'b1;
    burst(4, 0, 6, 64, start);
    burst(5, 2, 12, 64, start);
    burst(6, 1, 4, 10, start);
    burst(7, 3, 8, 20, start);
    whole_bank_fast(22, start + 11 + 6);
    whole_bank_fast(31, start + 7 + 6);
    overflow_status[5][2]   = 1'b1;
    overflow_status[7][3]   = 1'b1;
    overflow_busy_until[22] = start + 2000;
    overflow_busy_until[31] = start + 2000;
    wait_cycles(60);
    reg_read(part_address(4, PART_STATUS), value);
    if (value[4]) begin
      whole_bank_fast(16, start + 5 + 6);
      overflow_status[4][0] = 1'b1;
      overflow_busy_until[16] = start + 2000;
    end
    walk_lax[16] = 1'b0;
    reg_expect(part_address(5, PART_STATUS), 32'hF0, 32'h40, "PART_STATUS after 12 reports");
    reg_expect(part_address(6, PART_STATUS), 32'hF0, 32'h00, "PART_STATUS after 4 reports");
    reg_expect(part_address(7, PART_STATUS), 32'hF0, 32'h80, "PART_STATUS after 8 reports");
    value = {16'd0, overflow_status[7][3], 1'b0, overflow_status[5][2], overflow_status[4][0], 12'd0};
    reg_expect(IRQ_STATUS, 32'hFF00, value, "IRQ_STATUS overflow bits");
    reg_write(IRQ_STATUS, 32'h0000_FF00);
    reg_expect(IRQ_STATUS, 32'hFF00, value, "IRQ_STATUS overflow bits after a write");
    wait_cycles(8);
    if (!cfg_irq)
      fail("cfg_irq low with an overflow pending and enabled");
    wait_cycles(600);
    cm_read(5, 2, 64, 0);
    cm_read(5, 2, 81, 1);
    cm_read(7, 3, 20, 0);
    cm_read(6, 1, 10, 0);
    fast_count_check();
    for (int part = 4; part < part_count; part++) begin
      reg_write(part_address(part, PART_CLEAR), 32'h0000_00F0);
      for (int local_bank = 0; local_bank < bound(4); local_bank++)
        overflow_status[part][local_bank] = 1'b0;
      reg_expect(part_address(part, PART_STATUS), 32'hF0, 32'h0, "PART_STATUS after PART_CLEAR");
    end
    reg_expect(IRQ_STATUS, 32'hFF00, 32'h0, "IRQ_STATUS overflow bits after PART_CLEAR");
    wait_cycles(8);
    if (cfg_irq)
      fail("cfg_irq high with nothing pending");
    cm_write(5, 2, 80, 0, 32'hAAAA_AAAA);
    cm_read(5, 2, 80, 0);
    fast_count_check();

    write_guard_check();
    flood_reads_check();
    walker_fetch_check();
    walker_slack_check();
    dirty_buffer_check();
    dirty_fill_check();
    grant_limit_check();
    for (int part = 0; part < part_count; part++)
      correction_log_check(part, 8);
    fast_count_check();
    finish_bench();
  endtask

  // ==========================================================================
  // Test: refresh intervals over many rounds
  // ==========================================================================

  // clk_ref runs at 5 ns with a base interval of 4096, so that a round takes
  // 20.5 us and an 8x window fits in the run; with every other row at 1x that
  // is 0.89 refresh commands a cycle per partition. During a core reset,
  // clk_core is stopped and clk_ref runs at 0.5 ns to bring the time base near
  // the slot wrap, which the core then loads.
  task automatic test_refresh();
    logic [31:0] value;
    int          rounds;
    real         round_ns;
    real         end_ns;
    real         pulse_ns;
    int          first_word;
    int          interval     [PARTS];
    longint      patrol_start [PARTS];
    longint      patrol_from  [PARTS];

    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 9;
    start_up();
    for (int tries = 0; tries < 10 && !restart_seen_done; tries++) begin
      wait_ns(1000.0);
      timebase_read(value);
    end
    set_base_interval(4096, matching_pace(4096));

    // Fast-forward of the time base with the core in reset
    core_reset_assert();
    wait_cycles(4);
    #0.2;
    core_running  = 1'b0;
    ref_period_ns = 0.5;
    #(30000.0 * 0.5);
    ref_period_ns = 5.0;
    rates_changed();
    #20;
    core_running = 1'b1;
    wait_cycles(10);
    core_reset_release();
    settle_after_reset();
    note($sformatf("time base at slot %0d", timebase_slot));

    // Mixed classes in three words of every sub-bank
    first_word = (int'(timebase_slot[11:0]) / 32 + 12) % 128;
    for (int bank = 0; bank < bank_count; bank++)
      for (int word = 0; word < bound(3); word++) begin
        cm_write(bank / 4, bank % 4, (first_word + 40 * word) % 128, 0, 32'hE4E4_E4E4);
        cm_write(bank / 4, bank % 4, (first_word + 40 * word) % 128, 1,
                 word == 0 ? 32'hFFFF_FFFF : (word == 1 ? 32'h5555_5555 : 32'hAAAA_AAAA));
      end
    fast_count_check();

    // Partitions 4 to 7 patrol at intervals above 2048 cycles
    for (int part = 0; part < part_count; part++) begin
      interval[part] = part < 4 ? 64 : 2048 + 512 * (part - 3);
      patrol_set(part, 1'b1, interval[part]);
      patrol_start[part] = cyc;
      patrol_from[part]  = patrol_reads[part];
      llc_mode[part]     = LLC_RANDOM;
      llc_load[part]     = 4;
    end
    report_permille = 1;

    // Rounds, with a time-base restart across the slot wrap
    round_ns = 4096.0 * 5.0;
    end_ns   = $realtime + real'(rounds) * round_ns;
    timebase_read(value, 1'b1);
    pulse_ns = (real'(32768 - 150 - int'(value[14:0]))) * 5.0;
    if (pulse_ns > 0.0)
      wait_ns(pulse_ns);
    note("rst_ref_n across the slot wrap");
    timebase_read(value);
    ref_reset_assert();
    wait_ns(1500.0);
    timebase_read(value);
    ref_reset_release();
    wait_ns(1000.0);
    set_base_interval(4096, matching_pace(4096));
    while ($realtime < end_ns) begin
      wait_ns(10000.0);
      timebase_read(value, 1'b1);
    end

    // Patrol rate at the long intervals
    for (int part = 4; part < part_count; part++) begin
      longint expected;
      longint seen;
      expected = (cyc - patrol_start[part]) / interval[part];
      seen     = patrol_reads[part] - patrol_from[part];
      if (seen < expected - 2 || seen > expected + 2)
        fail($sformatf("partition %0d made %0d patrol reads in %0d cycles at an interval of %0d, expected %0d",
                       part, seen, cyc - patrol_start[part], interval[part], expected));
    end

    quiesce();
    fast_count_check();
    for (int part = 0; part < part_count; part++)
      correction_log_check(part, 48);
    finish_bench();
  endtask

  // ==========================================================================
  // Test: random mix
  // ==========================================================================

  task automatic test_random();
    logic [31:0] value;
    int          length;

    if (!$value$plusargs("cycles=%d", length))
      length = 30000;
    start_up();
    for (int part = 0; part < part_count; part++) begin
      for (int index = 30; index < 600; index += 53)
        edram.flip(4 * part, 12'(index / 4), 2'(index % 4), random_below(144));
      patrol_set(part, 1'b1, 16 + random_below(64));
      llc_mode[part] = LLC_RANDOM;
      llc_load[part] = 20 + random_below(80);
    end
    write_percent   = 30 + random_below(40);
    drop_permille   = 10;
    report_permille = 4;
    fatal_permille  = 60;
    ue_strict       = 1'b0;
    irq_enable_set(32'h0000_FF03);

    for (int step = 0; step < length / 1000; step++) begin
      int part;
      part = random_below(PARTS);
      case (random_below(6))
        0: cm_write(part, random_below(4), random_below(128), random_below(2), random32());
        1: cm_read(part, random_below(4), random_below(128), random_below(2), 1'b0);
        2: timebase_read(value);
        3: reg_expect(part_address(part, PART_STATUS), 32'h1, 32'h1, "PART_STATUS");
        4: begin
          for (int index = 0; index < bound(6); index++)
            if (report_slot_free(part, cyc + 10 + index))
              plan_report(part, cyc + 10 + index, random_below(4), random_below(4096), 1'b0, 8'h0B, 1'b0);
        end
        default: llc_load[part] = random_below(100);
      endcase
      wait_cycles(1000);
    end

    quiesce();
    wait_cycles(500);
    fast_count_check();
    for (int part = 0; part < part_count; part++) begin
      reg_expect(part_address(part, UE_TOTAL), 32'hFFFF, 32'(ue_total[part]), "UE_TOTAL");
      reg_expect(part_address(part, CORR_COUNT), 32'hFFFF_FFFF, 32'(corr_total[part]), "CORR_COUNT");
    end
    ue_log_drain(-1);
    finish_bench();
  endtask

  // ==========================================================================
  // Test: overflow sweeps of two sub-banks at once
  // ==========================================================================

  // Each partition overflows two sub-banks with eight reports to distinct
  // words each, 64 cycles after the partition before it. A sweep word waits
  // only for the word of its own sub-bank in U2, so the two sweeps share U0
  // and both end about 260 cycles after the first report. A CM_DATA read of
  // the second sub-bank issued 360 cycles after that report is then served.
  // Had its sweep waited behind the other sub-bank's, it would run until
  // about cycle 520 and the read would get SLVERR.
  localparam int SWEEP_READ_CYCLES = 360;

  task automatic test_sweeps();
    int          pairs [2][2] = '{'{0, 2}, '{1, 3}};
    int          read_cycles;
    longint      start;
    logic [31:0] value;
    logic [1:0]  resp;

    if (!$value$plusargs("sweep_read=%d", read_cycles))
      read_cycles = SWEEP_READ_CYCLES;
    start_up();
    for (int pair = 0; pair < bound(2); pair++) begin
      int second;
      second = pairs[pair][1];
      note($sformatf("overflow sweeps of sub-banks %0d and %0d", pairs[pair][0], second));
      for (int part = 0; part < part_count; part++)
        reg_write(part_address(part, CM_INDEX), {22'd0, 2'(second), 7'd70, 1'b0});

      wait_word_phase(10);
      start = cyc + 10;
      for (int part = 0; part < part_count; part++)
        for (int turn = 0; turn < bound(2); turn++) begin
          int     local_bank;
          int     bank;
          longint first;
          local_bank = pairs[pair][turn];
          bank       = 4 * part + local_bank;
          first      = start + 64 * part + 8 * turn;
          for (int index = 0; index < bound(8); index++)
            plan_report(part, first + index, local_bank, (70 + 3 * index) * 32 + index, 1'b0, 8'h4C, 1'b0);
          whole_bank_fast(bank, first + 7 + 6);
          overflow_status[part][local_bank] = 1'b1;
          overflow_busy_until[bank]         = first + 2000;
        end

      // Second sub-bank read once both sweeps should have ended
      for (int part = 0; part < part_count; part++) begin
        while (cyc < start + 64 * part + read_cycles)
          @(posedge clk_core);
        if (cyc > start + 64 * part + read_cycles + 10)
          fail($sformatf("bench: class-map read of partition %0d issued late after its sweeps", part));
        reg_access(1'b0, part_address(part, CM_DATA), '0, value, resp);
        if (resp != RESP_OKAY)
          fail($sformatf("partition %0d CM_DATA read of sub-bank %0d %0d cycles after its overflow answered %s, expected OKAY",
                         part, second, read_cycles, resp_text(resp)));
        else begin
          cm_read_valid[part] = 1'b1;
          cm_read_index[part] = {2'(second), 7'd70, 1'b0};
          cm_read_stale[part] = 1'b0;
          if (value != class_half(4 * part + second, 70, 0))
            fail($sformatf("CM_DATA partition %0d sub-bank %0d word 70 half 0 reads 0x%08h after its sweep, expected 0x%08h",
                           part, second, value, class_half(4 * part + second, 70, 0)));
        end
      end

      wait_cycles(400);
      for (int part = 0; part < part_count; part++) begin
        reg_expect(part_address(part, PART_STATUS), 32'hF0, 32'h10 << pairs[pair][0] | 32'h10 << second,
                   "PART_STATUS after two overflows");
        for (int turn = 0; turn < bound(2); turn++)
          for (int word = 0; word < 128; word += 61)
            cm_read(part, pairs[pair][turn], word, 1);
      end
      fast_count_check();
      for (int part = 0; part < part_count; part++) begin
        reg_write(part_address(part, PART_CLEAR), 32'h0000_00F0);
        for (int local_bank = 0; local_bank < bound(4); local_bank++)
          overflow_status[part][local_bank] = 1'b0;
        reg_expect(part_address(part, PART_STATUS), 32'hF0, 32'h0, "PART_STATUS after PART_CLEAR");
      end
    end
    finish_bench();
  endtask

  // ==========================================================================
  // Test: refresh through a report flood
  // ==========================================================================

  // Reports in every cycle to one class word of one sub-bank per partition
  // hold its class-map macro for 160 slots, far longer than the two words a
  // walker holds. The flood starts one round after reset, three slots before
  // the walkers enter a new word, so that the rows it meets were refreshed
  // one base interval earlier. Rows 16 to 31 of the words that the flooded
  // walkers pass are loaded at 2x to 8x beforehand, and every refresh of such
  // a row in a round where it is not due must come at a backlog of 12 rows or
  // more. The other rows stay 1x, and the refresh delay is taken over them.
  task automatic test_flood();
    logic [31:0] status;
    int          slots;
    int          length;
    int          first_word;
    longint      start;
    longint      longest;
    real         slot_ns;
    real         flood_ns;

    if (!$value$plusargs("flood_slots=%d", slots))
      slots = 160;
    start_up();
    slot_ns  = real'(ref_slot_ps()) / 1000.0;
    flood_ns = $realtime + real'(interval_ps()) / 1000.0 + 64.0 * slot_ns;

    // Slow rows from the word before the one the flood starts in
    timebase_read(status);
    first_word = (int'(status[11:0]) + 64 + ((29 - int'(status[11:0]) - 64) & 31)) / 32 - 1;
    for (int part = 0; part < part_count; part++)
      for (int word = 0; word < bound(10); word++)
        cm_write(part, part % 4, (first_word + word) % 128, 1, slow_pattern());
    wait_ns(flood_ns - $realtime);
    timebase_read(status, 1'b1);

    note($sformatf("report flood of %0d slots", slots));
    wait_word_phase(29);
    for (int part = 0; part < part_count; part++) begin
      int offset;
      offset = (int'(walk_pos[4 * part + part % 4][11:5]) - first_word) & 127;
      if (offset > 2)
        fail($sformatf("bench: sub-bank %0d walker in word %0d at the flood, slow rows start at word %0d",
                       4 * part + part % 4, walk_pos[4 * part + part % 4][11:5], first_word));
    end
    backlog_judged = 1'b1;
    for (int part = 0; part < part_count; part++)
      longest_gap_ps[4 * part + part % 4] = 0;
    start  = cyc + 4;
    length = int'(real'(slots) * slot_ns / core_period_ns);
    for (int part = 0; part < part_count; part++) begin
      int local_bank;
      int word;
      local_bank = part % 4;
      word       = (int'(walk_pos[4 * part + local_bank][11:5]) + 64) % 128;
      for (int index = 0; index < length; index++)
        plan_report(part, start + index, local_bank, 32 * word + index % 32, 1'(index % 2), 8'h5A, 1'b0);
    end
    while (cyc < start + length + 1000)
      @(posedge clk_core);
    backlog_judged = 1'b0;
    wait_cycles(64);
    note($sformatf("%0d refreshes of rows not due under the flood, at backlogs of %0d to %0d rows by the other walkers",
                   backlog_checked, backlog_lowest, backlog_highest));
    if (backlog_checked == 0 && slots >= 100)
      fail("no refresh of a row that is not due under the flood");
    if (backlog_unjudged > 0)
      fail($sformatf("%0d refreshes of rows not due under the flood could not be bounded from the other walkers",
                     backlog_unjudged));

    // Longest time between two refreshes of a row of a flooded sub-bank
    longest = 0;
    for (int part = 0; part < part_count; part++)
      if (longest_gap_ps[4 * part + part % 4] > longest)
        longest = longest_gap_ps[4 * part + part % 4];
    note($sformatf("longest refresh interval %0.3f us, limit %0.3f us", real'(longest) / 1.0e6,
                   real'(interval_ps() + refresh_tolerance_ps()) / 1.0e6));
    $display("FIGURE flood_refresh_delay_slots %0d", (longest - interval_ps()) / ref_slot_ps());

    quiesce();
    fast_count_check();
    for (int part = 0; part < part_count; part++)
      correction_log_check(part, 8);
    finish_bench();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  real watchdog_limit_us;

  initial begin
    #0.05;
    case (test_name)
      "refresh":      watchdog_limit_us = 400.0;
      "resets":       watchdog_limit_us = 200.0;
      "class_update": watchdog_limit_us = 200.0;
      default:        watchdog_limit_us = 150.0;
    endcase
    if ($test$plusargs("watchdog_us"))
      watchdog_limit_us = watchdog_us;
    #(watchdog_limit_us * 1000.0);
    $display("BENCH FAIL watchdog after %0.0f us", watchdog_limit_us);
    $finish;
  end

  initial begin
    #0.1;
    random_state = random_state ^ 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, clk_ref %0.3f ns", test_name, seed, core_period_ns,
                   ref_period_ns));
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "class_update": test_class_update();
      "resets":       test_resets();
      "errors":       test_errors();
      "registers":    test_registers();
      "refresh":      test_refresh();
      "random":       test_random();
      "flood":        test_flood();
      "sweeps":       test_sweeps();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
