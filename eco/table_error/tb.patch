# ------------------------------------------------------------------------------
# tb.patch : bench model and cases for result code 3
# ------------------------------------------------------------------------------

--- a/tb/srp_tb.sv
+++ b/tb/srp_tb.sv
@@ -348,7 +348,7 @@
     deciding = lookup_a;
     decided  = pointer;
     if (!lookup_a.hit)
-      code = CODE_TRANSIT;
+      code = miss_code(lookup_a);
     else if (lookup_code(lookup_a) != 0)
       code = CODE_BEHAVIOR;
     else if (pointer == n)
@@ -361,7 +361,7 @@
       deciding = lookup_b;
       decided  = pointer + 1;
       if (!lookup_b.hit)
-        code = CODE_TRANSIT;
+        code = miss_code(lookup_b);
       else if (lookup_code(lookup_b) != 0)
         code = CODE_BEHAVIOR;
       else if (pointer + 1 == n)
@@ -539,6 +539,7 @@
   int           latency_max;
   int           latency_count;
   int           latency_moved;
+  int           code_seen [0:15];
 
   bit           rate_window;
   longint       rate_first;
@@ -747,6 +748,7 @@
       return;
     end
     entry = rw_expected.pop_front();
+    code_seen[entry.word[163:160]]++;
     if (rw_data !== entry.word)
       fail(describe_result(entry.word, rw_data));
     if (entry.releases) begin
@@ -1780,7 +1782,7 @@
     logic [31:0] value;
     register_read(ADDR_ID, value);
     num_ways = value[3:0];
-    if (value[31:4] !== 28'h5352_010 || num_ways < 3 || num_ways > 6) begin
+    if (value[31:4] !== ID_VALUE[31:4] || num_ways < 3 || num_ways > 6) begin
       fail($sformatf("ID reads %h", value));
       stop_run();
     end
@@ -1807,6 +1809,8 @@
     $display("FIGURE cycles %0d", cycle);
     $display("passes %0d, latency measured on %0d (largest %0d, %0d with slot B moved), contexts at most %0d",
              passes_started, latency_count, latency_max, latency_moved, contexts_peak);
+    $display("results with codes 0 to 5: %0d %0d %0d %0d %0d %0d", code_seen[0], code_seen[1],
+             code_seen[2], code_seen[3], code_seen[4], code_seen[5]);
     if (errors > 0)
       stop_run();
     $display("BENCH PASS");
@@ -2036,6 +2040,9 @@
     send(packet);
     wait_quiet();
 
+    // misses beside double-bit errors
+    table_error_cases();
+
     // traffic over clean and flawed entries
     select_catalogue(64);
     set_profile(1, 10, 75, 70, 15);
@@ -2044,6 +2051,243 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Run: ecc, table errors
+  // --------------------------------------------------------------------------
+
+  // A transit segment whose slot is free in every way, so that its lookup
+  // reads fill words until a flaw is planted at one of them
+  function automatic logic [127:0] transit_segment();
+    logic [127:0] segment;
+    logic [95:0]  key;
+    bit           unused;
+    for (int tries = 0; tries < 1000; tries++) begin
+      segment = random128();
+      key     = segment_key(segment, key_bits);
+      unused  = 1'b1;
+      for (int w = 0; w < num_ways; w++)
+        if (slot_used[w][way_hash(key, w)])
+          unused = 1'b0;
+      if (unused && model_lookup(segment) == '0)
+        return segment;
+    end
+    fail("bench: no transit segment with a free slot in every way");
+    return segment;
+  endfunction
+
+  // Flips count distinct bits of word[112:0] at the segment's slot in a way
+  task automatic plant_flaw(input int way, input logic [127:0] segment, input int count);
+    logic [127:0] flips;
+    int           slot;
+    slot  = way_hash(segment_key(segment, key_bits), way);
+    flips = '0;
+    while ($countones(flips) < count)
+      flips[random_below(113)] = 1'b1;
+    way_store(way, slot, way_table[way][slot] ^ flips);
+  endtask
+
+  // A fresh local key with the given code in the given way (-1 for any),
+  // whose lookup meets no flawed word and whose slot in the partner way
+  // (-1 for none) is free
+  task automatic fresh_local(input int code, input int way, input int partner, output int id);
+    lookup_t lookup;
+    local_t  entry;
+    bit      found;
+    do begin
+      add_local(64, code, way, -1, id);
+      entry  = locals[id];
+      lookup = model_lookup(entry.segment);
+      found  = !lookup.corrected && !lookup.uncorrectable;
+      if (partner >= 0 && slot_used[partner][way_hash(segment_key(entry.segment, 64), partner)])
+        found = 1'b0;
+    end while (!found);
+  endtask
+
+  // Sends one packet and checks that the model forwards it with the code
+  task automatic send_expecting(input packet_t packet, input logic [3:0] code);
+    int earlier;
+    earlier = code_seen[code];
+    send(packet);
+    wait_quiet();
+    if (code_seen[code] != earlier + 1)
+      fail($sformatf("bench: case built wrongly, no result with code %0d", code));
+  endtask
+
+  task automatic table_error_cases();
+    int           id;
+    int           flawed;
+    int           code;
+    int           other;
+    int           earlier;
+    int           ends [0:2];
+    logic [127:0] transit;
+    logic [63:0]  descriptor;
+    logic [63:0]  altered;
+    packet_t      packet;
+
+    // a double-bit error in each way, on lookup A and on lookup B
+    for (int w = 0; w < num_ways; w++) begin
+      transit = transit_segment();
+      plant_flaw(w, transit, 2);
+      expect_lookup(transit, 0, 0, 1);
+      packet = new_packet(w < 5 ? 1 + 2 * w : 10);
+      put_segment(packet, 1, transit);
+      send_expecting(packet, CODE_TABLE_ERROR);
+
+      transit = transit_segment();
+      plant_flaw(w, transit, 2);
+      expect_lookup(transit, 0, 0, 1);
+      fresh_local(0, -1, -1, id);
+      packet = new_packet(w < 5 ? 2 + 2 * w : 10);
+      put_segment(packet, 1, local_segment(id));
+      put_segment(packet, 2, transit);
+      send_expecting(packet, CODE_TABLE_ERROR);
+    end
+    check_counters();
+
+    // a hit wins over a double-bit error in the next way, on either lookup
+    for (int w = 0; w < num_ways; w++) begin
+      other = (w + 1) % num_ways;
+      code  = w % 2 == 0 ? 1 + random_below(15) : 0;
+      fresh_local(code, w, other, flawed);
+      plant_flaw(other, local_segment(flawed), 2);
+      expect_lookup(local_segment(flawed), 1, 0, 1);
+      fresh_local(0, -1, -1, id);
+      packet = new_packet(1);
+      put_segment(packet, 1, local_segment(flawed));
+      send_expecting(packet, code == 0 ? CODE_END : CODE_BEHAVIOR);
+      packet = new_packet(2);
+      put_segment(packet, 1, local_segment(id));
+      put_segment(packet, 2, local_segment(flawed));
+      send_expecting(packet, code == 0 ? CODE_END : CODE_BEHAVIOR);
+    end
+
+    // a double-bit error beside a corrected single-bit error
+    transit = transit_segment();
+    plant_flaw(0, transit, 1);
+    plant_flaw(num_ways - 1, transit, 2);
+    expect_lookup(transit, 0, 1, 1);
+    packet = new_packet(1);
+    put_segment(packet, 1, transit);
+    send_expecting(packet, CODE_TABLE_ERROR);
+    transit = transit_segment();
+    plant_flaw(num_ways - 1, transit, 1);
+    plant_flaw(1, transit, 2);
+    expect_lookup(transit, 0, 1, 1);
+    fresh_local(0, -1, -1, id);
+    packet = new_packet(3);
+    put_segment(packet, 1, local_segment(id));
+    put_segment(packet, 2, transit);
+    send_expecting(packet, CODE_TABLE_ERROR);
+    fresh_local(1 + random_below(15), 1, 2, id);
+    plant_flaw(1, local_segment(id), 1);
+    plant_flaw(2, local_segment(id), 2);
+    expect_lookup(local_segment(id), 1, 1, 1);
+    packet = new_packet(1);
+    put_segment(packet, 1, local_segment(id));
+    send_expecting(packet, CODE_BEHAVIOR);
+
+    // A double-bit error beside the hit of lookup A sets the packet's flag,
+    // but lookup B then misses cleanly and stays at code 0. The End key with
+    // the error beside it is kept for the passes below.
+    fresh_local(0, 0, 1, flawed);
+    plant_flaw(1, local_segment(flawed), 2);
+    expect_lookup(local_segment(flawed), 1, 0, 1);
+    transit = transit_segment();
+    packet  = new_packet(2);
+    put_segment(packet, 1, local_segment(flawed));
+    put_segment(packet, 2, transit);
+    send_expecting(packet, CODE_TRANSIT);
+    check_counters();
+
+    // on a descriptor's pass, lookup A and lookup B
+    transit = transit_segment();
+    plant_flaw(random_below(num_ways), transit, 2);
+    for (int i = 0; i < 3; i++)
+      fresh_local(0, -1, -1, ends[i]);
+    expect_lookup(transit, 0, 0, 1);
+    packet = new_packet(5);
+    put_segment(packet, 1, local_segment(flawed));
+    put_segment(packet, 2, local_segment(ends[0]));
+    put_segment(packet, 3, transit);
+    send_expecting(packet, CODE_TABLE_ERROR);
+    packet = new_packet(6);
+    put_segment(packet, 1, local_segment(ends[0]));
+    put_segment(packet, 2, local_segment(ends[1]));
+    put_segment(packet, 3, local_segment(ends[2]));
+    put_segment(packet, 4, transit);
+    send_expecting(packet, CODE_TABLE_ERROR);
+    packet = new_packet(9);
+    for (int i = 1; i <= 6; i++)
+      put_segment(packet, i, local_segment(ends[i % 3]));
+    put_segment(packet, 7, local_segment(flawed));
+    put_segment(packet, 8, transit);
+    send_expecting(packet, CODE_TABLE_ERROR);
+
+    // Stale descriptors whose segment would give code 3 give code 5. The
+    // held descriptor then gives code 3 and frees its context, so that the
+    // same descriptor sent again is stale.
+    hold_descriptors = 1'b1;
+    packet = new_packet(5);
+    put_segment(packet, 1, local_segment(ends[0]));
+    put_segment(packet, 2, local_segment(ends[1]));
+    put_segment(packet, 3, transit);
+    send(packet);
+    wait_quiet();
+    if (held_queue.size() != 1)
+      fail($sformatf("%0d descriptors held, expected 1", held_queue.size()));
+    descriptor     = held_queue[0];
+    earlier        = code_seen[CODE_STALE];
+    altered        = descriptor;
+    altered[45:42] = descriptor[45:42] + 4'd1;
+    inject_queue.push_back(altered);
+    altered        = descriptor;
+    altered[41:38] = descriptor[41:38] + 4'd2;
+    inject_queue.push_back(altered);
+    altered        = descriptor;
+    altered[13:0]  = descriptor[13:0] ^ 14'h2;
+    inject_queue.push_back(altered);
+    wait_quiet();
+    if (code_seen[CODE_STALE] != earlier + 3)
+      fail("bench: case built wrongly, three stale descriptors expected");
+    earlier = code_seen[CODE_TABLE_ERROR];
+    release_descriptors();
+    wait_quiet();
+    if (code_seen[CODE_TABLE_ERROR] != earlier + 1)
+      fail("bench: case built wrongly, the held descriptor must give code 3");
+    earlier = code_seen[CODE_STALE];
+    inject_queue.push_back(descriptor);
+    wait_quiet();
+    if (code_seen[CODE_STALE] != earlier + 1)
+      fail("bench: case built wrongly, the finished descriptor must be stale");
+    check_counters();
+
+    // Every context is free again, so that all 64 can be held. With none
+    // left, a miss beside a double-bit error gives code 3 and a hit beside
+    // one still gives code 4.
+    hold_descriptors = 1'b1;
+    for (int p = 0; p < 64; p++) begin
+      packet = new_packet(10);
+      for (int i = 1; i <= 10; i++)
+        put_segment(packet, i, local_segment(ends[random_below(3)]));
+      send(packet);
+    end
+    wait_quiet();
+    if (held_queue.size() != 64)
+      fail($sformatf("%0d descriptors held, expected 64", held_queue.size()));
+    register_check(ADDR_CONTEXTS_USED, 64);
+    packet = new_packet(5);
+    put_segment(packet, 1, transit);
+    send_expecting(packet, CODE_TABLE_ERROR);
+    packet = new_packet(5);
+    put_segment(packet, 1, local_segment(ends[0]));
+    put_segment(packet, 2, local_segment(flawed));
+    send_expecting(packet, CODE_EXHAUSTED);
+    release_descriptors();
+    wait_quiet();
+    check_counters();
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run: contexts
   // --------------------------------------------------------------------------
 
@@ -2195,7 +2439,7 @@
     start_run(16, 6);
 
     // identity, ignored address bits and strobes
-    register_check(16'h0003, 32'h5352_0100 | num_ways);
+    register_check(16'h0003, ID_VALUE | num_ways);
     register_write(ADDR_DATA0, 32'h1122_3344);
     register_write(ADDR_DATA0, 32'hAABB_CCDD, 4'b0101);
     register_check(ADDR_DATA0, 32'h11BB_33DD);
@@ -2250,7 +2494,7 @@
     register_write(ADDR_COUNTERS, 32'h1234);
     register_write(ADDR_COUNTERS + 16'd32, 32'h1234);
     register_write(ADDR_CONTEXTS_USED, 32'h7F);
-    register_check(ADDR_ID, 32'h5352_0100 | num_ways);
+    register_check(ADDR_ID, ID_VALUE | num_ways);
     check_counters();
 
     // a read and a write waiting together
@@ -2925,6 +3169,8 @@
     latency_max          = 0;
     latency_count        = 0;
     latency_moved        = 0;
+    for (int i = 0; i < 16; i++)
+      code_seen[i] = 0;
     rate_window          = 1'b0;
     rate_first           = 0;
     rate_last            = 0;
--- a/tb/srp_tb_pkg.sv
+++ b/tb/srp_tb_pkg.sv
@@ -18,6 +18,9 @@
   localparam logic [15:0] ADDR_CONTEXTS_USED = 16'h010C;
   localparam logic [15:0] ADDR_COUNTERS      = 16'h0200;
 
+  // Block code and revision, with NUM_WAYS in [3:0]
+  localparam logic [31:0] ID_VALUE = 32'h5352_0200;
+
   localparam int NUM_COUNTERS = 9;
 
   localparam int CNT_PASSES         = 0;
@@ -63,11 +66,12 @@
   // Result codes
   // --------------------------------------------------------------------------
 
-  localparam logic [3:0] CODE_TRANSIT   = 4'd0;
-  localparam logic [3:0] CODE_BEHAVIOR  = 4'd1;
-  localparam logic [3:0] CODE_END       = 4'd2;
-  localparam logic [3:0] CODE_EXHAUSTED = 4'd4;
-  localparam logic [3:0] CODE_STALE     = 4'd5;
+  localparam logic [3:0] CODE_TRANSIT     = 4'd0;
+  localparam logic [3:0] CODE_BEHAVIOR    = 4'd1;
+  localparam logic [3:0] CODE_END         = 4'd2;
+  localparam logic [3:0] CODE_TABLE_ERROR = 4'd3;
+  localparam logic [3:0] CODE_EXHAUSTED   = 4'd4;
+  localparam logic [3:0] CODE_STALE       = 4'd5;
 
   // Handles at or above this value in bits [13:0] belong to made-up descriptors
   // only, so such a descriptor never matches a live context.
@@ -142,6 +146,15 @@
   typedef logic [$bits(local_t) - 1:0]     local_bits_t;
 
   // --------------------------------------------------------------------------
+  // Decision
+  // --------------------------------------------------------------------------
+
+  // Code of a lookup in which no way hits
+  function automatic logic [3:0] miss_code(input lookup_t lookup);
+    return lookup.uncorrectable ? CODE_TABLE_ERROR : CODE_TRANSIT;
+  endfunction
+
+  // --------------------------------------------------------------------------
   // Random numbers
   // --------------------------------------------------------------------------
 
