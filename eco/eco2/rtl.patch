diff --git a/rtl/gse_checker.sv b/rtl/gse_checker.sv
index 5619d86..58883b4 100644
--- a/rtl/gse_checker.sv
+++ b/rtl/gse_checker.sv
@@ -4,7 +4,8 @@
 // detection store, and any other detection beat is dropped. A header that
 // cannot be matched yet is held with det_in_tready low. The deadline runs from
 // the start of the drain and settles the tile as missing if tlast has not come
-// by then.
+// by then. A packet whose tlast comes after the first 1,024 cycles of the
+// deadline is stored as usual and marked late, unless its tile is malformed.
 module gse_checker (
   input  logic        clk,
   input  logic        reset,
@@ -20,10 +21,11 @@ module gse_checker (
   input  logic        tile_begin,
   input  logic        drain_start,
   input  logic [15:0] tile_number,
+  input  logic        tile_malformed,
 
   output logic        settled,
   output logic [8:0]  detection_count,
-  output logic [2:0]  detection_errors,
+  output logic [3:0]  detection_errors,
   output logic        stale_event,
   output logic        dropped_event,
   output logic        missing_event,
@@ -46,7 +48,10 @@ module gse_checker (
   // The deadline fires when the counter reaches this value, one cycle after
   // the last cycle in which tlast is on time, because beats are handled one
   // cycle after they are accepted
-  localparam logic [10:0] DEADLINE = 11'd1024;
+  localparam logic [10:0] DEADLINE = 11'd1280;
+
+  // Release 2.0's deadline. A tlast handled from this count on is late.
+  localparam logic [10:0] LATE = 11'd1024;
 
   logic        gated_clk;
   logic        ready;
@@ -71,6 +76,7 @@ module gse_checker (
   logic        error_missing;
   logic        error_overflow;
   logic        error_header;
+  logic        error_late;
   logic        armed;
   logic [10:0] deadline_count;
 
@@ -90,6 +96,7 @@ module gse_checker (
   logic        store_beat;
   logic        drop_beat;
   logic        complete;
+  logic        late_tlast;
   logic        hold_waiting;
 
   // Store port
@@ -164,6 +171,11 @@ module gse_checker (
   assign complete   = (detection_now && storing && beat_last) || ended_by_header ||
                       (compare && match && candidate_last);
 
+  // The count is cleared only at the next drain start, so a late tlast must be
+  // qualified by armed, or a stale count would mark the next tile's packet.
+  assign late_tlast = detection_now && storing && beat_last && armed && (deadline_count >= LATE) &&
+                      !tile_malformed;
+
   assign stale_event   = (compare && earlier) || (deadline_fire && (mode == STORE));
   assign dropped_event = drop_beat;
   assign missing_event = deadline_fire || (compare && later);
@@ -211,6 +223,7 @@ module gse_checker (
       error_missing  <= 1'b0;
       error_overflow <= 1'b0;
       error_header   <= 1'b0;
+      error_late     <= 1'b0;
     end else begin
       if (store_beat) begin
         stored <= stored + 1'b1;
@@ -228,11 +241,14 @@ module gse_checker (
       if (ended_by_header) begin
         error_header <= 1'b1;
       end
+      if (late_tlast) begin
+        error_late <= 1'b1;
+      end
     end
   end
 
   assign detection_count  = missing ? 9'd0 : stored;
-  assign detection_errors = {error_header, error_overflow, error_missing};
+  assign detection_errors = {error_late, error_header, error_overflow, error_missing};
 
   // Deadline
   always_ff @(posedge gated_clk) begin
diff --git a/rtl/gse_ring_node.sv b/rtl/gse_ring_node.sv
index e0dd41a..cca7d30 100644
--- a/rtl/gse_ring_node.sv
+++ b/rtl/gse_ring_node.sv
@@ -46,7 +46,7 @@ module gse_ring_node #(
   localparam logic [7:0]  ADDRESS_ITERATIONS    = 8'h09;
   localparam logic [7:0]  ADDRESS_FLAGGED       = 8'h0A;
   localparam logic [7:0]  ADDRESS_ERRORS        = 8'h0B;
-  localparam logic [31:0] IDENTITY              = 32'h4753_4502;
+  localparam logic [31:0] IDENTITY              = 32'h4753_4503;
 
   // Core reset, seen from the ring
   logic core_reset_synced;
diff --git a/rtl/gse_stream.sv b/rtl/gse_stream.sv
index 916f195..9c7eb63 100644
--- a/rtl/gse_stream.sv
+++ b/rtl/gse_stream.sv
@@ -99,7 +99,7 @@ module gse_stream (
   // Checker and store
   logic        settled;
   logic [8:0]  detection_count;
-  logic [2:0]  detection_errors;
+  logic [3:0]  detection_errors;
   logic        stale_event;
   logic        dropped_event;
   logic        missing_event;
@@ -225,6 +225,7 @@ module gse_stream (
     .tile_begin        (tile_begin),
     .drain_start       (drain_start),
     .tile_number       (tile_number),
+    .tile_malformed    (tile_short || tile_long),
     .settled           (settled),
     .detection_count   (detection_count),
     .detection_errors  (detection_errors),
@@ -288,7 +289,7 @@ module gse_stream (
     .read_data             (target_read_data)
   );
 
-  assign error_bits = {3'd0, detection_errors, tile_long, tile_short};
+  assign error_bits = {2'd0, detection_errors, tile_long, tile_short};
 
   gse_results u_results (
     .clk                 (clk),
