// ------------------------------------------------------------------------------
// srp.sv : Simeulue-SRP segment-list processor top
// ------------------------------------------------------------------------------

module srp
  import srp_pkg::*;
#(
  parameter int NUM_WAYS = 4
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // Parser stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic         in_last,

  // Rewrite result
  output logic         rw_valid,
  input  logic         rw_ready,
  output logic [255:0] rw_data,

  // Recirculation request
  output logic         rc_valid,
  input  logic         rc_ready,
  output logic [63:0]  rc_data,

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

  // Scan, chains stitched after placement
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // ------------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------------

  // rst_n is registered before it reaches the core, so that it times as one
  // register at the pin and not as a port into every register and clock
  // gate. The core is in reset from the second edge that sees rst_n low to
  // the second edge that sees it high again. The second register adds the
  // last edge, so that every gated register sees a reset
  // edge with its gate open, and the port handshakes are masked over the
  // whole reset.
  logic reset_request;
  logic reset_extend;
  logic reset_hold;
  logic core_rst_n;

  always_ff @(posedge clk) begin
    reset_request <= ~rst_n;
    reset_extend  <= reset_request;
  end

  assign reset_hold = reset_request | reset_extend;
  assign core_rst_n = ~reset_hold;

  // ------------------------------------------------------------------------------
  // Region clocks
  // ------------------------------------------------------------------------------

  logic pass_clk;
  logic output_clk;
  logic input_active;
  logic context_active;
  logic lookup_active;
  logic scheduler_active;
  logic table_active;
  logic rw_active;
  logic rc_active;
  logic decide_valid;

  // Each region gate is open whenever one of its leaf gates is. The module
  // activity terms come from registers and ports only, because these gates
  // sit near the clock root; the decision covers its own writes.
  srp_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (input_active | context_active | lookup_active | scheduler_active | table_active | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  srp_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (decide_valid | rw_active | rc_active | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // ------------------------------------------------------------------------------
  // Host interface
  // ------------------------------------------------------------------------------

  logic         admit_enable;
  logic [95:0]  key_mask;
  logic         table_start;
  logic [1:0]   table_op;
  logic         table_raw;
  logic [2:0]   table_sel;
  logic [7:0]   table_index;
  logic [127:0] table_wdata;
  logic         table_done;
  logic         table_last_write;
  logic [127:0] table_rdata;
  logic         event_pass;
  logic         event_forward;
  logic         event_recirculation;
  logic         event_second_lookup;
  logic         event_miss;
  logic         event_corrected;
  logic         event_uncorrectable;
  logic         event_exhausted;
  logic         event_stale;
  logic [6:0]   contexts_used;

  srp_host #(
    .NUM_WAYS (NUM_WAYS)
  ) u_host (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reset_hold          (reset_hold),
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .scan_en             (scan_en),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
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

  // ------------------------------------------------------------------------------
  // Input stage
  // ------------------------------------------------------------------------------

  logic                 table_hold;
  logic [3:0]           rw_count;
  logic [3:0]           rc_count;
  logic                 pass_done;
  logic [1:0]           input_beat;
  logic                 first_beat_ready;
  logic                 accept_descriptor;
  logic                 accept_packet;
  logic                 accept_beat2;
  logic                 accept_beat3;
  logic                 multi_beat;
  logic                 packet_has_context;
  logic [5:0]           packet_context;
  logic [5:0]           descriptor_context;
  logic [3:0]           descriptor_list_pointer;
  logic [3:0]           descriptor_pass_count;
  logic [13:0]          descriptor_handle;
  logic [127:0]         descriptor_segment_a;
  logic [127:0]         descriptor_segment_b;
  logic                 descriptor_valid;
  logic [3:0]           descriptor_segment_count;
  history_t             descriptor_history;
  logic                 pass_valid;
  logic [TAG_WIDTH-1:0] pass_tag;
  logic [KEY_WIDTH-1:0] key_a;
  logic [6:0]           key_bits_a;
  logic                 count_a;
  pass_record_t         pass_record;

  srp_input u_input (
    .clk                     (clk),
    .region_clk              (pass_clk),
    .rst_n                   (core_rst_n),
    .reset_hold              (reset_hold),
    .scan_en                 (scan_en),
    .active                  (input_active),
    .in_valid                (in_valid),
    .in_ready                (in_ready),
    .in_last                 (in_last),
    .in_type                 (in_data[511]),
    .in_segments             (in_data[255:0]),
    .in_segments_left        (in_data[411:408]),
    .in_handle               (in_data[479:448]),
    .in_context              (in_data[485:480]),
    .in_list_pointer         (in_data[489:486]),
    .in_pass_count           (in_data[493:490]),
    .admit_enable            (admit_enable),
    .key_mask                (key_mask),
    .table_hold              (table_hold),
    .rw_count                (rw_count),
    .rc_count                (rc_count),
    .pass_done               (pass_done),
    .beat                    (input_beat),
    .first_beat_ready        (first_beat_ready),
    .accept_descriptor       (accept_descriptor),
    .accept_packet           (accept_packet),
    .accept_beat2            (accept_beat2),
    .accept_beat3            (accept_beat3),
    .multi_beat              (multi_beat),
    .packet_has_context      (packet_has_context),
    .packet_context          (packet_context),
    .descriptor_context      (descriptor_context),
    .descriptor_list_pointer (descriptor_list_pointer),
    .descriptor_pass_count   (descriptor_pass_count),
    .descriptor_handle       (descriptor_handle),
    .descriptor_segment_a    (descriptor_segment_a),
    .descriptor_segment_b    (descriptor_segment_b),
    .descriptor_valid         (descriptor_valid),
    .descriptor_segment_count (descriptor_segment_count),
    .descriptor_history       (descriptor_history),
    .pass_valid              (pass_valid),
    .pass_tag                (pass_tag),
    .key_a                   (key_a),
    .key_bits_a              (key_bits_a),
    .count_a                 (count_a),
    .record                  (pass_record),
    .event_pass              (event_pass)
  );

  // ------------------------------------------------------------------------------
  // Context store
  // ------------------------------------------------------------------------------

  logic           free;
  logic [5:0]     free_context;
  logic           state_write;
  logic [5:0]     state_write_context;
  context_state_t state_write_data;

  srp_context u_context (
    .clk                     (clk),
    .region_clk              (pass_clk),
    .rst_n                   (core_rst_n),
    .reset_hold              (reset_hold),
    .scan_en                 (scan_en),
    .active                  (context_active),
    .in_data                 (in_data),
    .beat                    (input_beat),
    .first_beat_ready        (first_beat_ready),
    .decide_valid            (decide_valid),
    .accept_descriptor       (accept_descriptor),
    .accept_packet           (accept_packet),
    .accept_beat2            (accept_beat2),
    .accept_beat3            (accept_beat3),
    .multi_beat              (multi_beat),
    .packet_has_context      (packet_has_context),
    .packet_context          (packet_context),
    .descriptor_context      (descriptor_context),
    .descriptor_list_pointer (descriptor_list_pointer),
    .descriptor_pass_count   (descriptor_pass_count),
    .descriptor_handle       (descriptor_handle),
    .descriptor_segment_a    (descriptor_segment_a),
    .descriptor_segment_b    (descriptor_segment_b),
    .descriptor_valid         (descriptor_valid),
    .descriptor_segment_count (descriptor_segment_count),
    .descriptor_history       (descriptor_history),
    .free                    (free),
    .free_context            (free_context),
    .state_write             (state_write),
    .state_write_context     (state_write_context),
    .state_write_data        (state_write_data),
    .contexts_used           (contexts_used)
  );

  // ------------------------------------------------------------------------------
  // Slot scheduler
  // ------------------------------------------------------------------------------

  logic                 slot_a;
  logic                 slot_b;
  logic [KEY_WIDTH-1:0] key_b;
  logic [6:0]           key_bits_b;
  logic [TAG_WIDTH-1:0] tag_b;
  logic                 result_valid;
  logic                 result_second;
  logic [TAG_WIDTH-1:0] result_tag;
  lookup_result_t       result;
  logic [KEY_WIDTH-1:0] proceed_segment_b;
  logic [6:0]           proceed_key_bits;
  logic [3:0]           proceed_list_pointer;
  logic [3:0]           proceed_segment_count;
  logic                 proceed_stale;
  logic                 table_way_request;
  logic                 table_behavior_request;
  logic                 table_way_grant;
  logic                 table_behavior_grant;
  logic                 compare_busy;
  logic                 decide_lookup;
  logic [TAG_WIDTH-1:0] decide_tag;

  srp_slot_scheduler u_scheduler (
    .region_clk             (pass_clk),
    .rst_n                  (core_rst_n),
    .reset_hold             (reset_hold),
    .scan_en                (scan_en),
    .active                 (scheduler_active),
    .pass_valid             (pass_valid),
    .result_valid           (result_valid),
    .result_second          (result_second),
    .result_tag             (result_tag),
    .result_hit             (result.hit),
    .result_code            (result.behavior.code),
    .record_segment_b       (proceed_segment_b),
    .record_key_bits        (proceed_key_bits),
    .record_list_pointer    (proceed_list_pointer),
    .record_segment_count   (proceed_segment_count),
    .record_stale           (proceed_stale),
    .slot_a                 (slot_a),
    .slot_b                 (slot_b),
    .key_b                  (key_b),
    .key_bits_b             (key_bits_b),
    .tag_b                  (tag_b),
    .table_way_request      (table_way_request),
    .table_behavior_request (table_behavior_request),
    .compare_busy           (compare_busy),
    .table_way_grant        (table_way_grant),
    .table_behavior_grant   (table_behavior_grant),
    .decide_valid           (decide_valid),
    .decide_lookup          (decide_lookup),
    .decide_tag             (decide_tag)
  );

  // ------------------------------------------------------------------------------
  // Ways
  // ------------------------------------------------------------------------------

  logic                        capture;
  logic [KEY_WIDTH-1:0]        key_compare;
  logic [KEY_WIDTH-1:0]        mask_compare;
  logic                        access_write;
  logic [7:0]                  access_index;
  logic [127:0]                way_wdata;
  logic [NUM_WAYS-1:0] [127:0] way_rdata;
  logic [NUM_WAYS-1:0]         way_hit;
  logic [NUM_WAYS-1:0] [7:0]   way_index;
  logic [NUM_WAYS-1:0]         way_corrected;
  logic [NUM_WAYS-1:0]         way_uncorrectable;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    srp_way #(
      .WAY (w)
    ) u_way (
      .clk            (clk),
      .region_clk     (pass_clk),
      .rst_n          (core_rst_n),
      .reset_hold     (reset_hold),
      .scan_en        (scan_en),
      .slot_a         (slot_a),
      .slot_b         (slot_b),
      .key_a          (key_a),
      .key_b          (key_b),
      .table_access   (table_way_grant & (table_sel == 3'(w))),
      .table_write    (access_write),
      .table_index    (access_index),
      .table_wdata    (way_wdata),
      .rdata          (way_rdata[w]),
      .capture        (capture),
      .key_compare    (key_compare),
      .mask_compare   (mask_compare),
      .hit            (way_hit[w]),
      .behavior_index (way_index[w]),
      .corrected      (way_corrected[w]),
      .uncorrectable  (way_uncorrectable[w])
    );
  end

  // ------------------------------------------------------------------------------
  // Lookup pipeline and behavior table
  // ------------------------------------------------------------------------------

  logic         behavior_read;
  logic [7:0]   behavior_index;
  logic [127:0] behavior_rdata;
  behavior_t    behavior_fields;

  assign behavior_fields.argument  = behavior_rdata[95:64];
  assign behavior_fields.adjacency = behavior_rdata[31:16];
  assign behavior_fields.egress    = behavior_rdata[15:8];
  assign behavior_fields.code      = behavior_rdata[3:0];

  srp_lookup #(
    .NUM_WAYS (NUM_WAYS)
  ) u_lookup (
    .region_clk          (pass_clk),
    .rst_n               (core_rst_n),
    .reset_hold          (reset_hold),
    .scan_en             (scan_en),
    .active              (lookup_active),
    .slot_a              (slot_a),
    .slot_b              (slot_b),
    .key_a               (key_a),
    .key_b               (key_b),
    .key_bits_a          (key_bits_a),
    .key_bits_b          (key_bits_b),
    .tag_a               (pass_tag),
    .tag_b               (tag_b),
    .count_a             (count_a),
    .capture             (capture),
    .key_compare         (key_compare),
    .mask_compare        (mask_compare),
    .way_hit             (way_hit),
    .way_index           (way_index),
    .way_corrected       (way_corrected),
    .way_uncorrectable   (way_uncorrectable),
    .compare_busy        (compare_busy),
    .behavior_read       (behavior_read),
    .behavior_index      (behavior_index),
    .behavior_rdata      (behavior_fields),
    .result_valid        (result_valid),
    .result_second       (result_second),
    .result_tag          (result_tag),
    .result              (result),
    .event_second_lookup (event_second_lookup),
    .event_miss          (event_miss),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable)
  );

  srp_behavior u_behavior (
    .clk          (clk),
    .lookup_read  (behavior_read),
    .lookup_index (behavior_index),
    .table_access (table_behavior_grant),
    .table_write  (access_write),
    .table_index  (access_index),
    .table_wdata  (table_wdata),
    .rdata        (behavior_rdata)
  );

  // ------------------------------------------------------------------------------
  // Pass records
  // ------------------------------------------------------------------------------

  pass_record_t   decide_record;
  lookup_result_t decide_result;

  srp_pass_record u_record (
    .region_clk            (pass_clk),
    .rst_n                 (core_rst_n),
    .reset_hold            (reset_hold),
    .scan_en               (scan_en),
    .write                 (pass_valid),
    .write_tag             (pass_tag),
    .write_record          (pass_record),
    .write_key_bits        (key_bits_a),
    .result_write          (result_valid & ~result_second),
    .result_tag            (result_tag),
    .result                (result),
    .proceed_tag           (result_tag),
    .proceed_segment_b     (proceed_segment_b),
    .proceed_key_bits      (proceed_key_bits),
    .proceed_list_pointer  (proceed_list_pointer),
    .proceed_segment_count (proceed_segment_count),
    .proceed_stale         (proceed_stale),
    .decide_tag            (decide_tag),
    .decide_record         (decide_record),
    .decide_result         (decide_result)
  );

  // ------------------------------------------------------------------------------
  // Decision
  // ------------------------------------------------------------------------------

  logic         rw_write;
  logic [255:0] rw_word;
  logic         rc_write;
  logic [63:0]  rc_word;

  srp_decision u_decision (
    .decide_valid        (decide_valid),
    .decide_lookup       (decide_lookup),
    .record              (decide_record),
    .result_a            (decide_result),
    .result_b            (result),
    .rw_write            (rw_write),
    .rw_word             (rw_word),
    .rc_write            (rc_write),
    .rc_word             (rc_word),
    .free                (free),
    .free_context        (free_context),
    .state_write         (state_write),
    .state_write_context (state_write_context),
    .state_write_data    (state_write_data),
    .event_forward       (event_forward),
    .event_recirculation (event_recirculation),
    .event_exhausted     (event_exhausted),
    .event_stale         (event_stale)
  );

  assign pass_done = decide_valid;

  // ------------------------------------------------------------------------------
  // Output queues
  // ------------------------------------------------------------------------------

  // Bit 3 of the result code and the reserved bits of the result are
  // constants, so the queue holds the 242 bits around them.
  logic [241:0] rw_queue_data;

  assign rw_data = {rw_queue_data[241:210], 13'd0, rw_queue_data[209:163], 1'b0, rw_queue_data[162:0]};

  srp_output_queue #(
    .WIDTH (242)
  ) u_rw_queue (
    .region_clk (output_clk),
    .rst_n      (core_rst_n),
    .reset_hold (reset_hold),
    .scan_en    (scan_en),
    .active     (rw_active),
    .write_possible (decide_valid),
    .write      (rw_write),
    .write_data ({rw_word[255:224], rw_word[210:164], rw_word[162:0]}),
    .out_valid  (rw_valid),
    .out_ready  (rw_ready),
    .out_data   (rw_queue_data),
    .count      (rw_count)
  );

  // The reserved bits and the beat type of the request word are constants,
  // so the queue holds the 46 bits below them.
  logic [45:0] rc_queue_data;

  assign rc_data = {1'b1, 17'd0, rc_queue_data};

  srp_output_queue #(
    .WIDTH (46)
  ) u_rc_queue (
    .region_clk (output_clk),
    .rst_n      (core_rst_n),
    .reset_hold (reset_hold),
    .scan_en    (scan_en),
    .active     (rc_active),
    .write_possible (decide_valid),
    .write      (rc_write),
    .write_data (rc_word[45:0]),
    .out_valid  (rc_valid),
    .out_ready  (rc_ready),
    .out_data   (rc_queue_data),
    .count      (rc_count)
  );

  // ------------------------------------------------------------------------------
  // Table engine
  // ------------------------------------------------------------------------------

  srp_table_engine #(
    .NUM_WAYS (NUM_WAYS)
  ) u_table (
    .region_clk       (pass_clk),
    .rst_n            (core_rst_n),
    .reset_hold       (reset_hold),
    .scan_en          (scan_en),
    .active           (table_active),
    .table_start      (table_start),
    .table_op         (table_op),
    .table_raw        (table_raw),
    .table_sel        (table_sel),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_last_write (table_last_write),
    .table_rdata      (table_rdata),
    .way_request      (table_way_request),
    .behavior_request (table_behavior_request),
    .way_grant        (table_way_grant),
    .behavior_grant   (table_behavior_grant),
    .hold             (table_hold),
    .access_write     (access_write),
    .access_index     (access_index),
    .way_wdata        (way_wdata),
    .way_rdata        (way_rdata),
    .behavior_rdata   (behavior_rdata)
  );

endmodule
