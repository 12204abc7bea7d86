deliberate test bug: a STATUS_CLEAR write with bit 10 set does not re-arm MIN_FREE_IDS

--- a/build/eco/tree/rtl/top/oba_status_snapshot.sv
+++ b/build/eco/tree/rtl/top/oba_status_snapshot.sv
@@ -149,7 +149,7 @@
   logic [12:0] min_free_ids;
   logic [12:0] min_free_next;
 
-  assign min_rearm     = map_cleared_event || clear_mask[4];
+  assign min_rearm     = map_cleared_event;
   assign min_free_next = (min_rearm || (free_ids < min_free_ids)) ? free_ids : min_free_ids;
 
   always_ff @(posedge core_clk) begin
