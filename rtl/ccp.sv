// Meissa-CCP: TSCPM chroma predictor with fusion and intra prediction filter
module ccp
  import ccp_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  output logic         cmd_ready,

  input  logic         rec_luma_valid,
  input  logic [159:0] rec_luma_data,
  input  logic [15:0]  rec_luma_mask,
  input  logic [6:0]   rec_luma_row,
  input  logic [8:0]   rec_luma_col,
  output logic         rec_luma_ready,

  input  logic         rec_chroma_valid,
  input  logic [79:0]  rec_chroma_data,
  input  logic [7:0]   rec_chroma_mask,
  input  logic         rec_chroma_comp,
  input  logic [5:0]   rec_chroma_row,
  input  logic [8:0]   rec_chroma_col,
  output logic         rec_chroma_ready,

  input  logic         conv_valid,
  input  logic [79:0]  conv_data,
  output logic         conv_ready,

  output logic         pred_valid,
  output logic [79:0]  pred_data,
  output logic         pred_comp,
  output logic         pred_last,
  input  logic         pred_ready,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // resets
  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic reg_rst_n_in_core;
  logic core_rst_n_in_reg;
  logic core_reset;
  logic reg_reset;
  logic cfg_rx_reset;
  logic status_rx_reset;

  ccp_sync u_sync_core_reset (
    .clk(clk),
    .d  (rst_n),
    .q  (core_rst_n_sync)
  );

  ccp_sync u_sync_reg_reset (
    .clk(reg_clk),
    .d  (reg_rst_n),
    .q  (reg_rst_n_sync)
  );

  ccp_sync u_sync_reg_reset_core (
    .clk(clk),
    .d  (reg_rst_n),
    .q  (reg_rst_n_in_core)
  );

  ccp_sync u_sync_core_reset_reg (
    .clk(reg_clk),
    .d  (rst_n),
    .q  (core_rst_n_in_reg)
  );

  assign core_reset      = ~core_rst_n_sync;
  assign reg_reset       = ~reg_rst_n_sync;
  assign cfg_rx_reset    = ~reg_rst_n_in_core;
  assign status_rx_reset = ~core_rst_n_in_reg;

  // register port
  logic        cfg_fusion_en;
  logic        cfg_ipf_en;
  logic [13:0] cfg_pic_width;
  logic [15:0] status_components;
  logic        status_width_error;
  logic        status_reserved_cmd;

  ccp_regs u_regs (
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .status_rx_reset    (status_rx_reset),
    .clk                (clk),
    .core_reset         (core_reset),
    .cfg_rx_reset       (cfg_rx_reset),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .cfg_fusion_en      (cfg_fusion_en),
    .cfg_ipf_en         (cfg_ipf_en),
    .cfg_pic_width      (cfg_pic_width),
    .status_components  (status_components),
    .status_width_error (status_width_error),
    .status_reserved_cmd(status_reserved_cmd)
  );

  // banks
  logic [BANKS-1:0]            bank_enable;
  logic [BANKS-1:0]            bank_write;
  logic [BANKS-1:0][7:0]       bank_address;
  logic [BANKS-1:0][159:0]     bank_write_data;
  logic [BANKS-1:0][159:0]     bank_read_data;

  ccp_sram_bank u_bank_ctu_luma0 (
    .clk(clk), .reset(core_reset), .scan_en(scan_en),
    .enable(bank_enable[0]), .write(bank_write[0]), .address(bank_address[0]),
    .write_data(bank_write_data[0]), .read_data(bank_read_data[0])
  );

  ccp_sram_bank u_bank_ctu_luma1 (
    .clk(clk), .reset(core_reset), .scan_en(scan_en),
    .enable(bank_enable[1]), .write(bank_write[1]), .address(bank_address[1]),
    .write_data(bank_write_data[1]), .read_data(bank_read_data[1])
  );

  ccp_sram_bank u_bank_ctu_luma2 (
    .clk(clk), .reset(core_reset), .scan_en(scan_en),
    .enable(bank_enable[2]), .write(bank_write[2]), .address(bank_address[2]),
    .write_data(bank_write_data[2]), .read_data(bank_read_data[2])
  );

  ccp_sram_bank u_bank_ctu_luma3 (
    .clk(clk), .reset(core_reset), .scan_en(scan_en),
    .enable(bank_enable[3]), .write(bank_write[3]), .address(bank_address[3]),
    .write_data(bank_write_data[3]), .read_data(bank_read_data[3])
  );

  ccp_sram_bank u_bank_ctu_cb (
    .clk(clk), .reset(core_reset), .scan_en(scan_en),
    .enable(bank_enable[4]), .write(bank_write[4]), .address(bank_address[4]),
    .write_data(bank_write_data[4]), .read_data(bank_read_data[4])
  );

  ccp_sram_bank u_bank_ctu_cr (
    .clk(clk), .reset(core_reset), .scan_en(scan_en),
    .enable(bank_enable[5]), .write(bank_write[5]), .address(bank_address[5]),
    .write_data(bank_write_data[5]), .read_data(bank_read_data[5])
  );

  ccp_sram_bank u_bank_line_luma0 (
    .clk(clk), .reset(core_reset), .scan_en(scan_en),
    .enable(bank_enable[6]), .write(bank_write[6]), .address(bank_address[6]),
    .write_data(bank_write_data[6]), .read_data(bank_read_data[6])
  );

  ccp_sram_bank u_bank_line_luma1 (
    .clk(clk), .reset(core_reset), .scan_en(scan_en),
    .enable(bank_enable[7]), .write(bank_write[7]), .address(bank_address[7]),
    .write_data(bank_write_data[7]), .read_data(bank_read_data[7])
  );

  ccp_sram_bank u_bank_line_cb (
    .clk(clk), .reset(core_reset), .scan_en(scan_en),
    .enable(bank_enable[8]), .write(bank_write[8]), .address(bank_address[8]),
    .write_data(bank_write_data[8]), .read_data(bank_read_data[8])
  );

  ccp_sram_bank u_bank_line_cr (
    .clk(clk), .reset(core_reset), .scan_en(scan_en),
    .enable(bank_enable[9]), .write(bank_write[9]), .address(bank_address[9]),
    .write_data(bank_write_data[9]), .read_data(bank_read_data[9])
  );

  // write-back
  logic [7:0]              wb_luma_accepted;
  logic [7:0]              wb_luma_stored;
  logic [7:0]              wb_luma_head_index;
  logic [7:0]              wb_chroma_accepted;
  logic [7:0]              wb_chroma_stored;
  logic [7:0]              wb_chroma_head_index;
  logic                    wb_luma_head_valid;
  logic [6:0]              wb_luma_head_row;
  logic [8:0]              wb_luma_head_col;
  logic                    wb_chroma_head_valid;
  logic                    wb_chroma_head_comp;
  logic [5:0]              wb_chroma_head_row;
  logic [8:0]              wb_chroma_head_col;
  logic                    wb_luma_hold;
  logic                    wb_chroma_hold;
  logic [7:0]              wb_luma_stored_all;
  logic [7:0]              wb_chroma_stored_all;
  logic                    wb_luma_end_hold;
  logic                    wb_chroma_end_hold;
  logic                    wb_luma_aside_end_hold;
  logic                    wb_chroma_aside_end_hold;
  logic                    wb_luma_step_aside;
  logic                    wb_luma_aside;
  logic [5:0]              wb_luma_aside_ctu;
  logic                    wb_luma_far;
  logic                    wb_chroma_step_aside;
  logic                    wb_chroma_aside;
  logic [5:0]              wb_chroma_aside_ctu;
  logic                    wb_chroma_far;
  logic                    copy_valid;
  logic [5:0]              copy_ctu;
  logic                    copy_ready;
  logic [BANKS-1:0]        wb_req;
  logic [BANKS-1:0]        wb_we;
  logic [BANKS-1:0][7:0]   wb_addr;
  logic [BANKS-1:0][159:0] wb_wdata;
  logic [BANKS-1:0]        wb_gnt;
  logic                    store_luma_read;
  logic                    store_luma_set;
  logic [5:0]              store_luma_pair;
  logic [1:0][9:0]         store_luma_data;
  logic [3:0]              merge_luma_select;
  logic [159:0]            merge_luma_word;
  logic [1:0]              merge_chroma_select;
  logic [159:0]            merge_chroma_word;
  logic [3:0]              copy_select;
  logic [159:0]            copy_word;
  logic                    store_chroma_read;
  logic                    store_chroma_comp;
  logic                    store_chroma_set;
  logic [5:0]              store_chroma_row;
  logic [9:0]              store_chroma_data;

  ccp_writeback u_writeback (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .rec_luma_valid      (rec_luma_valid),
    .rec_luma_data       (rec_luma_data),
    .rec_luma_mask       (rec_luma_mask),
    .rec_luma_row        (rec_luma_row),
    .rec_luma_col        (rec_luma_col),
    .rec_luma_ready      (rec_luma_ready),
    .rec_chroma_valid    (rec_chroma_valid),
    .rec_chroma_data     (rec_chroma_data),
    .rec_chroma_mask     (rec_chroma_mask),
    .rec_chroma_comp     (rec_chroma_comp),
    .rec_chroma_row      (rec_chroma_row),
    .rec_chroma_col      (rec_chroma_col),
    .rec_chroma_ready    (rec_chroma_ready),
    .luma_accepted       (wb_luma_accepted),
    .luma_stored         (wb_luma_stored),
    .luma_head_index     (wb_luma_head_index),
    .chroma_accepted     (wb_chroma_accepted),
    .chroma_stored       (wb_chroma_stored),
    .chroma_head_index   (wb_chroma_head_index),
    .luma_head_valid     (wb_luma_head_valid),
    .luma_head_row       (wb_luma_head_row),
    .luma_head_col       (wb_luma_head_col),
    .chroma_head_valid   (wb_chroma_head_valid),
    .chroma_head_comp    (wb_chroma_head_comp),
    .chroma_head_row     (wb_chroma_head_row),
    .chroma_head_col     (wb_chroma_head_col),
    .luma_hold           (wb_luma_hold),
    .chroma_hold         (wb_chroma_hold),
    .luma_stored_all     (wb_luma_stored_all),
    .chroma_stored_all   (wb_chroma_stored_all),
    .luma_end_hold       (wb_luma_end_hold),
    .chroma_end_hold     (wb_chroma_end_hold),
    .luma_aside_end_hold (wb_luma_aside_end_hold),
    .chroma_aside_end_hold(wb_chroma_aside_end_hold),
    .luma_step_aside     (wb_luma_step_aside),
    .luma_aside          (wb_luma_aside),
    .luma_aside_ctu      (wb_luma_aside_ctu),
    .luma_far            (wb_luma_far),
    .chroma_step_aside   (wb_chroma_step_aside),
    .chroma_aside        (wb_chroma_aside),
    .chroma_aside_ctu    (wb_chroma_aside_ctu),
    .chroma_far          (wb_chroma_far),
    .copy_valid          (copy_valid),
    .copy_ctu            (copy_ctu),
    .copy_ready          (copy_ready),
    .bank_req            (wb_req),
    .bank_we             (wb_we),
    .bank_addr           (wb_addr),
    .bank_wdata          (wb_wdata),
    .bank_gnt            (wb_gnt),
    .merge_luma_select   (merge_luma_select),
    .merge_luma_word     (merge_luma_word),
    .merge_chroma_select (merge_chroma_select),
    .merge_chroma_word   (merge_chroma_word),
    .copy_select         (copy_select),
    .copy_word           (copy_word),
    .store_luma_read     (store_luma_read),
    .store_luma_set      (store_luma_set),
    .store_luma_pair     (store_luma_pair),
    .store_luma_data     (store_luma_data),
    .store_chroma_read   (store_chroma_read),
    .store_chroma_comp   (store_chroma_comp),
    .store_chroma_set    (store_chroma_set),
    .store_chroma_row    (store_chroma_row),
    .store_chroma_data   (store_chroma_data)
  );

  // neighbor unit
  logic                    fetch_valid;
  fetch_t                  fetch_info;
  logic                    fetch_ready;
  logic                    fetch_done;
  logic [BANKS-1:0]        nb_req;
  logic [BANKS-1:0][7:0]   nb_addr;
  logic [BANKS-1:0]        nb_gnt;
  logic [1:0][5:0][15:0]   nb_luma_select;
  logic [1:0][9:0]         nb_luma_read;
  logic [3:0]              nb_chroma_select;
  logic [159:0]            nb_chroma_word;
  logic                    pairs_valid;
  logic [3:0][9:0]         pair_luma;
  logic [3:0][9:0]         pair_chroma;
  logic                    pairs_none;
  logic                    pairs_ready;
  logic                    ref_slot;
  logic                    ref_top_we;
  logic [1:0]              ref_top_group;
  logic [159:0]            ref_top_data;
  logic                    ref_left_we;
  logic [5:0]              ref_left_row;
  logic [9:0]              ref_left_data;

  ccp_neighbor u_neighbor (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .fetch_valid      (fetch_valid),
    .fetch_info       (fetch_info),
    .fetch_ready      (fetch_ready),
    .fetch_done       (fetch_done),
    .bank_req         (nb_req),
    .bank_addr        (nb_addr),
    .bank_gnt         (nb_gnt),
    .luma_select0     (nb_luma_select[0]),
    .luma_select1     (nb_luma_select[1]),
    .luma_read0       (nb_luma_read[0]),
    .luma_read1       (nb_luma_read[1]),
    .chroma_bank_select(nb_chroma_select),
    .chroma_read_word (nb_chroma_word),
    .store_luma_read  (store_luma_read),
    .store_luma_set   (store_luma_set),
    .store_luma_pair  (store_luma_pair),
    .store_luma_data  (store_luma_data),
    .store_chroma_read(store_chroma_read),
    .store_chroma_comp(store_chroma_comp),
    .store_chroma_set (store_chroma_set),
    .store_chroma_row (store_chroma_row),
    .store_chroma_data(store_chroma_data),
    .pairs_valid      (pairs_valid),
    .pair_luma        (pair_luma),
    .pair_chroma      (pair_chroma),
    .pairs_none       (pairs_none),
    .pairs_ready      (pairs_ready),
    .ref_slot         (ref_slot),
    .ref_top_we       (ref_top_we),
    .ref_top_group    (ref_top_group),
    .ref_top_data     (ref_top_data),
    .ref_left_we      (ref_left_we),
    .ref_left_row     (ref_left_row),
    .ref_left_data    (ref_left_data)
  );

  // block sequencer
  logic       lane_valid;
  logic [159:0] lane_word;
  lane_tag_t  lane_tag;
  logic       lane_ready;
  logic       pass_done;
  logic [3:0] lane_bank_select;
  logic [159:0] lane_read_word;

  ccp_seq u_seq (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_data           (cmd_data),
    .cmd_ready          (cmd_ready),
    .cfg_fusion_en      (cfg_fusion_en),
    .cfg_ipf_en         (cfg_ipf_en),
    .cfg_pic_width      (cfg_pic_width),
    .status_components  (status_components),
    .status_width_error (status_width_error),
    .status_reserved_cmd(status_reserved_cmd),
    .wb_luma_accepted   (wb_luma_accepted),
    .wb_luma_stored     (wb_luma_stored),
    .wb_luma_head_index (wb_luma_head_index),
    .wb_chroma_accepted (wb_chroma_accepted),
    .wb_chroma_stored   (wb_chroma_stored),
    .wb_chroma_head_index(wb_chroma_head_index),
    .wb_luma_head_valid (wb_luma_head_valid),
    .wb_luma_head_row   (wb_luma_head_row),
    .wb_luma_head_col   (wb_luma_head_col),
    .wb_chroma_head_valid(wb_chroma_head_valid),
    .wb_chroma_head_comp(wb_chroma_head_comp),
    .wb_chroma_head_row (wb_chroma_head_row),
    .wb_chroma_head_col (wb_chroma_head_col),
    .wb_luma_stored_all (wb_luma_stored_all),
    .wb_chroma_stored_all(wb_chroma_stored_all),
    .wb_luma_step_aside (wb_luma_step_aside),
    .wb_luma_aside      (wb_luma_aside),
    .wb_luma_aside_ctu  (wb_luma_aside_ctu),
    .wb_luma_far        (wb_luma_far),
    .wb_chroma_step_aside(wb_chroma_step_aside),
    .wb_chroma_aside    (wb_chroma_aside),
    .wb_chroma_aside_ctu(wb_chroma_aside_ctu),
    .wb_chroma_far      (wb_chroma_far),
    .wb_luma_hold       (wb_luma_hold),
    .wb_chroma_hold     (wb_chroma_hold),
    .wb_luma_end_hold   (wb_luma_end_hold),
    .wb_chroma_end_hold (wb_chroma_end_hold),
    .wb_luma_aside_end_hold(wb_luma_aside_end_hold),
    .wb_chroma_aside_end_hold(wb_chroma_aside_end_hold),
    .copy_valid         (copy_valid),
    .copy_ctu           (copy_ctu),
    .copy_ready         (copy_ready),
    .fetch_valid        (fetch_valid),
    .fetch_info         (fetch_info),
    .fetch_ready        (fetch_ready),
    .fetch_done         (fetch_done),
    .pass_done          (pass_done),
    .lane_valid         (lane_valid),
    .lane_word          (lane_word),
    .lane_tag           (lane_tag),
    .lane_ready         (lane_ready),
    .nb_req             (nb_req),
    .nb_addr            (nb_addr),
    .nb_gnt             (nb_gnt),
    .wb_req             (wb_req),
    .wb_we              (wb_we),
    .wb_addr            (wb_addr),
    .wb_wdata           (wb_wdata),
    .wb_gnt             (wb_gnt),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .lane_bank_select   (lane_bank_select),
    .lane_read_word     (lane_read_word)
  );

  // Read buses through the macro channels. Each stage stands in the channel that faces the pins
  // of its banks, named a to d from west to east, so that one bus per reader and channel leaves
  // the macro field. Buses to the lanes and the line banks pass from channel to channel toward
  // their reader. The neighbor unit and the write-back stand in the spine, so each channel sends
  // them its own part and the reader ORs the parts, which keeps those buses from running past
  // the reader and back. A chroma bank's 256x32 macro faces another channel than its 256x128
  // macro, so the chroma stages are split into a 128-bit and a 32-bit slice.
  logic [159:0] lane_channel_c;
  logic [31:0]  nb_chroma_channel_a;
  logic [31:0]  nb_chroma_channel_c;
  logic [159:0] merge_luma_channel_c;
  logic [159:0] merge_luma_channel_d;
  logic [159:0] copy_channel_d;

  // lanes
  ccp_channel_mux #(.WIDTH(160), .INPUTS(2)) u_lane_mux_c (
    .select  (lane_bank_select[1:0]),
    .data    ({bank_read_data[1], bank_read_data[0]}),
    .incoming('0),
    .outgoing(lane_channel_c)
  );

  ccp_channel_mux #(.WIDTH(160), .INPUTS(2)) u_lane_mux_d (
    .select  (lane_bank_select[3:2]),
    .data    ({bank_read_data[3], bank_read_data[2]}),
    .incoming(lane_channel_c),
    .outgoing(lane_read_word)
  );

  // neighbor luma samples, two a cycle
  for (genvar k = 0; k < 2; k++) begin : g_neighbor_luma
    logic [9:0] channel_a;
    logic [9:0] channel_c;
    logic [9:0] channel_d;

    ccp_channel_pick #(.INPUTS(2)) u_neighbor_luma_a (
      .select(nb_luma_select[k][5:4]),
      .data  ({bank_read_data[7], bank_read_data[6]}),
      .sample(channel_a)
    );

    ccp_channel_pick #(.INPUTS(2)) u_neighbor_luma_c (
      .select(nb_luma_select[k][1:0]),
      .data  ({bank_read_data[1], bank_read_data[0]}),
      .sample(channel_c)
    );

    ccp_channel_pick #(.INPUTS(2)) u_neighbor_luma_d (
      .select(nb_luma_select[k][3:2]),
      .data  ({bank_read_data[3], bank_read_data[2]}),
      .sample(channel_d)
    );

    assign nb_luma_read[k] = channel_a | channel_c | channel_d;
  end

  // neighbor chroma words, selects in the order ctu_cb, ctu_cr, line_cb, line_cr
  ccp_channel_mux #(.WIDTH(32), .INPUTS(2)) u_neighbor_chroma_a (
    .select  (nb_chroma_select[3:2]),
    .data    ({bank_read_data[9][159:128], bank_read_data[8][159:128]}),
    .incoming('0),
    .outgoing(nb_chroma_channel_a)
  );

  ccp_channel_mux #(.WIDTH(128), .INPUTS(4)) u_neighbor_chroma_b (
    .select  (nb_chroma_select),
    .data    ({bank_read_data[9][127:0], bank_read_data[8][127:0], bank_read_data[5][127:0], bank_read_data[4][127:0]}),
    .incoming('0),
    .outgoing(nb_chroma_word[127:0])
  );

  ccp_channel_mux #(.WIDTH(32), .INPUTS(2)) u_neighbor_chroma_c (
    .select  (nb_chroma_select[1:0]),
    .data    ({bank_read_data[5][159:128], bank_read_data[4][159:128]}),
    .incoming('0),
    .outgoing(nb_chroma_channel_c)
  );

  assign nb_chroma_word[159:128] = nb_chroma_channel_a | nb_chroma_channel_c;

  // write-back merge reads
  ccp_channel_mux #(.WIDTH(160), .INPUTS(2)) u_merge_luma_c (
    .select  (merge_luma_select[1:0]),
    .data    ({bank_read_data[1], bank_read_data[0]}),
    .incoming('0),
    .outgoing(merge_luma_channel_c)
  );

  ccp_channel_mux #(.WIDTH(160), .INPUTS(2)) u_merge_luma_d (
    .select  (merge_luma_select[3:2]),
    .data    ({bank_read_data[3], bank_read_data[2]}),
    .incoming('0),
    .outgoing(merge_luma_channel_d)
  );

  assign merge_luma_word = merge_luma_channel_c | merge_luma_channel_d;

  ccp_channel_mux #(.WIDTH(128), .INPUTS(2)) u_merge_chroma_b (
    .select  (merge_chroma_select),
    .data    ({bank_read_data[5][127:0], bank_read_data[4][127:0]}),
    .incoming('0),
    .outgoing(merge_chroma_word[127:0])
  );

  ccp_channel_mux #(.WIDTH(32), .INPUTS(2)) u_merge_chroma_c (
    .select  (merge_chroma_select),
    .data    ({bank_read_data[5][159:128], bank_read_data[4][159:128]}),
    .incoming('0),
    .outgoing(merge_chroma_word[159:128])
  );

  // line-buffer copy, carried west from ctu_luma2 and ctu_luma3, then ctu_cb and ctu_cr
  ccp_channel_mux #(.WIDTH(160), .INPUTS(2)) u_line_copy_d (
    .select  (copy_select[1:0]),
    .data    ({bank_read_data[3], bank_read_data[2]}),
    .incoming('0),
    .outgoing(copy_channel_d)
  );

  ccp_channel_mux #(.WIDTH(32), .INPUTS(2)) u_line_copy_c (
    .select  (copy_select[3:2]),
    .data    ({bank_read_data[5][159:128], bank_read_data[4][159:128]}),
    .incoming(copy_channel_d[159:128]),
    .outgoing(copy_word[159:128])
  );

  ccp_channel_mux #(.WIDTH(128), .INPUTS(2)) u_line_copy_b (
    .select  (copy_select[3:2]),
    .data    ({bank_read_data[5][127:0], bank_read_data[4][127:0]}),
    .incoming(copy_channel_d[127:0]),
    .outgoing(copy_word[127:0])
  );

  // parameter unit
  logic        param_valid;
  logic [18:0] param_slope;
  logic [4:0]  param_shift;
  logic [21:0] param_offset;
  logic        param_ready;

  ccp_param u_param (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .pairs_valid (pairs_valid),
    .pair_luma   (pair_luma),
    .pair_chroma (pair_chroma),
    .pairs_none  (pairs_none),
    .pairs_ready (pairs_ready),
    .param_valid (param_valid),
    .param_slope (param_slope),
    .param_shift (param_shift),
    .param_offset(param_offset),
    .param_ready (param_ready)
  );

  // lane pipeline, all on one advance enable
  logic            advance;
  logic            output_full;
  logic            conv_stall;
  logic            ds_valid;
  logic [15:0][9:0] ds_samples;
  lane_tag_t       ds_tag;
  logic            fu_valid;
  logic [7:0][9:0] fu_samples;
  beat_tag_t       fu_tag;
  logic            ipf_valid;
  logic [7:0][9:0] ipf_samples;
  beat_tag_t       ipf_tag;
  logic            out_valid;
  logic [79:0]     out_data;
  logic            out_comp;
  logic            out_last;

  assign advance = ~output_full & ~conv_stall;

  ccp_lane_array #(
    .LANES(LANES)
  ) u_lane_array (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .advance     (advance),
    .param_valid (param_valid),
    .param_slope (param_slope),
    .param_shift (param_shift),
    .param_offset(param_offset),
    .param_ready (param_ready),
    .lane_valid  (lane_valid),
    .lane_word   (lane_word),
    .lane_tag    (lane_tag),
    .lane_ready  (lane_ready),
    .ds_valid    (ds_valid),
    .ds_samples  (ds_samples),
    .ds_tag      (ds_tag)
  );

  ccp_downsample u_downsample (
    .clk       (clk),
    .core_reset(core_reset),
    .scan_en   (scan_en),
    .advance   (advance),
    .ds_valid  (ds_valid),
    .ds_samples(ds_samples),
    .ds_tag    (ds_tag),
    .fu_valid  (fu_valid),
    .fu_samples(fu_samples),
    .fu_tag    (fu_tag)
  );

  ccp_fusion u_fusion (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .advance    (advance),
    .conv_valid (conv_valid),
    .conv_data  (conv_data),
    .conv_ready (conv_ready),
    .conv_stall (conv_stall),
    .fu_valid   (fu_valid),
    .fu_samples (fu_samples),
    .fu_tag     (fu_tag),
    .ipf_valid  (ipf_valid),
    .ipf_samples(ipf_samples),
    .ipf_tag    (ipf_tag)
  );

  ccp_ipf u_ipf (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .advance      (advance),
    .ref_slot     (ref_slot),
    .ref_top_we   (ref_top_we),
    .ref_top_group(ref_top_group),
    .ref_top_data (ref_top_data),
    .ref_left_we  (ref_left_we),
    .ref_left_row (ref_left_row),
    .ref_left_data(ref_left_data),
    .ipf_valid    (ipf_valid),
    .ipf_samples  (ipf_samples),
    .ipf_tag      (ipf_tag),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_comp     (out_comp),
    .out_last     (out_last)
  );

  ccp_output u_output (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .advance    (advance),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_comp   (out_comp),
    .out_last   (out_last),
    .output_full(output_full),
    .pass_done  (pass_done),
    .pred_valid (pred_valid),
    .pred_data  (pred_data),
    .pred_comp  (pred_comp),
    .pred_last  (pred_last),
    .pred_ready (pred_ready)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
