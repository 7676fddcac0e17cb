--- a/model/ccp_model.sv
+++ b/model/ccp_model.sv
@@ -496,6 +496,11 @@
       field_h = int'(data[53:51]);
       s.width = 4 << ((field_w > 4) ? 4 : field_w);
       s.height = 4 << ((field_h > 4) ? 4 : field_h);
+
+      // reserved mode and size codes, carried out as mode 0 and code 4
+      if (data[60:59] == 2'd3 || field_w > 4 || field_h > 4)
+        reserved_command = 1;
+
       s.x = int'(data[50:39]);
       s.y = int'(data[38:33]);
       s.fusion_enable = fusion_enable;
