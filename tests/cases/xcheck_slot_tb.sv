// ============================================================================
// xcheck_slot_tb.sv : four-state check with the walkers started mid-map
// ============================================================================

`timescale 1ns / 1ps

`ifndef XCHECK_DUT
`define XCHECK_DUT rsc_top
`endif

module xcheck_slot_tb;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The first core release comes with the others, and the core reset is
  // asserted again FIRST_RUN cycles later. That is long enough for the time
  // base to finish its restart, so that the next core release loads the slot
  // count from it, and short enough that the reset sweep has not reached
  // word 16, so the class map from there on keeps its unknown power-up
  // contents. The time base runs on at 100 MHz while the core is held in
  // reset, and the second release finds the slot count a few rows into
  // TARGET_WORD.
  localparam int RESET_CYCLES = 40;
  localparam int FIRST_RUN    = 16;
  localparam int TARGET_WORD  = 48;
  localparam int TARGET_ROW   = 32 * TARGET_WORD + 8;
  localparam int CHECK_FROM   = 16;
  localparam int RUN_CYCLES   = 400;
  localparam int SWEEP_CYCLES = 128;
  localparam int LOWEST_ROW   = 32 * 17;

  localparam int PARTS       = 8;
  localparam int SUBBANKS    = 32;
  localparam int SCAN_CHAINS = 104;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core   = 1'b0;
  logic clk_cfg    = 1'b0;
  logic clk_ref    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  logic rst_ref_n  = 1'b0;

  // Both clocks come from one process, so that their rising edges fall in
  // the same time step without a race between the two domains
  initial begin
    forever begin
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #0.556;
      clk_core = 1'b0;
      #0.555;
    end
  end

  initial begin
    #3.7;
    forever #5.0 clk_ref = ~clk_ref;
  end

  // Slot count of the time base at BASE_INTERVAL 6400
  int slot        = 0;
  int accumulator = 0;

  always @(posedge clk_ref)
    if (rst_ref_n) begin
      if (accumulator + 4096 >= 6400) begin
        accumulator <= accumulator + 4096 - 6400;
        slot        <= slot + 1;
      end
      else
        accumulator <= accumulator + 4096;
    end

  int cycle         = 0;
  int release_cycle = -1;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_ref_n  = 1'b1;

    repeat (FIRST_RUN) @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b0;

    wait (slot >= TARGET_ROW);
    @(posedge clk_core);
    #0.3;
    rst_core_n    = 1'b1;
    release_cycle = cycle;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [SUBBANKS-1:0]      bank_cmd_valid;
  logic [2*SUBBANKS-1:0]    bank_cmd_op;
  logic [12*SUBBANKS-1:0]   bank_cmd_row;
  logic [2*SUBBANKS-1:0]    bank_cmd_col;
  logic [144*SUBBANKS-1:0]  bank_cmd_wdata;
  logic [PARTS-1:0]         llc_req_ready;
  logic [PARTS-1:0]         llc_rsp_valid;
  logic [6*PARTS-1:0]       llc_rsp_tag;
  logic [144*PARTS-1:0]     llc_rsp_data;
  logic                     cfg_awready;
  logic                     cfg_wready;
  logic                     cfg_bvalid;
  logic [1:0]               cfg_bresp;
  logic                     cfg_arready;
  logic                     cfg_rvalid;
  logic [31:0]              cfg_rdata;
  logic [1:0]               cfg_rresp;
  logic                     cfg_irq;
  logic [SCAN_CHAINS-1:0]   scan_out;

  `XCHECK_DUT u_dut (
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
    .bank_rd_valid    ('0),
    .bank_rd_data     ('0),
    .llc_req_valid    ('0),
    .llc_req_ready    (llc_req_ready),
    .llc_req_write    ('0),
    .llc_req_bank     ('0),
    .llc_req_row      ('0),
    .llc_req_col      ('0),
    .llc_req_tag      ('0),
    .llc_req_wdata    ('0),
    .llc_rsp_valid    (llc_rsp_valid),
    .llc_rsp_tag      (llc_rsp_tag),
    .llc_rsp_data     (llc_rsp_data),
    .llc_rpt_valid    ('0),
    .llc_rpt_bank     ('0),
    .llc_rpt_row      ('0),
    .llc_rpt_half     ('0),
    .llc_rpt_syndrome ('0),
    .llc_rpt_fatal    ('0),
    .cfg_awvalid      (1'b0),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       ('0),
    .cfg_wvalid       (1'b0),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        ('0),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (1'b0),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (1'b0),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       ('0),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (1'b0),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_irq          (cfg_irq),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Check at every clk_core edge
  // ==========================================================================

  localparam int SIGNALS = 15;

  int    checked  = 0;
  int    failures = 0;
  int    commands = 0;
  int    first_row = -1;
  int    late_refreshes = 0;
  int    skips = 0;
  int    last_row [SUBBANKS];
  int    count [SIGNALS];
  string name  [SIGNALS];
  string phase;

  initial begin
    for (int i = 0; i < SIGNALS; i++)
      count[i] = 0;
    for (int b = 0; b < SUBBANKS; b++)
      last_row[b] = -1;
  end

  // Only the first unknown sample of each signal is printed, then a count
  task automatic flag(input int index, input string signal, input string value);
    failures++;
    if (count[index] == 0) begin
      name[index] = signal;
      $display("XCHECK FAIL %s = %s at clk_core cycle %0d (%s)", signal, value, cycle, phase);
    end
    count[index]++;
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n)
      phase = "in reset";
    else if (release_cycle < 0)
      phase = "after the first release";
    else
      phase = $sformatf("%0d cycles after the second release", cycle - release_cycle);

    if (cycle >= CHECK_FROM) begin
      checked++;

      if ($isunknown(bank_cmd_valid)) flag(0,  "bank_cmd_valid", $sformatf("%b", bank_cmd_valid));
      if ($isunknown(bank_cmd_op))    flag(1,  "bank_cmd_op",    $sformatf("%b", bank_cmd_op));
      if ($isunknown(llc_req_ready))  flag(2,  "llc_req_ready",  $sformatf("%b", llc_req_ready));
      if ($isunknown(llc_rsp_valid))  flag(3,  "llc_rsp_valid",  $sformatf("%b", llc_rsp_valid));
      if ($isunknown(cfg_awready))    flag(4,  "cfg_awready",    $sformatf("%b", cfg_awready));
      if ($isunknown(cfg_wready))     flag(5,  "cfg_wready",     $sformatf("%b", cfg_wready));
      if ($isunknown(cfg_arready))    flag(6,  "cfg_arready",    $sformatf("%b", cfg_arready));
      if ($isunknown(cfg_bvalid))     flag(7,  "cfg_bvalid",     $sformatf("%b", cfg_bvalid));
      if ($isunknown(cfg_rvalid))     flag(8,  "cfg_rvalid",     $sformatf("%b", cfg_rvalid));
      if ($isunknown(cfg_irq))        flag(9,  "cfg_irq",        $sformatf("%b", cfg_irq));
      if ($isunknown(scan_out))       flag(10, "scan_out",       $sformatf("%h", scan_out));

      // Qualified fields
      for (int b = 0; b < SUBBANKS; b++)
        if (bank_cmd_valid[b] === 1'b1 && $isunknown(bank_cmd_row[12*b +: 12]))
          flag(11, $sformatf("bank_cmd_row[%0d]", b), $sformatf("%h", bank_cmd_row[12*b +: 12]));
      for (int p = 0; p < PARTS; p++)
        if (llc_rsp_valid[p] === 1'b1 && $isunknown(llc_rsp_tag[6*p +: 6]))
          flag(12, $sformatf("llc_rsp_tag[%0d]", p), $sformatf("%h", llc_rsp_tag[6*p +: 6]));
      if (cfg_bvalid === 1'b1 && $isunknown(cfg_bresp)) flag(13, "cfg_bresp", $sformatf("%b", cfg_bresp));
      if (cfg_rvalid === 1'b1 && $isunknown(cfg_rresp)) flag(14, "cfg_rresp", $sformatf("%b", cfg_rresp));
    end

    if (!$isunknown(bank_cmd_valid))
      commands += $countones(bank_cmd_valid);

    // Refresh rows after the second release. Every row is 1x then, so each
    // walker refreshes every row in turn, and a row passed over was decided
    // from a class word that the reset sweep had not written.
    if (release_cycle >= 0 && rst_core_n)
      for (int b = 0; b < SUBBANKS; b++)
        if (bank_cmd_valid[b] === 1'b1 && bank_cmd_op[2*b +: 2] === 2'd2 &&
            !$isunknown(bank_cmd_row[12*b +: 12])) begin
          int row;
          row = int'(bank_cmd_row[12*b +: 12]);
          if (first_row < 0)
            first_row = row;
          if (last_row[b] >= 0 && row != (last_row[b] + 1) % 4096) begin
            if (skips == 0)
              $display("XCHECK FAIL sub-bank %0d refreshed row %0d after row %0d at clk_core cycle %0d (%s), with every row at 1x",
                       b, row, last_row[b], cycle, phase);
            skips++;
          end
          last_row[b] = row;
          if (cycle - release_cycle > SWEEP_CYCLES + 8)
            late_refreshes++;
        end

    cycle++;
    if (release_cycle >= 0 && cycle == release_cycle + RUN_CYCLES)
      finish_run();
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic finish_run();
    string start;
    if (checked != cycle - CHECK_FROM) begin
      $display("XCHECK FAIL checked %0d clk_core edges, expected %0d", checked, cycle - CHECK_FROM);
      $fatal(1);
    end
    if (failures != 0 || skips != 0) begin
      for (int i = 0; i < SIGNALS; i++)
        if (count[i] != 0)
          $display("XCHECK FAIL %s unknown at %0d of %0d clk_core edges", name[i], count[i], checked);
      if (skips != 0)
        $display("XCHECK FAIL %0d refreshes passed over rows after the second release", skips);
      $fatal(1);
    end

    // The stand-in tops of the selftest have no walkers
`ifndef XCHECK_STANDIN
    if (first_row < LOWEST_ROW) begin
      $display("XCHECK FAIL walkers started at row %0d after the second release, expected row %0d or above (word 17)",
               first_row, LOWEST_ROW);
      $fatal(1);
    end
    if (late_refreshes == 0) begin
      $display("XCHECK FAIL no refresh in the %0d cycles after the reset sweep", RUN_CYCLES - SWEEP_CYCLES - 8);
      $fatal(1);
    end
`endif

    if (first_row < 0)
      start = "no refresh";
    else
      start = $sformatf("the walkers from row %0d (word %0d)", first_row, first_row / 32);
    $display("XCHECK PASS %0d clk_core edges, second core release in cycle %0d with %s, %0d cycles after it, %0d bank commands (%0d refreshes after the sweep, no row passed over), no unknown control output",
             checked, release_cycle, start, RUN_CYCLES, commands, late_refreshes);
    $finish;
  endtask

endmodule
