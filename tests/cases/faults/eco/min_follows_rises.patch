deliberate test bug: MIN_FREE_IDS follows FREE_IDS up as well as down

--- a/build/eco/tree/rtl/top/oba_status_snapshot.sv
+++ b/build/eco/tree/rtl/top/oba_status_snapshot.sv
@@ -150,7 +150,7 @@
   logic [12:0] min_free_next;
 
   assign min_rearm     = map_cleared_event || clear_mask[4];
-  assign min_free_next = (min_rearm || (free_ids < min_free_ids)) ? free_ids : min_free_ids;
+  assign min_free_next = (min_rearm || (free_ids != min_free_ids)) ? free_ids : min_free_ids;
 
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
