deliberate test bug: the status snapshot carries the registered MIN_FREE_IDS, without the count of its own cycle

--- a/build/eco/tree/rtl/top/oba_status_snapshot.sv
+++ b/build/eco/tree/rtl/top/oba_status_snapshot.sv
@@ -209,7 +209,7 @@
       snapshot_frames           <= frames_count;
       snapshot_evictions        <= evictions_count;
       snapshot_free_ids         <= free_ids;
-      snapshot_min_free_ids     <= min_free_next;
+      snapshot_min_free_ids     <= min_free_ids;
       snapshot_status           <= {sticky[3], bist_fail, bist_running, config_pending,
                                     clear_busy, evict_busy, sticky[2:0]};
       snapshot_commit_ack       <= commit_ack;
