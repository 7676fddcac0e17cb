// Self-checking top-level testbench of ccp
`timescale 1ns/1ps

module ccp_tb;
  import ccp_model_pkg::*;
  import ccp_tb_pkg::*;

  // cycles from a CTU_END to the first beat of a start accepted before it, across a CTU boundary
  localparam int CTU_END_GAP = 2;

  // cycles from the owner's bottom-row beat to the beat behind it while another beat stands aside
  localparam int OWNER_AFTER_END_GAP = 4;

  // clocks and resets
  real period_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // register port
  logic reg_req;
  logic reg_write;
  logic [3:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // commands
  logic cmd_valid;
  logic [63:0] cmd_data;
  logic cmd_ready;

  // reconstruction write-back
  logic rec_luma_valid;
  logic [159:0] rec_luma_data;
  logic [15:0] rec_luma_mask;
  logic [6:0] rec_luma_row;
  logic [8:0] rec_luma_col;
  logic rec_luma_ready;
  logic rec_chroma_valid;
  logic [79:0] rec_chroma_data;
  logic [7:0] rec_chroma_mask;
  logic rec_chroma_comp;
  logic [5:0] rec_chroma_row;
  logic [8:0] rec_chroma_col;
  logic rec_chroma_ready;

  // conventional and final prediction
  logic conv_valid;
  logic [79:0] conv_data;
  logic conv_ready;
  logic pred_valid;
  logic [79:0] pred_data;
  logic pred_comp;
  logic pred_last;
  logic pred_ready;

  // scan, held off
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  ccp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .rec_luma_valid  (rec_luma_valid),
    .rec_luma_data   (rec_luma_data),
    .rec_luma_mask   (rec_luma_mask),
    .rec_luma_row    (rec_luma_row),
    .rec_luma_col    (rec_luma_col),
    .rec_luma_ready  (rec_luma_ready),
    .rec_chroma_valid(rec_chroma_valid),
    .rec_chroma_data (rec_chroma_data),
    .rec_chroma_mask (rec_chroma_mask),
    .rec_chroma_comp (rec_chroma_comp),
    .rec_chroma_row  (rec_chroma_row),
    .rec_chroma_col  (rec_chroma_col),
    .rec_chroma_ready(rec_chroma_ready),
    .conv_valid      (conv_valid),
    .conv_data       (conv_data),
    .conv_ready      (conv_ready),
    .pred_valid      (pred_valid),
    .pred_data       (pred_data),
    .pred_comp       (pred_comp),
    .pred_last       (pred_last),
    .pred_ready      (pred_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run state
  string test_name;
  tb_random timing_rng;
  tb_decoder dec;
  tb_conv conv_source;
  ccp_model model;

  int cycle = 0;
  int reg_cycle = 0;
  int failures = 0;
  int messages = 0;
  int mismatch_count = 0;
  int beats_checked = 0;
  int starts_checked = 0;
  int other_checks = 0;
  int tight_starts = 0;
  bit late_ready_noted = 0;
  int luma_stall_cycles = 0;
  int chroma_stall_cycles = 0;
  bit running = 0;

  // decoder queues, in decoding order per port
  tb_expect expected [$];

  // port timing
  int luma_gap_pct = 0;
  int chroma_gap_pct = 0;
  int command_gap_pct = 0;
  int conv_gap_pct = 0;
  int pred_stall_pct = 0;
  int max_gap = 8;
  int luma_hold_until = 0;
  int chroma_hold_until = 0;
  int command_hold_until = 0;
  int conv_hold_until = 0;
  int pred_hold_until = 0;
  int pred_ready_period = 0;
  bit command_hold = 0;
  bit pred_force_low = 0;
  bit show_idle_command = 0;
  logic [63:0] idle_command = '0;
  int conv_index = 0;
  bit conv_presenting = 0;
  int conv_latency = 0;
  int conv_allowed = 0;
  int conv_release_count [$];
  int conv_release_cycle [$];
  logic previous_valid = 0;
  logic previous_ready = 0;
  logic [79:0] previous_data = '0;
  logic previous_comp = 0;
  logic previous_last = 0;

  // resets as the checks see them
  bit core_in_reset = 1;
  int core_fall_cycle = 0;
  int core_release_cycle = 0;
  bit regs_in_reset = 1;
  int reg_fall_cycle = 0;
  int reg_release_cycle = 0;
  int last_activity_cycle = 0;
  int last_progress_cycle = 0;

  // generator state

  // messages and verdict
  function automatic void fail(string text);
    failures++;
    messages++;
    if (messages <= 40)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic string samples(logic [79:0] data);
    string text;

    text = "";
    for (int s = 0; s < 8; s++)
      text = {text, $sformatf("%s%0d", (s == 0) ? "" : " ", data[10 * s +: 10])};
    return {"[", text, "]"};
  endfunction

  // clocks; clk stops low while clk_stopped is set
  bit clk_stopped = 0;

  initial begin
    clk = 0;
    period_ns = 0.6896;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk_stopped || clk)
        clk = ~clk;
    end
  end

  initial begin
    int phase_seed;

    reg_clk = 0;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(1.0 + (phase_seed % 7) * 0.61);
    forever #5.0 reg_clk = ~reg_clk;
  end

  function automatic bit core_check_window();
    if (core_in_reset)
      return cycle >= core_fall_cycle + 4;
    return cycle <= core_release_cycle + 2;
  endfunction

  function automatic void progress();
    last_progress_cycle = cycle;
  endfunction

  function automatic int next_hold(int percent, int hold_until);
    if (percent > 0 && timing_rng.chance(percent))
      return cycle + timing_rng.range(1, max_gap);
    return hold_until;
  endfunction

  // accepted transfers
  function automatic void accept_luma(tb_beat b);
    if (b == null) begin
      fail("bench: rec_luma transfer without a beat");
      return;
    end
    model.write_luma(b.row, b.col, b.mask, b.data);
    b.accepted = 1;
    if (b.mark != 0)
      dec.mark_done[b.mark] = cycle;
    last_activity_cycle = cycle;
    luma_hold_until = next_hold(luma_gap_pct, luma_hold_until);
  endfunction

  function automatic void accept_chroma(tb_beat b);
    if (b == null) begin
      fail("bench: rec_chroma transfer without a beat");
      return;
    end
    model.write_chroma(b.component, b.row, b.col, b.mask[7:0], b.data[79:0]);
    b.accepted = 1;
    if (b.mark != 0)
      dec.mark_done[b.mark] = cycle;
    last_activity_cycle = cycle;
    chroma_hold_until = next_hold(chroma_gap_pct, chroma_hold_until);
  endfunction

  function automatic void accept_command(tb_command c);
    ccp_start s;
    tb_block b;
    tb_expect e;

    if (c == null) begin
      fail("bench: command transfer without a command");
      return;
    end
    s = model.command(c.data);
    if (model.errors.size() > 0) begin
      if (c.block == null || !c.block.count_only)
        foreach (model.errors[m])
          fail({"bench: ", model.errors[m]});
      model.errors.delete();
    end
    if (s != null) begin
      b = c.block;
      if (b == null) begin
        fail("bench: start without a block record");
      end else begin
        b.expected = s;
        b.accept_cycle = cycle;
        conv_release_count.push_back(s.first_beat + s.beat_count);
        conv_release_cycle.push_back(cycle + conv_latency);
        starts_checked++;
        for (int n = 0; n < s.beat_count; n++) begin
          e = new();
          e.block = b;
          e.index = n;
          e.data = s.beat(n, conv_source.beat(s.first_beat + n));
          e.component = 1'(s.component);
          e.last = (n == s.beat_count - 1);
          expected.push_back(e);
        end
      end
    end
    foreach (c.waits[w])
      if (c.waits[w] != 0 && dec.mark_done.exists(c.waits[w]) && dec.mark_done[c.waits[w]] == cycle - 1 && c.data[63:62] == 2'b01)
        tight_starts++;
    c.accepted = 1;
    if (c.mark != 0)
      dec.mark_done[c.mark] = cycle;
    last_activity_cycle = cycle;
    command_hold_until = next_hold(command_gap_pct, command_hold_until);
  endfunction

  function automatic void check_output();
    tb_expect e;
    tb_block b;
    bit bad;

    if (expected.size() == 0) begin
      fail($sformatf("output beat with no start outstanding: comp %0d last %0d samples %s", pred_comp,
                     pred_last, samples(pred_data)));
      return;
    end
    e = expected.pop_front();
    b = e.block;
    beats_checked++;
    if (e.index == 0)
      b.first_cycle = cycle;
    if (e.index == ((b.width >= 8) ? b.width / 8 - 1 : 0))
      b.row0_last_cycle = cycle;
    bad = (pred_comp !== e.component) || (pred_last !== e.last) || (!b.count_only && pred_data !== e.data);
    if (bad) begin
      mismatch_count++;
      b.mismatches++;
      failures++;
      if (b.mismatches == 1 && mismatch_count <= 12)
        $display("MISMATCH at cycle %0d: %s, beat %0d of %0d: expected comp %0d last %0d %s, got comp %0d last %0d %s",
                 cycle, b.describe(), e.index, b.beats(), e.component, e.last, samples(e.data), pred_comp,
                 pred_last, samples(pred_data));
    end
    b.received.push_back(pred_data);
    if (e.last) begin
      model.component_done();
      b.last_cycle = cycle;
      if (b.done_mark != 0)
        dec.mark_done[b.done_mark] = cycle;
    end
  endfunction

  function automatic void dump_state();
    $display("state at cycle %0d: luma queue %0d, chroma queue %0d, commands %0d, floating %0d, expected beats %0d",
             cycle, dec.luma_queue.size(), dec.chroma_queue.size(), dec.command_queue.size(), dec.floating_queue.size(),
             expected.size());
    $display("  ready: cmd %0d rec_luma %0d rec_chroma %0d conv %0d; pred_valid %0d pred_ready %0d",
             cmd_ready, rec_luma_ready, rec_chroma_ready, conv_ready, pred_valid, pred_ready);
    if (dec.command_busy)
      $display("  presenting command %h", dec.command_current.data);
    else if (dec.command_queue.size() > 0)
      $display("  next command %h waits on %0d marks, met %0d", dec.command_queue[0].data, dec.command_queue[0].waits.size(),
               dec.waits_met(dec.command_queue[0].waits));
    if (dec.luma_busy)
      $display("  presenting luma row %0d col %0d", dec.luma_current.row, dec.luma_current.col);
    if (dec.chroma_busy)
      $display("  presenting chroma comp %0d row %0d col %0d", dec.chroma_current.component, dec.chroma_current.row,
               dec.chroma_current.col);
    else if (dec.chroma_queue.size() > 0 && dec.chroma_queue[0].source != null)
      $display("  next chroma beat waits on output beat %0d of %s", dec.chroma_queue[0].source_beat,
               dec.chroma_queue[0].source.describe());
    if (expected.size() > 0)
      $display("  next expected beat %0d of %s", expected[0].index, expected[0].block.describe());
  endfunction

  // one clock edge: take the transfers of the cycle that ended, then drive the next one
  always @(posedge clk) begin
    bit window;

    cycle = cycle + 1;
    window = core_check_window();

    if (running && window && (cmd_ready || rec_luma_ready || rec_chroma_ready || conv_ready || pred_valid))
      fail($sformatf("core reset: cmd_ready %0d rec_luma_ready %0d rec_chroma_ready %0d conv_ready %0d pred_valid %0d",
                     cmd_ready, rec_luma_ready, rec_chroma_ready, conv_ready, pred_valid));

    if (running && !window && rec_luma_valid && !rec_luma_ready)
      luma_stall_cycles++;
    if (running && !window && rec_chroma_valid && !rec_chroma_ready)
      chroma_stall_cycles++;
    // readies at the third edge after release
    if (running && !core_in_reset && cycle == core_release_cycle + 3 && !late_ready_noted &&
        (cmd_ready || rec_luma_ready || rec_chroma_ready || conv_ready)) begin
      late_ready_noted = 1;
      $display("note: at the third clk edge after rst_n rose: cmd_ready %0d rec_luma_ready %0d rec_chroma_ready %0d conv_ready %0d",
               cmd_ready, rec_luma_ready, rec_chroma_ready, conv_ready);
    end
    if (rec_luma_valid && rec_luma_ready) begin
      progress();
      if (!window)
        accept_luma(dec.luma_current);
      dec.luma_busy = 0;
    end
    if (rec_chroma_valid && rec_chroma_ready) begin
      progress();
      if (!window)
        accept_chroma(dec.chroma_current);
      dec.chroma_busy = 0;
    end
    if (conv_valid && conv_ready) begin
      if (!window) begin
        conv_index++;
        conv_hold_until = next_hold(conv_gap_pct, conv_hold_until);
      end
      conv_presenting = 0;
    end
    if (cmd_valid && cmd_ready) begin
      progress();
      if (!window)
        accept_command(dec.command_current);
      dec.command_busy = 0;
    end
    if (pred_valid && pred_ready && running && !window) begin
      progress();
      check_output();
    end

    // an offered output beat stays until taken
    if (running && rst_n && !core_in_reset && cycle > core_release_cycle + 4 && previous_valid && !previous_ready)
      if (!pred_valid || pred_data !== previous_data || pred_comp !== previous_comp || pred_last !== previous_last)
        fail("pred_valid or pred_data changed before the beat was taken");
    previous_valid = pred_valid;
    previous_ready = pred_ready;
    previous_data = pred_data;
    previous_comp = pred_comp;
    previous_last = pred_last;

    // quiet point: every accepted sample is in its bank
    if (running && rst_n && (dec.idle() && expected.size() == 0) && model.idle() && cycle - last_activity_cycle > 100)
      model.mark_quiet();

    if (running && !core_in_reset && !pred_force_low && !(dec.idle() && expected.size() == 0) && cycle - last_progress_cycle > 20000) begin
      fail("no transfer for 20000 cycles with work outstanding");
      dump_state();
      $display("BENCH FAIL");
      $finish;
    end

    // rec_luma
    if (!dec.luma_busy && !core_in_reset && cycle >= luma_hold_until && dec.luma_queue.size() > 0 &&
        dec.beat_can_go(dec.luma_queue[0], cycle)) begin
      dec.luma_current = dec.luma_queue.pop_front();
      dec.luma_busy = 1;
    end
    rec_luma_valid <= dec.luma_busy;
    if (dec.luma_busy) begin
      rec_luma_data <= dec.luma_current.data;
      rec_luma_mask <= dec.luma_current.mask;
      rec_luma_row <= 7'(dec.luma_current.row);
      rec_luma_col <= 9'(dec.luma_current.col);
    end

    // rec_chroma
    if (!dec.chroma_busy && !core_in_reset && cycle >= chroma_hold_until && dec.chroma_queue.size() > 0 &&
        dec.beat_can_go(dec.chroma_queue[0], cycle) && dec.recon_ready(dec.chroma_queue[0])) begin
      dec.chroma_current = dec.chroma_queue.pop_front();
      dec.chroma_busy = 1;
      dec.fill_recon(dec.chroma_current);
    end
    rec_chroma_valid <= dec.chroma_busy;
    if (dec.chroma_busy) begin
      rec_chroma_data <= dec.chroma_current.data[79:0];
      rec_chroma_mask <= dec.chroma_current.mask[7:0];
      rec_chroma_comp <= 1'(dec.chroma_current.component);
      rec_chroma_row <= 6'(dec.chroma_current.row);
      rec_chroma_col <= 9'(dec.chroma_current.col);
    end

    // commands: a due CTU_END goes ahead of the in-order queue
    if (!dec.command_busy && !core_in_reset) begin
      foreach (dec.floating_queue[f]) begin
        if (dec.command_can_go(dec.floating_queue[f], cycle)) begin
          dec.command_current = dec.floating_queue[f];
          dec.command_busy = 1;
          dec.floating_queue.delete(f);
          break;
        end
      end
      if (!dec.command_busy && !command_hold && cycle >= command_hold_until && dec.command_queue.size() > 0) begin
        if (dec.command_can_go(dec.command_queue[0], cycle)) begin
          dec.command_current = dec.command_queue.pop_front();
          dec.command_busy = 1;
        end
      end
    end
    cmd_valid <= dec.command_busy;
    if (dec.command_busy)
      cmd_data <= dec.command_current.data;
    else if (show_idle_command)
      cmd_data <= idle_command;

    // Conventional prediction, an endless stream counted from the last core reset. With a latency
    // set, a start's conventional beats come only that many cycles after the start is accepted.
    while (conv_release_cycle.size() > 0 && conv_release_cycle[0] <= cycle) begin
      conv_allowed = conv_release_count.pop_front();
      void'(conv_release_cycle.pop_front());
    end
    if (!conv_presenting && !core_in_reset && running && cycle >= conv_hold_until &&
        (conv_latency == 0 || conv_index < conv_allowed))
      conv_presenting = 1;
    conv_valid <= conv_presenting;
    conv_data <= conv_source.beat(conv_index);

    // pred_ready
    if (pred_force_low || cycle < pred_hold_until) begin
      pred_ready <= 0;
    end else if (pred_ready_period > 0) begin
      pred_ready <= (cycle % pred_ready_period == 0);
    end else if (pred_stall_pct > 0 && timing_rng.chance(pred_stall_pct)) begin
      pred_hold_until = cycle + timing_rng.range(1, 4 * max_gap);
      pred_ready <= 0;
    end else begin
      pred_ready <= 1;
    end
  end

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (running && (regs_in_reset ? reg_cycle >= reg_fall_cycle + 4 : reg_cycle <= reg_release_cycle + 2))
      if (reg_ack !== 1'b0)
        fail("reg_ack high during the register reset");
  end

  // register port, four-phase
  // acknowledge within 4 edges of the request (8 for a configuration write) and release within 4
  // reg_clk edges until reg_ack reaches level, at most 400
  task automatic wait_ack(logic level, output int count);
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack !== level && count < 400);
  endtask

  task automatic reg_access(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata);
    int count;
    int limit;

    @(posedge reg_clk);
    reg_req <= 1;
    reg_write <= write;
    reg_addr <= 4'(address);
    reg_wdata <= wdata;
    wait_ack(1'b1, count);
    if (count >= 400)
      fail($sformatf("register %s of address %0d got no acknowledge", write ? "write" : "read", address));
    limit = (write && address < 2) ? 10 : 6;
    if (count > limit && count < 400)
      fail($sformatf("register %s of address %0d acknowledged after %0d reg_clk edges", write ? "write" : "read",
                     address, count - 1));
    rdata = reg_rdata;
    reg_req <= 0;
    wait_ack(1'b0, count);
    if (count >= 400)
      fail($sformatf("reg_ack of address %0d never fell", address));
    else if (count > 6)
      fail($sformatf("reg_ack of address %0d fell %0d reg_clk edges after the request", address, count - 1));
  endtask

  task automatic wait_command_port();
    int count;

    count = 0;
    while (dec.command_busy && count < 100000) begin
      @(posedge clk);
      count++;
    end
  endtask

  // configuration writes hold the starts, so that each start takes a known configuration
  task automatic reg_write_config(int address, logic [31:0] value);
    logic [31:0] unused;

    command_hold = 1;
    wait_command_port();
    reg_access(1, address, value, unused);
    if (address == 0)
      model.set_control(value);
    else if (address == 1)
      model.set_picture_width(value);
    command_hold = 0;
  endtask

  // a configuration write with clk stopped is acknowledged only after clk runs again
  task automatic reg_write_clock_stopped(int address, logic [31:0] value);
    int count;

    command_hold = 1;
    wait_command_port();
    clk_stopped = 1;
    @(posedge reg_clk);
    reg_req <= 1;
    reg_write <= 1;
    reg_addr <= 4'(address);
    reg_wdata <= value;
    repeat (20) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0)
        fail($sformatf("write of address %0d acknowledged while clk is stopped", address));
    end
    clk_stopped = 0;
    wait_ack(1'b1, count);
    if (count > 10)
      fail($sformatf("write of address %0d acknowledged %0d reg_clk edges after clk started again", address, count - 1));
    else
      other_checks++;
    reg_req <= 0;
    wait_ack(1'b0, count);
    if (address == 0)
      model.set_control(value);
    else
      model.set_picture_width(value);
    command_hold = 0;
  endtask

  task automatic reg_read_check(int address, logic [31:0] value, string what);
    logic [31:0] data;

    reg_access(0, address, '0, data);
    if (data !== value)
      fail($sformatf("register %0d (%s) reads %h, expected %h", address, what, data, value));
    else
      other_checks++;
  endtask

  task automatic check_status();
    wait_idle(200);
    reg_read_check(2, model.status(), "STATUS");
  endtask

  // waiting
  task automatic wait_idle(int extra);
    while (!(dec.idle() && expected.size() == 0))
      @(posedge clk);
    repeat (extra) @(posedge clk);
  endtask

  task automatic wait_commands_below(int count);
    while (dec.command_queue.size() >= count)
      @(posedge clk);
  endtask

  task automatic core_reset_pulse(real length_ns, bit clear_maps);
    #(period_ns * 0.3);
    rst_n = 0;
    core_in_reset = 1;
    core_fall_cycle = cycle;
    #(length_ns);
    rst_n = 1;
    core_in_reset = 0;
    core_release_cycle = cycle;
    dec.flush(clear_maps);
    expected.delete();
    conv_index = 0;
    conv_presenting = 0;
    conv_allowed = 0;
    conv_release_count.delete();
    conv_release_cycle.delete();
    model.core_reset();
  endtask

  task automatic reg_reset_pulse(real length_ns, bit hold_commands);
    command_hold = 1;
    wait_command_port();
    @(posedge reg_clk);
    #1.3;
    reg_rst_n = 0;
    regs_in_reset = 1;
    reg_fall_cycle = reg_cycle;
    repeat (16) @(posedge clk);
    model.register_reset();
    command_hold = hold_commands;
    #(length_ns - 16 * period_ns);
    reg_rst_n = 1;
    regs_in_reset = 0;
    reg_release_cycle = reg_cycle;
    command_hold = 0;
  endtask

  // runs
  task automatic run_workload();
    tb_block b;
    int pair;
    int first [$];
    real mean;
    int low, high;
    int end_cycle, gap, gap_low, gap_high;

    reg_write_config(1, 256);
    pair = 0;
    for (int row = 0; row < 2; row++) begin
      dec.gen_row = row;
      for (int ctu = 0; ctu < 2; ctu++) begin
        for (int q = 0; q < 4; q++) begin
          b = dec.push_tscpm(ctu * 64 + (q % 2) * 32, (q / 2) * 32, 32, 32, dec.rng.range(0, 2), -1, -1, dec.texture(2));
          b.pair = pair;
          pair++;
        end
        dec.push_ctu_end(ctu, 0);
      end
    end
    wait_idle(20);

    foreach (dec.blocks[n])
      if (dec.blocks[n].component == 0 && dec.blocks[n].pair >= 0)
        first.push_back(dec.blocks[n].first_cycle);
    low = 1 << 30;
    high = 0;
    for (int n = 1; n < first.size(); n++) begin
      low = (first[n] - first[n - 1] < low) ? first[n] - first[n - 1] : low;
      high = (first[n] - first[n - 1] > high) ? first[n] - first[n - 1] : high;
    end
    mean = real'(first[first.size() - 1] - first[0]) / real'(first.size() - 1);
    $display("workload: %0d pairs of 32x32, interval between first beats %0d to %0d cycles, mean %.1f",
             first.size(), low, high, mean);
    $display("FIGURE pair32_cycles %0d", $rtoi(mean + 0.5));

    // Each CTU's first start is accepted before the CTU_END of the CTU before it, so its first beat
    // must follow that CTU_END within the bound that the interface gives.
    gap_low = 1 << 30;
    gap_high = -(1 << 30);
    for (int c = 1; c < 4; c++) begin
      end_cycle = dec.mark_done[dec.ctu_end_mark[((c - 1) / 2) * 64 + (c - 1) % 2]];
      gap = first[4 * c] - end_cycle;
      gap_low = (gap < gap_low) ? gap : gap_low;
      gap_high = (gap > gap_high) ? gap : gap_high;
      if (gap > CTU_END_GAP)
        fail($sformatf("first beat of pair %0d at cycle %0d, %0d cycles after the CTU_END before it (limit %0d)",
                       4 * c, first[4 * c], gap, CTU_END_GAP));
      else
        other_checks++;
    end
    $display("workload: first beat of a CTU's first pair %0d to %0d cycles after the CTU_END before it (limit %0d)",
             gap_low, gap_high, CTU_END_GAP);
  endtask

  task automatic run_latency();
    int sizes [3] = '{64, 32, 4};
    int xs [3] = '{64, 96, 68};
    int ys [3] = '{0, 32, 8};
    tb_block b;
    int first, row0, worst_first, worst_row0;

    reg_write_config(1, 256);
    dec.gen_row = 0;
    dec.push_other(64, 56, 64, 8);
    dec.push_ctu_end(1, 0);
    dec.gen_row = 1;
    dec.push_other(32, 0, 32, 64);
    dec.push_ctu_end(0, 0);
    wait_idle(60);

    dec.gen_command_delay = 40;
    dec.gen_cr_after_cb_done = 1;
    worst_first = 0;
    worst_row0 = 0;
    for (int s = 0; s < 3; s++) begin
      for (int mode = 0; mode < 3; mode++) begin
        b = dec.push_tscpm(xs[s], ys[s], sizes[s], sizes[s], mode, -1, -1, dec.texture(2));
        if (!b.top || !b.left)
          fail("bench: latency case without both neighbors");
        wait_idle(60);
        for (int k = 0; k < 2; k++) begin
          b = dec.blocks[dec.blocks.size() - 2 + k];
          first = b.first_cycle - b.accept_cycle;
          row0 = b.row0_last_cycle - b.accept_cycle;
          $display("latency %s %0dx%0d mode %0d: first beat of row 0 after %0d cycles, last beat of row 0 after %0d",
                   k ? "Cr" : "Cb", b.width, b.height, mode, first, row0);
          worst_first = (first > worst_first) ? first : worst_first;
          worst_row0 = (row0 > worst_row0) ? row0 : worst_row0;
        end
      end
    end
    dec.gen_command_delay = 0;
    dec.gen_cr_after_cb_done = 0;
    dec.push_ctu_end(1, 0);
    wait_idle(20);
    $display("latency to the last beat of row 0: %0d cycles (worst case)", worst_row0);
    $display("FIGURE latency_cycles %0d", worst_first);
  endtask

  task automatic run_random(bit small_blocks);
    int columns [$];
    int rows [$];

    dec.gen_junk = 1;
    dec.gen_drop_pct = 15;
    dec.gen_random_pattern = 1;
    if (small_blocks) begin
      reg_write_config(1, 1600);
      columns = '{10, 11, 10};
      rows = '{0, 0, 1};
    end else begin
      columns = '{0, 1, 62, 63, 0, 63};
      rows = '{0, 0, 0, 0, 1, 1};
    end
    foreach (columns[c]) begin
      dec.gen_row = rows[c];
      if (small_blocks)
        dec.random_ctu(columns[c], 80, -25);
      else
        dec.random_ctu(columns[c], 55, 0);
      if (dec.rng.chance(50)) begin
        wait_commands_below(6);
        reg_write_config(0, dec.rng.range(0, 3));
      end
    end
    wait_idle(20);
    check_status();
  endtask

  task automatic run_backpressure();
    luma_gap_pct = 30;
    chroma_gap_pct = 30;
    command_gap_pct = 30;
    conv_gap_pct = 30;
    pred_stall_pct = 6;
    max_gap = 10;
    dec.gen_random_pattern = 1;
    reg_write_config(1, 256);
    dec.gen_row = 0;
    dec.random_ctu(0, 70, 0);
    dec.random_ctu(1, 70, 0);
    dec.gen_row = 1;
    dec.random_ctu(0, 70, 10);
    wait_idle(20);

    // The conventional predictor then delivers each start's beats 40 cycles after the start, and the
    // Cr start trails its Cb start by 28 to 40 cycles. The first beat of each Cr pass stalls for its
    // conventional beat, each time with the last Cb beats at another distance ahead of it.
    luma_gap_pct = 0;
    chroma_gap_pct = 0;
    command_gap_pct = 0;
    conv_gap_pct = 0;
    pred_stall_pct = 0;
    conv_latency = 40;
    dec.push_other(64, 0, 64, 24);
    for (int delay = 28; delay <= 40; delay++) begin
      void'(dec.push_tscpm(64 + (delay % 8) * 8, 8 * (delay / 8), 8, 8, 0, -1, -1, dec.texture(dec.gen_style)));
      dec.command_queue[$].delay = delay;
      wait_idle(20);
    end
    check_status();
  endtask

  task automatic run_ctu_edges();
    reg_write_config(1, 384);
    dec.gen_row = 0;
    dec.quad_ctu(0, 32);
    dec.push_ctu_end(0, 0);
    dec.quad_ctu(1, 32);
    dec.push_ctu_end(1, 0);
    void'(dec.push_tscpm(128, 0, 64, 64, 0, -1, -1, dec.texture(dec.gen_style)));
    dec.push_ctu_end(2, 0);

    // TSCPM_L on 4-high blocks at the left edges of CTUs 1 and 2 reads every row of both store sets
    dec.gen_row = 1;
    void'(dec.push_tscpm(0, 0, 64, 64, 2, -1, -1, dec.texture(dec.gen_style)));
    dec.push_ctu_end(0, 0);
    for (int y = 0; y < 64; y += 4)
      void'(dec.push_tscpm(64, y, 4, 4, 1, -1, -1, dec.texture(dec.gen_style)));
    dec.push_other(68, 0, 28, 64);
    void'(dec.push_tscpm(96, 0, 32, 32, 2, -1, -1, dec.texture(dec.gen_style)));
    void'(dec.push_tscpm(96, 32, 32, 32, 0, -1, -1, dec.texture(dec.gen_style)));
    dec.push_ctu_end(1, 0);
    for (int x = 128; x < 192; x += 8) begin
      if (x % 16 == 0) begin
        void'(dec.push_tscpm(x, 0, 4, 4, (x == 128) ? 1 : dec.rng.range(0, 3), -1, -1, dec.texture(dec.gen_style)));
        void'(dec.push_tscpm(x + 4, 0, 4, 4, dec.rng.range(0, 3), -1, -1, dec.texture(dec.gen_style)));
        void'(dec.push_tscpm(x, 4, 8, 4, (x == 128) ? 1 : dec.rng.range(0, 3), -1, -1, dec.texture(dec.gen_style)));
      end else begin
        void'(dec.push_tscpm(x, 0, 8, 8, dec.rng.range(0, 3), -1, -1, dec.texture(dec.gen_style)));
      end
    end
    for (int y = 8; y < 64; y += 8) begin
      void'(dec.push_tscpm(128, y, 4, 4, 1, -1, -1, dec.texture(dec.gen_style)));
      void'(dec.push_tscpm(128, y + 4, 4, 4, 1, -1, -1, dec.texture(dec.gen_style)));
      void'(dec.push_tscpm(132, y, 4, 8, dec.rng.range(0, 3), -1, -1, dec.texture(dec.gen_style)));
      dec.push_other(136, y, 8, 8);
    end
    dec.push_ctu_end(2, 0);
    wait_idle(20);
    check_status();
  endtask

  task automatic run_writeback();
    reg_write_config(1, 256);
    dec.gen_row = 0;

    // adjacent dec.blocks that read each other's reconstruction
    for (int q = 0; q < 4; q++)
      void'(dec.push_tscpm((q % 2) * 16, (q / 2) * 16, 16, 16, dec.rng.range(0, 2), -1, -1, dec.texture(dec.gen_style)));
    for (int x = 32; x < 64; x += 8)
      void'(dec.push_tscpm(x, 0, 8, 8, 0, -1, -1, dec.texture(dec.gen_style)));
    for (int x = 32; x < 64; x += 4)
      void'(dec.push_tscpm(x, 8, 4, 8, 0, -1, -1, dec.texture(dec.gen_style)));
    for (int x = 32; x < 64; x += 4)
      void'(dec.push_tscpm(x, 16, 4, 4, dec.rng.range(0, 1) * 2, -1, -1, dec.texture(dec.gen_style)));

    // split, partial and repeated beats, each read by the next start; empty-mask beats write nothing
    for (int pattern = 1; pattern <= 3; pattern++) begin
      dec.gen_pattern = pattern;
      for (int x = 0; x < 64; x += 16)
        dec.push_other(x, 16 + 8 * pattern, 16, 4);
      void'(dec.add_beat(1, 0, 2 * (19 + 8 * pattern), 1, 16'h0000, {160{1'b1}}, 0));
      void'(dec.add_beat(0, pattern % 2, 19 + 8 * pattern, 2, 16'h0000, {160{1'b1}}, 0));
      for (int x = 0; x < 64; x += 16) begin
        void'(dec.push_tscpm(x, 20 + 8 * pattern, 8, 4, 2, -1, -1, dec.texture(dec.gen_style)));
        void'(dec.push_tscpm(x + 8, 20 + 8 * pattern, 4, 4, 0, -1, -1, dec.texture(dec.gen_style)));
        void'(dec.push_tscpm(x + 12, 20 + 8 * pattern, 4, 4, 1, -1, -1, dec.texture(dec.gen_style)));
      end
    end
    dec.gen_pattern = 0;
    dec.push_other(0, 48, 64, 16);
    dec.push_ctu_end(0, 0);

    dec.gen_random_pattern = 1;
    dec.random_ctu(1, 70, 0);
    wait_idle(20);
    check_status();
  endtask

  task automatic run_early();
    reg_write_config(1, 512);
    dec.gen_row = 0;
    dec.push_other(32, 0, 32, 64);
    dec.push_ctu_end(0, 0);
    // CTU_END 1 comes late, so that the bottom rows of CTU 2 arrive first and wait for its copy
    void'(dec.push_tscpm(64, 0, 64, 64, 0, -1, -1, dec.texture(dec.gen_style)));
    dec.push_ctu_end(1, 2000);
    void'(dec.push_tscpm(128, 0, 64, 64, 1, -1, -1, dec.texture(dec.gen_style)));
    dec.push_ctu_end(2, 300);
    dec.random_ctu(3, 70, 0);

    dec.gen_row = 1;
    dec.quad_ctu(1, 32);
    dec.push_ctu_end(1, 0);
    for (int x = 128; x < 192; x += 16)
      void'(dec.push_tscpm(x, 0, 16, 8, (x % 32 == 0) ? 2 : 0, -1, -1, dec.texture(dec.gen_style)));

    // a start of CTU 3 that reads a held bottom-row beat goes ahead of a late CTU_END 2, which must overtake it
    dec.push_other(128, 48, 64, 16);
    dec.push_ctu_end(2, 1500);
    dec.gen_bottom_wait = 0;
    void'(dec.push_tscpm(192, 56, 8, 8, 0, -1, -1, dec.texture(dec.gen_style)));
    dec.gen_bottom_wait = 1;
    dec.push_other(200, 56, 56, 8);
    dec.push_ctu_end(3, 0);
    wait_idle(20);

    // Row 2: the first beats of CTU 2 land on the left neighbors of a start in CTU 1, modulo the CTU,
    // while that start waits for a reference slot behind both passes of the block at (32, 32).
    dec.gen_row = 2;
    void'(dec.push_tscpm(32, 32, 32, 32, 0, 0, 0, dec.texture(dec.gen_style)));
    dec.push_ctu_end(0, 0);
    dec.push_other(64, 0, 8, 8);
    void'(dec.push_tscpm(72, 0, 8, 8, 1, 0, 1, dec.texture(dec.gen_style)));
    dec.push_ctu_end(1, 0);
    dec.push_other(128, 0, 8, 8);
    dec.push_ctu_end(2, 0);
    wait_idle(20);

    // Row 3: a block at the right edge of CTU 2, written ahead of its turn, lands on the left-column
    // set that a queued start at the left edge of CTU 1 still reads. In coding order the port stops
    // earlier, at that start's own column 0, so only such a beat reaches the store hold alone. The
    // two predicted blocks are not written back, so that the chroma beats of CTU 2 come early too.
    dec.gen_row = 3;
    dec.push_other(32, 0, 32, 32);
    dec.gen_recon = 0;
    void'(dec.push_tscpm(32, 32, 32, 32, 0, 0, 0, dec.texture(dec.gen_style)));
    dec.push_ctu_end(0, 0);
    void'(dec.push_tscpm(64, 0, 8, 8, 1, 0, 1, dec.texture(dec.gen_style)));
    dec.gen_recon = 1;
    dec.push_ctu_end(1, 0);
    dec.push_other(184, 0, 8, 8);
    dec.push_ctu_end(2, 0);
    wait_idle(20);
    check_status();
  endtask

  task automatic run_ctu_end();
    tb_block first_cr;
    tb_block behind [$];
    tb_block reader;
    tb_command ctu_end_held;
    tb_command ctu_end_late;
    tb_command start;
    int luma_top_right;
    int luma_lower_left;
    int held_luma;
    int held_cb;
    int end_cycle;

    reg_write_config(1, 256);
    dec.gen_row = 0;

    // CTU 0 with a lone Cb start, after which each Cb start is queued right behind another block's Cr start
    dec.push_other(0, 0, 32, 32);
    dec.gen_cr_start = 0;
    void'(dec.push_tscpm(32, 0, 32, 32, 0, -1, -1, dec.texture(dec.gen_style)));
    dec.gen_cr_start = 1;
    dec.push_other(0, 32, 64, 32);
    dec.push_ctu_end(0, 0);
    ctu_end_held = dec.floating_queue[$];

    // CTU 1: the luma of two blocks goes ahead of the bottom-row beats of a third, held until CTU_END 0
    void'(dec.push_tscpm(64, 0, 32, 32, 0, -1, -1, dec.texture(dec.gen_style)));
    first_cr = dec.blocks[$];
    luma_top_right = dec.emit_luma(dec.texture(dec.gen_style), 96, 0, 32, 32, dec.last_start_mark);
    luma_lower_left = dec.emit_luma(dec.texture(dec.gen_style), 64, 32, 16, 16, 0);
    held_luma = dec.emit_luma(dec.texture(dec.gen_style), 64, 48, 16, 16, 0);
    held_cb = dec.emit_chroma(0, dec.texture(dec.gen_style), 64, 48, 16, 16, dec.last_start_mark);
    void'(dec.emit_chroma(1, dec.texture(dec.gen_style), 64, 48, 16, 16, 0));

    // three starts of those two blocks behind the held beats, CTU_END 0, then the fourth start
    dec.gen_skip_luma = 1;
    behind.push_back(dec.push_tscpm(96, 0, 32, 32, 2, -1, -1, null));
    behind.push_back(dec.blocks[$]);
    start = dec.command_queue[$ - 1];
    dec.add_wait(start, first_cr.done_mark);
    dec.add_wait(start, luma_top_right);
    dec.add_wait(start, held_luma);
    dec.add_wait(start, held_cb);
    behind.push_back(dec.push_tscpm(64, 32, 16, 16, 1, -1, -1, null));
    start = dec.command_queue[$ - 1];
    dec.add_wait(start, luma_lower_left);
    dec.add_wait(ctu_end_held, start.mark);
    dec.add_wait(dec.command_queue[$], ctu_end_held.mark);
    dec.gen_skip_luma = 0;
    dec.push_other(80, 32, 16, 32);
    void'(dec.push_tscpm(96, 32, 32, 32, 0, -1, -1, dec.texture(dec.gen_style)));

    // The copy reads the bottom row left to right, so CTU_END 1 right behind these partial beats comes
    // while the leftmost still waits for its bank. Row 1 repeats it for the other CTU_END slot.
    dec.rewrite_bottom_luma(1);
    dec.push_ctu_end(1, 0);

    // row 1 reads both copies
    dec.gen_row = 1;
    void'(dec.push_tscpm(0, 0, 16, 16, 2, -1, -1, dec.texture(dec.gen_style)));
    dec.push_other(16, 0, 48, 16);
    dec.push_other(0, 16, 64, 48);
    dec.rewrite_bottom_luma(0);
    dec.push_ctu_end(0, 0);
    for (int x = 64; x < 76; x += 4)
      void'(dec.push_tscpm(x, 0, 4, 4, 2, -1, -1, dec.texture(dec.gen_style)));
    dec.push_other(76, 0, 52, 4);
    dec.push_other(64, 4, 64, 60);
    dec.push_ctu_end(1, 0);
    ctu_end_late = dec.floating_queue[$];

    // Row 2: a start at the top of CTU 1 goes ahead of CTU_END 1 of row 1 and reads the copy of row 0.
    // Its Cb start takes the fourth place of the command queue and waits behind a long pass when that
    // CTU_END comes, so the copy waits for its fetch.
    dec.gen_row = 2;
    void'(dec.push_tscpm(0, 0, 32, 32, 2, -1, -1, dec.texture(dec.gen_style)));
    if (dec.block_count % 4 != 3)
      fail("bench: the start ahead of CTU_END 1 does not take the fourth queue place");
    dec.gen_line_wait = 0;
    reader = dec.push_tscpm(64, 0, 8, 8, 2, 1, -1, dec.texture(dec.gen_style));
    dec.gen_line_wait = 1;
    dec.add_wait(ctu_end_late, dec.command_queue[$].mark);
    void'(dec.push_tscpm(96, 0, 8, 8, 2, -1, -1, dec.texture(dec.gen_style)));
    wait_idle(20);

    // the copy of CTU 0 overtakes the three starts behind the held beats
    end_cycle = dec.mark_done[ctu_end_held.mark];
    foreach (behind[n]) begin
      if (behind[n].accept_cycle >= end_cycle || behind[n].first_cycle <= end_cycle)
        fail($sformatf("%s accepted at cycle %0d, first beat at %0d, against CTU_END 0 at %0d", behind[n].describe(),
                       behind[n].accept_cycle, behind[n].first_cycle, end_cycle));
      else
        other_checks++;
    end
    $display("ctu_end: CTU_END 0 accepted at cycle %0d, the third start behind the held beats at %0d, their first beats at %0d to %0d",
             end_cycle, behind[2].accept_cycle, behind[0].first_cycle, behind[2].first_cycle);
    $display("ctu_end: the start ahead of CTU_END 1 of row 1 accepted at cycle %0d, that CTU_END at %0d, its first beat at %0d",
             reader.accept_cycle, dec.mark_done[ctu_end_late.mark], reader.first_cycle);
    check_status();
  endtask

  // bottom_rows: each case begins and ends with no CTU column owning the bottom rows
  string bottom_case = "";

  function automatic bit bottom_case_runs(string name);
    if (bottom_case != "" && bottom_case != name)
      return 0;
    if (model.bottom_owner >= 0)
      fail($sformatf("bench: CTU column %0d owns the bottom rows before case %s", model.bottom_owner, name));
    return 1;
  endfunction

  // A TSCPM pair with no luma or reconstruction beats of its own, whose Cb start waits until every
  // beat queued before it on either port is accepted; returns the Cb start's block.
  function automatic tb_block push_holding_pair(int x, int y, int width, int height, int mode_field, int left_choice);
    tb_block start;
    tb_command cb_start;

    dec.gen_skip_luma = 1;
    dec.gen_recon = 0;
    start = dec.push_tscpm(x, y, width, height, mode_field, 1, left_choice, null);
    cb_start = dec.command_queue[dec.command_queue.size() - 2];
    dec.add_wait(cb_start, dec.luma_tail_mark());
    dec.add_wait(cb_start, dec.chroma_tail_mark());
    dec.gen_skip_luma = 0;
    dec.gen_recon = 1;
    return start;
  endfunction

  // A picture one CTU wide, in which the CTU below writes its bottom rows 1 to 8 cycles after CTU_END 0.
  // Each CTU_END waits 60 cycles for the read-modify-writes before it, so that its copy starts at once,
  // and every second CTU below writes right to left and Cr first, against the order of the copy.
  task automatic bottom_one_wide();
    int end_mark [8];
    tb_beat luma_first [8];
    tb_beat chroma_first [8];
    int luma_gap;
    int chroma_gap;

    reg_write_config(1, 128);
    dec.push_rows(0, 127, 127, 63, 63);
    dec.push_ctu_end(0, 60);
    for (int d = 1; d <= 8; d++) begin
      end_mark[d - 1] = dec.last_ctu_end_mark;
      luma_first[d - 1] = dec.push_row(1, 0, 0, 127, end_mark[d - 1], d % 2 == 0);
      chroma_first[d - 1] = dec.push_row(0, d % 2 == 0, 0, 63, end_mark[d - 1], d % 2 == 0);
      void'(dec.push_row(0, d % 2 != 0, 0, 63, 0, d % 2 == 0));
      luma_first[d - 1].delay = d - 1;
      luma_first[d - 1].mark = dec.new_mark();
      chroma_first[d - 1].delay = d - 1;
      chroma_first[d - 1].mark = dec.new_mark();
      dec.top_edge_starts(0, end_mark[d - 1]);
      dec.push_ctu_end(0, 60);
    end
    wait_idle(20);

    for (int d = 1; d <= 8; d++) begin
      luma_gap = dec.mark_done[luma_first[d - 1].mark] - dec.mark_done[end_mark[d - 1]];
      chroma_gap = dec.mark_done[chroma_first[d - 1].mark] - dec.mark_done[end_mark[d - 1]];
      if (luma_gap != d || chroma_gap != d)
        fail($sformatf("bench: bottom-row beats %0d (luma) and %0d (chroma) cycles after CTU_END 0, planned %0d",
                       luma_gap, chroma_gap, d));
      else
        other_checks++;
    end
    $display("bottom_rows: one_wide, bottom-row beats of the CTU below accepted 1 to 8 cycles after CTU_END 0");
  endtask

  // Decoder error in a wider picture: a bottom-row beat of column ctu comes the cycle after CTU_END ctu,
  // a bottom-row beat of ctu + 1 on the other port 30 cycles after that CTU_END, then CTU_END ctu again.
  task automatic bottom_late(bit late_luma, int ctu);
    tb_beat late;
    tb_beat next;
    int first_end;
    int second_end;
    string name;

    name = late_luma ? "late_luma" : "late_chroma";
    reg_write_config(1, 8192);
    dec.push_rows(ctu, 127, 127, 63, 63);
    dec.push_ctu_end(ctu, 10);
    first_end = dec.last_ctu_end_mark;
    late = dec.add_beat(late_luma, 0, late_luma ? 127 : 63, 8 * ctu + 3, late_luma ? 16'hFFFF : 16'h00FF,
                        dec.random_samples(), first_end);
    late.mark = dec.new_mark();
    next = dec.add_beat(!late_luma, 0, late_luma ? 63 : 127, 8 * ctu + 13, late_luma ? 16'h00FF : 16'hFFFF,
                        dec.random_samples(), first_end);
    next.delay = 30;
    next.mark = dec.new_mark();
    for (int row = 20; row < 22; row++)
      void'(dec.add_beat(!late_luma, 0, row, 8 * ctu + 13, late_luma ? 16'h00FF : 16'hFFFF, dec.random_samples(), 0));
    dec.push_ctu_end(ctu, 0);
    second_end = dec.last_ctu_end_mark;
    dec.top_edge_starts(ctu, second_end);
    dec.push_ctu_end(ctu + 1, 0);
    dec.top_edge_starts(ctu + 1, dec.last_ctu_end_mark);
    wait_idle(20);

    if (dec.mark_done[late.mark] != dec.mark_done[first_end] + 1 ||
        dec.mark_done[next.mark] < dec.mark_done[first_end] + 25)
      fail($sformatf("bench: late beat %0d and next column's beat %0d cycles after the first CTU_END %0d",
                     dec.mark_done[late.mark] - dec.mark_done[first_end],
                     dec.mark_done[next.mark] - dec.mark_done[first_end], ctu));
    else
      other_checks++;
    $display("bottom_rows: %s, beat of column %0d accepted 1 cycle and beat of column %0d %0d cycles after CTU_END %0d, which comes again %0d cycles later",
             name, ctu, ctu + 1, dec.mark_done[next.mark] - dec.mark_done[first_end], ctu,
             dec.mark_done[second_end] - dec.mark_done[first_end]);
  endtask

  // A bottom-row beat of column ctu + 1 is held at the head of its port while ctu owns the rows, and a
  // bottom-row beat of ctu comes behind it, to another word or to the same word modulo the CTU.
  task automatic bottom_behind(bit luma, int ctu, bit same_word, logic [15:0] held_mask);
    int slot;
    int owner_slot;
    int end_mark;
    tb_beat owner;
    tb_block below;
    string name;

    name = {same_word ? "same_word_" : "behind_", luma ? "luma" : "chroma"};
    reg_write_config(1, 8192);

    // slots are segments on luma and half-word columns on chroma, modulo the CTU
    slot = 2;
    owner_slot = same_word ? slot : (luma ? slot + 1 : slot + 2);

    // column ctu: co-located luma of the start below, then the rows above and at its bottom edge
    for (int row = 0; row < 8; row++)
      void'(dec.push_row(1, 0, ctu, row, (row == 0) ? dec.last_start_mark : 0));
    dec.push_rows(ctu, 110, 127, 54, 63);

    void'(dec.add_beat(luma, 0, luma ? 127 : 63, 8 * (ctu + 1) + slot, held_mask, dec.random_samples(), 0));
    owner = dec.add_beat(luma, 0, luma ? 127 : 63, 8 * ctu + owner_slot, luma ? 16'hFFFF : 16'h00FF,
                         dec.random_samples(), 0);
    owner.mark = dec.new_mark();
    dec.push_ctu_end(ctu, 50);
    end_mark = dec.last_ctu_end_mark;

    // the CTU below column ctu, its first start right after the CTU_END
    dec.gen_skip_luma = 1;
    below = dec.push_tscpm(64 * ctu, 0, 64, 4, 2, 1, 0, null);
    dec.add_wait(dec.command_queue[$ - 1], end_mark);
    dec.gen_skip_luma = 0;
    dec.top_edge_starts(ctu, end_mark);

    // a block of column ctu + 1 that reads the shared word after the copy, on rows that column ctu wrote
    if (same_word) begin
      dec.gen_skip_luma = 1;
      dec.gen_recon = 0;
      if (luma)
        void'(dec.push_tscpm(64 * (ctu + 1) + 8 * slot, 56, 8, 8, 2, 1, 0, null));
      else
        void'(dec.push_tscpm(64 * (ctu + 1) + 8 * slot + 8, 56, 8, 8, 1, 0, 1, null));
      dec.add_wait(dec.command_queue[$ - 1], end_mark);
      dec.gen_skip_luma = 0;
      dec.gen_recon = 1;
    end

    // column ctu + 1 owns the rows now, so a bottom-row beat of ctu + 2 waits for CTU_END ctu + 1
    void'(dec.add_beat(luma, 0, luma ? 127 : 63, 8 * (ctu + 2) + 5, luma ? 16'hFFFF : 16'h00FF, dec.random_samples(),
                       dec.last_start_mark));
    dec.push_ctu_end(ctu + 1, 0);
    dec.top_edge_starts(ctu + 1, dec.last_ctu_end_mark);
    dec.push_ctu_end(ctu + 2, 0);
    wait_idle(20);

    $display("bottom_rows: %s, owner's beat accepted at cycle %0d, CTU_END %0d at %0d, the start below it at %0d",
             name, dec.mark_done[owner.mark], ctu, dec.mark_done[end_mark], below.accept_cycle);
  endtask

  // Column ctu owns the bottom rows, and a start of it holds a word of them: the co-located luma until its
  // lane pass ends, or its Cb neighbors until its fetch ends. A bottom-row beat of ctu + 1 to that word is
  // held at the head, a beat of ctu with new data follows it, then CTU_END ctu. The copy must wait for the
  // owner's beat, which the held beat keeps behind it until the start lets it go.
  task automatic bottom_held_by_start(bit luma, int ctu);
    tb_block start;
    tb_beat held_beat;
    tb_beat owner;
    int end_mark;
    int low_cycles;
    int rise_cycle;
    string name;

    name = luma ? "held_by_start" : "held_by_start_chroma";
    reg_write_config(1, 8192);
    dec.push_rows(ctu, 95, 127, 47, 63);

    // a 16x16 Cb start at chroma y = 48, its co-located luma or its Cb neighbors on word 0 of the bottom row
    if (luma)
      start = push_holding_pair(64 * ctu, 48, 16, 16, 2, 0);
    else
      start = push_holding_pair(64 * ctu + 8, 48, 16, 16, 0, 1);

    held_beat = dec.add_beat(luma, 0, luma ? 127 : 63, 8 * (ctu + 1), luma ? 16'hFFFF : 16'h00FF, dec.random_samples(),
                             dec.last_start_mark);
    held_beat.mark = dec.new_mark();
    owner = dec.add_beat(luma, 0, luma ? 127 : 63, 8 * ctu + 7, luma ? 16'hFFFF : 16'h00FF, dec.random_samples(), 0);
    owner.mark = dec.new_mark();
    dec.push_ctu_end(ctu, 0);
    end_mark = dec.last_ctu_end_mark;

    // column ctu + 1 reads the held beat's word after the copy
    dec.gen_skip_luma = 1;
    dec.gen_recon = 0;
    if (luma)
      void'(dec.push_tscpm(64 * (ctu + 1), 56, 8, 8, 2, 1, 0, null));
    else
      void'(dec.push_tscpm(64 * (ctu + 1) + 8, 56, 8, 8, 1, 0, 1, null));
    dec.add_wait(dec.command_queue[$ - 1], end_mark);
    dec.gen_skip_luma = 0;
    dec.gen_recon = 1;
    dec.top_edge_starts(ctu, end_mark);
    dec.push_ctu_end(ctu + 1, 0);

    // the port stays full while the start holds the word
    while (!owner.accepted)
      @(posedge clk);
    low_cycles = 0;
    @(posedge clk);
    while (!(luma ? rec_luma_ready : rec_chroma_ready) && low_cycles < 20000) begin
      low_cycles++;
      @(posedge clk);
    end
    rise_cycle = cycle;
    wait_idle(20);

    if (!dec.mark_done.exists(end_mark) || dec.mark_done[end_mark] >= rise_cycle || low_cycles < 4 ||
        (luma && held_beat.accepted && dec.mark_done[held_beat.mark] >= start.first_cycle))
      fail($sformatf("bench: %s did not hold the beat of column %0d under the start (ready low %0d cycles)",
                     name, ctu + 1, low_cycles));
    else
      other_checks++;
    $display("bottom_rows: %s, start accepted at cycle %0d, held beat at %0d, owner's beat at %0d, CTU_END %0d at %0d, ready low for %0d cycles, first beat of the start at %0d",
             name, start.accept_cycle, dec.mark_done[held_beat.mark], dec.mark_done[owner.mark], ctu,
             dec.mark_done[end_mark], low_cycles, start.first_cycle);
  endtask

  // Column ctu owns the rows and a Cb beat of ctu + 1 stands aside for its CTU_END. CTU_END ctu - 1, of a
  // column that owns nothing, waits for a luma beat that a start holds. A Cb beat of ctu to row 63 after
  // that CTU_END is the owner's, so it is written at once and the port goes on taking beats.
  task automatic bottom_owner_after_end(int ctu);
    tb_beat held_beat;
    tb_beat owner;
    tb_beat next;
    int other_end;
    int owner_end;
    int gap;

    reg_write_config(1, 8192);
    dec.push_rows(ctu, 95, 127, 47, 63);

    // a 16x16 pair whose co-located luma covers segment 0 of rows 96 to 127
    void'(push_holding_pair(64 * ctu, 48, 16, 16, 2, 0));

    held_beat = dec.add_beat(1, 0, 100, 8 * ctu, 16'hFFFF, dec.random_samples(), dec.last_start_mark);
    held_beat.mark = dec.new_mark();
    void'(dec.add_beat(0, 0, 63, 8 * (ctu + 1) + 4, 16'h00FF, dec.random_samples(), dec.last_start_mark));
    dec.push_ctu_end(ctu - 1, 0);
    other_end = dec.last_ctu_end_mark;
    owner = dec.add_beat(0, 0, 63, 8 * ctu + 5, 16'h00FF, dec.random_samples(), other_end);
    owner.mark = dec.new_mark();
    next = dec.add_beat(0, 0, 40, 8 * ctu + 6, 16'h00FF, dec.random_samples(), 0);
    next.mark = dec.new_mark();
    for (int row = 41; row < 44; row++)
      void'(dec.add_beat(0, 0, row, 8 * ctu + 6, 16'h00FF, dec.random_samples(), 0));

    dec.push_ctu_end(ctu, 0);
    owner_end = dec.last_ctu_end_mark;
    dec.push_ctu_end(ctu + 1, 0);
    dec.top_edge_starts(ctu, owner_end);
    dec.top_edge_starts(ctu + 1, dec.last_ctu_end_mark);
    wait_idle(20);

    // with a beat aside the port takes one beat every second cycle
    gap = dec.mark_done[next.mark] - dec.mark_done[owner.mark];
    if (gap > OWNER_AFTER_END_GAP)
      fail($sformatf("bench: owner_after_end, beat behind the owner's accepted %0d cycles after it (limit %0d)",
                     gap, OWNER_AFTER_END_GAP));
    else
      other_checks++;
    $display("bottom_rows: owner_after_end, CTU_END %0d at cycle %0d, owner's beat at %0d, the beat behind it %0d cycles later, held luma beat at %0d",
             ctu - 1, dec.mark_done[other_end], dec.mark_done[owner.mark], gap, dec.mark_done[held_beat.mark]);
  endtask

  // CTU_END ctu, then a luma beat of ctu + 1 to row 127 that a start holds at the head of its port, then a
  // late Cb beat of ctu to row 63, which stands aside for the copy. The copy leaves no owner while the luma
  // beat is still held, and that beat, accepted first, takes the rows once the start lets it go. The Cb
  // beat then waits for CTU_END ctu + 1, and CTU_END ctu again copies it.
  task automatic bottom_luma_first(int ctu);
    tb_block start;
    tb_beat luma_beat;
    tb_beat late;
    int first_end;
    int next_end;
    int second_end;

    reg_write_config(1, 8192);
    dec.push_rows(ctu, 95, 127, 47, 63);

    start = push_holding_pair(64 * ctu, 48, 16, 16, 2, 0);

    dec.push_ctu_end(ctu, 0);
    first_end = dec.last_ctu_end_mark;
    luma_beat = dec.add_beat(1, 0, 127, 8 * (ctu + 1), 16'hFFFF, dec.random_samples(), first_end);
    luma_beat.mark = dec.new_mark();
    late = dec.add_beat(0, 0, 63, 8 * ctu + 3, 16'h00FF, dec.random_samples(), luma_beat.mark);
    late.mark = dec.new_mark();

    dec.push_ctu_end(ctu + 1, 0);
    next_end = dec.last_ctu_end_mark;
    dec.push_ctu_end(ctu, 0);
    second_end = dec.last_ctu_end_mark;
    dec.top_edge_starts(ctu + 1, next_end);
    dec.top_edge_starts(ctu, second_end);
    wait_idle(20);

    $display("bottom_rows: luma_first, CTU_END %0d at cycle %0d, luma beat of column %0d at %0d, Cb beat of column %0d at %0d, first beat of the start at %0d, CTU_END %0d at %0d",
             ctu, dec.mark_done[first_end], ctu + 1, dec.mark_done[luma_beat.mark], ctu, dec.mark_done[late.mark],
             start.first_cycle, ctu + 1, dec.mark_done[next_end]);
  endtask

  // Column ctu owns the rows, and a 16x8 TSCPM pair at its bottom edge holds words of them: the
  // co-located luma until its lane pass ends and the Cr neighbors until the Cr fetch ends, while
  // pred_ready is high one cycle in 41. A partial bottom-row beat of ctu + 1 to a held word waits at
  // the head of its port for the start and for the copy, a partial beat of ctu to a word that the
  // copy reads early follows it the next cycle (on the chroma port a Cb beat behind a held Cr beat),
  // and CTU_END ctu the cycle after. When the start lets the word go, the held beat steps aside, and
  // the owner's beat behind it must reach line buffer ctu before the copy reads it; the starts along
  // the top edge of the CTU below read every sample of that copy.
  task automatic bottom_released_head(bit luma, int held_component, int owner_component, int ctu, int owner_slot,
                                     logic [15:0] owner_mask);
    tb_block start;
    tb_beat held_beat, owner;
    int end_mark, end_cycle, rise_cycle;
    string name;

    name = luma ? "released_head" : "released_head_chroma";
    reg_write_config(1, 8192);
    dec.push_rows(ctu, 111, 127, 55, 63);

    // a 16x8 pair at chroma (64 ctu + 48, 56): its co-located luma covers segments 6 and 7 of rows 112
    // to 127, and its neighbors half-word columns 5 to 7 of rows 55 to 63 of each component
    start = push_holding_pair(64 * ctu + 48, 56, 16, 8, 0, 1);

    held_beat = dec.add_beat(luma, held_component, luma ? 127 : 63, 8 * (ctu + 1) + 6, luma ? 16'h0C0A : 16'h005A,
                             dec.random_samples(), dec.last_start_mark);
    held_beat.mark = dec.new_mark();
    owner = dec.add_beat(luma, owner_component, luma ? 127 : 63, 8 * ctu + owner_slot, owner_mask, dec.random_samples(), 0);
    owner.mark = dec.new_mark();
    dec.push_ctu_end(ctu, 0);
    end_mark = dec.last_ctu_end_mark;
    dec.top_edge_starts(ctu, end_mark);
    dec.push_ctu_end(ctu + 1, 0);

    // pred_ready high one cycle in 41 from the start on, held high again 400 cycles after the CTU_END;
    // the port's ready stays low from the CTU_END until the held beat steps aside
    pred_ready_period = 41;
    while (!dec.mark_done.exists(end_mark))
      @(posedge clk);
    end_cycle = cycle;
    rise_cycle = -1;
    while (cycle < end_cycle + 400 || (rise_cycle < 0 && cycle < end_cycle + 20000)) begin
      @(posedge clk);
      if (cycle >= end_cycle + 400)
        pred_ready_period = 0;
      if (rise_cycle < 0 && (luma ? rec_luma_ready : rec_chroma_ready))
        rise_cycle = cycle;
    end
    pred_ready_period = 0;
    wait_idle(20);

    if (rise_cycle < end_cycle + 4)
      fail($sformatf("bench: %s, the beat of column %0d left the head %0d cycles after CTU_END %0d, not held by the start",
                     name, ctu + 1, rise_cycle - end_cycle, ctu));
    else
      other_checks++;
    $display("bottom_rows: %s, start accepted at cycle %0d, held beat at %0d, owner's beat at %0d (slot %0d, mask %04h), CTU_END %0d at %0d, port ready again at %0d, first beat of the start at %0d",
             name, start.accept_cycle, dec.mark_done[held_beat.mark], dec.mark_done[owner.mark], owner_slot, owner_mask,
             ctu, end_cycle, rise_cycle, start.first_cycle);
  endtask

  task automatic run_bottom_rows();
    void'($value$plusargs("case=%s", bottom_case));
    reg_write_config(0, 32'd3);
    dec.gen_line_wait = 0;
    dec.gen_bottom_wait = 0;
    if (bottom_case_runs("one_wide"))
      bottom_one_wide();
    if (bottom_case_runs("late_chroma"))
      bottom_late(0, 4);
    if (bottom_case_runs("late_luma"))
      bottom_late(1, 6);
    if (bottom_case_runs("behind_luma"))
      bottom_behind(1, 1, 0, 16'hFFFF);
    if (bottom_case_runs("behind_chroma"))
      bottom_behind(0, 10, 0, 16'h00FF);
    if (bottom_case_runs("same_word_luma"))
      bottom_behind(1, 20, 1, 16'h0FF0);
    if (bottom_case_runs("same_word_chroma"))
      bottom_behind(0, 30, 1, 16'h00F0);
    if (bottom_case_runs("held_by_start"))
      bottom_held_by_start(1, 0);
    if (bottom_case_runs("held_by_start_chroma"))
      bottom_held_by_start(0, 40);
    if (bottom_case_runs("owner_after_end"))
      bottom_owner_after_end(56);
    if (bottom_case_runs("luma_first"))
      bottom_luma_first(50);
    if (bottom_case_runs("released_head"))
      bottom_released_head(1, 0, 0, 45, 0, 16'h8258);
    if (bottom_case_runs("released_head_chroma"))
      bottom_released_head(0, 1, 0, 36, 0, 16'h0093);
    dec.gen_line_wait = 1;
    dec.gen_bottom_wait = 1;
    check_status();
  endtask

  task automatic run_registers();
    logic [31:0] unused;

    // defaults and the map
    reg_read_check(0, 32'd3, "CONTROL default");
    reg_read_check(1, 32'd8192, "PIC_WIDTH default");
    reg_read_check(2, 32'd0, "STATUS after reset");
    reg_read_check(3, 32'h4D435001, "ID");
    for (int a = 4; a < 16; a++)
      reg_read_check(a, 32'd0, "unused address");
    reg_write_config(0, 32'd0);
    reg_read_check(0, 32'd0, "CONTROL");
    reg_write_config(0, 32'hFFFF_FFFE);
    reg_read_check(0, 32'd2, "CONTROL upper bits");
    reg_write_config(0, 32'hFFFF_FFFF);
    reg_read_check(0, 32'd3, "CONTROL");
    reg_write_config(1, 32'h1234);
    reg_read_check(1, 32'h1234, "PIC_WIDTH");
    reg_write_config(1, 32'hFFFF_FFFF);
    reg_read_check(1, 32'h3FFF, "PIC_WIDTH upper bits");
    reg_write_config(1, 32'd8192);
    reg_write_clock_stopped(0, 32'd1);
    reg_read_check(0, 32'd1, "CONTROL written with clk stopped");
    reg_write_config(0, 32'd3);
    for (int a = 2; a < 16; a++)
      reg_access(1, a, 32'hA5A5_5A5A, unused);
    reg_read_check(0, 32'd3, "CONTROL after writes elsewhere");
    reg_read_check(1, 32'd8192, "PIC_WIDTH after writes elsewhere");
    reg_read_check(3, 32'h4D435001, "ID after a write");
    for (int a = 4; a < 16; a++)
      reg_read_check(a, 32'd0, "unused address after a write");

    // every enable setting, on dec.blocks with both neighbors
    dec.gen_row = 0;
    dec.push_other(0, 0, 64, 16);
    dec.push_other(0, 16, 8, 48);
    wait_idle(20);
    for (int control = 0; control < 4; control++) begin
      reg_write_config(0, control);
      for (int x = 8; x < 56; x += 16)
        void'(dec.push_tscpm(x, 16 + 8 * control, (control == 3) ? 4 : 16, 8, control % 3, -1, -1, dec.texture(dec.gen_style)));
      wait_idle(20);
    end
    dec.push_ctu_end(0, 0);
    reg_read_check(2, model.status(), "STATUS components completed");

    // no-op, reserved command and the width error
    dec.push_command(64'h0);
    dec.push_command(64'h3FFF_FFFF_FFFF_FFFF);
    wait_idle(200);
    reg_read_check(2, model.status(), "STATUS after a no-op");
    dec.push_command(64'hC000_0000_0000_0000);
    check_status();
    reg_write_config(1, 1000);
    dec.gen_row = 0;
    void'(dec.push_tscpm(496, 0, 4, 8, 0, 0, 0, dec.texture(dec.gen_style)));
    check_status();
    if (model.width_error)
      fail("bench: width error at the edge of the picture");
    void'(dec.push_tscpm(500, 0, 4, 8, 0, 0, 0, dec.texture(dec.gen_style)));
    check_status();
    reg_write_config(1, 8192);

    // protocol error: co-located luma left from the CTU before
    dec.push_other(8 * 64 + 16, 16, 16, 16);
    dec.push_ctu_end(8, 0);
    dec.gen_skip_luma = 1;
    void'(dec.push_tscpm(9 * 64 + 16, 16, 16, 16, 0, 0, 0, dec.texture(dec.gen_style)));
    dec.gen_skip_luma = 0;
    dec.push_ctu_end(9, 0);
    wait_idle(20);

    // protocol error: luma never written since power-up, so only the beats are counted
    dec.gen_skip_luma = 1;
    dec.gen_count_only = 1;
    void'(dec.push_tscpm(10 * 64 + 56, 56, 8, 8, 0, 0, 0, dec.texture(dec.gen_style)));
    dec.gen_skip_luma = 0;
    dec.gen_count_only = 0;
    dec.push_ctu_end(10, 0);
    check_status();

    // a start across the CTU edge: its values are not defined, its beat count is
    dec.gen_skip_luma = 1;
    dec.gen_count_only = 1;
    void'(dec.push_tscpm(11 * 64 + 48, 16, 32, 8, 0, 0, 0, dec.texture(dec.gen_style)));
    dec.gen_skip_luma = 0;
    dec.gen_count_only = 0;
    wait_idle(20);

    // core reset clears STATUS and keeps the configuration
    reg_write_config(0, 32'd1);
    core_reset_pulse(45.0, 0);
    reg_read_check(0, 32'd1, "CONTROL after a core reset");
    check_status();
  endtask

  task automatic run_reset_core();
    int target;

    // a block written before a quiet point, whose luma survives the resets
    reg_write_config(0, 32'd2);
    dec.gen_row = 0;
    dec.push_other(5 * 64 + 48, 48, 16, 16);
    dec.push_ctu_end(5, 0);
    wait_idle(150);

    // first reset: after one write, in mid-traffic, with a start and a register read right behind it
    dec.partition(0, 0, 64, 32, 70, 0);
    dec.partition(64, 0, 64, 32, 70, 0);
    target = beats_checked + 60;
    while (beats_checked < target)
      @(posedge clk);
    core_reset_pulse(45.0, 1);
    dec.gen_skip_luma = 1;
    void'(dec.push_tscpm(5 * 64 + 48, 48, 16, 16, 0, 0, 0, null));
    dec.gen_skip_luma = 0;
    reg_read_check(0, 32'd2, "CONTROL after a core reset");
    wait_idle(20);
    dec.partition(128, 0, 64, 32, 70, 0);
    dec.push_ctu_end(2, 0);
    check_status();

    // second reset: after two writes, a register write right behind it
    reg_write_config(1, 32'd300);
    dec.partition(192, 0, 64, 32, 70, 0);
    target = beats_checked + 60;
    while (beats_checked < target)
      @(posedge clk);
    core_reset_pulse(45.0, 1);
    reg_write_config(0, 32'd1);
    dec.partition(256, 0, 64, 32, 70, 0);
    dec.push_ctu_end(4, 0);
    check_status();
    if (!model.width_error)
      fail("bench: second reset case sets no width error");

    // third reset: the output stalled, so the stage clock gates are closed
    reg_write_config(1, 32'd8192);
    pred_force_low = 1;
    dec.partition(384, 0, 64, 32, 70, -20);
    while (cycle - last_progress_cycle < 300)
      @(posedge clk);
    core_reset_pulse(45.0, 1);
    repeat (100) @(posedge clk);
    pred_force_low = 0;
    repeat (100) @(posedge clk);
    dec.partition(448, 0, 64, 64, 70, 0);
    dec.push_ctu_end(7, 0);
    check_status();
  endtask

  task automatic reg_reset_with_request(real length_ns);
    int count;

    command_hold = 1;
    wait_command_port();
    @(posedge reg_clk);
    #1.3;
    reg_rst_n = 0;
    regs_in_reset = 1;
    reg_fall_cycle = reg_cycle;
    repeat (16) @(posedge clk);
    model.register_reset();
    command_hold = 0;
    @(posedge reg_clk);
    reg_req <= 1;
    reg_write <= 0;
    reg_addr <= 4'd3;
    #(length_ns - 16 * period_ns - 10.0);
    reg_rst_n = 1;
    regs_in_reset = 0;
    reg_release_cycle = reg_cycle;
    wait_ack(1'b1, count);
    if (reg_ack !== 1'b1 || reg_rdata !== 32'h4D435001)
      fail($sformatf("request held over the register reset: ack %0d data %h", reg_ack, reg_rdata));
    else
      other_checks++;
    reg_req <= 0;
    wait_ack(1'b0, count);
  endtask

  task automatic run_reset_reg();
    int target;

    // first reset: after one write, mid-traffic; a start and a register read right after it
    reg_write_config(0, 32'd0);
    dec.gen_row = 0;
    dec.random_ctu(0, 70, 0);
    target = beats_checked + 100;
    while (beats_checked < target)
      @(posedge clk);
    reg_reset_pulse(45.0, 1);
    reg_read_check(0, 32'd3, "CONTROL after a register reset");
    reg_read_check(1, 32'd8192, "PIC_WIDTH after a register reset");
    dec.random_ctu(1, 70, 0);
    wait_idle(20);

    // second reset: after two writes
    reg_write_config(0, 32'd1);
    reg_write_config(1, 32'd4000);
    dec.random_ctu(2, 70, 0);
    target = beats_checked + 100;
    while (beats_checked < target)
      @(posedge clk);
    reg_reset_with_request(60.0);
    reg_read_check(1, 32'd8192, "PIC_WIDTH after a register reset");
    dec.random_ctu(40, 70, 0);
    check_status();
    if (model.width_error)
      fail("bench: register reset run sets the width error");
  endtask

  // STATUS read against the model, with RESERVED_CMD also held to the value that the case expects
  task automatic check_reserved(bit expected_bit, string what);
    logic [31:0] data;

    wait_idle(200);
    reg_access(0, 2, '0, data);
    if (data !== model.status())
      fail($sformatf("STATUS %s reads %h, expected %h", what, data, model.status()));
    else if (data[17] !== expected_bit)
      fail($sformatf("RESERVED_CMD %s is %0d in the block and the model, expected %0d", what, data[17],
                     expected_bit));
    else
      other_checks++;
  endtask

  // mode and size codes of one start of the block pushed last (component 0 is its Cb start); -1 keeps a field
  function automatic void recode_start(int component, int mode_code, int width_code, int height_code);
    tb_command c;

    c = dec.command_queue[dec.command_queue.size() - 2 + component];
    if ((width_code > 4 && c.block.width != 64) || (height_code > 4 && c.block.height != 64))
      fail($sformatf("bench: size code over 4 on %s", c.block.describe()));
    if (mode_code >= 0)
      c.data[60:59] = 2'(mode_code);
    if (width_code >= 0)
      c.data[56:54] = 3'(width_code);
    if (height_code >= 0)
      c.data[53:51] = 3'(height_code);
  endfunction

  // After rst_n: CTU 0's right column fills the left-column store, and a strip of CTU 1 gives the
  // blocks below it their top neighbors.
  task automatic reserved_fresh_state(bit strip);
    core_reset_pulse(45.0, 1);
    dec.gen_row = 0;
    check_reserved(0, "after rst_n");
    dec.push_other(56, 0, 8, 64);
    dec.push_ctu_end(0, 0);
    if (strip)
      dec.push_other(64, 0, 64, 8);
  endtask

  task automatic run_reserved();
    int modes [8] = '{3, -1, -1, -1, -1, -1, -1, 3};
    int width_codes [8] = '{-1, 5, 6, 7, -1, -1, -1, 7};
    int height_codes [8] = '{-1, -1, -1, -1, 5, 6, 7, 7};
    int widths [8] = '{16, 64, 64, 64, 8, 4, 16, 64};
    int heights [8] = '{16, 8, 8, 4, 64, 64, 64, 64};
    string cases [8] = '{"mode 3", "width code 5", "width code 6", "width code 7", "height code 5", "height code 6",
                         "height code 7", "mode 3 with width and height code 7"};
    tb_command target;
    int count;
    int held_cycle;
    int first_start;
    int taken;
    int read_cycle;
    logic [31:0] data;

    reg_write_config(0, 32'd3);
    reg_write_config(1, 32'd8192);

    // in range: no-ops and a CTU_END whose bits look like reserved codes, modes 0 to 2, size codes up to 4
    core_reset_pulse(45.0, 1);
    dec.gen_row = 0;
    dec.push_command(64'h0000_0000_0000_0000);
    dec.push_command(64'h3FFF_FFFF_FFFF_FFFF);
    dec.push_command(64'h99FF_FFFF_FFFF_FFFF);
    check_reserved(0, "after no-ops and CTU_END 25");
    dec.push_other(56, 0, 4, 64);
    void'(dec.push_tscpm(60, 0, 4, 64, 1, -1, -1, dec.texture(dec.gen_style)));
    dec.push_ctu_end(0, 0);
    dec.push_other(64, 0, 64, 8);
    void'(dec.push_tscpm(64, 8, 64, 8, 0, -1, -1, dec.texture(dec.gen_style)));
    void'(dec.push_tscpm(64, 16, 32, 16, 2, -1, -1, dec.texture(dec.gen_style)));
    void'(dec.push_tscpm(96, 16, 32, 16, 1, -1, -1, dec.texture(dec.gen_style)));
    dec.command_queue[$].data[32:0] = '1;
    wait_idle(20);

    // reserved codes on cmd_data while cmd_valid is low
    show_idle_command = 1;
    idle_command = 64'h7FFF_FFFF_FFFF_FFFF;
    repeat (150) @(posedge clk);
    idle_command = 64'hFFFF_FFFF_FFFF_FFFF;
    repeat (150) @(posedge clk);
    show_idle_command = 0;
    check_reserved(0, "after in-range starts");

    // A mode-3 start held at the port with cmd_ready low has not set the bit. With the output held off
    // the block takes a fixed number of starts, so a first pass counts them and the second puts the
    // mode-3 start right behind that many. Their luma is written beforehand and they read no neighbors,
    // so that nothing else holds them back.
    void'(dec.emit_luma(dec.texture(dec.gen_style), 64, 32, 64, 16, 0));
    wait_idle(20);
    dec.gen_skip_luma = 1;
    pred_force_low = 1;
    first_start = starts_checked;
    taken = 0;
    for (int n = 0; n < 16 && taken == 2 * n; n++) begin
      void'(dec.push_tscpm(64 + 8 * (n % 8), 32 + 8 * (n / 8), 8, 8, n % 3, 0, 0, null));
      repeat (300) @(posedge clk);
      taken = starts_checked - first_start;
    end
    if (taken >= 31)
      fail($sformatf("bench: %0d starts taken with the output held off", taken));
    pred_force_low = 0;
    wait_idle(20);

    pred_force_low = 1;
    for (int n = 0; n <= taken / 2; n++)
      void'(dec.push_tscpm(64 + 8 * (n % 8), 32 + 8 * (n / 8), 8, 8, n % 3, 0, 0, null));
    dec.gen_skip_luma = 0;
    recode_start(taken % 2, 3, -1, -1);
    target = dec.command_queue[dec.command_queue.size() - 2 + taken % 2];
    count = 0;
    while (!(dec.command_busy && dec.command_current.mark == target.mark) && !target.accepted && count < 5000) begin
      @(posedge clk);
      count++;
    end
    held_cycle = cycle;
    repeat (50) @(posedge clk);
    reg_access(0, 2, '0, data);
    if (target.accepted || !(dec.command_busy && dec.command_current.mark == target.mark))
      fail("bench: the mode-3 start was not held at the port while STATUS was read");
    else if (data !== model.status() || data[17] !== 1'b0)
      fail($sformatf("STATUS with a mode-3 start waiting at the port reads %h, expected %h", data, model.status()));
    else
      other_checks++;
    read_cycle = cycle;
    pred_force_low = 0;
    check_reserved(1, "after the mode-3 start is accepted");
    $display("reserved: %0d starts taken with the output held off; the mode-3 start behind them held at the port from cycle %0d, STATUS read by %0d, start accepted at %0d",
             taken, held_cycle, read_cycle, target.block.accept_cycle);

    // the bit holds over later starts and reg_rst_n, and rst_n clears it
    void'(dec.push_tscpm(64, 48, 16, 16, 2, -1, -1, dec.texture(dec.gen_style)));
    check_reserved(1, "after an in-range start");
    reg_reset_pulse(45.0, 0);
    check_reserved(1, "after reg_rst_n");
    reserved_fresh_state(1);
    dec.push_command(64'hC000_0000_0000_0000);
    check_reserved(1, "after opcode 11");
    void'(dec.push_tscpm(64, 8, 16, 16, 0, -1, -1, dec.texture(dec.gen_style)));
    check_reserved(1, "after opcode 11 and an in-range start");

    // each reserved field alone and all together, from a clear bit, on the Cb or the Cr start
    for (int k = 0; k < 8; k++) begin
      reserved_fresh_state(heights[k] < 64);
      void'(dec.push_tscpm(64, (heights[k] < 64) ? 8 : 0, widths[k], heights[k], k % 3, -1, -1,
                           dec.texture(dec.gen_style)));
      recode_start(k % 2, modes[k], width_codes[k], height_codes[k]);
      check_reserved(1, {"after a start with ", cases[k]});
    end
  endtask

  // model self-check on the worked example and the reciprocal table
  task automatic check_model();
    ccp_parameters result;
    int luma [4] = '{300, 100, 300, 100};
    int chroma [4] = '{500, 400, 500, 400};

    result = derive_parameters(luma, chroma);
    if (result.slope != 16400 || result.shift != 15 || result.offset != 350 ||
        linear_model(result.slope, result.shift, result.offset, 200) != 450)
      fail($sformatf("reference model: worked example gives a %0d k %0d b %0d", result.slope, result.shift,
                     result.offset));
    for (int m = 0; m < 16; m++)
      if (reciprocal(m) != (8192 + 16 + m) / (32 + 2 * m))
        fail($sformatf("reference model: RECIP[%0d] is %0d", m, reciprocal(m)));
    other_checks++;
  endtask

  initial begin
    int run_seed;
    string tests [$];
    int first_char;

    rst_n = 0;
    reg_rst_n = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    cmd_valid = 0;
    cmd_data = '0;
    rec_luma_valid = 0;
    rec_luma_data = '0;
    rec_luma_mask = '0;
    rec_luma_row = '0;
    rec_luma_col = '0;
    rec_chroma_valid = 0;
    rec_chroma_data = '0;
    rec_chroma_mask = '0;
    rec_chroma_comp = 0;
    rec_chroma_row = '0;
    rec_chroma_col = '0;
    conv_valid = 0;
    conv_data = '0;
    pred_ready = 0;
    scan_en = 0;
    scan_in = '0;

    test_name = "workload";
    run_seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    dec = new(run_seed);
    timing_rng = new(run_seed + 1000);
    conv_source = new();
    conv_source.seed = unsigned'(run_seed) * 77 + 5;
    model = new();
    check_model();

    // power-up: both resets for 50 ns with both clocks running
    #50;
    reg_rst_n = 1;
    rst_n = 1;
    core_in_reset = 0;
    regs_in_reset = 0;
    core_release_cycle = cycle;
    reg_release_cycle = reg_cycle;
    model.core_reset();
    model.register_reset();
    running = 1;
    repeat (10) @(posedge clk);

    // random runs keep flat content too; directed ones want a slope in every block
    dec.gen_style = (test_name == "random" || test_name == "small" || test_name == "backpressure") ? -1 : -2;

    // a comma-separated list runs its tests one after another from one power-up
    first_char = 0;
    for (int n = 0; n <= test_name.len(); n++) begin
      if (n == test_name.len() || test_name.getc(n) == ",") begin
        tests.push_back(test_name.substr(first_char, n - 1));
        first_char = n + 1;
      end
    end
    foreach (tests[t])
      case (tests[t])
        "workload": run_workload();
        "latency": run_latency();
        "random": run_random(0);
        "small": run_random(1);
        "backpressure": run_backpressure();
        "ctu_edges": run_ctu_edges();
        "writeback": run_writeback();
        "early": run_early();
        "ctu_end": run_ctu_end();
        "bottom_rows": run_bottom_rows();
        "registers": run_registers();
        "reset_core": run_reset_core();
        "reset_reg": run_reset_reg();
        "reserved": run_reserved();
        default: fail({"unknown test ", tests[t]});
      endcase

    wait_idle(20);
    $display("%s: %0d starts, %0d output beats and %0d other checks, %0d failures, %0d mismatching beats",
             test_name, starts_checked, beats_checked, other_checks, failures, mismatch_count);
    $display("%s: %0d starts taken in the cycle after a beat they read, %0d bottom-row beats held for a CTU_END, stalled write-back cycles %0d luma and %0d chroma",
             test_name, tight_starts, model.bottom_holds, luma_stall_cycles, chroma_stall_cycles);
    if (failures == 0 && beats_checked + other_checks > 1)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    fail("watchdog: run longer than 2 ms");
    dump_state();
    $display("BENCH FAIL");
    $finish;
  end

endmodule
