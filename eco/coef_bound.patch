--- a/rtl/dcu_set_loader.sv
+++ b/rtl/dcu_set_loader.sv
@@ -52,15 +52,21 @@
 
   logic       write_hit;                  // a register write went to the set being loaded
   logic       head_differs;               // last cycle's head set differs from load_set
+  logic       access_wait;                // a register-port access waits for the macros
+  logic       restart_held;               // a restart gave its cycle to an access
 
   // The head set comes from the marker list across the die, so its compare
   // with load_set is registered. While a load is owned the head set changes
   // only where list_head_replaced is high, so the head of one cycle earlier
   // gives the same restart.
+  // A waiting access takes the macros ahead of a new load or a restart, and a
+  // restart that gave way is taken in the next cycle. restart_held is set only
+  // while the load is owned and its head neither popped nor gone, so it needs
+  // no qualifier of its own.
   assign restart = load_owned & ~issue_pop & list_head_valid
-                 & (list_head_replaced | head_differs | write_hit);
+                 & (list_head_replaced | head_differs | write_hit) | restart_held;
   assign start = list_head_valid & ~issue_pop & (~load_owned | restart)
-               & (~load_busy | (load_row == 2'd3) | restart);
+               & (~load_busy | (load_row == 2'd3) | restart) & ~access_wait;
   assign load_next = start | (load_busy & (load_row != 2'd3) & ~restart);
   assign row_next = start ? 2'd0 : load_row + 2'd1;
 
@@ -72,11 +78,13 @@
       load_set <= 6'd0;
       load_generation <= 4'd0;
       head_differs <= 1'b0;
+      restart_held <= 1'b0;
     end else begin
       load_busy <= load_next;
       load_row <= row_next;
       load_owned <= start | (load_owned & ~issue_pop);
       head_differs <= ~start & (list_head_set != load_set);
+      restart_held <= restart & access_wait;
       if (start) begin
         load_set <= list_head_set;
         load_generation <= load_generation + 4'd1;
@@ -101,7 +109,8 @@
   assign access_reserved = (access_slot == 3'd7) | ((access_slot == 3'd6) & access_row[1]);
   assign access_macros[0] = ~access_reserved & (access_slot <= 3'd3);
   assign access_macros[1] = ~access_reserved & (access_slot >= 3'd3);
-  assign access_issue = coef_req & ~access_busy & ~load_next;
+  assign access_wait = coef_req & ~access_busy;
+  assign access_issue = access_wait & ~load_next;
 
   // A write to the set of the list head reloads it, so that a write finished
   // before the field's first shot is read always reaches that field.
@@ -330,6 +339,10 @@
       if (issue_pop) begin
         assert (set_ready) else $error("tagged shot read while the shadow was not ready");
       end
+      if (restart_held) begin
+        assert (load_owned && !issue_pop && list_head_valid)
+          else $error("held restart without an owned head");
+      end
       if (load_owned && !issue_pop && list_head_valid && !list_head_replaced) begin
         assert (head_differs == (list_head_set != load_set))
           else $error("head set changed without a replace while its load was owned");
