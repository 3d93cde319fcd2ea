--- a/rtl/cae_builder.v
+++ b/rtl/cae_builder.v
@@ -348,7 +348,9 @@
     if (!rst_n)
       charge_pending <= 1'b0;
     else
-      charge_pending <= accept & charge_enable & ~desc_cancel;
+      // A descriptor accepted in the cycle in which its link arms again belongs to the closed
+      // TXOP and is not charged, so that the new TXOP opens with its whole limit.
+      charge_pending <= accept & charge_enable & ~desc_cancel & ~arm_valid[desc_link];
   end
 
   always @(posedge clk) begin
