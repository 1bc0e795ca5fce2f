diff --git a/tb/udine_ulgb_tb.sv b/tb/udine_ulgb_tb.sv
index 0d51709..a3d22e8 100644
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
 
@@ -321,6 +323,7 @@ module udine_ulgb_tb;
   string test_name = "workload";
   int reset_offset_ps = 350;
   string case_name = "";
+  string case_folder = "build/udine_ulgb_fix/src/tests/cases";
   int ready_mode = 0;
 
   logic [31:0] counts [0:7];
@@ -332,6 +335,7 @@ module udine_ulgb_tb;
   logic [159:0] window_words [0:2*MAX_TABLES];
   int begun_table = -1;
   logic [259:0] expected_beats [0:MAX_BEATS-1];
+  logic [7:0] symbol_plan [0:MAX_TABLES*SYMBOLS_PER_SLOT-1];
 
   int n_desc = 0;
   int n_words [0:4];
@@ -511,6 +515,45 @@ module udine_ulgb_tb;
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
@@ -531,8 +574,8 @@ module udine_ulgb_tb;
         end
       end
       layer = first_bit / 128;
-      fail($sformatf("%s: layer %0d RE %0d differs, got %h expected %h", beat_place(index), layer,
-                     (first_bit % 128) / 32, got[128*layer +: 128], expected[128*layer +: 128]));
+      fail($sformatf("%s: layer %0d RE %0d differs, got %h expected %h; %s", beat_place(index), layer,
+                     (first_bit % 128) / 32, got[128*layer +: 128], expected[128*layer +: 128], plan_text(index)));
     end
   endtask
 
@@ -731,6 +774,38 @@ module udine_ulgb_tb;
     end
   endtask
 
+  // The runs that carry a check of the fix revision hold back the verdict on their earlier reads of PRIORITY's
+  // reset value and of REVISION until that check has run, so that on a block without the fix each run fails
+  // first on its own check.
+  bit hold_reset_reads = 1'b0;
+  string held_failure = "";
+
+  task automatic expect_reset_value(input logic [7:0] address, input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    string message;
+
+    ring_read(address, value);
+    if (value !== expected) begin
+      message = $sformatf("%s: register %02h reads %h, expected %h", what, address, value, expected);
+      if (!hold_reset_reads) begin
+        fail(message);
+      end else if (held_failure == "") begin
+        held_failure = message;
+      end
+    end
+  endtask
+
+  task automatic judge_reset_reads();
+    string message;
+
+    hold_reset_reads = 1'b0;
+    message = held_failure;
+    held_failure = "";
+    if (message != "") begin
+      fail(message);
+    end
+  endtask
+
   task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] expected,
                             input string what);
     logic [31:0] value;
@@ -803,7 +878,7 @@ module udine_ulgb_tb;
   endtask
 
   function automatic string case_file(input string name);
-    return {"tests/cases/", case_name, "/", name};
+    return {case_folder, "/", case_name, "/", name};
   endfunction
 
   task automatic require_file(input string path);
@@ -872,6 +947,14 @@ module udine_ulgb_tb;
         fail($sformatf("window.hex has no line %0d", i));
       end
     end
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
@@ -1062,9 +1145,10 @@ module udine_ulgb_tb;
   // registers, pass-through and reserved beats, from ring reset values
   task automatic check_ring_node();
     ring_expect(ADDR_ID, ID_VALUE, "ID");
-    ring_expect(ADDR_PRIORITY, PRIORITY_RESET, "PRIORITY after reset");
+    expect_reset_value(ADDR_PRIORITY, PRIORITY_RESET, "PRIORITY after reset");
+    expect_reset_value(ADDR_REVISION, REVISION_VALUE, "REVISION");
     ring_expect(ADDR_PUSCH_CFG, 32'd0, "PUSCH_CFG after reset");
-    ring_expect(8'h09, 32'd0, "unused address");
+    ring_expect(8'h0A, 32'd0, "unused address");
     ring_expect(8'hFF, 32'd0, "unused address");
     ring_write(ADDR_ID, 32'h1234_5678, ID_VALUE, "write to ID");
     ring_write(8'h40, 32'hFFFF_FFFF, 32'd0, "write to an unused address");
@@ -1079,7 +1163,7 @@ module udine_ulgb_tb;
                        ring_beat(OP_RESPONSE, 4'd5, ADDR_PRIORITY, 32'h0000_0030), "response beat");
     ring_expect_passed(ring_beat(OP_RESERVED, 4'd0, ADDR_PRIORITY, 32'h0000_0030),
                        ring_beat(OP_RESERVED, 4'd0, ADDR_PRIORITY, 32'h0000_0030), "reserved beat");
-    ring_expect(ADDR_PRIORITY, PRIORITY_RESET, "PRIORITY after beats for other nodes");
+    expect_reset_value(ADDR_PRIORITY, PRIORITY_RESET, "PRIORITY after beats for other nodes");
   endtask
 
   task automatic check_status_zero();
@@ -1129,8 +1213,9 @@ module udine_ulgb_tb;
   endfunction
 
   // A change for slot k is committed once the core has begun slot k - 1, and table k waits for the
-  // acknowledgement, so the change lands at the start of slot k and nowhere else.
-  task automatic change_config(input int k);
+  // acknowledgement, so the change lands at the start of slot k and nowhere else. Without write_registers the
+  // commit sends what the working registers already hold.
+  task automatic change_config(input int k, input bit write_registers = 1'b1);
     int started;
 
     if (test_name == "config_split") begin
@@ -1145,7 +1230,7 @@ module udine_ulgb_tb;
       note($sformatf("PUSCH_CFG of slot %0d written in slot %0d", k, k - 1));
     end else begin
       wait_beats((k - 1) * BEATS_PER_SLOT + 1);
-      write_config(slot_config[k], 1'b1, 1'b1);
+      write_config(slot_config[k], write_registers, write_registers);
     end
     commit($sformatf("commit for slot %0d", k));
     started = next_beat;
@@ -1268,10 +1353,15 @@ module udine_ulgb_tb;
   endtask
 
   // ring_rst_n alone during slot k - 2, after the commit for slot k - 1 has reached the core. Nothing is committed
-  // again before slot k - 1 begins, so that slot shows whether the core kept that commit. The change for slot k,
-  // made after the reset, shows that a new commit works.
+  // again before slot k - 1 begins, so that slot shows whether the core kept that commit. PRIORITY, written for
+  // slot k - 1, must read its reset value in the first ring cycle out of reset, so the read of ID that the other
+  // releases make there comes one cycle later. Slot k is committed without a write, so it runs on the working
+  // registers' reset values, and the written change for slot k + 1 shows that writes work again.
   task automatic ring_reset(input int k);
+    logic [45:0] beats [0:7];
+    logic [45:0] replies [0:7];
     logic [31:0] value;
+    bit ok;
 
     wait_beats((k - 2) * BEATS_PER_SLOT + 2 * WORDS_PER_SYMBOL + 300);
     @(negedge ring_clk);
@@ -1281,12 +1371,34 @@ module udine_ulgb_tb;
     @(negedge ring_clk);
     u_ring.drive(ring_beat(OP_WRITE, 4'd0, ADDR_PRIORITY, 32'h3F), 1'b0);
     repeat (3) @(posedge ring_clk);
-    release_ring_reset("ring reset");
+
+    beats[0] = ring_beat(OP_WRITE, 4'd0, ADDR_PRIORITY, 32'h3F);
+    beats[1] = ring_beat(OP_READ, 4'd0, ADDR_PRIORITY, 32'd0);
+    beats[2] = ring_beat(OP_READ, 4'd0, ADDR_ID, 32'd0);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    u_ring.burst(beats, 3, 1, replies, ok);
+    if (!ok || replies[1] !== ring_beat(OP_RESPONSE, 4'd0, ADDR_PRIORITY, PRIORITY_RESET)) begin
+      fail($sformatf("PRIORITY in the first ring cycle after a ring reset alone answered %h, expected %h (answered %0d)",
+                     replies[1], ring_beat(OP_RESPONSE, 4'd0, ADDR_PRIORITY, PRIORITY_RESET), ok));
+    end
+    if (replies[2] !== ring_beat(OP_RESPONSE, 4'd0, ADDR_ID, ID_VALUE)) begin
+      fail($sformatf("ring reset: read of ID in the second cycle after ring reset answered %h", replies[2]));
+    end
+    note($sformatf("PRIORITY %h in the first ring cycle after the ring reset", replies[1][31:0]));
+    judge_reset_reads();
     ring_expect(ADDR_PRIORITY, PRIORITY_RESET, "PRIORITY after ring reset");
     ring_expect(ADDR_PUSCH_CFG, 32'd0, "PUSCH_CFG after ring reset");
     ring_expect(ADDR_COMMIT, 32'd0, "COMMIT after ring reset");
     ring_read(ADDR_STAT_SYMBOLS, value);
     note($sformatf("STAT_SYMBOLS %0d after ring reset", value));
+
+    if (slot_config[k] != {PRIORITY_RESET, 32'd0} || k + 1 >= n_tables || slot_config[k + 1] == slot_config[k]) begin
+      fail($sformatf("bench: the %s case must run slot %0d on the reset configuration and slot %0d on another",
+                     test_name, k, k + 1));
+    end
+    change_config(k, 1'b0);
+    note($sformatf("slot %0d committed after the ring reset with nothing written", k));
   endtask
 
   // Both resets together after a decoy configuration has reached the core, and the ring released RING_HOLD_CYCLES
@@ -1320,7 +1432,7 @@ module udine_ulgb_tb;
     end
 
     release_ring_reset("ring released after the core");
-    ring_expect(ADDR_PRIORITY, PRIORITY_RESET, "PRIORITY after a ring reset longer than the core's");
+    expect_reset_value(ADDR_PRIORITY, PRIORITY_RESET, "PRIORITY after a ring reset longer than the core's");
     ring_expect(ADDR_PUSCH_CFG, 32'd0, "PUSCH_CFG after a ring reset longer than the core's");
     commit_idle("the core's request after a ring reset longer than the core's");
   endtask
@@ -1674,6 +1786,93 @@ module udine_ulgb_tb;
                                     : "offering every table"));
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
+  // rst_n alone before any commit, with nothing written to the ring since its reset and the sources held back, so
+  // that no word is lost. rst_n rises just ahead of a falling edge of ring_clk, so the read driven from that edge
+  // is sampled at the first rising edge after the core reset ends, while the core's request for the shadow
+  // crosses. Slot 0 then runs on what that request copied.
+  task automatic priority_after_core_reset();
+    logic [31:0] value;
+
+    @(negedge clk);
+    rst_n = 1'b0;
+    reset_seen = 1'b1;
+    note("core reset before any commit");
+    wait_cycles(3);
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
+    commit_idle("core reset before any commit");
+    judge_reset_reads();
+    stream_limit = MAX_WORDS;
+  endtask
+
+  // REVISION answers 1 to reads and to writes, which it ignores, also to a read in the ring cycle after a write.
+  // Addresses one bit away from it stay unused.
+  task automatic check_revision();
+    logic [45:0] beats [0:7];
+    logic [45:0] replies [0:7];
+    string steps [0:3];
+    logic [31:0] priority_value;
+    logic [7:0] neighbours [0:5];
+    bit ok;
+
+    ring_read(ADDR_PRIORITY, priority_value);
+
+    beats[0] = ring_beat(OP_WRITE, 4'd0, ADDR_REVISION, 32'hFFFF_FFFE);
+    beats[1] = ring_beat(OP_READ, 4'd0, ADDR_REVISION, 32'd0);
+    beats[2] = ring_beat(OP_WRITE, 4'd0, ADDR_REVISION, 32'd0);
+    beats[3] = ring_beat(OP_READ, 4'd0, ADDR_REVISION, 32'd0);
+    steps[0] = "write of fffffffe";
+    steps[1] = "read in the ring cycle after it";
+    steps[2] = "write of 00000000";
+    steps[3] = "read in the ring cycle after it";
+    u_ring.burst(beats, 4, 0, replies, ok);
+    if (!ok) begin
+      fail("REVISION: a burst of writes and reads got no reply");
+    end
+    for (int i = 0; i < 4; i++) begin
+      if (replies[i] !== ring_beat(OP_RESPONSE, 4'd0, ADDR_REVISION, REVISION_VALUE)) begin
+        fail($sformatf("REVISION: the %s answered %h, expected %h", steps[i], replies[i],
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
@@ -1682,6 +1881,7 @@ module udine_ulgb_tb;
 
     last_config = slot_config[n_slots - 1];
     ring_expect(ADDR_ID, ID_VALUE, "ID at the end");
+    ring_expect(ADDR_REVISION, REVISION_VALUE, "REVISION at the end");
     ring_expect(ADDR_PRIORITY, last_config[63:32] & PRIORITY_MASK, "PRIORITY at the end");
     ring_expect(ADDR_PUSCH_CFG, last_config[31:0] & PUSCH_CFG_MASK, "PUSCH_CFG at the end");
     ring_expect(ADDR_COMMIT, 32'd0, "COMMIT at the end");
@@ -1755,7 +1955,7 @@ module udine_ulgb_tb;
       "backpressure":
         case_name = (seed == 1) ? "multi" : "mixed";
       "ring_reset":
-        case_name = "mixed";
+        case_name = "ring_reset";
       "resync":
         case_name = "lost_table_10";
       "resync_reset":
@@ -1774,6 +1974,7 @@ module udine_ulgb_tb;
       end
     endcase
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("case_dir=%s", case_folder));
     if (test_name == "backpressure") begin
       ready_mode = 1;
       gap_percent = 25;
@@ -1785,6 +1986,10 @@ module udine_ulgb_tb;
     if (test_name == "hopping" || test_name == "mixed" || test_name == "backpressure") begin
       scramble_user = 1'b1;
     end
+    // runs with a check of the fix revision: REVISION, the overlap table at the reset value and at equal levels,
+    // PRIORITY after a core reset alone and after a ring reset alone
+    hold_reset_reads = (test_name == "workload" || test_name == "hopping" || test_name == "config_split"
+                        || test_name == "core_reset" || test_name == "ring_reset");
     $display("test %s, case %s, seed %0d, clk period %0.3f ns, source gaps %0d%%, random tuser[4:1] %0d", test_name,
              case_name, seed, period_ns, gap_percent, scramble_user);
 
@@ -1817,7 +2022,8 @@ module udine_ulgb_tb;
     end
 
     // Both resets fall just after time 0, so that flops with an asynchronous clear see an edge. The sources offer
-    // words from the fourth cycle on, in reset too, and in the ring reset run from its second core reset on.
+    // words from the fourth cycle on, in reset too, and in the ring reset and core reset runs from their second
+    // core reset on.
     #0.1;
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
@@ -1832,7 +2038,7 @@ module udine_ulgb_tb;
            ring_out_valid}));
     end
     wait_cycles(4);
-    if (test_name != "ring_reset") begin
+    if (test_name != "ring_reset" && test_name != "core_reset") begin
       stream_limit = MAX_WORDS;
     end
     wait_cycles(8);
@@ -1842,22 +2048,32 @@ module udine_ulgb_tb;
     release_ring_reset("start");
     check_ring_node();
     check_status_zero();
+    if (test_name == "core_reset") begin
+      priority_after_core_reset();
+    end
 
     if (test_name == "ring_reset") begin
       core_before_ring();
+    end else if (test_name == "hopping" || test_name == "core_reset") begin
+      run_on_reset_values();
     end else begin
       write_config(slot_config[0], 1'b1, 1'b1);
       commit("first commit");
     end
     release_table(0);
 
+    // while the workload's slot streams, so that the run keeps its length and activity
+    if (test_name == "workload") begin
+      check_revision();
+      judge_reset_reads();
+    end
+
     for (int k = 1; k < n_tables; k++) begin
       if (test_name == "ring_reset" && k == 2) begin
         ring_reset(k);
-      end
-      if (test_name == "shadow_reset" && slot_config[k] != slot_config[k - 1] && !shadow_reset_armed) begin
+      end else if (test_name == "shadow_reset" && slot_config[k] != slot_config[k - 1] && !shadow_reset_armed) begin
         commit_into_ring_reset(k);
-      end else if (slot_config[k] != slot_config[k - 1] || (test_name == "ring_reset" && k == 2)) begin
+      end else if (slot_config[k] != slot_config[k - 1]) begin
         change_config(k);
       end
       if (test_name == "late_table" && k == 2) begin
@@ -1885,6 +2101,7 @@ module udine_ulgb_tb;
 
     wait_beats(n_beats);
     wait_cycles(TAIL_CYCLES);
+    judge_reset_reads();
     if (measure_fill) begin
       report_fill_cycles();
     end
