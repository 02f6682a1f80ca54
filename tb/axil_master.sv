// ============================================================================
// axil_master.sv : AXI4-Lite master of the configuration port
// ============================================================================

module axil_master (
  input  logic        clk,
  input  logic        rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import rsc_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 600;

  int  errors;
  bit  judge;
  bit  busy;
  bit  write_open;
  bit  read_open;
  int  reset_cycles;
  int  longest_access;
  int  last_access;
  int  response_wait;

  initial begin
    awvalid        = 1'b0;
    awaddr         = '0;
    wvalid         = 1'b0;
    wdata          = '0;
    bready         = 1'b0;
    arvalid        = 1'b0;
    araddr         = '0;
    rready         = 1'b0;
    errors         = 0;
    judge          = 1'b0;
    busy           = 1'b0;
    write_open     = 1'b0;
    read_open      = 1'b0;
    reset_cycles   = 0;
    longest_access = 0;
    last_access    = 0;
    response_wait  = 0;
  end

  function automatic void fail(string message);
    $display("ERROR %0.1f ns axi: %s", $realtime, message);
    errors++;
  endfunction

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // Sampled between edges, when the transaction flags are settled
  always @(negedge clk) begin
    if (!rst_n)
      reset_cycles <= reset_cycles + 1;
    else
      reset_cycles <= 0;

    if (judge && !rst_n && reset_cycles >= 2) begin
      if (bvalid || rvalid)
        fail("response valid while rst_cfg_n is asserted");
      if ((awvalid && awready) || (wvalid && wready) || (arvalid && arready))
        fail("transfer offered to a slave in reset was accepted");
    end

    // The reset reaches the slave logic within 4 cycles of the pin
    if (judge && !rst_n && reset_cycles >= 4 && (awready || wready || arready))
      fail("ready high while rst_cfg_n is asserted");

    if (judge && rst_n) begin
      if (bvalid && !write_open)
        fail("write response with no write outstanding");
      if (rvalid && !read_open)
        fail("read response with no read outstanding");
      if (awready != wready)
        fail("cfg_awready and cfg_wready not raised together");
      if ((awready && !awvalid) || (wready && !wvalid) || (arready && !arvalid))
        fail("ready raised with no transfer offered");
    end
  end

  // ==========================================================================
  // Transactions
  // ==========================================================================

  task automatic acquire();
    while (busy)
      @(posedge clk);
    busy = 1'b1;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] resp);
    bit address_done;
    bit data_done;
    int waited;
    int answered;
    int held;

    acquire();
    awaddr       <= address;
    awvalid      <= 1'b1;
    wdata        <= data;
    wvalid       <= 1'b1;
    address_done = 1'b0;
    data_done    = 1'b0;
    write_open   = 1'b1;
    resp         = RESP_ABORTED;
    waited       = 0;

    while (!(address_done && data_done)) begin
      @(posedge clk);
      waited++;
      if (!rst_n || waited > TIMEOUT_CYCLES) begin
        if (rst_n)
          fail($sformatf("write 0x%04h not accepted", address));
        awvalid    <= 1'b0;
        wvalid     <= 1'b0;
        write_open = 1'b0;
        busy       = 1'b0;
        return;
      end
      if (awvalid && awready) begin
        address_done = 1'b1;
        awvalid      <= 1'b0;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
        wvalid    <= 1'b0;
      end
    end

    bready <= (response_wait == 0);
    answered = 0;
    held     = 0;
    forever begin
      @(posedge clk);
      waited++;
      if (!rst_n || waited > TIMEOUT_CYCLES) begin
        if (rst_n)
          fail($sformatf("no write response for 0x%04h", address));
        break;
      end
      if (answered != 0 && (!bvalid || bresp != resp)) begin
        fail($sformatf("write response for 0x%04h changed before cfg_bready", address));
        break;
      end
      if (bvalid && answered == 0) begin
        answered = waited;
        resp     = bresp;
      end
      if (bvalid && bready)
        break;
      if (answered != 0) begin
        held++;
        if (held >= response_wait)
          bready <= 1'b1;
      end
    end
    bready      <= 1'b0;
    write_open  = 1'b0;
    last_access = answered != 0 ? answered : waited;
    if (last_access > longest_access)
      longest_access = last_access;
    busy = 1'b0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    int answered;
    int held;

    acquire();
    araddr    <= address;
    arvalid   <= 1'b1;
    read_open = 1'b1;
    resp      = RESP_ABORTED;
    data      = '0;
    waited    = 0;

    forever begin
      @(posedge clk);
      waited++;
      if (!rst_n || waited > TIMEOUT_CYCLES) begin
        if (rst_n)
          fail($sformatf("read 0x%04h not accepted", address));
        arvalid   <= 1'b0;
        read_open = 1'b0;
        busy      = 1'b0;
        return;
      end
      if (arready)
        break;
    end
    arvalid <= 1'b0;

    rready <= (response_wait == 0);
    answered = 0;
    held     = 0;
    forever begin
      @(posedge clk);
      waited++;
      if (!rst_n || waited > TIMEOUT_CYCLES) begin
        if (rst_n)
          fail($sformatf("no read response for 0x%04h", address));
        break;
      end
      if (answered != 0 && (!rvalid || rresp != resp || rdata != data)) begin
        fail($sformatf("read response for 0x%04h changed before cfg_rready", address));
        break;
      end
      if (rvalid && answered == 0) begin
        answered = waited;
        data     = rdata;
        resp     = rresp;
      end
      if (rvalid && rready)
        break;
      if (answered != 0) begin
        held++;
        if (held >= response_wait)
          rready <= 1'b1;
      end
    end
    rready      <= 1'b0;
    read_open   = 1'b0;
    last_access = answered != 0 ? answered : waited;
    if (last_access > longest_access)
      longest_access = last_access;
    busy = 1'b0;
  endtask

  // Valid raised while the slave is in reset, to show that it accepts nothing
  task automatic probe_in_reset(input logic [15:0] address, input int cycles);
    acquire();
    araddr  <= address;
    arvalid <= 1'b1;
    repeat (cycles)
      @(posedge clk);
    arvalid <= 1'b0;
    busy = 1'b0;
  endtask

endmodule
