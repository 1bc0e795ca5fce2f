diff --git a/tb/udine_ulgb_tb.sv b/tb/udine_ulgb_tb.sv
index 53e9380..4c68ca9 100644
--- a/tb/udine_ulgb_tb.sv
+++ b/tb/udine_ulgb_tb.sv
@@ -23,8 +23,10 @@ module udine_ulgb_tb;
   localparam logic [7:0] ADDR_STAT_REJECTS = 8'h06;
   localparam logic [7:0] ADDR_STAT_ERRORS = 8'h07;
   localparam logic [7:0] ADDR_STAT_FLAGS = 8'h08;
+  localparam logic [7:0] ADDR_REVISION = 8'h09;
   localparam logic [31:0] ID_VALUE = 32'h554C_4742;
-  localparam logic [31:0] PRIORITY_RESET = 32'h0000_0009;
+  localparam logic [31:0] PRIORITY_RESET = 32'h0000_0006;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
   localparam logic [31:0] PRIORITY_MASK = 32'h0000_003F;
   localparam logic [31:0] PUSCH_CFG_MASK = 32'h0000_001F;
 
@@ -301,12 +303,17 @@ module udine_ulgb_tb;
 
   string test_name = "workload";
   string case_name = "";
+  string case_folder = "build/udine_ulgb_fix/src/tests/cases";
   int ready_mode = 0;
 
+  // runs of the fix revision's own cases, which read PRIORITY and REVISION in their own steps
+  bit directed = 1'b0;
+
   logic [31:0] counts [0:7];
   logic [63:0] slot_config [0:MAX_TABLES-1];
   logic [31:0] expected_status [0:6];
   logic [259:0] expected_beats [0:MAX_BEATS-1];
+  logic [7:0] symbol_plan [0:MAX_TABLES*SYMBOLS_PER_SLOT-1];
 
   int n_desc = 0;
   int n_words [0:4];
@@ -479,6 +486,45 @@ module udine_ulgb_tb;
     return $sformatf("beat %0d (slot %0d symbol %0d word %0d, PRB %0d)", index, slot, symbol, word, word / 3);
   endfunction
 
+  // plan.hex: two bits a channel in code order (1 kept, 2 dropped, 3 rejected), bit 6 PUSCH on two layers
+  function automatic string plan_text(input int index);
+    logic [7:0] plan;
+    string names [0:2];
+    string lists [1:3];
+    string text;
+    int counts [1:3];
+
+    plan = symbol_plan[index / WORDS_PER_SYMBOL];
+    names[0] = plan[6] ? "PUSCH on both layers" : "PUSCH";
+    names[1] = "PUCCH";
+    names[2] = "SRS";
+    for (int outcome = 1; outcome <= 3; outcome++) begin
+      lists[outcome] = "";
+      counts[outcome] = 0;
+    end
+    for (int channel = 2; channel >= 0; channel--) begin
+      for (int outcome = 1; outcome <= 3; outcome++) begin
+        if (plan[2*channel +: 2] == 2'(outcome)) begin
+          case (counts[outcome])
+            0: lists[outcome] = names[channel];
+            1: lists[outcome] = {names[channel], " and ", lists[outcome]};
+            default: lists[outcome] = {names[channel], ", ", lists[outcome]};
+          endcase
+          counts[outcome] = counts[outcome] + 1;
+        end
+      end
+    end
+
+    text = $sformatf("in this symbol the case keeps %s", counts[1] > 0 ? lists[1] : "no channel");
+    if (counts[2] > 0) begin
+      text = {text, " and drops ", lists[2]};
+    end
+    if (counts[3] > 0) begin
+      text = {text, ", and rejects ", lists[3]};
+    end
+    return text;
+  endfunction
+
   task automatic check_beat(input int index);
     logic [259:0] expected;
     logic [257:0] got;
@@ -499,8 +545,8 @@ module udine_ulgb_tb;
         end
       end
       layer = first_bit / 128;
-      fail($sformatf("%s: layer %0d RE %0d differs, got %h expected %h", beat_place(index), layer,
-                     (first_bit % 128) / 32, got[128*layer +: 128], expected[128*layer +: 128]));
+      fail($sformatf("%s: layer %0d RE %0d differs, got %h expected %h; %s", beat_place(index), layer,
+                     (first_bit % 128) / 32, got[128*layer +: 128], expected[128*layer +: 128], plan_text(index)));
     end
   endtask
 
@@ -733,7 +779,7 @@ module udine_ulgb_tb;
   endtask
 
   function automatic string case_file(input string name);
-    return {"tests/cases/", case_name, "/", name};
+    return {case_folder, "/", case_name, "/", name};
   endfunction
 
   task automatic require_file(input string path);
@@ -790,6 +836,14 @@ module udine_ulgb_tb;
     $readmemh(case_file("status.hex"), expected_status);
     require_file(case_file("ifft.hex"));
     $readmemh(case_file("ifft.hex"), expected_beats);
+    require_file(case_file("plan.hex"));
+    foreach (symbol_plan[i]) begin
+      symbol_plan[i] = '1;
+    end
+    $readmemh(case_file("plan.hex"), symbol_plan);
+    if ($isunknown(symbol_plan[n_slots*SYMBOLS_PER_SLOT - 1]) || symbol_plan[n_slots*SYMBOLS_PER_SLOT - 1] == '1) begin
+      fail("plan.hex is short or unreadable");
+    end
     for (int i = 0; i < n_slots; i++) begin
       if ($isunknown(slot_config[i]) || slot_config[i] == '1) begin
         fail($sformatf("config.hex has no line for slot %0d", i));
@@ -940,10 +994,19 @@ module udine_ulgb_tb;
 
   // registers, pass-through and reserved beats, from ring reset values
   task automatic check_ring_node();
+    logic [31:0] priority_value;
+
     ring_expect(ADDR_ID, ID_VALUE, "ID");
-    ring_expect(ADDR_PRIORITY, PRIORITY_RESET, "PRIORITY after reset");
+    ring_read(ADDR_PRIORITY, priority_value);
+    if (!directed) begin
+      if (priority_value !== PRIORITY_RESET) begin
+        fail($sformatf("PRIORITY after reset: register %02h reads %h, expected %h", ADDR_PRIORITY, priority_value,
+                       PRIORITY_RESET));
+      end
+      ring_expect(ADDR_REVISION, REVISION_VALUE, "REVISION");
+    end
     ring_expect(ADDR_PUSCH_CFG, 32'd0, "PUSCH_CFG after reset");
-    ring_expect(8'h09, 32'd0, "unused address");
+    ring_expect(8'h0A, 32'd0, "unused address");
     ring_expect(8'hFF, 32'd0, "unused address");
     ring_write(ADDR_ID, 32'h1234_5678, ID_VALUE, "write to ID");
     ring_write(8'h40, 32'hFFFF_FFFF, 32'd0, "write to an unused address");
@@ -958,7 +1021,7 @@ module udine_ulgb_tb;
                        ring_beat(OP_RESPONSE, 4'd5, ADDR_PRIORITY, 32'h0000_0030), "response beat");
     ring_expect_passed(ring_beat(OP_RESERVED, 4'd0, ADDR_PRIORITY, 32'h0000_0030),
                        ring_beat(OP_RESERVED, 4'd0, ADDR_PRIORITY, 32'h0000_0030), "reserved beat");
-    ring_expect(ADDR_PRIORITY, PRIORITY_RESET, "PRIORITY after beats for other nodes");
+    ring_expect(ADDR_PRIORITY, priority_value, "PRIORITY after beats for other nodes");
   endtask
 
   task automatic check_status_zero();
@@ -1169,6 +1232,133 @@ module udine_ulgb_tb;
     commit_idle("the core's request after a ring reset longer than the core's");
   endtask
 
+  // The ring has had no write since its reset, so the core's request after its reset copies the reset values.
+  task automatic run_on_reset_values();
+    if (slot_config[0] != {PRIORITY_RESET, 32'd0}) begin
+      fail($sformatf("bench: the %s case must run slot 0 on the reset configuration", test_name));
+    end
+    commit_idle("the core's request after reset");
+    note("slot 0 runs on the reset values, nothing committed");
+  endtask
+
+  // rst_n alone in symbol 5 of slot k - 2, table k held back as in core_reset, with nothing written to the ring
+  // since its reset. rst_n rises just ahead of a falling edge of ring_clk, so the read driven from that edge is
+  // sampled at the first rising edge after the core reset ends, while the core's request for the shadow crosses.
+  task automatic priority_after_core_reset(input int k);
+    logic [31:0] value;
+    int reads;
+
+    wait_beats((k - 2) * BEATS_PER_SLOT + 5 * WORDS_PER_SYMBOL + 400);
+    @(negedge clk);
+    rst_n = 1'b0;
+    reset_seen = 1'b1;
+    note($sformatf("core reset at %s", beat_place(next_beat)));
+    wait_cycles(3);
+    release_table(k);
+    @(posedge ring_clk);
+    #4.0;
+    @(negedge clk);
+    for (int s = 0; s < 5; s++) begin
+      sent_at_reset[s] = sent[s];
+    end
+    rst_n = 1'b1;
+    ring_read(ADDR_PRIORITY, value);
+    if (value !== PRIORITY_RESET) begin
+      fail($sformatf("PRIORITY in the first ring cycle after a core reset alone reads %h, expected the reset value %h",
+                     value, PRIORITY_RESET));
+    end
+    note($sformatf("PRIORITY %h in the first ring cycle after the core reset", value));
+    commit_idle("core reset");
+
+    reads = 0;
+    do begin
+      ring_read(ADDR_STAT_SYMBOLS, value);
+      reads = reads + 1;
+    end while (value != 32'd0 && reads < 20);
+    if (value != 32'd0) begin
+      fail($sformatf("core reset: STAT_SYMBOLS still reads %0d", value));
+    end
+  endtask
+
+  // ring_rst_n alone during slot k - 1, whose PRIORITY was written and committed. A write to PRIORITY sampled at
+  // the last edge in reset is ignored, and a read in the first cycle out of reset answers the reset value. Slot k
+  // runs on the reset values, committed without a write, so they reach the core through the shadow.
+  task automatic priority_after_ring_reset(input int k);
+    logic [45:0] beats [0:7];
+    logic [45:0] replies [0:7];
+    bit ok;
+
+    if (slot_config[k] != {PRIORITY_RESET, 32'd0} || slot_config[k - 1][63:32] == PRIORITY_RESET) begin
+      fail("bench: the priority_ring_reset case must run a written PRIORITY and then the reset configuration");
+    end
+    wait_beats((k - 1) * BEATS_PER_SLOT + 2 * WORDS_PER_SYMBOL + 300);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    note($sformatf("ring reset at %s", beat_place(next_beat)));
+    repeat (3) @(posedge ring_clk);
+
+    beats[0] = ring_beat(OP_WRITE, 4'd0, ADDR_PRIORITY, 32'h3F);
+    beats[1] = ring_beat(OP_READ, 4'd0, ADDR_PRIORITY, 32'd0);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    u_ring.burst(beats, 2, 1, replies, ok);
+    if (!ok || replies[1] !== ring_beat(OP_RESPONSE, 4'd0, ADDR_PRIORITY, PRIORITY_RESET)) begin
+      fail($sformatf("PRIORITY in the first ring cycle after a ring reset alone answered %h, expected %h (answered %0d)",
+                     replies[1], ring_beat(OP_RESPONSE, 4'd0, ADDR_PRIORITY, PRIORITY_RESET), ok));
+    end
+    note($sformatf("PRIORITY %h in the first ring cycle after the ring reset", replies[1][31:0]));
+    ring_expect(ADDR_PUSCH_CFG, 32'd0, "PUSCH_CFG after a ring reset alone");
+
+    commit($sformatf("commit of the reset values for slot %0d", k));
+    if (next_beat >= (k - 1) * BEATS_PER_SLOT + 11 * WORDS_PER_SYMBOL) begin
+      fail($sformatf("bench: the commit for slot %0d ended too late to keep table %0d on time", k, k));
+    end
+  endtask
+
+  // REVISION answers 1 to reads and to writes, which it ignores, also with a read in the ring cycle after a write.
+  // Addresses one bit away from it stay unused.
+  task automatic check_revision();
+    logic [45:0] beats [0:7];
+    logic [45:0] replies [0:7];
+    logic [31:0] priority_value;
+    logic [7:0] neighbours [0:5];
+    bit ok;
+
+    ring_expect(ADDR_REVISION, REVISION_VALUE, "REVISION");
+    ring_read(ADDR_PRIORITY, priority_value);
+
+    beats[0] = ring_beat(OP_WRITE, 4'd0, ADDR_REVISION, 32'hFFFF_FFFE);
+    beats[1] = ring_beat(OP_READ, 4'd0, ADDR_REVISION, 32'd0);
+    beats[2] = ring_beat(OP_WRITE, 4'd0, ADDR_REVISION, 32'd0);
+    beats[3] = ring_beat(OP_READ, 4'd0, ADDR_REVISION, 32'd0);
+    u_ring.burst(beats, 4, 0, replies, ok);
+    if (!ok) begin
+      fail("REVISION: a burst of writes and reads got no reply");
+    end
+    for (int i = 0; i < 4; i++) begin
+      if (replies[i] !== ring_beat(OP_RESPONSE, 4'd0, ADDR_REVISION, REVISION_VALUE)) begin
+        fail($sformatf("REVISION: beat %0d %h answered %h, expected %h", i, beats[i], replies[i],
+                       ring_beat(OP_RESPONSE, 4'd0, ADDR_REVISION, REVISION_VALUE)));
+      end
+    end
+    ring_write(ADDR_REVISION, 32'h5555_5555, REVISION_VALUE, "REVISION");
+    ring_expect(ADDR_REVISION, REVISION_VALUE, "REVISION read back after writes");
+    ring_expect(ADDR_PRIORITY, priority_value, "PRIORITY after writes to REVISION");
+    ring_expect(ADDR_ID, ID_VALUE, "ID after writes to REVISION");
+
+    neighbours[0] = 8'h0B;
+    neighbours[1] = 8'h0D;
+    neighbours[2] = 8'h19;
+    neighbours[3] = 8'h29;
+    neighbours[4] = 8'h49;
+    neighbours[5] = 8'h89;
+    foreach (neighbours[i]) begin
+      ring_write(neighbours[i], 32'hFFFF_FFFF, 32'd0, "write to an unused address next to REVISION");
+      ring_expect(neighbours[i], 32'd0, "unused address next to REVISION");
+    end
+    note("REVISION reads 1 and ignores writes");
+  endtask
+
   task automatic check_final_status();
     logic [31:0] value;
     logic [63:0] last_config;
@@ -1176,6 +1366,7 @@ module udine_ulgb_tb;
 
     last_config = slot_config[n_slots - 1];
     ring_expect(ADDR_ID, ID_VALUE, "ID at the end");
+    ring_expect(ADDR_REVISION, REVISION_VALUE, "REVISION at the end");
     ring_expect(ADDR_PRIORITY, last_config[63:32] & PRIORITY_MASK, "PRIORITY at the end");
     ring_expect(ADDR_PUSCH_CFG, last_config[31:0] & PUSCH_CFG_MASK, "PUSCH_CFG at the end");
     ring_expect(ADDR_COMMIT, 32'd0, "COMMIT at the end");
@@ -1247,12 +1438,21 @@ module udine_ulgb_tb;
         case_name = (seed == 1) ? "multi" : "mixed";
       "ring_reset":
         case_name = "mixed";
+      "overlap_reset_value", "overlap_equal_levels", "priority_core_reset", "priority_ring_reset": begin
+        case_name = test_name;
+        directed = 1'b1;
+      end
+      "revision": begin
+        case_name = "workload";
+        directed = 1'b1;
+      end
       default: begin
         case_name = "workload";
         fail($sformatf("unknown test %s", test_name));
       end
     endcase
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("case_dir=%s", case_folder));
     if (test_name == "backpressure") begin
       ready_mode = 1;
       gap_percent = 25;
@@ -1293,9 +1493,14 @@ module udine_ulgb_tb;
     release_ring_reset("start");
     check_ring_node();
     check_status_zero();
+    if (test_name == "revision") begin
+      check_revision();
+    end
 
     if (test_name == "ring_reset") begin
       core_before_ring();
+    end else if (test_name == "overlap_reset_value" || test_name == "priority_core_reset") begin
+      run_on_reset_values();
     end else begin
       write_config(slot_config[0], 1'b1, 1'b1);
       commit("first commit");
@@ -1306,7 +1511,9 @@ module udine_ulgb_tb;
       if (test_name == "ring_reset" && k == 2) begin
         ring_reset(k);
       end
-      if (slot_config[k] != slot_config[k - 1] || (test_name == "ring_reset" && k == 2)) begin
+      if (test_name == "priority_ring_reset" && k == 1) begin
+        priority_after_ring_reset(k);
+      end else if (slot_config[k] != slot_config[k - 1] || (test_name == "ring_reset" && k == 2)) begin
         change_config(k);
       end
       if (test_name == "late_table" && k == 2) begin
@@ -1316,6 +1523,9 @@ module udine_ulgb_tb;
       if (test_name == "core_reset" && k == 3) begin
         core_reset(k);
       end
+      if (test_name == "priority_core_reset" && k == 2) begin
+        priority_after_core_reset(k);
+      end
       release_table(k);
     end
 
