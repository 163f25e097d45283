--- a/rtl/ecr_ahb_bridge.sv
+++ b/rtl/ecr_ahb_bridge.sv
@@ -27,7 +27,7 @@
   input  logic [31:0] reg_rsp_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h0EC7_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0EC7_0130;
 
   typedef enum logic [2:0] {
     BUS_IDLE,
--- a/rtl/ecr_tap.sv
+++ b/rtl/ecr_tap.sv
@@ -11,7 +11,7 @@
   output logic        status_hold     // from Capture-DR entry to Update-DR
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1EC7_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2EC7_0001;
 
   localparam logic [3:0] IDCODE = 4'h1;
   localparam logic [3:0] MBIST_CTRL = 4'h8;
