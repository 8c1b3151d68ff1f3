diff -ruN a/rtl/qm_queue_engine.sv b/rtl/qm_queue_engine.sv
--- a/rtl/qm_queue_engine.sv	2026-12-22 23:25:28.286311489 +0000
+++ b/rtl/qm_queue_engine.sv	2026-12-22 23:25:28.417866111 +0000
@@ -582,6 +582,7 @@
   end
 
   // scheduler
+  logic list_write;
   logic [9:0] list_row;
   logic [9:0] list_next;
 
@@ -605,6 +606,7 @@
     .pick_valid    (pick_valid),
     .pick_port     (pick_port),
     .pick_conn     (pick_conn),
+    .list_write    (list_write),
     .list_row      (list_row),
     .list_next     (list_next)
   );
@@ -856,7 +858,7 @@
           act_bm = 16'hFC00;
         end
         4'd6, 4'd7: begin
-          act_men = requeue || append;
+          act_men = list_write;
           act_wen = 1'b1;
           act_addr = list_row;
           act_din = {6'd0, list_next};
diff -ruN a/rtl/qm_scheduler.sv b/rtl/qm_scheduler.sv
--- a/rtl/qm_scheduler.sv	2026-12-22 23:25:28.286157520 +0000
+++ b/rtl/qm_scheduler.sv	2026-12-22 23:25:33.324160612 +0000
@@ -18,6 +18,7 @@
   output logic         pick_valid,
   output logic [2:0]   pick_port,
   output logic [9:0]   pick_conn,
+  output logic         list_write,
   output logic [9:0]   list_row,
   output logic [9:0]   list_next
 );
@@ -44,8 +45,9 @@
   assign insert_port = append ? append_port : pick_port;
   assign insert_conn = append ? append_conn : pick_conn;
 
-  // The link write also goes out for an empty list. Its stale tail is a
-  // connection of this port that is in no list, so the write is harmless.
+  // A port's tail register names the end of its list only while the list
+  // has cells, so the link write from the tail goes out only then.
+  assign list_write = insert && nonempty[insert_port];
   assign list_row = tail[insert_port];
   assign list_next = insert_conn;
 
