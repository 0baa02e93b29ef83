--- a/rtl/vds_revision_id.v
+++ b/rtl/vds_revision_id.v
@@ -5,8 +5,8 @@
 
   // Synthesis keeps this module with its ports, so the read logic takes each bit from its tie cell and a
   // metal revision can move a bit's wire to the tie-high cell (1) or to a tie-low cell (0).
-  TIEHIx1_ASAP7_75t_R u_bit0 (.H (revision[0]));
-  TIELOx1_ASAP7_75t_R u_bit1 (.L (revision[1]));
+  TIEHIx1_ASAP7_75t_R u_bit0 (.H (revision[1]));
+  TIELOx1_ASAP7_75t_R u_bit1 (.L (revision[0]));
   TIELOx1_ASAP7_75t_R u_bit2 (.L (revision[2]));
   TIELOx1_ASAP7_75t_R u_bit3 (.L (revision[3]));
   TIELOx1_ASAP7_75t_R u_bit4 (.L (revision[4]));
