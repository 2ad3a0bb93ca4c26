// ============================================================================
// srp_tb.sv
// Self-checking top-level testbench of srp
// ============================================================================

`timescale 1ns / 1ps

module srp_tb;

  import srp_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;

  logic         in_valid;
  wire          in_ready;
  logic [511:0] in_data;
  logic         in_last;

  wire          rw_valid;
  logic         rw_ready;
  wire  [255:0] rw_data;

  wire          rc_valid;
  logic         rc_ready;
  wire  [63:0]  rc_data;

  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [15:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  srp dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .rw_valid      (rw_valid),
    .rw_ready      (rw_ready),
    .rw_data       (rw_data),
    .rc_valid      (rc_valid),
    .rc_ready      (rc_ready),
    .rc_data       (rc_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state and reporting
  // --------------------------------------------------------------------------

  string  test_name;
  int     seed;
  int     errors;
  longint cycle;
  longint last_activity;
  longint cycle_limit;
  longint first_error_cycle;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      first_error_cycle = cycle;
    if (errors <= 12)
      $display("BENCH FAIL %s at %0.3f ns (cycle %0d): %s", test_name, $realtime, cycle, message);
  endfunction

  task automatic stop_run();
    $display("BENCH FAIL %s: %0d errors, first at cycle %0d", test_name, errors, first_error_cycle);
    $error("srp_tb %s failed", test_name);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // The generator is a class because Verilator inlines module functions at
  // every call but keeps class methods as calls.
  random_source generator = new();

  function automatic logic [31:0] random32();
    return generator.next();
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return generator.next128();
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Control actions (resets) happen at the falling edge of clk, the parser,
  // arbiter and AXI master drive 1 ps later, and every output is sampled in
  // the middle of the low phase, so that no input changes near a rising edge.

  real     period_ns;
  realtime core_reset_edge_time;
  realtime axi_edge_time;
  int      reset_low_edges;
  int   period_ps;
  int   high_ps;
  int   low_ps;
  int   lead_ps;
  bit   axi_next;
  event control_event;
  event drive_event;
  event sample_event;
  event axi_drive_event;
  event axi_sample_event;

  initial begin : clocks
    bit axi_edge;
    clk       = 1'b0;
    axi_clk   = 1'b0;
    axi_next  = 1'b1;
    axi_edge  = 1'b0;
    period_ns = 0.943;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    lead_ps   = low_ps / 2;
    forever begin
      #((lead_ps - 1) / 1000.0);
      -> sample_event;
      if (axi_next)
        -> axi_sample_event;
      #((low_ps - lead_ps) / 1000.0);
      clk      = 1'b1;
      axi_clk  = axi_next;
      axi_edge = axi_next;
      axi_next = !axi_next;
      reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
      if (reset_low_edges == 2)
        core_reset_edge_time = $realtime;
      if (axi_edge)
        axi_edge_time = $realtime;
      #(high_ps / 1000.0);
      clk = 1'b0;
      -> control_event;
      #0.001;
      -> drive_event;
      if (axi_edge)
        -> axi_drive_event;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(drive_event);
  endtask

  // --------------------------------------------------------------------------
  // Reference model state
  // --------------------------------------------------------------------------

  localparam int FREE    = 0;
  localparam int HELD    = 1;
  localparam int BUSY    = 2;
  localparam int FREEING = 3;

  int            num_ways;
  logic [127:0]  way_table [0:5][0:255];
  logic [127:0]  behavior_table [0:255];
  bit            way_known [0:5];
  bit            behavior_known;
  int            key_bits;
  logic [95:0]   key_bits_mask;
  bit            key_bits_writing;
  longint        key_bits_settled;
  bit            admit;
  bit            admit_pending;
  longint        admit_off_from;
  int unsigned   counters [0:NUM_COUNTERS - 1];
  int unsigned   passes_history [0:15];

  int            context_state [0:63];
  pass_state_t   context_pass [0:63];
  logic [1279:0] context_segments [0:63];
  int            context_generation [0:63];
  int            contexts_upper;
  int            contexts_lower;
  int            contexts_unknown;
  int            contexts_peak;

  rw_expect_bits_t rw_expected [$];
  rc_expect_bits_t rc_expected [$];

  // AXI-domain registers as the model sees them
  logic [31:0]   data_shadow [0:3];
  bit            data_known [0:3];
  logic [31:0]   last_command;
  bit            last_command_known;

  function automatic void set_model_key_bits(input int value);
    key_bits      = value;
    key_bits_mask = key_mask(value);
  endfunction

  function automatic void model_core_reset();
    for (int c = 0; c < 64; c++) begin
      context_state[c] = FREE;
      context_generation[c]++;
    end
    contexts_upper   = 0;
    contexts_lower   = 0;
    contexts_unknown = 0;
    for (int i = 0; i < NUM_COUNTERS; i++)
      counters[i] = 0;
    set_model_key_bits(64);
    admit            = 1'b0;
    admit_pending    = 1'b0;
    admit_off_from   = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Lookups and passes
  // --------------------------------------------------------------------------

  function automatic lookup_t model_lookup(input logic [127:0] segment);
    lookup_t      result;
    logic [95:0]  key;
    logic [104:0] data;
    int           status;
    result = '0;
    key    = segment[127:32] & key_bits_mask;
    for (int w = 0; w < num_ways; w++) begin
      if (!way_known[w])
        fail($sformatf("bench: lookup in way %0d, whose contents are unknown", w));
      status = way_decode(way_table[w][way_hash(key, w)], data);
      if (status == 2) begin
        result.uncorrectable = 1'b1;
      end else begin
        if (status == 1)
          result.corrected = 1'b1;
        if (!result.hit && data[104] && (data[95:0] & key_bits_mask) == key) begin
          result.hit   = 1'b1;
          result.index = data[103:96];
        end
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] lookup_code(input lookup_t lookup);
    if (!behavior_known)
      fail("bench: behavior table contents are unknown");
    return behavior_table[lookup.index][3:0];
  endfunction

  function automatic void account_lookup(input lookup_t lookup, inout pass_state_t state);
    logic [127:0] behavior;
    if (!lookup.hit)
      counters[CNT_MISSES]++;
    if (lookup.corrected)
      counters[CNT_CORRECTED]++;
    if (lookup.uncorrectable)
      counters[CNT_UNCORRECTABLE]++;
    state.corrected     = state.corrected | lookup.corrected;
    state.uncorrectable = state.uncorrectable | lookup.uncorrectable;
    if (lookup.hit) begin
      behavior        = behavior_table[lookup.index];
      state.behavior  = behavior[3:0];
      state.egress    = behavior[15:8];
      state.adjacency = behavior[31:16];
    end
  endfunction

  function automatic void model_pass(input pass_state_t state_in, input logic [1279:0] segments,
                                     input bit owns, output bit recirculates, output bit second,
                                     output logic [255:0] result, output pass_state_t state_out);
    pass_state_t  state;
    lookup_t      lookup_a;
    lookup_t      lookup_b;
    lookup_t      deciding;
    int           pointer;
    int           n;
    int           decided;
    logic [3:0]   code;
    logic [127:0] behavior;
    state        = state_in;
    pointer      = state.pointer;
    n            = state.n;
    state.passes = state.passes + 4'd1;
    recirculates = 1'b0;
    second       = 1'b0;
    code         = CODE_TRANSIT;

    lookup_a = model_lookup(segment_of(segments, pointer));
    account_lookup(lookup_a, state);
    deciding = lookup_a;
    decided  = pointer;
    if (!lookup_a.hit)
      code = miss_code(lookup_a);
    else if (lookup_code(lookup_a) != 0)
      code = CODE_BEHAVIOR;
    else if (pointer == n)
      code = CODE_END;
    else begin
      second = 1'b1;
      counters[CNT_SECOND_LOOKUPS]++;
      lookup_b = model_lookup(segment_of(segments, pointer + 1));
      account_lookup(lookup_b, state);
      deciding = lookup_b;
      decided  = pointer + 1;
      if (!lookup_b.hit)
        code = miss_code(lookup_b);
      else if (lookup_code(lookup_b) != 0)
        code = CODE_BEHAVIOR;
      else if (pointer + 1 == n)
        code = CODE_END;
      else if (owns) begin
        recirculates  = 1'b1;
        state.pointer = 4'(pointer + 2);
      end else
        code = CODE_EXHAUSTED;
    end
    state_out = state;

    result = '0;
    if (recirculates) begin
      counters[CNT_RECIRCULATIONS]++;
      return;
    end
    counters[CNT_FORWARDS]++;
    if (code == CODE_EXHAUSTED)
      counters[CNT_EXHAUSTED]++;
    behavior        = deciding.hit ? behavior_table[deciding.index] : '0;
    result[127:0]   = segment_of(segments, decided);
    result[159:128] = state.handle;
    result[163:160] = code;
    result[167:164] = 4'(n - decided);
    result[171:168] = state.passes;
    result[179:172] = deciding.hit ? deciding.index : 8'h00;
    result[183:180] = state.behavior;
    result[191:184] = state.egress;
    result[207:192] = state.adjacency;
    result[208]     = state.corrected;
    result[209]     = state.uncorrectable;
    result[210]     = deciding.hit;
    result[255:224] = behavior[95:64];
  endfunction

  // --------------------------------------------------------------------------
  // Parser, arbiter and output sinks
  // --------------------------------------------------------------------------

  packet_bits_t packet_queue [$];
  logic [63:0]  descriptor_queue [$];
  logic [63:0]  held_queue [$];
  logic [63:0]  inject_queue [$];
  bit           hold_descriptors;
  int           generate_count;

  bit           offering;
  bit           packet_open;
  packet_t      current_packet;
  int           current_beat;
  int           current_beats;
  bit           current_descriptor;
  logic [63:0]  current_word;

  int           profile_min_n;
  int           profile_max_n;
  int           profile_lead_end_pct;
  int           profile_end_pct;
  int           profile_terminal_pct;
  int           gap_pct;
  int           beat_gap_pct;
  int           rw_block_pct;
  int           rc_block_pct;
  int           ready_epoch;
  int           handle_serial;

  task automatic set_ready(input int rw_percent, input int rc_percent);
    rw_block_pct = rw_percent;
    rc_block_pct = rc_percent;
    ready_epoch++;
  endtask

  task automatic set_profile(input int min_n, input int max_n, input int lead_end_pct,
                             input int end_pct, input int terminal_pct);
    profile_min_n        = min_n;
    profile_max_n        = max_n;
    profile_lead_end_pct = lead_end_pct;
    profile_end_pct      = end_pct;
    profile_terminal_pct = terminal_pct;
  endtask

  function automatic void offer(input logic [511:0] data, input bit last);
    in_valid = 1'b1;
    in_data  = data;
    in_last  = last;
    offering = 1'b1;
  endfunction

  function automatic void start_descriptor(input logic [63:0] word);
    logic [447:0] filler;
    for (int i = 0; i < 14; i++)
      filler[32 * i +: 32] = random32();
    current_descriptor = 1'b1;
    current_word       = word;
    current_beat       = 1;
    current_beats      = 1;
    offer({word, filler}, 1'b1);
  endfunction

  function automatic void start_packet(input packet_t packet);
    current_descriptor = 1'b0;
    current_packet     = packet;
    current_beat       = 1;
    current_beats      = beat_count(packet.n);
    offer(packet_beat(packet, 1), current_beats == 1);
  endfunction

  function automatic bit next_packet(output packet_t packet);
    if (packet_queue.size() > 0) begin
      packet = packet_queue.pop_front();
      return 1'b1;
    end
    if (generate_count != 0) begin
      packet = make_packet();
      if (generate_count > 0)
        generate_count--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic stream_drive();
    packet_t packet;
    if (!rst_n) begin
      in_valid = 1'b0;
      rw_ready = 1'b0;
      rc_ready = 1'b0;
      return;
    end
    if (!offering) begin
      if (packet_open) begin
        if (!chance(beat_gap_pct)) begin
          current_beat++;
          offer(packet_beat(current_packet, current_beat), current_beat == current_beats);
        end
      end else if (inject_queue.size() > 0) begin
        start_descriptor(inject_queue.pop_front());
      end else if (descriptor_queue.size() > 0) begin
        start_descriptor(descriptor_queue.pop_front());
      end else if (!chance(gap_pct) && next_packet(packet)) begin
        start_packet(packet);
      end
    end
    if (!offering && in_valid) begin
      in_valid = 1'b0;
      in_data  = {random128(), random128(), random128(), random128()};
      in_last  = random32() & 1;
    end
    rw_ready = !chance(rw_block_pct);
    rc_ready = !chance(rc_block_pct) && (descriptor_queue.size() + held_queue.size() < 64);
  endtask

  // --------------------------------------------------------------------------
  // Monitor and scoreboard
  // --------------------------------------------------------------------------

  bit           judge;
  bit           reset_edge_previous;
  bit           single_beat_previous;
  bit           rw_waiting;
  bit           rc_waiting;
  logic [255:0] rw_held;
  logic [63:0]  rc_held;
  bit           rw_head;
  bit           rc_head;
  longint       rw_head_edge;
  longint       rc_head_edge;
  longint       rw_last_fire;
  longint       rc_last_fire;
  longint       passes_started;
  longint       accepted_ring [0:63];
  longint       core_release_cycle;

  int           latency_max;
  int           latency_count;
  int           latency_moved;
  int           code_seen [0:15];

  bit           rate_window;
  longint       rate_first;
  longint       rate_last;
  longint       rate_ideal;
  int           rate_gap;
  int           rate_passes;
  int           rate_idle;

  function automatic string describe_result(input logic [255:0] expected, input logic [255:0] seen);
    string text;
    text = $sformatf("rw_data expected %h seen %h, differing:", expected, seen);
    if (expected[127:0] !== seen[127:0])
      text = {text, " destination"};
    if (expected[159:128] !== seen[159:128])
      text = {text, " handle"};
    if (expected[163:160] !== seen[163:160])
      text = {text, $sformatf(" code(%0d/%0d)", expected[163:160], seen[163:160])};
    if (expected[167:164] !== seen[167:164])
      text = {text, $sformatf(" segments_left(%0d/%0d)", expected[167:164], seen[167:164])};
    if (expected[171:168] !== seen[171:168])
      text = {text, $sformatf(" pass_count(%0d/%0d)", expected[171:168], seen[171:168])};
    if (expected[179:172] !== seen[179:172])
      text = {text, " behavior_index"};
    if (expected[183:180] !== seen[183:180])
      text = {text, " behavior_code"};
    if (expected[191:184] !== seen[191:184])
      text = {text, " egress"};
    if (expected[207:192] !== seen[207:192])
      text = {text, " adjacency"};
    if (expected[208] !== seen[208])
      text = {text, " corrected"};
    if (expected[209] !== seen[209])
      text = {text, " uncorrectable"};
    if (expected[210] !== seen[210])
      text = {text, " hit"};
    if (expected[223:211] !== seen[223:211])
      text = {text, " reserved"};
    if (expected[255:224] !== seen[255:224])
      text = {text, " argument"};
    return text;
  endfunction

  function automatic void check_latency(input longint accepted, input bit second, input int epoch,
                                        input longint appeared, input longint previous_fire);
    int latency;
    int expected;
    if (epoch != ready_epoch || rw_block_pct != 0 || rc_block_pct != 0)
      return;
    latency  = int'(appeared - accepted);
    expected = (second && accepted_ring[(accepted + 5) % 64] == accepted + 5) ? 11 : 10;
    if (previous_fire > accepted + expected)
      return;
    latency_count++;
    if (latency > latency_max)
      latency_max = latency;
    if (latency == 11)
      latency_moved++;
    if (latency > 11)
      fail($sformatf("latency %0d cycles for the pass accepted at cycle %0d", latency, accepted));
    else if (second && latency != expected)
      fail($sformatf("latency %0d cycles, expected %0d, for the pass accepted at cycle %0d",
                     latency, expected, accepted));
    else if (!second && latency != 10)
      fail($sformatf("latency %0d cycles, expected 10, for the pass accepted at cycle %0d", latency,
                     accepted));
  endfunction

  function automatic void packet_pass(input packet_t packet);
    pass_state_t  state;
    pass_state_t  next;
    rw_expect_t   rw_entry;
    rc_expect_t   rc_entry;
    bit           owns;
    bit           unsure;
    bit           recirculates;
    bit           second;
    logic [255:0] result;
    owns   = 1'b0;
    unsure = 1'b0;
    if (beat_count(packet.n) > 1) begin
      if (contexts_upper < 64)
        owns = 1'b1;
      else if (contexts_lower < 64)
        unsure = 1'b1;
    end
    state         = '0;
    state.n       = packet.n;
    state.pointer = 4'd1;
    state.handle  = packet.handle;
    model_pass(state, packet.segments, owns | unsure, recirculates, second, result, next);
    if (unsure && recirculates)
      fail("bench: whether the packet found a free context is not decided");
    if (owns || unsure) begin
      contexts_upper++;
      contexts_unknown++;
      if (contexts_upper > contexts_peak)
        contexts_peak = contexts_upper;
    end
    if (recirculates) begin
      contexts_lower++;
      rc_entry            = '0;
      rc_entry.word       = request_word(packet.handle, 0, next.pointer, next.passes);
      rc_entry.second     = second;
      rc_entry.epoch      = ready_epoch;
      rc_entry.accepted   = cycle;
      rc_entry.state      = next;
      rc_entry.segments   = packet.segments;
      rc_expected.push_back(rc_entry);
    end else begin
      rw_entry            = '0;
      rw_entry.word       = result;
      rw_entry.releases   = owns | unsure;
      rw_entry.second     = second;
      rw_entry.epoch      = ready_epoch;
      rw_entry.accepted   = cycle;
      rw_expected.push_back(rw_entry);
    end
  endfunction

  function automatic void descriptor_pass(input logic [63:0] word);
    pass_state_t  state;
    pass_state_t  next;
    rw_expect_t   rw_entry;
    rc_expect_t   rc_entry;
    int           id;
    bit           reserved;
    bit           recirculates;
    bit           second;
    logic [255:0] result;
    id       = word[37:32];
    reserved = word[13:0] >= HANDLE_RESERVED;
    rw_entry = '0;
    if (!reserved && context_state[id] == HELD && context_pass[id].pointer == word[41:38]
        && context_pass[id].passes == word[45:42]
        && context_pass[id].handle[13:0] == word[13:0]) begin
      context_state[id] = BUSY;
      state        = context_pass[id];
      state.handle = word[31:0];
      model_pass(state, context_segments[id], 1'b1, recirculates, second, result, next);
      if (recirculates) begin
        rc_entry            = '0;
        rc_entry.word       = request_word(word[31:0], id, next.pointer, next.passes);
        rc_entry.known      = 1'b1;
        rc_entry.context_id = 6'(id);
        rc_entry.second     = second;
        rc_entry.epoch      = ready_epoch;
        rc_entry.accepted   = cycle;
        rc_entry.state      = next;
        rc_entry.segments   = context_segments[id];
        rc_expected.push_back(rc_entry);
      end else begin
        contexts_lower--;
        context_state[id]   = FREEING;
        rw_entry.word       = result;
        rw_entry.releases   = 1'b1;
        rw_entry.known      = 1'b1;
        rw_entry.context_id = 6'(id);
        rw_entry.generation = context_generation[id];
        rw_entry.second     = second;
        rw_entry.epoch      = ready_epoch;
        rw_entry.accepted   = cycle;
        rw_expected.push_back(rw_entry);
      end
    end else if (reserved || context_state[id] == HELD
                 || (context_state[id] == FREE && contexts_unknown == 0)) begin
      counters[CNT_FORWARDS]++;
      counters[CNT_STALE]++;
      rw_entry.word     = stale_result(word);
      rw_entry.epoch    = ready_epoch;
      rw_entry.accepted = cycle;
      rw_expected.push_back(rw_entry);
    end else begin
      fail($sformatf("bench: descriptor %h for context %0d in state %0d is not decided",
                     word, id, context_state[id]));
    end
  endfunction

  function automatic void pass_start();
    accepted_ring[cycle % 64] = cycle;
    passes_started++;
    if (key_bits_writing || cycle <= key_bits_settled)
      fail("bench: a pass was accepted within 16 cycles of a KEY_BITS write");
    if (rate_window) begin
      if (rate_passes == 0)
        rate_first = cycle;
      else
        rate_ideal += rate_gap;
      rate_last = cycle;
      rate_gap  = (!current_descriptor && current_beats == 3) ? 3 : 2;
      rate_passes++;
    end
    counters[CNT_PASSES]++;
    if (current_descriptor)
      descriptor_pass(current_word);
    else
      packet_pass(current_packet);
  endfunction

  function automatic void rewrite_fire();
    rw_expect_t entry;
    last_activity = cycle;
    rw_head       = 1'b0;
    if (rw_expected.size() == 0) begin
      fail($sformatf("unexpected result %h", rw_data));
      return;
    end
    entry = rw_expected.pop_front();
    code_seen[entry.word[163:160]]++;
    if (rw_data !== entry.word)
      fail(describe_result(entry.word, rw_data));
    if (entry.releases) begin
      contexts_upper--;
      if (!entry.known)
        contexts_unknown--;
      else if (context_generation[entry.context_id] == entry.generation
               && context_state[entry.context_id] == FREEING)
        context_state[entry.context_id] = FREE;
    end
    check_latency(entry.accepted, entry.second, entry.epoch, rw_head_edge, rw_last_fire);
    rw_last_fire = cycle;
  endfunction

  function automatic void request_fire();
    rc_expect_t  entry;
    logic [63:0] mask;
    int          id;
    last_activity = cycle;
    rc_head       = 1'b0;
    if (rc_expected.size() == 0) begin
      fail($sformatf("unexpected recirculation request %h", rc_data));
      return;
    end
    entry = rc_expected.pop_front();
    mask  = entry.known ? '1 : ~(64'h3F << 32);
    if ((rc_data & mask) !== (entry.word & mask))
      fail($sformatf("rc_data expected %h seen %h%s", entry.word, rc_data,
                     entry.known ? "" : " (context not compared)"));
    id = entry.known ? entry.context_id : rc_data[37:32];
    if (!entry.known) begin
      if (context_state[id] == HELD || context_state[id] == BUSY)
        fail($sformatf("context %0d given to a new packet while another packet holds it", id));
      context_generation[id]++;
      contexts_unknown--;
      context_segments[id] = entry.segments;
    end
    context_state[id] = HELD;
    context_pass[id]  = entry.state;
    check_latency(entry.accepted, entry.second, entry.epoch, rc_head_edge, rc_last_fire);
    rc_last_fire = cycle;
    if (hold_descriptors)
      held_queue.push_back(rc_data);
    else
      descriptor_queue.push_back(rc_data);
  endfunction

  function automatic void partners_reset();
    offering         = 1'b0;
    packet_open      = 1'b0;
    descriptor_queue.delete();
    held_queue.delete();
    inject_queue.delete();
    rw_expected.delete();
    rc_expected.delete();
    rw_head          = 1'b0;
    rc_head          = 1'b0;
    rw_waiting       = 1'b0;
    rc_waiting       = 1'b0;
    single_beat_previous = 1'b0;
    model_core_reset();
  endfunction

  task automatic stream_sample();
    bit in_fire;
    bit rw_fire;
    bit rc_fire;
    cycle++;
    passes_history[cycle % 16] = counters[CNT_PASSES];
    if (reset_edge_previous && judge) begin
      if (in_ready !== 1'b0 || rw_valid !== 1'b0 || rc_valid !== 1'b0)
        fail($sformatf("in_ready %b rw_valid %b rc_valid %b during a core reset",
                       in_ready, rw_valid, rc_valid));
    end
    if (!rst_n) begin
      reset_edge_previous = 1'b1;
      judge               = 1'b1;
      partners_reset();
      return;
    end
    if (reset_edge_previous)
      core_release_cycle = cycle;
    reset_edge_previous = 1'b0;
    if (!judge)
      return;

    if ($isunknown({in_ready, rw_valid, rc_valid}))
      fail($sformatf("control output unknown: in_ready %b rw_valid %b rc_valid %b",
                     in_ready, rw_valid, rc_valid));
    in_fire = in_valid === 1'b1 && in_ready === 1'b1;
    rw_fire = rw_valid === 1'b1 && rw_ready === 1'b1;
    rc_fire = rc_valid === 1'b1 && rc_ready === 1'b1;

    if (in_ready === 1'b1 && !admit && !admit_pending && cycle > admit_off_from)
      fail("in_ready is 1 while CONTROL.ADMIT is 0");
    if (in_ready === 1'b1 && single_beat_previous)
      fail("in_ready is 1 in the cycle after a one-beat pass");
    if (rw_waiting && (rw_valid !== 1'b1 || rw_data !== rw_held))
      fail("rw_valid or rw_data changed while rw_ready was 0");
    if (rc_waiting && (rc_valid !== 1'b1 || rc_data !== rc_held))
      fail("rc_valid or rc_data changed while rc_ready was 0");
    if (rw_valid === 1'b1 && !rw_head) begin
      rw_head      = 1'b1;
      rw_head_edge = cycle - 1;
    end
    if (rc_valid === 1'b1 && !rc_head) begin
      rc_head      = 1'b1;
      rc_head_edge = cycle - 1;
    end
    if (rate_window && in_valid !== 1'b1)
      rate_idle++;

    single_beat_previous = 1'b0;
    if (in_fire) begin
      last_activity = cycle;
      if (current_beat == 1) begin
        pass_start();
        single_beat_previous = in_last;
      end
      offering    = 1'b0;
      packet_open = current_beat < current_beats;
    end
    if (rw_fire)
      rewrite_fire();
    if (rc_fire)
      request_fire();
    rw_waiting = rw_valid === 1'b1 && rw_ready !== 1'b1;
    rc_waiting = rc_valid === 1'b1 && rc_ready !== 1'b1;
    rw_held    = rw_data;
    rc_held    = rc_data;
  endtask

  initial begin : stream_engine
    forever begin
      @(drive_event);
      stream_drive();
      @(sample_event);
      stream_sample();
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic core_reset(input int edges);
    @(control_event);
    rst_n = 1'b0;
    repeat (edges) @(control_event);
    rst_n = 1'b1;
  endtask

  bit      axi_judge;
  bit      axi_reset_previous;
  bit      bvalid_previous;
  realtime bvalid_edge_time;
  bit     write_outstanding;
  bit     read_outstanding;
  longint axi_cycle;

  // The AXI engines abandon a transfer that the reset cuts
  task automatic axi_reset(input int edges);
    @(axi_drive_event);
    axi_rst_n     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    repeat (edges) @(axi_drive_event);
    axi_rst_n = 1'b1;
  endtask

  initial begin : axi_monitor
    forever begin
      @(axi_sample_event);
      axi_cycle++;
      if (axi_judge && axi_reset_previous
          && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("AWREADY %b WREADY %b ARREADY %b BVALID %b RVALID %b during an AXI reset",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (axi_judge && !axi_reset_previous) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          fail("AXI control output unknown");
        if (s_axi_bvalid === 1'b1 && !write_outstanding)
          fail("BVALID with no write in progress");
        if (s_axi_rvalid === 1'b1 && !read_outstanding)
          fail("RVALID with no read in progress");
      end
      if (s_axi_bvalid === 1'b1 && !bvalid_previous)
        bvalid_edge_time = axi_edge_time;
      bvalid_previous    = s_axi_bvalid === 1'b1;
      axi_reset_previous = !axi_rst_n;
      if (!axi_rst_n) begin
        axi_judge = 1'b1;
        for (int i = 0; i < 4; i++) begin
          data_shadow[i] = '0;
          data_known[i]  = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  // One process serves the write channels and one the read channels, and
  // callers only post a request and wait. Verilator inlines every task call,
  // and a transfer written out at each call made the build far too slow.

  localparam int AXI_WAIT_LIMIT = 6000;

  longint      write_answered_cycle;

  bit          write_posted;
  bit          write_modelled;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_expected;
  bit          write_accepted;
  bit          write_done;
  bit          write_lost;
  logic [1:0]  write_answer;
  event        write_post_event;
  event        write_step_event;

  bit          read_posted;
  logic [15:0] read_address;
  bit          read_done;
  bit          read_lost;
  logic [31:0] read_value;
  logic [1:0]  read_answer;
  event        read_post_event;
  event        read_step_event;

  initial begin : axi_write_engine
    bit address_done;
    bit data_done;
    int order;
    int waited;
    int delay;
    forever begin
      while (!write_posted) @(write_post_event);
      while (!axi_rst_n) @(axi_drive_event);
      write_posted = 1'b0;

      // address and data
      address_done      = 1'b0;
      data_done         = 1'b0;
      waited            = 0;
      order             = random_below(3);
      write_outstanding = 1'b1;
      s_axi_awaddr      = write_address;
      s_axi_wdata       = write_data;
      s_axi_wstrb       = write_strobe;
      s_axi_awvalid     = order != 2;
      s_axi_wvalid      = order != 1;
      while (!(address_done && data_done) && !write_lost) begin
        @(axi_sample_event);
        if (!axi_rst_n) begin
          write_lost = 1'b1;
        end else begin
          if (s_axi_bvalid === 1'b1)
            fail($sformatf("BVALID before the address and data of the write to %h",
                           write_address));
          if (s_axi_awvalid && s_axi_awready === 1'b1)
            address_done = 1'b1;
          if (s_axi_wvalid && s_axi_wready === 1'b1)
            data_done = 1'b1;
          @(axi_drive_event);
          s_axi_awvalid = !address_done && (order != 2 || data_done);
          s_axi_wvalid  = !data_done && (order != 1 || address_done);
          if (++waited > AXI_WAIT_LIMIT) begin
            fail($sformatf("write to %h not accepted", write_address));
            stop_run();
          end
        end
      end
      if (!write_lost) begin
        write_accepted = 1'b1;
        -> write_step_event;
      end

      // response
      waited       = 0;
      delay        = chance(25) ? 1 + random_below(3) : 0;
      s_axi_bready = !write_lost && delay == 0;
      while (!write_lost) begin
        @(axi_sample_event);
        if (!axi_rst_n) begin
          write_lost = 1'b1;
        end else if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          write_answer = s_axi_bresp;
          break;
        end else begin
          @(axi_drive_event);
          if (delay > 0)
            delay--;
          s_axi_bready = delay == 0;
          if (++waited > AXI_WAIT_LIMIT) begin
            fail("write response missing");
            stop_run();
          end
        end
      end

      // completion
      if (write_lost) begin
        s_axi_awvalid     = 1'b0;
        s_axi_wvalid      = 1'b0;
        s_axi_bready      = 1'b0;
        write_outstanding = 1'b0;
      end else begin
        @(axi_drive_event);
        s_axi_bready         = 1'b0;
        write_outstanding    = 1'b0;
        write_answered_cycle = cycle;
        if (write_modelled) begin
          if (write_answer !== write_expected)
            fail($sformatf("write of %h to %h answered %0d, expected %0d", write_data,
                           write_address, write_answer, write_expected));
          model_register_write(write_address, write_data, write_strobe, write_answer);
        end
        write_done = 1'b1;
      end
      -> write_step_event;
    end
  end

  initial begin : axi_read_engine
    int waited;
    int delay;
    bit address_done;
    forever begin
      while (!read_posted) @(read_post_event);
      while (!axi_rst_n) @(axi_drive_event);
      read_posted = 1'b0;

      // address
      waited           = 0;
      address_done     = 1'b0;
      delay            = chance(25) ? 1 + random_below(3) : 0;
      read_outstanding = 1'b1;
      s_axi_araddr     = read_address;
      s_axi_arvalid    = 1'b1;
      while (!address_done && !read_lost) begin
        @(axi_sample_event);
        if (!axi_rst_n) begin
          read_lost = 1'b1;
        end else begin
          if (s_axi_rvalid === 1'b1)
            fail($sformatf("RVALID before the address of the read from %h", read_address));
          if (s_axi_arready === 1'b1)
            address_done = 1'b1;
          @(axi_drive_event);
          s_axi_arvalid = !address_done;
          if (++waited > AXI_WAIT_LIMIT) begin
            fail($sformatf("read from %h not accepted", read_address));
            stop_run();
          end
        end
      end

      // data
      s_axi_rready = !read_lost && delay == 0;
      while (!read_lost) begin
        @(axi_sample_event);
        if (!axi_rst_n) begin
          read_lost = 1'b1;
        end else if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          read_value  = s_axi_rdata;
          read_answer = s_axi_rresp;
          break;
        end else begin
          @(axi_drive_event);
          if (delay > 0)
            delay--;
          s_axi_rready = delay == 0;
          if (++waited > AXI_WAIT_LIMIT) begin
            fail($sformatf("read data from %h missing", read_address));
            stop_run();
          end
        end
      end

      // completion
      if (read_lost) begin
        s_axi_arvalid    = 1'b0;
        s_axi_rready     = 1'b0;
        read_outstanding = 1'b0;
      end else begin
        @(axi_drive_event);
        s_axi_rready     = 1'b0;
        read_outstanding = 1'b0;
        read_done        = 1'b1;
      end
      -> read_step_event;
    end
  end

  task automatic axi_write_request(input logic [15:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, input bit modelled = 1'b0,
                                   input logic [1:0] expected = RESP_OKAY);
    write_address  = address;
    write_data     = data;
    write_strobe   = strobe;
    write_modelled = modelled;
    write_expected = expected;
    write_accepted = 1'b0;
    write_done     = 1'b0;
    write_lost     = 1'b0;
    write_posted   = 1'b1;
    -> write_post_event;
    while (!write_accepted && !write_lost)
      @(write_step_event);
  endtask

  task automatic axi_write_response(output logic [1:0] response);
    while (!write_done && !write_lost)
      @(write_step_event);
    if (write_lost)
      fail($sformatf("write to %h lost in an AXI reset", write_address));
    response = write_answer;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    read_address = address;
    read_done    = 1'b0;
    read_lost    = 1'b0;
    read_posted  = 1'b1;
    -> read_post_event;
    while (!read_done && !read_lost)
      @(read_step_event);
    if (read_lost)
      fail($sformatf("read from %h lost in an AXI reset", address));
    data     = read_value;
    response = read_answer;
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  function automatic logic [31:0] merge_strobe(input logic [31:0] old, input logic [31:0] data,
                                               input logic [3:0] strobe);
    logic [31:0] merged;
    merged = old;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        merged[8 * i +: 8] = data[8 * i +: 8];
    return merged;
  endfunction

  function automatic int saturate_key_bits(input logic [6:0] value);
    if (value < 32)
      return 32;
    if (value > 96)
      return 96;
    return value;
  endfunction

  function automatic void model_table_command(input logic [31:0] command, input bit performed);
    int           operation;
    int           table_id;
    int           index;
    logic [127:0] word;
    operation = command[1:0];
    table_id  = command[6:4];
    index     = command[15:8];
    word      = {data_shadow[3], data_shadow[2], data_shadow[1], data_shadow[0]};
    if (operation == 3 || (table_id != TABLE_BEHAVIOR && table_id >= num_ways))
      return;
    if (!performed) begin
      if (operation == OP_READ)
        for (int i = 0; i < 4; i++)
          data_known[i] = 1'b0;
      else if (table_id == TABLE_BEHAVIOR)
        behavior_known = 1'b0;
      else
        way_known[table_id] = 1'b0;
      return;
    end
    if (operation != OP_READ && !(data_known[0] && data_known[1] && data_known[2] && data_known[3]))
      fail("bench: table write from unknown staging registers");
    if (table_id != TABLE_BEHAVIOR && !command[2])
      word = way_encode(word[104:0]);
    if (operation == OP_READ) begin
      word = table_id == TABLE_BEHAVIOR ? behavior_table[index] : way_table[table_id][index];
      for (int i = 0; i < 4; i++) begin
        data_shadow[i] = word[32 * i +: 32];
        data_known[i]  = table_id == TABLE_BEHAVIOR ? behavior_known : way_known[table_id];
      end
    end else if (operation == OP_WRITE) begin
      if (table_id == TABLE_BEHAVIOR)
        behavior_table[index] = word;
      else
        way_table[table_id][index] = word;
    end else begin
      for (int i = 0; i < 256; i++)
        if (table_id == TABLE_BEHAVIOR)
          behavior_table[i] = word;
        else
          way_table[table_id][i] = word;
      if (table_id == TABLE_BEHAVIOR)
        behavior_known = 1'b1;
      else
        way_known[table_id] = 1'b1;
    end
  endfunction

  function automatic void model_register_write(input logic [15:0] address, input logic [31:0] data,
                                               input logic [3:0] strobe, input logic [1:0] response);
    logic [15:0] word_address;
    word_address = {address[15:2], 2'b00};
    if (word_address == ADDR_TABLE_CMD) begin
      model_table_command(data, response == RESP_OKAY);
      last_command       = data;
      last_command_known = response == RESP_OKAY;
    end
    if (response != RESP_OKAY)
      return;
    if (word_address >= ADDR_DATA0 && word_address < ADDR_DATA0 + 16)
      data_shadow[(word_address - ADDR_DATA0) / 4]
        = merge_strobe(data_shadow[(word_address - ADDR_DATA0) / 4], data, strobe);
    if (word_address == ADDR_CONTROL && strobe[0]) begin
      if (admit && !data[0])
        admit_off_from = cycle + 17;
      admit = data[0];
    end
    if (word_address == ADDR_KEY_BITS && strobe[0])
      set_model_key_bits(saturate_key_bits(data[6:0]));
  endfunction

  task automatic register_write(input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF,
                                input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    axi_write_request(address, data, strobe, 1'b1, expected);
    axi_write_response(response);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data,
                               input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected)
      fail($sformatf("read from %h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic register_check(input logic [15:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic set_admit(input bit value);
    if (value)
      admit_pending = 1'b1;
    register_write(ADDR_CONTROL, {31'b0, value});
    admit_pending = 1'b0;
  endtask

  task automatic set_key_bits(input int value);
    key_bits_writing = 1'b1;
    register_write(ADDR_KEY_BITS, value);
    key_bits_writing = 1'b0;
    key_bits_settled = cycle + 17;
    wait_cycles(18);
  endtask

  function automatic string counter_name(input int number);
    case (number)
      CNT_PASSES:         return "PASSES";
      CNT_FORWARDS:       return "FORWARDS";
      CNT_RECIRCULATIONS: return "RECIRCULATIONS";
      CNT_SECOND_LOOKUPS: return "SECOND_LOOKUPS";
      CNT_MISSES:         return "MISSES";
      CNT_CORRECTED:      return "CORRECTED";
      CNT_UNCORRECTABLE:  return "UNCORRECTABLE";
      CNT_EXHAUSTED:      return "CONTEXT_EXHAUSTED";
      default:            return "STALE_DESCRIPTORS";
    endcase
  endfunction

  function automatic int held_contexts();
    int count;
    count = 0;
    for (int c = 0; c < 64; c++)
      if (context_state[c] == HELD)
        count++;
    return count;
  endfunction

  task automatic host_check_counters();
    logic [31:0] value;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      register_read(ADDR_COUNTERS + 16'(4 * i), value);
      if (value !== counters[i])
        fail($sformatf("%s reads %0d, expected %0d", counter_name(i), value, counters[i]));
    end
    register_read(ADDR_CONTEXTS_USED, value);
    if (value !== held_contexts())
      fail($sformatf("CONTEXTS_USED reads %0d, expected %0d", value, held_contexts()));
  endtask

  task automatic check_passes_in_traffic();
    logic [31:0] value;
    longint      issued;
    int unsigned low;
    issued = cycle;
    low    = passes_history[(issued - 8) % 16];
    register_read(ADDR_COUNTERS + 16'(4 * CNT_PASSES), value);
    if (value < low || value > counters[CNT_PASSES])
      fail($sformatf("PASSES read in traffic gives %0d, outside %0d to %0d", value, low,
                     counters[CNT_PASSES]));
  endtask

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  bit           slot_used [0:5][0:255];
  logic [127:0] way_wanted [0:5][0:255];
  logic [127:0] fill_wanted [0:5];
  bit           behavior_used [0:255];
  longint       command_cycles;

  task automatic host_stage_entry(input logic [127:0] word);
    for (int i = 0; i < 4; i++)
      if (!data_known[i] || data_shadow[i] !== word[32 * i +: 32])
        register_write(ADDR_DATA0 + 16'(4 * i), word[32 * i +: 32]);
  endtask

  task automatic issue_command(input logic [1:0] operation, input bit raw, input int table_id,
                               input int index, input logic [1:0] expected = RESP_OKAY);
    longint start;
    start = cycle;
    register_write(ADDR_TABLE_CMD, table_command(operation, raw, table_id, index), 4'hF, expected);
    command_cycles = cycle - start;
  endtask

  task automatic host_table_write(input int table_id, input int index, input logic [127:0] word,
                                  input bit raw);
    host_stage_entry(word);
    issue_command(OP_WRITE, raw, table_id, index);
  endtask

  task automatic host_table_fill(input int table_id, input logic [127:0] word);
    host_stage_entry(word);
    issue_command(OP_FILL, 1'b0, table_id, 0);
  endtask

  task automatic host_table_check(input int table_id, input int index);
    logic [127:0] expected;
    logic [31:0]  value;
    expected = table_id == TABLE_BEHAVIOR ? behavior_table[index] : way_table[table_id][index];
    issue_command(OP_READ, 1'b0, table_id, index);
    for (int i = 0; i < 4; i++) begin
      register_read(ADDR_DATA0 + 16'(4 * i), value);
      if (value !== expected[32 * i +: 32])
        fail($sformatf("table %0d entry %0d word %0d reads %h, expected %h", table_id, index, i,
                       value, expected[32 * i +: 32]));
    end
  endtask

  task automatic host_way_store(input int way, input int slot, input logic [127:0] stored);
    way_wanted[way][slot] = stored;
    slot_used[way][slot]  = 1'b1;
    host_table_write(way, slot, stored, 1'b1);
  endtask

  task automatic host_restore_way(input int way);
    host_table_fill(way, fill_wanted[way]);
    for (int s = 0; s < 256; s++)
      if (slot_used[way][s])
        host_table_write(way, s, way_wanted[way][s], 1'b1);
  endtask

  task automatic initialise_tables();
    logic [127:0] word;
    for (int w = 0; w < num_ways; w++) begin
      word           = '0;
      word[95:0]     = {random32(), random32(), random32()};
      word[103:96]   = 8'(random32());
      fill_wanted[w] = way_encode(word[104:0]);
      table_fill(w, word);
    end
    table_fill(TABLE_BEHAVIOR, '0);
  endtask

  // --------------------------------------------------------------------------
  // Local segments
  // --------------------------------------------------------------------------

  local_bits_t locals [$];
  int          end_pool [$];
  int          terminal_pool [$];
  int          pool_key_bits;

  function automatic bit key_taken(input logic [95:0] key, input int bits);
    local_t entry;
    for (int i = 0; i < locals.size(); i++) begin
      entry = locals[i];
      if (entry.key_bits == bits && segment_key(entry.segment, bits) == key)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int free_behavior_index();
    int index;
    for (int tries = 0; tries < 1000; tries++) begin
      index = 1 + random_below(255);
      if (!behavior_used[index])
        return index;
    end
    fail("bench: no free behavior index");
    return 0;
  endfunction

  function automatic void select_catalogue(input int bits);
    local_t entry;
    pool_key_bits = bits;
    end_pool.delete();
    terminal_pool.delete();
    for (int i = 0; i < locals.size(); i++) begin
      entry = locals[i];
      if (entry.key_bits == bits)
        if (entry.code == 0)
          end_pool.push_back(i);
        else
          terminal_pool.push_back(i);
    end
  endfunction

  // A local key in one way (or in two ways with their own behaviors when
  // second_way is given), with its behavior entry
  task automatic host_add_local(input int bits, input int code, input int way_choice,
                                input int second_way, output int id);
    local_t       entry;
    logic [127:0] segment;
    logic [95:0]  key;
    logic [127:0] behavior;
    int           way;
    int           slot;
    int           index;
    bit           placed;
    placed = 1'b0;
    for (int tries = 0; tries < 200 && !placed; tries++) begin
      segment = random128();
      key     = segment_key(segment, bits);
      way     = way_choice >= 0 ? way_choice : random_below(num_ways);
      slot    = way_hash(key, way);
      if (!key_taken(key, bits) && !slot_used[way][slot]
          && (second_way < 0 || !slot_used[second_way][way_hash(key, second_way)]))
        placed = 1'b1;
    end
    if (!placed)
      fail("bench: no free slot for a local key");
    if (second_way >= 0) begin
      index                = free_behavior_index();
      behavior_used[index] = 1'b1;
      behavior             = random128();
      behavior[3:0]        = 4'(code);
      host_table_write(TABLE_BEHAVIOR, index, behavior, 1'b0);
      host_way_store(second_way, way_hash(key, second_way),
                way_encode(way_data(1'b1, segment[127:32], 8'(index))));
    end
    index                = free_behavior_index();
    behavior_used[index] = 1'b1;
    behavior             = random128();
    behavior[3:0]        = 4'(code);
    host_table_write(TABLE_BEHAVIOR, index, behavior, 1'b0);
    host_way_store(way, slot, way_encode(way_data(1'b1, segment[127:32], 8'(index))));
    entry.segment  = segment;
    entry.key_bits = 7'(bits);
    entry.code     = 4'(code);
    entry.index    = 8'(index);
    entry.way      = 3'(way);
    entry.slot     = 8'(slot);
    locals.push_back(entry);
    id = locals.size() - 1;
    if (bits == pool_key_bits)
      if (code == 0)
        end_pool.push_back(id);
      else
        terminal_pool.push_back(id);
  endtask

  task automatic add_locals(input int bits, input int end_count, input int terminal_count);
    int id;
    for (int i = 0; i < end_count; i++)
      add_local(bits, 0, -1, -1, id);
    for (int i = 0; i < terminal_count; i++)
      add_local(bits, 1 + random_below(15), -1, -1, id);
  endtask

  function automatic logic [127:0] local_segment(input int id);
    local_t       entry;
    logic [127:0] mask;
    entry = locals[id];
    mask  = segment_mask(entry.key_bits);
    return (entry.segment & mask) | (random128() & ~mask);
  endfunction

  function automatic logic [127:0] end_segment();
    if (end_pool.size() == 0)
      return random128();
    return local_segment(end_pool[random_below(end_pool.size())]);
  endfunction

  function automatic logic [127:0] terminal_segment();
    if (terminal_pool.size() == 0)
      return random128();
    return local_segment(terminal_pool[random_below(terminal_pool.size())]);
  endfunction

  // --------------------------------------------------------------------------
  // Host operations
  // --------------------------------------------------------------------------

  // Table programming and counter checks run in one process of their own and
  // tests post requests to it, for the same reason as the AXI master.

  localparam int HOST_CHECK_COUNTERS = 0;
  localparam int HOST_STAGE_ENTRY    = 1;
  localparam int HOST_TABLE_WRITE    = 2;
  localparam int HOST_TABLE_FILL     = 3;
  localparam int HOST_TABLE_CHECK    = 4;
  localparam int HOST_WAY_STORE      = 5;
  localparam int HOST_RESTORE_WAY    = 6;
  localparam int HOST_ADD_LOCAL      = 7;

  bit           host_posted;
  bit           host_done;
  int           host_operation;
  int           host_argument [0:3];
  logic [127:0] host_word;
  int           host_result;
  event         host_post_event;
  event         host_done_event;

  initial begin : host_engine
    forever begin
      while (!host_posted) @(host_post_event);
      host_posted = 1'b0;
      case (host_operation)
        HOST_CHECK_COUNTERS: host_check_counters();
        HOST_STAGE_ENTRY:    host_stage_entry(host_word);
        HOST_TABLE_WRITE:    host_table_write(host_argument[0], host_argument[1], host_word,
                                              host_argument[2] != 0);
        HOST_TABLE_FILL:     host_table_fill(host_argument[0], host_word);
        HOST_TABLE_CHECK:    host_table_check(host_argument[0], host_argument[1]);
        HOST_WAY_STORE:      host_way_store(host_argument[0], host_argument[1], host_word);
        HOST_RESTORE_WAY:    host_restore_way(host_argument[0]);
        default:             host_add_local(host_argument[0], host_argument[1], host_argument[2],
                                            host_argument[3], host_result);
      endcase
      host_done = 1'b1;
      -> host_done_event;
    end
  end

  task automatic host_call(input int operation, input int first, input int second,
                           input int third, input int fourth, input logic [127:0] word);
    host_operation   = operation;
    host_argument[0] = first;
    host_argument[1] = second;
    host_argument[2] = third;
    host_argument[3] = fourth;
    host_word        = word;
    host_done        = 1'b0;
    host_posted      = 1'b1;
    -> host_post_event;
    while (!host_done)
      @(host_done_event);
  endtask

  task automatic check_counters();
    host_call(HOST_CHECK_COUNTERS, 0, 0, 0, 0, '0);
  endtask

  task automatic stage_entry(input logic [127:0] word);
    host_call(HOST_STAGE_ENTRY, 0, 0, 0, 0, word);
  endtask

  task automatic table_write(input int table_id, input int index, input logic [127:0] word,
                             input bit raw);
    host_call(HOST_TABLE_WRITE, table_id, index, raw, 0, word);
  endtask

  task automatic table_fill(input int table_id, input logic [127:0] word);
    host_call(HOST_TABLE_FILL, table_id, 0, 0, 0, word);
  endtask

  task automatic table_check(input int table_id, input int index);
    host_call(HOST_TABLE_CHECK, table_id, index, 0, 0, '0);
  endtask

  task automatic way_store(input int way, input int slot, input logic [127:0] stored);
    host_call(HOST_WAY_STORE, way, slot, 0, 0, stored);
  endtask

  task automatic restore_way(input int way);
    host_call(HOST_RESTORE_WAY, way, 0, 0, 0, '0);
  endtask

  task automatic add_local(input int bits, input int code, input int way_choice,
                           input int second_way, output int id);
    host_call(HOST_ADD_LOCAL, bits, code, way_choice, second_way, '0);
    id = host_result;
  endtask

  // --------------------------------------------------------------------------
  // Packets
  // --------------------------------------------------------------------------

  function automatic logic [31:0] next_handle();
    logic [31:0] handle;
    handle        = random32();
    handle[13:0]  = 14'(handle_serial);
    handle_serial = (handle_serial + 1) % HANDLE_RESERVED;
    return handle;
  endfunction

  function automatic packet_t new_packet(input int n);
    packet_t packet;
    packet.n           = 4'(n);
    packet.handle      = next_handle();
    packet.destination = random128();
    packet.header      = {random32(), random32()};
    for (int i = 0; i < 10; i++)
      packet.segments[128 * i +: 128] = random128();
    return packet;
  endfunction

  function automatic packet_t make_packet();
    packet_t packet;
    int      n;
    int      draw;
    int      end_pct;
    n = profile_min_n + random_below(profile_max_n - profile_min_n + 1);
    if (contexts_upper >= 56 && n > 2)
      n = 2;
    packet = new_packet(n);
    for (int i = 1; i <= n; i++) begin
      end_pct = i <= 2 ? profile_lead_end_pct : profile_end_pct;
      draw    = random_below(100);
      if (draw < end_pct)
        packet.segments[128 * (i - 1) +: 128] = end_segment();
      else if (draw < end_pct + profile_terminal_pct)
        packet.segments[128 * (i - 1) +: 128] = terminal_segment();
    end
    return packet;
  endfunction

  // Segments 1 to lead_end are local End entries, then one of the given kind
  // (0 End, 1 terminal, 2 transit), then transit segments
  function automatic packet_t chain_packet(input int n, input int lead_end, input int next_kind);
    packet_t packet;
    packet = new_packet(n);
    for (int i = 1; i <= n; i++)
      if (i <= lead_end)
        packet.segments[128 * (i - 1) +: 128] = end_segment();
      else if (i == lead_end + 1 && next_kind == 0)
        packet.segments[128 * (i - 1) +: 128] = end_segment();
      else if (i == lead_end + 1 && next_kind == 1)
        packet.segments[128 * (i - 1) +: 128] = terminal_segment();
    return packet;
  endfunction

  function automatic void put_segment(inout packet_t packet, input int number,
                                      input logic [127:0] segment);
    packet.segments[128 * (number - 1) +: 128] = segment;
  endfunction

  task automatic send(input packet_t packet);
    packet_queue.push_back(packet);
  endtask

  task automatic release_descriptors();
    hold_descriptors = 1'b0;
    while (held_queue.size() > 0)
      descriptor_queue.push_back(held_queue.pop_front());
  endtask

  task automatic wait_quiet(input int limit = 30000);
    int waited;
    waited = 0;
    while (offering || packet_open || packet_queue.size() > 0 || inject_queue.size() > 0
           || descriptor_queue.size() > 0 || rw_expected.size() > 0 || rc_expected.size() > 0
           || generate_count != 0) begin
      @(drive_event);
      if (++waited > limit) begin
        fail($sformatf("traffic did not drain: %0d results and %0d requests outstanding",
                       rw_expected.size(), rc_expected.size()));
        stop_run();
      end
    end
    wait_cycles(4);
  endtask

  task automatic run_traffic(input int cycles);
    generate_count = -1;
    wait_cycles(cycles);
    generate_count = 0;
  endtask

  // --------------------------------------------------------------------------
  // Run set-up and end
  // --------------------------------------------------------------------------

  task automatic power_up();
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (6) @(control_event);
    @(axi_drive_event);
    axi_rst_n = 1'b1;
    repeat (2) @(axi_drive_event);
    @(control_event);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic read_identity();
    logic [31:0] value;
    register_read(ADDR_ID, value);
    num_ways = value[3:0];
    if (value[31:4] !== ID_VALUE[31:4] || num_ways < 3 || num_ways > 6) begin
      fail($sformatf("ID reads %h", value));
      stop_run();
    end
  endtask

  task automatic start_run(input int end_count, input int terminal_count);
    power_up();
    read_identity();
    initialise_tables();
    select_catalogue(64);
    add_locals(64, end_count, terminal_count);
    set_admit(1'b1);
  endtask

  task automatic end_run();
    set_ready(0, 0);
    generate_count = 0;
    release_descriptors();
    wait_quiet();
    check_counters();
    if (contexts_unknown != 0 || contexts_upper != contexts_lower)
      fail($sformatf("bench: context accounting upper %0d lower %0d unknown %0d",
                     contexts_upper, contexts_lower, contexts_unknown));
    $display("FIGURE cycles %0d", cycle);
    $display("passes %0d, latency measured on %0d (largest %0d, %0d with slot B moved), contexts at most %0d",
             passes_started, latency_count, latency_max, latency_moved, contexts_peak);
    $display("results with codes 0 to 5: %0d %0d %0d %0d %0d %0d", code_seen[0], code_seen[1],
             code_seen[2], code_seen[3], code_seen[4], code_seen[5]);
    if (errors > 0)
      stop_run();
    $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    real rate;
    start_run(24, 8);
    set_profile(1, 10, 80, 80, 12);
    generate_count = -1;
    wait_cycles(400);
    $display("FIGURE busy_start_ns %0.3f", $realtime);
    rate_window = 1'b1;
    wait_cycles(6000);
    rate_window = 1'b0;
    $display("FIGURE busy_end_ns %0.3f", $realtime);
    generate_count = 0;
    wait_quiet();
    rate = rate_last > rate_first ? 100.0 * rate_ideal / (rate_last - rate_first) : 0.0;
    $display("FIGURE pass_rate_pct %0.2f", rate);
    $display("pass rate window: %0d passes, %0d ideal cycles, %0d measured", rate_passes,
             rate_ideal, rate_last - rate_first);
    if (rate_idle != 0)
      fail($sformatf("bench: input idle for %0d cycles inside the measured window", rate_idle));
    if (rate < 100.0)
      fail($sformatf("pass rate %0.2f%% is below 100%%", rate));
    wait_cycles(50);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // Run: latency
  // --------------------------------------------------------------------------

  task automatic test_latency();
    start_run(24, 8);
    set_profile(1, 10, 80, 80, 12);
    run_traffic(2500);
    wait_quiet();
    for (int i = 0; i < 150; i++) begin
      send(chain_packet(2, 1, 0));
      send(chain_packet(7 + random_below(4), 1, 1));
    end
    wait_quiet();
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_moved == 0)
      fail("no pass had its slot B moved");
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // Run: backpressure
  // --------------------------------------------------------------------------

  task automatic blocked_phase(input int rw_percent, input int rc_percent, input bit stalls);
    longint accepted;
    set_ready(rw_percent, rc_percent);
    generate_count = -1;
    wait_cycles(300);
    accepted = passes_started;
    wait_cycles(200);
    if (stalls && passes_started != accepted)
      fail($sformatf("%0d passes accepted while an output was held not ready",
                     passes_started - accepted));
    set_ready(0, 0);
    wait_cycles(200);
  endtask

  task automatic test_backpressure();
    start_run(24, 8);
    set_profile(1, 10, 80, 80, 12);
    run_traffic(300);
    blocked_phase(100, 0, 1'b1);
    blocked_phase(0, 100, 1'b0);
    blocked_phase(100, 100, 1'b1);
    set_ready(40, 40);
    run_traffic(1500);
    set_ready(80, 20);
    run_traffic(800);
    set_ready(10, 90);
    run_traffic(800);
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // Run: ecc
  // --------------------------------------------------------------------------

  task automatic expect_lookup(input logic [127:0] segment, input bit hit, input bit corrected,
                               input bit uncorrectable);
    lookup_t lookup;
    lookup = model_lookup(segment);
    if (lookup.hit != hit || lookup.corrected != corrected || lookup.uncorrectable != uncorrectable)
      fail($sformatf("bench: case built wrongly (hit %b corrected %b uncorrectable %b)",
                     lookup.hit, lookup.corrected, lookup.uncorrectable));
  endtask

  // A fresh End key whose lookup meets no flawed word in any way, so that a
  // case built on it sees only its own errors
  task automatic clean_local(input int way_choice, input int second_way, output int id);
    lookup_t lookup;
    do begin
      add_local(64, 0, way_choice, second_way, id);
      lookup = model_lookup(local_segment(id));
    end while (lookup.corrected || lookup.uncorrectable);
  endtask

  // A fresh End key whose word is stored with the given bits flipped
  task automatic flawed_local(input logic [127:0] flips, output int id);
    local_t entry;
    clean_local(-1, -1, id);
    entry = locals[id];
    way_store(entry.way, entry.slot, way_table[entry.way][entry.slot] ^ flips);
    table_check(entry.way, entry.slot);
  endtask

  task automatic ecc_case(input logic [127:0] flips, input bit hit, input bit corrected,
                          input bit uncorrectable);
    int           id;
    logic [127:0] segment;
    packet_t      packet;
    flawed_local(flips, id);
    segment = local_segment(id);
    expect_lookup(segment, hit, corrected, uncorrectable);
    packet  = new_packet(1);
    put_segment(packet, 1, segment);
    send(packet);
    wait_quiet();
  endtask

  // A fresh End key stored in the given way with its key intact, either
  // without the valid bit or with flipped check bits, so that only the valid
  // bit or the error keeps the way from hitting
  task automatic unusable_case(input int way, input bit valid, input logic [127:0] flips);
    int           id;
    local_t       entry;
    logic [127:0] segment;
    packet_t      packet;
    clean_local(way, -1, id);
    entry = locals[id];
    way_store(way, entry.slot,
              way_encode(way_data(valid, entry.segment[127:32], entry.index)) ^ flips);
    table_check(way, entry.slot);
    segment = local_segment(id);
    expect_lookup(segment, 0, 0, flips != '0);
    packet = new_packet(1);
    put_segment(packet, 1, segment);
    send(packet);
    wait_quiet();
  endtask

  task automatic test_ecc();
    int           id;
    int           other;
    local_t       entry;
    logic [127:0] segment;
    logic [95:0]  key;
    packet_t      packet;
    start_run(12, 4);

    // single-bit errors in data, check and parity positions
    ecc_case(128'h1 << 7, 1, 1, 0);
    ecc_case(128'h1 << 99, 1, 1, 0);
    ecc_case(128'h1 << 104, 1, 1, 0);
    ecc_case(128'h1 << 108, 1, 1, 0);
    ecc_case(128'h1 << 112, 1, 1, 0);
    check_counters();

    // double-bit errors, and a syndrome beyond the codeword
    ecc_case((128'h1 << 5) | (128'h1 << 60), 0, 0, 1);
    ecc_case((128'h1 << 20) | (128'h1 << 106), 0, 0, 1);
    ecc_case((128'h1 << 107) | (128'h1 << 112), 0, 0, 1);
    ecc_case((128'h1 << 104) | (128'h1 << 105) | (128'h1 << 112), 0, 0, 1);
    check_counters();

    // lowest way wins, then its copy is made uncorrectable
    clean_local(0, num_ways - 1, id);
    segment = local_segment(id);
    packet  = new_packet(1);
    put_segment(packet, 1, segment);
    send(packet);
    wait_quiet();
    entry = locals[id];
    way_store(0, entry.slot, way_table[0][entry.slot] ^ ((128'h1 << 3) | (128'h1 << 40)));
    expect_lookup(segment, 1, 0, 1);
    packet = new_packet(1);
    put_segment(packet, 1, segment);
    send(packet);
    wait_quiet();

    // a single-bit error in a word of another way corrects without a hit
    do begin
      clean_local(0, -1, id);
      entry = locals[id];
      key   = segment_key(entry.segment, 64);
      other = way_hash(key, 1);
    end while (slot_used[1][other]);
    way_store(1, other, way_table[1][other] ^ (128'h1 << 50));
    expect_lookup(local_segment(id), 1, 1, 0);
    packet = new_packet(1);
    put_segment(packet, 1, local_segment(id));
    send(packet);
    wait_quiet();

    // in every way, a matching key misses without the valid bit or with a
    // double-bit error in the check bits
    for (int w = 0; w < num_ways; w++) begin
      unusable_case(w, 1'b0, '0);
      unusable_case(w, 1'b1, (128'h1 << 107) | (128'h1 << 112));
    end
    check_counters();

    // flags stay with the packet over its passes
    flawed_local(128'h1 << 33, id);
    packet = chain_packet(5, 4, 0);
    put_segment(packet, 1, local_segment(id));
    flawed_local((128'h1 << 9) | (128'h1 << 70), other);
    put_segment(packet, 3, local_segment(other));
    send(packet);
    wait_quiet();

    // misses beside double-bit errors
    table_error_cases();

    // traffic over clean and flawed entries
    select_catalogue(64);
    set_profile(1, 10, 75, 70, 15);
    run_traffic(1500);
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // Run: ecc, table errors
  // --------------------------------------------------------------------------

  // A transit segment whose slot is free in every way, so that its lookup
  // reads fill words until a flaw is planted at one of them
  function automatic logic [127:0] transit_segment();
    logic [127:0] segment;
    logic [95:0]  key;
    bit           unused;
    for (int tries = 0; tries < 1000; tries++) begin
      segment = random128();
      key     = segment_key(segment, key_bits);
      unused  = 1'b1;
      for (int w = 0; w < num_ways; w++)
        if (slot_used[w][way_hash(key, w)])
          unused = 1'b0;
      if (unused && model_lookup(segment) == '0)
        return segment;
    end
    fail("bench: no transit segment with a free slot in every way");
    return segment;
  endfunction

  // Flips count distinct bits of word[112:0] at the segment's slot in a way
  task automatic plant_flaw(input int way, input logic [127:0] segment, input int count);
    logic [127:0] flips;
    int           slot;
    slot  = way_hash(segment_key(segment, key_bits), way);
    flips = '0;
    while ($countones(flips) < count)
      flips[random_below(113)] = 1'b1;
    way_store(way, slot, way_table[way][slot] ^ flips);
  endtask

  // A fresh local key with the given code in the given way (-1 for any),
  // whose lookup meets no flawed word and whose slot in the partner way
  // (-1 for none) is free
  task automatic fresh_local(input int code, input int way, input int partner, output int id);
    lookup_t lookup;
    local_t  entry;
    bit      found;
    do begin
      add_local(64, code, way, -1, id);
      entry  = locals[id];
      lookup = model_lookup(entry.segment);
      found  = !lookup.corrected && !lookup.uncorrectable;
      if (partner >= 0 && slot_used[partner][way_hash(segment_key(entry.segment, 64), partner)])
        found = 1'b0;
    end while (!found);
  endtask

  // Sends one packet and checks that the model forwards it with the code
  task automatic send_expecting(input packet_t packet, input logic [3:0] code);
    int earlier;
    earlier = code_seen[code];
    send(packet);
    wait_quiet();
    if (code_seen[code] != earlier + 1)
      fail($sformatf("bench: case built wrongly, no result with code %0d", code));
  endtask

  task automatic table_error_cases();
    int           id;
    int           flawed;
    int           code;
    int           other;
    int           earlier;
    int           ends [0:2];
    logic [127:0] transit;
    logic [63:0]  descriptor;
    logic [63:0]  altered;
    packet_t      packet;

    // a double-bit error in each way, on lookup A and on lookup B
    for (int w = 0; w < num_ways; w++) begin
      transit = transit_segment();
      plant_flaw(w, transit, 2);
      expect_lookup(transit, 0, 0, 1);
      packet = new_packet(w < 5 ? 1 + 2 * w : 10);
      put_segment(packet, 1, transit);
      send_expecting(packet, CODE_TABLE_ERROR);

      transit = transit_segment();
      plant_flaw(w, transit, 2);
      expect_lookup(transit, 0, 0, 1);
      fresh_local(0, -1, -1, id);
      packet = new_packet(w < 5 ? 2 + 2 * w : 10);
      put_segment(packet, 1, local_segment(id));
      put_segment(packet, 2, transit);
      send_expecting(packet, CODE_TABLE_ERROR);
    end
    check_counters();

    // a hit wins over a double-bit error in the next way, on either lookup
    for (int w = 0; w < num_ways; w++) begin
      other = (w + 1) % num_ways;
      code  = w % 2 == 0 ? 1 + random_below(15) : 0;
      fresh_local(code, w, other, flawed);
      plant_flaw(other, local_segment(flawed), 2);
      expect_lookup(local_segment(flawed), 1, 0, 1);
      fresh_local(0, -1, -1, id);
      packet = new_packet(1);
      put_segment(packet, 1, local_segment(flawed));
      send_expecting(packet, code == 0 ? CODE_END : CODE_BEHAVIOR);
      packet = new_packet(2);
      put_segment(packet, 1, local_segment(id));
      put_segment(packet, 2, local_segment(flawed));
      send_expecting(packet, code == 0 ? CODE_END : CODE_BEHAVIOR);
    end

    // a double-bit error beside a corrected single-bit error
    transit = transit_segment();
    plant_flaw(0, transit, 1);
    plant_flaw(num_ways - 1, transit, 2);
    expect_lookup(transit, 0, 1, 1);
    packet = new_packet(1);
    put_segment(packet, 1, transit);
    send_expecting(packet, CODE_TABLE_ERROR);
    transit = transit_segment();
    plant_flaw(num_ways - 1, transit, 1);
    plant_flaw(1, transit, 2);
    expect_lookup(transit, 0, 1, 1);
    fresh_local(0, -1, -1, id);
    packet = new_packet(3);
    put_segment(packet, 1, local_segment(id));
    put_segment(packet, 2, transit);
    send_expecting(packet, CODE_TABLE_ERROR);
    fresh_local(1 + random_below(15), 1, 2, id);
    plant_flaw(1, local_segment(id), 1);
    plant_flaw(2, local_segment(id), 2);
    expect_lookup(local_segment(id), 1, 1, 1);
    packet = new_packet(1);
    put_segment(packet, 1, local_segment(id));
    send_expecting(packet, CODE_BEHAVIOR);

    // A double-bit error beside the hit of lookup A sets the packet's flag,
    // but lookup B then misses cleanly and stays at code 0. The End key with
    // the error beside it is kept for the passes below.
    fresh_local(0, 0, 1, flawed);
    plant_flaw(1, local_segment(flawed), 2);
    expect_lookup(local_segment(flawed), 1, 0, 1);
    transit = transit_segment();
    packet  = new_packet(2);
    put_segment(packet, 1, local_segment(flawed));
    put_segment(packet, 2, transit);
    send_expecting(packet, CODE_TRANSIT);
    check_counters();

    // on a descriptor's pass, lookup A and lookup B
    transit = transit_segment();
    plant_flaw(random_below(num_ways), transit, 2);
    for (int i = 0; i < 3; i++)
      fresh_local(0, -1, -1, ends[i]);
    expect_lookup(transit, 0, 0, 1);
    packet = new_packet(5);
    put_segment(packet, 1, local_segment(flawed));
    put_segment(packet, 2, local_segment(ends[0]));
    put_segment(packet, 3, transit);
    send_expecting(packet, CODE_TABLE_ERROR);
    packet = new_packet(6);
    put_segment(packet, 1, local_segment(ends[0]));
    put_segment(packet, 2, local_segment(ends[1]));
    put_segment(packet, 3, local_segment(ends[2]));
    put_segment(packet, 4, transit);
    send_expecting(packet, CODE_TABLE_ERROR);
    packet = new_packet(9);
    for (int i = 1; i <= 6; i++)
      put_segment(packet, i, local_segment(ends[i % 3]));
    put_segment(packet, 7, local_segment(flawed));
    put_segment(packet, 8, transit);
    send_expecting(packet, CODE_TABLE_ERROR);

    // Stale descriptors whose segment would give code 3 give code 5. The
    // held descriptor then gives code 3 and frees its context, so that the
    // same descriptor sent again is stale.
    hold_descriptors = 1'b1;
    packet = new_packet(5);
    put_segment(packet, 1, local_segment(ends[0]));
    put_segment(packet, 2, local_segment(ends[1]));
    put_segment(packet, 3, transit);
    send(packet);
    wait_quiet();
    if (held_queue.size() != 1)
      fail($sformatf("%0d descriptors held, expected 1", held_queue.size()));
    descriptor     = held_queue[0];
    earlier        = code_seen[CODE_STALE];
    altered        = descriptor;
    altered[45:42] = descriptor[45:42] + 4'd1;
    inject_queue.push_back(altered);
    altered        = descriptor;
    altered[41:38] = descriptor[41:38] + 4'd2;
    inject_queue.push_back(altered);
    altered        = descriptor;
    altered[13:0]  = descriptor[13:0] ^ 14'h2;
    inject_queue.push_back(altered);
    wait_quiet();
    if (code_seen[CODE_STALE] != earlier + 3)
      fail("bench: case built wrongly, three stale descriptors expected");
    earlier = code_seen[CODE_TABLE_ERROR];
    release_descriptors();
    wait_quiet();
    if (code_seen[CODE_TABLE_ERROR] != earlier + 1)
      fail("bench: case built wrongly, the held descriptor must give code 3");
    earlier = code_seen[CODE_STALE];
    inject_queue.push_back(descriptor);
    wait_quiet();
    if (code_seen[CODE_STALE] != earlier + 1)
      fail("bench: case built wrongly, the finished descriptor must be stale");
    check_counters();

    // Every context is free again, so that all 64 can be held. With none
    // left, a miss beside a double-bit error gives code 3 and a hit beside
    // one still gives code 4.
    hold_descriptors = 1'b1;
    for (int p = 0; p < 64; p++) begin
      packet = new_packet(10);
      for (int i = 1; i <= 10; i++)
        put_segment(packet, i, local_segment(ends[random_below(3)]));
      send(packet);
    end
    wait_quiet();
    if (held_queue.size() != 64)
      fail($sformatf("%0d descriptors held, expected 64", held_queue.size()));
    register_check(ADDR_CONTEXTS_USED, 64);
    packet = new_packet(5);
    put_segment(packet, 1, transit);
    send_expecting(packet, CODE_TABLE_ERROR);
    packet = new_packet(5);
    put_segment(packet, 1, local_segment(ends[0]));
    put_segment(packet, 2, local_segment(flawed));
    send_expecting(packet, CODE_EXHAUSTED);
    release_descriptors();
    wait_quiet();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Run: contexts
  // --------------------------------------------------------------------------

  task automatic test_contexts();
    logic [31:0] value;
    start_run(16, 4);

    // descriptor-first arbitration keeps contexts free
    set_profile(10, 10, 100, 100, 0);
    run_traffic(2500);
    wait_quiet();
    if (counters[CNT_EXHAUSTED] != 0)
      fail("bench: exhaustion predicted under descriptor-first arbitration");
    check_counters();

    // every context held by the arbiter
    hold_descriptors = 1'b1;
    for (int i = 0; i < 64; i++)
      send(chain_packet(10, 10, 0));
    wait_quiet();
    if (held_queue.size() != 64)
      fail($sformatf("%0d descriptors held, expected 64", held_queue.size()));
    register_check(ADDR_CONTEXTS_USED, 64);
    send(chain_packet(10, 10, 0));
    send(chain_packet(4, 4, 0));
    send(chain_packet(2, 2, 0));
    send(chain_packet(8, 0, 2));
    send(chain_packet(5, 1, 1));
    send(chain_packet(7, 7, 0));
    wait_quiet();
    if (counters[CNT_EXHAUSTED] != 3)
      fail("bench: three exhausted packets expected");
    check_counters();
    release_descriptors();
    wait_quiet();
    register_read(ADDR_CONTEXTS_USED, value);
    if (value != 0)
      fail($sformatf("CONTEXTS_USED reads %0d after every packet left", value));
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // Run: stale
  // --------------------------------------------------------------------------

  task automatic test_stale();
    logic [63:0] descriptor;
    logic [63:0] altered;
    int          id;
    int          last;
    int unsigned exhausted;
    start_run(16, 4);

    hold_descriptors = 1'b1;
    send(chain_packet(10, 10, 0));
    wait_quiet();
    descriptor = held_queue[0];
    id         = descriptor[37:32];

    altered        = descriptor;
    altered[45:42] = descriptor[45:42] + 4'd1;
    inject_queue.push_back(altered);
    altered        = descriptor;
    altered[41:38] = descriptor[41:38] + 4'd2;
    inject_queue.push_back(altered);
    altered        = descriptor;
    altered[13:0]  = descriptor[13:0] ^ 14'h1;
    inject_queue.push_back(altered);
    wait_quiet();

    // the other 63 contexts taken, so a freed context would show
    for (int i = 0; i < 63; i++)
      send(chain_packet(10, 10, 0));
    send(chain_packet(10, 10, 0));
    send(chain_packet(6, 6, 0));
    wait_quiet();
    register_check(ADDR_CONTEXTS_USED, 64);
    release_descriptors();
    wait_quiet();

    // the finished packet's first descriptor, for a free context
    inject_queue.push_back(descriptor);
    wait_quiet();

    // a made-up descriptor for the same free context, then packets that may take it
    altered       = request_word(random32(), id, 3, 1);
    altered[13:0] = 14'(HANDLE_RESERVED + random_below(200));
    inject_queue.push_back(altered);
    for (int i = 0; i < 12; i++)
      send(chain_packet(10, 10, 0));
    wait_quiet();
    check_counters();

    // With one context left, a rejected descriptor for it is followed by
    // packet X, which must take it. The rejected pass must not free it, so
    // packet Y is exhausted and X keeps its own segments over its passes.
    hold_descriptors = 1'b1;
    for (int i = 0; i < 63; i++)
      send(chain_packet(10, 10, 0));
    wait_quiet();
    register_check(ADDR_CONTEXTS_USED, 63);
    last = 0;
    for (int c = 0; c < 64; c++)
      if (context_state[c] == FREE)
        last = c;
    altered       = request_word(random32(), last, 3, 1);
    altered[13:0] = 14'(HANDLE_RESERVED + random_below(200));
    inject_queue.push_back(altered);
    send(chain_packet(10, 10, 0));
    wait_quiet();
    if (held_queue.size() != 64 || held_queue[63][37:32] != 6'(last))
      fail($sformatf("packet X did not take context %0d, the only free one", last));
    exhausted = counters[CNT_EXHAUSTED];
    send(chain_packet(10, 10, 0));
    wait_quiet();
    if (counters[CNT_EXHAUSTED] != exhausted + 1)
      fail("bench: packet Y was not predicted to be exhausted");
    release_descriptors();
    wait_quiet();
    check_counters();

    set_profile(1, 10, 80, 80, 10);
    generate_count = -1;
    for (int i = 0; i < 20; i++) begin
      wait_cycles(60);
      altered       = request_word(random32(), random_below(64), 3 + 2 * random_below(4),
                                   1 + random_below(4));
      altered[13:0] = 14'(HANDLE_RESERVED + random_below(200));
      inject_queue.push_back(altered);
    end
    generate_count = 0;
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // Run: tables
  // --------------------------------------------------------------------------

  task automatic test_tables();
    logic [31:0]  value;
    logic [31:0]  old_value;
    logic [1:0]   write_response;
    logic [1:0]   read_response;
    logic [127:0] word;
    local_t       entry;
    int           id;
    packet_t      packet;
    logic [15:0]  unmapped [0:9];
    start_run(16, 6);

    // identity, ignored address bits and strobes
    register_check(16'h0003, ID_VALUE | num_ways);
    register_write(ADDR_DATA0, 32'h1122_3344);
    register_write(ADDR_DATA0, 32'hAABB_CCDD, 4'b0101);
    register_check(ADDR_DATA0, 32'h11BB_33DD);
    register_write(ADDR_KEY_BITS, 32'd40, 4'b0000);
    register_check(ADDR_KEY_BITS, 32'd64);
    register_write(ADDR_CONTROL, 32'd0, 4'b0000);
    register_check(ADDR_CONTROL, 32'd1, 32'h1);

    // read-back of way words with computed check bits and of behavior entries
    for (int i = 0; i < 6; i++) begin
      entry = locals[i];
      table_check(entry.way, entry.slot);
      table_check(TABLE_BEHAVIOR, entry.index);
    end
    table_check(0, 17);
    table_check(TABLE_BEHAVIOR, 0);
    if (!last_command_known)
      fail("bench: last table command not known");
    register_check(ADDR_TABLE_CMD, last_command);

    // raw word with the unused bits set still hits
    add_local(64, 1 + random_below(15), -1, -1, id);
    entry = locals[id];
    word  = way_table[entry.way][entry.slot];
    word[127:113] = 15'h5A5A;
    way_store(entry.way, entry.slot, word);
    table_check(entry.way, entry.slot);
    packet = new_packet(1);
    put_segment(packet, 1, local_segment(id));
    send(packet);
    wait_quiet();

    // refused commands and addresses
    issue_command(OP_RESERVED, 1'b0, 0, entry.slot, RESP_SLVERR);
    for (int t = num_ways; t < 7; t++)
      issue_command(OP_WRITE, 1'b0, t, 3, RESP_SLVERR);
    issue_command(OP_READ, 1'b0, num_ways, 3, RESP_SLVERR);
    table_check(entry.way, entry.slot);
    unmapped = '{16'h0008, 16'h000C, 16'h0020, 16'h00FC, 16'h0110, 16'h01FC, 16'h0224,
                 16'h0300, 16'h8000, 16'hFFFC};
    for (int i = 0; i < 10; i++) begin
      register_read(unmapped[i], value, RESP_SLVERR);
      register_write(unmapped[i], random32(), 4'hF, RESP_SLVERR);
    end
    register_check(ADDR_KEY_BITS, 32'd64);
    register_check(ADDR_CONTROL, 32'd1);
    for (int i = 0; i < 4; i++)
      register_check(ADDR_DATA0 + 16'(4 * i), data_shadow[i]);

    // writes to read-only registers change nothing
    register_write(ADDR_ID, 32'hFFFF_FFFF);
    register_write(ADDR_COUNTERS, 32'h1234);
    register_write(ADDR_COUNTERS + 16'd32, 32'h1234);
    register_write(ADDR_CONTEXTS_USED, 32'h7F);
    register_check(ADDR_ID, ID_VALUE | num_ways);
    check_counters();

    // a read and a write waiting together
    old_value = data_shadow[1];
    fork
      begin
        axi_write_request(ADDR_DATA0 + 16'd4, 32'hCAFE_F00D, 4'hF);
        axi_write_response(write_response);
      end
      axi_read(ADDR_DATA0 + 16'd4, value, read_response);
    join
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY)
      fail("read and write together not both OKAY");
    if (value !== old_value && value !== 32'hCAFE_F00D)
      fail($sformatf("read beside a write gives %h", value));
    model_register_write(ADDR_DATA0 + 16'd4, 32'hCAFE_F00D, 4'hF, RESP_OKAY);
    fork
      begin
        axi_write_request(ADDR_CONTROL, 32'd1, 4'hF);
        axi_write_response(write_response);
      end
      axi_read(ADDR_KEY_BITS, value, read_response);
    join
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY || value !== 64)
      fail("core-domain read and write together failed");

    // fill
    word         = '0;
    word[95:0]   = {random32(), random32(), random32()};
    fill_wanted[num_ways - 1] = way_encode(word[104:0]);
    table_fill(num_ways - 1, word);
    table_check(num_ways - 1, 0);
    table_check(num_ways - 1, 255);
    for (int s = 0; s < 256; s++)
      if (slot_used[num_ways - 1][s]) begin
        table_check(num_ways - 1, s);
        break;
      end
    restore_way(num_ways - 1);

    // programming during traffic
    set_profile(1, 10, 75, 75, 15);
    generate_count = -1;
    for (int i = 0; i < 6; i++)
      add_local(64, i % 2 == 0 ? 0 : 1 + random_below(15), -1, -1, id);
    wait_cycles(800);
    generate_count = 0;
    wait_quiet();

    // a table write waits behind lookups in every slot
    for (int i = 0; i < 400; i++)
      send(chain_packet(2, 1, random_below(2)));
    wait_cycles(60);
    add_local(64, 0, -1, -1, id);
    $display("table write behind full traffic answered after %0d cycles", command_cycles);
    if (command_cycles > 120)
      fail($sformatf("table write waited %0d cycles behind full traffic", command_cycles));
    if (packet_queue.size() == 0)
      fail("bench: traffic ended before the table write");
    entry = locals[id];
    wait_quiet();
    table_check(entry.way, entry.slot);
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // Run: admission
  // --------------------------------------------------------------------------

  task automatic test_admission();
    int           id;
    logic [127:0] segment;
    logic [127:0] last_key_bit;
    logic [127:0] beyond_key;
    packet_t      packet;
    power_up();
    send(new_packet(1));
    read_identity();
    register_check(ADDR_STATUS, STATUS_CORE_RESET_SEEN, STATUS_CORE_RESET_SEEN);
    register_check(ADDR_KEY_BITS, 32'd64);
    register_check(ADDR_CONTROL, 32'd0);
    register_write(ADDR_KEY_BITS, 32'd0);
    register_check(ADDR_KEY_BITS, 32'd32);
    register_write(ADDR_KEY_BITS, 32'd127);
    register_check(ADDR_KEY_BITS, 32'd96);
    register_write(ADDR_KEY_BITS, 32'd47);
    register_check(ADDR_KEY_BITS, 32'd47);
    register_write(ADDR_KEY_BITS, 32'd64);
    initialise_tables();
    select_catalogue(64);
    add_locals(64, 8, 4);
    add_locals(32, 8, 4);
    add_locals(96, 8, 4);
    add_locals(47, 8, 4);
    if (passes_started != 0)
      fail("a packet was accepted before CONTROL.ADMIT");
    set_admit(1'b1);
    wait_quiet();

    set_profile(1, 10, 75, 70, 15);
    run_traffic(500);
    wait_quiet();
    set_key_bits(32);
    select_catalogue(32);
    run_traffic(600);
    wait_quiet();
    set_key_bits(96);
    select_catalogue(96);
    run_traffic(600);
    wait_quiet();
    set_key_bits(47);
    select_catalogue(47);
    run_traffic(600);
    wait_quiet();
    check_counters();

    // Every key length, each with a terminal key of its own. The segment is
    // also sent with the first bit beyond the key flipped, which must still
    // hit, and with the last key bit flipped, which must miss.
    for (int bits = 32; bits <= 96; bits++) begin
      add_local(bits, 1 + random_below(15), -1, -1, id);
      set_key_bits(bits);
      register_check(ADDR_KEY_BITS, bits);
      segment      = local_segment(id);
      last_key_bit = segment ^ (128'h1 << (128 - bits));
      beyond_key   = segment ^ (128'h1 << (127 - bits));
      expect_lookup(beyond_key, 1, 0, 0);
      expect_lookup(last_key_bit, 0, 0, 0);
      packet = new_packet(1);
      put_segment(packet, 1, segment);
      send(packet);
      packet = new_packet(1);
      put_segment(packet, 1, beyond_key);
      send(packet);
      packet = new_packet(1);
      put_segment(packet, 1, last_key_bit);
      send(packet);
      wait_quiet();
    end
    set_key_bits(47);
    check_counters();

    // admission withdrawn in traffic
    generate_count = -1;
    wait_cycles(300);
    set_admit(1'b0);
    wait_cycles(300);
    register_check(ADDR_CONTROL, 32'd0);
    set_admit(1'b1);
    wait_cycles(300);
    generate_count = 0;
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // Run: core_reset
  // --------------------------------------------------------------------------

  task automatic check_cleared_core();
    for (int i = 0; i < NUM_COUNTERS; i++)
      register_check(ADDR_COUNTERS + 16'(4 * i), 32'd0);
    register_check(ADDR_KEY_BITS, 32'd64);
    register_check(ADDR_CONTROL, 32'd0);
    register_check(ADDR_CONTEXTS_USED, 32'd0);
  endtask

  task automatic test_core_reset();
    logic [1:0]  response;
    logic [31:0] value;
    longint      accepted;
    int          written;
    int          expected;
    start_run(16, 6);

    // Reset in mid-traffic with 40-bit keys. A packet and a register read are
    // offered in the first cycle after it, and the packet must wait until the
    // key length is restored and CONTROL.ADMIT is set again.
    add_locals(40, 16, 6);
    set_key_bits(40);
    select_catalogue(40);
    set_profile(1, 10, 80, 80, 12);
    generate_count = -1;
    wait_cycles(1200 + random_below(100));
    generate_count = 0;
    packet_queue.delete();
    // The packet is queued once rst_n is low, so that it is first offered
    // after the reset, whatever the traffic was doing when the reset began.
    fork
      core_reset(2);
      begin
        @(control_event);
        send(chain_packet(6, 6, 0));
      end
    join
    accepted = passes_started;
    check_cleared_core();
    register_check(ADDR_STATUS, STATUS_CORE_RESET_SEEN, STATUS_CORE_RESET_SEEN | STATUS_CORE_IN_RESET);
    if (!offering)
      fail("bench: the packet offered after the reset is not waiting");
    wait_cycles(200);
    if (passes_started != accepted)
      fail("a packet was accepted after the core reset before CONTROL.ADMIT");
    set_key_bits(40);
    set_admit(1'b1);
    wait_quiet();
    set_key_bits(64);
    select_catalogue(64);

    // every context is free again
    hold_descriptors = 1'b1;
    for (int i = 0; i < 64; i++)
      send(chain_packet(10, 10, 0));
    wait_quiet();
    if (held_queue.size() != 64 || counters[CNT_EXHAUSTED] != 0)
      fail("not every context was free after the reset");
    release_descriptors();
    wait_quiet();
    check_counters();

    // a core-domain write issued during the reset waits for its end
    fork
      core_reset(40);
      begin
        wait_cycles(6);
        register_check(ADDR_STATUS, STATUS_CORE_IN_RESET, STATUS_CORE_IN_RESET);
        register_write(ADDR_KEY_BITS, 32'd80);
        if (write_answered_cycle <= core_release_cycle)
          fail("core-domain write answered during the core reset");
      end
    join
    register_check(ADDR_KEY_BITS, 32'd80);
    register_check(ADDR_STATUS, 32'd0, STATUS_CORE_IN_RESET);
    set_key_bits(64);

    // A KEY_BITS write offered around a two-cycle core reset. An OKAY whose
    // response rose after the second edge with rst_n low must leave the value
    // written.
    for (int offset = 0; offset < 12; offset++) begin
      written = 33 + offset;
      fork
        begin
          wait_cycles(offset);
          core_reset(2);
        end
        begin
          wait_cycles(offset % 2);
          axi_write_request(ADDR_KEY_BITS, written, 4'hF);
          axi_write_response(response);
        end
      join
      expected = 64;
      if (response === RESP_OKAY && bvalid_edge_time > core_reset_edge_time)
        expected = written;
      else if (response !== RESP_OKAY && response !== RESP_SLVERR)
        fail($sformatf("KEY_BITS write around a core reset answered %0d", response));
      register_read(ADDR_KEY_BITS, value);
      $display("KEY_BITS write around a core reset, offset %0d: response %0d, reads %0d", offset,
               response, value);
      if (value !== expected)
        fail($sformatf("KEY_BITS write of %0d around a core reset (offset %0d) answered %0d, reads %0d",
                       written, offset, response, value));
      set_model_key_bits(value);
    end
    set_key_bits(64);

    // a table command cut by a core reset
    register_write(ADDR_STATUS, STATUS_CORE_RESET_SEEN);
    register_check(ADDR_STATUS, 32'd0, STATUS_CORE_RESET_SEEN);
    stage_entry(fill_wanted[0]);
    axi_write_request(ADDR_TABLE_CMD, table_command(OP_FILL, 1'b1, 0, 0), 4'hF);
    wait_cycles(8);
    core_reset(2);
    axi_write_response(response);
    if (response !== RESP_SLVERR)
      fail($sformatf("table command cut by a core reset answered %0d", response));
    model_register_write(ADDR_TABLE_CMD, table_command(OP_FILL, 1'b1, 0, 0), 4'hF, response);
    register_check(ADDR_STATUS, STATUS_CORE_RESET_SEEN, STATUS_CORE_RESET_SEEN);
    restore_way(0);
    set_admit(1'b1);

    // A core reset at each cycle of a pass with lookup B, then the same kind
    // of pass after it, which must give its own result with the nominal
    // latency and no stale decision from before the reset
    for (int offset = 0; offset < 13; offset++) begin
      accepted = passes_started;
      send(chain_packet(2, 1, offset % 3));
      send(chain_packet(1 + random_below(10), 1, random_below(3)));
      while (passes_started == accepted)
        wait_cycles(1);
      wait_cycles(offset);
      core_reset(2);
      set_admit(1'b1);
      send(chain_packet(2, 1, offset % 3));
      send(chain_packet(1 + random_below(10), 1, random_below(3)));
      wait_quiet();
    end
    check_counters();

    // traffic, idle, reset, then every counter reads zero
    run_traffic(800);
    wait_quiet();
    check_counters();
    wait_cycles(300);
    core_reset(2);
    check_cleared_core();
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // Core reset over table writes and fills (run core_reset)
  // --------------------------------------------------------------------------

  // Called at the falling clk edge after the AW and W handshake, so that
  // rst_n is first sampled low at the offset-th clk edge after that handshake
  task automatic reset_after_handshake(input int offset, input int edges);
    wait_cycles(offset - 1);
    rst_n = 1'b0;
    wait_cycles(edges);
    rst_n = 1'b1;
  endtask

  // The model takes a table as unknown after a cut command, so the staging
  // registers are set from what is read here, not from the model.
  task automatic read_entry(input int table_id, input int index, output logic [127:0] word);
    logic [31:0] value;
    issue_command(OP_READ, 1'b0, table_id, index);
    for (int i = 0; i < 4; i++) begin
      register_read(ADDR_DATA0 + 16'(4 * i), value);
      word[32 * i +: 32] = value;
      data_shadow[i]     = value;
      data_known[i]      = 1'b1;
    end
  endtask

  function automatic logic [127:0] stored_word(input int table_id, input logic [127:0] word);
    return table_id == TABLE_BEHAVIOR ? word : way_encode(word[104:0]);
  endfunction

  function automatic void set_model_entry(input int table_id, input int index,
                                          input logic [127:0] word);
    if (table_id == TABLE_BEHAVIOR)
      behavior_table[index] = word;
    else
      way_table[table_id][index] = word;
  endfunction

  function automatic string response_name(input logic [1:0] response);
    if (response === RESP_OKAY)
      return "OKAY";
    if (response === RESP_SLVERR)
      return "SLVERR";
    return $sformatf("%b", response);
  endfunction

  task automatic cut_table_write(input int table_id, input int index, input int offset,
                                 input int edges, output logic [1:0] response);
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] expected;
    logic [127:0] seen;
    logic [31:0]  command;
    string        kind;

    // old entry, then a different new word staged
    old_word = random128();
    new_word = random128();
    if (table_id != TABLE_BEHAVIOR) begin
      old_word = 128'(way_data(1'b1, old_word[95:0], old_word[103:96]));
      new_word = 128'(way_data(1'b1, new_word[95:0], ~old_word[103:96]));
    end else begin
      new_word[0] = ~old_word[0];
    end
    table_write(table_id, index, old_word, 1'b0);
    read_entry(table_id, index, seen);
    if (seen !== stored_word(table_id, old_word))
      fail($sformatf("table %0d entry %0d reads %h before the cut write, expected %h", table_id,
                     index, seen, stored_word(table_id, old_word)));
    stage_entry(new_word);

    // write cut by the reset
    command = table_command(OP_WRITE, 1'b0, table_id, index);
    axi_write_request(ADDR_TABLE_CMD, command, 4'hF);
    fork
      reset_after_handshake(offset, edges);
      axi_write_response(response);
    join
    wait_cycles(6);
    model_register_write(ADDR_TABLE_CMD, command, 4'hF, response);

    // the entry must match the response
    read_entry(table_id, index, seen);
    expected = stored_word(table_id, response === RESP_OKAY ? new_word : old_word);
    kind = seen === stored_word(table_id, new_word) ? "new"
         : seen === stored_word(table_id, old_word) ? "old" : "other";
    $display("table write, reset at offset %0d for %0d edges: table %0d entry %0d, %s, reads %s",
             offset, edges, table_id, index, response_name(response), kind);
    if (response !== RESP_OKAY && response !== RESP_SLVERR)
      fail($sformatf("table write cut by a core reset at offset %0d answered %b", offset, response));
    else if (seen !== expected)
      fail($sformatf("table %0d entry %0d write cut at offset %0d (%0d edges) answered %s, reads %h, old %h, new %h",
                     table_id, index, offset, edges, response_name(response), seen,
                     stored_word(table_id, old_word), stored_word(table_id, new_word)));
    set_model_entry(table_id, index, seen);
  endtask

  // An offset of 0 gives a fill with no reset
  task automatic cut_table_fill(input int table_id, input int offset, input int edges,
                                output logic [1:0] response, output int answer_edges);
    logic [127:0] new_word;
    logic [127:0] old_stored;
    logic [127:0] new_stored;
    logic [127:0] seen;
    logic [31:0]  command;
    realtime      handshake_time;
    int           index;
    string        kind;

    new_word = random128();
    if (table_id != TABLE_BEHAVIOR)
      new_word = 128'(way_data(1'b1, new_word[95:0], new_word[103:96]));
    old_stored = table_id == TABLE_BEHAVIOR ? behavior_table[255] : way_table[table_id][255];
    new_stored = stored_word(table_id, new_word);
    if (new_stored === old_stored) begin
      new_word[0] = ~new_word[0];
      new_stored  = stored_word(table_id, new_word);
    end
    stage_entry(new_word);

    // fill, with the reset counted from its handshake
    command = table_command(OP_FILL, 1'b0, table_id, 0);
    axi_write_request(ADDR_TABLE_CMD, command, 4'hF);
    handshake_time = axi_edge_time;
    fork
      if (offset > 0)
        reset_after_handshake(offset, edges);
      axi_write_response(response);
    join
    answer_edges = $rtoi((bvalid_edge_time - handshake_time) * 1000.0 / period_ps + 0.5);
    wait_cycles(6);
    model_register_write(ADDR_TABLE_CMD, command, 4'hF, response);

    // entry 255 first, then every entry if it already holds the new word
    read_entry(table_id, 255, seen);
    kind = seen === new_stored ? "new" : seen === old_stored ? "old" : "other";
    $display("table fill, reset at offset %0d for %0d edges: table %0d, %s after %0d edges, entry 255 reads %s",
             offset, edges, table_id, response_name(response), answer_edges, kind);
    if (response === RESP_SLVERR) begin
      if (offset == 0)
        fail($sformatf("table %0d fill with no reset answered SLVERR", table_id));
      if (seen !== old_stored && seen !== new_stored)
        fail($sformatf("table %0d fill cut at offset %0d (%0d edges) answered SLVERR, entry 255 reads %h, old %h",
                       table_id, offset, edges, seen, old_stored));
      set_model_entry(table_id, 255, seen);
      if (seen === new_stored) begin
        index = 0;
        while (index < 255 && seen === new_stored) begin
          read_entry(table_id, index, seen);
          index++;
        end
        if (seen === new_stored)
          fail($sformatf("table %0d fill cut at offset %0d (%0d edges) answered SLVERR, every entry reads the new word %h",
                         table_id, offset, edges, new_stored));
        else
          $display("table %0d entry %0d reads %h after the cut fill, new %h", table_id, index - 1,
                   seen, new_stored);
      end
    end else if (response === RESP_OKAY) begin
      if (seen !== new_stored)
        fail($sformatf("table %0d fill cut at offset %0d (%0d edges) answered OKAY, entry 255 reads %h, new %h",
                       table_id, offset, edges, seen, new_stored));
      for (int i = 0; i < 3; i++) begin
        index = i == 2 ? 1 + random_below(254) : 128 * i;
        read_entry(table_id, index, seen);
        if (seen !== new_stored)
          fail($sformatf("table %0d fill cut at offset %0d (%0d edges) answered OKAY, entry %0d reads %h, new %h",
                         table_id, offset, edges, index, seen, new_stored));
      end
    end else begin
      fail($sformatf("table %0d fill cut at offset %0d answered %b", table_id, offset, response));
    end
  endtask

  task automatic table_reset_sweep();
    logic [1:0] response;
    int         table_id;
    int         answer_edges;
    int         fill_edges;
    int         count;
    int         write_okay;
    int         write_error;
    int         fill_okay;
    int         fill_error;
    power_up();
    read_identity();
    write_okay  = 0;
    write_error = 0;
    fill_okay   = 0;
    fill_error  = 0;

    // writes, rotating over every way and the behavior table
    count = 0;
    for (int edges = 2; edges <= 3; edges++)
      for (int offset = 1; offset <= 12; offset++) begin
        table_id = count % (num_ways + 1);
        if (table_id == num_ways)
          table_id = TABLE_BEHAVIOR;
        count++;
        cut_table_write(table_id, random_below(256), offset, edges, response);
        if (response === RESP_OKAY)
          write_okay++;
        else if (response === RESP_SLVERR)
          write_error++;
      end
    $display("table writes cut by a core reset: %0d OKAY, %0d SLVERR", write_okay, write_error);
    if (write_okay == 0 || write_error == 0)
      fail("the write sweep did not give both OKAY and SLVERR");

    // fills of one way and of the behavior table, reset around the end
    for (int pass = 0; pass < 2; pass++) begin
      table_id = pass == 0 ? num_ways - 1 : TABLE_BEHAVIOR;
      cut_table_fill(table_id, 0, 0, response, fill_edges);
      for (int offset = fill_edges - 10; offset <= fill_edges + 3; offset++) begin
        cut_table_fill(table_id, offset, 2 + pass, response, answer_edges);
        if (response === RESP_OKAY)
          fill_okay++;
        else if (response === RESP_SLVERR)
          fill_error++;
      end
    end
    $display("table fills cut by a core reset: %0d OKAY, %0d SLVERR", fill_okay, fill_error);
    if (fill_okay == 0 || fill_error == 0)
      fail("the fill sweep did not give both OKAY and SLVERR");
  endtask

  // --------------------------------------------------------------------------
  // Run: axi_reset
  // --------------------------------------------------------------------------

  task automatic test_axi_reset();
    logic [127:0] word;
    local_t       entry;
    int           id;
    int           way;
    longint       issued;
    start_run(16, 6);

    // AXI reset in mid-traffic, then an access in its first cycle after
    stage_entry({random32(), random32(), random32(), random32()});
    set_profile(1, 10, 80, 80, 12);
    generate_count = -1;
    wait_cycles(600);
    axi_reset(2);
    for (int i = 0; i < 4; i++)
      register_check(ADDR_DATA0 + 16'(4 * i), 32'd0);
    register_check(ADDR_STATUS, 32'd0);
    wait_cycles(400);
    generate_count = 0;
    wait_quiet();
    check_counters();

    // a fill in progress survives an AXI reset and holds back the next request
    way          = num_ways - 1;
    word         = '0;
    word[95:0]   = {random32(), random32(), random32()};
    fill_wanted[way] = way_encode(word[104:0]);
    stage_entry(word);
    axi_write_request(ADDR_TABLE_CMD, table_command(OP_FILL, 1'b0, way, 0), 4'hF);
    model_register_write(ADDR_TABLE_CMD, table_command(OP_FILL, 1'b0, way, 0), 4'hF, RESP_OKAY);
    wait_cycles(12);
    axi_reset(1);
    register_check(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY);
    issued = cycle;
    register_check(ADDR_COUNTERS, counters[CNT_PASSES]);
    $display("core-domain read after the AXI reset answered after %0d cycles", cycle - issued);
    table_check(way, 0);
    table_check(way, 200);
    restore_way(way);

    // a table write pending behind traffic survives an AXI reset
    for (int i = 0; i < 300; i++)
      send(chain_packet(2, 1, random_below(2)));
    wait_cycles(40);
    add_local(64, 1, -1, -1, id);
    entry = locals[id];
    word  = way_encode(way_data(1'b1, entry.segment[127:32], entry.index ^ 8'h01));
    stage_entry(word);
    way_wanted[entry.way][entry.slot] = word;
    axi_write_request(ADDR_TABLE_CMD, table_command(OP_WRITE, 1'b1, entry.way, entry.slot), 4'hF);
    model_register_write(ADDR_TABLE_CMD, table_command(OP_WRITE, 1'b1, entry.way, entry.slot),
                         4'hF, RESP_OKAY);
    wait_cycles(8);
    axi_reset(2);
    wait_quiet();
    table_check(entry.way, entry.slot);
    way_store(entry.way, entry.slot, way_encode(way_data(1'b1, entry.segment[127:32], entry.index)));
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // Run: random
  // --------------------------------------------------------------------------

  task automatic test_random();
    int           id;
    int           blocked;
    int           phase_key_bits;
    logic [63:0]  altered;
    local_t       entry;
    start_run(24, 10);
    add_locals(40, 8, 4);

    // flawed entries among the keys in use
    flawed_local(128'h1 << random_below(113), id);
    flawed_local(128'h1 << random_below(113), id);
    flawed_local((128'h1 << 2) | (128'h1 << 90), id);
    add_local(64, 0, 0, num_ways - 1, id);
    entry = locals[id];
    way_store(0, entry.slot, way_table[0][entry.slot] ^ ((128'h1 << 11) | (128'h1 << 12)));
    select_catalogue(64);

    for (int phase = 0; phase < 12; phase++) begin
      profile_min_n = 1 + random_below(4);
      set_profile(profile_min_n, profile_min_n + random_below(11 - profile_min_n),
                  50 + random_below(46), 50 + random_below(41), 5 + random_below(16));
      gap_pct      = chance(40) ? 0 : random_below(30);
      beat_gap_pct = chance(50) ? 0 : random_below(20);
      set_ready(chance(30) ? 0 : random_below(60), chance(30) ? 0 : random_below(60));
      generate_count = -1;
      for (int step = 0; step < 12; step++) begin
        wait_cycles(40 + random_below(120));
        if (chance(15)) begin
          if (!hold_descriptors && contexts_upper < 40)
            hold_descriptors = 1'b1;
          else
            release_descriptors();
        end
        if (chance(10)) begin
          altered       = request_word(random32(), random_below(64), 3 + 2 * random_below(4),
                                       1 + random_below(4));
          altered[13:0] = 14'(HANDLE_RESERVED + random_below(200));
          inject_queue.push_back(altered);
        end
        if (chance(5)) begin
          blocked = rw_block_pct;
          set_ready(100, rc_block_pct);
          wait_cycles(100 + random_below(200));
          set_ready(blocked, rc_block_pct);
        end
        if (chance(8))
          check_passes_in_traffic();
        if (chance(4))
          add_local(pool_key_bits, random_below(3) == 0 ? 1 + random_below(15) : 0, -1, -1, id);
      end
      generate_count = 0;
      release_descriptors();
      if (phase % 3 == 2) begin
        set_ready(0, 0);
        gap_pct      = 0;
        beat_gap_pct = 0;
        wait_quiet();
        check_counters();
        phase_key_bits = chance(50) ? 40 : 64;
        if (phase_key_bits != key_bits) begin
          set_key_bits(phase_key_bits);
          select_catalogue(phase_key_bits);
        end
      end
    end
    gap_pct      = 0;
    beat_gap_pct = 0;
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin : watchdog
    forever begin
      @(drive_event);
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
        stop_run();
      end
      if ((rw_expected.size() > 0 || rc_expected.size() > 0) && cycle - last_activity > 5000) begin
        fail("watchdog: no transfer for 5000 cycles with results outstanding");
        stop_run();
      end
      if (errors > 0 && (errors >= 12 || cycle - first_error_cycle > 400))
        stop_run();
    end
  end

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  // Each run is an initial block of its own, so that Verilator builds them
  // as separate functions that compile in parallel.

  bit   run_selected = 1'b0;
  event run_event;

  initial begin : main
    clear_state();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    generator.start(seed);
    $display("srp_tb run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload", "latency", "core_reset", "axi_reset", "backpressure", "ecc", "contexts",
      "stale", "tables", "admission", "random": begin
        run_selected = 1'b1;
        -> run_event;
      end
      default: begin
        fail($sformatf("unknown run %s", test_name));
        stop_run();
      end
    endcase
  end

  initial begin : run_workload
    while (!run_selected)
      @(run_event);
    if (test_name == "workload")
      test_workload();
  end

  initial begin : run_latency
    while (!run_selected)
      @(run_event);
    if (test_name == "latency")
      test_latency();
  end

  initial begin : run_core_reset
    while (!run_selected)
      @(run_event);
    if (test_name == "core_reset") begin
      table_reset_sweep();
      test_core_reset();
    end
  end

  initial begin : run_axi_reset
    while (!run_selected)
      @(run_event);
    if (test_name == "axi_reset")
      test_axi_reset();
  end

  initial begin : run_backpressure
    while (!run_selected)
      @(run_event);
    if (test_name == "backpressure")
      test_backpressure();
  end

  initial begin : run_ecc
    while (!run_selected)
      @(run_event);
    if (test_name == "ecc")
      test_ecc();
  end

  initial begin : run_contexts
    while (!run_selected)
      @(run_event);
    if (test_name == "contexts")
      test_contexts();
  end

  initial begin : run_stale
    while (!run_selected)
      @(run_event);
    if (test_name == "stale")
      test_stale();
  end

  initial begin : run_tables
    while (!run_selected)
      @(run_event);
    if (test_name == "tables")
      test_tables();
  end

  initial begin : run_admission
    while (!run_selected)
      @(run_event);
    if (test_name == "admission")
      test_admission();
  end

  initial begin : run_random
    while (!run_selected)
      @(run_event);
    if (test_name == "random")
      test_random();
  end

  task automatic clear_state();
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    in_valid      = 1'b0;
    in_data       = '0;
    in_last       = 1'b0;
    rw_ready      = 1'b0;
    rc_ready      = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    errors             = 0;
    cycle              = 0;
    last_activity      = 0;
    cycle_limit        = 150000;
    first_error_cycle  = 0;
    num_ways           = 4;
    behavior_known     = 1'b0;
    key_bits_writing   = 1'b0;
    key_bits_settled   = 0;
    last_command       = '0;
    last_command_known = 1'b0;
    contexts_peak      = 0;
    for (int w = 0; w < 6; w++) begin
      way_known[w]   = 1'b0;
      fill_wanted[w] = '0;
      for (int s = 0; s < 256; s++) begin
        slot_used[w][s]  = 1'b0;
        way_wanted[w][s] = '0;
        way_table[w][s]  = '0;
      end
    end
    for (int i = 0; i < 256; i++) begin
      behavior_used[i]  = 1'b0;
      behavior_table[i] = '0;
    end
    behavior_used[0] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      data_shadow[i] = '0;
      data_known[i]  = 1'b0;
    end
    for (int c = 0; c < 64; c++) begin
      context_generation[c] = 0;
      context_pass[c]       = '0;
      context_segments[c]   = '0;
    end
    for (int i = 0; i < 64; i++)
      accepted_ring[i] = -1;
    for (int i = 0; i < 16; i++)
      passes_history[i] = 0;
    model_core_reset();

    hold_descriptors   = 1'b0;
    generate_count     = 0;
    offering           = 1'b0;
    packet_open        = 1'b0;
    current_beat       = 0;
    current_beats      = 0;
    current_descriptor = 1'b0;
    current_word       = '0;
    current_packet     = '0;
    gap_pct            = 0;
    beat_gap_pct       = 0;
    rw_block_pct       = 0;
    rc_block_pct       = 0;
    ready_epoch        = 0;
    handle_serial      = 0;
    pool_key_bits      = 64;
    set_profile(1, 10, 80, 80, 12);

    judge                = 1'b0;
    reset_edge_previous  = 1'b0;
    single_beat_previous = 1'b0;
    rw_waiting           = 1'b0;
    rc_waiting           = 1'b0;
    rw_held              = '0;
    rc_held              = '0;
    rw_head              = 1'b0;
    rc_head              = 1'b0;
    rw_head_edge         = 0;
    rc_head_edge         = 0;
    rw_last_fire         = 0;
    rc_last_fire         = 0;
    passes_started       = 0;
    core_release_cycle   = 0;
    latency_max          = 0;
    latency_count        = 0;
    latency_moved        = 0;
    for (int i = 0; i < 16; i++)
      code_seen[i] = 0;
    rate_window          = 1'b0;
    rate_first           = 0;
    rate_last            = 0;
    rate_ideal           = 0;
    rate_gap             = 0;
    rate_passes          = 0;
    rate_idle            = 0;

    axi_judge            = 1'b0;
    axi_reset_previous   = 1'b0;
    write_outstanding    = 1'b0;
    read_outstanding     = 1'b0;
    axi_cycle            = 0;
    write_answered_cycle = 0;
    bvalid_previous      = 1'b0;
    bvalid_edge_time     = 0;
    core_reset_edge_time = 0;
    axi_edge_time        = 0;
    reset_low_edges      = 0;
    write_posted         = 1'b0;
    write_modelled       = 1'b0;
    write_accepted       = 1'b0;
    write_done           = 1'b0;
    write_lost           = 1'b0;
    write_answer         = '0;
    read_posted          = 1'b0;
    read_done            = 1'b0;
    read_lost            = 1'b0;
    read_value           = '0;
    read_answer          = '0;
    command_cycles       = 0;
    host_posted          = 1'b0;
    host_done            = 1'b0;
    host_operation       = 0;
    host_result          = 0;
  endtask

endmodule
