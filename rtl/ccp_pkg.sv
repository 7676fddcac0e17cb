// Shared types of the chroma predictor
package ccp_pkg;

  typedef logic [9:0] sample_t;

  // start settings held by every pipeline beat
  typedef struct packed {
    logic       comp;
    logic [1:0] mode;
    logic       avail_top;
    logic       avail_left;
    logic       fusion_en;
    logic       ipf_en;
    logic       narrow;
    logic       ref_slot;
  } pass_info_t;

  // one start as the neighbor unit fetches it
  typedef struct packed {
    logic       comp;
    logic [1:0] mode;
    logic       avail_top;
    logic       avail_left;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [11:0] x;
    logic [5:0] y;
    logic       ref_slot;
  } fetch_t;

  // luma word into the lane array
  typedef struct packed {
    pass_info_t info;
    logic       pass_start;
    logic [1:0] row_phase;
    logic       half;
    logic       seg_first;
    logic [2:0] beat;
    logic [5:0] row;
    logic       last;
  } lane_tag_t;

  // chroma beat behind the downsampler
  typedef struct packed {
    pass_info_t info;
    logic [2:0] beat;
    logic [5:0] row;
    logic       last;
  } beat_tag_t;

  localparam logic [1:0] MODE_LT = 2'd0;
  localparam logic [1:0] MODE_L  = 2'd1;
  localparam logic [1:0] MODE_T  = 2'd2;

  localparam logic [1:0] OP_NOP     = 2'b00;
  localparam logic [1:0] OP_START   = 2'b01;
  localparam logic [1:0] OP_CTU_END = 2'b10;

  // bank numbers
  localparam int BANK_CTU_LUMA  = 0;
  localparam int BANK_CTU_CB    = 4;
  localparam int BANK_CTU_CR    = 5;
  localparam int BANK_LINE_LUMA = 6;
  localparam int BANK_LINE_CB   = 8;
  localparam int BANK_LINE_CR   = 9;
  localparam int BANKS          = 10;

endpackage
