# ----------------------------------------------------------------------------
# rtl.patch  -  thread enables, operation 3 (release 1.3 change)
# ----------------------------------------------------------------------------
--- a/rtl/train_pipeline.sv
+++ b/rtl/train_pipeline.sv
@@ -19,6 +19,7 @@
 
   // Configuration and sweep
   output logic             prediction_enable,
+  output logic [1:0]       thread_enable,
   output logic [31:0]      seed,
   output logic             sweep_active,
   output logic [7:0]       sweep_row,
@@ -52,6 +53,7 @@
   localparam logic [1:0] OP_ENABLE     = 2'd0;
   localparam logic [1:0] OP_INVALIDATE = 2'd1;
   localparam logic [1:0] OP_SEED       = 2'd2;
+  localparam logic [1:0] OP_THREAD     = 2'd3;
 
   localparam logic [3:0] WRITE_AGE_LIMIT = 4'd8;
 
@@ -109,12 +111,16 @@
   assign record_way       = intake[6];
   assign record_counter   = intake[5:0];
 
-  // Records in training while a sweep runs are dropped
+  // Records in training while a sweep runs are dropped. A record of a
+  // disabled thread trains no counter and queues no write, but
+  // resolve_ready still counts the write it would have queued.
   logic packet;
   logic record;
+  logic record_kept;
 
-  assign packet = intake_valid & is_packet;
-  assign record = intake_valid & ~is_packet & ~sweep_active;
+  assign packet      = intake_valid & is_packet;
+  assign record      = intake_valid & ~is_packet & ~sweep_active;
+  assign record_kept = record & thread_enable[train_thread];
 
   // -- Configuration ----------------------------------------------------------
 
@@ -133,6 +139,23 @@
     end
   end
 
+  // Thread enables, bit 112 + t for thread t. Operation 3 is decoded from
+  // the link as the packet is taken, so that the decode loads no intake
+  // register: those start the counter and table address paths.
+  logic thread_packet;
+
+  always_ff @(posedge clk) begin
+    thread_packet <= take & resolve_data[116] & (resolve_data[115:114] == OP_THREAD);
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_q) begin
+      thread_enable <= 2'b11;
+    end else if (thread_packet) begin
+      thread_enable <= intake[113:112];
+    end
+  end
+
   clock_gate u_seed_gate (
     .clk         (clk),
     .enable      (seed_load | reset_q),
@@ -203,7 +226,7 @@
   // Bank 0 is in the upper bits of the record's counter field
   always_comb begin
     for (int bank = 0; bank < 3; bank++) begin
-      counter_write[bank] = record
+      counter_write[bank] = record_kept
                           & (record_type == TYPE_CONDITIONAL)
                           & ((predicted != record_taken) | (leaning_taken[bank] == record_taken));
       counter_index[bank] = record_index[bank];
@@ -220,6 +243,7 @@
   logic        has_exit;
   logic        far_target;
   logic        table_write;
+  logic        table_kept;
   logic [63:0] table_data;
 
   assign has_exit   = (record_type != TYPE_NONE) & (record_type != TYPE_RESERVED);
@@ -231,6 +255,7 @@
                     & (record_target[45:38] != record_start[45:38]);
 
   assign table_write = record & ~far_target & ((~record_hit & has_exit) | (record_hit & record_update));
+  assign table_kept  = table_write & thread_enable[train_thread];
   assign table_data  = has_exit
                      ? {1'b1, record_tag, record_slot, record_type, record_target[37:0], record_hit ? 2'd2 : 2'd1}
                      : 64'b0;
@@ -259,14 +284,14 @@
       queued <= 3'd0;
     end else begin
       head   <= head + {1'b0, select_write};
-      queued <= queued + {2'b0, table_write} - {2'b0, select_write};
+      queued <= queued + {2'b0, table_kept} - {2'b0, select_write};
     end
   end
 
   // Ages saturate at the limit; only the head's age is ever looked at
   always_ff @(posedge clk) begin
     for (int entry = 0; entry < 4; entry++) begin
-      if (table_write && tail == entry[1:0]) begin
+      if (table_kept && tail == entry[1:0]) begin
         age[entry] <= 4'd0;
       end else if (age[entry] != WRITE_AGE_LIMIT) begin
         age[entry] <= age[entry] + 4'd1;
@@ -282,7 +307,7 @@
 
     clock_gate u_gate (
       .clk         (clk),
-      .enable      (table_write && tail == 2'(entry)),
+      .enable      (table_kept && tail == 2'(entry)),
       .test_enable (scan_enable),
       .gated_clk   (entry_clock)
     );
--- a/rtl/thread_select.sv
+++ b/rtl/thread_select.sv
@@ -16,8 +16,10 @@
   input  logic [1:0] waiting,
   input  logic [1:0] running,
 
-  // Tables readable in the next cycle, and the table-write queue
+  // Tables readable in the next cycle, per-thread enables, and the
+  // table-write queue
   input  logic       read_enable,
+  input  logic [1:0] thread_enable,
   input  logic       queue_valid,
   input  logic       queue_urgent,
 
@@ -85,10 +87,10 @@
   always_ff @(posedge clk) begin
     a_thread <= select_thread;
     a_two    <= (credits[select_thread] >= 5'd2);
-    a_read   <= read_enable;
+    a_read   <= read_enable & thread_enable[select_thread];
     b_thread <= a_thread;
     b_two    <= a_two;
-    b_read   <= read_enable;
+    b_read   <= read_enable & thread_enable[a_thread];
     b_live   <= a_live_now;
     port_thread <= b_thread;
     port_two    <= b_two;
--- a/rtl/fetch_predictor.sv
+++ b/rtl/fetch_predictor.sv
@@ -84,6 +84,7 @@
 
   logic [5:0]       train_checkpoint;
   logic             prediction_enable;
+  logic [1:0]       thread_enable;
   logic [31:0]      seed;
   logic             sweep_active;
   logic [7:0]       sweep_row;
@@ -218,6 +219,7 @@
     .waiting                (waiting),
     .running                (running),
     .read_enable            (prediction_enable & ~sweep_active),
+    .thread_enable          (thread_enable),
     .queue_valid            (queue_valid),
     .queue_urgent           (queue_urgent),
     .select_thread          (select_thread),
@@ -250,6 +252,7 @@
     .train_checkpoint  (train_checkpoint),
     .train_history     (train_history),
     .prediction_enable (prediction_enable),
+    .thread_enable     (thread_enable),
     .seed              (seed),
     .sweep_active      (sweep_active),
     .sweep_row         (sweep_row),
