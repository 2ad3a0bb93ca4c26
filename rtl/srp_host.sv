// ------------------------------------------------------------------------------
// srp_host.sv : AXI4-Lite slave with the core-domain registers
// ------------------------------------------------------------------------------

module srp_host #(
  parameter int NUM_WAYS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_hold,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         scan_en,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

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

  // Hand-over between the two domains. Every signal here is launched by one
  // clock and captured by the next edge of the other, within one clk cycle.
  logic         request;
  logic         request_write;
  logic [4:0]   request_register;
  logic [15:0]  request_wdata;
  logic [1:0]   request_wstrb;
  logic [127:0] request_entry;
  logic         core_active;
  logic         reply_valid;
  logic         reply_error;
  logic         reply_written;
  logic         reply_writing;
  logic [31:0]  reply_rdata;
  logic         reply_entry_valid;
  logic [127:0] reply_entry;

  srp_axi_slave #(
    .NUM_WAYS (NUM_WAYS)
  ) u_axi_slave (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .request           (request),
    .request_write     (request_write),
    .request_register  (request_register),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .request_entry     (request_entry),
    .core_active       (core_active),
    .reply_valid       (reply_valid),
    .reply_error       (reply_error),
    .reply_written     (reply_written),
    .reply_writing     (reply_writing),
    .reply_rdata       (reply_rdata),
    .reply_entry_valid (reply_entry_valid),
    .reply_entry       (reply_entry)
  );

  srp_core_regs #(
    .NUM_WAYS (NUM_WAYS)
  ) u_core_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset_hold          (reset_hold),
    .scan_en             (scan_en),
    .request             (request),
    .request_write       (request_write),
    .request_register    (request_register),
    .request_wdata       (request_wdata),
    .request_wstrb       (request_wstrb),
    .request_entry       (request_entry),
    .core_active         (core_active),
    .reply_valid         (reply_valid),
    .reply_error         (reply_error),
    .reply_written       (reply_written),
    .reply_writing       (reply_writing),
    .reply_rdata         (reply_rdata),
    .reply_entry_valid   (reply_entry_valid),
    .reply_entry         (reply_entry),
    .admit_enable        (admit_enable),
    .key_mask            (key_mask),
    .table_start         (table_start),
    .table_op            (table_op),
    .table_raw           (table_raw),
    .table_sel           (table_sel),
    .table_index         (table_index),
    .table_wdata         (table_wdata),
    .table_done          (table_done),
    .table_last_write    (table_last_write),
    .table_rdata         (table_rdata),
    .event_pass          (event_pass),
    .event_forward       (event_forward),
    .event_recirculation (event_recirculation),
    .event_second_lookup (event_second_lookup),
    .event_miss          (event_miss),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_exhausted     (event_exhausted),
    .event_stale         (event_stale),
    .contexts_used       (contexts_used)
  );

endmodule
