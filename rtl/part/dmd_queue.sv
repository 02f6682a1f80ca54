// ============================================================================
// dmd_queue.sv : in-order demand queue with ingress bypass
// ============================================================================

module dmd_queue #(
  parameter int DQ_DEPTH = 8
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         rst_core_n,

  // LLC request pins
  input  logic         llc_req_valid,
  output logic         llc_req_ready,
  input  logic         llc_req_write,
  input  logic [1:0]   llc_req_bank,
  input  logic [11:0]  llc_req_row,
  input  logic [1:0]   llc_req_col,
  input  logic [5:0]   llc_req_tag,
  input  logic [143:0] llc_req_wdata,

  // Oldest request, from the queue or the ingress register
  output logic         head_valid,
  output logic         head_write,
  output logic [1:0]   head_bank,
  output logic [11:0]  head_row,
  output logic [1:0]   head_col,
  output logic [5:0]   head_tag,
  output logic [143:0] head_wdata,
  input  logic         head_pop
);

  localparam int PTR_BITS   = $clog2(DQ_DEPTH);
  localparam int COUNT_BITS = $clog2(DQ_DEPTH + 1);
  localparam int ENTRY_BITS = 1 + 2 + 12 + 2 + 6 + 144;

  localparam logic [PTR_BITS-1:0]   LAST_SLOT = PTR_BITS'(DQ_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] CAPACITY  = COUNT_BITS'(DQ_DEPTH);

  typedef struct packed {
    logic         write;
    logic [1:0]   bank;
    logic [11:0]  row;
    logic [1:0]   col;
    logic [5:0]   tag;
    logic [143:0] wdata;
  } request_t;

  // ==========================================================================
  // Ingress register
  // ==========================================================================

  logic     accept;
  logic     ingress_valid;
  request_t ingress;

  assign accept = llc_req_valid & llc_req_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= accept;
    end
  end

  // A request stays in the ingress register for exactly one cycle, so the
  // register can load on valid alone and keeps the ready term off this enable.
  always_ff @(posedge clk_core) begin
    if (llc_req_valid) begin
      ingress.write <= llc_req_write;
      ingress.bank  <= llc_req_bank;
      ingress.row   <= llc_req_row;
      ingress.col   <= llc_req_col;
      ingress.tag   <= llc_req_tag;
      ingress.wdata <= llc_req_wdata;
    end
  end

  // ==========================================================================
  // Queue storage
  // ==========================================================================

  logic [ENTRY_BITS-1:0] entry [DQ_DEPTH];
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [COUNT_BITS-1:0] count;
  logic                  queue_empty;
  logic                  push;
  logic                  pop_entry;

  assign queue_empty = (count == '0);
  assign push        = ingress_valid & ~(queue_empty & head_pop);
  assign pop_entry   = head_pop & ~queue_empty;

  // The slot at write_ptr is free whenever the ingress register is valid, so
  // it is written even when the request bypasses the queue. This keeps the
  // arbitration result off the wide write enables.
  always_ff @(posedge clk_core) begin
    if (ingress_valid) begin
      entry[write_ptr] <= ingress;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST_SLOT) ? '0 : write_ptr + 1'b1;
      end
      if (pop_entry) begin
        read_ptr <= (read_ptr == LAST_SLOT) ? '0 : read_ptr + 1'b1;
      end
      if (push & ~pop_entry) begin
        count <= count + 1'b1;
      end else if (pop_entry & ~push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  request_t head;

  assign head       = queue_empty ? ingress : entry[read_ptr];
  assign head_valid = ~queue_empty | ingress_valid;
  assign head_write = head.write;
  assign head_bank  = head.bank;
  assign head_row   = head.row;
  assign head_col   = head.col;
  assign head_tag   = head.tag;
  assign head_wdata = head.wdata;

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The ingress register always moves on in the next cycle, so the queue
  // alone must hold every request. Ready is set while the requests held after
  // this cycle (held + accept - pop) number fewer than DQ_DEPTH, which leaves
  // a slot for a request accepted in the next cycle.
  logic [COUNT_BITS-1:0] held;
  logic                  ready_next;

  assign held = count + COUNT_BITS'(ingress_valid);

  always_comb begin
    case ({accept, head_pop})
      2'b10:   ready_next = (held < CAPACITY - 1'b1);
      2'b01:   ready_next = 1'b1;
      default: ready_next = (held < CAPACITY);
    endcase
  end

  // Ready also falls on the reset pin itself, which the partition registers
  // once, so that ready is already 0 in the first cycle of reset.
  always_ff @(posedge clk_core) begin
    if (!rst_n || !rst_core_n) begin
      llc_req_ready <= 1'b0;
    end else begin
      llc_req_ready <= ready_next;
    end
  end

endmodule
