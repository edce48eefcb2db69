diff -ruN eco_a/designs/bb_hub.json eco_b/designs/bb_hub.json
--- a/designs/bb_hub.json
+++ b/designs/bb_hub.json
@@ -18,6 +18,7 @@
     "rtl/bb_frame.sv",
     "rtl/bb_log.sv",
     "rtl/bb_tx.sv",
+    "rtl/bb_corrected.sv",
     "rtl/bb_regs.sv",
     "rtl/bb_port.sv",
     "rtl/bb_lane_queue.sv",
diff -ruN eco_a/designs/bb_port.json eco_b/designs/bb_port.json
--- a/designs/bb_port.json
+++ b/designs/bb_port.json
@@ -18,6 +18,7 @@
     "rtl/bb_frame.sv",
     "rtl/bb_log.sv",
     "rtl/bb_tx.sv",
+    "rtl/bb_corrected.sv",
     "rtl/bb_regs.sv",
     "rtl/bb_port.sv"
   ],
diff -ruN eco_a/rtl/bb_corrected.sv eco_b/rtl/bb_corrected.sv
--- a/rtl/bb_corrected.sv
+++ b/rtl/bb_corrected.sv
@@ -0,0 +1,65 @@
+// Corrected word counter
+
+module bb_corrected
+  import bb_pkg::*;
+(
+  input  logic                                  clk,
+  input  logic                                  rst_n,
+  input  logic                                  counter_clear,
+
+  // Registered decode results
+  input  logic [NUM_HASH-1:0]                   result_valid,
+  input  logic [NUM_HASH-1:0][CHECK_BITS-1:0]   result_syndrome,
+  input  logic [NUM_HASH-1:0]                   result_uncorrectable,
+
+  // Registered request and read data
+  input  logic                                  request,
+  input  logic                                  request_write,
+  input  logic [9:0]                            request_addr,
+  input  logic [31:0]                           read_data_in,
+  output logic [31:0]                           read_data_out
+);
+
+  localparam logic [9:0] ADDR_CORRECTED = 10'h015;
+  localparam int INCREMENT_BITS = $clog2(NUM_HASH + 1);
+
+  logic [INCREMENT_BITS-1:0] increment;
+  logic [INCREMENT_BITS-1:0] increment_held;
+  logic [31:0]               count;
+  logic                      select;
+
+  // Count a word whose syndrome is one column of the code
+  always_comb begin
+    increment = '0;
+    for (int e = 0; e < NUM_HASH; e++) begin
+      if (result_valid[e] && result_syndrome[e] != '0 && !result_uncorrectable[e]) begin
+        increment = increment + 1'b1;
+      end
+    end
+  end
+
+  // Add one cycle after the word, as the other counters do
+  always_ff @(posedge clk) begin
+    if (!rst_n || counter_clear) begin
+      increment_held <= '0;
+      count <= '0;
+    end else begin
+      increment_held <= increment;
+      count <= count + 32'(increment_held);
+    end
+  end
+
+  // Select the register with the other reads
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      select <= 1'b0;
+    end else begin
+      select <= request && !request_write && request_addr == ADDR_CORRECTED;
+    end
+  end
+
+  // The value is gated with the reset as well, because it joins the read
+  // data after the other registers' reset gate.
+  assign read_data_out = read_data_in | ((rst_n && select) ? count : '0);
+
+endmodule
diff -ruN eco_a/rtl/bb_hub.f eco_b/rtl/bb_hub.f
--- a/rtl/bb_hub.f
+++ b/rtl/bb_hub.f
@@ -15,6 +15,7 @@
 rtl/bb_frame.sv
 rtl/bb_log.sv
 rtl/bb_tx.sv
+rtl/bb_corrected.sv
 rtl/bb_regs.sv
 rtl/bb_port.sv
 rtl/bb_lane_queue.sv
diff -ruN eco_a/rtl/bb_lookup.sv eco_b/rtl/bb_lookup.sv
--- a/rtl/bb_lookup.sv
+++ b/rtl/bb_lookup.sv
@@ -48,6 +48,11 @@
   output logic [NUM_HASH-1:0]                    misses,
   output logic [NUM_HASH-1:0]                    uncorrectables,
 
+  // Registered decode results
+  output logic [NUM_HASH-1:0]                    result_valid,
+  output logic [NUM_HASH-1:0][CHECK_BITS-1:0]    result_syndrome,
+  output logic [NUM_HASH-1:0]                    result_uncorrectable,
+
   // Round completion
   output logic                                   round_done,
   output logic [1:0]                             done_round,
@@ -87,11 +92,8 @@
   logic [NUM_HASH-1:0][WORD_BITS-1:0]   return_word;
   logic [NUM_HASH-1:0]                  return_waited;
 
-  logic [NUM_HASH-1:0]                  result_valid;
   logic [NUM_HASH-1:0][CORR_BITS-1:0]   result_correction;
   logic [NUM_HASH-1:0][TAG_BITS-1:0]    result_table_tag;
-  logic [NUM_HASH-1:0][CHECK_BITS-1:0]  result_syndrome;
-  logic [NUM_HASH-1:0]                  result_uncorrectable;
   logic [NUM_HASH-1:0]                  result_hit;
   logic [NUM_HASH-1:0]                  result_waited;
   logic [NUM_HASH-1:0][WINDOW_BITS-1:0] result_window;
diff -ruN eco_a/rtl/bb_port.f eco_b/rtl/bb_port.f
--- a/rtl/bb_port.f
+++ b/rtl/bb_port.f
@@ -15,5 +15,6 @@
 rtl/bb_frame.sv
 rtl/bb_log.sv
 rtl/bb_tx.sv
+rtl/bb_corrected.sv
 rtl/bb_regs.sv
 rtl/bb_port.sv
diff -ruN eco_a/rtl/bb_port.sv eco_b/rtl/bb_port.sv
--- a/rtl/bb_port.sv
+++ b/rtl/bb_port.sv
@@ -113,6 +113,9 @@
   logic [NUM_HASH-1:0]                    hits;
   logic [NUM_HASH-1:0]                    misses;
   logic [NUM_HASH-1:0]                    uncorrectables;
+  logic [NUM_HASH-1:0]                    result_valid;
+  logic [NUM_HASH-1:0][CHECK_BITS-1:0]    result_syndrome;
+  logic [NUM_HASH-1:0]                    result_uncorrectable;
   logic                                   round_done;
   logic [1:0]                             done_round;
   logic [SEQ_BITS-1:0]                    last_seq;
@@ -267,6 +270,9 @@
     .hits                 (hits),
     .misses               (misses),
     .uncorrectables       (uncorrectables),
+    .result_valid         (result_valid),
+    .result_syndrome      (result_syndrome),
+    .result_uncorrectable (result_uncorrectable),
     .round_done           (round_done),
     .done_round           (done_round),
     .last_seq             (last_seq),
@@ -359,6 +365,9 @@
     .hits                 (hits),
     .misses               (misses),
     .uncorrectables       (uncorrectables),
+    .result_valid         (result_valid),
+    .result_syndrome      (result_syndrome),
+    .result_uncorrectable (result_uncorrectable),
     .log_drop             (log_drop),
     .completed            (completed),
     .completed_qualifying (completed_qualifying),
diff -ruN eco_a/rtl/bb_regs.sv eco_b/rtl/bb_regs.sv
--- a/rtl/bb_regs.sv
+++ b/rtl/bb_regs.sv
@@ -44,6 +44,9 @@
   input  logic [NUM_HASH-1:0]                   hits,
   input  logic [NUM_HASH-1:0]                   misses,
   input  logic [NUM_HASH-1:0]                   uncorrectables,
+  input  logic [NUM_HASH-1:0]                   result_valid,
+  input  logic [NUM_HASH-1:0][CHECK_BITS-1:0]   result_syndrome,
+  input  logic [NUM_HASH-1:0]                   result_uncorrectable,
   input  logic [LOG_SOURCES-1:0]                log_drop,
   input  logic                                  completed,
   input  logic                                  completed_qualifying,
@@ -116,6 +119,7 @@
   logic [READS-1:0]         read_select;
   logic [31:0]              read_value [READS];
   logic [31:0]              read_data;
+  logic [31:0]              read_data_corrected;
   logic [31:0]              net_word;
   logic                     respond;
 
@@ -291,6 +295,21 @@
     end
   end
 
+  // Count corrected words and add CORRECTED to the read data
+  bb_corrected u_corrected (
+    .clk                  (clk),
+    .rst_n                (rst_n),
+    .counter_clear        (counter_clear),
+    .result_valid         (result_valid),
+    .result_syndrome      (result_syndrome),
+    .result_uncorrectable (result_uncorrectable),
+    .request              (request),
+    .request_write        (request_write),
+    .request_addr         (request_addr),
+    .read_data_in         (read_data),
+    .read_data_out        (read_data_corrected)
+  );
+
   // Answer each request once, a write in the cycle after it and a read one cycle later
   assign respond = (plain && request_write) || plain_read || net_refused || net_write || read_capture;
 
@@ -302,7 +321,7 @@
     end else begin
       cfg_ack <= respond;
       cfg_err <= net_refused;
-      cfg_rdata <= read_data;
+      cfg_rdata <= read_data_corrected;
     end
   end
 
