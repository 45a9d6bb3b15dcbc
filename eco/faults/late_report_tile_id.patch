deliberate test bug: the reported tile identifier loads one edge after the tile ends, so a cut-short tile reports the identifier of the tile that cut it

--- a/build/graphcut_tile_id/src/rtl/loader.sv
+++ b/build/graphcut_tile_id/src/rtl/loader.sv
@@ -140,8 +140,14 @@
     end
   end
 
+  logic report_load;
+
+  always_ff @(posedge clk) begin
+    report_load <= last_pixel | cut_short;
+  end
+
   always_ff @(posedge clk) begin
-    if (last_pixel | cut_short) begin
+    if (report_load) begin
       report_tile_id <= tile_id;
     end
   end
