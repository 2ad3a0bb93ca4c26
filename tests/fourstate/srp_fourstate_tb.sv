// ------------------------------------------------------------------------------
// srp_fourstate_tb.sv : control outputs known after every reset
// ------------------------------------------------------------------------------

`timescale 1ps / 1ps

module srp_fourstate_tb #(
  // Revision field of the ID register (interface specification, section
  // 8.2): 1 for releases 1.0 to 1.4, 2 from release 2.0 on.
  parameter int ID_REVISION = 3
);

  localparam int NUM_WAYS = 4;

  // ------------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------------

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

  srp #(
    .NUM_WAYS (NUM_WAYS)
  ) dut (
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

  // ------------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------------

  // axi_clk toggles on every rising edge of clk, so its rising edges fall on
  // rising edges of clk. Inputs change on the falling edge of clk only.
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #471;
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #472;
      clk     = 1'b0;
    end
  end

  // ------------------------------------------------------------------------------
  // Run state and reporting
  // ------------------------------------------------------------------------------

  localparam int UNKNOWN_REPORTS = 20;
  localparam int AXI_WAIT_LIMIT  = 4000;

  string  phase;
  integer seed;
  int     cycle;
  int     unknowns;
  int     errors;
  int     core_reset_edges;
  bit     core_checked;
  bit     axi_checked;
  int     results;
  int     requests;
  int     passes;

  function automatic void expect_known(input string name, input bit unknown_seen);
    if (unknown_seen) begin
      unknowns++;
      if (unknowns <= UNKNOWN_REPORTS) begin
        $display("FOURSTATE UNKNOWN %s at %0t ps (cycle %0d, %s)", name, $time, cycle, phase);
      end
    end
  endfunction

  function automatic void error(input string message);
    errors++;
    $display("FOURSTATE ERROR %s at %0t ps (cycle %0d, %s)", message, $time, cycle, phase);
  endfunction

  // ------------------------------------------------------------------------------
  // Reset lengths
  // ------------------------------------------------------------------------------

  // A domain's outputs are checked from the first sample after its reset has
  // been applied for its minimum length, and at every sample after that.
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges >= 2) begin
      core_checked = 1'b1;
    end
  end

  always @(posedge axi_clk) begin
    if (axi_rst_n === 1'b0) begin
      axi_checked = 1'b1;
    end
  end

  // ------------------------------------------------------------------------------
  // Output check
  // ------------------------------------------------------------------------------

  always @(negedge clk) begin
    cycle++;
    if (core_checked) begin
      expect_known("in_ready", $isunknown(in_ready));
      expect_known("rw_valid", $isunknown(rw_valid));
      expect_known("rc_valid", $isunknown(rc_valid));
      expect_known("scan_out", $isunknown(scan_out));
      if (rw_valid === 1'b1) begin
        expect_known("rw_data", $isunknown(rw_data));
      end
      if (rc_valid === 1'b1) begin
        expect_known("rc_data", $isunknown(rc_data));
      end
    end
    if (axi_checked) begin
      expect_known("s_axi_awready", $isunknown(s_axi_awready));
      expect_known("s_axi_wready", $isunknown(s_axi_wready));
      expect_known("s_axi_arready", $isunknown(s_axi_arready));
      expect_known("s_axi_bvalid", $isunknown(s_axi_bvalid));
      expect_known("s_axi_rvalid", $isunknown(s_axi_rvalid));
      if (s_axi_bvalid === 1'b1) begin
        expect_known("s_axi_bresp", $isunknown(s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rresp", $isunknown(s_axi_rresp));
        expect_known("s_axi_rdata", $isunknown(s_axi_rdata));
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Table contents
  // ------------------------------------------------------------------------------

  localparam logic [127:0] SEGMENT_END      = 128'h2001_0db8_0a00_0001_00e0_0000_0000_0001;
  localparam logic [127:0] SEGMENT_TERMINAL = 128'h2001_0db8_0a00_0002_00e6_0000_0000_0001;

  // Key at the reset key length of 64 bits
  function automatic logic [95:0] key_of(input logic [127:0] segment);
    key_of = {segment[127:64], 32'd0};
  endfunction

  function automatic logic [7:0] way_index(input logic [95:0] key, input int way);
    logic [7:0] value;
    int         rotate;
    way_index = '0;
    for (int i = 0; i < 12; i++) begin
      value     = key[8*i +: 8];
      rotate    = (i * (2 * way + 1) + way) % 8;
      way_index = way_index ^ ((value << rotate) | (value >> (8 - rotate)));
    end
  endfunction

  function automatic logic [127:0] way_entry(input logic [127:0] segment, input logic [7:0] behavior);
    way_entry = {23'd0, 1'b1, behavior, key_of(segment)};
  endfunction

  function automatic logic [127:0] behavior_entry(input logic [3:0] code);
    behavior_entry          = '0;
    behavior_entry[3:0]     = code;
    behavior_entry[15:8]    = 8'h5a;
    behavior_entry[31:16]   = 16'h0c0d;
    behavior_entry[95:64]   = 32'h1234_5678;
  endfunction

  // ------------------------------------------------------------------------------
  // Parser, recirculation arbiter and rewrite stage
  // ------------------------------------------------------------------------------

  localparam int DESCRIPTOR_DEPTH = 64;

  bit           traffic;
  bit           in_fire;
  bit           rw_fire;
  bit           rc_fire;
  logic [63:0]  descriptors [DESCRIPTOR_DEPTH];
  int           descriptor_head;
  int           descriptor_count;
  bit           offering;
  int           beat;
  int           beats;
  logic [127:0] segments [10];
  logic [3:0]   segment_count;
  logic [31:0]  handle;

  function automatic logic [127:0] random_word();
    random_word = {$random(seed), $random(seed), $random(seed), $random(seed)};
  endfunction

  function automatic logic [127:0] pick_segment();
    int draw;
    draw = $unsigned($random(seed)) % 100;
    if (draw < 70) begin
      pick_segment = SEGMENT_END;
    end else if (draw < 85) begin
      pick_segment = SEGMENT_TERMINAL;
    end else begin
      pick_segment = random_word();
    end
  endfunction

  function automatic logic [511:0] packet_beat(input int number);
    logic [511:0] data;
    if (number == 1) begin
      data            = {random_word(), random_word(), random_word(), random_word()};
      data[127:0]     = segments[0];
      data[255:128]   = segments[1];
      data[415:408]   = 8'(segment_count - 4'd1);
      data[479:448]   = handle;
      data[511:480]   = '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        data[128*i +: 128] = segments[4 * number - 6 + i];
      end
    end
    packet_beat = data;
  endfunction

  always @(posedge clk) begin
    in_fire = (in_valid === 1'b1) && (in_ready === 1'b1);
    rw_fire = (rw_valid === 1'b1) && (rw_ready === 1'b1);
    rc_fire = (rc_valid === 1'b1) && (rc_ready === 1'b1);
    if (rw_fire) begin
      results++;
    end
    if (rc_fire) begin
      requests++;
      descriptors[(descriptor_head + descriptor_count) % DESCRIPTOR_DEPTH] = rc_data;
      descriptor_count++;
    end
    if (in_fire && beat == 1) begin
      passes++;
    end
  end

  // The partners are reset with rst_n, so a packet cut by a core reset and the
  // descriptors waiting in the arbiter are dropped.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      offering         = 1'b0;
      descriptor_count = 0;
      in_valid         = 1'b0;
    end else begin
      if (in_fire) begin
        if (beat < beats) begin
          beat++;
          in_data = packet_beat(beat);
          in_last = beat == beats;
        end else begin
          offering = 1'b0;
        end
      end

      // Descriptors go ahead of new packets
      if (!offering && descriptor_count > 0) begin
        offering         = 1'b1;
        beat             = 1;
        beats            = 1;
        in_data          = {descriptors[descriptor_head], random_word(), random_word(), random_word(),
                            32'($random(seed)), 32'($random(seed))};
        in_last          = 1'b1;
        descriptor_head  = (descriptor_head + 1) % DESCRIPTOR_DEPTH;
        descriptor_count--;
      end else if (!offering && traffic && ($unsigned($random(seed)) % 4 != 0)) begin
        segment_count = 4'(1 + $unsigned($random(seed)) % 10);
        for (int i = 0; i < 10; i++) begin
          segments[i] = (i < segment_count) ? pick_segment() : random_word();
        end
        handle   = $random(seed);
        offering = 1'b1;
        beat     = 1;
        beats    = (segment_count <= 2) ? 1 : (segment_count <= 6) ? 2 : 3;
        in_data  = packet_beat(1);
        in_last  = beats == 1;
      end
      in_valid = offering;
    end
    rw_ready = ($unsigned($random(seed)) % 4) != 0;
    rc_ready = descriptor_count < DESCRIPTOR_DEPTH - 8;
  end

  // ------------------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_STATUS   = 16'h0004;
  localparam logic [15:0] ADDR_DATA0    = 16'h0010;
  localparam logic [15:0] ADDR_CONTROL  = 16'h0100;
  localparam logic [15:0] ADDR_KEY_BITS = 16'h0104;
  localparam logic [15:0] ADDR_COMMAND  = 16'h0108;
  localparam logic [15:0] ADDR_PASSES   = 16'h0200;

  localparam logic [1:0] OP_WRITE       = 2'd1;
  localparam logic [1:0] OP_FILL        = 2'd2;
  localparam int         TABLE_BEHAVIOR = 7;

  // The master drops every request when it sees an AXI reset, and the
  // transaction then ends with response 2'bxx and no check.
  task automatic axi_abandon(output logic [1:0] response);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    response      = 2'bxx;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_bready  = 1'b1;
    address_done  = 1'b0;
    data_done     = 1'b0;
    waited        = 0;
    response      = 2'bxx;
    while (1) begin
      @(posedge axi_clk);
      if (axi_rst_n !== 1'b1) begin
        @(negedge clk);
        axi_abandon(response);
        return;
      end
      if (address_done && data_done && s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        @(negedge clk);
        s_axi_bready = 1'b0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      if (++waited > AXI_WAIT_LIMIT) begin
        error($sformatf("write to %h not answered", address));
        @(negedge clk);
        axi_abandon(response);
        return;
      end
      @(negedge clk);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    bit address_done;
    int waited;
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = 1'b1;
    address_done  = 1'b0;
    waited        = 0;
    response      = 2'bxx;
    data          = 'x;
    while (1) begin
      @(posedge axi_clk);
      if (axi_rst_n !== 1'b1) begin
        @(negedge clk);
        axi_abandon(response);
        return;
      end
      if (address_done && s_axi_rvalid === 1'b1) begin
        response = s_axi_rresp;
        data     = s_axi_rdata;
        @(negedge clk);
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1'b1;
      end
      if (++waited > AXI_WAIT_LIMIT) begin
        error($sformatf("read of %h not answered", address));
        @(negedge clk);
        axi_abandon(response);
        return;
      end
      @(negedge clk);
      if (address_done) begin
        s_axi_arvalid = 1'b0;
      end
    end
  endtask

  task automatic write_checked(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00) begin
      error($sformatf("write of %h to %h answered %b", data, address, response));
    end
  endtask

  task automatic read_checked(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00) begin
      error($sformatf("read of %h answered %b", address, response));
    end
  endtask

  task automatic stage_entry(input logic [127:0] entry);
    for (int i = 0; i < 4; i++) begin
      write_checked(ADDR_DATA0 + 16'(4 * i), entry[32*i +: 32]);
    end
  endtask

  function automatic logic [31:0] command(input logic [1:0] operation, input int table_number,
                                          input logic [7:0] index);
    command = {16'd0, index, 1'b0, 3'(table_number), 2'b00, operation};
  endfunction

  // ------------------------------------------------------------------------------
  // Software steps
  // ------------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(input int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int edges);
    @(negedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (edges) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
  endtask

  task automatic program_tables();
    logic [31:0] value;
    logic [7:0]  index;

    read_checked(ADDR_ID, value);
    if (value !== (32'h5352_0000 | (ID_REVISION << 8) | NUM_WAYS)) begin
      error($sformatf("ID reads %h", value));
    end

    // Every way and the behavior table filled before admission
    stage_entry('0);
    for (int way = 0; way < NUM_WAYS; way++) begin
      write_checked(ADDR_COMMAND, command(OP_FILL, way, 8'd0));
    end
    write_checked(ADDR_COMMAND, command(OP_FILL, TABLE_BEHAVIOR, 8'd0));

    // One End entry in way 0 and one terminal entry in way 1
    stage_entry(behavior_entry(4'd0));
    write_checked(ADDR_COMMAND, command(OP_WRITE, TABLE_BEHAVIOR, 8'd1));
    stage_entry(behavior_entry(4'd3));
    write_checked(ADDR_COMMAND, command(OP_WRITE, TABLE_BEHAVIOR, 8'd2));
    index = way_index(key_of(SEGMENT_END), 0);
    stage_entry(way_entry(SEGMENT_END, 8'd1));
    write_checked(ADDR_COMMAND, command(OP_WRITE, 0, index));
    index = way_index(key_of(SEGMENT_TERMINAL), 1);
    stage_entry(way_entry(SEGMENT_TERMINAL, 8'd2));
    write_checked(ADDR_COMMAND, command(OP_WRITE, 1, index));
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (offering || descriptor_count > 0 || rw_valid === 1'b1 || rc_valid === 1'b1) begin
      @(negedge clk);
      if (++waited > 20000) begin
        error("traffic did not drain");
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------------

  initial begin : run
    logic [31:0] value;
    logic [1:0]  response;
    int          polls;

    seed             = 1;
    cycle            = 0;
    unknowns         = 0;
    errors           = 0;
    core_reset_edges = 0;
    core_checked     = 1'b0;
    axi_checked      = 1'b0;
    results          = 0;
    requests         = 0;
    passes           = 0;
    traffic          = 1'b0;
    offering         = 1'b0;
    descriptor_head  = 0;
    descriptor_count = 0;
    beat             = 1;
    beats            = 1;
    in_fire          = 1'b0;
    rw_fire          = 1'b0;
    rc_fire          = 1'b0;
    rst_n            = 1'b0;
    axi_rst_n        = 1'b0;
    in_valid         = 1'b0;
    in_data          = '0;
    in_last          = 1'b0;
    rw_ready         = 1'b0;
    rc_ready         = 1'b0;
    s_axi_awvalid    = 1'b0;
    s_axi_awaddr     = '0;
    s_axi_wvalid     = 1'b0;
    s_axi_wdata      = '0;
    s_axi_wstrb      = '0;
    s_axi_bready     = 1'b0;
    s_axi_arvalid    = 1'b0;
    s_axi_araddr     = '0;
    s_axi_rready     = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;

    // Power-up, both resets at their minimum length
    phase = "power-up";
    @(posedge clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (!core_checked || !axi_checked) begin
      error("reset lengths not seen");
    end
    wait_cycles(8);

    phase = "programming";
    program_tables();
    write_checked(ADDR_CONTROL, 32'd1);

    phase = "traffic";
    traffic = 1'b1;
    wait_cycles(600);

    // Core reset alone in mid-traffic, then the same with a core-domain write
    // that arrives during the reset and is performed after it
    phase = "core reset";
    core_reset(2);
    wait_cycles(20);
    read_checked(ADDR_STATUS, value);
    if (value[1] !== 1'b1) begin
      error($sformatf("STATUS reads %h after a core reset", value));
    end
    write_checked(ADDR_CONTROL, 32'd1);
    wait_cycles(300);
    fork
      core_reset(12);
      begin
        wait_cycles(4);
        write_checked(ADDR_KEY_BITS, 32'd64);
      end
    join
    write_checked(ADDR_CONTROL, 32'd1);
    wait_cycles(300);

    // AXI reset alone while the core fills a way that holds no entry
    phase = "AXI reset";
    stage_entry('0);
    fork
      axi_write(ADDR_COMMAND, command(OP_FILL, NUM_WAYS - 1, 8'd0), response);
      begin
        wait_cycles(40);
        axi_reset(1);
      end
    join
    polls = 0;
    value  = 32'd1;
    while (value[0] !== 1'b0 && polls < 200) begin
      read_checked(ADDR_STATUS, value);
      polls++;
    end
    if (value[0] !== 1'b0) begin
      error("STATUS.BUSY stays set after an AXI reset");
    end
    read_checked(ADDR_PASSES, value);
    wait_cycles(300);

    // Both resets together, each at its minimum length
    phase = "both resets";
    fork
      core_reset(2);
      axi_reset(1);
    join
    wait_cycles(10);
    write_checked(ADDR_CONTROL, 32'd1);
    wait_cycles(400);

    phase = "drain";
    traffic = 1'b0;
    wait_drained();
    wait_cycles(20);

    $display("FOURSTATE cycles %0d, passes %0d, results %0d, requests %0d, unknowns %0d, errors %0d",
             cycle, passes, results, requests, unknowns, errors);
    if (results < 50 || requests < 20) begin
      error("too little traffic to exercise the pipeline");
    end
    if (unknowns == 0 && errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
