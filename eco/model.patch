# ----------------------------------------------------------------------------
# model.patch  -  thread enables in the reference model
# ----------------------------------------------------------------------------
--- a/model/fetch_predictor_model.sv
+++ b/model/fetch_predictor_model.sv
@@ -168,9 +168,10 @@
 
     // configuration and sweep
     bit          enable;
+    bit          thread_enable [2];
     bit [31:0]   seed;
     int          sweep_left;
-    bit          read_before;
+    bit          read_before [2];
     bit [31:0]   seed_before;
     bit          reset_before;
 
@@ -248,11 +249,12 @@
       enable               = 1'b1;
       seed                 = '0;
       sweep_left           = 0;
-      read_before          = 1'b0;
       seed_before          = '0;
       reset_before         = 1'b1;
       newest_redirect      = 1'b0;
       for (int t = 0; t < 2; t++) begin
+        thread_enable[t]   = 1'b1;
+        read_before[t]     = 1'b0;
         running[t]         = 1'b0;
         waiting[t]         = 1'b0;
         selected_before[t] = 1'b0;
@@ -327,7 +329,7 @@
       block.exit_type = EXIT_NONE;
       block.successor = address + 46'd16;
 
-      if (read_before) begin
+      if (read_before[thread]) begin
         way0 = descriptors[0][set_of(address, seed_before)];
         way1 = descriptors[1][set_of(address, seed_before)];
         tag  = tag_of(address, seed_before);
@@ -473,6 +475,7 @@
       block_t       block1;
       bit           start_sweep;
       bit           enable_next;
+      bit           thread_enable_next [2];
       bit [31:0]    seed_next;
       bit           write_made;
       table_write_t new_write;
@@ -539,6 +542,7 @@
       // training cycle
       start_sweep = 1'b0;
       enable_next = enable;
+      thread_enable_next = thread_enable;
       seed_next   = seed;
       write_made  = 1'b0;
       new_write   = '0;
@@ -551,9 +555,12 @@
               seed_next   = train_data[112:81];
               start_sweep = 1'b1;
             end
-            default: ;
+            2'd3: begin
+              thread_enable_next[0] = train_data[112];
+              thread_enable_next[1] = train_data[113];
+            end
           endcase
-        end else if (!sweep_now) begin
+        end else if (!sweep_now && thread_enable[train_data[115]]) begin
           if (train_data[12:10] == EXIT_CONDITIONAL)
             train_counters(train_data, train_path);
           if (makes_table_write(train_data)) begin
@@ -591,8 +598,10 @@
 
       // Sweep and configuration. A lookup in the cycle after a packet's
       // training cycle still reads the old tables, since no sweep was active
-      // in the cycle before it (literal reading).
-      read_before = enable && !sweep_now;
+      // in the cycle before it (literal reading). The same holds for the
+      // thread enables.
+      for (int t = 0; t < 2; t++)
+        read_before[t] = enable && thread_enable[t] && !sweep_now;
       seed_before = seed;
       if (sweep_now) begin
         sweep_left--;
@@ -602,6 +611,7 @@
       if (start_sweep || reset_before)
         sweep_left = SWEEP_CYCLES;
       enable = enable_next;
+      thread_enable = thread_enable_next;
       seed   = seed_next;
 
       // redirect of this cycle drops the passes that would reach the port later
