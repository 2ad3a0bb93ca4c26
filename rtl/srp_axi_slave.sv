// ------------------------------------------------------------------------------
// srp_axi_slave.sv : AXI4-Lite slave and AXI-domain registers
// ------------------------------------------------------------------------------

module srp_axi_slave #(
  parameter int NUM_WAYS = 4
) (
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Hand-over to the core domain
  output logic         request,
  output logic         request_write,
  output logic [4:0]   request_register,
  output logic [15:0]  request_wdata,
  output logic [1:0]   request_wstrb,
  output logic [127:0] request_entry,
  input  logic         core_active,
  input  logic         reply_valid,
  input  logic         reply_error,
  input  logic         reply_written,
  input  logic         reply_writing,
  input  logic [31:0]  reply_rdata,
  input  logic         reply_entry_valid,
  input  logic [127:0] reply_entry
);

  localparam logic [31:0] ID_VALUE = 32'h5352_0300 | 32'(NUM_WAYS);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    HANDOVER = 2'd1,
    CORE     = 2'd2,
    RESPOND  = 2'd3
  } state_t;

  // ------------------------------------------------------------------------------
  // Channel capture
  // ------------------------------------------------------------------------------

  logic        write_address_accept;
  logic        write_data_accept;
  logic        read_address_accept;
  logic        write_finished;
  logic        read_finished;
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;
  logic [13:0] write_address;
  logic [13:0] read_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_address_clk;
  logic        write_data_clk;
  logic        read_address_clk;

  assign write_address_accept = s_axi_awvalid & s_axi_awready;
  assign write_data_accept    = s_axi_wvalid & s_axi_wready;
  assign read_address_accept  = s_axi_arvalid & s_axi_arready;
  assign write_finished       = s_axi_bvalid & s_axi_bready;
  assign read_finished        = s_axi_rvalid & s_axi_rready;

  assign write_address_held_next = write_address_accept | (write_address_held & ~write_finished);
  assign write_data_held_next    = write_data_accept | (write_data_held & ~write_finished);
  assign read_address_held_next  = read_address_accept | (read_address_held & ~read_finished);

  // A channel takes one transfer and is closed until its response has been accepted
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      read_address_held  <= 1'b0;
      s_axi_awready      <= 1'b0;
      s_axi_wready       <= 1'b0;
      s_axi_arready      <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held    <= write_data_held_next;
      read_address_held  <= read_address_held_next;
      s_axi_awready      <= ~write_address_held_next;
      s_axi_wready       <= ~write_data_held_next;
      s_axi_arready      <= ~read_address_held_next;
    end
  end

  srp_clock_gate u_gate_write_address (
    .clk         (axi_clk),
    .enable      (write_address_accept | ~axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address <= s_axi_awaddr[15:2];
  end

  srp_clock_gate u_gate_write_data (
    .clk         (axi_clk),
    .enable      (write_data_accept | ~axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data   <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  srp_clock_gate u_gate_read_address (
    .clk         (axi_clk),
    .enable      (read_address_accept | ~axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= s_axi_araddr[15:2];
  end

  // ------------------------------------------------------------------------------
  // Transaction select and address decode
  // ------------------------------------------------------------------------------

  state_t      state;
  logic        start_read;
  logic        start_write;
  logic [13:0] address;
  logic [5:0]  word;
  logic        page_axi;
  logic        page_control;
  logic        page_counters;
  logic        hit_id;
  logic        hit_status;
  logic        hit_data;
  logic        hit_local;
  logic        hit_core;

  // A read goes first when a read and a write wait together
  assign start_read  = (state == IDLE) & read_address_held;
  assign start_write = (state == IDLE) & ~read_address_held & write_address_held & write_data_held;

  assign address = start_read ? read_address : write_address;
  assign word    = address[5:0];

  assign page_axi      = address[13:6] == 8'h00;
  assign page_control  = address[13:6] == 8'h01;
  assign page_counters = address[13:6] == 8'h02;

  assign hit_id     = page_axi & (word == 6'd0);
  assign hit_status = page_axi & (word == 6'd1);
  assign hit_data   = page_axi & (word[5:2] == 4'd1);
  assign hit_local  = hit_id | hit_status | hit_data;
  assign hit_core   = (page_control & (word < 6'd4)) | (page_counters & (word < 6'd9));

  // ------------------------------------------------------------------------------
  // AXI-domain registers
  // ------------------------------------------------------------------------------

  logic         core_reset_seen;
  logic         status_busy;
  logic [31:0]  status_value;
  logic [31:0]  data_value;
  logic [31:0]  local_value;
  logic [127:0] staging;
  logic         staging_write;
  logic         staging_load;
  logic         status_clear;

  assign status_busy  = request | core_active;
  assign status_value = {29'd0, ~core_rst_n, core_reset_seen, status_busy};
  assign data_value   = staging[32*word[1:0] +: 32];
  assign local_value  = hit_id ? ID_VALUE : (hit_status ? status_value : data_value);

  assign status_clear = start_write & hit_status & write_strobe[0] & write_data[1];

  // A core reset seen in the same cycle as a clear leaves the flag set
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      core_reset_seen <= 1'b0;
    end else if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (status_clear) begin
      core_reset_seen <= 1'b0;
    end
  end

  // Staging entry, gated by byte lane
  assign staging_write = start_write & hit_data;
  assign staging_load  = (state == CORE) & reply_valid & reply_entry_valid;

  for (genvar lane = 0; lane < 16; lane++) begin : g_staging
    logic       lane_write;
    logic       lane_clk;
    logic [7:0] lane_value;

    assign lane_write = staging_write & (word[1:0] == 2'(lane / 4)) & write_strobe[lane % 4];

    srp_clock_gate u_gate (
      .clk         (axi_clk),
      .enable      (lane_write | staging_load | ~axi_rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!axi_rst_n) begin
        lane_value <= '0;
      end else if (staging_load) begin
        lane_value <= reply_entry[8*lane +: 8];
      end else begin
        lane_value <= write_data[8*(lane % 4) +: 8];
      end
    end

    assign staging[8*lane +: 8] = lane_value;
  end

  // ------------------------------------------------------------------------------
  // Hand-over
  // ------------------------------------------------------------------------------

  logic handover;
  logic core_finished;
  logic core_cancelled;

  // The request is a level held until the reply is seen, and the core drops its
  // reply once the request falls. The core's reset is sampled here directly.
  // It lasts at least three clk cycles, so at least one axi_clk edge sees it.
  assign handover       = (state == HANDOVER) & core_rst_n & ~core_active;
  assign core_finished  = (state == CORE) & reply_valid;
  assign core_cancelled = (state == CORE) & ~reply_valid & ~core_rst_n;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request          <= 1'b0;
      request_write    <= 1'b0;
      request_register <= '0;
    end else begin
      if (start_read | start_write) begin
        request_write    <= start_write;
        request_register <= {page_counters, word[3:0]};
      end
      if (handover) begin
        request <= 1'b1;
      end else if (core_finished | core_cancelled) begin
        request <= 1'b0;
      end
    end
  end

  assign request_wdata = write_data[15:0];
  assign request_wstrb = write_strobe[1:0];
  assign request_entry = staging;

  // ------------------------------------------------------------------------------
  // Transaction state
  // ------------------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if ((start_read | start_write) & hit_core) begin
            state <= HANDOVER;
          end else if (start_read | start_write) begin
            state <= RESPOND;
          end
        end
        HANDOVER: begin
          if (handover) begin
            state <= CORE;
          end
        end
        CORE: begin
          if (core_finished | core_cancelled) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (write_finished | read_finished) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------------------------

  logic respond_local;
  logic respond_core;
  logic response_error;
  logic write_response;
  logic read_response;
  logic write_error;
  logic read_error;
  logic read_data_load;
  logic read_data_clk;

  assign respond_local  = (start_read | start_write) & ~hit_core;
  assign respond_core   = core_finished | core_cancelled;
  assign response_error = respond_local ? ~hit_local : ((core_cancelled & ~reply_written & ~reply_writing) | reply_error);
  assign write_response = (respond_local & start_write) | (respond_core & request_write);
  assign read_response  = (respond_local & start_read) | (respond_core & ~request_write);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      write_error  <= 1'b0;
      read_error   <= 1'b0;
    end else begin
      if (write_response) begin
        s_axi_bvalid <= 1'b1;
        write_error  <= response_error;
      end else if (write_finished) begin
        s_axi_bvalid <= 1'b0;
      end
      if (read_response) begin
        s_axi_rvalid <= 1'b1;
        read_error   <= response_error;
      end else if (read_finished) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // While a read waits for the core, RDATA follows the reply at every edge.
  // This keeps the core's reset, whose input budget leaves little of the
  // cycle, out of the gate enable.
  assign read_data_load = (respond_local & start_read) | ((state == CORE) & ~request_write);

  srp_clock_gate u_gate_read_data (
    .clk         (axi_clk),
    .enable      (read_data_load | ~axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= '0;
    end else if (state == CORE) begin
      s_axi_rdata <= reply_valid ? reply_rdata : 32'd0;
    end else begin
      s_axi_rdata <= hit_local ? local_value : 32'd0;
    end
  end

endmodule
