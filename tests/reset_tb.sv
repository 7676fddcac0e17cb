// Control outputs of ccp after each reset, from an unknown start
`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD = 0.6896;
  localparam real REG_PERIOD = 10.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic cmd_valid = 1'b0;
  logic [63:0] cmd_data = '0;
  logic cmd_ready;

  logic rec_luma_valid = 1'b0;
  logic [159:0] rec_luma_data = '0;
  logic [15:0] rec_luma_mask = '0;
  logic [6:0] rec_luma_row = '0;
  logic [8:0] rec_luma_col = '0;
  logic rec_luma_ready;
  logic rec_chroma_valid = 1'b0;
  logic [79:0] rec_chroma_data = '0;
  logic [7:0] rec_chroma_mask = '0;
  logic rec_chroma_comp = 1'b0;
  logic [5:0] rec_chroma_row = '0;
  logic [8:0] rec_chroma_col = '0;
  logic rec_chroma_ready;

  logic conv_valid = 1'b0;
  logic [79:0] conv_data = '0;
  logic conv_ready;
  logic pred_valid;
  logic [79:0] pred_data;
  logic pred_comp;
  logic pred_last;
  logic pred_ready = 1'b1;

  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  ccp dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // run options
  bit stall;
  bit register_first;
  int failures = 0;
  int checks = 0;

  // The checks start once a reset has acted, three edges of its own clock
  // after the pin falls, and then hold to the end of the run.
  bit core_known = 1'b0;
  bit reg_known = 1'b0;
  int core_edges_in_reset = 0;
  int reg_edges_in_reset = 0;

  always @(posedge clk) begin
    core_edges_in_reset <= rst_n ? 0 : core_edges_in_reset + 1;
    if (!rst_n && core_edges_in_reset >= 2) begin
      core_known <= 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    reg_edges_in_reset <= reg_rst_n ? 0 : reg_edges_in_reset + 1;
    if (!reg_rst_n && reg_edges_in_reset >= 2) begin
      reg_known <= 1'b1;
    end
  end

  // traffic seen, so that the resets meet a busy block
  int beats_out = 0;
  int stalled_resets = 0;

  always @(posedge clk) begin
    if (pred_valid === 1'b1 && pred_ready === 1'b1) begin
      beats_out++;
    end
  end

  always @(negedge rst_n) begin
    if (pred_valid === 1'b1 && pred_ready === 1'b0) begin
      stalled_resets++;
    end
  end

  task automatic fail(string what);
    failures++;
    if (failures <= 20) begin
      $display("%0t: %s", $realtime, what);
    end
  endtask

  // unknown outputs, counted by name
  int unknown_count [string];
  realtime first_unknown [string];

  task automatic check_known(string name, logic value);
    checks++;
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_count[name]++;
      failures++;
    end
  endtask

  always @(negedge clk) begin
    if (core_known) begin
      check_known("cmd_ready", cmd_ready);
      check_known("rec_luma_ready", rec_luma_ready);
      check_known("rec_chroma_ready", rec_chroma_ready);
      check_known("conv_ready", conv_ready);
      check_known("pred_valid", pred_valid);
      check_known("pred_last", pred_last);
      check_known("pred_comp", pred_comp);
    end
    if (!rst_n && core_edges_in_reset >= 3) begin
      checks++;
      if ({cmd_ready, rec_luma_ready, rec_chroma_ready, conv_ready, pred_valid} !== 5'b0) begin
        fail("a ready or pred_valid is not low in core reset");
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_known) begin
      check_known("reg_ack", reg_ack);
    end
    if (!reg_rst_n && reg_edges_in_reset >= 3) begin
      checks++;
      if (reg_ack !== 1'b0) begin
        fail("reg_ack is not low in register reset");
      end
    end
  end

  // stimulus, driven just after the rising edge
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #0.05;
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
    #0.05;
  endtask

  task automatic send_command(logic [63:0] command);
    cmd_valid = 1'b1;
    cmd_data = command;
    do @(posedge clk); while (cmd_ready !== 1'b1);
    #0.05;
    cmd_valid = 1'b0;
  endtask

  task automatic send_luma_row(int row);
    rec_luma_valid = 1'b1;
    rec_luma_row = row;
    rec_luma_col = '0;
    rec_luma_mask = '1;
    for (int s = 0; s < 16; s++) begin
      rec_luma_data[s * 10 +: 10] = 10'(64 + row * 16 + s);
    end
    do @(posedge clk); while (rec_luma_ready !== 1'b1);
    #0.05;
    rec_luma_valid = 1'b0;
  endtask

  // START of an 8x8 block at the picture's top left, without neighbors
  function automatic logic [63:0] start_command(bit component);
    logic [63:0] command = '0;
    command[63:62] = 2'b01;
    command[61]    = component;
    command[56:54] = 3'd1;
    command[53:51] = 3'd1;
    return command;
  endfunction

  // Conventional beats are offered throughout, so only pred_ready stalls.
  always @(posedge clk) begin
    if (conv_valid && conv_ready) begin
      conv_data <= conv_data + 80'd1;
    end
  end

  // In the stalled run the prediction port stops once both starts are in,
  // so the next reset meets a full output queue.
  task automatic traffic;
    pred_ready = 1'b1;
    for (int row = 0; row < 16; row++) begin
      send_luma_row(row);
    end
    send_command(start_command(1'b0));
    send_command(start_command(1'b1));
    pred_ready = !stall;
    core_cycles(60);
  endtask

  task automatic register_read(logic [3:0] address);
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    reg_cycles(2);
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    stall = $test$plusargs("stall");
    register_first = $test$plusargs("register_first");
    $display("reset run: pred_ready %s, %s reset first", stall ? "low" : "high", register_first ? "register" : "core");
    if (stall) begin
      pred_ready = 1'b0;
    end

    // power-up: both pins low together for five reg_clk periods, one of them
    // falling first so that each reset acts alone on the unknown state
    reg_cycles(1);
    if (register_first) begin
      reg_rst_n = 1'b0;
      reg_cycles(4);
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
      reg_cycles(4);
      reg_rst_n = 1'b0;
    end
    reg_cycles(5);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // an access in the first cycle after release
    conv_valid = 1'b1;
    traffic();
    register_read(4'h3);

    // core reset alone, with traffic in flight and a register access open
    rst_n = 1'b0;
    reg_cycles(5);
    rst_n = 1'b1;
    reg_req = 1'b0;
    traffic();

    // register reset alone, in the middle of an access
    register_read(4'h0);
    reg_rst_n = 1'b0;
    reg_cycles(5);
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_cycles(4);
    traffic();

    // both again
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_cycles(5);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_cycles(10);

    if (!core_known || !reg_known) begin
      fail("a reset never acted");
    end
    if (beats_out == 0) begin
      fail("no prediction beat left the block");
    end
    if (stall && stalled_resets == 0) begin
      fail("no core reset met a stalled prediction port");
    end
    foreach (unknown_count[name]) begin
      $display("%s unknown at %0d checks, first at %0t", name, unknown_count[name], first_unknown[name]);
    end
    $display("reset run: %0d prediction beats, %0d core resets while stalled", beats_out, stalled_resets);
    $display("reset run: %0d checks, %0d failed", checks, failures);
    if (failures > 0) begin
      $error("control outputs unknown or not held after reset");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
