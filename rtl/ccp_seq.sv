// Block sequencer. Starts enter an in-order queue of four entries and are sent to the neighbor
// unit once every beat accepted before them is in their banks and their reference slot is free.
// CTU_ENDs wait in two slots of their own and start the write-back's copy without waiting for
// earlier starts, except those that read the line-buffer words of the same CTU column. Fetched
// starts read their co-located luma in lane order into a four-word FIFO, with the highest
// priority on their banks. Until an entry releases its regions, the write-back head beats that
// overlap them and were accepted after it are held.
module ccp_seq
  import ccp_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic                    cmd_valid,
  input  logic [63:0]             cmd_data,
  output logic                    cmd_ready,
  input  logic                    cfg_fusion_en,
  input  logic                    cfg_ipf_en,
  input  logic [13:0]             cfg_pic_width,
  output logic [15:0]             status_components,
  output logic                    status_width_error,
  output logic                    status_reserved_cmd,
  input  logic [7:0]              wb_luma_accepted,
  input  logic [7:0]              wb_luma_stored,
  input  logic [7:0]              wb_luma_head_index,
  input  logic [7:0]              wb_chroma_accepted,
  input  logic [7:0]              wb_chroma_stored,
  input  logic [7:0]              wb_chroma_head_index,
  input  logic                    wb_luma_head_valid,
  input  logic [6:0]              wb_luma_head_row,
  input  logic [8:0]              wb_luma_head_col,
  input  logic                    wb_chroma_head_valid,
  input  logic                    wb_chroma_head_comp,
  input  logic [5:0]              wb_chroma_head_row,
  input  logic [8:0]              wb_chroma_head_col,
  input  logic [7:0]              wb_luma_stored_all,
  input  logic [7:0]              wb_chroma_stored_all,
  input  logic                    wb_luma_step_aside,
  input  logic                    wb_luma_aside,
  input  logic [5:0]              wb_luma_aside_ctu,
  input  logic                    wb_luma_far,
  input  logic                    wb_chroma_step_aside,
  input  logic                    wb_chroma_aside,
  input  logic [5:0]              wb_chroma_aside_ctu,
  input  logic                    wb_chroma_far,
  output logic                    wb_luma_hold,
  output logic                    wb_chroma_hold,
  output logic                    wb_luma_end_hold,
  output logic                    wb_chroma_end_hold,
  output logic                    wb_luma_aside_end_hold,
  output logic                    wb_chroma_aside_end_hold,
  output logic                    copy_valid,
  output logic [5:0]              copy_ctu,
  input  logic                    copy_ready,
  output logic                    fetch_valid,
  output fetch_t                  fetch_info,
  input  logic                    fetch_ready,
  input  logic                    fetch_done,
  input  logic                    pass_done,
  output logic                    lane_valid,
  output logic [159:0]            lane_word,
  output lane_tag_t               lane_tag,
  input  logic                    lane_ready,
  input  logic [BANKS-1:0]        nb_req,
  input  logic [BANKS-1:0][7:0]   nb_addr,
  output logic [BANKS-1:0]        nb_gnt,
  input  logic [BANKS-1:0]        wb_req,
  input  logic [BANKS-1:0]        wb_we,
  input  logic [BANKS-1:0][7:0]   wb_addr,
  input  logic [BANKS-1:0][159:0] wb_wdata,
  output logic [BANKS-1:0]        wb_gnt,
  output logic [BANKS-1:0]        bank_enable,
  output logic [BANKS-1:0]        bank_write,
  output logic [BANKS-1:0][7:0]   bank_address,
  output logic [BANKS-1:0][159:0] bank_write_data,
  output logic [3:0]              lane_bank_select,
  input  logic [159:0]            lane_read_word
);

  localparam int ENTRIES = 4;

  // command register behind the pins; ready falls in the first cycle of a reset
  logic         command_ready;
  logic         command_valid;
  logic [63:33] command;

  assign cmd_ready = command_ready & ~core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid & command_ready;
    end
  end

  always_ff @(posedge clk) begin
    command <= cmd_data[63:33];
  end

  // command decode
  logic [1:0]  command_opcode;
  logic        command_push;
  logic        command_end;
  logic        command_start;
  logic [1:0]  command_mode;
  logic [2:0]  command_log2_width;
  logic [2:0]  command_log2_height;
  logic [11:0] command_x;
  logic [5:0]  command_y;
  logic [5:0]  command_ctu;
  logic        command_out_of_range;
  logic        pin_start;
  logic        pin_end;

  assign command_opcode = command[63:62];
  assign command_start = command_opcode == OP_START;
  assign command_push = command_valid & command_start;
  assign command_end = command_valid & (command_opcode == OP_CTU_END);
  assign command_mode = (command[60:59] == 2'd3) ? MODE_LT : command[60:59];
  assign command_log2_width = command[56] ? 3'd4 : command[56:54];
  assign command_log2_height = command[53] ? 3'd4 : command[53:51];
  assign command_x = command[50:39];
  assign command_y = command[38:33];
  assign command_ctu = command[61:56];

  // release 1.1: a start with mode 3 or a size code of 5 to 7 is still carried
  // out as before, and also flags RESERVED_CMD
  assign command_out_of_range = (command[60:59] == 2'd3) | (command[56:54] > 3'd4) | (command[53:51] > 3'd4);

  assign pin_start = cmd_valid & command_ready & ~cmd_data[63] & cmd_data[62];
  assign pin_end = cmd_valid & command_ready & cmd_data[63] & ~cmd_data[62];

  // queue entries, command fields
  logic               entry_comp [ENTRIES];
  logic [1:0]         entry_mode [ENTRIES];
  logic               entry_top [ENTRIES];
  logic               entry_left [ENTRIES];
  logic [2:0]         entry_log2_width [ENTRIES];
  logic [2:0]         entry_log2_height [ENTRIES];
  logic [11:0]        entry_x [ENTRIES];
  logic [5:0]         entry_y [ENTRIES];
  logic               entry_slot [ENTRIES];
  logic               entry_fusion_en [ENTRIES];
  logic               entry_ipf_en [ENTRIES];

  // queue entries, counts and region bounds
  logic [7:0]         entry_luma_count [ENTRIES];
  logic [7:0]         entry_chroma_count [ENTRIES];
  logic [6:0]         entry_luma_row_low [ENTRIES];
  logic [5:0]         entry_chroma_row_low [ENTRIES];
  logic [5:0]         entry_chroma_row_high [ENTRIES];
  logic [2:0]         entry_column_low [ENTRIES];
  logic [2:0]         entry_column_high [ENTRIES];
  logic               entry_store [ENTRIES];
  logic [3:0]         entry_log2_words [ENTRIES];

  // queue entries, state
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_dispatched;
  logic [ENTRIES-1:0] entry_fetched;
  logic [ENTRIES-1:0] entry_lanes_done;
  logic [ENTRIES-1:0] entry_luma_drained;
  logic [ENTRIES-1:0] entry_chroma_drained;
  logic [ENTRIES-1:0] entry_luma_after;
  logic [ENTRIES-1:0] entry_chroma_after;

  // queue pointers
  logic [1:0] tail;
  logic [1:0] head;
  logic [1:0] fetch_pointer;
  logic [1:0] lane_pointer;
  logic [1:0] fetch_entry;
  logic       pointers_equal;
  logic [2:0] entry_count;
  logic       retire;
  logic       slot_next;
  logic [1:0] slot_busy;
  logic       slot_done_next;

  // region bounds of the new command
  logic [6:0]  command_width;
  logic [6:0]  command_height;
  logic        command_top_edge;
  logic        command_left_edge;
  logic [5:0]  command_x_left;
  logic [6:0]  command_x_right;
  logic [5:0]  command_y_above;
  logic [5:0]  command_y_bottom;
  logic [12:0] command_x_end;
  logic        command_width_error;
  logic [3:0]  command_log2_words;

  assign command_width = 7'd4 << command_log2_width;
  assign command_height = 7'd4 << command_log2_height;
  assign command_top_edge = command_y == 6'd0;
  assign command_left_edge = command_x[5:0] == 6'd0;
  assign command_x_left = command_x[5:0] - 6'd1;
  assign command_x_right = {1'b0, command_x[5:0]} + command_width - 7'd1;
  assign command_y_above = command_y - 6'd1;
  assign command_y_bottom = command_y + command_height[5:0] - 6'd1;
  assign command_x_end = {1'b0, command_x} + {6'd0, command_width};

  // a pass reads W x H / 4 words, or 2 H for a 4-wide block
  assign command_log2_words = (command_log2_width == 3'd0) ? {1'b0, command_log2_height} + 4'd3 : {1'b0, command_log2_width} + {1'b0, command_log2_height} + 4'd2;

  // the width check is registered behind the decode
  logic        width_check;
  logic [12:0] width_check_end;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      width_check <= 1'b0;
    end else begin
      width_check <= command_push;
    end
  end

  always_ff @(posedge clk) begin
    width_check_end <= command_x_end;
  end

  assign command_width_error = width_check_end > cfg_pic_width[13:1];

  // entry writes, with the write-back counts of this cycle
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic        comp;
    logic [1:0]  mode;
    logic        top;
    logic        left;
    logic [2:0]  log2_width;
    logic [2:0]  log2_height;
    logic [11:0] x;
    logic [5:0]  y;
    logic        slot;
    logic        fusion_en;
    logic        ipf_en;
    logic [7:0]  luma_count;
    logic [7:0]  chroma_count;
    logic [6:0]  luma_row_low;
    logic [5:0]  chroma_row_low;
    logic [5:0]  chroma_row_high;
    logic [2:0]  column_low;
    logic [2:0]  column_high;
    logic        store;
    logic [3:0]  log2_words;

    ccp_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((command_push & (tail == i)) | core_reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      comp <= command[61];
      mode <= command_mode;
      top <= command[58];
      left <= command[57];
      log2_width <= command_log2_width;
      log2_height <= command_log2_height;
      x <= command_x;
      y <= command_y;
      slot <= slot_next;
      fusion_en <= cfg_fusion_en;
      ipf_en <= cfg_ipf_en;
      luma_count <= wb_luma_accepted;
      chroma_count <= wb_chroma_accepted;
      luma_row_low <= command_top_edge ? 7'd0 : {command_y_above, 1'b1};
      chroma_row_low <= command_top_edge ? 6'd0 : command_y_above;
      chroma_row_high <= command_y_bottom;
      column_low <= command_left_edge ? 3'd0 : command_x_left[5:3];
      column_high <= command_x_right[5:3];
      store <= command_left_edge & command[57];
      log2_words <= command_log2_words;
    end

    assign entry_comp[i] = comp;
    assign entry_mode[i] = mode;
    assign entry_top[i] = top;
    assign entry_left[i] = left;
    assign entry_log2_width[i] = log2_width;
    assign entry_log2_height[i] = log2_height;
    assign entry_x[i] = x;
    assign entry_y[i] = y;
    assign entry_slot[i] = slot;
    assign entry_fusion_en[i] = fusion_en;
    assign entry_ipf_en[i] = ipf_en;
    assign entry_luma_count[i] = luma_count;
    assign entry_chroma_count[i] = chroma_count;
    assign entry_luma_row_low[i] = luma_row_low;
    assign entry_chroma_row_low[i] = chroma_row_low;
    assign entry_chroma_row_high[i] = chroma_row_high;
    assign entry_column_low[i] = column_low;
    assign entry_column_high[i] = column_high;
    assign entry_store[i] = store;
    assign entry_log2_words[i] = log2_words;
  end

  // drain and order state per entry
  logic [ENTRIES-1:0] luma_drained_now;
  logic [ENTRIES-1:0] chroma_drained_now;
  logic [ENTRIES-1:0] luma_after_now;
  logic [ENTRIES-1:0] chroma_after_now;
  logic               luma_all_stored;
  logic               chroma_all_stored;

  // every accepted beat is stored when the skid buffer is empty and every popped beat is stored
  assign luma_all_stored = ~wb_luma_head_valid & (wb_luma_stored == wb_luma_head_index);
  assign chroma_all_stored = ~wb_chroma_head_valid & (wb_chroma_stored == wb_chroma_head_index);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_order
    logic [7:0] luma_margin;
    logic [7:0] chroma_margin;

    // differences are taken as signed 8-bit values; the sticky flags keep them from wrapping
    assign luma_margin = wb_luma_stored - entry_luma_count[i];
    assign chroma_margin = wb_chroma_stored - entry_chroma_count[i];
    assign luma_drained_now[i] = entry_luma_drained[i] | ~luma_margin[7];
    assign chroma_drained_now[i] = entry_chroma_drained[i] | ~chroma_margin[7];
    assign luma_after_now[i] = entry_luma_after[i] | (wb_luma_head_index == entry_luma_count[i]);
    assign chroma_after_now[i] = entry_chroma_after[i] | (wb_chroma_head_index == entry_chroma_count[i]);
  end

  // start dispatch, in queue order; a start may go in the cycle it enters the queue
  logic       fetch_new;
  logic       fetch_slot;
  logic       fetch_luma_drained;
  logic       fetch_chroma_drained;
  logic       fetch_candidate;
  logic       fetch_after_end;
  logic       fetch_fire;
  logic [3:0] start_count;
  logic [3:0] fetch_count;
  logic       fetch_top_edge;

  // CTU_END slots, served oldest first
  logic [1:0]         end_valid;
  logic [5:0]         end_ctu [2];
  logic [3:0]         end_start_count [2];
  logic [7:0]         end_luma_count [2];
  logic [7:0]         end_chroma_count [2];
  logic [ENTRIES-1:0] end_line_wait [2];
  logic [1:0]         end_luma_drained;
  logic [1:0]         end_chroma_drained;
  logic [1:0]         end_luma_skip;
  logic [1:0]         end_chroma_skip;
  logic [1:0]         end_luma_passed;
  logic [1:0]         end_chroma_passed;
  logic [1:0]         end_luma_passed_now;
  logic [1:0]         end_chroma_passed_now;
  logic [1:0]         end_luma_aside_after;
  logic [1:0]         end_chroma_aside_after;
  logic [1:0]         luma_end_hits;
  logic [1:0]         chroma_end_hits;
  logic [1:0]         luma_aside_end_hits;
  logic [1:0]         chroma_aside_end_hits;
  logic               end_write;
  logic               end_read;
  logic [1:0]         end_count;
  logic [ENTRIES-1:0] line_readers;
  logic [ENTRIES-1:0] fetch_finished;
  logic               neighbor_clear;
  logic               luma_owner_wait;
  logic               chroma_owner_wait;
  logic               copy_fire;

  assign fetch_new = command_push & pointers_equal;
  assign fetch_slot = fetch_new ? slot_next : entry_slot[fetch_pointer];

  // a queued entry goes by its registered drain flags, a cycle after the drain ends
  assign fetch_luma_drained = fetch_new ? luma_all_stored : entry_luma_drained[fetch_pointer];
  assign fetch_chroma_drained = fetch_new ? chroma_all_stored : entry_chroma_drained[fetch_pointer];
  assign fetch_candidate = fetch_new | (entry_valid[fetch_pointer] & ~entry_dispatched[fetch_pointer]);

  // Starts fetch in order, so the next one is later than the oldest CTU_END once as many starts
  // have been sent as were accepted before that CTU_END. It then waits for the copy.
  assign fetch_after_end = end_valid[end_read] & (fetch_count == end_start_count[end_read]);
  assign fetch_valid = fetch_candidate & fetch_luma_drained & fetch_chroma_drained & ~slot_busy[fetch_slot] & copy_ready & ~fetch_after_end & ~copy_valid;

  // earlier starts that read the top row of the closing CTU from the line buffers
  for (genvar i = 0; i < ENTRIES; i++) begin : g_line_reader
    assign fetch_finished[i] = fetch_done & (fetch_entry == i);
    assign line_readers[i] = entry_valid[i] & ~entry_fetched[i] & ~fetch_finished[i] & (entry_y[i] == 6'd0) & entry_top[i] & (entry_x[i][11:6] == command_ctu);
  end

  for (genvar s = 0; s < 2; s++) begin : g_end
    logic       push;
    logic [7:0] luma_margin;
    logic [7:0] chroma_margin;
    logic [7:0] luma_skip_margin;
    logic [7:0] chroma_skip_margin;

    assign push = command_end & (end_write == s);
    assign luma_margin = wb_luma_stored - end_luma_count[s];
    assign chroma_margin = wb_chroma_stored - end_chroma_count[s];

    // The head has passed the CTU_END once its index reaches the count taken with it; the
    // index grows by one at most, so the sticky flag never misses it.
    assign end_luma_passed_now[s] = end_luma_passed[s] | (wb_luma_head_index == end_luma_count[s]);
    assign end_chroma_passed_now[s] = end_chroma_passed[s] | (wb_chroma_head_index == end_chroma_count[s]);

    // bottom-row beats of this column accepted after its CTU_END wait for the copy
    assign luma_end_hits[s] = end_valid[s] & end_luma_passed_now[s] & (end_ctu[s] == wb_luma_head_col[8:3]);
    assign chroma_end_hits[s] = end_valid[s] & end_chroma_passed_now[s] & (end_ctu[s] == wb_chroma_head_col[8:3]);
    assign luma_aside_end_hits[s] = end_valid[s] & end_luma_aside_after[s] & (end_ctu[s] == wb_luma_aside_ctu);
    assign chroma_aside_end_hits[s] = end_valid[s] & end_chroma_aside_after[s] & (end_ctu[s] == wb_chroma_aside_ctu);

    // every beat before the CTU_END is stored but a set-aside one of another column
    assign luma_skip_margin = wb_luma_stored_all - end_luma_count[s] + 8'd1;
    assign chroma_skip_margin = wb_chroma_stored_all - end_chroma_count[s] + 8'd1;

    always_ff @(posedge clk) begin
      if (push) begin
        end_ctu[s] <= command_ctu;
        end_start_count[s] <= start_count;
        end_luma_count[s] <= wb_luma_accepted;
        end_chroma_count[s] <= wb_chroma_accepted;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        end_valid[s] <= 1'b0;
        end_line_wait[s] <= '0;
        end_luma_drained[s] <= 1'b0;
        end_chroma_drained[s] <= 1'b0;
        end_luma_skip[s] <= 1'b0;
        end_chroma_skip[s] <= 1'b0;
        end_luma_passed[s] <= 1'b0;
        end_chroma_passed[s] <= 1'b0;
        end_luma_aside_after[s] <= 1'b0;
        end_chroma_aside_after[s] <= 1'b0;
      end else if (push) begin
        end_valid[s] <= 1'b1;
        end_line_wait[s] <= line_readers;
        end_luma_drained[s] <= luma_all_stored;
        end_chroma_drained[s] <= chroma_all_stored;
        end_luma_skip[s] <= 1'b0;
        end_chroma_skip[s] <= 1'b0;
        end_luma_passed[s] <= 1'b0;
        end_chroma_passed[s] <= 1'b0;
        end_luma_aside_after[s] <= 1'b0;
        end_chroma_aside_after[s] <= 1'b0;
      end else if (end_valid[s]) begin
        if (copy_fire & (end_read == s)) begin
          end_valid[s] <= 1'b0;
        end
        end_line_wait[s] <= end_line_wait[s] & ~fetch_finished;
        end_luma_drained[s] <= end_luma_drained[s] | ~luma_margin[7];
        end_chroma_drained[s] <= end_chroma_drained[s] | ~chroma_margin[7];
        end_luma_skip[s] <= end_luma_skip[s] | (wb_luma_aside & (wb_luma_aside_ctu != end_ctu[s]) & ~end_luma_aside_after[s] & ~luma_skip_margin[7]);
        end_chroma_skip[s] <= end_chroma_skip[s] | (wb_chroma_aside & (wb_chroma_aside_ctu != end_ctu[s]) & ~end_chroma_aside_after[s] & ~chroma_skip_margin[7]);
        end_luma_passed[s] <= end_luma_passed_now[s];
        end_chroma_passed[s] <= end_chroma_passed_now[s];
        if (wb_luma_step_aside) begin
          end_luma_aside_after[s] <= end_luma_passed_now[s];
        end
        if (wb_chroma_step_aside) begin
          end_chroma_aside_after[s] <= end_chroma_passed_now[s];
        end
      end
    end
  end

  assign wb_luma_end_hold = |luma_end_hits;
  assign wb_chroma_end_hold = |chroma_end_hits;
  assign wb_luma_aside_end_hold = |luma_aside_end_hits;
  assign wb_chroma_aside_end_hold = |chroma_aside_end_hits;

  // A bottom-row beat of another column that waits at the head of its port for a copy alone,
  // or a head held because too many beats went past a set-aside one, holds back the beats
  // behind it, so the copy is sent once every beat before the head is stored, a set-aside one
  // of another column apart. A head that a start still holds is not passed over, since it
  // steps aside once released and the owner's beats behind it must reach the copy. The test is
  // registered and dropped whenever the oldest slot changes or the head steps aside, since the
  // next head is then a beat that may not be stored yet.
  assign copy_ctu = end_ctu[end_read];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      luma_owner_wait <= 1'b0;
      chroma_owner_wait <= 1'b0;
    end else begin
      luma_owner_wait <= ~copy_fire & ~wb_luma_step_aside & end_valid[end_read] & wb_luma_head_valid & (((wb_luma_head_row == 7'd127) & (wb_luma_head_col[8:3] != copy_ctu) & ~wb_luma_hold) | wb_luma_far) & (wb_luma_stored_all == wb_luma_head_index - {7'd0, wb_luma_aside}) & (~wb_luma_aside | (wb_luma_aside_ctu != copy_ctu) | end_luma_aside_after[end_read]);
      chroma_owner_wait <= ~copy_fire & ~wb_chroma_step_aside & end_valid[end_read] & wb_chroma_head_valid & (((wb_chroma_head_row == 6'd63) & (wb_chroma_head_col[8:3] != copy_ctu) & ~wb_chroma_hold) | wb_chroma_far) & (wb_chroma_stored_all == wb_chroma_head_index - {7'd0, wb_chroma_aside}) & (~wb_chroma_aside | (wb_chroma_aside_ctu != copy_ctu) | end_chroma_aside_after[end_read]);
    end
  end

  // The copy writes the line banks in fixed cycles, so it overlaps only a fetch that reads none
  // of them (y > 0). A fetch offered in the same cycle waits for the copy.
  assign neighbor_clear = fetch_ready | ~fetch_top_edge;
  assign copy_valid = end_valid[end_read] & ~(|end_line_wait[end_read]) & (end_luma_drained[end_read] | end_luma_skip[end_read] | luma_owner_wait) & (end_chroma_drained[end_read] | end_chroma_skip[end_read] | chroma_owner_wait) & neighbor_clear;

  assign fetch_info.comp = fetch_new ? command[61] : entry_comp[fetch_pointer];
  assign fetch_info.mode = fetch_new ? command_mode : entry_mode[fetch_pointer];
  assign fetch_info.avail_top = fetch_new ? command[58] : entry_top[fetch_pointer];
  assign fetch_info.avail_left = fetch_new ? command[57] : entry_left[fetch_pointer];
  assign fetch_info.log2_width = fetch_new ? command_log2_width : entry_log2_width[fetch_pointer];
  assign fetch_info.log2_height = fetch_new ? command_log2_height : entry_log2_height[fetch_pointer];
  assign fetch_info.x = fetch_new ? command_x : entry_x[fetch_pointer];
  assign fetch_info.y = fetch_new ? command_y : entry_y[fetch_pointer];
  assign fetch_info.ref_slot = fetch_slot;

  assign fetch_fire = fetch_valid & fetch_ready;
  assign copy_fire = copy_valid & copy_ready;

  // lane read generator
  logic             generator_active;
  logic [1:0]       generator_entry;
  pass_info_t       generator_info;
  logic             generator_first;
  logic [6:0]       generator_row;
  logic [6:0]       generator_row_base;
  logic [2:0]       generator_segment;
  logic [2:0]       generator_segment_first;
  logic [1:0]       generator_phase;
  logic [2:0]       generator_step;
  logic [2:0]       generator_step_last;
  logic [5:0]       generator_line;
  logic             generator_half;
  logic             generator_issue;
  logic             generator_phase_last;
  logic             generator_last;
  logic [10:0]      generator_words_left;
  logic             generator_load;
  logic             lane_entry_ready;
  logic             lane_fetch_settled;
  logic [2:0]       fetch_age;
  logic [2:0]       lane_outstanding;
  logic             lane_pop;
  logic             read_stage1_valid;
  logic             read_stage2_valid;
  logic [1:0]       generator_bank;
  logic [7:0]       generator_address;
  lane_tag_t        generator_tag;
  logic [1:0]       lane_log2_width;

  // reads are issued while the FIFO has room for every word in flight
  assign generator_issue = generator_active & ~lane_outstanding[2];
  assign generator_phase_last = generator_info.narrow ? (generator_phase == 2'd3) : (generator_phase == 2'd1);
  assign generator_bank = {generator_row[0], generator_segment[0]};
  assign generator_address = {generator_row[6:1], generator_segment[2:1]};

  // A pass whose fetch was sent just now waits a few cycles, so that its lane reads, which go
  // first on the luma banks, do not delay the neighbor reads that its parameters wait for.
  assign lane_fetch_settled = (lane_pointer != fetch_entry) | fetch_age[2];
  assign lane_entry_ready = entry_valid[lane_pointer] & entry_dispatched[lane_pointer] & lane_fetch_settled & ~entry_lanes_done[lane_pointer] & ~(generator_active & (generator_entry == lane_pointer));
  assign generator_load = lane_entry_ready & (~generator_active | (generator_issue & generator_last));
  assign lane_log2_width = entry_log2_width[lane_pointer][2] ? 2'd3 : entry_log2_width[lane_pointer][1:0] - 2'd1;

  assign generator_tag.info = generator_info;
  assign generator_tag.pass_start = generator_first;
  assign generator_tag.row_phase = generator_phase;
  assign generator_tag.half = generator_half;
  assign generator_tag.seg_first = generator_step == 3'd0;
  assign generator_tag.beat = generator_step;
  assign generator_tag.row = generator_info.narrow ? {generator_line[4:0], 1'b0} : generator_line;
  assign generator_tag.last = generator_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      generator_active <= 1'b0;
    end else if (generator_load) begin
      generator_active <= 1'b1;
    end else if (generator_issue & generator_last) begin
      generator_active <= 1'b0;
    end
  end

  // generator position, reloaded at each pass
  always_ff @(posedge clk) begin
    if (generator_load) begin
      generator_entry <= lane_pointer;
      generator_info.comp <= entry_comp[lane_pointer];
      generator_info.mode <= entry_mode[lane_pointer];
      generator_info.avail_top <= entry_top[lane_pointer];
      generator_info.avail_left <= entry_left[lane_pointer];
      generator_info.fusion_en <= entry_fusion_en[lane_pointer];
      generator_info.ipf_en <= entry_ipf_en[lane_pointer];
      generator_info.narrow <= entry_log2_width[lane_pointer] == 3'd0;
      generator_info.ref_slot <= entry_slot[lane_pointer];
      generator_first <= 1'b1;
      generator_row <= {entry_y[lane_pointer], 1'b0};
      generator_row_base <= {entry_y[lane_pointer], 1'b0};
      generator_segment <= entry_x[lane_pointer][5:3];
      generator_segment_first <= entry_x[lane_pointer][5:3];
      generator_half <= entry_x[lane_pointer][2];
      generator_phase <= 2'd0;
      generator_step <= 3'd0;
      generator_line <= 6'd0;
      generator_step_last <= (entry_log2_width[lane_pointer] == 3'd0) ? 3'd0 : (3'd1 << lane_log2_width) - 3'd1;
      generator_words_left <= 11'd1 << entry_log2_words[lane_pointer];
      generator_last <= 1'b0;
    end else if (generator_issue) begin
      generator_first <= 1'b0;
      generator_words_left <= generator_words_left - 11'd1;
      generator_last <= generator_words_left == 11'd2;
      if (~generator_phase_last) begin
        generator_phase <= generator_phase + 2'd1;
        generator_row <= generator_row + 7'd1;
      end else if (generator_step != generator_step_last) begin
        generator_phase <= 2'd0;
        generator_step <= generator_step + 3'd1;
        generator_segment <= generator_segment + 3'd1;
        generator_row <= generator_row_base;
      end else begin
        generator_phase <= 2'd0;
        generator_step <= 3'd0;
        generator_segment <= generator_segment_first;
        generator_line <= generator_line + 6'd1;
        generator_row <= generator_row + 7'd1;
        generator_row_base <= generator_row + 7'd1;
      end
    end
  end

  // reads in flight to the lane FIFO
  lane_tag_t  read_stage1_tag;
  lane_tag_t  read_stage2_tag;
  logic [1:0] read_stage1_bank;
  logic [1:0] read_stage2_bank;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_stage1_valid <= 1'b0;
      read_stage2_valid <= 1'b0;
    end else begin
      read_stage1_valid <= generator_issue;
      read_stage2_valid <= read_stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_stage1_tag <= generator_tag;
    read_stage1_bank <= generator_bank;
    read_stage2_tag <= read_stage1_tag;
    read_stage2_bank <= read_stage1_bank;
  end

  for (genvar b = 0; b < 4; b++) begin : g_lane_select
    assign lane_bank_select[b] = read_stage2_bank == b;
  end

  // Lane FIFO: a head register that drives the lane ports and three entries behind it. A word
  // goes straight to the head when the head is free and nothing waits before it.
  logic [159:0] lane_body_word [3];
  lane_tag_t    lane_body_tag [3];
  logic [1:0]   lane_body_write;
  logic [1:0]   lane_body_read;
  logic [1:0]   lane_body_count;
  logic [159:0] lane_body_head_word;
  lane_tag_t    lane_body_head_tag;
  logic [159:0] lane_incoming;
  logic         lane_head_take;
  logic         lane_to_head;
  logic         lane_from_body;
  logic         lane_head_clk;

  assign lane_incoming = lane_read_word;
  assign lane_pop = lane_valid & lane_ready;
  assign lane_head_take = ~lane_valid | lane_pop;
  assign lane_from_body = lane_head_take & (lane_body_count != 2'd0);
  assign lane_to_head = lane_head_take & (lane_body_count == 2'd0) & read_stage2_valid;

  for (genvar i = 0; i < 3; i++) begin : g_lane_body
    logic         body_clk;
    logic [159:0] word;
    lane_tag_t    tag;

    ccp_clock_gate u_gate (
      .clk        (clk),
      .enable     ((read_stage2_valid & (lane_body_write == i)) | core_reset),
      .test_enable(scan_en),
      .gated_clk  (body_clk)
    );

    always_ff @(posedge body_clk) begin
      word <= lane_incoming;
      tag <= read_stage2_tag;
    end

    assign lane_body_word[i] = word;
    assign lane_body_tag[i] = tag;
  end

  // the gate opens whenever a word could arrive; the head holds itself while it is not taken
  ccp_clock_gate u_lane_head_gate (
    .clk        (clk),
    .enable     (read_stage2_valid | (lane_body_count != 2'd0) | core_reset),
    .test_enable(scan_en),
    .gated_clk  (lane_head_clk)
  );

  always_comb begin
    case (lane_body_read)
      2'd1: begin
        lane_body_head_word = lane_body_word[1];
        lane_body_head_tag = lane_body_tag[1];
      end
      2'd2: begin
        lane_body_head_word = lane_body_word[2];
        lane_body_head_tag = lane_body_tag[2];
      end
      default: begin
        lane_body_head_word = lane_body_word[0];
        lane_body_head_tag = lane_body_tag[0];
      end
    endcase
  end

  always_ff @(posedge lane_head_clk) begin
    if (lane_from_body) begin
      lane_word <= lane_body_head_word;
      lane_tag <= lane_body_head_tag;
    end else if (lane_to_head) begin
      lane_word <= lane_incoming;
      lane_tag <= read_stage2_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_valid <= 1'b0;
      lane_body_write <= 2'd0;
      lane_body_read <= 2'd0;
      lane_body_count <= 2'd0;
      lane_outstanding <= 3'd0;
    end else begin
      if (lane_head_take) begin
        lane_valid <= lane_from_body | lane_to_head;
      end
      if (read_stage2_valid & ~lane_to_head) begin
        lane_body_write <= (lane_body_write == 2'd2) ? 2'd0 : lane_body_write + 2'd1;
      end
      if (lane_from_body) begin
        lane_body_read <= (lane_body_read == 2'd2) ? 2'd0 : lane_body_read + 2'd1;
      end
      lane_body_count <= lane_body_count + {1'b0, read_stage2_valid & ~lane_to_head} - {1'b0, lane_from_body};
      lane_outstanding <= lane_outstanding + {2'd0, generator_issue} - {2'd0, lane_pop};
    end
  end

  // the pass end comes from the output handshake, so it is registered before use
  logic pass_done_held;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pass_done_held <= 1'b0;
    end else begin
      pass_done_held <= pass_done;
    end
  end

  // Queue control. The command register counts as taken, so the pins only reach the last gate of
  // cmd_ready, and a CTU_END slot is offered again a cycle after its copy is sent, which keeps the
  // copy decision out of the ready path.
  logic [2:0] entry_count_next;
  logic [1:0] end_count_next;
  logic [1:0] end_count_taken;

  assign retire = entry_valid[head] & entry_lanes_done[head] & entry_fetched[head];
  assign entry_count_next = entry_count + {2'd0, command_push} - {2'd0, retire};
  assign end_count_next = end_count + {1'b0, command_end} - {1'b0, copy_fire};
  assign end_count_taken = end_count + {1'b0, command_end};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tail <= 2'd0;
      head <= 2'd0;
      fetch_pointer <= 2'd0;
      lane_pointer <= 2'd0;
      fetch_entry <= 2'd0;
      fetch_age <= 3'd4;
      fetch_count <= 4'd0;
      fetch_top_edge <= 1'b0;
      start_count <= 4'd0;
      end_count <= 2'd0;
      end_write <= 1'b0;
      end_read <= 1'b0;
      pointers_equal <= 1'b1;
      entry_count <= 3'd0;
      command_ready <= 1'b0;
      slot_next <= 1'b0;
      slot_done_next <= 1'b0;
      slot_busy <= 2'b00;
    end else begin
      entry_count <= entry_count_next;
      end_count <= end_count_next;
      command_ready <= ((entry_count_next < 3'd3) | ((entry_count_next == 3'd3) & ~pin_start)) & ((end_count_taken == 2'd0) | ((end_count_taken == 2'd1) & ~pin_end));
      if (command_push) begin
        tail <= tail + 2'd1;
        slot_next <= ~slot_next;
        start_count <= start_count + 4'd1;
      end
      if (command_end) begin
        end_write <= ~end_write;
      end
      if (copy_fire) begin
        end_read <= ~end_read;
      end
      if (retire) begin
        head <= head + 2'd1;
      end
      pointers_equal <= (fetch_pointer + {1'b0, fetch_fire}) == (tail + {1'b0, command_push});
      if (fetch_fire) begin
        fetch_pointer <= fetch_pointer + 2'd1;
        fetch_count <= fetch_count + 4'd1;
        fetch_top_edge <= fetch_info.y == 6'd0;
        fetch_entry <= fetch_pointer;
        fetch_age <= 3'd0;
      end else if (~fetch_age[2]) begin
        fetch_age <= fetch_age + 3'd1;
      end
      if (generator_load) begin
        lane_pointer <= lane_pointer + 2'd1;
      end
      if (pass_done_held) begin
        slot_done_next <= ~slot_done_next;
      end
      for (int s = 0; s < 2; s++) begin
        if (fetch_fire & (fetch_slot == s)) begin
          slot_busy[s] <= 1'b1;
        end else if (pass_done_held & (slot_done_next == s)) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      entry_dispatched <= '0;
      entry_fetched <= '0;
      entry_lanes_done <= '0;
      entry_luma_drained <= '0;
      entry_chroma_drained <= '0;
      entry_luma_after <= '0;
      entry_chroma_after <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (retire & (head == i)) begin
          entry_valid[i] <= 1'b0;
          entry_dispatched[i] <= 1'b0;
          entry_fetched[i] <= 1'b0;
          entry_lanes_done[i] <= 1'b0;
          entry_luma_drained[i] <= 1'b0;
          entry_chroma_drained[i] <= 1'b0;
          entry_luma_after[i] <= 1'b0;
          entry_chroma_after[i] <= 1'b0;
        end else begin
          if (command_push & (tail == i)) begin
            entry_valid[i] <= 1'b1;
          end
          if (fetch_fire & (fetch_pointer == i)) begin
            entry_dispatched[i] <= 1'b1;
          end
          if (fetch_done & (fetch_entry == i)) begin
            entry_fetched[i] <= 1'b1;
          end
          if (generator_issue & generator_last & (generator_entry == i)) begin
            entry_lanes_done[i] <= 1'b1;
          end
          if (command_push & (tail == i)) begin
            entry_luma_drained[i] <= luma_all_stored;
            entry_chroma_drained[i] <= chroma_all_stored;
          end else if (entry_valid[i]) begin
            entry_luma_drained[i] <= luma_drained_now[i];
            entry_chroma_drained[i] <= chroma_drained_now[i];
            entry_luma_after[i] <= luma_after_now[i];
            entry_chroma_after[i] <= chroma_after_now[i];
          end
        end
      end
    end
  end

  // region holds on the write-back head beats
  logic [ENTRIES-1:0] luma_region_held;
  logic [ENTRIES-1:0] chroma_region_held;
  logic [ENTRIES-1:0] luma_hit;
  logic [ENTRIES-1:0] chroma_hit;

  // The neighbor luma row and column are released when the fetch ends and the co-located luma
  // when the lane pass has read it. A block's first luma beats are often the above-left or left
  // neighbors of the pass before, so holding those until that pass ends stalls the next fetch.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_hold
    logic luma_in_rows;
    logic luma_in_columns;
    logic luma_in_store;
    logic luma_in_colocated;
    logic chroma_in_rows;
    logic chroma_in_columns;
    logic chroma_in_store;

    assign luma_region_held[i] = entry_valid[i] & ~entry_fetched[i];
    assign chroma_region_held[i] = entry_valid[i] & ~entry_fetched[i];

    assign luma_in_rows = (wb_luma_head_row >= entry_luma_row_low[i]) & (wb_luma_head_row[6:1] <= entry_chroma_row_high[i]);
    assign luma_in_columns = (wb_luma_head_col[2:0] >= entry_column_low[i]) & (wb_luma_head_col[2:0] <= entry_column_high[i]);
    assign luma_in_store = entry_store[i] & (wb_luma_head_col[2:0] == 3'd7) & (wb_luma_head_col[3] != entry_x[i][6]) & (wb_luma_head_row[6:1] >= entry_y[i]) & (wb_luma_head_row[6:1] <= entry_chroma_row_high[i]);
    assign luma_in_colocated = (wb_luma_head_row[6:1] >= entry_y[i]) & (wb_luma_head_row[6:1] <= entry_chroma_row_high[i]) & (wb_luma_head_col[2:0] >= entry_x[i][5:3]) & (wb_luma_head_col[2:0] <= entry_column_high[i]);
    assign luma_hit[i] = luma_after_now[i] & ((luma_region_held[i] & ((luma_in_rows & luma_in_columns) | luma_in_store)) | (entry_valid[i] & ~entry_lanes_done[i] & luma_in_colocated));

    assign chroma_in_rows = (wb_chroma_head_row >= entry_chroma_row_low[i]) & (wb_chroma_head_row <= entry_chroma_row_high[i]);
    assign chroma_in_columns = (wb_chroma_head_col[2:0] >= entry_column_low[i]) & (wb_chroma_head_col[2:0] <= entry_column_high[i]);
    assign chroma_in_store = entry_store[i] & (wb_chroma_head_col[2:0] == 3'd7) & (wb_chroma_head_col[3] != entry_x[i][6]) & (wb_chroma_head_row >= entry_y[i]) & (wb_chroma_head_row <= entry_chroma_row_high[i]);
    assign chroma_hit[i] = chroma_region_held[i] & chroma_after_now[i] & (wb_chroma_head_comp == entry_comp[i]) & ((chroma_in_rows & chroma_in_columns) | chroma_in_store);
  end

  assign wb_luma_hold = wb_luma_head_valid & (|luma_hit);
  assign wb_chroma_hold = wb_chroma_head_valid & (|chroma_hit);

  // status
  logic [15:0] components_next;

  assign components_next = status_components + 16'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_components <= 16'd0;
      status_width_error <= 1'b0;
      status_reserved_cmd <= 1'b0;
    end else begin
      if (pass_done_held) begin
        status_components <= components_next;
      end
      if (width_check & command_width_error) begin
        status_width_error <= 1'b1;
      end
      if (command_valid & ((command_opcode == 2'b11) | (command_start & command_out_of_range))) begin
        status_reserved_cmd <= 1'b1;
      end
    end
  end

  // bank arbitration: lane read, then neighbor, then write-back
  logic [BANKS-1:0] lane_read;

  always_comb begin
    lane_read = '0;
    for (int b = 0; b < 4; b++) begin
      lane_read[b] = generator_issue & (generator_bank == b);
    end
  end

  assign nb_gnt = nb_req & ~lane_read;
  assign wb_gnt = wb_req & ~lane_read & ~nb_req;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_enable[b] = lane_read[b] | nb_req[b] | wb_req[b];
    assign bank_write[b] = wb_gnt[b] & wb_we[b];
    assign bank_address[b] = lane_read[b] ? generator_address : (nb_req[b] ? nb_addr[b] : wb_addr[b]);
    assign bank_write_data[b] = wb_wdata[b];
  end

  // checks
  assert property (@(posedge clk) disable iff (core_reset) fetch_done |-> (entry_valid[fetch_entry] & entry_dispatched[fetch_entry] & ~entry_fetched[fetch_entry]));
  assert property (@(posedge clk) disable iff (core_reset) read_stage2_valid |-> ((lane_body_count != 2'd3) | lane_from_body));
  assert property (@(posedge clk) disable iff (core_reset) command_push |-> (entry_count < 3'd4));
  assert property (@(posedge clk) disable iff (core_reset) command_end |-> (end_count < 2'd2));
  assert property (@(posedge clk) disable iff (core_reset) end_valid[end_read] |-> ((end_start_count[end_read] - fetch_count) < 4'd8));

endmodule
