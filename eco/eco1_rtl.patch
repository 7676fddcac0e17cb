--- a/rtl/ccp_seq.sv
+++ b/rtl/ccp_seq.sv
@@ -95,6 +95,7 @@
   logic [11:0] command_x;
   logic [5:0]  command_y;
   logic [5:0]  command_ctu;
+  logic        command_out_of_range;
   logic        pin_start;
   logic        pin_end;
 
@@ -108,6 +109,11 @@
   assign command_x = command[50:39];
   assign command_y = command[38:33];
   assign command_ctu = command[61:56];
+
+  // release 1.1: a start with mode 3 or a size code of 5 to 7 is still carried
+  // out as before, and also flags RESERVED_CMD
+  assign command_out_of_range = (command[60:59] == 2'd3) | (command[56:54] > 3'd4) | (command[53:51] > 3'd4);
+
   assign pin_start = cmd_valid & command_ready & ~cmd_data[63] & cmd_data[62];
   assign pin_end = cmd_valid & command_ready & cmd_data[63] & ~cmd_data[62];
 
@@ -850,7 +856,7 @@
       if (width_check & command_width_error) begin
         status_width_error <= 1'b1;
       end
-      if (command_valid & (command_opcode == 2'b11)) begin
+      if (command_valid & ((command_opcode == 2'b11) | (command_start & command_out_of_range))) begin
         status_reserved_cmd <= 1'b1;
       end
     end
