--- a/tb/ccp_tb.sv
+++ b/tb/ccp_tb.sv
@@ -136,6 +136,8 @@
   int pred_hold_until = 0;
   bit command_hold = 0;
   bit pred_force_low = 0;
+  bit show_idle_command = 0;
+  logic [63:0] idle_command = '0;
   int conv_index = 0;
   bit conv_presenting = 0;
   int conv_latency = 0;
@@ -473,6 +475,8 @@
     cmd_valid <= dec.command_busy;
     if (dec.command_busy)
       cmd_data <= dec.command_current.data;
+    else if (show_idle_command)
+      cmd_data <= idle_command;
 
     // Conventional prediction, an endless stream counted from the last core reset. With a latency
     // set, a start's conventional beats come only that many cycles after the start is accepted.
@@ -1274,6 +1278,160 @@
       fail("bench: register reset run sets the width error");
   endtask
 
+  // STATUS read against the model, with RESERVED_CMD also held to the value that the case expects
+  task automatic check_reserved(bit expected_bit, string what);
+    logic [31:0] data;
+
+    wait_idle(200);
+    reg_access(0, 2, '0, data);
+    if (data !== model.status())
+      fail($sformatf("STATUS %s reads %h, expected %h", what, data, model.status()));
+    else if (data[17] !== expected_bit)
+      fail($sformatf("RESERVED_CMD %s is %0d in the block and the model, expected %0d", what, data[17],
+                     expected_bit));
+    else
+      other_checks++;
+  endtask
+
+  // mode and size codes of one start of the block pushed last (component 0 is its Cb start); -1 keeps a field
+  function automatic void recode_start(int component, int mode_code, int width_code, int height_code);
+    tb_command c;
+
+    c = dec.command_queue[dec.command_queue.size() - 2 + component];
+    if ((width_code > 4 && c.block.width != 64) || (height_code > 4 && c.block.height != 64))
+      fail($sformatf("bench: size code over 4 on %s", c.block.describe()));
+    if (mode_code >= 0)
+      c.data[60:59] = 2'(mode_code);
+    if (width_code >= 0)
+      c.data[56:54] = 3'(width_code);
+    if (height_code >= 0)
+      c.data[53:51] = 3'(height_code);
+  endfunction
+
+  // After rst_n: CTU 0's right column fills the left-column store, and a strip of CTU 1 gives the
+  // blocks below it their top neighbors.
+  task automatic reserved_fresh_state(bit strip);
+    core_reset_pulse(45.0, 1);
+    dec.gen_row = 0;
+    check_reserved(0, "after rst_n");
+    dec.push_other(56, 0, 8, 64);
+    dec.push_ctu_end(0, 0);
+    if (strip)
+      dec.push_other(64, 0, 64, 8);
+  endtask
+
+  task automatic run_reserved();
+    int modes [8] = '{3, -1, -1, -1, -1, -1, -1, 3};
+    int width_codes [8] = '{-1, 5, 6, 7, -1, -1, -1, 7};
+    int height_codes [8] = '{-1, -1, -1, -1, 5, 6, 7, 7};
+    int widths [8] = '{16, 64, 64, 64, 8, 4, 16, 64};
+    int heights [8] = '{16, 8, 8, 4, 64, 64, 64, 64};
+    string cases [8] = '{"mode 3", "width code 5", "width code 6", "width code 7", "height code 5", "height code 6",
+                         "height code 7", "mode 3 with width and height code 7"};
+    tb_command target;
+    int count;
+    int held_cycle;
+    int first_start;
+    int taken;
+    int read_cycle;
+    logic [31:0] data;
+
+    reg_write_config(0, 32'd3);
+    reg_write_config(1, 32'd8192);
+
+    // in range: no-ops and a CTU_END whose bits look like reserved codes, modes 0 to 2, size codes up to 4
+    core_reset_pulse(45.0, 1);
+    dec.gen_row = 0;
+    dec.push_command(64'h0000_0000_0000_0000);
+    dec.push_command(64'h3FFF_FFFF_FFFF_FFFF);
+    dec.push_command(64'h99FF_FFFF_FFFF_FFFF);
+    check_reserved(0, "after no-ops and CTU_END 25");
+    dec.push_other(56, 0, 4, 64);
+    void'(dec.push_tscpm(60, 0, 4, 64, 1, -1, -1, dec.texture(dec.gen_style)));
+    dec.push_ctu_end(0, 0);
+    dec.push_other(64, 0, 64, 8);
+    void'(dec.push_tscpm(64, 8, 64, 8, 0, -1, -1, dec.texture(dec.gen_style)));
+    void'(dec.push_tscpm(64, 16, 32, 16, 2, -1, -1, dec.texture(dec.gen_style)));
+    void'(dec.push_tscpm(96, 16, 32, 16, 1, -1, -1, dec.texture(dec.gen_style)));
+    dec.command_queue[$].data[32:0] = '1;
+    wait_idle(20);
+
+    // reserved codes on cmd_data while cmd_valid is low
+    show_idle_command = 1;
+    idle_command = 64'h7FFF_FFFF_FFFF_FFFF;
+    repeat (150) @(posedge clk);
+    idle_command = 64'hFFFF_FFFF_FFFF_FFFF;
+    repeat (150) @(posedge clk);
+    show_idle_command = 0;
+    check_reserved(0, "after in-range starts");
+
+    // A mode-3 start held at the port with cmd_ready low has not set the bit. With the output held off
+    // the block takes a fixed number of starts, so a first pass counts them and the second puts the
+    // mode-3 start right behind that many. Their luma is written beforehand and they read no neighbors,
+    // so that nothing else holds them back.
+    void'(dec.emit_luma(dec.texture(dec.gen_style), 64, 32, 64, 16, 0));
+    wait_idle(20);
+    dec.gen_skip_luma = 1;
+    pred_force_low = 1;
+    first_start = starts_checked;
+    taken = 0;
+    for (int n = 0; n < 16 && taken == 2 * n; n++) begin
+      void'(dec.push_tscpm(64 + 8 * (n % 8), 32 + 8 * (n / 8), 8, 8, n % 3, 0, 0, null));
+      repeat (300) @(posedge clk);
+      taken = starts_checked - first_start;
+    end
+    if (taken >= 31)
+      fail($sformatf("bench: %0d starts taken with the output held off", taken));
+    pred_force_low = 0;
+    wait_idle(20);
+
+    pred_force_low = 1;
+    for (int n = 0; n <= taken / 2; n++)
+      void'(dec.push_tscpm(64 + 8 * (n % 8), 32 + 8 * (n / 8), 8, 8, n % 3, 0, 0, null));
+    dec.gen_skip_luma = 0;
+    recode_start(taken % 2, 3, -1, -1);
+    target = dec.command_queue[dec.command_queue.size() - 2 + taken % 2];
+    count = 0;
+    while (!(dec.command_busy && dec.command_current.mark == target.mark) && !target.accepted && count < 5000) begin
+      @(posedge clk);
+      count++;
+    end
+    held_cycle = cycle;
+    repeat (50) @(posedge clk);
+    reg_access(0, 2, '0, data);
+    if (target.accepted || !(dec.command_busy && dec.command_current.mark == target.mark))
+      fail("bench: the mode-3 start was not held at the port while STATUS was read");
+    else if (data !== model.status() || data[17] !== 1'b0)
+      fail($sformatf("STATUS with a mode-3 start waiting at the port reads %h, expected %h", data, model.status()));
+    else
+      other_checks++;
+    read_cycle = cycle;
+    pred_force_low = 0;
+    check_reserved(1, "after the mode-3 start is accepted");
+    $display("reserved: %0d starts taken with the output held off; the mode-3 start behind them held at the port from cycle %0d, STATUS read by %0d, start accepted at %0d",
+             taken, held_cycle, read_cycle, target.block.accept_cycle);
+
+    // the bit holds over later starts and reg_rst_n, and rst_n clears it
+    void'(dec.push_tscpm(64, 48, 16, 16, 2, -1, -1, dec.texture(dec.gen_style)));
+    check_reserved(1, "after an in-range start");
+    reg_reset_pulse(45.0, 0);
+    check_reserved(1, "after reg_rst_n");
+    reserved_fresh_state(1);
+    dec.push_command(64'hC000_0000_0000_0000);
+    check_reserved(1, "after opcode 11");
+    void'(dec.push_tscpm(64, 8, 16, 16, 0, -1, -1, dec.texture(dec.gen_style)));
+    check_reserved(1, "after opcode 11 and an in-range start");
+
+    // each reserved field alone and all together, from a clear bit, on the Cb or the Cr start
+    for (int k = 0; k < 8; k++) begin
+      reserved_fresh_state(heights[k] < 64);
+      void'(dec.push_tscpm(64, (heights[k] < 64) ? 8 : 0, widths[k], heights[k], k % 3, -1, -1,
+                           dec.texture(dec.gen_style)));
+      recode_start(k % 2, modes[k], width_codes[k], height_codes[k]);
+      check_reserved(1, {"after a start with ", cases[k]});
+    end
+  endtask
+
   // model self-check on the worked example and the reciprocal table
   task automatic check_model();
     ccp_parameters result;
@@ -1293,6 +1451,8 @@
 
   initial begin
     int run_seed;
+    string tests [$];
+    int first_char;
 
     rst_n = 0;
     reg_rst_n = 0;
@@ -1345,21 +1505,32 @@
 
     // random runs keep flat content too; directed ones want a slope in every block
     dec.gen_style = (test_name == "random" || test_name == "small" || test_name == "backpressure") ? -1 : -2;
-    case (test_name)
-      "workload": run_workload();
-      "latency": run_latency();
-      "random": run_random(0);
-      "small": run_random(1);
-      "backpressure": run_backpressure();
-      "ctu_edges": run_ctu_edges();
-      "writeback": run_writeback();
-      "early": run_early();
-      "ctu_end": run_ctu_end();
-      "registers": run_registers();
-      "reset_core": run_reset_core();
-      "reset_reg": run_reset_reg();
-      default: fail({"unknown test ", test_name});
-    endcase
+
+    // a comma-separated list runs its tests one after another from one power-up
+    first_char = 0;
+    for (int n = 0; n <= test_name.len(); n++) begin
+      if (n == test_name.len() || test_name.getc(n) == ",") begin
+        tests.push_back(test_name.substr(first_char, n - 1));
+        first_char = n + 1;
+      end
+    end
+    foreach (tests[t])
+      case (tests[t])
+        "workload": run_workload();
+        "latency": run_latency();
+        "random": run_random(0);
+        "small": run_random(1);
+        "backpressure": run_backpressure();
+        "ctu_edges": run_ctu_edges();
+        "writeback": run_writeback();
+        "early": run_early();
+        "ctu_end": run_ctu_end();
+        "registers": run_registers();
+        "reset_core": run_reset_core();
+        "reset_reg": run_reset_reg();
+        "reserved": run_reserved();
+        default: fail({"unknown test ", tests[t]});
+      endcase
 
     wait_idle(20);
     $display("%s: %0d starts, %0d output beats and %0d other checks, %0d failures, %0d mismatching beats",
