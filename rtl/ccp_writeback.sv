// Reconstruction write-back into the CTU buffers. Each port takes beats into a two-entry skid
// buffer whose head waits while the sequencer holds it or while another CTU still owns the
// bottom rows, and then joins beats of one word in a merge register that is written whole, or
// read, filled and written when samples are missing. Right-column samples are copied into the
// left-column store on the way, and a CTU_END copies the bottom rows into the line buffers.
module ccp_writeback
  import ccp_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic                    rec_luma_valid,
  input  logic [159:0]            rec_luma_data,
  input  logic [15:0]             rec_luma_mask,
  input  logic [6:0]              rec_luma_row,
  input  logic [8:0]              rec_luma_col,
  output logic                    rec_luma_ready,
  input  logic                    rec_chroma_valid,
  input  logic [79:0]             rec_chroma_data,
  input  logic [7:0]              rec_chroma_mask,
  input  logic                    rec_chroma_comp,
  input  logic [5:0]              rec_chroma_row,
  input  logic [8:0]              rec_chroma_col,
  output logic                    rec_chroma_ready,
  output logic [7:0]              luma_accepted,
  output logic [7:0]              luma_stored,
  output logic [7:0]              luma_stored_all,
  output logic [7:0]              luma_head_index,
  output logic [7:0]              chroma_accepted,
  output logic [7:0]              chroma_stored,
  output logic [7:0]              chroma_stored_all,
  output logic [7:0]              chroma_head_index,
  output logic                    luma_head_valid,
  output logic [6:0]              luma_head_row,
  output logic [8:0]              luma_head_col,
  output logic                    chroma_head_valid,
  output logic                    chroma_head_comp,
  output logic [5:0]              chroma_head_row,
  output logic [8:0]              chroma_head_col,
  input  logic                    luma_hold,
  input  logic                    chroma_hold,
  input  logic                    luma_end_hold,
  input  logic                    chroma_end_hold,
  input  logic                    luma_aside_end_hold,
  input  logic                    chroma_aside_end_hold,
  output logic                    luma_step_aside,
  output logic                    luma_aside,
  output logic [5:0]              luma_aside_ctu,
  output logic                    luma_far,
  output logic                    chroma_step_aside,
  output logic                    chroma_aside,
  output logic [5:0]              chroma_aside_ctu,
  output logic                    chroma_far,
  input  logic                    copy_valid,
  input  logic [5:0]              copy_ctu,
  output logic                    copy_ready,
  output logic [BANKS-1:0]        bank_req,
  output logic [BANKS-1:0]        bank_we,
  output logic [BANKS-1:0][7:0]   bank_addr,
  output logic [BANKS-1:0][159:0] bank_wdata,
  input  logic [BANKS-1:0]        bank_gnt,
  output logic [3:0]              merge_luma_select,
  input  logic [159:0]            merge_luma_word,
  output logic [1:0]              merge_chroma_select,
  input  logic [159:0]            merge_chroma_word,
  output logic [3:0]              copy_select,
  input  logic [159:0]            copy_word,
  input  logic                    store_luma_read,
  input  logic                    store_luma_set,
  input  logic [5:0]              store_luma_pair,
  output logic [1:0][9:0]         store_luma_data,
  input  logic                    store_chroma_read,
  input  logic                    store_chroma_comp,
  input  logic                    store_chroma_set,
  input  logic [5:0]              store_chroma_row,
  output logic [9:0]              store_chroma_data
);

  // A partial word waits this many idle cycles for the rest of its samples before it is read
  // and merged, because the decoder writes half-words of one word two cycles apart.
  localparam logic [1:0] MERGE_WAIT = 2'd3;

  localparam logic [1:0] PHASE_COLLECT = 2'd0;
  localparam logic [1:0] PHASE_READ    = 2'd1;
  localparam logic [1:0] PHASE_WAIT    = 2'd2;
  localparam logic [1:0] PHASE_FILL    = 2'd3;

  // Each skid buffer is a ring of two entries that take the pins whenever ready is high, so
  // neither the pins nor a pop reach a clock gate; the head is the entry at the read pointer.
  // A bottom-row beat that waits for a copy steps aside: it keeps its entry, the pointers
  // skip it, and the other entry carries the port's later beats until it leaves.

  // luma skid buffer
  logic         luma_ready;
  logic         luma_in_fire;
  logic         luma_pop;
  logic         luma_head_pop;
  logic         luma_aside_pop;
  logic         luma_aside_go;
  logic         luma_head_wait;
  logic         luma_aside_wait;
  logic         luma_aside_pending;
  logic [1:0]   luma_entry_valid;
  logic         luma_write;
  logic         luma_read;
  logic         luma_read_next;
  logic         luma_write_next;
  logic         luma_head_leaves;
  logic [1:0]   luma_ring_valid;
  logic         luma_write_stay;
  logic         luma_write_move;
  logic         luma_other_kept;
  logic         luma_aside_next;
  logic         luma_aside_entry;
  logic         luma_aside_entry_next;
  logic         luma_source;
  logic [7:0]   luma_aside_index;
  logic [7:0]   luma_aside_index_next;
  logic [2:0]   luma_aside_segment;
  logic [7:0]   luma_aside_mark;
  logic         luma_aside_pending_next;
  logic [7:0]   luma_stored_next;
  logic [7:0]   luma_stored_all_next;
  logic [7:0]   luma_aside_distance;
  logic [159:0] luma_entry_data [2];
  logic [15:0]  luma_entry_mask [2];
  logic [6:0]   luma_entry_row [2];
  logic [8:0]   luma_entry_col [2];
  logic [159:0] luma_pop_data;
  logic [15:0]  luma_pop_mask;
  logic [6:0]   luma_pop_row;
  logic [8:0]   luma_pop_col;
  logic [1:0]   luma_entry_valid_next;

  // Ready falls in the first cycle of a reset, so that no beat is taken and then dropped. The
  // unit itself counts with the registered ready, since the reset clears what a beat would set.
  assign rec_luma_ready = luma_ready & ~core_reset;
  assign luma_in_fire = rec_luma_valid & luma_ready;

  for (genvar i = 0; i < 2; i++) begin : g_luma_entry
    logic         entry_clk;
    logic [159:0] data;
    logic [15:0]  mask;
    logic [6:0]   row;
    logic [8:0]   col;

    ccp_clock_gate u_gate (
      .clk        (clk),
      .enable     ((luma_ready & (luma_write == i)) | core_reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= rec_luma_data;
      mask <= rec_luma_mask;
      row <= rec_luma_row;
      col <= rec_luma_col;
    end

    assign luma_entry_data[i] = data;
    assign luma_entry_mask[i] = mask;
    assign luma_entry_row[i] = row;
    assign luma_entry_col[i] = col;
    assign luma_entry_valid_next[i] = (luma_entry_valid[i] & ~(luma_head_pop & (luma_read == i)) & ~(luma_aside_pop & (luma_aside_entry == i))) | (luma_in_fire & (luma_write == i));
  end

  // Pointers: while a beat stands aside both point at the other entry, and when it leaves the
  // write pointer takes the free entry. The read pointer moves only when the head pops or
  // steps aside with no beat aside, which keeps the start holds short of the head copies. The
  // write pointer is chosen late by the port's valid, which arrives with the input budget of
  // the port.
  assign luma_head_leaves = ~luma_aside & luma_head_valid & ~luma_hold & (luma_head_wait ? ~luma_aside_pending : ~(&luma_ring_valid));
  assign luma_other_kept = luma_entry_valid[~luma_aside_entry] & ~(luma_head_pop & (luma_read != luma_aside_entry));
  assign luma_aside_next = (luma_aside & ~luma_aside_pop) | luma_step_aside;
  assign luma_aside_entry_next = luma_step_aside ? luma_read : luma_aside_entry;
  assign luma_read_next = luma_read ^ luma_head_leaves;
  assign luma_write_stay = luma_aside_next ? ~luma_aside_entry_next : (luma_aside ? (luma_aside_entry ^ ~luma_other_kept) : luma_write);
  assign luma_write_move = luma_aside_next ? ~luma_aside_entry_next : (luma_aside ? luma_aside_entry : ~luma_write);
  assign luma_write_next = luma_in_fire ? luma_write_move : luma_write_stay;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      luma_entry_valid <= 2'b00;
      luma_write <= 1'b0;
      luma_read <= 1'b0;
      luma_aside <= 1'b0;
      luma_aside_entry <= 1'b0;
      luma_head_valid <= 1'b0;
      luma_ready <= 1'b0;
    end else begin
      luma_entry_valid <= luma_entry_valid_next;
      luma_write <= luma_write_next;
      luma_read <= luma_read_next;
      luma_aside <= luma_aside_next;
      luma_aside_entry <= luma_aside_entry_next;
      luma_head_valid <= luma_entry_valid_next[luma_read_next];
      luma_ready <= ~(&luma_entry_valid_next);
    end
  end

  // copies of the head's position, which the sequencer compares in the cycle of a pop
  always_ff @(posedge clk) begin
    luma_head_row <= (luma_ready & (luma_write == luma_read_next)) ? rec_luma_row : luma_entry_row[luma_read_next];
    luma_head_col <= (luma_ready & (luma_write == luma_read_next)) ? rec_luma_col : luma_entry_col[luma_read_next];
  end

  // the beat that leaves, the set-aside one first
  assign luma_source = luma_aside_go ? luma_aside_entry : luma_read;
  assign luma_pop_data = luma_entry_data[luma_source];
  assign luma_pop_mask = luma_entry_mask[luma_source];
  assign luma_pop_row = luma_aside_go ? 7'd127 : luma_head_row;
  assign luma_pop_col = luma_aside_go ? {luma_aside_ctu, luma_aside_segment} : luma_head_col;

  // chroma skid buffer
  logic        chroma_ready;
  logic        chroma_in_fire;
  logic        chroma_pop;
  logic        chroma_head_pop;
  logic        chroma_aside_pop;
  logic        chroma_aside_go;
  logic        chroma_head_wait;
  logic        chroma_aside_wait;
  logic        chroma_aside_pending;
  logic [1:0]  chroma_entry_valid;
  logic        chroma_write;
  logic        chroma_read;
  logic        chroma_read_next;
  logic        chroma_write_next;
  logic        chroma_head_leaves;
  logic [1:0]  chroma_ring_valid;
  logic        chroma_write_stay;
  logic        chroma_write_move;
  logic        chroma_other_kept;
  logic        chroma_aside_next;
  logic        chroma_aside_entry;
  logic        chroma_aside_entry_next;
  logic        chroma_source;
  logic [7:0]  chroma_aside_index;
  logic [7:0]  chroma_aside_index_next;
  logic [2:0]  chroma_aside_segment;
  logic [7:0]  chroma_aside_mark;
  logic        chroma_aside_pending_next;
  logic [7:0]  chroma_stored_next;
  logic [7:0]  chroma_stored_all_next;
  logic [7:0]  chroma_aside_distance;
  logic [79:0] chroma_entry_data [2];
  logic [7:0]  chroma_entry_mask [2];
  logic        chroma_entry_comp [2];
  logic [5:0]  chroma_entry_row [2];
  logic [8:0]  chroma_entry_col [2];
  logic [79:0] chroma_pop_data;
  logic [7:0]  chroma_pop_mask;
  logic        chroma_pop_comp;
  logic [5:0]  chroma_pop_row;
  logic [8:0]  chroma_pop_col;
  logic [1:0]  chroma_entry_valid_next;

  // Ready falls in the first cycle of a reset, so that no beat is taken and then dropped. The
  // unit itself counts with the registered ready, since the reset clears what a beat would set.
  assign rec_chroma_ready = chroma_ready & ~core_reset;
  assign chroma_in_fire = rec_chroma_valid & chroma_ready;

  for (genvar i = 0; i < 2; i++) begin : g_chroma_entry
    logic        entry_clk;
    logic [79:0] data;
    logic [7:0]  mask;
    logic        comp;
    logic [5:0]  row;
    logic [8:0]  col;

    ccp_clock_gate u_gate (
      .clk        (clk),
      .enable     ((chroma_ready & (chroma_write == i)) | core_reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= rec_chroma_data;
      mask <= rec_chroma_mask;
      comp <= rec_chroma_comp;
      row <= rec_chroma_row;
      col <= rec_chroma_col;
    end

    assign chroma_entry_data[i] = data;
    assign chroma_entry_mask[i] = mask;
    assign chroma_entry_comp[i] = comp;
    assign chroma_entry_row[i] = row;
    assign chroma_entry_col[i] = col;
    assign chroma_entry_valid_next[i] = (chroma_entry_valid[i] & ~(chroma_head_pop & (chroma_read == i)) & ~(chroma_aside_pop & (chroma_aside_entry == i))) | (chroma_in_fire & (chroma_write == i));
  end

  assign chroma_head_leaves = ~chroma_aside & chroma_head_valid & ~chroma_hold & (chroma_head_wait ? ~chroma_aside_pending : ~(&chroma_ring_valid));
  assign chroma_other_kept = chroma_entry_valid[~chroma_aside_entry] & ~(chroma_head_pop & (chroma_read != chroma_aside_entry));
  assign chroma_aside_next = (chroma_aside & ~chroma_aside_pop) | chroma_step_aside;
  assign chroma_aside_entry_next = chroma_step_aside ? chroma_read : chroma_aside_entry;
  assign chroma_read_next = chroma_read ^ chroma_head_leaves;
  assign chroma_write_stay = chroma_aside_next ? ~chroma_aside_entry_next : (chroma_aside ? (chroma_aside_entry ^ ~chroma_other_kept) : chroma_write);
  assign chroma_write_move = chroma_aside_next ? ~chroma_aside_entry_next : (chroma_aside ? chroma_aside_entry : ~chroma_write);
  assign chroma_write_next = chroma_in_fire ? chroma_write_move : chroma_write_stay;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      chroma_entry_valid <= 2'b00;
      chroma_write <= 1'b0;
      chroma_read <= 1'b0;
      chroma_aside <= 1'b0;
      chroma_aside_entry <= 1'b0;
      chroma_head_valid <= 1'b0;
      chroma_ready <= 1'b0;
    end else begin
      chroma_entry_valid <= chroma_entry_valid_next;
      chroma_write <= chroma_write_next;
      chroma_read <= chroma_read_next;
      chroma_aside <= chroma_aside_next;
      chroma_aside_entry <= chroma_aside_entry_next;
      chroma_head_valid <= chroma_entry_valid_next[chroma_read_next];
      chroma_ready <= ~(&chroma_entry_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    chroma_head_comp <= (chroma_ready & (chroma_write == chroma_read_next)) ? rec_chroma_comp : chroma_entry_comp[chroma_read_next];
    chroma_head_row <= (chroma_ready & (chroma_write == chroma_read_next)) ? rec_chroma_row : chroma_entry_row[chroma_read_next];
    chroma_head_col <= (chroma_ready & (chroma_write == chroma_read_next)) ? rec_chroma_col : chroma_entry_col[chroma_read_next];
  end

  assign chroma_source = chroma_aside_go ? chroma_aside_entry : chroma_read;
  assign chroma_pop_data = chroma_entry_data[chroma_source];
  assign chroma_pop_mask = chroma_entry_mask[chroma_source];
  assign chroma_pop_comp = chroma_aside_go ? chroma_entry_comp[chroma_aside_entry] : chroma_head_comp;
  assign chroma_pop_row = chroma_aside_go ? 6'd63 : chroma_head_row;
  assign chroma_pop_col = chroma_aside_go ? {chroma_aside_ctu, chroma_aside_segment} : chroma_head_col;

  // Bottom-row owner: the CTU column that last wrote luma row 127 or chroma row 63, until its
  // CTU_END has copied them. A bottom-row beat waits while another column owns the rows, and
  // a beat of the column whose copy is pending waits for that copy (the sequencer tells those
  // accepted after the CTU_END), so the copy reads exactly the beats before its CTU_END.
  logic       owner_valid;
  logic [5:0] owner_ctu;
  logic       luma_bottom;
  logic       chroma_bottom;
  logic       copy_finish;
  logic [5:0] copy_ctu_held;
  logic       copy_busy;

  assign luma_bottom = luma_head_row == 7'd127;
  assign chroma_bottom = chroma_head_row == 6'd63;

  assign luma_head_wait = luma_bottom & ((owner_valid & (owner_ctu != luma_head_col[8:3])) | luma_end_hold | (copy_busy & (copy_ctu_held == luma_head_col[8:3])));
  assign luma_aside_wait = (owner_valid & (owner_ctu != luma_aside_ctu)) | luma_aside_end_hold | (copy_busy & (copy_ctu_held == luma_aside_ctu));

  // With no owner, a luma bottom-row beat of another column goes first and takes the rows.
  logic chroma_head_owner_block;
  logic chroma_aside_owner_block;

  assign chroma_head_owner_block = owner_valid ? (owner_ctu != chroma_head_col[8:3]) : ((luma_head_valid & luma_bottom & (luma_head_col[8:3] != chroma_head_col[8:3])) | (luma_aside & (luma_aside_ctu != chroma_head_col[8:3])));
  assign chroma_aside_owner_block = owner_valid ? (owner_ctu != chroma_aside_ctu) : ((luma_head_valid & luma_bottom & (luma_head_col[8:3] != chroma_aside_ctu)) | (luma_aside & (luma_aside_ctu != chroma_aside_ctu)));
  assign chroma_head_wait = chroma_bottom & (chroma_head_owner_block | chroma_end_hold | (copy_busy & (copy_ctu_held == chroma_head_col[8:3])));
  assign chroma_aside_wait = chroma_aside_owner_block | chroma_aside_end_hold | (copy_busy & (copy_ctu_held == chroma_aside_ctu));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      owner_valid <= 1'b0;
      owner_ctu <= 6'd0;
    end else if (luma_pop & (luma_pop_row == 7'd127)) begin
      owner_valid <= 1'b1;
      owner_ctu <= luma_pop_col[8:3];
    end else if (chroma_pop & (chroma_pop_row == 6'd63)) begin
      owner_valid <= 1'b1;
      owner_ctu <= chroma_pop_col[8:3];
    end else if (copy_finish & (owner_ctu == copy_ctu_held)) begin
      owner_valid <= 1'b0;
    end
  end

  // Set-aside beats. A beat steps aside once no start holds its word, and leaves ahead of the
  // head once its copy is done. Beats are stored in order apart from it, so the stored count
  // that starts and copies read stops at its index until it is in its bank. Past 63 beats
  // behind it the port holds, which keeps every count difference within 8 bits.
  assign luma_step_aside = luma_head_valid & luma_head_wait & ~luma_hold & ~luma_aside & ~luma_aside_pending;
  assign luma_aside_go = luma_aside & ~luma_aside_wait;
  assign luma_aside_distance = luma_head_index - luma_aside_index;
  assign luma_far = luma_aside & luma_aside_distance[6];

  assign chroma_step_aside = chroma_head_valid & chroma_head_wait & ~chroma_hold & ~chroma_aside & ~chroma_aside_pending;
  assign chroma_aside_go = chroma_aside & ~chroma_aside_wait;
  assign chroma_aside_distance = chroma_head_index - chroma_aside_index;
  assign chroma_far = chroma_aside & chroma_aside_distance[6];

  always_ff @(posedge clk) begin
    if (luma_step_aside) begin
      luma_aside_index <= luma_aside_index_next;
      luma_aside_ctu <= luma_head_col[8:3];
      luma_aside_segment <= luma_head_col[2:0];
    end
    if (luma_aside_pop) begin
      luma_aside_mark <= luma_head_index;
    end
    if (chroma_step_aside) begin
      chroma_aside_index <= chroma_aside_index_next;
      chroma_aside_ctu <= chroma_head_col[8:3];
      chroma_aside_segment <= chroma_head_col[2:0];
    end
    if (chroma_aside_pop) begin
      chroma_aside_mark <= chroma_head_index;
    end
  end

  // Stored counts: all beats, and those in acceptance order. No more beats are stored than
  // have left the head, so in the cycle a beat steps aside the count in order is the whole
  // count, and the new index is needed only from the next cycle.
  logic [7:0] luma_all_margin;
  logic [7:0] luma_mark_margin;
  logic [7:0] chroma_all_margin;
  logic [7:0] chroma_mark_margin;

  assign luma_stored_all_next = luma_stored_all + {3'd0, merge_stored_beats[0]};
  assign luma_mark_margin = luma_stored_all_next - luma_aside_mark;
  assign luma_aside_pending_next = luma_aside_pop | (luma_aside_pending & luma_mark_margin[7]);
  assign luma_aside_index_next = luma_step_aside ? luma_head_index : luma_aside_index;
  assign luma_all_margin = luma_stored_all_next - luma_aside_index;
  assign luma_stored_next = ((luma_aside | luma_aside_pending_next) & ~luma_all_margin[7]) ? luma_aside_index : luma_stored_all_next;

  assign chroma_stored_all_next = chroma_stored_all + {3'd0, merge_stored_beats[1]};
  assign chroma_mark_margin = chroma_stored_all_next - chroma_aside_mark;
  assign chroma_aside_pending_next = chroma_aside_pop | (chroma_aside_pending & chroma_mark_margin[7]);
  assign chroma_aside_index_next = chroma_step_aside ? chroma_head_index : chroma_aside_index;
  assign chroma_all_margin = chroma_stored_all_next - chroma_aside_index;
  assign chroma_stored_next = ((chroma_aside | chroma_aside_pending_next) & ~chroma_all_margin[7]) ? chroma_aside_index : chroma_stored_all_next;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      luma_aside_pending <= 1'b0;
      chroma_aside_pending <= 1'b0;
    end else begin
      luma_aside_pending <= luma_aside_pending_next;
      chroma_aside_pending <= chroma_aside_pending_next;
    end
  end

  // head beats as word writes, port 0 luma and port 1 chroma
  logic [1:0]             beat_valid;
  logic [1:0]             beat_go;
  logic [1:0][BANKS-1:0] beat_bank;
  logic [1:0][7:0]        beat_address;
  logic [1:0][159:0]      beat_data;
  logic [1:0][15:0]       beat_mask;
  logic [1:0]             beat_pop;
  logic [1:0][159:0]      merge_read_data;
  logic [BANKS-1:0]       copy_req;

  assign beat_valid[0] = luma_aside_go | luma_head_valid;
  assign beat_go[0] = luma_aside_go | (~luma_hold & ~luma_head_wait & ~luma_far);
  assign beat_bank[0] = BANKS'(1) << {luma_pop_row[0], luma_pop_col[0]};
  assign beat_address[0] = {luma_pop_row[6:1], luma_pop_col[2:1]};
  assign beat_data[0] = luma_pop_data;
  assign beat_mask[0] = luma_pop_mask;

  assign beat_valid[1] = chroma_aside_go | chroma_head_valid;
  assign beat_go[1] = chroma_aside_go | (~chroma_hold & ~chroma_head_wait & ~chroma_far);
  assign beat_bank[1] = chroma_pop_comp ? BANKS'(1 << BANK_CTU_CR) : BANKS'(1 << BANK_CTU_CB);
  assign beat_address[1] = {chroma_pop_row, chroma_pop_col[2:1]};
  assign beat_data[1] = chroma_pop_col[0] ? {chroma_pop_data, 80'd0} : {80'd0, chroma_pop_data};
  assign beat_mask[1] = chroma_pop_col[0] ? {chroma_pop_mask, 8'd0} : {8'd0, chroma_pop_mask};

  assign luma_pop = beat_pop[0];
  assign luma_aside_pop = luma_pop & luma_aside_go;
  assign luma_head_pop = luma_pop & ~luma_aside_go;

  // merge reads come back on the channel read buses
  assign merge_luma_select = merge_bank[0][BANK_CTU_LUMA +: 4];
  assign merge_chroma_select = merge_bank[1][BANK_CTU_CB +: 2];
  assign merge_read_data[0] = merge_luma_word;
  assign merge_read_data[1] = merge_chroma_word;
  assign chroma_pop = beat_pop[1];
  assign chroma_aside_pop = chroma_pop & chroma_aside_go;
  assign chroma_head_pop = chroma_pop & ~chroma_aside_go;

  // Popped beats wait in a ring of two beat registers before they meet the merge register, so
  // that the hold and the bank grant never decide in the same cycle.
  logic [1:0]            taken_valid;
  logic [1:0][BANKS-1:0] taken_bank;
  logic [1:0][7:0]       taken_address;
  logic [159:0]          taken_data [2];
  logic [1:0][15:0]      taken_mask;

  // merge registers
  logic [1:0]            merge_valid;
  logic [1:0][1:0]       merge_phase;
  logic [1:0][BANKS-1:0] merge_bank;
  logic [1:0][7:0]       merge_address;
  logic [159:0]          merge_data [2];
  logic [1:0][15:0]      merge_fill;
  logic [1:0][4:0]       merge_beats;
  logic [1:0][1:0]       merge_idle;
  logic [1:0]            merge_write_req;
  logic [1:0]            merge_read_req;
  logic [1:0]            merge_granted;
  logic [1:0]            merge_write_done;
  logic [1:0][4:0]       merge_stored_beats;

  for (genvar p = 0; p < 2; p++) begin : g_merge
    logic [1:0]       ring_valid;
    logic             ring_write;
    logic             ring_read;
    logic [BANKS-1:0] ring_bank [2];
    logic [7:0]       ring_address [2];
    logic [159:0]     ring_data [2];
    logic [15:0]      ring_mask [2];
    logic             consumed;
    logic             same_word;
    logic             full;
    logic             fresh;
    logic             joined;
    logic             filling;
    logic             flush;
    logic             data_clk;
    logic [159:0]     data;
    logic [159:0]     data_next;

    // beat ring; its entries follow the head while they are free, so a pop only sets a valid bit
    assign beat_pop[p] = beat_valid[p] & beat_go[p] & ~(&ring_valid);
    if (p == 0) begin : g_luma_ring
      assign luma_ring_valid = ring_valid;
    end else begin : g_chroma_ring
      assign chroma_ring_valid = ring_valid;
    end

    for (genvar i = 0; i < 2; i++) begin : g_ring
      logic             ring_clk;
      logic [BANKS-1:0] bank;
      logic [7:0]       address;
      logic [159:0]     word;
      logic [15:0]      mask;

      ccp_clock_gate u_gate (
        .clk        (clk),
        .enable     ((beat_valid[p] & ~ring_valid[i] & (ring_write == i)) | core_reset),
        .test_enable(scan_en),
        .gated_clk  (ring_clk)
      );

      always_ff @(posedge ring_clk) begin
        bank <= beat_bank[p];
        address <= beat_address[p];
        word <= beat_data[p];
        mask <= beat_mask[p];
      end

      assign ring_bank[i] = bank;
      assign ring_address[i] = address;
      assign ring_data[i] = word;
      assign ring_mask[i] = mask;
    end

    assign taken_valid[p] = ring_valid[ring_read];
    assign taken_bank[p] = ring_bank[ring_read];
    assign taken_address[p] = ring_address[ring_read];
    assign taken_data[p] = ring_data[ring_read];
    assign taken_mask[p] = ring_mask[ring_read];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        ring_valid <= 2'b00;
        ring_write <= 1'b0;
        ring_read <= 1'b0;
      end else begin
        for (int i = 0; i < 2; i++) begin
          if (beat_pop[p] & (ring_write == i)) begin
            ring_valid[i] <= 1'b1;
          end else if (consumed & (ring_read == i)) begin
            ring_valid[i] <= 1'b0;
          end
        end
        ring_write <= ring_write ^ beat_pop[p];
        ring_read <= ring_read ^ consumed;
      end
    end

    // merge register
    assign same_word = merge_valid[p] & (merge_bank[p] == taken_bank[p]) & (merge_address[p] == taken_address[p]);
    assign full = &merge_fill[p];

    assign merge_write_req[p] = merge_valid[p] & full & (merge_phase[p] == PHASE_COLLECT);
    assign merge_read_req[p] = merge_valid[p] & (merge_phase[p] == PHASE_READ);
    assign merge_granted[p] = |(bank_gnt & merge_bank[p] & ~copy_req);
    assign merge_write_done[p] = merge_write_req[p] & merge_granted[p];
    assign filling = merge_valid[p] & (merge_phase[p] == PHASE_FILL);
    assign flush = (taken_valid[p] & ~same_word) | (merge_idle[p] == MERGE_WAIT);

    // a beat joins its word, or replaces a word that is written in this cycle
    assign consumed = taken_valid[p] & (~merge_valid[p] | merge_write_done[p] | (same_word & (merge_beats[p] != 5'd31)));
    assign joined = consumed & same_word;
    assign fresh = consumed & ~same_word;
    assign merge_stored_beats[p] = merge_write_done[p] ? merge_beats[p] : 5'd0;

    for (genvar s = 0; s < 16; s++) begin : g_sample
      assign data_next[10*s +: 10] = (consumed & taken_mask[p][s]) ? taken_data[p][10*s +: 10] : ((filling & ~merge_fill[p][s]) ? merge_read_data[p][10*s +: 10] : merge_data[p][10*s +: 10]);
    end

    // the gate opens for any waiting beat; the data mux holds the word when none is taken
    ccp_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (taken_valid[p] | filling | core_reset),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= data_next;
    end

    assign merge_data[p] = data;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        merge_valid[p] <= 1'b0;
        merge_phase[p] <= PHASE_COLLECT;
        merge_bank[p] <= '0;
        merge_address[p] <= 8'd0;
        merge_fill[p] <= 16'd0;
        merge_beats[p] <= 5'd0;
        merge_idle[p] <= 2'd0;
      end else if (fresh) begin
        merge_valid[p] <= 1'b1;
        merge_phase[p] <= PHASE_COLLECT;
        merge_bank[p] <= taken_bank[p];
        merge_address[p] <= taken_address[p];
        merge_fill[p] <= taken_mask[p];
        merge_beats[p] <= 5'd1;
        merge_idle[p] <= 2'd0;
      end else begin
        if (merge_write_done[p] & ~joined) begin
          merge_valid[p] <= 1'b0;
        end
        if (joined) begin
          merge_beats[p] <= merge_write_done[p] ? 5'd1 : merge_beats[p] + 5'd1;
          merge_idle[p] <= 2'd0;
        end else if ((merge_phase[p] == PHASE_COLLECT) & ~full & (merge_idle[p] != MERGE_WAIT)) begin
          merge_idle[p] <= merge_idle[p] + 2'd1;
        end
        if (filling) begin
          merge_fill[p] <= 16'hFFFF;
        end else if (joined) begin
          merge_fill[p] <= merge_fill[p] | taken_mask[p];
        end
        case (merge_phase[p])
          PHASE_COLLECT: begin
            if (merge_valid[p] & ~full & ~joined & flush) begin
              merge_phase[p] <= PHASE_READ;
            end
          end
          PHASE_READ: begin
            if (merge_granted[p]) begin
              merge_phase[p] <= PHASE_WAIT;
            end
          end
          PHASE_WAIT: begin
            merge_phase[p] <= PHASE_FILL;
          end
          default: begin
            merge_phase[p] <= PHASE_COLLECT;
          end
        endcase
      end
    end
  end

  // counters; a beat is accepted once it is in the skid buffer or past it, so the accepted count
  // is the head index plus the beats in the buffer, and no pin reaches a counter
  logic [7:0] luma_head_index_next;
  logic [7:0] chroma_head_index_next;

  assign luma_head_index_next = luma_head_index + 8'd1;
  assign chroma_head_index_next = chroma_head_index + 8'd1;
  assign luma_accepted = luma_head_index + {7'd0, luma_entry_valid[0]} + {7'd0, luma_entry_valid[1]} - {7'd0, luma_aside};
  assign chroma_accepted = chroma_head_index + {7'd0, chroma_entry_valid[0]} + {7'd0, chroma_entry_valid[1]} - {7'd0, chroma_aside};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      luma_head_index <= 8'd0;
      luma_stored <= 8'd0;
      luma_stored_all <= 8'd0;
      chroma_head_index <= 8'd0;
      chroma_stored <= 8'd0;
      chroma_stored_all <= 8'd0;
    end else begin
      if (luma_head_pop | luma_step_aside) begin
        luma_head_index <= luma_head_index_next;
      end
      if (chroma_head_pop | chroma_step_aside) begin
        chroma_head_index <= chroma_head_index_next;
      end
      luma_stored <= luma_stored_next;
      luma_stored_all <= luma_stored_all_next;
      chroma_stored <= chroma_stored_next;
      chroma_stored_all <= chroma_stored_all_next;
    end
  end

  // CTU_END copy: luma row 127 then Cb and Cr row 63, one read a cycle
  logic [4:0] copy_item;
  logic       copy_stage1_valid;
  logic [3:0] copy_stage1_item;
  logic       copy_stage2_valid;
  logic [3:0] copy_stage2_item;
  logic [BANKS-1:0] copy_source_bank;
  logic [7:0] copy_source_address;
  logic [BANKS-1:0] copy_target_bank;
  logic [7:0] copy_target_address;
  logic       copy_reading;
  logic       copy_read_granted;

  assign copy_ready = ~copy_busy;
  assign copy_reading = copy_busy & ~copy_item[4];
  assign copy_source_bank = copy_item[3] ? (copy_item[2] ? BANKS'(1 << BANK_CTU_CR) : BANKS'(1 << BANK_CTU_CB)) : (BANKS'(1 << (BANK_CTU_LUMA + 2)) << copy_item[0]);
  assign copy_source_address = copy_item[3] ? {6'd63, copy_item[1:0]} : {6'd63, copy_item[2:1]};
  assign copy_target_bank = copy_stage2_item[3] ? (copy_stage2_item[2] ? BANKS'(1 << BANK_LINE_CR) : BANKS'(1 << BANK_LINE_CB)) : (BANKS'(1 << BANK_LINE_LUMA) << copy_stage2_item[0]);
  assign copy_target_address = copy_stage2_item[3] ? {copy_ctu_held, copy_stage2_item[1:0]} : {copy_ctu_held, copy_stage2_item[2:1]};
  assign copy_read_granted = copy_reading & (|(bank_gnt & copy_source_bank));
  assign copy_finish = copy_busy & copy_item[4] & ~copy_stage1_valid & ~copy_stage2_valid;

  assign copy_req = (copy_source_bank & {BANKS{copy_reading}}) | (copy_target_bank & {BANKS{copy_stage2_valid}});

  always_ff @(posedge clk) begin
    if (core_reset) begin
      copy_busy <= 1'b0;
      copy_item <= 5'd0;
      copy_stage1_valid <= 1'b0;
      copy_stage2_valid <= 1'b0;
    end else begin
      if (copy_valid & copy_ready) begin
        copy_busy <= 1'b1;
      end else if (copy_finish) begin
        copy_busy <= 1'b0;
      end
      if (copy_finish) begin
        copy_item <= 5'd0;
      end else if (copy_read_granted) begin
        copy_item <= copy_item + 5'd1;
      end
      copy_stage1_valid <= copy_read_granted;
      copy_stage2_valid <= copy_stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_valid & copy_ready) begin
      copy_ctu_held <= copy_ctu;
    end
    copy_stage1_item <= copy_item[3:0];
    copy_stage2_item <= copy_stage1_item;
  end

  // bank requests; the copy goes first on a bank that both want
  always_comb begin
    bank_req = copy_req;
    bank_we = '0;
    bank_addr = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_addr[b] = (copy_reading & copy_source_bank[b]) ? copy_source_address : copy_target_address;
      bank_we[b] = copy_stage2_valid & copy_target_bank[b];
      for (int p = 0; p < 2; p++) begin
        if ((merge_write_req[p] | merge_read_req[p]) & merge_bank[p][b] & ~copy_req[b]) begin
          bank_req[b] = 1'b1;
          bank_we[b] = merge_write_req[p];
          bank_addr[b] = merge_address[p];
        end
      end
    end
  end

  // Line buffers are written from the source bank's read register, which the copy bus carries
  // west through the channels. Its select follows the item in stage 2, the cycle of the write.
  assign copy_select[0] = ~copy_stage2_item[3] & ~copy_stage2_item[0];
  assign copy_select[1] = ~copy_stage2_item[3] & copy_stage2_item[0];
  assign copy_select[2] = copy_stage2_item[3] & ~copy_stage2_item[2];
  assign copy_select[3] = copy_stage2_item[3] & copy_stage2_item[2];

  for (genvar b = 0; b < 4; b++) begin : g_luma_wdata
    assign bank_wdata[b] = merge_data[0];
  end
  assign bank_wdata[BANK_CTU_CB] = merge_data[1];
  assign bank_wdata[BANK_CTU_CR] = merge_data[1];
  for (genvar b = BANK_LINE_LUMA; b < BANKS; b++) begin : g_line_wdata
    assign bank_wdata[b] = copy_word;
  end

  // left-column store writes, one cycle behind the head
  logic       luma_store_write;
  logic       luma_store_write_set;
  logic [6:0] luma_store_write_row;
  logic [9:0] luma_store_write_sample;
  logic       chroma_store_write;
  logic       chroma_store_write_comp;
  logic       chroma_store_write_set;
  logic [5:0] chroma_store_write_row;
  logic [9:0] chroma_store_write_sample;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      luma_store_write <= 1'b0;
      chroma_store_write <= 1'b0;
    end else begin
      luma_store_write <= luma_pop & (luma_pop_col[2:0] == 3'd7) & luma_pop_mask[15];
      chroma_store_write <= chroma_pop & (chroma_pop_col[2:0] == 3'd7) & chroma_pop_mask[7];
    end
  end

  always_ff @(posedge clk) begin
    luma_store_write_set <= luma_pop_col[3];
    luma_store_write_row <= luma_pop_row;
    luma_store_write_sample <= luma_pop_data[159:150];
    chroma_store_write_comp <= chroma_pop_comp;
    chroma_store_write_set <= chroma_pop_col[3];
    chroma_store_write_row <= chroma_pop_row;
    chroma_store_write_sample <= chroma_pop_data[79:70];
  end

  // Left-column store; its contents are kept through a core reset, so its gates leave the reset out.
  // Each set's row gates take their clock from a gate of the set, which opens only when a row of
  // the set is written, so the row gates' own clock pins stay still between writes.
  logic [9:0] luma_store [2][128];
  logic [9:0] chroma_store [2][2][64];

  for (genvar set = 0; set < 2; set++) begin : g_luma_set
    logic set_clk;

    ccp_clock_gate u_set_gate (
      .clk        (clk),
      .enable     (luma_store_write & (luma_store_write_set == set)),
      .test_enable(scan_en),
      .gated_clk  (set_clk)
    );

    for (genvar row = 0; row < 128; row++) begin : g_row
      logic       row_clk;
      logic [9:0] sample;

      ccp_clock_gate u_gate (
        .clk        (set_clk),
        .enable     (luma_store_write & (luma_store_write_set == set) & (luma_store_write_row == row)),
        .test_enable(scan_en),
        .gated_clk  (row_clk)
      );

      always_ff @(posedge row_clk) begin
        sample <= luma_store_write_sample;
      end

      assign luma_store[set][row] = sample;
    end
  end

  for (genvar comp = 0; comp < 2; comp++) begin : g_chroma_comp
    for (genvar set = 0; set < 2; set++) begin : g_chroma_set
      logic set_clk;

      ccp_clock_gate u_set_gate (
        .clk        (clk),
        .enable     (chroma_store_write & (chroma_store_write_comp == comp) & (chroma_store_write_set == set)),
        .test_enable(scan_en),
        .gated_clk  (set_clk)
      );

      for (genvar row = 0; row < 64; row++) begin : g_row
        logic       row_clk;
        logic [9:0] sample;

        ccp_clock_gate u_gate (
          .clk        (set_clk),
          .enable     (chroma_store_write & (chroma_store_write_comp == comp) & (chroma_store_write_set == set) & (chroma_store_write_row == row)),
          .test_enable(scan_en),
          .gated_clk  (row_clk)
        );

        always_ff @(posedge row_clk) begin
          sample <= chroma_store_write_sample;
        end

        assign chroma_store[comp][set][row] = sample;
      end
    end
  end

  // Store reads take two cycles, a row group in the first and the row in the second, to keep
  // the wide selects out of one cycle. The neighbor unit takes the data with its bank reads.
  logic              luma_read_pending;
  logic [2:0]        luma_read_pair;
  logic [7:0][19:0]  luma_read_group;
  logic              chroma_read_pending;
  logic [3:0]        chroma_read_row;
  logic [15:0][9:0]  chroma_read_group;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      luma_read_pending <= 1'b0;
      chroma_read_pending <= 1'b0;
    end else begin
      luma_read_pending <= store_luma_read;
      chroma_read_pending <= store_chroma_read;
    end
  end

  // The row groups load only on a store read, a few times a start, so each has its own gate
  // rather than a hold mux on a clock that runs in every cycle.
  logic luma_read_clk;
  logic chroma_read_clk;

  ccp_clock_gate u_luma_read_gate (
    .clk        (clk),
    .enable     (store_luma_read),
    .test_enable(scan_en),
    .gated_clk  (luma_read_clk)
  );

  ccp_clock_gate u_chroma_read_gate (
    .clk        (clk),
    .enable     (store_chroma_read),
    .test_enable(scan_en),
    .gated_clk  (chroma_read_clk)
  );

  always_ff @(posedge luma_read_clk) begin
    luma_read_pair <= store_luma_pair[2:0];
    for (int i = 0; i < 8; i++) begin
      luma_read_group[i] <= {luma_store[store_luma_set][{store_luma_pair[5:3], 3'(i), 1'b1}], luma_store[store_luma_set][{store_luma_pair[5:3], 3'(i), 1'b0}]};
    end
  end

  always_ff @(posedge chroma_read_clk) begin
    chroma_read_row <= store_chroma_row[3:0];
    for (int i = 0; i < 16; i++) begin
      chroma_read_group[i] <= chroma_store[store_chroma_comp][store_chroma_set][{store_chroma_row[5:4], 4'(i)}];
    end
  end

  always_ff @(posedge clk) begin
    if (luma_read_pending) begin
      store_luma_data <= luma_read_group[luma_read_pair];
    end
    if (chroma_read_pending) begin
      store_chroma_data <= chroma_read_group[chroma_read_row];
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (core_reset) copy_stage2_valid |-> |(bank_gnt & copy_target_bank));

endmodule
