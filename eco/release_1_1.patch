diff --git a/rtl/mlse_pkg.sv b/rtl/mlse_pkg.sv
index 925c389..8205d13 100644
--- a/rtl/mlse_pkg.sv
+++ b/rtl/mlse_pkg.sv
@@ -71,6 +71,6 @@ package mlse_pkg;
   localparam logic [11:0] REG_LMS_ERROR   = 12'h040;
   localparam logic [11:0] REG_HISTOGRAM   = 12'h100;
   localparam logic [11:0] REG_TABLE       = 12'h400;
-  localparam logic [31:0] ID_VALUE        = 32'h4D4C_0102;
+  localparam logic [31:0] ID_VALUE        = 32'h4D4C_0103;
 
 endpackage
diff --git a/rtl/mlse_register_file.sv b/rtl/mlse_register_file.sv
index a5b8063..fb0f192 100644
--- a/rtl/mlse_register_file.sv
+++ b/rtl/mlse_register_file.sv
@@ -242,7 +242,7 @@ module mlse_register_file
     always_ff @(posedge gclk_cfg) begin
       if (rst) begin
         mu_q    <= DEFAULT_MU;
-        adapt_q <= 1'b0;
+        adapt_q <= 1'b1;
       end else begin
         if (p_wstrb[0]) mu_q    <= p_wdata[3:0];
         if (p_wstrb[1]) adapt_q <= p_wdata[8];
