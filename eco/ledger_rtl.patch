--- a/rtl/cae_builder.v
+++ b/rtl/cae_builder.v
@@ -344,11 +344,16 @@
   reg [1:0]  charge_pending_link;
   reg [15:0] charge_pending_us;
 
+  // desc_link never holds 3, which reads the arm of link 2 here.
+  wire       desc_link_arm = desc_link[1] ? arm_valid[2] : arm_valid[desc_link[0]];
+
   always @(posedge clk) begin
     if (!rst_n)
       charge_pending <= 1'b0;
     else
-      charge_pending <= accept & charge_enable & ~desc_cancel;
+      // A descriptor accepted in the cycle in which its link arms again belongs to the closed
+      // TXOP and is not charged, so that the new TXOP opens with its whole limit.
+      charge_pending <= accept & charge_enable & ~desc_cancel & ~desc_link_arm;
   end
 
   always @(posedge clk) begin
