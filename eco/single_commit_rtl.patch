diff -ru a/rtl/hebe_rcu.sv b/rtl/hebe_rcu.sv
--- a/rtl/hebe_rcu.sv
+++ b/rtl/hebe_rcu.sv
@@ -87,6 +87,7 @@
   logic [5:0][5:0]   report_checkpoint;
 
   logic              hold;
+  logic              single_commit;
   logic [7:0]        commit_pointer;
   logic [7:0]        allocation_pointer;
   logic              rename_fire;
@@ -374,6 +375,7 @@
   rcu_commit u_commit (
     .clk                (clk),
     .reset              (core_reset),
+    .single_commit      (single_commit),
     .allocation_pointer (allocation_pointer),
     .commit_pointer     (commit_pointer),
     .slot_done          (slot_done),
@@ -466,6 +468,7 @@
     .core_reset         (core_reset),
     .scan_enable        (scan_en),
     .hold               (hold),
+    .single_commit      (single_commit),
     .commit_count       (commit_count),
     .rename_count       (rename_count),
     .mispredict_event   (mispredict_event),
diff -ru a/rtl/rcu_apb.sv b/rtl/rcu_apb.sv
--- a/rtl/rcu_apb.sv
+++ b/rtl/rcu_apb.sv
@@ -15,6 +15,7 @@
   input  logic        core_reset,
   input  logic        scan_enable,
   output logic        hold,
+  output logic        single_commit,
   input  logic [2:0]  commit_count,
   input  logic [2:0]  rename_count,
   input  logic        mispredict_event,
@@ -222,7 +223,7 @@
         read_only      = 1'b1;
       end
       ADDRESS_CTRL: begin
-        register_value = {30'd0, count_enable, hold};
+        register_value = {29'd0, single_commit, count_enable, hold};
       end
       ADDRESS_STATUS: begin
         register_value = {22'd0, recovering, window_empty, 7'd0, multi_branch};
@@ -267,11 +268,13 @@
   // Control
   always_ff @(posedge clk) begin
     if (core_reset) begin
-      hold         <= 1'b0;
-      count_enable <= 1'b1;
+      hold          <= 1'b0;
+      count_enable  <= 1'b1;
+      single_commit <= 1'b0;
     end else if (write_strobe && address_core == ADDRESS_CTRL) begin
-      hold         <= write_data_core[0];
-      count_enable <= write_data_core[1];
+      hold          <= write_data_core[0];
+      count_enable  <= write_data_core[1];
+      single_commit <= write_data_core[2];
     end
   end
 
diff -ru a/rtl/rcu_commit.sv b/rtl/rcu_commit.sv
--- a/rtl/rcu_commit.sv
+++ b/rtl/rcu_commit.sv
@@ -3,6 +3,7 @@
 module rcu_commit (
   input  logic              clk,
   input  logic              reset,
+  input  logic              single_commit,
 
   input  logic [7:0]        allocation_pointer,
   output logic [7:0]        commit_pointer,
@@ -53,7 +54,7 @@
     end
     if (exception_active || !slot_ready[0]) begin
       commit_ops = 3'd0;
-    end else if (!slot_ready[1]) begin
+    end else if (!slot_ready[1] || single_commit) begin
       commit_ops = 3'd1;
     end else if (!slot_ready[2]) begin
       commit_ops = 3'd2;
