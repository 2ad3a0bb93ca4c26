// ============================================================================
// srp_tb_pkg.sv
// Reference functions, types and constants for the srp testbench
// ============================================================================

package srp_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_STATUS        = 16'h0004;
  localparam logic [15:0] ADDR_DATA0         = 16'h0010;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0100;
  localparam logic [15:0] ADDR_KEY_BITS      = 16'h0104;
  localparam logic [15:0] ADDR_TABLE_CMD     = 16'h0108;
  localparam logic [15:0] ADDR_CONTEXTS_USED = 16'h010C;
  localparam logic [15:0] ADDR_COUNTERS      = 16'h0200;

  // Block code and revision, with NUM_WAYS in [3:0]
  localparam logic [31:0] ID_VALUE = 32'h5352_0300;

  localparam int NUM_COUNTERS = 9;

  localparam int CNT_PASSES         = 0;
  localparam int CNT_FORWARDS       = 1;
  localparam int CNT_RECIRCULATIONS = 2;
  localparam int CNT_SECOND_LOOKUPS = 3;
  localparam int CNT_MISSES         = 4;
  localparam int CNT_CORRECTED      = 5;
  localparam int CNT_UNCORRECTABLE  = 6;
  localparam int CNT_EXHAUSTED      = 7;
  localparam int CNT_STALE          = 8;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [31:0] STATUS_BUSY            = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET_SEEN = 32'h2;
  localparam logic [31:0] STATUS_CORE_IN_RESET   = 32'h4;

  // --------------------------------------------------------------------------
  // Table commands
  // --------------------------------------------------------------------------

  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_FILL     = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam int TABLE_BEHAVIOR = 7;

  function automatic logic [31:0] table_command(input logic [1:0] operation, input logic raw,
                                                input int table_id, input int index);
    logic [31:0] command;
    command        = '0;
    command[1:0]   = operation;
    command[2]     = raw;
    command[6:4]   = table_id[2:0];
    command[15:8]  = index[7:0];
    return command;
  endfunction

  // --------------------------------------------------------------------------
  // Result codes
  // --------------------------------------------------------------------------

  localparam logic [3:0] CODE_TRANSIT     = 4'd0;
  localparam logic [3:0] CODE_BEHAVIOR    = 4'd1;
  localparam logic [3:0] CODE_END         = 4'd2;
  localparam logic [3:0] CODE_TABLE_ERROR = 4'd3;
  localparam logic [3:0] CODE_EXHAUSTED   = 4'd4;
  localparam logic [3:0] CODE_STALE       = 4'd5;

  // Handles at or above this value in bits [13:0] belong to made-up descriptors
  // only, so such a descriptor never matches a live context.
  localparam int HANDLE_RESERVED = 14'h3F00;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]    n;
    logic [31:0]   handle;
    logic [127:0]  destination;
    logic [63:0]   header;
    logic [1279:0] segments;
  } packet_t;

  typedef struct packed {
    logic [3:0]  n;
    logic [3:0]  pointer;
    logic [3:0]  passes;
    logic        corrected;
    logic        uncorrectable;
    logic [3:0]  behavior;
    logic [7:0]  egress;
    logic [15:0] adjacency;
    logic [31:0] handle;
  } pass_state_t;

  typedef struct packed {
    logic        hit;
    logic [7:0]  index;
    logic        corrected;
    logic        uncorrectable;
  } lookup_t;

  typedef struct packed {
    logic [255:0] word;
    logic         releases;
    logic         known;
    logic [5:0]   context_id;
    logic [31:0]  generation;
    logic         second;
    logic [31:0]  epoch;
    logic [63:0]  accepted;
  } rw_expect_t;

  typedef struct packed {
    logic [63:0]   word;
    logic          known;
    logic [5:0]    context_id;
    logic          second;
    logic [31:0]   epoch;
    logic [63:0]   accepted;
    pass_state_t   state;
    logic [1279:0] segments;
  } rc_expect_t;

  typedef struct packed {
    logic [127:0] segment;
    logic [6:0]   key_bits;
    logic [3:0]   code;
    logic [7:0]   index;
    logic [2:0]   way;
    logic [7:0]   slot;
  } local_t;

  // Icarus keeps queues of plain vectors only
  typedef logic [$bits(packet_t) - 1:0]    packet_bits_t;
  typedef logic [$bits(rw_expect_t) - 1:0] rw_expect_bits_t;
  typedef logic [$bits(rc_expect_t) - 1:0] rc_expect_bits_t;
  typedef logic [$bits(local_t) - 1:0]     local_bits_t;

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  // Code of a lookup in which no way hits
  function automatic logic [3:0] miss_code(input lookup_t lookup);
    return lookup.uncorrectable ? CODE_TABLE_ERROR : CODE_TRANSIT;
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  class random_source;
    logic [63:0] state;

    function new();
      state = 64'h9E37_79B9_7F4A_7C15;
    endfunction

    function void start(input int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      for (int i = 0; i < 8; i++)
        void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function logic [127:0] next128();
      logic [127:0] value;
      for (int i = 3; i >= 0; i--)
        value[32 * i +: 32] = next();
      return value;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Packets and beats
  // --------------------------------------------------------------------------

  function automatic int beat_count(input int n);
    if (n <= 2) return 1;
    if (n <= 6) return 2;
    return 3;
  endfunction

  function automatic logic [127:0] segment_of(input logic [1279:0] segments, input int number);
    return segments[(number - 1) * 128 +: 128];
  endfunction

  function automatic logic [511:0] packet_beat(input packet_t packet, input int beat);
    logic [511:0] data;
    logic [63:0]  header;
    header          = packet.header;
    header[31:24]   = 8'(packet.n - 1);
    data            = '0;
    if (beat == 1) begin
      data[255:0]   = packet.segments[255:0];
      data[383:256] = packet.destination;
      data[447:384] = header;
      data[479:448] = packet.handle;
    end else if (beat == 2) begin
      data          = packet.segments[767:256];
    end else begin
      data          = packet.segments[1279:768];
    end
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Key and hash
  // --------------------------------------------------------------------------

  function automatic logic [95:0] key_mask(input int key_bits);
    logic [95:0] mask;
    mask = '0;
    for (int i = 0; i < 96; i++)
      if (i < key_bits)
        mask[95 - i] = 1'b1;
    return mask;
  endfunction

  function automatic logic [127:0] segment_mask(input int key_bits);
    return {key_mask(key_bits), 32'h0};
  endfunction

  function automatic logic [95:0] segment_key(input logic [127:0] segment, input int key_bits);
    return segment[127:32] & key_mask(key_bits);
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    logic [15:0] twice;
    twice = {value, value} << amount;
    return twice[15:8];
  endfunction

  function automatic logic [7:0] way_hash(input logic [95:0] key, input int way);
    logic [7:0] index;
    index = '0;
    for (int i = 0; i < 12; i++)
      index ^= rotate_left(key[8 * i +: 8], (i * (2 * way + 1) + way) % 8);
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // SEC-DED code
  // --------------------------------------------------------------------------

  function automatic int data_position(input int bit_number);
    int position;
    position = bit_number + 1;
    for (int j = 0; j < 7; j++)
      if ((1 << j) <= position)
        position++;
    return position;
  endfunction

  function automatic int position_bit(input int position);
    int powers;
    powers = 0;
    for (int j = 0; j < 7; j++)
      if ((1 << j) <= position)
        powers++;
    return position - 1 - powers;
  endfunction

  function automatic logic [104:0] check_mask(input int check);
    logic [104:0] mask;
    mask = '0;
    for (int i = 0; i < 105; i++)
      if (((data_position(i) >> check) & 1) == 1)
        mask[i] = 1'b1;
    return mask;
  endfunction

  localparam logic [104:0] CHECK_MASK_0 = check_mask(0);
  localparam logic [104:0] CHECK_MASK_1 = check_mask(1);
  localparam logic [104:0] CHECK_MASK_2 = check_mask(2);
  localparam logic [104:0] CHECK_MASK_3 = check_mask(3);
  localparam logic [104:0] CHECK_MASK_4 = check_mask(4);
  localparam logic [104:0] CHECK_MASK_5 = check_mask(5);
  localparam logic [104:0] CHECK_MASK_6 = check_mask(6);

  function automatic logic [6:0] check_bits(input logic [104:0] data);
    return {^(data & CHECK_MASK_6), ^(data & CHECK_MASK_5), ^(data & CHECK_MASK_4),
            ^(data & CHECK_MASK_3), ^(data & CHECK_MASK_2), ^(data & CHECK_MASK_1),
            ^(data & CHECK_MASK_0)};
  endfunction

  function automatic logic [127:0] way_encode(input logic [104:0] data);
    logic [127:0] word;
    word          = '0;
    word[104:0]   = data;
    word[111:105] = check_bits(data);
    word[112]     = ^word[111:0];
    return word;
  endfunction

  function automatic logic [104:0] way_data(input logic valid, input logic [95:0] key,
                                            input logic [7:0] index);
    return {valid, index, key};
  endfunction

  // Status 0 clean, 1 single-bit error, 2 double-bit error
  function automatic int way_decode(input logic [127:0] word, output logic [104:0] data);
    logic [6:0] syndrome;
    logic       parity;
    int         position;
    data     = word[104:0];
    syndrome = check_bits(word[104:0]) ^ word[111:105];
    parity   = ^word[112:0];
    if (syndrome == 0 && !parity)
      return 0;
    if (!parity)
      return 2;
    if (syndrome > 112)
      return 2;
    if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0) begin
      position       = position_bit(int'(syndrome));
      data[position] = !data[position];
    end
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Output words
  // --------------------------------------------------------------------------

  function automatic logic [63:0] request_word(input logic [31:0] handle, input int context_id,
                                               input int pointer, input int passes);
    logic [63:0] word;
    word        = '0;
    word[31:0]  = handle;
    word[37:32] = context_id[5:0];
    word[41:38] = pointer[3:0];
    word[45:42] = passes[3:0];
    word[63]    = 1'b1;
    return word;
  endfunction

  function automatic logic [255:0] stale_result(input logic [63:0] descriptor);
    logic [255:0] word;
    word          = '0;
    word[159:128] = descriptor[31:0];
    word[163:160] = CODE_STALE;
    word[171:168] = descriptor[45:42] + 4'd1;
    return word;
  endfunction

endpackage
