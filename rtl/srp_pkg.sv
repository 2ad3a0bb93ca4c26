// ------------------------------------------------------------------------------
// srp_pkg.sv : shared sizes, records and code functions
// ------------------------------------------------------------------------------

package srp_pkg;

  // ------------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------------

  localparam int KEY_WIDTH           = 96;
  localparam int DATA_BITS           = 105;
  localparam int QUEUE_DEPTH         = 8;
  localparam int QUEUE_POINTER_WIDTH = 3;

  // Passes live from the accepting edge to the decision, 11 cycles at most,
  // and start at least two cycles apart, so six records never wrap.
  localparam int PASS_SLOTS = 6;
  localparam int TAG_WIDTH  = 3;

  // ------------------------------------------------------------------------------
  // Result codes
  // ------------------------------------------------------------------------------

  localparam logic [3:0] CODE_TRANSIT   = 4'd0;
  localparam logic [3:0] CODE_BEHAVIOR  = 4'd1;
  localparam logic [3:0] CODE_END       = 4'd2;
  localparam logic [3:0] CODE_TABLE     = 4'd3;
  localparam logic [3:0] CODE_EXHAUSTED = 4'd4;
  localparam logic [3:0] CODE_STALE     = 4'd5;

  // ------------------------------------------------------------------------------
  // Records
  // ------------------------------------------------------------------------------

  // Behavior entry fields used by a pass
  typedef struct packed {
    logic [31:0] argument;
    logic [15:0] adjacency;
    logic [7:0]  egress;
    logic [3:0]  code;
  } behavior_t;

  // Error flags and the most recent hit of a packet
  typedef struct packed {
    logic        corrected;
    logic        uncorrectable;
    logic [15:0] adjacency;
    logic [7:0]  egress;
    logic [3:0]  code;
  } history_t;

  // One lookup, as registered after the behavior read
  typedef struct packed {
    logic        hit;
    logic [7:0]  index;
    logic        corrected;
    logic        uncorrectable;
    behavior_t   behavior;
  } lookup_result_t;

  // Pass state written at slot A
  typedef struct packed {
    logic [127:0] segment_a;
    logic [127:0] segment_b;
    logic [31:0]  handle;
    logic [3:0]   segment_count;
    logic [3:0]   list_pointer;
    logic [3:0]   pass_count;
    logic [5:0]   context_number;
    logic         has_context;
    logic         stale;
    history_t     history;
  } pass_record_t;

  // Context state, 56 bits over the two 64x28 macros (state[27:0] in the first)
  typedef struct packed {
    logic [15:0] adjacency;
    logic [7:0]  egress;
    logic [3:0]  code;
    logic [13:0] handle;
    logic        uncorrectable;
    logic        corrected;
    logic [3:0]  segment_count;
    logic [3:0]  pass_count;
    logic [3:0]  list_pointer;
  } context_state_t;

  // ------------------------------------------------------------------------------
  // Key length
  // ------------------------------------------------------------------------------

  // Key bit 95 - i is kept for i below the key length. The compare is split
  // into groups of eight bits to keep it two gates deep.
  function automatic logic [KEY_WIDTH-1:0] key_mask_of(input logic [6:0] key_bits);
    logic [11:0] group_below;
    logic [11:0] group_equal;
    logic [7:0]  bit_below;
    for (int g = 0; g < 12; g++) begin
      group_below[g] = 4'(g) < key_bits[6:3];
      group_equal[g] = 4'(g) == key_bits[6:3];
    end
    for (int r = 0; r < 8; r++) begin
      bit_below[r] = 3'(r) < key_bits[2:0];
    end
    for (int i = 0; i < KEY_WIDTH; i++) begin
      key_mask_of[KEY_WIDTH-1-i] = group_below[i/8] | (group_equal[i/8] & bit_below[i%8]);
    end
  endfunction

  // The mask is a thermometer from bit 95, so its length is where the ones end
  function automatic logic [6:0] key_bits_of(input logic [KEY_WIDTH-1:0] mask);
    key_bits_of = mask[0] ? 7'(KEY_WIDTH) : 7'd0;
    for (int i = 1; i < KEY_WIDTH; i++) begin
      if (mask[KEY_WIDTH-i] && !mask[KEY_WIDTH-1-i]) begin
        key_bits_of = key_bits_of | 7'(i);
      end
    end
  endfunction

  // ------------------------------------------------------------------------------
  // Extended Hamming code of the way entries
  // ------------------------------------------------------------------------------

  // Codeword position of data bit k: the positions that are not a power of two
  function automatic int data_position(input int k);
    int count;
    data_position = 0;
    count = 0;
    for (int position = 3; position <= 112; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == k) begin
          data_position = position;
        end
        count++;
      end
    end
  endfunction

  // Data bits covered by check bit j
  function automatic logic [DATA_BITS-1:0] check_cover(input int j);
    for (int k = 0; k < DATA_BITS; k++) begin
      check_cover[k] = ((data_position(k) >> j) & 1) == 1;
    end
  endfunction

endpackage
