diff -ruN a/rtl/cc_bank_pipeline.sv b/rtl/cc_bank_pipeline.sv
--- a/rtl/cc_bank_pipeline.sv
+++ b/rtl/cc_bank_pipeline.sv
@@ -11,6 +11,7 @@
   input  logic        sweep_valid,
   input  logic [8:0]  sweep_address,
   output logic        increment_write,
+  output logic        saturated_increment,
   output logic [31:0] read_data
 );
 
@@ -138,6 +139,17 @@
 
   assign increment_write = update_increment;
 
+  // Flag an increment that found its half at 65535
+  // The flag takes the increment enables, not the word, so that the write
+  // data path gains one gate load and no compare of its own.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_increment <= 1'b0;
+    end else begin
+      saturated_increment <= update_increment && !add_clean && !add_merged;
+    end
+  end
+
   // Check that lane and sweep never meet in one bank
   assert property (@(posedge clk) disable iff (!rst_n) !(accept && sweep_valid));
 
diff -ruN a/rtl/cc_ring_node.sv b/rtl/cc_ring_node.sv
--- a/rtl/cc_ring_node.sv
+++ b/rtl/cc_ring_node.sv
@@ -9,15 +9,15 @@
   input  logic        ring_upd,
   output logic        ring_sdo,
   input  logic        status_request,
-  input  logic [31:0] status_hold,
+  input  logic [47:0] status_hold,
   output logic        status_acknowledge
 );
 
   logic        request_sync;
   logic        load_copy;
   logic        copy_clk;
-  logic [31:0] status_copy;
-  logic [31:0] shift_register;
+  logic [47:0] status_copy;
+  logic [47:0] shift_register;
 
   // Synchronise the request
   sync_2ff u_request_sync (
@@ -61,7 +61,7 @@
     end else if (ring_upd) begin
       shift_register <= status_copy;
     end else if (ring_shift) begin
-      shift_register <= {ring_sdi, shift_register[31:1]};
+      shift_register <= {ring_sdi, shift_register[47:1]};
     end
   end
 
diff -ruN a/rtl/cc_saturation_count.sv b/rtl/cc_saturation_count.sv
--- a/rtl/cc_saturation_count.sv
+++ b/rtl/cc_saturation_count.sv
@@ -0,0 +1,105 @@
+// Saturated increments per view
+
+module cc_saturation_count (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic [7:0]  saturated_increment,
+  input  logic        view,
+  input  logic        release_now,
+  output logic [15:0] saturated_total
+);
+
+  logic [2:0]  flagged [2];
+  logic [2:0]  count_low [2];
+  logic [12:0] count_high [2];
+  logic        carry [2];
+  logic [3:0]  low_sum [2];
+  logic        high_full [2];
+  logic        saturated [2];
+  logic [15:0] total [2];
+  logic [1:0]  release_delay;
+  logic        released;
+
+  // Register each set's number of flags where they arrive
+  // Set A holds banks 0 to 3 and set B banks 4 to 7, as the view tag selects.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flagged[0] <= '0;
+      flagged[1] <= '0;
+    end else begin
+      for (int set = 0; set < 2; set++) begin
+        flagged[set] <= 3'(saturated_increment[4 * set]) + 3'(saturated_increment[4 * set + 1])
+                      + 3'(saturated_increment[4 * set + 2]) + 3'(saturated_increment[4 * set + 3]);
+      end
+    end
+  end
+
+  // Add the flags to the low three bits of each set's count, and the carry of
+  // that sum to the high bits one edge later
+  // The count is high * 8 + low + carry * 8. It saturates at 65535 once the
+  // high bits are all ones and a carry is pending or arrives, and then holds.
+  always_comb begin
+    for (int set = 0; set < 2; set++) begin
+      low_sum[set] = 4'(count_low[set]) + 4'(flagged[set]);
+      high_full[set] = &count_high[set];
+      saturated[set] = high_full[set] && (carry[set] || low_sum[set][3]);
+      total[set] = (high_full[set] && carry[set]) ? 16'hffff : {count_high[set] + 13'(carry[set]), count_low[set]};
+    end
+  end
+
+  // Take the release two edges late, when the old set's last flag has reached
+  // its high bits
+  // The view tag selects the new set from the release until the next readout
+  // ends, so the old set is still the one it does not select.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      release_delay <= '0;
+    end else begin
+      release_delay <= {release_delay[0], release_now};
+    end
+  end
+
+  assign released = !view;
+
+  // Clear the released set's count, and keep counting the other
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int set = 0; set < 2; set++) begin
+        count_low[set] <= '0;
+        count_high[set] <= '0;
+        carry[set] <= 1'b0;
+      end
+    end else begin
+      for (int set = 0; set < 2; set++) begin
+        if (release_delay[1] && released == 1'(set)) begin
+          count_low[set] <= '0;
+          count_high[set] <= '0;
+          carry[set] <= 1'b0;
+        end else if (saturated[set]) begin
+          count_low[set] <= 3'd7;
+          carry[set] <= 1'b0;
+        end else begin
+          count_low[set] <= low_sum[set][2:0];
+          count_high[set] <= count_high[set] + 13'(carry[set]);
+          carry[set] <= low_sum[set][3];
+        end
+      end
+    end
+  end
+
+  // Load the released view's total
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_total <= '0;
+    end else if (release_delay[1]) begin
+      saturated_total <= total[released];
+    end
+  end
+
+  // Check that the two banks of one lane never flag at one edge
+  for (genvar lane = 0; lane < 4; lane++) begin : lane_check
+    assert property (@(posedge clk) disable iff (!rst_n)
+      !(saturated_increment[lane] && saturated_increment[lane + 4]));
+  end
+
+endmodule
diff -ruN a/rtl/cc_status_hold.sv b/rtl/cc_status_hold.sv
--- a/rtl/cc_status_hold.sv
+++ b/rtl/cc_status_hold.sv
@@ -4,10 +4,10 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
-  input  logic [31:0] status,
+  input  logic [47:0] status,
   input  logic        status_acknowledge,
   output logic        status_request,
-  output logic [31:0] status_hold
+  output logic [47:0] status_hold
 );
 
   logic acknowledge_sync;
diff -ruN a/rtl/count_core.f b/rtl/count_core.f
--- a/rtl/count_core.f
+++ b/rtl/count_core.f
@@ -8,4 +8,5 @@
 rtl/cc_output_fifo.sv
 rtl/cc_status_hold.sv
 rtl/cc_ring_node.sv
+rtl/cc_saturation_count.sv
 rtl/count_core.sv
diff -ruN a/rtl/count_core.sv b/rtl/count_core.sv
--- a/rtl/count_core.sv
+++ b/rtl/count_core.sv
@@ -43,6 +43,8 @@
   logic [8:0]  sweep_address;
   logic        sweep_done;
   logic [7:0]  increment_write;
+  logic [7:0]  saturated_increment;
+  logic [15:0] saturated_total;
   logic [31:0] read_data [8];
   logic        word_valid;
   logic        word_last;
@@ -52,7 +54,7 @@
   logic [15:0] dropped_count;
   logic        status_request;
   logic        status_acknowledge;
-  logic [31:0] status_hold;
+  logic [47:0] status_hold;
 
   // Synchronise the resets
   reset_sync u_core_reset (
@@ -187,100 +189,108 @@
 
   // Count view tag 0 in set A
   cc_bank_pipeline #(.TAG(1'b0)) u_bank_a0 (
-    .clk             (clk),
-    .rst_n           (clk_domain_rst_n),
-    .scan_en         (scan_en),
-    .lane_valid      (lane_valid[0]),
-    .lane_entry      (lane_entry[0]),
-    .sweep_valid     (sweep_valid[0]),
-    .sweep_address   (sweep_address),
-    .increment_write (increment_write[0]),
-    .read_data       (read_data[0])
+    .clk                 (clk),
+    .rst_n               (clk_domain_rst_n),
+    .scan_en             (scan_en),
+    .lane_valid          (lane_valid[0]),
+    .lane_entry          (lane_entry[0]),
+    .sweep_valid         (sweep_valid[0]),
+    .sweep_address       (sweep_address),
+    .increment_write     (increment_write[0]),
+    .saturated_increment (saturated_increment[0]),
+    .read_data           (read_data[0])
   );
 
   cc_bank_pipeline #(.TAG(1'b0)) u_bank_a1 (
-    .clk             (clk),
-    .rst_n           (clk_domain_rst_n),
-    .scan_en         (scan_en),
-    .lane_valid      (lane_valid[1]),
-    .lane_entry      (lane_entry[1]),
-    .sweep_valid     (sweep_valid[1]),
-    .sweep_address   (sweep_address),
-    .increment_write (increment_write[1]),
-    .read_data       (read_data[1])
+    .clk                 (clk),
+    .rst_n               (clk_domain_rst_n),
+    .scan_en             (scan_en),
+    .lane_valid          (lane_valid[1]),
+    .lane_entry          (lane_entry[1]),
+    .sweep_valid         (sweep_valid[1]),
+    .sweep_address       (sweep_address),
+    .increment_write     (increment_write[1]),
+    .saturated_increment (saturated_increment[1]),
+    .read_data           (read_data[1])
   );
 
   cc_bank_pipeline #(.TAG(1'b0)) u_bank_a2 (
-    .clk             (clk),
-    .rst_n           (clk_domain_rst_n),
-    .scan_en         (scan_en),
-    .lane_valid      (lane_valid[2]),
-    .lane_entry      (lane_entry[2]),
-    .sweep_valid     (sweep_valid[2]),
-    .sweep_address   (sweep_address),
-    .increment_write (increment_write[2]),
-    .read_data       (read_data[2])
+    .clk                 (clk),
+    .rst_n               (clk_domain_rst_n),
+    .scan_en             (scan_en),
+    .lane_valid          (lane_valid[2]),
+    .lane_entry          (lane_entry[2]),
+    .sweep_valid         (sweep_valid[2]),
+    .sweep_address       (sweep_address),
+    .increment_write     (increment_write[2]),
+    .saturated_increment (saturated_increment[2]),
+    .read_data           (read_data[2])
   );
 
   cc_bank_pipeline #(.TAG(1'b0)) u_bank_a3 (
-    .clk             (clk),
-    .rst_n           (clk_domain_rst_n),
-    .scan_en         (scan_en),
-    .lane_valid      (lane_valid[3]),
-    .lane_entry      (lane_entry[3]),
-    .sweep_valid     (sweep_valid[3]),
-    .sweep_address   (sweep_address),
-    .increment_write (increment_write[3]),
-    .read_data       (read_data[3])
+    .clk                 (clk),
+    .rst_n               (clk_domain_rst_n),
+    .scan_en             (scan_en),
+    .lane_valid          (lane_valid[3]),
+    .lane_entry          (lane_entry[3]),
+    .sweep_valid         (sweep_valid[3]),
+    .sweep_address       (sweep_address),
+    .increment_write     (increment_write[3]),
+    .saturated_increment (saturated_increment[3]),
+    .read_data           (read_data[3])
   );
 
   // Count view tag 1 in set B
   cc_bank_pipeline #(.TAG(1'b1)) u_bank_b0 (
-    .clk             (clk),
-    .rst_n           (clk_domain_rst_n),
-    .scan_en         (scan_en),
-    .lane_valid      (lane_valid[0]),
-    .lane_entry      (lane_entry[0]),
-    .sweep_valid     (sweep_valid[4]),
-    .sweep_address   (sweep_address),
-    .increment_write (increment_write[4]),
-    .read_data       (read_data[4])
+    .clk                 (clk),
+    .rst_n               (clk_domain_rst_n),
+    .scan_en             (scan_en),
+    .lane_valid          (lane_valid[0]),
+    .lane_entry          (lane_entry[0]),
+    .sweep_valid         (sweep_valid[4]),
+    .sweep_address       (sweep_address),
+    .increment_write     (increment_write[4]),
+    .saturated_increment (saturated_increment[4]),
+    .read_data           (read_data[4])
   );
 
   cc_bank_pipeline #(.TAG(1'b1)) u_bank_b1 (
-    .clk             (clk),
-    .rst_n           (clk_domain_rst_n),
-    .scan_en         (scan_en),
-    .lane_valid      (lane_valid[1]),
-    .lane_entry      (lane_entry[1]),
-    .sweep_valid     (sweep_valid[5]),
-    .sweep_address   (sweep_address),
-    .increment_write (increment_write[5]),
-    .read_data       (read_data[5])
+    .clk                 (clk),
+    .rst_n               (clk_domain_rst_n),
+    .scan_en             (scan_en),
+    .lane_valid          (lane_valid[1]),
+    .lane_entry          (lane_entry[1]),
+    .sweep_valid         (sweep_valid[5]),
+    .sweep_address       (sweep_address),
+    .increment_write     (increment_write[5]),
+    .saturated_increment (saturated_increment[5]),
+    .read_data           (read_data[5])
   );
 
   cc_bank_pipeline #(.TAG(1'b1)) u_bank_b2 (
-    .clk             (clk),
-    .rst_n           (clk_domain_rst_n),
-    .scan_en         (scan_en),
-    .lane_valid      (lane_valid[2]),
-    .lane_entry      (lane_entry[2]),
-    .sweep_valid     (sweep_valid[6]),
-    .sweep_address   (sweep_address),
-    .increment_write (increment_write[6]),
-    .read_data       (read_data[6])
+    .clk                 (clk),
+    .rst_n               (clk_domain_rst_n),
+    .scan_en             (scan_en),
+    .lane_valid          (lane_valid[2]),
+    .lane_entry          (lane_entry[2]),
+    .sweep_valid         (sweep_valid[6]),
+    .sweep_address       (sweep_address),
+    .increment_write     (increment_write[6]),
+    .saturated_increment (saturated_increment[6]),
+    .read_data           (read_data[6])
   );
 
   cc_bank_pipeline #(.TAG(1'b1)) u_bank_b3 (
-    .clk             (clk),
-    .rst_n           (clk_domain_rst_n),
-    .scan_en         (scan_en),
-    .lane_valid      (lane_valid[3]),
-    .lane_entry      (lane_entry[3]),
-    .sweep_valid     (sweep_valid[7]),
-    .sweep_address   (sweep_address),
-    .increment_write (increment_write[7]),
-    .read_data       (read_data[7])
+    .clk                 (clk),
+    .rst_n               (clk_domain_rst_n),
+    .scan_en             (scan_en),
+    .lane_valid          (lane_valid[3]),
+    .lane_entry          (lane_entry[3]),
+    .sweep_valid         (sweep_valid[7]),
+    .sweep_address       (sweep_address),
+    .increment_write     (increment_write[7]),
+    .saturated_increment (saturated_increment[7]),
+    .read_data           (read_data[7])
   );
 
   // Count increment writes per set
@@ -335,12 +345,22 @@
     .pop       (word_taken)
   );
 
+  // Count the increments lost to saturation in each view
+  cc_saturation_count u_saturation_count (
+    .clk                 (clk),
+    .rst_n               (clk_domain_rst_n),
+    .saturated_increment (saturated_increment),
+    .view                (view),
+    .release_now         (release_now),
+    .saturated_total     (saturated_total)
+  );
+
   // Pass the status to the ring node
   cc_status_hold u_status_hold (
     .clk                (clk),
     .rst_n              (clk_domain_rst_n),
     .scan_en            (scan_en),
-    .status             ({view_count, dropped_count}),
+    .status             ({saturated_total, view_count, dropped_count}),
     .status_acknowledge (status_acknowledge),
     .status_request     (status_request),
     .status_hold        (status_hold)
diff -ruN a/tb/cc_model.sv b/tb/cc_model.sv
--- a/tb/cc_model.sv
+++ b/tb/cc_model.sv
@@ -21,12 +21,13 @@
   // Ring layout
   localparam int CONFIG_BITS = 163;
   localparam int NODE_BITS = 195;
-  localparam int TOP_NODE_BITS = 32;
+  localparam int TOP_NODE_BITS = 48;
   localparam int RING_BITS = TOP_NODE_BITS + PARTITIONS * NODE_BITS;
   localparam int LENGTH_LSB = 96;
   localparam int BINMAP_LSB = 99;
   localparam int LOST_LSB = 163;
   localparam int DISCARDED_LSB = 179;
+  localparam int SATURATED_LSB = 32;
 
   // Pipeline distances in clk edges
   localparam int DECISION_TO_PENDING = 3;
@@ -210,6 +211,7 @@
     int events [PARTITIONS];
     int view_cycles;
     int boundary_margin;
+    int saturated;
   endclass
 
   class cc_model;
@@ -267,6 +269,10 @@
     int view_counter;
     int dropped_counter;
 
+    // Increments lost to saturation, per set and for the last released view
+    int saturated_count [2];
+    int saturated_field;
+
     // Expected counts per set
     int count [2][WORDS][2];
     int count_low [2][WORDS][2];
@@ -372,6 +378,7 @@
       view_start_edge = 0;
       view_counter = 0;
       dropped_counter = 0;
+      saturated_field = 0;
       readouts.delete();
     endfunction
 
@@ -385,6 +392,7 @@
         end
       for (int p = 0; p < PARTITIONS; p++)
         set_events[t][p] = 0;
+      saturated_count[t] = 0;
     endfunction
 
     function bit in_clear(int k);
@@ -609,6 +617,8 @@
         expected.events[p] = set_events[old_tag][p];
       expected.view_cycles = last_view_cycles;
       expected.boundary_margin = last_boundary_margin;
+      saturated_field = saturated_count[old_tag];
+      expected.saturated = saturated_field;
       clear_set(old_tag);
       last_voq_edge[old_tag] = -1;
       readouts.push_back(expected);
@@ -744,6 +754,8 @@
         int t = write.entry.tag;
         int w = word_of(write.entry.channel, write.entry.bin);
         int h = write.entry.bin & 1;
+        if (count[t][w][h] == COUNT_MAX)
+          saturated_count[t] = saturate(saturated_count[t] + 1);
         count[t][w][h] = saturate(count[t][w][h] + 1);
         count_high[t][w][h] = saturate(count_high[t][w][h] + 1);
         if (write.entry.allowance == 0)
diff -ruN a/tb/count_core_tb.sv b/tb/count_core_tb.sv
--- a/tb/count_core_tb.sv
+++ b/tb/count_core_tb.sv
@@ -530,6 +530,7 @@
   function automatic void ring_update_effect();
     logic [15:0] top_low = 16'(model.dropped_counter);
     logic [15:0] top_high = 16'(model.view_counter);
+    logic [15:0] top_saturated = 16'(model.saturated_field);
     for (int p = 0; p < PARTITIONS; p++) begin
       int base = node_base(p);
       logic [15:0] lost = 16'(model.lost_counter[p]);
@@ -546,8 +547,10 @@
     for (int i = 0; i < 16; i++) begin
       ring_image[PARTITIONS * NODE_BITS + i] = top_low[i];
       ring_image[PARTITIONS * NODE_BITS + 16 + i] = top_high[i];
+      ring_image[PARTITIONS * NODE_BITS + SATURATED_LSB + i] = top_saturated[i];
       ring_known[PARTITIONS * NODE_BITS + i] = ring_status_check;
       ring_known[PARTITIONS * NODE_BITS + 16 + i] = ring_status_check;
+      ring_known[PARTITIONS * NODE_BITS + SATURATED_LSB + i] = ring_status_check;
     end
     if (ring_core_released)
       transfer_flag = 1;
@@ -627,8 +630,10 @@
       ring_queue_shift(stream[j]);
   endfunction
 
-  // Status fields: lost and discarded of each partition, then dropped triggers and views
-  localparam int STATUS_FIELDS = 2 * PARTITIONS + 2;
+  // Status fields: lost and discarded of each partition, then dropped triggers, views and
+  // saturated increments
+  localparam int STATUS_FIELDS = 2 * PARTITIONS + 3;
+  localparam int SATURATED_FIELD = 2 * PARTITIONS + 2;
 
   typedef int status_t [STATUS_FIELDS];
 
@@ -646,6 +651,7 @@
       end
       seen[2 * PARTITIONS] |= int'(ring_reads[PARTITIONS * NODE_BITS + i]) << i;
       seen[2 * PARTITIONS + 1] |= int'(ring_reads[PARTITIONS * NODE_BITS + 16 + i]) << i;
+      seen[SATURATED_FIELD] |= int'(ring_reads[PARTITIONS * NODE_BITS + SATURATED_LSB + i]) << i;
     end
   endfunction
 
@@ -656,6 +662,7 @@
     end
     fields[2 * PARTITIONS] = model.dropped_counter;
     fields[2 * PARTITIONS + 1] = model.view_counter;
+    fields[SATURATED_FIELD] = model.saturated_field;
   endfunction
 
   function automatic string status_text(status_t fields);
@@ -665,6 +672,7 @@
     text = {text, ", discarded"};
     for (int p = 0; p < PARTITIONS; p++)
       text = $sformatf("%s %0d", text, fields[2 * p + 1]);
+    text = $sformatf("%s, saturated %0d", text, fields[SATURATED_FIELD]);
     return text;
   endfunction
 
@@ -788,12 +796,12 @@
       decode_status(seen);
       bits_after = compared["ring read-back bits"];
       failed_after = mismatched["ring read-back bits"];
-      $display("[edge %0d] ring status read (%s): dropped %0d, views %0d, lost %0d %0d %0d %0d, discarded %0d %0d %0d %0d (model: %0d, %0d, lost %0d %0d %0d %0d, discarded %0d %0d %0d %0d)",
+      $display("[edge %0d] ring status read (%s): dropped %0d, views %0d, lost %0d %0d %0d %0d, discarded %0d %0d %0d %0d, saturated %0d (model: %0d, %0d, lost %0d %0d %0d %0d, discarded %0d %0d %0d %0d, saturated %0d)",
                current_edge, label, seen[8], seen[9], seen[0], seen[2], seen[4], seen[6], seen[1], seen[3], seen[5], seen[7],
-               model.dropped_counter, model.view_counter,
+               seen[SATURATED_FIELD], model.dropped_counter, model.view_counter,
                model.lost_counter[0], model.lost_counter[1], model.lost_counter[2], model.lost_counter[3],
                model.discarded_counter[0], model.discarded_counter[1], model.discarded_counter[2],
-               model.discarded_counter[3]);
+               model.discarded_counter[3], model.saturated_field);
       status_seen = seen;
       check("ring status read", bits_after - bits_before >= RING_BITS && failed_after == failed_before,
             $sformatf("%s: %0d bits compared, %0d mismatches", label, bits_after - bits_before, failed_after - failed_before));
@@ -1601,7 +1609,9 @@
     // Counter saturation on hot channels, with ring resets during the long view
     task test_saturation();
       localparam int TRIALS = 10;
-      localparam int HOT_SAMPLES = 65560;
+      // Each hot word loses every sample past 65535, so 32769 more samples take the two words
+      // together past the saturated-increment field's limit
+      localparam int HOT_SAMPLES = COUNT_MAX + (COUNT_MAX + 1) / 2 + 1;
       config_word_t image [2][PARTITIONS];
       int slots [$];
       int hot_clean;
@@ -1612,8 +1622,10 @@
       real offset [TRIALS];
   
       int h0;
+      int hot_samples;
+      int hot_lost;
       int readout_number;
-      watchdog_ns = 2.0 * clk_half * 110000.0;
+      watchdog_ns = 2.0 * clk_half * 150000.0;
       require("readout words");
       require("readout start edge");
       require("directed expectations");
@@ -1621,6 +1633,7 @@
       require("ring status read");
       require("ring reset during a transfer");
       require("ring access after ring_rst_n");
+      require("saturated field");
       hot_clean = place(0, 1, 3);
       hot_merged = place(1, 6, 8);
       hot_neighbour = place(1, 6, 9);
@@ -1662,6 +1675,7 @@
               $display("[edge %0d] hot channels: %0d samples driven", current_edge, n - h0 + 1);
             n++;
           end
+          hot_samples = n - h0;
           hot_done = 1;
         end
       join_none
@@ -1765,6 +1779,14 @@
       expect_word(readout_number, hot_merged, 2, 0, 65535, "merged counter saturated");
       check("directed expectations", channel_total(readout_number, hot_neighbour) == 0, "neighbour of the hot channel counted");
 
+      // Saturated-increment field at its limit
+      hot_lost = 2 * (hot_samples - COUNT_MAX);
+      $display("[edge %0d] hot channels: %0d samples each, %0d increments lost in all", current_edge, hot_samples,
+               hot_lost);
+      check("saturated field", hot_lost > COUNT_MAX,
+            $sformatf("%0d increments lost, not enough to reach the limit", hot_lost));
+      check_saturated_field("view past the field's limit", COUNT_MAX);
+
       // Which image each ring reset left in the core
       for (int i = 0; i < TRIALS; i++)
         for (int p = 2; p < PARTITIONS; p++) begin
@@ -1802,6 +1824,8 @@
         end_view(readout_number);
         expect_word(readout_number, hot_clean, 1, 20, 0, "increments after the saturated readout");
         expect_word(readout_number, hot_merged, 2, 0, 20, "increments after the saturated readout");
+        if (v == 0)
+          check_saturated_field("view without loss after the field's limit", 0);
       end
       ring_read_status("after the saturation view");
     endtask
@@ -2776,6 +2800,381 @@
       ring_read_status("after the scan shift");
     endtask
 
+    // Hot word of each lane, one partition per lane: clean level 1 in lanes 0 and 1, merged
+    // level 2 in lanes 2 and 3
+    function int lane_channel(int lane);
+      return place(lane, lane, 3 + 2 * lane);
+    endfunction
+
+    function void add_lane_hit(int sample, int lane);
+      if (lane < 2)
+        add_hit(sample, lane_channel(lane), 2);
+      else begin
+        add_hit(sample, lane_channel(lane), 3);
+        add_hit(sample, lane_channel(lane) + 1, 1);
+      end
+    endfunction
+
+    function void expect_lane(int readout_number, int lane, int count, string what);
+      if (lane < 2)
+        expect_word(readout_number, lane_channel(lane), 1, count, 0, what);
+      else
+        expect_word(readout_number, lane_channel(lane), 2, 0, count, what);
+    endfunction
+
+    // Drive the hot word of one lane on consecutive samples
+    task drive_lane(int lane, int first, int samples);
+      $display("[edge %0d] hot word of lane %0d from edge %0d, %0d increments", current_edge, lane, first, samples);
+      for (int n = first; n < first + samples; n++) begin
+        wait_until_edge(n - 2);
+        add_lane_hit(n, lane);
+        if ((n - first) % 16384 == 16383)
+          $display("[edge %0d] hot lane: %0d samples driven", current_edge, n - first + 1);
+      end
+      wait_until_edge(first + samples + 16);
+    endtask
+
+    // Read the field over the ring and compare it with the model and a count worked out here
+    task check_saturated_field(string label, int expected);
+      ring_read_status(label);
+      check("saturated field", status_seen[SATURATED_FIELD] == expected && model.saturated_field == expected,
+            $sformatf("%s: field read %0d, model %0d, expected %0d", label, status_seen[SATURATED_FIELD],
+                      model.saturated_field, expected));
+    endtask
+
+    // Length 1 everywhere, and in each partition one setting that the length test shows
+    function void field_image(output config_word_t words [PARTITIONS]);
+      for (int p = 0; p < PARTITIONS; p++)
+        words[p] = with_length(default_config(), 1);
+      words[0] = with_mask(words[0], LOCAL_CHANNELS - 1, 1);
+      words[1] = with_entry(words[1], binmap_index(0, 0, 0), 1, 6);
+      words[2] = with_mask(words[2], 0, 1);
+      words[3] = with_entry(words[3], binmap_index(0, 0, 1), 0, 0);
+    endfunction
+
+    // Ring length found as a host finds it, then a configuration of that length
+    task field_ring_length(output config_word_t words [PARTITIONS]);
+      int found = -1;
+      int readout_number;
+      int s;
+
+      // Count the shifts until a single 1 reaches ring_sdo, with no update
+      ring_wait();
+      ring_reads.delete();
+      ring_recording = 1;
+      ring_queue_shift(1);
+      for (int i = 0; i < 1024; i++)
+        ring_queue_shift(0);
+      ring_wait();
+      ring_recording = 0;
+      foreach (ring_reads[j])
+        if (found < 0 && ring_reads[j])
+          found = j;
+      check("ring length", found == RING_BITS,
+            $sformatf("the single 1 reached ring_sdo after %0d shifts, expected %0d", found, RING_BITS));
+      $display("[edge %0d] ring length search: the single 1 reached ring_sdo after %0d shifts", current_edge, found);
+
+      // Write a configuration of that length and count traffic under it
+      field_image(words);
+      ring_write(words);
+      s = current_edge + 10;
+      add_hit(s, place(0, 7, 11), 2);
+      add_hit(s + 10, place(1, 3, 4), 1);
+      add_hit(s + 20, place(2, 0, 0), 4);
+      add_hit(s + 30, place(3, 6, 6), 2);
+      for (int p = 0; p < PARTITIONS; p++) begin
+        add_hit(s + 40, place(p, 6, 1), 3);
+        add_hit(s + 41, place(p, 6, 1), 3);
+      end
+      wait_until_edge(s + 60);
+      end_view(readout_number);
+      check("configuration at the ring length", channel_total(readout_number, place(0, 7, 11)) == 0 &&
+            channel_total(readout_number, place(2, 0, 0)) == 0, "a masked channel of partition 0 or 2 was counted");
+      expect_word(readout_number, place(1, 3, 4), 3, 1, 0, "clean level 0 mapped to bin 6 in partition 1");
+      check("configuration at the ring length", channel_total(readout_number, place(3, 6, 6)) == 0 &&
+            model.discarded_counter[3] == 1, "clean level 1 not discarded in partition 3");
+      for (int p = 0; p < PARTITIONS; p++)
+        expect_word(readout_number, place(p, 6, 1), 2, 2, 0, "length 1, equal codes one sample apart");
+    endtask
+
+    // ring_rst_n alone, once with the update at ring_clk edge 3 and once at edge 8
+    task field_ring_reset(int expected);
+      status_t seen;
+      status_t held;
+      status_t zero;
+      real update_time;
+      real release_time;
+      int edge_number;
+      for (int f = 0; f < STATUS_FIELDS; f++)
+        zero[f] = 0;
+      for (int i = 0; i < 2; i++) begin
+        ring_wait();
+        wait_ring(24);
+        model_status(held);
+        #(real'(random.below(1000)) * clk_half / 500.0);
+        ring_rst_n = 1'b0;
+        #(200.0);
+        @(negedge ring_clk);
+        #1;
+        ring_rst_n = 1'b1;
+        release_time = $realtime;
+        ring_ops.delete();
+        ring_queue_idle((i == 0) ? 1 : 6);
+        status_read_now(update_time, seen);
+        edge_number = ring_edge_after(release_time, update_time);
+        if (i == 0)
+          check("saturated field after resets", edge_number == 3 && status_within(seen, zero, zero) &&
+                held[SATURATED_FIELD] == expected,
+                $sformatf("ring_rst_n alone, update at ring_clk edge %0d: %s, before the reset %s", edge_number,
+                          status_text(seen), status_text(held)));
+        else
+          check("saturated field after resets", edge_number == 8 && status_within(seen, held, held) &&
+                seen[SATURATED_FIELD] == expected,
+                $sformatf("ring_rst_n alone, update at ring_clk edge %0d: %s, before the reset %s", edge_number,
+                          status_text(seen), status_text(held)));
+        $display("[edge %0d] ring_rst_n alone, update at ring_clk edge %0d after it rises: %s (before the reset %s)",
+                 current_edge, edge_number, status_text(seen), status_text(held));
+
+        // Restore the configuration that the update replaced with zeros
+        ring_queue_update();
+        ring_queue_idle(16);
+        wait_applied();
+      end
+    endtask
+
+    // rst_n alone: the old field at ring_clk edge 2, then 0
+    task field_core_reset(int expected);
+      status_t seen;
+      status_t held;
+      status_t zero;
+      real update_time;
+      real release_time;
+      int edge_number;
+      for (int f = 0; f < STATUS_FIELDS; f++)
+        zero[f] = 0;
+      ring_wait();
+      wait_ring(24);
+      model_status(held);
+      #(real'(random.below(1000)) * clk_half / 500.0);
+      rst_n = 1'b0;
+      hit_schedule.delete();
+      trigger_schedule.delete();
+      #(200.0);
+      @(negedge ring_clk);
+      #1;
+      rst_n = 1'b1;
+      release_time = $realtime;
+      ring_ops.delete();
+      status_read_now(update_time, seen);
+      edge_number = ring_edge_after(release_time, update_time);
+      check("saturated field after resets", edge_number == 2 && status_within(seen, held, held) &&
+            seen[SATURATED_FIELD] == expected,
+            $sformatf("rst_n alone, update at ring_clk edge %0d: %s, before the reset %s", edge_number,
+                      status_text(seen), status_text(held)));
+      $display("[edge %0d] rst_n alone, update at ring_clk edge %0d after it rises: %s (before the reset %s)",
+               current_edge, edge_number, status_text(seen), status_text(held));
+
+      // The next update, after the shifts of the read, also restores the configuration
+      status_read_now(update_time, seen);
+      edge_number = ring_edge_after(release_time, update_time);
+      check("saturated field after resets", edge_number >= 7 && status_within(seen, zero, zero),
+            $sformatf("rst_n alone, update at ring_clk edge %0d: %s", edge_number, status_text(seen)));
+      $display("[edge %0d] rst_n alone, update at ring_clk edge %0d after it rises: %s", current_edge, edge_number,
+               status_text(seen));
+      wait_clear();
+      wait_applied();
+    endtask
+
+    // Both resets low at once, update at ring_clk edge 8
+    task field_both_resets(int expected);
+      status_t seen;
+      status_t held;
+      status_t zero;
+      real update_time;
+      real release_time;
+      int edge_number;
+      for (int f = 0; f < STATUS_FIELDS; f++)
+        zero[f] = 0;
+      ring_wait();
+      wait_ring(24);
+      model_status(held);
+      #(real'(random.below(1000)) * clk_half / 500.0);
+      ring_rst_n = 1'b0;
+      rst_n = 1'b0;
+      hit_schedule.delete();
+      trigger_schedule.delete();
+      #(200.0);
+      @(negedge ring_clk);
+      #1;
+      rst_n = 1'b1;
+      ring_rst_n = 1'b1;
+      release_time = $realtime;
+      ring_ops.delete();
+      ring_queue_idle(6);
+      status_read_now(update_time, seen);
+      edge_number = ring_edge_after(release_time, update_time);
+      check("saturated field after resets", edge_number == 8 && status_within(seen, zero, zero) &&
+            held[SATURATED_FIELD] == expected,
+            $sformatf("both resets, update at ring_clk edge %0d: %s, before the resets %s", edge_number,
+                      status_text(seen), status_text(held)));
+      $display("[edge %0d] both resets, update at ring_clk edge %0d after they rise: %s (before the resets %s)",
+               current_edge, edge_number, status_text(seen), status_text(held));
+      wait_clear();
+    endtask
+
+    // Four lanes reaching 65535 at one edge in the drain of a trigger at t, with the new
+    // set counting. Sample n reaches the crossbar at n+8 and is written at n+12, so the old
+    // set takes samples up to t-7, each word reaches 65535 at t+3, loses t+4 and t+5, and
+    // the set is released at t+6. The preload leaves out every third sample, which halves
+    // the SRAM model's messages for a word read and written at one edge and keeps the log
+    // of this run under the bench's limit.
+    task four_lanes_in_drain(int set, int new_set, bit figure);
+      localparam int LANE_CONSECUTIVE = 30;
+      localparam int LANE_PRELOAD = COUNT_MAX + 2 - LANE_CONSECUTIVE;
+      int first = current_edge + 4;
+      int consecutive = first + 3 * ((LANE_PRELOAD - 1) / 2) + (LANE_PRELOAD - 1) % 2 + 2;
+      int t = consecutive + LANE_CONSECUTIVE + 6;
+      int lanes_readout;
+      string label = $sformatf("four lanes of set %s in the drain", set_name(set));
+      $display("[edge %0d] four lanes of set %s from edge %0d: %0d increments each on two samples of three, then %0d consecutive up to the trigger at edge %0d",
+               current_edge, set_name(set), first, LANE_PRELOAD, LANE_CONSECUTIVE, t);
+      schedule_trigger(t);
+      for (int n = first; n <= t - 7 + new_set; n++) begin
+        wait_until_edge(n - 2);
+        if (n >= consecutive || (n < consecutive - 1 && (n - first) % 3 != 2))
+          for (int lane = 0; lane < LANES; lane++)
+            add_lane_hit(n, lane);
+        if ((n - first) % 16384 == 16383)
+          $display("[edge %0d] four lanes: %0d samples driven", current_edge, n - first + 1);
+      end
+
+      // Check the old set in the background, once the last check has ended
+      // The read's update sends the same words, so the next view's traffic runs through it.
+      while (!status_done)
+        @(cycle_done);
+      lanes_readout = readout_sequence;
+      allow_unsettled = 1;
+      status_done = 0;
+      fork
+        begin
+          wait_readout(lanes_readout);
+          check("saturated field", observed.exists(lanes_readout) && observed[lanes_readout].tag == set,
+                $sformatf("%s: the readout is not of set %s", label, set_name(set)));
+          for (int lane = 0; lane < LANES; lane++)
+            expect_lane(lanes_readout, lane, COUNT_MAX, $sformatf("%s, saturated at one edge", label));
+          check("saturated field", observed.exists(lanes_readout) &&
+                observed[lanes_readout].first_edge == t + 6 + READOUT_FIRST_WORD,
+                $sformatf("%s: first word at edge %0d, expected %0d for the release at edge %0d", label,
+                          observed.exists(lanes_readout) ? observed[lanes_readout].first_edge : -1,
+                          t + 6 + READOUT_FIRST_WORD, t + 6));
+          check_saturated_field(label, 2 * LANES);
+          if (figure)
+            $display("FIGURE saturated_increments %0d", status_seen[SATURATED_FIELD]);
+          status_done = 1;
+        end
+      join_none
+    endtask
+
+    // Saturated-increment field over a sequence of views
+    task test_saturated_field();
+      localparam int NEW_SET = 10;
+      localparam int FORWARD_LOST = 20;
+      localparam int SMALL_VIEW = 5;
+      localparam int BOTH_RESETS_LOST = 7;
+      config_word_t words [PARTITIONS];
+      int x_channel = place(0, 4, 2);
+      int views_readout;
+      int readout_number;
+      int first;
+      int n;
+      int x_count;
+      int y_count;
+      watchdog_ns = 2.0 * clk_half * 460000.0;
+      require("readout words");
+      require("readout start edge");
+      require("directed expectations");
+      require("ring read-back bits");
+      require("ring status read");
+      require("ring length");
+      require("configuration at the ring length");
+      require("saturated field");
+      require("saturated field after resets");
+      status_done = 1;
+      power_up(250.0);
+      field_ring_length(words);
+
+      // Four lanes of set B, the new set A counting
+      four_lanes_in_drain(1, NEW_SET, 1);
+
+      // Word X past 65535, its increments alternately one sample apart (fwd0) and two
+      // apart with word Y of its bank between (fwd1). The 65535th comes one sample after
+      // the one before, and the first lost one two samples after it.
+      wait_edges(4);
+      first = current_edge + 4;
+      x_count = 0;
+      y_count = 0;
+      n = first;
+      $display("[edge %0d] word X from edge %0d: %0d increments by fwd0 and fwd1", current_edge, first,
+               COUNT_MAX + FORWARD_LOST);
+      while (x_count < COUNT_MAX + FORWARD_LOST) begin
+        wait_until_edge(n - 2);
+        if (n > first && (n - first - 1) % 3 == 2) begin
+          add_hit(n, x_channel, 3);
+          y_count++;
+        end
+        else begin
+          add_hit(n, x_channel, 2);
+          x_count++;
+        end
+        if ((n - first) % 16384 == 16383)
+          $display("[edge %0d] word X: %0d samples driven", current_edge, n - first + 1);
+        n++;
+      end
+      wait_until_edge(n + 16);
+      while (!status_done)
+        @(cycle_done);
+      allow_unsettled = 0;
+      end_view(readout_number);
+      expect_word(readout_number, x_channel, 1, COUNT_MAX, 0, "word past 65535 by fwd0 and fwd1");
+      expect_word(readout_number, x_channel, 2, y_count, 0, "word written between the fwd1 increments");
+      for (int lane = 0; lane < LANES; lane++)
+        expect_lane(readout_number, lane, NEW_SET, "new set counting during the drain");
+      check_saturated_field("forwarding, second saturated view in a row", FORWARD_LOST);
+
+      // A view without saturation, with the field kept through ring_rst_n
+      first = current_edge + 4;
+      for (int i = 0; i < SMALL_VIEW; i++)
+        add_hit(first + i, x_channel, 2);
+      wait_until_edge(first + 30);
+      field_ring_reset(FORWARD_LOST);
+      views_readout = readout_sequence;
+      schedule_trigger(current_edge + 2);
+      allow_unsettled = 1;
+      status_done = 0;
+      fork
+        begin
+          wait_readout(views_readout);
+          expect_word(views_readout, x_channel, 1, SMALL_VIEW, 0, "view without saturation");
+          check_saturated_field("view without saturation", 0);
+          status_done = 1;
+        end
+      join_none
+
+      // Four lanes of set A before rst_n, the new set B counting
+      four_lanes_in_drain(0, NEW_SET, 0);
+      while (!status_done)
+        @(cycle_done);
+      allow_unsettled = 0;
+      field_core_reset(2 * LANES);
+
+      // Saturated view before both resets
+      drive_lane(1, current_edge + 4, COUNT_MAX + BOTH_RESETS_LOST);
+      end_view(readout_number);
+      expect_lane(readout_number, 1, COUNT_MAX, "lane 1 saturated before both resets");
+      check_saturated_field("before both resets", BOTH_RESETS_LOST);
+      field_both_resets(BOTH_RESETS_LOST);
+    endtask
+
     task run_test();
       case (test_name)
         "workload": test_workload();
@@ -2789,6 +3188,7 @@
         "reset_both": test_reset_both();
         "channels": test_channels();
         "shift_mode": test_shift_mode();
+        "ring_length+four_lanes+drain+forwarding+views+field_resets": test_saturated_field();
         default: fail($sformatf("unknown test '%s'", test_name));
       endcase
     endtask
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=reset_both +seed=9 +verilator+rand+reset+2 +verilator+seed+9
 +test=channels +seed=10
 +test=shift_mode +seed=11
++test=ring_length+four_lanes+drain+forwarding+views+field_resets +seed=12
