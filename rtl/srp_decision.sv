// ------------------------------------------------------------------------------
// srp_decision.sv : pass decision, result and request words
// ------------------------------------------------------------------------------

module srp_decision
  import srp_pkg::*;
(
  input  logic           decide_valid,
  input  logic           decide_lookup,
  input  pass_record_t   record,
  input  lookup_result_t result_a,
  input  lookup_result_t result_b,

  // Output queues
  output logic           rw_write,
  output logic [255:0]   rw_word,
  output logic           rc_write,
  output logic [63:0]    rc_word,

  // Context store
  output logic           free,
  output logic [5:0]     free_context,
  output logic           state_write,
  output logic [5:0]     state_write_context,
  output context_state_t state_write_data,

  // Counter events
  output logic           event_forward,
  output logic           event_recirculation,
  output logic           event_exhausted,
  output logic           event_stale
);

  // ------------------------------------------------------------------------------
  // Deciding lookup
  // ------------------------------------------------------------------------------

  logic           deciding_hit;
  logic           deciding_uncorrectable;
  logic [7:0]     deciding_index;
  logic [3:0]     deciding_code;
  logic [31:0]    deciding_argument;
  logic [127:0]   deciding_segment;
  logic [3:0]     deciding_number;
  logic           continue_list;
  logic           recirculate;
  logic [3:0]     code;

  // Lookup B is made only when lookup A continued, and then it decides
  assign deciding_hit      = decide_lookup ? result_b.hit : result_a.hit;
  assign deciding_uncorrectable = decide_lookup ? result_b.uncorrectable : result_a.uncorrectable;
  assign deciding_index    = decide_lookup ? result_b.index : result_a.index;
  assign deciding_code     = decide_lookup ? result_b.behavior.code : result_a.behavior.code;
  assign deciding_argument = decide_lookup ? result_b.behavior.argument : result_a.behavior.argument;
  assign deciding_segment  = decide_lookup ? record.segment_b : record.segment_a;
  assign deciding_number   = decide_lookup ? record.list_pointer + 4'd1 : record.list_pointer;
  assign continue_list     = decide_lookup & (deciding_number < record.segment_count);
  assign recirculate       = ~record.stale & deciding_hit & (deciding_code == 4'd0)
                           & continue_list & record.has_context;

  always_comb begin
    if (record.stale) begin
      code = CODE_STALE;
    end else if (!deciding_hit && deciding_uncorrectable) begin
      code = CODE_TABLE;
    end else if (!deciding_hit) begin
      code = CODE_TRANSIT;
    end else if (deciding_code != 4'd0) begin
      code = CODE_BEHAVIOR;
    end else if (continue_list) begin
      code = CODE_EXHAUSTED;
    end else begin
      code = CODE_END;
    end
  end

  // ------------------------------------------------------------------------------
  // Most recent hit and error flags
  // ------------------------------------------------------------------------------

  history_t history;

  always_comb begin
    history = record.history;
    if (result_a.hit) begin
      history.adjacency = result_a.behavior.adjacency;
      history.egress    = result_a.behavior.egress;
      history.code      = result_a.behavior.code;
    end
    if (decide_lookup && result_b.hit) begin
      history.adjacency = result_b.behavior.adjacency;
      history.egress    = result_b.behavior.egress;
      history.code      = result_b.behavior.code;
    end
    history.corrected     = record.history.corrected | result_a.corrected
                          | (decide_lookup & result_b.corrected);
    history.uncorrectable = record.history.uncorrectable | result_a.uncorrectable
                          | (decide_lookup & result_b.uncorrectable);
  end

  // ------------------------------------------------------------------------------
  // Result word
  // ------------------------------------------------------------------------------

  always_comb begin
    rw_word = '0;
    rw_word[159:128] = record.handle;
    rw_word[163:160] = code;
    rw_word[171:168] = record.pass_count;
    if (!record.stale) begin
      rw_word[127:0]   = deciding_segment;
      rw_word[167:164] = record.segment_count - deciding_number;
      rw_word[179:172] = deciding_index;
      rw_word[183:180] = history.code;
      rw_word[191:184] = history.egress;
      rw_word[207:192] = history.adjacency;
      rw_word[208]     = history.corrected;
      rw_word[209]     = history.uncorrectable;
      rw_word[210]     = deciding_hit;
      rw_word[255:224] = deciding_argument;
    end
  end

  // ------------------------------------------------------------------------------
  // Recirculation request and context state
  // ------------------------------------------------------------------------------

  logic [3:0] next_pointer;

  assign next_pointer = record.list_pointer + 4'd2;
  assign rc_word      = {1'b1, 17'd0, record.pass_count, next_pointer, record.context_number, record.handle};

  assign state_write_data.adjacency     = history.adjacency;
  assign state_write_data.egress        = history.egress;
  assign state_write_data.code          = history.code;
  assign state_write_data.handle        = record.handle[13:0];
  assign state_write_data.uncorrectable = history.uncorrectable;
  assign state_write_data.corrected     = history.corrected;
  assign state_write_data.segment_count = record.segment_count;
  assign state_write_data.pass_count    = record.pass_count;
  assign state_write_data.list_pointer  = next_pointer;

  assign state_write_context = record.context_number;
  assign free_context        = record.context_number;

  // ------------------------------------------------------------------------------
  // Outcome
  // ------------------------------------------------------------------------------

  // Only the owner frees its context: the packet's first pass or a checked
  // descriptor. A rejected descriptor never holds one.
  assign rw_write    = decide_valid & ~recirculate;
  assign rc_write    = decide_valid & recirculate;
  assign state_write = rc_write;
  assign free        = rw_write & record.has_context & ~record.stale;

  assign event_forward       = rw_write;
  assign event_recirculation = rc_write;
  assign event_exhausted     = rw_write & (code == CODE_EXHAUSTED);
  assign event_stale         = rw_write & record.stale;

endmodule
