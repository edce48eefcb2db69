diff --git a/tb/bb_hub_tb.f b/tb/bb_hub_tb.f
index d2560da..0708f36 100644
--- a/tb/bb_hub_tb.f
+++ b/tb/bb_hub_tb.f
@@ -4,4 +4,6 @@ tb/bb_board_link.sv
 tb/bb_board_rx.sv
 tb/bb_apb_master.sv
 tb/bb_log_sink.sv
+tb/bb_port_monitor.sv
+tb/bb_port_bind.sv
 tb/bb_hub_tb.sv
diff --git a/tb/bb_hub_tb.sv b/tb/bb_hub_tb.sv
index 45ff164..8973a20 100644
--- a/tb/bb_hub_tb.sv
+++ b/tb/bb_hub_tb.sv
@@ -102,6 +102,7 @@ module bb_hub_tb;
   bb_random random;
   real apb_period_ns = 10.0;
   real watchdog_ns = 60000.0;
+  bit partition_pins;
 
   // Clocks
   initial begin
@@ -1288,6 +1289,9 @@ module bb_hub_tb;
       bench_error("the log merge was never seen with a port waiting while several others sent");
     end
     check_error_coverage();
+    if (hub_model.pin_checks) begin
+      void'(hub_model.pin_missing(1'b1));
+    end
   endtask
 
   // Every counter of a port against the model, with a note of the values that a read from a neighbouring address
@@ -1879,6 +1883,7 @@ module bb_hub_tb;
     finish_traffic(40);
     check_lane_rounds();
     clear_trials();
+    corrected_trials();
   endtask
 
   // Every output of network i on port i, so that the engines alternate from port to port
@@ -2330,6 +2335,156 @@ module bb_hub_tb;
     hub_model.frame_found(0, now_ns());
   endtask
 
+  //--------------------------------------------------------------------------
+  // The cycle rules of CORRECTED are checked at the partition ports by monitors that only make sim attaches. Wait
+  // 1 ns for them, because they attach from their own initial blocks.
+  task automatic check_partition_monitors();
+    int attached;
+    string missing;
+    #(1ns);
+    attached = bb_hub_model::pin_monitors();
+    if (!partition_pins && attached == 0) begin
+      note({"partition-pin checks of CORRECTED not run in this build, because the bench has no partition monitor ",
+            "(make sim runs them)"});
+      return;
+    end
+
+    // Require a monitor on every partition
+    missing = "";
+    for (int i = 0; i < NUM_PORTS; i++) begin
+      if (!bb_hub_model::pin_attached[i]) begin
+        missing = {missing, $sformatf(" %0d", i)};
+      end
+    end
+    if (attached != NUM_PORTS) begin
+      bench_fatal($sformatf("partition-pin checks need a monitor on every partition, %0d of %0d attached, none on ports%s",
+                            attached, NUM_PORTS, missing));
+      return;
+    end
+    hub_model.pin_checks = 1'b1;
+    note($sformatf("partition-pin checks of CORRECTED on, %0d monitors attached", attached));
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Counter clears and reads of CORRECTED swept across port 0's returns. A round returns two corrected words in its
+  // first and third return cycles and one in the other two, beside a clean word, a corrected miss and an
+  // uncorrectable word. A clear and a read follow each other every 85 ns on the 5 ns apb_clk. That is coprime with
+  // the 16 ns round, so 16 pairs start in every cycle of the round once.
+  localparam int CORRECTED_PAIRS = 16;
+  localparam real CORRECTED_SPACING_NS = 85.0;
+  localparam int CORRECTED_MISS = 40;
+  localparam int CORRECTED_DOUBLE = 48;
+  localparam int CORRECTED_KINDS = 4;
+  localparam int CORRECTED_CASES = 13;
+
+  bit corrected_stop;
+
+  task automatic corrected_trials();
+    real t_base;
+    int missing;
+    int fewest;
+
+    // Read every port's count of the directed rounds
+    for (int i = 0; i < NUM_PORTS; i++) begin
+      apb_check(port_address(i, REG_CORRECTED));
+    end
+
+    // Write corrected misses and uncorrectable words of both types
+    fast_apb(1'b1);
+    for (int type_bit = 0; type_bit < 2; type_bit++) begin
+      for (int k = 0; k < CORRECTED_KINDS; k++) begin
+        int first;
+        int second;
+        write_word(1024 * type_bit + layout_address(CORRECTED_MISS + k), 25'(random.next32()),
+                   layout_tag(CORRECTED_MISS + k) ^ 7'(random.range(1, 127)), 39'd1 << random.range(0, WORD_BITS - 1));
+        first = random.range(0, WORD_BITS - 1);
+        second = (first + random.range(1, WORD_BITS - 1)) % WORD_BITS;
+        write_word(1024 * type_bit + layout_address(CORRECTED_DOUBLE + k), 25'(random.next32()),
+                   layout_tag(CORRECTED_DOUBLE + k), (39'd1 << first) | (39'd1 << second));
+      end
+    end
+    apb_write(16'h0000 + HUB_ERRMASK_LO, 32'd0);
+    apb_write(16'h0000 + HUB_ERRMASK_HI, 32'd0);
+    current_mask = '0;
+    note("corrected words: clears and reads swept across port 0's returns");
+
+    // Start port 0's rounds
+    corrected_stop = 1'b0;
+    gen_busy[0] = 1'b1;
+    fork
+      begin
+        for (int r = 0; !corrected_stop; r++) begin
+          next_round(0, corrected_round(r));
+        end
+        gen_busy[0] = 1'b0;
+      end
+    join_none
+
+    // Sweep the pairs, each on time
+    @(negedge apb_clk);
+    t_base = now_ns() + 80.0;
+    for (int k = 0; k < CORRECTED_PAIRS; k++) begin
+      real t_pair;
+      t_pair = t_base + CORRECTED_SPACING_NS * real'(k) - 0.75 * apb_period_ns;
+      if (now_ns() > t_pair + 0.25 * apb_period_ns) begin
+        bench_error($sformatf("clear and read %0d due at %0.2f ns, previous read ended at %0.2f ns", k, t_pair,
+                              now_ns()));
+      end
+      wait_until(t_pair);
+      apb_write(port_address(0, REG_CTRL), 32'h5);
+      apb_check(port_address(0, REG_CORRECTED));
+    end
+    corrected_stop = 1'b1;
+    fast_apb(1'b0);
+    wait_boards_idle(8'h01);
+    finish_traffic(40);
+    check_counters(0);
+    check_state(0, 1'b1);
+
+    // Every case must have occurred at the partition's ports
+    if (!hub_model.pin_checks) begin
+      return;
+    end
+    missing = hub_model.pin_missing(1'b1);
+    fewest = hub_model.pin_pairs;
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int place = 0; place < 3; place++) begin
+        for (int words = 1; words <= 2; words++) begin
+          if (hub_model.pin_meets[kind][place][words] < fewest) begin
+            fewest = hub_model.pin_meets[kind][place][words];
+          end
+        end
+      end
+    end
+    $display("FIGURE corrected_cases %0d", CORRECTED_CASES - missing);
+    $display("FIGURE corrected_fewest %0d", fewest);
+    if (missing > 0) begin
+      bench_error($sformatf("%0d of %0d cases of corrected words meeting a clear or a read never occurred", missing,
+                            CORRECTED_CASES));
+    end
+  endtask
+
+  // Slot m of a round is the return cycle of lookups 2m (lane 0) and 2m + 1 (lane 1). The lone corrected word of
+  // slots 1 and 3 moves between the lanes from round to round.
+  function automatic logic [95:0] corrected_round(int r);
+    int values [8];
+    int lone;
+    logic [95:0] events;
+    lone = r % 2;
+    values[0] = random.range(1, SINGLES);
+    values[1] = random.range(1, SINGLES);
+    values[2 + lone] = random.range(1, SINGLES);
+    values[3 - lone] = 0;
+    values[4 + lone] = CORRECTED_MISS + random.range(0, CORRECTED_KINDS - 1);
+    values[5 - lone] = random.range(1, SINGLES);
+    values[6 + lone] = CORRECTED_MISS + random.range(0, CORRECTED_KINDS - 1);
+    values[7 - lone] = CORRECTED_DOUBLE + random.range(0, CORRECTED_KINDS - 1);
+    for (int j = 0; j < 8; j++) begin
+      events[12 * j +: 12] = events_to(j, values[j]);
+    end
+    return events;
+  endfunction
+
   //--------------------------------------------------------------------------
   // Core resets that fall during table writes to one word, at offsets across the transfer and the core_clk period.
   // The neighbours of the word are the words that a write with some of its address bits reset would reach.
@@ -3100,6 +3255,10 @@ module bb_hub_tb;
     u_log.random = new(64'(seed) + 64'd1000);
     hub_model = new();
     hub_model.core_period_ns = core_period_ns;
+    partition_pins = $test$plusargs("partition_pins");
+    fork
+      check_partition_monitors();
+    join_none
     void'($value$plusargs("trace=%d", hub_model.trace_port));
     void'($value$plusargs("error_limit=%d", error_limit));
     u_apb.trace = $test$plusargs("trace_apb");
diff --git a/tb/bb_model.sv b/tb/bb_model.sv
index 3212985..e85beb3 100644
--- a/tb/bb_model.sv
+++ b/tb/bb_model.sv
@@ -15,7 +15,8 @@ package bb_model_pkg;
   localparam int CNT_CRC_ERR = 6;
   localparam int CNT_FRAME_ERR = 7;
   localparam int CNT_LAT_ROUNDS = 8;
-  localparam int COUNTERS = 9;
+  localparam int CNT_CORRECTED = 9;
+  localparam int COUNTERS = 10;
 
   // Port register offsets
   localparam int REG_CTRL = 'h000;
@@ -23,6 +24,7 @@ package bb_model_pkg;
   localparam int REG_LAT_MAX = 'h028;
   localparam int REG_LOG_DROP = 'h030;
   localparam int REG_LAST_SEQ = 'h050;
+  localparam int REG_CORRECTED = 'h054;
   localparam int REG_FRAME = 'h060;
   localparam int REG_BRANCH = 'h080;
   localparam int REG_NET = 'h400;
@@ -64,6 +66,7 @@ package bb_model_pkg;
       CNT_LOST: return 'h01C;
       CNT_CRC_ERR: return 'h020;
       CNT_FRAME_ERR: return 'h024;
+      CNT_CORRECTED: return REG_CORRECTED;
       default: return 'h02C;
     endcase
   endfunction
@@ -78,6 +81,7 @@ package bb_model_pkg;
       CNT_LOST: return "LOST";
       CNT_CRC_ERR: return "CRC_ERR";
       CNT_FRAME_ERR: return "FRAME_ERR";
+      CNT_CORRECTED: return "CORRECTED";
       default: return "LAT_ROUNDS";
     endcase
   endfunction
@@ -144,6 +148,13 @@ package bb_model_pkg;
     return 1'b0;
   endfunction
 
+  // A word whose syndrome equals one column of the code, data or check bit
+  function automatic bit word_corrected(logic [38:0] word);
+    logic [31:0] data;
+    logic [6:0] syndrome;
+    return correct_word(word, data, syndrome) && syndrome != 0;
+  endfunction
+
   // Hash network output for one window
   function automatic logic [16:0] hash_window(logic [23:0] window, logic [29:0] taps [17]);
     logic [16:0] result;
@@ -248,6 +259,12 @@ package bb_model_pkg;
     bit value;
   endclass
 
+  // A read of CORRECTED as the partition's ports saw it
+  class bb_pin_read;
+    logic [31:0] expected;
+    int late;
+  endclass
+
   class bb_port_model;
     // Framing
     bit seeking = 1;
@@ -295,9 +312,23 @@ package bb_model_pkg;
     int unsigned records_seen;
     int race_order;
 
+    // Corrected words at the partition's ports: totals since core reset at the end of this cycle and the two
+    // before, the total at the last counter_clear, and the reads still to be answered on the APB side
+    longint unsigned pin_total [3];
+    int pin_words [3];
+    longint unsigned pin_base;
+    bit pin_cleared;
+    bb_pin_read pin_reads [$];
+
     function new();
       records_seen = 0;
       race_order = 0;
+      foreach (pin_total[k]) begin
+        pin_total[k] = 0;
+        pin_words[k] = 0;
+      end
+      pin_base = 0;
+      pin_cleared = 1'b0;
       foreach (counters[c]) begin
         counters[c] = new();
       end
@@ -645,6 +676,133 @@ package bb_model_pkg;
       end
     endfunction
 
+    //------------------------------------------------------------------------
+    // CORRECTED at the partition's ports, cycle by cycle. A counter_clear whose request reaches the partition in
+    // cycle c takes the words of cycle c and before with it. A read whose request arrives in cycle r returns the
+    // words up to cycle r - 2.
+    int pin_pairs;
+
+    // Monitors attach at time 0, possibly before the bench builds the model, so the roll is kept in the class.
+    // The cycle-exact checks run only when the bench turns pin_checks on.
+    static bit pin_attached [NUM_PORTS];
+    bit pin_checks;
+
+    static function void pin_attach(int port);
+      if (pin_attached[port]) begin
+        bench_fatal($sformatf("two partition monitors attached to port %0d", port));
+      end
+      pin_attached[port] = 1'b1;
+    endfunction
+
+    static function int pin_monitors();
+      int total;
+      total = 0;
+      foreach (pin_attached[i]) begin
+        total += int'(pin_attached[i]);
+      end
+      return total;
+    endfunction
+
+    // Cases by request (clear, read), by cycle (c - 1, c, c + 1 or r - 2, r - 1, r) and by corrected words then
+    int pin_meets [2][3][3];
+
+    function void pin_reset(int port);
+      bb_port_model s;
+      s = ports[port];
+      foreach (s.pin_total[k]) begin
+        s.pin_total[k] = 0;
+        s.pin_words[k] = 0;
+      end
+      s.pin_base = 0;
+      s.pin_cleared = 1'b0;
+      s.pin_reads.delete();
+    endfunction
+
+    // One core cycle of a port: the corrected words on lkr_, and a clear or a CORRECTED read on cfg_
+    function void pin_cycle(int port, int words, bit clear, bit read);
+      bb_port_model s;
+      s = ports[port];
+      s.pin_total[2] = s.pin_total[1];
+      s.pin_total[1] = s.pin_total[0];
+      s.pin_total[0] = s.pin_total[0] + longint'(words);
+      s.pin_words[2] = s.pin_words[1];
+      s.pin_words[1] = s.pin_words[0];
+      s.pin_words[0] = words;
+      if (words == 2) begin
+        pin_pairs++;
+      end
+
+      // Words in the cycle after a clear
+      if (s.pin_cleared) begin
+        pin_meets[0][2][words]++;
+        s.pin_cleared = 1'b0;
+      end
+
+      if (clear) begin
+        pin_meets[0][0][s.pin_words[1]]++;
+        pin_meets[0][1][words]++;
+        s.pin_base = s.pin_total[0];
+        s.pin_cleared = 1'b1;
+      end
+
+      if (read) begin
+        bb_pin_read item;
+        item = new();
+        item.expected = (s.pin_total[2] > s.pin_base) ? 32'(s.pin_total[2] - s.pin_base) : 32'd0;
+        item.late = s.pin_words[1] + words;
+        pin_meets[1][0][s.pin_words[2]]++;
+        pin_meets[1][1][s.pin_words[1]]++;
+        pin_meets[1][2][words]++;
+        s.pin_reads.push_back(item);
+      end
+    endfunction
+
+    // The APB read that ended answers the latest request that reached the partition
+    function void check_corrected_read(int port, logic [31:0] data);
+      bb_port_model s;
+      bb_pin_read item;
+      s = ports[port];
+      if (s.pin_reads.size() == 0) begin
+        bench_error($sformatf("port %0d CORRECTED read %0d, yet no read of it reached the partition", port, data));
+        return;
+      end
+      item = s.pin_reads[$];
+      s.pin_reads.delete();
+      if (data !== item.expected) begin
+        bench_error($sformatf("port %0d CORRECTED is %0d, expected %0d at the partition, %0d more in cycles r - 1 and r",
+                              port, data, item.expected, item.late));
+      end
+    endfunction
+
+    // Cases seen at the partitions, and the required ones that never occurred
+    function int pin_missing(bit print_cases);
+      string names [2];
+      int missing;
+      names[0] = "counter_clear in cycle c meets corrected words in c - 1, c, c + 1";
+      names[1] = "CORRECTED read in cycle r meets corrected words in r - 2, r - 1, r";
+      missing = (pin_pairs == 0) ? 1 : 0;
+      if (print_cases) begin
+        note($sformatf("corrected words at the partitions: %0d cycles with two", pin_pairs));
+      end
+      for (int kind = 0; kind < 2; kind++) begin
+        string text;
+        text = "";
+        for (int place = 0; place < 3; place++) begin
+          for (int words = 1; words <= 2; words++) begin
+            text = {text, $sformatf(" %0d", pin_meets[kind][place][words])};
+            if (pin_meets[kind][place][words] == 0) begin
+              missing++;
+            end
+          end
+        end
+        if (print_cases) begin
+          note($sformatf("%s, one and two words in each:%s", names[kind], text));
+        end
+      end
+      return missing;
+    endfunction
+    //------------------------------------------------------------------------
+
     // Frame history
     function void push_state(int port, real t_early, real t_late, bit optional);
       bb_port_model s;
@@ -738,6 +896,9 @@ package bb_model_pkg;
         if (outcome != OUTCOME_HIT || correction != 0) begin
           return 1'b0;
         end
+        if (word_corrected(table_word[{j % 2, hash[9:0]}])) begin
+          return 1'b0;
+        end
       end
       return 1'b1;
     endfunction
@@ -1019,6 +1180,9 @@ package bb_model_pkg;
             push_expect(s.sources[j % NUM_HASH], item);
           end
         endcase
+        if (word_corrected(table_word[address])) begin
+          count(port, CNT_CORRECTED, t_last + 5.0, t_last + done_late_ns, 1'b0);
+        end
       end
       count(port, CNT_ROUNDS_DONE, t_last + 5.0, t_last + done_late_ns, 1'b0);
       count(port, CNT_LAT_ROUNDS, t_last + 5.0, t_last + done_late_ns, !firm_round(s, seq));
@@ -1072,6 +1236,9 @@ package bb_model_pkg;
 
     // Table write racing lookups of its word
     function void race_start(int address, logic [38:0] word, real t0);
+      if (word_corrected(word) != word_corrected(table_word[address])) begin
+        bench_fatal("a table write races a lookup whose word would change between corrected and not");
+      end
       race_active = 1'b1;
       race_count++;
       race_address = address;
@@ -1587,6 +1754,9 @@ package bb_model_pkg;
         bench_error($sformatf("port %0d register %03h reads %08h", port, offset, data));
         return 1'b1;
       end
+      if (offset == REG_CORRECTED && pin_checks) begin
+        check_corrected_read(port, data);
+      end
       for (int c = 0; c < COUNTERS; c++) begin
         if (offset == counter_offset(c)) begin
           check_counter(port, c, data, t0, t1);
diff --git a/tb/bb_port_bind.sv b/tb/bb_port_bind.sv
new file mode 100644
index 0000000..eb7fe07
--- /dev/null
+++ b/tb/bb_port_bind.sv
@@ -0,0 +1,12 @@
+// Partition monitor binding
+
+bind bb_port bb_port_monitor u_port_monitor (
+  .core_clk   (core_clk),
+  .core_rst_n (core_rst_n),
+  .lkr_valid  (lkr_valid),
+  .lkr_data   (lkr_data),
+  .cfg_req    (cfg_req),
+  .cfg_write  (cfg_write),
+  .cfg_addr   (cfg_addr),
+  .cfg_wdata  (cfg_wdata)
+);
diff --git a/tb/bb_port_monitor.sv b/tb/bb_port_monitor.sv
new file mode 100644
index 0000000..0c25c91
--- /dev/null
+++ b/tb/bb_port_monitor.sv
@@ -0,0 +1,70 @@
+// Partition port monitor
+
+module bb_port_monitor
+  import bb_pkg::*;
+(
+  input logic core_clk,
+  input logic core_rst_n,
+  input logic [NUM_HASH-1:0] lkr_valid,
+  input logic [WORD_BITS * NUM_HASH - 1:0] lkr_data,
+  input logic cfg_req,
+  input logic cfg_write,
+  input logic [9:0] cfg_addr,
+  input logic [31:0] cfg_wdata
+);
+
+  import bb_bench_pkg::*;
+  import bb_model_pkg::*;
+
+  int port = -1;
+
+  // Take the port number from the partition's instance name, u_port0 to u_port7. The monitor is attached to every
+  // instance of the partition and has no other way to learn which one it watches.
+  initial begin
+    string path;
+    string name;
+    int found;
+    path = $sformatf("%m");
+    found = 0;
+    name = "";
+    for (int k = 0; k <= path.len(); k++) begin
+      if (k == path.len() || path[k] == ".") begin
+        if (name.len() == 7 && name.substr(0, 5) == "u_port" && name[6] >= "0" && name[6] <= "7") begin
+          port = name[6] - "0";
+          found++;
+        end
+        name = "";
+      end else begin
+        name = {name, string'(path[k])};
+      end
+    end
+    if (found != 1) begin
+      port = -1;
+      bench_fatal($sformatf("partition monitor at %s is not in exactly one instance u_port0 to u_port7", path));
+    end
+    bb_hub_model::pin_attach(port);
+  end
+
+  // Sample on the falling edge, half a cycle after the top's registers drive the ports
+  always @(negedge core_clk) begin
+    int words;
+    bit clear;
+    bit read;
+    if (hub_model != null && port >= 0) begin
+      words = 0;
+      for (int lane = 0; lane < NUM_HASH; lane++) begin
+        if (lkr_valid[lane] === 1'b1 && word_corrected(lkr_data[WORD_BITS * lane +: WORD_BITS])) begin
+          words++;
+        end
+      end
+      clear = cfg_req === 1'b1 && cfg_write === 1'b1 && cfg_addr === 10'd0 && cfg_wdata[2] === 1'b1;
+      read = cfg_req === 1'b1 && cfg_write === 1'b0 && cfg_addr === 10'(REG_CORRECTED / 4);
+      if (core_rst_n !== 1'b1) begin
+        hub_model.pin_reset(port);
+      end else begin
+        hub_model.pin_cycle(port, words, clear, read);
+      end
+    end
+  end
+
+endmodule
