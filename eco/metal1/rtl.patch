diff --git a/rtl/top/vmu_top_registers.sv b/rtl/top/vmu_top_registers.sv
index 26df425..4e0c053 100644
--- a/rtl/top/vmu_top_registers.sv
+++ b/rtl/top/vmu_top_registers.sv
@@ -225,6 +225,8 @@ module vmu_top_registers
   end
 
   // Read data
+  // Each metal-only release sets the low byte of ID to its metal revision.
+  localparam logic [7:0] METAL_REVISION = 8'h01;
   logic [31:0] status;
   logic [31:0] read_data;
 
@@ -233,7 +235,7 @@ module vmu_top_registers
   always_comb begin
     read_data = '0;
     if (select_id) begin
-      read_data = ID_VALUE;
+      read_data = {ID_VALUE[31:8], METAL_REVISION};
     end
     if (select_status) begin
       read_data = status;
--- a/tb/vmu_tb_pkg.sv
+++ b/tb/vmu_tb_pkg.sv
@@ -13,7 +13,7 @@
 
   // ID register
   // The device code, then the base-layer revision and the metal revision
-  localparam logic [31:0] EXPECTED_ID = 32'h564D_0100;
+  localparam logic [31:0] EXPECTED_ID = 32'h564D_0101;
 
   // Pseudo-random numbers
   // We keep our own xorshift generator so that a seed gives the same traffic
