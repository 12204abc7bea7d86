Release 1.1 of the top against the release 1.0 sources: the MIN_FREE_IDS
low-water register, its STATUS_CLEAR re-arm and the revision identifiers,
with the testbench, reference model and cases that test them.
make eco-tree applies it to a copy of rtl, tb, model and tests in
build/eco/tree. To change it, edit that copy and write the patch again
with diff -ruN from a fresh copy of the release 1.0 sources.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index fc6c61a..7a1421a 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,7 +15,7 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 from oba_model import (  # noqa: E402
     BRICK_COUNT, ID_VALUE, REG_BAND, REG_COMMIT, REG_DROPS, REG_ENTRIES, REG_EVICT, REG_EVICT_KEY,
     REG_EVICTIONS, REG_FRAMES, REG_FREE_IDS, REG_ID, REG_IMAGE_WIDTH, REG_KEYS, REG_MAP_CLEAR,
-    REG_POSITION, REG_STATUS, REG_STATUS_CLEAR, SLICES, STAGING_WIDTHS, STATUS_BIST_RUNNING,
+    REG_MIN_FREE_IDS, REG_POSITION, REG_STATUS, REG_STATUS_CLEAR, SLICES, STAGING_WIDTHS, STATUS_BIST_RUNNING,
     STATUS_CLEAR_BUSY, STATUS_CORE_READY, STATUS_DROP_SEEN, STATUS_EVICT_MISS, STATUS_FRAME_ERROR,
     STATUS_MAP_CLEARED, Block, Config, node_prefixes, pixel_direction, pixel_keys, root_of, slice_of,
 )
@@ -1126,10 +1126,11 @@ def run_config():
     script.read(REG_EVICT_KEY, (1 << 21) - 1)
     script.configure(third, commit=False, check=True)
     script.read(REG_ID, ID_VALUE)
-    for address in (0x01C, 0x038, 0x0FC, 0x14C, 0x200, 0xFFC):
+    for address in (0x01C, 0x03C, 0x0FC, 0x14C, 0x200, 0xFFC):
         script.read(address, error=True, mask=0)
         script.write(address, 0x12345678, error=True)
-    for address in (REG_ID, REG_STATUS, REG_KEYS, REG_DROPS, REG_ENTRIES, REG_FRAMES, REG_EVICTIONS, REG_FREE_IDS):
+    for address in (REG_ID, REG_STATUS, REG_KEYS, REG_DROPS, REG_ENTRIES, REG_FRAMES, REG_EVICTIONS, REG_FREE_IDS,
+                    REG_MIN_FREE_IDS):
         script.write(address, 0xFFFFFFFF, error=True)
     for address in (REG_COMMIT, REG_STATUS_CLEAR, REG_EVICT, REG_MAP_CLEAR):
         script.read(address, 0)
diff --git a/model/oba_model.py b/model/oba_model.py
index 23dbc18..2a95741 100644
--- a/model/oba_model.py
+++ b/model/oba_model.py
@@ -42,6 +42,7 @@ REG_ENTRIES = 0x028
 REG_FRAMES = 0x02C
 REG_EVICTIONS = 0x030
 REG_FREE_IDS = 0x034
+REG_MIN_FREE_IDS = 0x038
 REG_IMAGE_WIDTH = 0x100
 REG_IMAGE_HEIGHT = 0x104
 REG_BAND = 0x108
@@ -51,8 +52,8 @@ REG_DIR_ORIGIN = (0x120, 0x124, 0x128)
 REG_DIR_COLUMN = (0x130, 0x134, 0x138)
 REG_DIR_ROW = (0x140, 0x144, 0x148)
 
-ID_VALUE = 0x0BA10100
-IDCODE_VALUE = 0x10BA1001
+ID_VALUE = 0x0BA10101
+IDCODE_VALUE = 0x20BA1001
 
 STATUS_CORE_READY = 1 << 0
 STATUS_MAP_CLEARED = 1 << 1
@@ -66,6 +67,9 @@ STATUS_BIST_FAIL = 1 << 8
 STATUS_EVICT_MISS = 1 << 9
 STATUS_STICKY = STATUS_MAP_CLEARED | STATUS_FRAME_ERROR | STATUS_DROP_SEEN | STATUS_EVICT_MISS
 
+# STATUS_CLEAR bit that loads MIN_FREE_IDS with FREE_IDS
+CLEAR_MIN_REARM = 1 << 10
+
 # Staging registers and the bits that they keep
 STAGING_WIDTHS = {REG_IMAGE_WIDTH: 11, REG_IMAGE_HEIGHT: 11, REG_BAND: 16, REG_BAND_STEP: 16}
 for _address in REG_POSITION:
@@ -384,6 +388,7 @@ class Allocator:
         self.prefix_maybe = [set() for _ in range(SLICES)]
         self.nodes = [Interval(NODES_PER_SLICE, NODES_PER_SLICE) for _ in range(SLICES)]
         self.free = Interval(FREE_LIST_AT_REST, FREE_LIST_AT_REST)
+        self.min_free = self.free
         self.buffer = [Interval(BRICK_BUFFER, BRICK_BUFFER) for _ in range(SLICES)]
         self.quarantine = 0
         self.frame: Optional[FrameResult] = None
@@ -615,6 +620,7 @@ class Allocator:
         else:
             remaining = self.ids_free().shift(-self.quarantine, -self.quarantine).shift(-used_hi, -used_lo)
             self._settle(remaining, changed=set(range(SLICES)))
+        self._follow_free()
 
     def evict(self, key: int) -> bool:
         """Eviction of a key while the block is quiet; returns whether it held a brick."""
@@ -703,15 +709,26 @@ class Allocator:
         deficits = [index for index in range(SLICES) if self.buffer[index].lo < BRICK_BUFFER]
         if self.free.hi > 0 or not deficits:
             self.free = self.free.shift(count, count)
-            return
-        if len(deficits) == 1 and all(self.buffer[index].exact() for index in range(SLICES)):
+        elif len(deficits) == 1 and all(self.buffer[index].exact() for index in range(SLICES)):
             index = deficits[0]
             granted = min(count, BRICK_BUFFER - self.buffer[index].lo)
             self.buffer[index] = self.buffer[index].shift(granted, granted)
             self.free = Interval(count - granted, count - granted)
-            return
-        total = self.ids_free().shift(-self.quarantine, -self.quarantine).shift(count, count)
-        self._settle(total, changed=set(deficits))
+        else:
+            total = self.ids_free().shift(-self.quarantine, -self.quarantine).shift(count, count)
+            self._settle(total, changed=set(deficits))
+        self._follow_free()
+
+    def rearm_min_free(self) -> None:
+        self.min_free = self.free
+
+    def _follow_free(self) -> None:
+        """Low-water mark after a change of the free list at rest.
+
+        Within a segment the free list only falls and a release only raises
+        it, so its value at rest is the lowest it took in between.
+        """
+        self.min_free = Interval(min(self.min_free.lo, self.free.lo), min(self.min_free.hi, self.free.hi))
 
     def _settle(self, total: Interval, changed: set) -> None:
         """Free list and brick buffers at rest, from the number of free IDs."""
@@ -802,6 +819,10 @@ class Block:
         self.config_pending = True
 
     def status_clear(self, bits: int) -> None:
+        """STATUS_CLEAR write; a re-arm is taken at a quiet point."""
+        if bits & CLEAR_MIN_REARM:
+            self._flush_segment()
+            self.map.rearm_min_free()
         if bits & STATUS_MAP_CLEARED:
             self.map_cleared = False
         if bits & STATUS_FRAME_ERROR:
@@ -887,6 +908,13 @@ class Block:
     # Status at rest
     # ------------------------------------------------------------------
 
+    def free_ids(self) -> Interval:
+        return self.map.free
+
+    def min_free_ids(self) -> Interval:
+        """MIN_FREE_IDS at rest; every initialization re-arms it at the full count."""
+        return self.map.min_free
+
     def status(self) -> Tuple[int, int]:
         """STATUS value at rest and the bits that are known; drop_seen is left to the bench."""
         value = STATUS_CORE_READY
diff --git a/rtl/top/oba_apb_regs.sv b/rtl/top/oba_apb_regs.sv
index 6d3666c..1a883cd 100644
--- a/rtl/top/oba_apb_regs.sv
+++ b/rtl/top/oba_apb_regs.sv
@@ -25,7 +25,7 @@ module oba_apb_regs
   output logic [20:0] held_evict_key,
   output logic        clear_toggle,
   output logic        status_clear_toggle,
-  output logic [3:0]  held_clear_mask,
+  output logic [4:0]  held_clear_mask,
 
   input  logic        snapshot_toggle_far,
   output logic        snapshot_ack,
@@ -35,6 +35,7 @@ module oba_apb_regs
   input  logic [31:0] snapshot_frames,
   input  logic [31:0] snapshot_evictions,
   input  logic [12:0] snapshot_free_ids,
+  input  logic [12:0] snapshot_min_free_ids,
   input  logic [9:1]  snapshot_status,
   input  logic        snapshot_commit_ack,
   input  logic        snapshot_evict_ack,
@@ -59,6 +60,7 @@ module oba_apb_regs
   localparam logic [9:0] WORD_FRAMES       = 10'h00B;
   localparam logic [9:0] WORD_EVICTIONS    = 10'h00C;
   localparam logic [9:0] WORD_FREE_IDS     = 10'h00D;
+  localparam logic [9:0] WORD_MIN_FREE_IDS = 10'h00E;
   localparam logic [9:0] WORD_IMAGE_WIDTH  = 10'h040;
   localparam logic [9:0] WORD_IMAGE_HEIGHT = 10'h041;
   localparam logic [9:0] WORD_BAND         = 10'h042;
@@ -76,7 +78,7 @@ module oba_apb_regs
   localparam logic [9:0] WORD_DV_Y         = 10'h051;
   localparam logic [9:0] WORD_DV_Z         = 10'h052;
 
-  localparam logic [31:0] ID_VALUE = 32'h0BA1_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0BA1_0101;
 
   logic       pair_rst_n;
   logic [9:0] word;
@@ -118,6 +120,7 @@ module oba_apb_regs
   logic [31:0] copy_frames;
   logic [31:0] copy_evictions;
   logic [12:0] copy_free_ids;
+  logic [12:0] copy_min_free_ids;
   logic [9:1]  copy_status;
   logic        copy_commit_ack;
   logic        copy_evict_ack;
@@ -141,6 +144,7 @@ module oba_apb_regs
       copy_frames           <= '0;
       copy_evictions        <= '0;
       copy_free_ids         <= '0;
+      copy_min_free_ids     <= '0;
       copy_status           <= '0;
       copy_commit_ack       <= 1'b0;
       copy_evict_ack        <= 1'b0;
@@ -153,6 +157,7 @@ module oba_apb_regs
       copy_frames           <= snapshot_frames;
       copy_evictions        <= snapshot_evictions;
       copy_free_ids         <= snapshot_free_ids;
+      copy_min_free_ids     <= snapshot_min_free_ids;
       copy_status           <= snapshot_status;
       copy_commit_ack       <= snapshot_commit_ack;
       copy_evict_ack        <= snapshot_evict_ack;
@@ -172,7 +177,7 @@ module oba_apb_regs
   logic       evict_outstanding;
   logic       clear_outstanding;
   logic       status_clear_outstanding;
-  logic [3:0] waiting_clear_mask;
+  logic [4:0] waiting_clear_mask;
   logic [3:0] masked_sticky;
   logic       evict_busy;
   logic       clear_busy;
@@ -191,7 +196,7 @@ module oba_apb_regs
   assign config_pending = commit_outstanding || copy_status[6];
 
   // Sticky bits under a clear not yet seen by the core read as cleared
-  assign masked_sticky = (status_clear_outstanding ? held_clear_mask : 4'b0000) | waiting_clear_mask;
+  assign masked_sticky = (status_clear_outstanding ? held_clear_mask[3:0] : 4'b0000) | waiting_clear_mask[3:0];
 
   assign status_word = {
     copy_status[9] && !masked_sticky[3],
@@ -267,6 +272,11 @@ module oba_apb_regs
         read_only   = 1'b1;
         read_value  = {19'd0, copy_free_ids};
       end
+      WORD_MIN_FREE_IDS: begin
+        core_backed = 1'b1;
+        read_only   = 1'b1;
+        read_value  = {19'd0, copy_min_free_ids};
+      end
       WORD_IMAGE_WIDTH:  read_value = {21'd0, staging.image_width};
       WORD_IMAGE_HEIGHT: read_value = {21'd0, staging.image_height};
       WORD_BAND:         read_value = {16'd0, staging.band};
@@ -389,14 +399,14 @@ module oba_apb_regs
   logic       commit_write;
   logic       evict_write;
   logic       clear_write;
-  logic [3:0] clear_write_mask;
-  logic [3:0] clear_send_mask;
+  logic [4:0] clear_write_mask;
+  logic [4:0] clear_send_mask;
 
   assign commit_write     = write_done && (word == WORD_COMMIT) && command_bit;
   assign evict_write      = write_done && (word == WORD_EVICT) && command_bit;
   assign clear_write      = write_done && (word == WORD_MAP_CLEAR) && command_bit;
   assign clear_write_mask = (write_done && (word == WORD_STATUS_CLEAR))
-                            ? {apb_pwdata[9], apb_pwdata[3:1]} : 4'b0000;
+                            ? {apb_pwdata[10:9], apb_pwdata[3:1]} : 5'b00000;
   assign clear_send_mask  = clear_write_mask | waiting_clear_mask;
 
   always_ff @(posedge apb_pclk) begin
@@ -425,10 +435,10 @@ module oba_apb_regs
       end
 
       // Status clear, merged while one is in flight
-      if (!status_clear_outstanding && (clear_send_mask != 4'b0000)) begin
+      if (!status_clear_outstanding && (clear_send_mask != 5'b00000)) begin
         status_clear_toggle <= !status_clear_toggle;
         held_clear_mask     <= clear_send_mask;
-        waiting_clear_mask  <= 4'b0000;
+        waiting_clear_mask  <= 5'b00000;
       end else begin
         waiting_clear_mask  <= clear_send_mask;
       end
diff --git a/rtl/top/oba_control.sv b/rtl/top/oba_control.sv
index 5dc7333..f8b78b0 100644
--- a/rtl/top/oba_control.sv
+++ b/rtl/top/oba_control.sv
@@ -130,7 +130,7 @@ module oba_control
   logic [20:0] held_evict_key;
   logic        clear_toggle;
   logic        status_clear_toggle;
-  logic [3:0]  held_clear_mask;
+  logic [4:0]  held_clear_mask;
   logic        snapshot_toggle;
   logic        snapshot_ack;
   logic [31:0] snapshot_keys;
@@ -139,6 +139,7 @@ module oba_control
   logic [31:0] snapshot_frames;
   logic [31:0] snapshot_evictions;
   logic [12:0] snapshot_free_ids;
+  logic [12:0] snapshot_min_free_ids;
   logic [9:1]  snapshot_status;
   logic        snapshot_commit_ack;
   logic        snapshot_evict_ack;
@@ -173,6 +174,7 @@ module oba_control
     .snapshot_frames           (snapshot_frames),
     .snapshot_evictions        (snapshot_evictions),
     .snapshot_free_ids         (snapshot_free_ids),
+    .snapshot_min_free_ids     (snapshot_min_free_ids),
     .snapshot_status           (snapshot_status),
     .snapshot_commit_ack       (snapshot_commit_ack),
     .snapshot_evict_ack        (snapshot_evict_ack),
@@ -259,6 +261,7 @@ module oba_control
     .snapshot_frames           (snapshot_frames),
     .snapshot_evictions        (snapshot_evictions),
     .snapshot_free_ids         (snapshot_free_ids),
+    .snapshot_min_free_ids     (snapshot_min_free_ids),
     .snapshot_status           (snapshot_status),
     .snapshot_commit_ack       (snapshot_commit_ack),
     .snapshot_evict_ack        (snapshot_evict_ack),
diff --git a/rtl/top/oba_status_snapshot.sv b/rtl/top/oba_status_snapshot.sv
index dc2637b..bdb1f6d 100644
--- a/rtl/top/oba_status_snapshot.sv
+++ b/rtl/top/oba_status_snapshot.sv
@@ -27,7 +27,7 @@ module oba_status_snapshot (
   input  logic        clear_ack,
 
   input  logic        status_clear_toggle_far,
-  input  logic [3:0]  held_clear_mask_far,
+  input  logic [4:0]  held_clear_mask_far,
 
   output logic        snapshot_toggle,
   input  logic        snapshot_ack_far,
@@ -37,6 +37,7 @@ module oba_status_snapshot (
   output logic [31:0] snapshot_frames,
   output logic [31:0] snapshot_evictions,
   output logic [12:0] snapshot_free_ids,
+  output logic [12:0] snapshot_min_free_ids,
   output logic [9:1]  snapshot_status,
   output logic        snapshot_commit_ack,
   output logic        snapshot_evict_ack,
@@ -111,7 +112,7 @@ module oba_status_snapshot (
 
   logic       status_clear_pending;
   logic       status_clear_ack;
-  logic [3:0] clear_mask;
+  logic [4:0] clear_mask;
   logic [3:0] sticky;
   logic [3:0] sticky_set;
 
@@ -124,8 +125,8 @@ module oba_status_snapshot (
     .reference  (status_clear_ack)
   );
 
-  // Bit order follows STATUS bits 1, 2, 3 and 9
-  assign clear_mask = status_clear_pending ? held_clear_mask_far : 4'b0000;
+  // Bit order follows STATUS_CLEAR bits 1, 2, 3, 9 and 10
+  assign clear_mask = status_clear_pending ? held_clear_mask_far : 5'b00000;
   assign sticky_set = {evict_miss_event, (drops_event != 2'b00), frame_error_event, map_cleared_event};
 
   // A set in the cycle of a clear wins, since its event came later
@@ -133,7 +134,29 @@ module oba_status_snapshot (
     if (!rst_n) begin
       sticky <= '0;
     end else begin
-      sticky <= (sticky & ~clear_mask) | sticky_set;
+      sticky <= (sticky & ~clear_mask[3:0]) | sticky_set;
+    end
+  end
+
+  // ====================================================================
+  // Free ID low-water mark
+  // ====================================================================
+
+  // A re-arm loads the count of its own cycle. A change of the count in
+  // that cycle is compared in the next, so no decrease is lost. The end
+  // of an initialization re-arms after any re-arm taken during it.
+  logic        min_rearm;
+  logic [12:0] min_free_ids;
+  logic [12:0] min_free_next;
+
+  assign min_rearm     = map_cleared_event || clear_mask[4];
+  assign min_free_next = (min_rearm || (free_ids < min_free_ids)) ? free_ids : min_free_ids;
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      min_free_ids <= '0;
+    end else begin
+      min_free_ids <= min_free_next;
     end
   end
 
@@ -173,6 +196,7 @@ module oba_status_snapshot (
       snapshot_frames           <= '0;
       snapshot_evictions        <= '0;
       snapshot_free_ids         <= '0;
+      snapshot_min_free_ids     <= '0;
       snapshot_status           <= '0;
       snapshot_commit_ack       <= 1'b0;
       snapshot_evict_ack        <= 1'b0;
@@ -185,6 +209,7 @@ module oba_status_snapshot (
       snapshot_frames           <= frames_count;
       snapshot_evictions        <= evictions_count;
       snapshot_free_ids         <= free_ids;
+      snapshot_min_free_ids     <= min_free_next;
       snapshot_status           <= {sticky[3], bist_fail, bist_running, config_pending,
                                     clear_busy, evict_busy, sticky[2:0]};
       snapshot_commit_ack       <= commit_ack;
diff --git a/rtl/top/oba_tap.sv b/rtl/top/oba_tap.sv
index da848da..0781bdb 100644
--- a/rtl/top/oba_tap.sv
+++ b/rtl/top/oba_tap.sv
@@ -21,7 +21,7 @@ module oba_tap (
   localparam logic [3:0]  IR_BIST_START  = 4'b0010;
   localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
   localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h10BA_1001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h20BA_1001;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET,
diff --git a/tb/oba_top_tb.sv b/tb/oba_top_tb.sv
index 11984e6..e373baa 100644
--- a/tb/oba_top_tb.sv
+++ b/tb/oba_top_tb.sv
@@ -101,7 +101,7 @@ module oba_top_tb;
   localparam logic [3:0]  IR_BIST_START  = 4'b0010;
   localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
   localparam logic [3:0]  IR_BYPASS      = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h10BA1001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h20BA1001;
 
   // ====================================================================
   // Clocks
@@ -199,9 +199,10 @@ module oba_top_tb;
   // Errors
   // ====================================================================
 
-  int    errors = 0;
-  string test_name = "smoke";
-  bit    verbose = 1'b0;
+  int    errors       = 0;
+  string test_name    = "smoke";
+  string cases_folder = "tests/cases";
+  bit    verbose      = 1'b0;
 
   function automatic void fail(input string message);
     errors++;
@@ -235,12 +236,25 @@ module oba_top_tb;
   logic [63:0] expect_mem [EXPECT_WORDS];
   int          frame_position [$];
 
+  // The cases lie in the tests folder beside the bench's own folder, so
+  // that a copy of the sources in another folder reads its own cases.
+  function automatic string cases_beside_bench();
+    string file;
+    string suffix;
+    file   = `__FILE__;
+    suffix = "tb/oba_top_tb.sv";
+    if (file.len() > suffix.len() && file.substr(file.len() - suffix.len(), file.len() - 1) == suffix) begin
+      return {file.substr(0, file.len() - suffix.len() - 1), "tests/cases"};
+    end
+    return "tests/cases";
+  endfunction
+
   task automatic load_files();
     string stim_file;
     string expect_file;
     int    index;
-    stim_file   = {"tests/cases/top_", test_name, "_stim.hex"};
-    expect_file = {"tests/cases/top_", test_name, "_expect.hex"};
+    stim_file   = {cases_folder, "/top_", test_name, "_stim.hex"};
+    expect_file = {cases_folder, "/top_", test_name, "_expect.hex"};
     for (index = 0; index < STIM_WORDS; index++) begin
       stim_mem[index] = '0;
     end
@@ -1676,6 +1690,528 @@ module oba_top_tb;
     end
   endtask
 
+  // ====================================================================
+  // Free ID low-water mark
+  // ====================================================================
+
+  localparam logic [11:0] REG_MIN_FREE_IDS   = 12'h038;
+  localparam logic [31:0] CLEAR_REARM        = 32'h0000_0400;
+  localparam logic [31:0] CLEAR_STICKY       = 32'h0000_020E;
+  localparam logic [31:0] CLEAR_EVICT_MISS   = 32'h0000_0200;
+  localparam int          FREE_AFTER_INIT    = 6144;
+  localparam int          STATUS_MAP_CLEARED = 1;
+
+  // Two geometries, written from IMAGE_WIDTH (0x100) on. In the plane,
+  // pixel (column, row) of a 64 x 16 frame at depth 4096 looks into brick
+  // (column, row, 0). In the line, pixel 0 of a 4 x 2 frame at depth 256 j
+  // looks into brick (100, 100, j).
+  localparam int PLANE_DEPTH = 4096;
+  localparam int LINE_ANCHOR = 1;
+
+  localparam logic [31:0] PLANE_SET [16] = '{64, 16, 0, 0, 128, 128, 128, 0, 0, 0, 256, 0, 0, 0, 256, 0};
+  localparam logic [31:0] LINE_SET  [16] = '{4, 2, 0, 0, 25728, 25728, 128, 0, 0, 4096, 0, 0, 0, 0, 0, 0};
+  localparam logic [11:0] SET_ADDRESS [16] = '{12'h100, 12'h104, 12'h108, 12'h10C, 12'h110, 12'h114, 12'h118,
+                                               12'h120, 12'h124, 12'h128, 12'h130, 12'h134, 12'h138, 12'h140,
+                                               12'h144, 12'h148};
+
+  // Offsets from a depth beat to the start of a STATUS_CLEAR write, swept
+  // in half core cycles across the cycle in which the beat's allocation
+  // (or the frame close that frees a quarantined ID) changes FREE_IDS.
+  // The windows come from the latencies of this design, not from the
+  // specification, which leaves them free.
+  localparam real SWEEP_ALLOC_NS = 20.5;
+  localparam real SWEEP_CLOSE_NS = 4.5;
+  localparam real SWEEP_STEP_NS  = 0.5;
+  localparam int  SWEEP_TRIALS   = 12;
+
+  int unsigned low_frames   = 0;
+  bit          low_stop     = 1'b0;
+  bit          low_watching = 1'b0;
+  int unsigned low_floor    = 0;
+  logic [31:0] low_last     = '0;
+  int          low_pairs    = 0;
+  int          low_falls    = 0;
+  int          low_count    = 0;
+  real         sweep_placed [SWEEP_TRIALS];
+  bit          sweep_raised [SWEEP_TRIALS];
+
+  task automatic low_configure(input bit plane);
+    for (int index = 0; index < 16; index++) begin
+      apb_write(SET_ADDRESS[index], plane ? PLANE_SET[index] : LINE_SET[index], 1'b0);
+    end
+    apb_write(REG_COMMIT, 32'd1, 1'b0);
+  endtask
+
+  function automatic logic [63:0] line_depth(input int brick);
+    return 64'(brick * 256);
+  endfunction
+
+  // One beat, given up once low_stop is set
+  task automatic low_beat(input logic [63:0] data, input bit user, input bit last);
+    @(negedge core_clk);
+    depth_tdata  = data;
+    depth_tuser  = user;
+    depth_tlast  = last;
+    depth_tvalid = 1'b1;
+    do begin
+      @(posedge core_clk);
+    end while (!(depth_tready === 1'b1 && core_rst_n === 1'b1) && !low_stop);
+    @(negedge core_clk);
+    depth_tvalid = 1'b0;
+    depth_tuser  = 1'b0;
+    depth_tlast  = 1'b0;
+  endtask
+
+  // Pixels first to first + count - 1 of the plane, row by row
+  task automatic plane_frame(input int first, input int count);
+    logic [63:0] data;
+    int          index;
+    for (int row = 0; row < 16; row++) begin
+      for (int beat = 0; beat < 16; beat++) begin
+        data = '0;
+        for (int pixel = 0; pixel < 4; pixel++) begin
+          index = row * 64 + beat * 4 + pixel;
+          if (index >= first && index < first + count) begin
+            data[16*pixel +: 16] = 16'(PLANE_DEPTH);
+          end
+        end
+        if (low_stop) begin
+          return;
+        end
+        low_beat(data, row == 0 && beat == 0, beat == 15);
+      end
+    end
+    low_frames++;
+  endtask
+
+  function automatic logic [20:0] plane_key(input int index);
+    return {7'(index % 64), 7'(index / 64), 7'd0};
+  endfunction
+
+  // FREE_IDS is read first. MIN_FREE_IDS only falls in later snapshots
+  // until a re-arm, so the pair must hold also when a snapshot lands
+  // between the two reads.
+  task automatic read_pair(output logic [31:0] free, output logic [31:0] low, output bit error);
+    bit error_low;
+    apb_read(REG_FREE_IDS, free, error);
+    apb_aligned = 1'b1;
+    apb_read(REG_MIN_FREE_IDS, low, error_low);
+    error = error || error_low;
+    if (!error && (low > free || free[31:13] != '0 || low[31:13] != '0)) begin
+      fail($sformatf("MIN_FREE_IDS %0d read after FREE_IDS %0d", low, free));
+    end
+  endtask
+
+  task automatic expect_pair(input int free_expected, input int low_expected, input string label);
+    logic [31:0] free;
+    logic [31:0] low;
+    bit          error;
+    status_settle();
+    read_pair(free, low, error);
+    if (error || free != free_expected || low != low_expected) begin
+      fail($sformatf("%s: FREE_IDS %0d and MIN_FREE_IDS %0d (pslverr %0b), %0d and %0d expected", label, free,
+                     low, error, free_expected, low_expected));
+    end
+    low_last = low;
+  endtask
+
+  // Pairs during traffic, with no re-arm: the mark never rises and never
+  // goes below the lowest count the traffic can reach
+  task automatic watch_pairs();
+    logic [31:0] free;
+    logic [31:0] low;
+    bit          error;
+    while (low_watching) begin
+      read_pair(free, low, error);
+      if (error) begin
+        fail("FREE_IDS or MIN_FREE_IDS answers with pslverr during traffic");
+        continue;
+      end
+      if (low > low_last) begin
+        fail($sformatf("MIN_FREE_IDS rises from %0d to %0d without a re-arm", low_last, low));
+      end
+      if (low < low_floor || free < low_floor) begin
+        fail($sformatf("FREE_IDS %0d or MIN_FREE_IDS %0d is below %0d", free, low, low_floor));
+      end
+      if (low < low_last) begin
+        low_falls++;
+      end
+      low_last = low;
+      low_pairs++;
+    end
+  endtask
+
+  task automatic wait_low_frames();
+    logic [31:0] value;
+    bit          error;
+    realtime     limit;
+    limit = $realtime + 100000.0;
+    forever begin
+      apb_read(REG_FRAMES, value, error);
+      if (!error && value == low_frames) begin
+        break;
+      end
+      if ($realtime > limit) begin
+        fail($sformatf("FRAMES stays at %0d, %0d expected", value, low_frames));
+        break;
+      end
+      repeat (8) @(posedge apb_pclk);
+    end
+  endtask
+
+  task automatic low_evict(input logic [20:0] key);
+    apb_write(REG_EVICT_KEY, {11'd0, key}, 1'b0);
+    apb_write(REG_EVICT, 32'd1, 1'b0);
+    status_settle();
+    poll_status(32'd1 << STATUS_CORE_READY, (32'd1 << STATUS_EVICT_BUSY) | (32'd1 << STATUS_CORE_READY), 20);
+  endtask
+
+  task automatic expect_sticky(input bit map_cleared, input bit evict_miss, input string label);
+    logic [31:0] value;
+    bit          error;
+    apb_read(REG_STATUS, value, error);
+    if (error || value[STATUS_MAP_CLEARED] !== map_cleared || value[STATUS_EVICT_MISS] !== evict_miss) begin
+      fail($sformatf("%s: STATUS %08h, map_cleared %0b and evict_miss %0b expected", label, value, map_cleared,
+                     evict_miss));
+    end
+  endtask
+
+  // Reads during a reset or an initialization answer with pslverr and 0,
+  // until the first one after core_ready rises. That one comes from a
+  // snapshot taken before the re-arm (0) or after it. It is read alone,
+  // since a pair may straddle the re-arm.
+  task automatic low_after_reset(input string label);
+    logic [31:0] low;
+    bit          error;
+    int          refused;
+    realtime     limit;
+    refused = 0;
+    limit   = $realtime + 20000.0;
+    forever begin
+      apb_read(REG_MIN_FREE_IDS, low, error);
+      if (!error) begin
+        break;
+      end
+      if (low !== 32'd0) begin
+        fail($sformatf("%s: a refused read of MIN_FREE_IDS returns %08h", label, low));
+      end
+      refused++;
+      if ($realtime > limit) begin
+        fail($sformatf("%s: MIN_FREE_IDS answers with pslverr for 20 us", label));
+        break;
+      end
+      repeat (4) @(posedge apb_pclk);
+    end
+    if (low != 0 && (low < FREE_AT_REST || low > FREE_AFTER_INIT)) begin
+      fail($sformatf("%s: first MIN_FREE_IDS after the initialization is %0d", label, low));
+    end
+    if (refused == 0) begin
+      fail($sformatf("%s: no read met the initialization", label));
+    end
+    if (verbose) begin
+      $display("%0.1f ns %s: %0d refused reads, then MIN_FREE_IDS %0d", $realtime, label, refused, low);
+    end
+    expect_pair(FREE_AT_REST, FREE_AT_REST, {label, ", at rest"});
+  endtask
+
+  // --------------------------------------------------------------------
+  // Re-arm against a change of FREE_IDS
+  // --------------------------------------------------------------------
+
+  // A depth beat that ends the frame at core negedge B, and a STATUS_CLEAR
+  // re-arm whose setup phase starts at APB negedge S, with S - B from
+  // offset to offset plus half a core cycle. Both times are found ahead
+  // from the clock periods, which the bench itself sets.
+  task automatic rearm_near_beat(input logic [63:0] data, input real offset, output real placed);
+    realtime start;
+    realtime period;
+    realtime beat_at;
+    realtime write_at;
+    int      cycles;
+    @(negedge core_clk);
+    start = $realtime;
+    @(negedge core_clk);
+    period = $realtime - start;
+    start  = $realtime;
+    for (cycles = 4; cycles < 64; cycles++) begin
+      beat_at  = start + cycles * period;
+      write_at = 5.0 * $ceil((beat_at + offset) / 5.0 - 1.0e-6);
+      if (write_at - beat_at - offset < 0.5 * period && write_at > start + 0.1) begin
+        break;
+      end
+    end
+    placed = write_at - beat_at;
+    fork
+      begin
+        repeat (cycles) @(negedge core_clk);
+        if ($realtime - beat_at > 0.002 || beat_at - $realtime > 0.002) begin
+          fail($sformatf("sweep beat placed at %0.3f ns, %0.3f ns planned", $realtime, beat_at));
+        end
+        depth_tdata  = data;
+        depth_tuser  = 1'b0;
+        depth_tlast  = 1'b1;
+        depth_tvalid = 1'b1;
+        @(posedge core_clk);
+        if (depth_tready !== 1'b1) begin
+          fail("sweep beat not taken at its first edge");
+          while (depth_tready !== 1'b1) begin
+            @(posedge core_clk);
+          end
+        end
+        @(negedge core_clk);
+        depth_tvalid = 1'b0;
+        depth_tlast  = 1'b0;
+      end
+      begin
+        while ($realtime < write_at - 0.001) begin
+          @(negedge apb_pclk);
+        end
+        if ($realtime - write_at > 0.002) begin
+          fail($sformatf("sweep write placed at %0.3f ns, %0.3f ns planned", $realtime, write_at));
+        end
+        apb_aligned = 1'b1;
+        apb_write(REG_STATUS_CLEAR, CLEAR_REARM, 1'b0);
+      end
+    join
+  endtask
+
+  // The anchor's hit opens the frame, and the last beat allocates brick
+  // (100, 100, brick). The re-arm and the allocation meet in some order,
+  // and in each the mark ends equal to the count.
+  task automatic sweep_allocation(input int brick, input real offset);
+    real placed;
+    low_beat(line_depth(LINE_ANCHOR), 1'b1, 1'b1);
+    rearm_near_beat(line_depth(brick), offset, placed);
+    low_frames++;
+    wait_low_frames();
+    low_count--;
+    expect_pair(low_count, low_count, $sformatf("allocation %0.2f ns before the re-arm", placed));
+  endtask
+
+  // The brick is evicted in an open frame, so its ID waits in quarantine
+  // until the last beat closes the frame. A re-arm before the release
+  // keeps the old count, one after it takes the new one.
+  task automatic sweep_release(input int trial, input int brick, input real offset);
+    logic [31:0] free;
+    logic [31:0] low;
+    bit          error;
+    real         placed;
+    low_beat(line_depth(LINE_ANCHOR), 1'b1, 1'b1);
+    repeat (40) @(posedge core_clk);
+    low_evict({7'd100, 7'd100, 7'(brick)});
+    rearm_near_beat(64'd0, offset, placed);
+    low_frames++;
+    wait_low_frames();
+    status_settle();
+    read_pair(free, low, error);
+    sweep_placed[trial] = placed;
+    if (error || free != low_count + 1 || (low != low_count && low != low_count + 1)) begin
+      fail($sformatf("release %0.2f ns before the re-arm: FREE_IDS %0d and MIN_FREE_IDS %0d (pslverr %0b) from %0d",
+                     placed, free, low, error, low_count));
+    end
+    sweep_raised[trial] = low == low_count + 1;
+    low_count++;
+  endtask
+
+  // Outcomes of the release sweep in order of offset: the old count up to
+  // one offset and the new count from there on
+  task automatic check_release_sweep();
+    int  order [SWEEP_TRIALS];
+    int  swap;
+    int  steps;
+    real step_at;
+    for (int index = 0; index < SWEEP_TRIALS; index++) begin
+      order[index] = index;
+    end
+    for (int first = 0; first < SWEEP_TRIALS; first++) begin
+      for (int second = first + 1; second < SWEEP_TRIALS; second++) begin
+        if (sweep_placed[order[second]] < sweep_placed[order[first]]) begin
+          swap          = order[first];
+          order[first]  = order[second];
+          order[second] = swap;
+        end
+      end
+    end
+    steps   = 0;
+    step_at = 0.0;
+    for (int index = 1; index < SWEEP_TRIALS; index++) begin
+      if (sweep_raised[order[index]] != sweep_raised[order[index - 1]]) begin
+        steps++;
+        step_at = sweep_placed[order[index]];
+        if (!sweep_raised[order[index]]) begin
+          fail($sformatf("a re-arm %0.2f ns after the beat keeps the old count, one at %0.2f ns took the new",
+                         sweep_placed[order[index]], sweep_placed[order[index - 1]]));
+        end
+      end
+    end
+    if (steps == 0) begin
+      fail($sformatf("the release sweep (%0.2f to %0.2f ns) never met the release", sweep_placed[order[0]],
+                     sweep_placed[order[SWEEP_TRIALS - 1]]));
+    end
+    $display("%0.1f ns release sweep: the new count is taken from %0.2f ns, %0d step(s)", $realtime, step_at,
+             steps);
+  endtask
+
+  // --------------------------------------------------------------------
+  // Run
+  // --------------------------------------------------------------------
+
+  task automatic run_min_free();
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit          error;
+    int          waits;
+    int          accepted;
+
+    // Power-on: the mark is 0 until the initialization has re-armed it
+    do_all_resets(0);
+    apb_read_check(REG_ID, 32'h0BA1_0101, 32'hFFFF_FFFF, 1'b0);
+    tap_check_idcode(1'b1);
+    low_after_reset("power-on");
+    expect_sticky(1'b1, 1'b0, "power-on");
+    apb_write(REG_MIN_FREE_IDS, 32'd0, 1'b1);
+    expect_pair(FREE_AT_REST, FREE_AT_REST, "write to MIN_FREE_IDS");
+
+    // Allocations: the mark follows the count down
+    low_configure(1'b1);
+    low_floor = FREE_AT_REST - 512;
+    low_last  = FREE_AT_REST;
+    low_watching = 1'b1;
+    fork
+      begin
+        plane_frame(0, 512);
+        low_watching = 1'b0;
+      end
+      watch_pairs();
+    join
+    wait_low_frames();
+    if (low_falls < 4) begin
+      fail($sformatf("MIN_FREE_IDS fell %0d times in %0d reads during 512 allocations", low_falls, low_pairs));
+    end
+    if (verbose) begin
+      $display("%0.1f ns allocations: MIN_FREE_IDS fell %0d times in %0d reads", $realtime, low_falls, low_pairs);
+    end
+    expect_pair(FREE_AT_REST - 512, FREE_AT_REST - 512, "after 512 allocations");
+
+    // Evictions with no frame open free their IDs at once, and the mark stays
+    for (int index = 0; index < 8; index++) begin
+      low_evict(plane_key(index));
+    end
+    expect_pair(FREE_AT_REST - 504, FREE_AT_REST - 512, "after 8 evictions");
+
+    // Re-arm alone leaves the sticky bits, sticky clears alone leave the mark
+    low_evict(plane_key(0));
+    expect_sticky(1'b1, 1'b1, "eviction of a freed brick");
+    apb_write(REG_STATUS_CLEAR, CLEAR_REARM, 1'b0);
+    expect_pair(FREE_AT_REST - 504, FREE_AT_REST - 504, "re-arm alone");
+    expect_sticky(1'b1, 1'b1, "re-arm alone");
+    for (int index = 8; index < 12; index++) begin
+      low_evict(plane_key(index));
+    end
+    apb_write(REG_STATUS_CLEAR, CLEAR_STICKY, 1'b0);
+    expect_pair(FREE_AT_REST - 500, FREE_AT_REST - 504, "sticky clear alone");
+    expect_sticky(1'b0, 1'b0, "sticky clear alone");
+
+    // Re-arm and sticky clears in one write
+    low_evict(plane_key(12));
+    low_evict(plane_key(0));
+    apb_write(REG_STATUS_CLEAR, CLEAR_REARM | CLEAR_STICKY, 1'b0);
+    expect_sticky(1'b0, 1'b0, "re-arm with sticky clears, at once");
+    expect_pair(FREE_AT_REST - 499, FREE_AT_REST - 499, "re-arm with sticky clears");
+    expect_sticky(1'b0, 1'b0, "re-arm with sticky clears");
+
+    // A clear written while another is in flight is merged into the next
+    low_evict(plane_key(13));
+    low_evict(plane_key(0));
+    apb_write(REG_STATUS_CLEAR, CLEAR_EVICT_MISS, 1'b0);
+    apb_aligned = 1'b1;
+    apb_write(REG_STATUS_CLEAR, CLEAR_REARM, 1'b0);
+    expect_pair(FREE_AT_REST - 498, FREE_AT_REST - 498, "re-arm merged after a sticky clear");
+    expect_sticky(1'b0, 1'b0, "re-arm merged after a sticky clear");
+    low_evict(plane_key(14));
+    low_evict(plane_key(0));
+    apb_write(REG_STATUS_CLEAR, CLEAR_REARM, 1'b0);
+    apb_aligned = 1'b1;
+    apb_write(REG_STATUS_CLEAR, CLEAR_EVICT_MISS, 1'b0);
+    expect_pair(FREE_AT_REST - 497, FREE_AT_REST - 497, "sticky clear merged after a re-arm");
+    expect_sticky(1'b0, 1'b0, "sticky clear merged after a re-arm");
+
+    // Re-arms swept across a change of the count, first a fall, then a rise
+    low_configure(1'b0);
+    low_beat(line_depth(LINE_ANCHOR), 1'b1, 1'b1);
+    low_beat(64'd0, 1'b0, 1'b1);
+    low_frames++;
+    wait_low_frames();
+    low_count = FREE_AT_REST - 498;
+    expect_pair(low_count, low_count, "line anchor");
+    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
+      sweep_allocation(2 + trial, SWEEP_ALLOC_NS + trial * SWEEP_STEP_NS);
+      sweep_release(trial, 2 + trial, SWEEP_CLOSE_NS + trial * SWEEP_STEP_NS);
+    end
+    check_release_sweep();
+
+    // Map clears, each with a re-arm written behind it, which the core takes
+    // before or during the initialization, or which is refused
+    accepted = 0;
+    for (int gap = 0; gap < 3; gap++) begin
+      low_evict({7'd100, 7'd100, 7'(LINE_ANCHOR)});
+      apb_write(REG_MAP_CLEAR, 32'd1, 1'b0);
+      apb_gap(gap);
+      apb_transfer(1'b1, REG_STATUS_CLEAR, CLEAR_REARM | CLEAR_EVICT_MISS, unused, error, waits);
+      accepted += int'(!error);
+      if (verbose) begin
+        $display("%0.1f ns re-arm %0d APB cycles after MAP_CLEAR: pslverr %0b", $realtime, gap, error);
+      end
+      wait_commands_done();
+      expect_pair(FREE_AT_REST, FREE_AT_REST, $sformatf("map clear, re-arm %0d cycles behind", gap));
+      low_beat(line_depth(LINE_ANCHOR), 1'b1, 1'b1);
+      low_beat(64'd0, 1'b0, 1'b1);
+      low_frames++;
+      wait_low_frames();
+    end
+    if (accepted == 0) begin
+      fail("every re-arm written behind a MAP_CLEAR was refused");
+    end
+    expect_pair(FREE_AT_REST - 1, FREE_AT_REST - 1, "anchor after the map clears");
+
+    // Memory test: the mark is below the count before it, and full after
+    low_evict({7'd100, 7'd100, 7'(LINE_ANCHOR)});
+    expect_pair(FREE_AT_REST, FREE_AT_REST - 1, "before the memory test");
+    tap_bist_start();
+    tap_bist_wait(1'b1, 1'b0, 20);
+    read_pair(value, unused, error);
+    tap_bist_wait(1'b0, 1'b0, 100);
+    wait_commands_done();
+    expect_pair(FREE_AT_REST, FREE_AT_REST, "after the memory test");
+
+    // Core reset in mid-traffic
+    low_configure(1'b1);
+    low_stop = 1'b0;
+    fork
+      plane_frame(0, 1024);
+      begin
+        repeat (1500) @(negedge core_clk);
+        low_stop = 1'b1;
+        core_reset_pulse(8);
+      end
+      begin
+        repeat (1400) @(negedge core_clk);
+        read_pair(value, unused, error);
+        while (core_rst_n === 1'b1) begin
+          @(negedge apb_pclk);
+        end
+        read_pair(value, unused, error);
+        if (!error) begin
+          fail("FREE_IDS and MIN_FREE_IDS answer without pslverr in a core reset");
+        end
+      end
+    join
+    low_stop   = 1'b0;
+    low_frames = 0;
+    apb_read_check(REG_ID, 32'h0BA1_0101, 32'hFFFF_FFFF, 1'b0);
+    low_after_reset("core reset");
+  endtask
+
   // ====================================================================
   // Script
   // ====================================================================
@@ -1837,6 +2373,9 @@ module oba_top_tb;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "smoke";
     end
+    if (!$value$plusargs("cases=%s", cases_folder)) begin
+      cases_folder = cases_beside_bench();
+    end
     verbose = $test$plusargs("verbose");
     ram_fault_given = $test$plusargs("ram_fault=");
     reset_map_state();
@@ -1844,13 +2383,24 @@ module oba_top_tb;
     for (int id = 0; id < BRICKS; id++) begin
       id_listed[id] = 0;
     end
-    load_files();
-    monitor_armed = 1'b1;
-    run_script();
+    if (test_name == "min_free") begin
+      run_min_free();
+    end else begin
+      load_files();
+      monitor_armed = 1'b1;
+      run_script();
+    end
     wait_frames(frame_position.size(), 100);
     if (frames_checked != frame_position.size()) begin
       fail($sformatf("%0d frames checked, %0d expected", frames_checked, frame_position.size()));
     end
+
+    // The smoke run goes on with the low-water mark checks, with the frame
+    // monitor off, so that the bench keeps its number of runs.
+    if (test_name == "smoke") begin
+      monitor_armed = 1'b0;
+      run_min_free();
+    end
     if (window_entries > 0) begin
       real cycles;
       real rate;
diff --git a/tb/oba_top_xcheck_tb.sv b/tb/oba_top_xcheck_tb.sv
index f3010f9..2ea22e8 100644
--- a/tb/oba_top_xcheck_tb.sv
+++ b/tb/oba_top_xcheck_tb.sv
@@ -25,8 +25,8 @@ module oba_top_xcheck_tb;
   localparam logic [11:0] REG_STATUS       = 12'h008;
   localparam logic [11:0] REG_IMAGE_WIDTH  = 12'h100;
   localparam logic [11:0] REG_IMAGE_HEIGHT = 12'h104;
-  localparam logic [31:0] ID_VALUE         = 32'h0BA1_0100;
-  localparam logic [31:0] IDCODE_VALUE     = 32'h10BA_1001;
+  localparam logic [31:0] ID_VALUE         = 32'h0BA1_0101;
+  localparam logic [31:0] IDCODE_VALUE     = 32'h20BA_1001;
 
   // ====================================================================
   // Clocks and design
diff --git a/tests/cases/top_config_stim.hex b/tests/cases/top_config_stim.hex
index 3aa2546..9c2377c 100644
--- a/tests/cases/top_config_stim.hex
+++ b/tests/cases/top_config_stim.hex
@@ -525,11 +525,11 @@
 02000140ffffffff000163fd
 02000144ffffffff00003413
 02000148ffffffff00010001
-02000000ffffffff0ba10100
+02000000ffffffff0ba10101
 0201001c0000000000000000
 0101001c0000000012345678
-020100380000000000000000
-010100380000000012345678
+0201003c0000000000000000
+0101003c0000000012345678
 020100fc0000000000000000
 010100fc0000000012345678
 0201014c0000000000000000
@@ -546,11 +546,12 @@
 0101002c00000000ffffffff
 0101003000000000ffffffff
 0101003400000000ffffffff
+0101003800000000ffffffff
 02000004ffffffff00000000
 0200000cffffffff00000000
 02000014ffffffff00000000
 02000018ffffffff00000000
-02000003ffffffff0ba10100
+02000003ffffffff0ba10101
 0100010a0000000000001234
 02000108ffffffff00001234
 010001080000000000000000
diff --git a/tests/cases/top_smoke_stim.hex b/tests/cases/top_smoke_stim.hex
index e8b2899..11edfea 100644
--- a/tests/cases/top_smoke_stim.hex
+++ b/tests/cases/top_smoke_stim.hex
@@ -35,7 +35,7 @@
 02000144ffffffff00003413
 02000148ffffffff00010001
 010000040000000000000001
-02000000ffffffff0ba10100
+02000000ffffffff0ba10101
 600000010000000000000000
 610000000000000000000000
 05020008000002f700000043
diff --git a/tests/test_model.py b/tests/test_model.py
index 88951d5..e189f22 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -167,3 +167,103 @@ def test_free_list_empty_but_buffers_full_is_exact():
     block.map.segment(keys)
     frame = block.map.end_frame()
     assert frame.new_lo == frame.new_hi == model.BRICK_BUFFER
+
+
+# ======================================================================
+# Free ID low-water mark and identifiers
+# ======================================================================
+
+
+def plane_keys(count, z=0):
+    return [model.make_key(x, y, z) for y in range(16) for x in range(64)][:count]
+
+
+def allocate_singly(block, keys):
+    """One new brick a frame, so that each can be evicted by its key."""
+    for key in keys:
+        block.map.begin_frame()
+        block.map.segment([key])
+        block.map.end_frame()
+
+
+def test_identifiers_of_release_1_1():
+    assert model.ID_VALUE == 0x0BA10101
+    assert model.IDCODE_VALUE == 0x20BA1001
+    assert model.REG_MIN_FREE_IDS == 0x038
+    assert model.CLEAR_MIN_REARM == 1 << 10
+    assert not model.CLEAR_MIN_REARM & model.STATUS_STICKY
+
+
+def test_min_free_follows_allocations_down():
+    block = fill_block(0)
+    assert block.min_free_ids() == block.free_ids() == model.Interval(6132, 6132)
+    block.map.begin_frame()
+    block.map.segment(plane_keys(512))
+    block.map.end_frame()
+    assert block.free_ids() == model.Interval(6132 - 512, 6132 - 512)
+    assert block.min_free_ids() == block.free_ids()
+
+
+def test_min_free_does_not_rise_with_evictions():
+    block = fill_block(0)
+    keys = plane_keys(40)
+    allocate_singly(block, keys)
+    for key in keys[:8]:
+        assert block.evict(key)
+    assert block.free_ids().lo == 6132 - 40 + 8
+    assert block.min_free_ids() == model.Interval(6132 - 40, 6132 - 40)
+
+
+def test_evictions_in_an_open_frame_leave_the_mark_alone():
+    block = fill_block(0)
+    keys = plane_keys(20)
+    allocate_singly(block, keys)
+    block.map.begin_frame()
+    block.map.segment(keys[10:11])
+    assert block.evict(keys[0])
+    assert block.free_ids().lo == 6132 - 20
+    block.map.end_frame()
+    assert block.free_ids().lo == 6132 - 19
+    assert block.min_free_ids().lo == 6132 - 20
+
+
+def test_status_clear_bit_10_rearms_alone():
+    block = fill_block(0)
+    keys = plane_keys(30)
+    allocate_singly(block, keys)
+    for key in keys[:5]:
+        block.evict(key)
+    block.evict(keys[0])
+    assert block.evict_miss and block.map_cleared
+
+    # Sticky clears leave the mark, and the re-arm leaves the sticky bits
+    block.status_clear(model.STATUS_MAP_CLEARED)
+    assert block.min_free_ids().lo == 6132 - 30
+    block.status_clear(model.CLEAR_MIN_REARM)
+    assert block.min_free_ids() == block.free_ids() == model.Interval(6132 - 25, 6132 - 25)
+    assert block.evict_miss
+
+    # Both in one write
+    block.evict(keys[5])
+    block.status_clear(model.CLEAR_MIN_REARM | model.STATUS_EVICT_MISS)
+    assert block.min_free_ids().lo == 6132 - 24 and not block.evict_miss
+
+
+def test_every_initialization_rearms_at_the_full_count():
+    for finish in ('map_clear', 'bist', 'core_reset'):
+        block = fill_block(0)
+        keys = plane_keys(100)
+        allocate_singly(block, keys)
+        block.evict(keys[0])
+        getattr(block, finish)()
+        assert block.min_free_ids() == block.free_ids() == model.Interval(6132, 6132), finish
+
+
+def test_min_free_bounds_when_ids_run_dry():
+    block = fill_block(model.BRICK_COUNT - 100)
+    block.map.begin_frame()
+    extra = [model.make_key(x, y, z) for x in range(64, 80) for y in range(16) for z in range(2)][:200]
+    block.map.segment(extra)
+    block.map.end_frame()
+    assert block.min_free_ids() == block.free_ids()
+    assert block.min_free_ids().lo == 0
