--- a/tb/cpa_slice_tb.sv
+++ b/tb/cpa_slice_tb.sv
@@ -145,6 +145,10 @@
 
   // vector file
 
+`ifndef VECTOR_FOLDER
+`define VECTOR_FOLDER "tests/cases/"
+`endif
+
   task automatic load_vectors();
     string path;
     int    last;
@@ -154,7 +158,7 @@
     logic [31:0] low;
     logic [31:0] high;
 
-    path = {"tests/cases/", test_name, ".hex"};
+    path = {`VECTOR_FOLDER, test_name, ".hex"};
     foreach (vectors[i]) vectors[i] = '1;
     $readmemh(path, vectors);
 
