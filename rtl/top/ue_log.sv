// ============================================================================
// ue_log.sv : uncorrectable-error fetch, log and counts
// ============================================================================

module ue_log (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // Partition levels from the channel stages
  input  logic [7:0]   ue_pending,
  input  logic [7:0]   ovf_pending,

  // Register path through cfg_bridge
  output logic         req_valid,
  output logic         req_write,
  output logic [2:0]   req_part,
  output logic [11:0]  req_offset,
  input  logic         req_grant,
  input  logic         rsp_valid,
  input  logic         rsp_err,
  input  logic [17:0]  rsp_data,
  input  logic         clear_valid,
  input  logic [2:0]   clear_part,

  // Register file on clk_cfg
  input  logic         log_pop,
  output logic [1:0]   ue_event,
  output logic [7:0]   overflow,
  output logic [3:0]   log_count,
  output logic [28:0]  log_head,
  output logic [127:0] ue_count
);

  typedef enum logic [2:0] {
    READ_STATUS,
    READ_ADDR,
    READ_SYNDROME,
    WRITE_CLEAR,
    READ_TOTAL
  } step_t;

  step_t       step;
  logic        active;
  logic [7:0]  pending;
  logic [2:0]  pick;
  logic [2:0]  candidate;
  logic        source;
  logic [1:0]  bank;
  logic [11:0] row;
  logic [1:0]  column;
  logic        half;
  logic [7:0]  syndrome;
  logic        push;
  logic        spoiled;
  logic        store;
  logic        pop;
  logic        pop_seen;
  logic [1:0]  event_first;
  logic [1:0]  event_second;
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [28:0] entries [8];
  logic [15:0] totals [8];

  // ==========================================================================
  // Input registers and strobes
  // ==========================================================================

  // log_pop lasts two core cycles, so it acts on its rising edge.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pending  <= '0;
      overflow <= '0;
      pop_seen <= 1'b0;
    end else begin
      pending  <= ue_pending;
      overflow <= ovf_pending;
      pop_seen <= log_pop;
    end
  end

  assign pop = log_pop && !pop_seen && log_count != 4'd0;

  // ==========================================================================
  // Partition choice
  // ==========================================================================

  // Round robin from the partition after the last one fetched.
  always_comb begin
    pick = req_part;
    for (int i = 7; i >= 0; i--) begin
      candidate = req_part + 3'd1 + i[2:0];
      if (pending[candidate]) begin
        pick = candidate;
      end
    end
  end

  // ==========================================================================
  // Fetch sequence
  // ==========================================================================

  assign req_write  = step == WRITE_CLEAR;
  assign req_offset = 12'h014 + {7'd0, step, 2'b00};
  assign push       = rsp_valid && !rsp_err && step == READ_TOTAL;
  assign store      = push && (!log_count[3] || pop);

  // The capture changes only when it is cleared. A software clear of the
  // same partition that takes the register path after the UE_STATUS read
  // and before the fetch's own clear may therefore have changed it between
  // two reads, so the fetch is dropped unpushed and starts again.
  assign spoiled = clear_valid && active && clear_part == req_part &&
                   step != READ_STATUS && step != READ_TOTAL;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      active    <= 1'b0;
      req_valid <= 1'b0;
      req_part  <= '0;
      step      <= READ_STATUS;
    end else if (!active) begin
      if (pending != 8'd0) begin
        active    <= 1'b1;
        req_valid <= 1'b1;
        req_part  <= pick;
        step      <= READ_STATUS;
      end
    end else if (spoiled) begin
      active    <= 1'b0;
      req_valid <= 1'b0;
    end else if (req_grant) begin
      req_valid <= 1'b0;
    end else if (rsp_valid) begin
      if (rsp_err) begin
        active <= 1'b0;
      end else begin
        case (step)
          READ_STATUS: begin
            active    <= rsp_data[0];
            req_valid <= rsp_data[0];
            step      <= READ_ADDR;
          end
          READ_ADDR: begin
            req_valid <= 1'b1;
            step      <= READ_SYNDROME;
          end
          READ_SYNDROME: begin
            req_valid <= 1'b1;
            step      <= WRITE_CLEAR;
          end
          WRITE_CLEAR: begin
            req_valid <= 1'b1;
            step      <= READ_TOTAL;
          end
          default: begin
            active <= 1'b0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rsp_valid) begin
      case (step)
        READ_STATUS: begin
          source <= rsp_data[1];
        end
        READ_ADDR: begin
          bank   <= rsp_data[17:16];
          row    <= rsp_data[15:4];
          column <= rsp_data[3:2];
          half   <= rsp_data[0];
        end
        READ_SYNDROME: begin
          syndrome <= rsp_data[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Log and counts
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (store) begin
      entries[write_ptr] <= {syndrome, half, column, row, bank, source, req_part};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      log_count <= '0;
    end else begin
      if (store) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      if (store && !pop) begin
        log_count <= log_count + 4'd1;
      end else if (pop && !store) begin
        log_count <= log_count - 4'd1;
      end
    end
  end

  // IRQ_STATUS lives on clk_cfg, so each event is held for two core cycles.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      event_first  <= '0;
      event_second <= '0;
    end else begin
      event_first  <= {push && !store, store};
      event_second <= event_first;
    end
  end

  assign ue_event = event_first | event_second;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int p = 0; p < 8; p++) begin
        totals[p] <= '0;
      end
    end else if (push) begin
      totals[req_part] <= rsp_data[15:0];
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      ue_count[16*p +: 16] = totals[p];
    end
  end

  assign log_head = log_count == 4'd0 ? 29'd0 : entries[read_ptr];

endmodule
