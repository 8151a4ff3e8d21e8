--- a/rtl/gse_ghost_check.sv
+++ b/rtl/gse_ghost_check.sv
@@ -84,6 +84,7 @@
   logic               doppler_present;
   logic               tdm_half;
   logic               tdm_quarter;
+  logic               tdm_third;
 
   // Nearness of the detection in stage A
   logic [TARGETS-1:0] same_row;
@@ -170,6 +171,7 @@
       doppler_present <= sidelobe_doppler != 6'd0;
       tdm_half        <= (tdm_count == 3'd2) || (tdm_count == 3'd4);
       tdm_quarter     <= tdm_count == 3'd4;
+      tdm_third       <= tdm_count == 3'd3;
     end
   end
 
@@ -210,6 +212,7 @@
       logic [5:0] bin;
       logic [6:0] detection_row;
       logic [5:0] detection_bin;
+      logic [5:0] offset;
       row           = strongest_range[7*t +: 7];
       bin           = strongest_doppler[6*t +: 6];
       detection_row = a_range[t / (TARGETS / GROUPS)];
@@ -229,9 +232,11 @@
                                  (near_doppler(detection_bin, doppler_high[t]) ||
                                   near_doppler(detection_bin, doppler_low[t]));
 
-      near_tdm[t] = (tdm_half && near_doppler(detection_bin, bin ^ 6'd32)) ||
-                    (tdm_quarter && (near_doppler(detection_bin, bin + 6'd16) ||
-                                     near_doppler(detection_bin, bin + 6'd48)));
+      // TDM images by the detection's Doppler offset from the target, taken once
+      offset      = detection_bin - bin;
+      near_tdm[t] = (tdm_half && near_doppler(offset, 6'd32)) ||
+                    (tdm_quarter && (near_doppler(offset, 6'd16) || near_doppler(offset, 6'd48))) ||
+                    (tdm_third && (near_doppler(offset, 6'd21) || near_doppler(offset, 6'd43)));
     end
   end
 
--- a/rtl/gse_ring_node.sv
+++ b/rtl/gse_ring_node.sv
@@ -46,7 +46,7 @@
   localparam logic [7:0]  ADDRESS_ITERATIONS    = 8'h09;
   localparam logic [7:0]  ADDRESS_FLAGGED       = 8'h0A;
   localparam logic [7:0]  ADDRESS_ERRORS        = 8'h0B;
-  localparam logic [31:0] IDENTITY              = 32'h4753_4501;
+  localparam logic [31:0] IDENTITY              = 32'h4753_4502;
 
   // Core reset, seen from the ring
   logic core_reset_synced;
