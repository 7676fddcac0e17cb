// Neighbor unit. A fetch is decoded into four luma reads and four chroma reads, one for each
// selected pair, and then the IPF reference reads of the top row and the left column. Luma
// reads go to the CTU or line luma banks or to the left-column store, chroma reads to the chroma
// banks or the store, each stream one read a cycle with reads retried until granted. Read data
// is taken two cycles after the grant and the pair luma averaged in the next cycle; the four
// pairs are then held for the parameter unit while the references are still being written.
module ccp_neighbor
  import ccp_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic                    fetch_valid,
  input  fetch_t                  fetch_info,
  output logic                    fetch_ready,
  output logic                    fetch_done,
  output logic [BANKS-1:0]        bank_req,
  output logic [BANKS-1:0][7:0]   bank_addr,
  input  logic [BANKS-1:0]        bank_gnt,
  output logic [5:0][15:0]        luma_select0,
  output logic [5:0][15:0]        luma_select1,
  input  logic [9:0]              luma_read0,
  input  logic [9:0]              luma_read1,
  output logic [3:0]              chroma_bank_select,
  input  logic [159:0]            chroma_read_word,
  output logic                    store_luma_read,
  output logic                    store_luma_set,
  output logic [5:0]              store_luma_pair,
  input  logic [1:0][9:0]         store_luma_data,
  output logic                    store_chroma_read,
  output logic                    store_chroma_comp,
  output logic                    store_chroma_set,
  output logic [5:0]              store_chroma_row,
  input  logic [9:0]              store_chroma_data,
  output logic                    pairs_valid,
  output logic [3:0][9:0]         pair_luma,
  output logic [3:0][9:0]         pair_chroma,
  output logic                    pairs_none,
  input  logic                    pairs_ready,
  output logic                    ref_slot,
  output logic                    ref_top_we,
  output logic [1:0]              ref_top_group,
  output logic [159:0]            ref_top_data,
  output logic                    ref_left_we,
  output logic [5:0]              ref_left_row,
  output logic [9:0]              ref_left_data
);

  localparam logic [1:0] KIND_PAIR   = 2'd0;
  localparam logic [1:0] KIND_TOP    = 2'd1;
  localparam logic [1:0] KIND_LEFT   = 2'd2;
  localparam logic [1:0] KIND_FINISH = 2'd3;

  localparam int LUMA_BANK [6] = '{0, 1, 2, 3, 6, 7};
  localparam int CHROMA_BANK [4] = '{4, 5, 8, 9};

  // fetch register, with the selection worked out as the fetch is taken; it follows the offered
  // fetch while the unit is idle
  logic            busy;
  logic            decode_pending;
  logic            accept;
  logic            fetch_clk;
  fetch_t          fetch;
  logic            select_none;
  logic [3:0]      pair_is_top;
  logic [3:0][5:0] pair_offset;
  logic            top_edge;
  logic            left_edge;
  logic [5:0]      y_above;
  logic [5:0]      x_left;
  logic [1:0]      top_last;
  logic [5:0]      left_last;
  logic            top_from_previous;

  logic            plan_both;
  logic            plan_top;
  logic            plan_left;
  logic [3:0][5:0] plan_offset;
  logic [6:0]      plan_width;
  logic [6:0]      plan_reach;

  assign top_edge = fetch.y == 6'd0;
  assign left_edge = fetch.x[5:0] == 6'd0;
  assign y_above = fetch.y - 6'd1;
  assign x_left = fetch.x[5:0] - 6'd1;
  assign fetch_ready = ~busy;
  assign accept = fetch_valid & ~busy;
  assign ref_slot = fetch.ref_slot;

  assign plan_both = (fetch_info.mode == MODE_LT) & fetch_info.avail_top & fetch_info.avail_left;
  assign plan_top = ((fetch_info.mode == MODE_LT) & fetch_info.avail_top & ~fetch_info.avail_left) | ((fetch_info.mode == MODE_T) & fetch_info.avail_top);
  assign plan_left = ((fetch_info.mode == MODE_LT) & ~fetch_info.avail_top & fetch_info.avail_left) | ((fetch_info.mode == MODE_L) & fetch_info.avail_left);
  assign plan_width = 7'd4 << fetch_info.log2_width;
  assign plan_reach = {3'd0, fetch_info.x[3:0]} + plan_width - 7'd1;

  for (genvar k = 0; k < 4; k++) begin : g_select
    logic [6:0] spread_top;
    logic [6:0] spread_left;

    // offsets s(k, N) = ((2k + 1) N) >> 3 of the four-pair selections
    assign spread_top = (7'(2 * k + 1) << fetch_info.log2_width) >> 1;
    assign spread_left = (7'(2 * k + 1) << fetch_info.log2_height) >> 1;

    always_comb begin
      if (plan_both) begin
        plan_offset[k] = (k < 2) ? (6'(2 * (k % 2) + 1) << fetch_info.log2_width) : (6'(2 * (k % 2) + 1) << fetch_info.log2_height);
      end else if (plan_top) begin
        plan_offset[k] = spread_top[5:0];
      end else begin
        plan_offset[k] = spread_left[5:0];
      end
    end
  end

  ccp_clock_gate u_fetch_gate (
    .clk        (clk),
    .enable     (~busy | core_reset),
    .test_enable(scan_en),
    .gated_clk  (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch <= fetch_info;
    select_none <= ~(plan_both | plan_top | plan_left);
    pair_is_top <= {2'b00, {2{plan_both}}} | {4{plan_top}};
    pair_offset <= plan_offset;
    top_last <= plan_reach[5:4];
    left_last <= 6'((7'd4 << fetch_info.log2_height) - 7'd1);
    top_from_previous <= (fetch_info.x[3:2] != 2'd0) & (plan_reach[5:4] != 2'd0);
  end

  // read lists, built in the cycle after the fetch is taken
  logic [3:0][BANKS-1:0] luma_op_mask;
  logic [3:0]            luma_op_store;
  logic [3:0][7:0]       luma_op_address;
  logic [3:0][BANKS-1:0] luma_op_bank0;
  logic [3:0][BANKS-1:0] luma_op_bank1;
  logic [3:0][3:0]       luma_op_index0;
  logic [3:0][3:0]       luma_op_index1;
  logic [3:0]            chroma_op_store;
  logic [3:0][BANKS-1:0] chroma_op_bank;
  logic [3:0][7:0]       chroma_op_address;
  logic [3:0][3:0]       chroma_op_index;
  logic [3:0][5:0]       chroma_op_row;

  logic [3:0][BANKS-1:0] decode_luma_mask;
  logic [3:0]            decode_luma_store;
  logic [3:0][7:0]       decode_luma_address;
  logic [3:0][BANKS-1:0] decode_luma_bank0;
  logic [3:0][BANKS-1:0] decode_luma_bank1;
  logic [3:0][3:0]       decode_luma_index0;
  logic [3:0][3:0]       decode_luma_index1;
  logic [3:0]            decode_chroma_store;
  logic [3:0][BANKS-1:0] decode_chroma_bank;
  logic [3:0][7:0]       decode_chroma_address;
  logic [3:0][3:0]       decode_chroma_index;
  logic [3:0][5:0]       decode_chroma_row;
  logic [BANKS-1:0]      top_bank;
  logic [BANKS-1:0]      left_bank;
  logic [BANKS-1:0]      left_even_bank;
  logic [BANKS-1:0]      left_odd_bank;

  always_comb begin
    top_bank = '0;
    left_bank = '0;
    left_even_bank = '0;
    left_odd_bank = '0;
    top_bank[top_edge ? (fetch.comp ? BANK_LINE_CR : BANK_LINE_CB) : (fetch.comp ? BANK_CTU_CR : BANK_CTU_CB)] = 1'b1;
    left_bank[fetch.comp ? BANK_CTU_CR : BANK_CTU_CB] = 1'b1;
    left_even_bank[BANK_CTU_LUMA + {1'b0, x_left[3]}] = 1'b1;
    left_odd_bank[BANK_CTU_LUMA + {1'b1, x_left[3]}] = 1'b1;
  end

  for (genvar k = 0; k < 4; k++) begin : g_decode
    logic [11:0]      column;
    logic [5:0]       row;
    logic [BANKS-1:0] top_luma_bank;
    logic [7:0]       top_address;

    // a block never reaches past its CTU, so the sum stays within the low six bits
    assign column = {fetch.x[11:6], fetch.x[5:0] + pair_offset[k]};
    assign row = fetch.y + pair_offset[k];
    assign top_address = top_edge ? column[11:4] : {y_above, column[5:4]};

    always_comb begin
      top_luma_bank = '0;
      top_luma_bank[top_edge ? (BANK_LINE_LUMA + {1'b0, column[3]}) : (BANK_CTU_LUMA + {1'b1, column[3]})] = 1'b1;
      if (pair_is_top[k]) begin
        decode_luma_store[k] = 1'b0;
        decode_luma_mask[k] = top_luma_bank;
        decode_luma_bank0[k] = top_luma_bank;
        decode_luma_bank1[k] = top_luma_bank;
        decode_luma_address[k] = top_address;
        decode_luma_index0[k] = {column[2:0], 1'b0};
        decode_luma_index1[k] = {column[2:0], 1'b1};
        decode_chroma_store[k] = 1'b0;
        decode_chroma_bank[k] = top_bank;
        decode_chroma_address[k] = top_address;
        decode_chroma_index[k] = column[3:0];
      end else begin
        decode_luma_store[k] = left_edge;
        decode_luma_mask[k] = left_edge ? '0 : (left_even_bank | left_odd_bank);
        decode_luma_bank0[k] = left_even_bank;
        decode_luma_bank1[k] = left_odd_bank;
        decode_luma_address[k] = left_edge ? {2'b00, row} : {row, x_left[5:4]};
        decode_luma_index0[k] = {x_left[2:0], 1'b1};
        decode_luma_index1[k] = {x_left[2:0], 1'b1};
        decode_chroma_store[k] = left_edge;
        decode_chroma_bank[k] = left_bank;
        decode_chroma_address[k] = {row, x_left[5:4]};
        decode_chroma_index[k] = x_left[3:0];
      end
      decode_chroma_row[k] = row;
    end
  end

  // reference reads
  logic [7:0] top_first_address;

  assign top_first_address = top_edge ? fetch.x[11:4] : {y_above, fetch.x[5:4]};

  logic list_clk;

  ccp_clock_gate u_list_gate (
    .clk        (clk),
    .enable     (decode_pending | core_reset),
    .test_enable(scan_en),
    .gated_clk  (list_clk)
  );

  always_ff @(posedge list_clk) begin
    luma_op_mask <= decode_luma_mask;
    luma_op_store <= decode_luma_store;
    luma_op_address <= decode_luma_address;
    luma_op_bank0 <= decode_luma_bank0;
    luma_op_bank1 <= decode_luma_bank1;
    luma_op_index0 <= decode_luma_index0;
    luma_op_index1 <= decode_luma_index1;
    chroma_op_store <= decode_chroma_store;
    chroma_op_bank <= decode_chroma_bank;
    chroma_op_address <= decode_chroma_address;
    chroma_op_index <= decode_chroma_index;
    chroma_op_row <= decode_chroma_row;
  end

  // luma read stream
  logic             luma_active;
  logic [1:0]       luma_op;
  logic             luma_finished;
  logic [BANKS-1:0] luma_request;
  logic             luma_request_store;
  logic [7:0]       luma_request_address;
  logic [BANKS-1:0] luma_request_bank0;
  logic [BANKS-1:0] luma_request_bank1;
  logic [3:0]       luma_request_index0;
  logic [3:0]       luma_request_index1;
  logic [BANKS-1:0] luma_remaining;
  logic             luma_issued;
  logic             luma_take0;
  logic             luma_take1;
  logic             luma_advance;
  logic [1:0]       luma_next;
  logic             luma_load_first;

  assign luma_remaining = luma_request & ~bank_gnt;
  assign luma_issued = luma_active & (luma_request_store | (luma_remaining == '0));
  assign luma_take0 = luma_active & (luma_request_store | (|(luma_request & luma_request_bank0 & bank_gnt)));
  assign luma_take1 = luma_active & (luma_request_store | (|(luma_request & luma_request_bank1 & bank_gnt)));
  assign luma_load_first = decode_pending & ~select_none;
  assign luma_advance = luma_issued & (luma_op != 2'd3);
  assign luma_next = luma_op + 2'd1;

  assign store_luma_read = luma_active & luma_request_store;
  assign store_luma_set = ~fetch.x[6];
  assign store_luma_pair = luma_request_address[5:0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      luma_active <= 1'b0;
      luma_op <= 2'd0;
      luma_finished <= 1'b0;
      luma_request <= '0;
    end else if (accept) begin
      luma_finished <= 1'b0;
    end else if (luma_load_first) begin
      luma_active <= 1'b1;
      luma_op <= 2'd0;
      luma_request <= decode_luma_mask[0];
    end else if (decode_pending) begin
      luma_finished <= 1'b1;
    end else if (luma_advance) begin
      luma_op <= luma_next;
      luma_request <= luma_op_mask[luma_next];
    end else if (luma_issued) begin
      luma_active <= 1'b0;
      luma_finished <= 1'b1;
      luma_request <= '0;
    end else begin
      luma_request <= luma_remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_load_first) begin
      luma_request_store <= decode_luma_store[0];
      luma_request_address <= decode_luma_address[0];
      luma_request_bank0 <= decode_luma_bank0[0];
      luma_request_bank1 <= decode_luma_bank1[0];
      luma_request_index0 <= decode_luma_index0[0];
      luma_request_index1 <= decode_luma_index1[0];
    end else if (luma_advance) begin
      luma_request_store <= luma_op_store[luma_next];
      luma_request_address <= luma_op_address[luma_next];
      luma_request_bank0 <= luma_op_bank0[luma_next];
      luma_request_bank1 <= luma_op_bank1[luma_next];
      luma_request_index0 <= luma_op_index0[luma_next];
      luma_request_index1 <= luma_op_index1[luma_next];
    end
  end

  // chroma read stream
  logic             chroma_start;
  logic [1:0]       chroma_kind;
  logic [5:0]       chroma_tag;
  logic             chroma_request_valid;
  logic             chroma_request_store;
  logic [BANKS-1:0] chroma_request_bank;
  logic [7:0]       chroma_request_address;
  logic [3:0]       chroma_request_index;
  logic [5:0]       chroma_request_row;
  logic             chroma_issued;
  logic [1:0]       chroma_first_kind;
  logic [1:0]       chroma_next_kind;
  logic [5:0]       chroma_next_tag;
  logic             chroma_next_store;
  logic [BANKS-1:0] chroma_next_bank;
  logic [7:0]       chroma_next_address;
  logic [3:0]       chroma_next_index;
  logic [5:0]       chroma_next_row;
  logic             chroma_finished;
  logic             chroma_top_write;
  logic [1:0]       chroma_top_group;

  // the chroma reads start from the registered list, a cycle after the luma reads
  always_ff @(posedge clk) begin
    if (core_reset) begin
      chroma_start <= 1'b0;
    end else begin
      chroma_start <= decode_pending;
    end
  end

  assign chroma_issued = chroma_request_valid & (chroma_request_store | (|(chroma_request_bank & bank_gnt)));
  assign chroma_first_kind = ~select_none ? KIND_PAIR : (fetch.avail_top ? KIND_TOP : (fetch.avail_left ? KIND_LEFT : KIND_FINISH));
  assign chroma_finished = chroma_kind == KIND_FINISH;

  assign store_chroma_read = chroma_request_valid & chroma_request_store;
  assign store_chroma_comp = fetch.comp;
  assign store_chroma_set = ~fetch.x[6];
  assign store_chroma_row = chroma_request_row;

  // next read of the chroma list
  always_comb begin
    chroma_next_kind = KIND_FINISH;
    chroma_next_tag = 6'd0;
    if (chroma_start) begin
      chroma_next_kind = chroma_first_kind;
    end else if ((chroma_kind == KIND_PAIR) & (chroma_tag[1:0] != 2'd3)) begin
      chroma_next_kind = KIND_PAIR;
      chroma_next_tag = chroma_tag + 6'd1;
    end else if ((chroma_kind == KIND_PAIR) & fetch.avail_top) begin
      chroma_next_kind = KIND_TOP;
    end else if ((chroma_kind == KIND_PAIR) & fetch.avail_left) begin
      chroma_next_kind = KIND_LEFT;
    end else if ((chroma_kind == KIND_TOP) & (chroma_tag[1:0] != top_last)) begin
      chroma_next_kind = KIND_TOP;
      chroma_next_tag = chroma_tag + 6'd1;
    end else if ((chroma_kind == KIND_TOP) & fetch.avail_left) begin
      chroma_next_kind = KIND_LEFT;
    end else if ((chroma_kind == KIND_LEFT) & (chroma_tag != left_last)) begin
      chroma_next_kind = KIND_LEFT;
      chroma_next_tag = chroma_tag + 6'd1;
    end
  end

  always_comb begin
    chroma_next_store = 1'b0;
    chroma_next_bank = top_bank;
    chroma_next_address = top_first_address + {6'd0, chroma_next_tag[1:0]};
    chroma_next_index = 4'd0;
    chroma_next_row = fetch.y + chroma_next_tag;
    if (chroma_next_kind == KIND_PAIR) begin
      chroma_next_store = chroma_op_store[chroma_next_tag[1:0]];
      chroma_next_bank = chroma_op_bank[chroma_next_tag[1:0]];
      chroma_next_address = chroma_op_address[chroma_next_tag[1:0]];
      chroma_next_index = chroma_op_index[chroma_next_tag[1:0]];
      chroma_next_row = chroma_op_row[chroma_next_tag[1:0]];
    end else if (chroma_next_kind == KIND_LEFT) begin
      chroma_next_store = left_edge;
      chroma_next_bank = left_bank;
      chroma_next_address = {chroma_next_row, x_left[5:4]};
      chroma_next_index = x_left[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      chroma_kind <= KIND_FINISH;
      chroma_tag <= 6'd0;
      chroma_request_valid <= 1'b0;
    end else if (chroma_start | chroma_issued) begin
      chroma_kind <= chroma_next_kind;
      chroma_tag <= chroma_next_tag;
      chroma_request_valid <= chroma_next_kind != KIND_FINISH;
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_start | chroma_issued) begin
      chroma_request_store <= chroma_next_store;
      chroma_request_bank <= chroma_next_bank;
      chroma_request_address <= chroma_next_address;
      chroma_request_index <= chroma_next_index;
      chroma_request_row <= chroma_next_row;
    end
  end

  // a top word completes a reference group, after its neighbor word when the row is unaligned
  assign chroma_top_write = ~top_from_previous | (chroma_tag[1:0] != 2'd0);
  assign chroma_top_group = top_from_previous ? chroma_tag[1:0] - 2'd1 : chroma_tag[1:0];

  // bank requests
  always_comb begin
    bank_req = luma_request;
    bank_addr = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_addr[b] = luma_request_address;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (chroma_request_valid & ~chroma_request_store & chroma_request_bank[b]) begin
        bank_req[b] = 1'b1;
        bank_addr[b] = chroma_request_address;
      end
    end
  end

  // read data two cycles after the grant
  logic            luma_stage1_take0;
  logic            luma_stage1_take1;
  logic            luma_stage1_store;
  logic [1:0]      luma_stage1_pair;
  logic [BANKS-1:0] luma_stage1_bank0;
  logic [BANKS-1:0] luma_stage1_bank1;
  logic [3:0]      luma_stage1_index0;
  logic [3:0]      luma_stage1_index1;
  logic            luma_stage2_take0;
  logic            luma_stage2_take1;
  logic            luma_stage2_store;
  logic [1:0]      luma_stage2_pair;
  logic [5:0][15:0] luma_stage2_select0;
  logic [5:0][15:0] luma_stage2_select1;
  logic            chroma_stage1_valid;
  logic [1:0]      chroma_stage1_kind;
  logic [5:0]      chroma_stage1_tag;
  logic            chroma_stage1_store;
  logic [BANKS-1:0] chroma_stage1_bank;
  logic [3:0]      chroma_stage1_index;
  logic            chroma_stage1_top_write;
  logic [1:0]      chroma_stage1_top_group;
  logic            chroma_stage2_valid;
  logic [1:0]      chroma_stage2_kind;
  logic [5:0]      chroma_stage2_tag;
  logic            chroma_stage2_store;
  logic [3:0]      chroma_stage2_bank;
  logic [15:0]     chroma_stage2_select;
  logic            chroma_stage2_top_write;
  logic [1:0]      chroma_stage2_top_group;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      luma_stage1_take0 <= 1'b0;
      luma_stage1_take1 <= 1'b0;
      luma_stage2_take0 <= 1'b0;
      luma_stage2_take1 <= 1'b0;
      chroma_stage1_valid <= 1'b0;
      chroma_stage2_valid <= 1'b0;
    end else begin
      luma_stage1_take0 <= luma_take0;
      luma_stage1_take1 <= luma_take1;
      luma_stage2_take0 <= luma_stage1_take0;
      luma_stage2_take1 <= luma_stage1_take1;
      chroma_stage1_valid <= chroma_issued;
      chroma_stage2_valid <= chroma_stage1_valid;
    end
  end

  // store data, like bank data, comes two cycles after the read
  always_ff @(posedge clk) begin
    luma_stage1_store <= luma_request_store;
    luma_stage1_pair <= luma_op;
    luma_stage1_bank0 <= luma_request_bank0;
    luma_stage1_bank1 <= luma_request_bank1;
    luma_stage1_index0 <= luma_request_index0;
    luma_stage1_index1 <= luma_request_index1;
    luma_stage2_store <= luma_stage1_store;
    luma_stage2_pair <= luma_stage1_pair;
    for (int j = 0; j < 6; j++) begin
      for (int i = 0; i < 16; i++) begin
        luma_stage2_select0[j][i] <= luma_stage1_bank0[LUMA_BANK[j]] & (luma_stage1_index0 == i);
        luma_stage2_select1[j][i] <= luma_stage1_bank1[LUMA_BANK[j]] & (luma_stage1_index1 == i);
      end
    end
    chroma_stage1_kind <= chroma_kind;
    chroma_stage1_tag <= chroma_tag;
    chroma_stage1_store <= chroma_request_store;
    chroma_stage1_bank <= chroma_request_bank;
    chroma_stage1_index <= chroma_request_index;
    chroma_stage1_top_write <= chroma_top_write;
    chroma_stage1_top_group <= chroma_top_group;
    chroma_stage2_kind <= chroma_stage1_kind;
    chroma_stage2_tag <= chroma_stage1_tag;
    chroma_stage2_store <= chroma_stage1_store;
    for (int j = 0; j < 4; j++) begin
      chroma_stage2_bank[j] <= chroma_stage1_bank[CHROMA_BANK[j]];
    end
    for (int i = 0; i < 16; i++) begin
      chroma_stage2_select[i] <= chroma_stage1_index == i;
    end
    chroma_stage2_top_write <= chroma_stage1_top_write;
    chroma_stage2_top_group <= chroma_stage1_top_group;
  end

  // luma samples and their averages
  logic [159:0]    chroma_word;
  logic [9:0]      luma_pick0;
  logic [9:0]      luma_pick1;
  logic [9:0]      luma_sample0;
  logic [9:0]      luma_sample1;
  logic [3:0][9:0] luma_first;
  logic [3:0][9:0] luma_second;
  logic [3:0]      luma_first_got;
  logic [3:0]      luma_second_got;
  logic [3:0]      luma_pair_done;
  logic [9:0]      average_first;
  logic [9:0]      average_second;
  logic [10:0]     average_sum;
  logic            average_ready;

  // Luma samples are picked in the macro channels by one-hot selects of bank and place,
  // registered a cycle ahead, because the average must still fit behind them in this cycle.
  assign luma_select0 = luma_stage2_select0;
  assign luma_select1 = luma_stage2_select1;
  assign luma_pick0 = luma_read0;
  assign luma_pick1 = luma_read1;
  assign chroma_bank_select = chroma_stage2_bank;
  assign chroma_word = chroma_read_word;

  assign luma_sample0 = luma_stage2_store ? store_luma_data[0] : luma_pick0;
  assign luma_sample1 = luma_stage2_store ? store_luma_data[1] : luma_pick1;

  always_ff @(posedge clk) begin
    if (luma_stage2_take0) begin
      luma_first[luma_stage2_pair] <= luma_sample0;
    end
    if (luma_stage2_take1) begin
      luma_second[luma_stage2_pair] <= luma_sample1;
    end
  end

  // averages of the pairs whose two samples are in, a cycle after the last one came
  logic [1:0] average_pair;

  assign average_first = luma_first[average_pair];
  assign average_second = luma_second[average_pair];
  assign average_sum = {1'b0, average_first} + {1'b0, average_second} + 11'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      average_ready <= 1'b0;
    end else begin
      average_ready <= (luma_stage2_take0 | luma_stage2_take1) & (luma_stage2_take0 | luma_first_got[luma_stage2_pair]) & (luma_stage2_take1 | luma_second_got[luma_stage2_pair]);
    end
  end

  always_ff @(posedge clk) begin
    average_pair <= luma_stage2_pair;
    if (average_ready) begin
      pair_luma[average_pair] <= average_sum[10:1];
    end
  end

  // chroma samples
  logic [9:0]   chroma_pick;
  logic [9:0]   chroma_sample;
  logic [3:0]   chroma_pair_done;
  logic         chroma_take_pair;
  logic         chroma_take_top;
  logic [159:0] top_word;
  logic [159:0] top_previous;
  logic [159:0] top_low;
  logic [319:0] top_pair;
  logic         top_clk;

  always_comb begin
    chroma_pick = '0;
    for (int i = 0; i < 16; i++) begin
      chroma_pick = chroma_pick | (chroma_word[10*i +: 10] & {10{chroma_stage2_select[i]}});
    end
  end

  assign chroma_sample = chroma_stage2_store ? store_chroma_data : chroma_pick;
  assign chroma_take_pair = chroma_stage2_valid & (chroma_stage2_kind == KIND_PAIR);
  assign chroma_take_top = chroma_stage2_valid & (chroma_stage2_kind == KIND_TOP);

  always_ff @(posedge clk) begin
    if (chroma_take_pair) begin
      pair_chroma[chroma_stage2_tag[1:0]] <= chroma_sample;
    end
  end

  ccp_clock_gate u_top_gate (
    .clk        (clk),
    .enable     (chroma_take_top | core_reset),
    .test_enable(scan_en),
    .gated_clk  (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_word <= chroma_word;
    top_previous <= top_word;
  end

  // a reference group is the row from x on, taken from the last word and the one before
  assign top_low = top_from_previous ? top_previous : top_word;
  assign top_pair = {top_word, top_low};
  assign ref_top_data = top_pair[40*fetch.x[3:2] +: 160];

  // reference writes

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ref_top_we <= 1'b0;
      ref_left_we <= 1'b0;
    end else begin
      ref_top_we <= chroma_take_top & chroma_stage2_top_write;
      ref_left_we <= chroma_stage2_valid & (chroma_stage2_kind == KIND_LEFT);
    end
  end

  always_ff @(posedge clk) begin
    ref_top_group <= chroma_stage2_top_group;
    ref_left_row <= chroma_stage2_tag;
    ref_left_data <= chroma_sample;
  end

  // pair and fetch progress
  logic       fetch_done_sent;
  logic       pairs_sent;
  logic [3:0] luma_pair_done_next;
  logic [3:0] chroma_pair_done_next;
  logic       pairs_complete;
  logic       pipeline_empty;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      luma_pair_done_next[k] = luma_pair_done[k] | (average_ready & (average_pair == k));
      chroma_pair_done_next[k] = chroma_pair_done[k] | (chroma_take_pair & (chroma_stage2_tag[1:0] == k));
    end
  end

  assign pairs_complete = (&luma_pair_done_next) & (&chroma_pair_done_next);
  assign pipeline_empty = ~(luma_stage1_take0 | luma_stage1_take1 | luma_stage2_take0 | luma_stage2_take1 | average_ready | chroma_stage1_valid | chroma_stage2_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      decode_pending <= 1'b0;
      fetch_done <= 1'b0;
      fetch_done_sent <= 1'b0;
      pairs_valid <= 1'b0;
      pairs_sent <= 1'b0;
      pairs_none <= 1'b0;
      luma_first_got <= '0;
      luma_second_got <= '0;
      luma_pair_done <= '0;
      chroma_pair_done <= '0;
    end else if (accept) begin
      busy <= 1'b1;
      decode_pending <= 1'b1;
      fetch_done <= 1'b0;
      fetch_done_sent <= 1'b0;
      pairs_sent <= 1'b0;
      luma_first_got <= '0;
      luma_second_got <= '0;
      luma_pair_done <= '0;
      chroma_pair_done <= '0;
    end else begin
      decode_pending <= 1'b0;
      if (decode_pending) begin
        pairs_none <= select_none;
      end
      for (int k = 0; k < 4; k++) begin
        if (luma_stage2_take0 & (luma_stage2_pair == k)) begin
          luma_first_got[k] <= 1'b1;
        end
        if (luma_stage2_take1 & (luma_stage2_pair == k)) begin
          luma_second_got[k] <= 1'b1;
        end
      end
      luma_pair_done <= luma_pair_done_next;
      chroma_pair_done <= chroma_pair_done_next;
      fetch_done <= busy & ~decode_pending & ~chroma_start & luma_finished & chroma_finished & ~fetch_done_sent;
      if (busy & ~decode_pending & ~chroma_start & luma_finished & chroma_finished) begin
        fetch_done_sent <= 1'b1;
      end
      if (pairs_valid & pairs_ready) begin
        pairs_valid <= 1'b0;
        pairs_sent <= 1'b1;
      end else if (decode_pending & select_none) begin
        pairs_valid <= 1'b1;
      end else if (busy & ~decode_pending & ~pairs_none & ~pairs_sent & pairs_complete) begin
        pairs_valid <= 1'b1;
      end
      if (fetch_done_sent & pipeline_empty & pairs_sent) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
