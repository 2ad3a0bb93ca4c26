// ------------------------------------------------------------------------------
// srp_core_regs.sv : core-domain registers, counters and table commands
// ------------------------------------------------------------------------------

module srp_core_regs #(
  parameter int NUM_WAYS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_hold,
  input  logic         scan_en,

  // Hand-over from the AXI domain
  input  logic         request,
  input  logic         request_write,
  input  logic [4:0]   request_register,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  request_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   request_wstrb,
  input  logic [127:0] request_entry,
  output logic         core_active,
  output logic         reply_valid,
  output logic         reply_error,
  output logic         reply_written,
  output logic         reply_writing,
  output logic [31:0]  reply_rdata,
  output logic         reply_entry_valid,
  output logic [127:0] reply_entry,

  // Configuration
  output logic         admit_enable,
  output logic [95:0]  key_mask,

  // Table access
  output logic         table_start,
  output logic [1:0]   table_op,
  output logic         table_raw,
  output logic [2:0]   table_sel,
  output logic [7:0]   table_index,
  output logic [127:0] table_wdata,
  input  logic         table_done,
  input  logic         table_last_write,
  input  logic [127:0] table_rdata,

  // Counter events
  input  logic         event_pass,
  input  logic         event_forward,
  input  logic         event_recirculation,
  input  logic         event_second_lookup,
  input  logic         event_miss,
  input  logic         event_corrected,
  input  logic         event_uncorrectable,
  input  logic         event_exhausted,
  input  logic         event_stale,
  input  logic [6:0]   contexts_used
);

  localparam int NUM_COUNTERS = 9;

  // Register numbers as handed over: {counter page, word}
  localparam logic [4:0] REGISTER_CONTROL       = 5'h00;
  localparam logic [4:0] REGISTER_KEY_BITS      = 5'h01;
  localparam logic [4:0] REGISTER_TABLE_CMD     = 5'h02;
  localparam logic [4:0] REGISTER_CONTEXTS_USED = 5'h03;
  localparam logic [4:0] REGISTER_COUNTERS      = 5'h10;

  localparam logic [1:0] OP_READ      = 2'd0;
  localparam logic [1:0] OP_RESERVED  = 2'd3;
  localparam logic [2:0] SEL_BEHAVIOR = 3'd7;

  // ------------------------------------------------------------------------------
  // Request decode
  // ------------------------------------------------------------------------------

  logic        table_busy;
  logic        accept;
  logic        write_control;
  logic        write_key_bits;
  logic        write_command;
  logic [1:0]  command_op;
  logic        command_raw;
  logic [2:0]  command_sel;
  logic [7:0]  command_index;
  logic        command_legal;
  logic        command_start;

  // Take a request only when idle
  assign accept = request & ~table_busy & ~reply_valid;

  assign write_control  = accept & request_write & (request_register == REGISTER_CONTROL) & request_wstrb[0];
  assign write_key_bits = accept & request_write & (request_register == REGISTER_KEY_BITS) & request_wstrb[0];
  assign write_command  = accept & request_write & (request_register == REGISTER_TABLE_CMD);

  // Bytes without a strobe keep the last command
  assign command_op    = request_wstrb[0] ? request_wdata[1:0] : table_op;
  assign command_raw   = request_wstrb[0] ? request_wdata[2] : table_raw;
  assign command_sel   = request_wstrb[0] ? request_wdata[6:4] : table_sel;
  assign command_index = request_wstrb[1] ? request_wdata[15:8] : table_index;
  assign command_legal = (command_op != OP_RESERVED)
                       & ((command_sel == SEL_BEHAVIOR) | (32'(command_sel) < NUM_WAYS));
  assign command_start = write_command & command_legal;

  // ------------------------------------------------------------------------------
  // Access state
  // ------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy        <= 1'b0;
      table_start       <= 1'b0;
      reply_valid       <= 1'b0;
      reply_error       <= 1'b0;
      reply_entry_valid <= 1'b0;
    end else begin
      table_start <= command_start;
      if (accept) begin
        table_busy        <= command_start;
        reply_valid       <= ~command_start;
        reply_error       <= write_command & ~command_legal;
        reply_entry_valid <= 1'b0;
      end else if (table_busy & table_done) begin
        table_busy        <= 1'b0;
        reply_valid       <= 1'b1;
        reply_entry_valid <= table_op == OP_READ;
      end else if (reply_valid & ~request) begin
        reply_valid <= 1'b0;
      end
    end
  end

  assign core_active = table_busy | reply_valid;

  // The tables keep their contents through a core reset, so a write or fill
  // whose last entry is written has been performed even if the reset then
  // takes its reply. This flag tells the slave so. It has no reset and is
  // cleared when the slave drops the request. The last write can fall on
  // the first edge of the reset, at which the slave may already see the
  // cancel, so the slave also reads the write itself (reply_writing).
  always_ff @(posedge clk) begin
    reply_written <= request & (reply_written | table_last_write);
  end

  assign reply_writing = table_last_write;

  // ------------------------------------------------------------------------------
  // Control and key length
  // ------------------------------------------------------------------------------

  logic [6:0]  key_bits;
  logic [6:0]  key_bits_written;
  logic [6:0]  key_bits_next;
  logic [63:0] key_mask_next;
  logic [63:0] key_mask_low;
  logic        key_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_enable <= 1'b0;
    end else if (write_control) begin
      admit_enable <= request_wdata[0];
    end
  end

  assign key_bits_written = request_wdata[6:0];
  assign key_bits_next    = (key_bits_written < 7'd32) ? 7'd32
                          : (key_bits_written > 7'd96) ? 7'd96
                          : key_bits_written;

  // Bit 95 - i of the mask is set for i below the key length. The key length
  // is never below 32, so the upper 32 bits are constant and need no flop.
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      key_mask_next[bit_index] = (7'(bit_index) >= 7'd96 - key_bits_next);
    end
  end

  assign key_mask = {32'hffff_ffff, key_mask_low};

  srp_clock_gate u_gate_key (
    .clk         (clk),
    .enable      (write_key_bits | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (!rst_n) begin
      key_bits     <= 7'd64;
      key_mask_low <= {32'hffff_ffff, 32'd0};
    end else begin
      key_bits     <= key_bits_next;
      key_mask_low <= key_mask_next;
    end
  end

  // ------------------------------------------------------------------------------
  // Table command and entry
  // ------------------------------------------------------------------------------

  logic command_clk;
  logic entry_clk;
  logic entry_read;

  srp_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (command_start | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      table_op    <= '0;
      table_raw   <= 1'b0;
      table_sel   <= '0;
      table_index <= '0;
    end else begin
      table_op    <= command_op;
      table_raw   <= command_raw;
      table_sel   <= command_sel;
      table_index <= command_index;
    end
  end

  // The entry is copied at hand-over, so an AXI reset cannot disturb an access
  assign entry_read = table_busy & table_done & (table_op == OP_READ);

  srp_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (command_start | entry_read | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    reply_entry <= table_busy ? table_rdata : request_entry;
  end

  assign table_wdata = reply_entry;

  // ------------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------------

  logic [NUM_COUNTERS-1:0]        events;
  logic [NUM_COUNTERS-1:0]        event_seen;
  logic [NUM_COUNTERS-1:0] [31:0] counter;

  assign events = {event_stale, event_exhausted, event_uncorrectable, event_corrected, event_miss,
                   event_second_lookup, event_recirculation, event_forward, event_pass};

  // Register the events next to the counters so that each gate enable starts at a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= events;
    end
  end

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    srp_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_seen[i] | reset_hold),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // ------------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = '0;
    case (request_register)
      REGISTER_CONTROL:       read_value = {31'd0, admit_enable};
      REGISTER_KEY_BITS:      read_value = {25'd0, key_bits};
      REGISTER_TABLE_CMD:     read_value = {16'd0, table_index, 1'b0, table_sel, 1'b0, table_raw, table_op};
      REGISTER_CONTEXTS_USED: read_value = {25'd0, contexts_used};
      default: begin
        for (int i = 0; i < NUM_COUNTERS; i++) begin
          if (request_register == REGISTER_COUNTERS + 5'(i)) begin
            read_value = counter[i];
          end
        end
      end
    endcase
  end

  srp_clock_gate u_gate_read (
    .clk         (clk),
    .enable      ((accept & ~request_write) | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reply_rdata <= read_value;
  end

endmodule
