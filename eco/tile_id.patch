diff -ruN a/rtl/graphcut.sv b/rtl/graphcut.sv
--- a/rtl/graphcut.sv
+++ b/rtl/graphcut.sv
@@ -64,6 +64,7 @@
   logic [31:0]          load_wr_state;
   logic                 tile_loaded;
   logic                 tile_malformed;
+  logic [7:0]           report_tile_id;
   logic                 cfg_valid;
   logic                 cfg_write;
   logic [7:0]           cfg_address;
@@ -83,6 +84,7 @@
     .wr_state      (load_wr_state),
     .tile_loaded   (tile_loaded),
     .tile_malformed(tile_malformed),
+    .report_tile_id(report_tile_id),
     .cfg_valid     (cfg_valid),
     .cfg_write     (cfg_write),
     .cfg_address   (cfg_address),
@@ -179,6 +181,7 @@
     .status_converged   (status_converged),
     .status_malformed   (status_malformed),
     .status_sweep_cycles(status_sweep_cycles),
+    .status_tile_id     (report_tile_id),
     .response_valid     (response_valid),
     .response_value     (response_value),
     .response_error     (response_error),
diff -ruN a/rtl/loader.sv b/rtl/loader.sv
--- a/rtl/loader.sv
+++ b/rtl/loader.sv
@@ -19,6 +19,7 @@
   // tile framing
   output logic                  tile_loaded,
   output logic                  tile_malformed,
+  output logic [7:0]            report_tile_id,
 
   // configuration access
   output logic                  cfg_valid,
@@ -38,6 +39,7 @@
   logic        pin_valid;
   logic        pin_free;
   logic [7:0]  pin_kind;
+  logic [7:0]  pin_tile_id;
   logic [47:0] pin_payload;
 
   // The data loads whenever the held beat is gone rather than on in_ready,
@@ -45,6 +47,7 @@
   always_ff @(posedge clk) begin
     if (pin_free) begin
       pin_kind <= in_data[63:56];
+      pin_tile_id <= in_data[55:48];
       pin_payload <= in_data[47:0];
     end
   end
@@ -126,6 +129,23 @@
     end
   end
 
+  // tile identifiers
+  // report_tile_id loads at the edge that cuts a tile short, because
+  // tile_id takes the next tile's identifier at that same edge
+  logic [7:0] tile_id;
+
+  always_ff @(posedge clk) begin
+    if (start_tile) begin
+      tile_id <= pin_tile_id;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (last_pixel | cut_short) begin
+      report_tile_id <= tile_id;
+    end
+  end
+
   // raster position of the next pixel
   always_ff @(posedge clk) begin
     if (start_tile) begin
diff -ruN a/rtl/unloader.sv b/rtl/unloader.sv
--- a/rtl/unloader.sv
+++ b/rtl/unloader.sv
@@ -17,6 +17,7 @@
   input  logic                     status_converged,
   input  logic                     status_malformed,
   input  logic [11:0]              status_sweep_cycles,
+  input  logic [7:0]               status_tile_id,
 
   // configuration response request
   input  logic                     response_valid,
@@ -47,7 +48,7 @@
   logic [63:0] status_word;
   logic [63:0] response_word;
 
-  assign status_word = {TAG_STATUS, 8'd0, status_sweep_cycles, 2'b00, status_malformed, status_converged, status_relabels, status_sweeps};
+  assign status_word = {TAG_STATUS, status_tile_id, status_sweep_cycles, 2'b00, status_malformed, status_converged, status_relabels, status_sweeps};
   assign response_word = {TAG_RESPONSE, 8'd0, response_address, 6'd0, response_write, response_error, 16'd0, response_value};
 
   // label packer
diff -ruN a/tb/graphcut_tb.sv b/tb/graphcut_tb.sv
--- a/tb/graphcut_tb.sv
+++ b/tb/graphcut_tb.sv
@@ -4,7 +4,7 @@
 
   import graphcut_pkg::*;
 
-  localparam int BEAT_DEPTH = 16384;
+  localparam int BEAT_DEPTH = 32768;
   localparam int WORD_DEPTH = 2048;
   localparam int STEP_DEPTH = 512;
   localparam int RESET_CYCLES = 8;
@@ -112,6 +112,8 @@
   int early_count = 0;
   int held_gate = 0;
   int send_first = 0;
+  logic [7:0] tile_ids [$];
+  int tile_id_count = 0;
 
   task automatic fail(input string reason);
     $display("BENCH FAIL %s (cycle %0d, beat %0d, word %0d)", reason, cycle, beat_index, word_index);
@@ -128,9 +130,22 @@
     return random_state;
   endfunction
 
+  // A status word carries the identifier of its own tile's first-pixel beat.
+  // Tiles end in the order their first-pixel beats were taken, and a reset
+  // drops every tile that has not yet returned its status word.
+  task automatic check_tile_id(input logic [63:0] word);
+    if (tile_ids.size() == 0) fail($sformatf("status word %016h without a first-pixel beat", word));
+    if (word[55:48] !== tile_ids[0])
+      fail($sformatf("status word %016h carries tile identifier %02h, expected %02h",
+                     word, word[55:48], tile_ids[0]));
+    void'(tile_ids.pop_front());
+    tile_id_count++;
+  endtask
+
   // one output word, checked in order
   task automatic take_word(input logic [63:0] word);
     if (word_index >= word_total) fail($sformatf("unexpected word %016h", word));
+    if (labels_left == 0 && word[63:56] == TAG_STATUS) check_tile_id(word);
     if (word !== expected[word_index])
       fail($sformatf("word %0d is %016h, expected %016h", word_index, word, expected[word_index]));
 
@@ -238,6 +253,7 @@
         early_count++;
         held_gate = send_gate;
       end
+      if (!reset_low && in_data[63:56] == KIND_FIRST_PIXEL) tile_ids.push_back(in_data[55:48]);
       beat_index++;
       offer_held = 1'b0;
       first_after_reset = 1'b0;
@@ -274,6 +290,7 @@
     reset_low = 1'b0;
     keep_sending = 1'b0;
     labels_left = 0;
+    tile_ids.delete();
     recovering = 1'b1;
     release_edges = 0;
     ready_edges = test ? TEST_READY_EDGES : READY_EDGES;
@@ -285,8 +302,10 @@
     repeat (IDLE_TAIL) tick();
     if (sampled_ready !== 1'b1) fail("in_ready low at the end of the run");
     if (sampled_valid !== 1'b0) fail("out_valid high at the end of the run");
+    if (tile_ids.size() != 0) fail($sformatf("%0d tiles returned no status word", tile_ids.size()));
     if (test_name == "workload") $display("FIGURE sweep_cycles %0d", max_sweep_cycles);
     $display("held beats %0d", early_count);
+    $display("tile identifiers %0d", tile_id_count);
     $display("BENCH PASS");
     $finish;
     forever @(posedge clk);
@@ -309,9 +328,9 @@
     stall_mode = test_name == "stalls";
 
     foreach (steps[i]) steps[i] = {STEP_UNSET, 56'h0};
-    $readmemh({"tests/cases/bench/", test_name, ".steps.hex"}, steps);
-    $readmemh({"tests/cases/bench/", test_name, ".in.hex"}, beats);
-    $readmemh({"tests/cases/bench/", test_name, ".out.hex"}, expected);
+    $readmemh({"tests/cases/bench_tile_id/", test_name, ".steps.hex"}, steps);
+    $readmemh({"tests/cases/bench_tile_id/", test_name, ".in.hex"}, beats);
+    $readmemh({"tests/cases/bench_tile_id/", test_name, ".out.hex"}, expected);
     if (steps[0][63:56] == STEP_UNSET) fail($sformatf("no steps for test %s", test_name));
     foreach (steps[i]) begin
       if (steps[i][63:56] == STEP_END) word_total = int'(steps[i][23:0]);
