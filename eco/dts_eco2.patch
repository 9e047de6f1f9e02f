diff --git a/rtl/dts_pkg.sv b/rtl/dts_pkg.sv
index 492ff5a..e0b2c8e 100644
--- a/rtl/dts_pkg.sv
+++ b/rtl/dts_pkg.sv
@@ -9,7 +9,7 @@ package dts_pkg;
   localparam int ORDER_DEPTH = 32;
   localparam int QUANTUM_MAX = 64;
   localparam int QUANTUM_DEFAULT = 64;
-  localparam int CREDIT_THRESHOLD = 2;
+  localparam int CREDIT_THRESHOLD = 4;
   localparam int CORE_READY_DELAY = 32;
 
   // command opcodes
