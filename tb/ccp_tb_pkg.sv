// Decoder-side items, random source and sample textures of the testbench
package ccp_tb_pkg;
  import ccp_model_pkg::*;

  function automatic int unsigned mix(int unsigned a, int unsigned b);
    int unsigned h;

    h = a * 32'h9E3779B1 ^ b;
    h ^= h >> 16;
    h *= 32'h85EBCA6B;
    h ^= h >> 13;
    h *= 32'hC2B2AE35;
    h ^= h >> 16;
    return h;
  endfunction

  // Own generator, so that a run does not depend on the simulator's seeding
  class tb_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E3779B97F4A7C15 ^ (64'(unsigned'(seed)) * 64'hBF58476D1CE4E5B9);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Sample values of one block, by position inside it
  class tb_texture;
    int style;
    int base;
    int gx;
    int gy;
    int low;
    int high;
    int noise;
    int unsigned seed;

    // style -1 is any, -2 any that gives the linear model a slope
    function new(tb_random rng, int style_choice);
      int lively [4] = '{0, 2, 3, 5};

      if (style_choice >= 0)
        style = style_choice;
      else if (style_choice == -2)
        style = lively[rng.range(0, 3)];
      else
        style = rng.range(0, 5);
      base = rng.range(0, 1023);
      gx = rng.range(-8, 8);
      gy = rng.range(-8, 8);
      low = rng.range(0, 500);
      high = rng.range(520, 1023);
      noise = rng.range(0, 40);
      seed = rng.next();
      // gradients stay inside the sample range over a whole CTU
      if (style == 2 || style == 5) begin
        base = rng.range(300, 700);
        gx = gx + ((gx >= 0) ? 4 : -4);
        gy = gy + ((gy >= 0) ? 4 : -4);
      end
    endfunction

    function int value(int u, int v);
      int h;

      h = int'(mix(seed, unsigned'(u * 1031 + v * 7919)) % 1024);
      case (style)
        0: return h;
        1: return base;
        2, 5: return clip10(base + (gx * u + gy * v) / 8 + h % (noise + 1) - noise / 2);
        3: return (((u / 3) + (v / 5)) % 2) ? high : low;
        default: return (h % 2) ? 1023 : 0;
      endcase
    endfunction
  endclass

  // Conventional prediction: a slowly moving level with a little detail
  class tb_conv extends ccp_conv_source;
    int unsigned seed;

    virtual function logic [79:0] beat(int index);
      logic [79:0] result;
      int level;
      int sample;

      level = int'(mix(seed, unsigned'(index / 16)) % 1024);
      for (int s = 0; s < 8; s++) begin
        sample = clip10(level + int'(mix(seed + 1, unsigned'(index * 8 + s)) % 64) - 32);
        result[10 * s +: 10] = 10'(sample);
      end
      return result;
    endfunction
  endclass

  // One start as the decoder model issues it
  class tb_block;
    int number;
    int component;
    int mode_field;
    bit top;
    bit left;
    int width;
    int height;
    int x;
    int y;
    int ctu_row;
    bit recon;
    bit count_only;
    int pair;
    int done_mark;
    ccp_start expected;
    logic [79:0] received [$];
    int accept_cycle;
    int first_cycle;
    int row0_last_cycle;
    int last_cycle;
    int mismatches;

    function int beats();
      return width * height / 8;
    endfunction

    function string describe();
      return $sformatf("block %0d (%s %0dx%0d at x=%0d y=%0d CTU row %0d, mode %0d, T%0d L%0d)", number,
                       component ? "Cr" : "Cb", width, height, x, y, ctu_row, mode_field, top, left);
    endfunction
  endclass

  // A write-back beat; a beat with a source block is the reconstruction of one of its output beats
  class tb_beat;
    int component;
    int row;
    int col;
    logic [15:0] mask;
    logic [159:0] data;
    int waits [$];
    int mark;
    tb_block source;
    int source_beat;
    int half;
    int delay;
    int met_cycle = -1;
    bit accepted;
  endclass

  class tb_command;
    logic [63:0] data;
    tb_block block;
    int waits [$];
    int mark;
    bit floating;
    int delay;
    int met_cycle;
    bit accepted;
  endclass

  class tb_expect;
    tb_block block;
    int index;
    logic [79:0] data;
    bit component;
    bit last;
  endclass

  // The decoder: port queues in decoding order, the marks that order them, and the block generator
  class tb_decoder;
    tb_beat luma_queue [$];
    tb_beat chroma_queue [$];
    tb_command command_queue [$];
    tb_command floating_queue [$];
    tb_beat luma_current;
    tb_beat chroma_current;
    tb_command command_current;
    bit luma_busy = 0;
    bit chroma_busy = 0;
    bit command_busy = 0;
    int mark_done [int];
    int next_mark = 0;
    int gen_row = 0;
    int block_count = 0;
    int last_start_mark = 0;
    int last_ctu_end_mark = 0;
    int gen_pattern = 0;
    bit gen_random_pattern = 0;
    bit gen_junk = 0;
    int gen_drop_pct = 0;
    bit gen_recon = 1;
    int gen_command_delay = 0;
    bit gen_cr_after_cb_done = 0;
    bit gen_skip_luma = 0;
    bit gen_count_only = 0;
    int gen_style = -1;
    bit gen_bottom_wait = 1;
    bit gen_line_wait = 1;
    bit gen_cr_start = 1;
    int cb_mark [int];
    int cr_mark [int];
    bit luma_decoded [int];
    int ctu_end_mark [int];
    tb_block blocks [$];
    tb_random rng;
    int seed;

    function new(int run_seed);
      seed = run_seed;
      rng = new(run_seed);
    endfunction

    // marks
    function int new_mark();
      next_mark++;
      return next_mark;
    endfunction

    function bit waits_met(int waits [$]);
      foreach (waits[w])
        if (waits[w] != 0 && !mark_done.exists(waits[w]))
          return 0;
      return 1;
    endfunction

    function void add_wait(tb_command c, int mark);
      if (mark == 0 || mark_done.exists(mark))
        return;
      foreach (c.waits[w])
        if (c.waits[w] == mark)
          return;
      c.waits.push_back(mark);
    endfunction


    function bit idle();
      return luma_queue.size() == 0 && chroma_queue.size() == 0 && command_queue.size() == 0 &&
             floating_queue.size() == 0 && !luma_busy && !chroma_busy && !command_busy;
    endfunction


    // reconstruction: prediction plus a small residual, as the residual adder gives it
    function int residual(int component, int row, int column);
      return int'(mix(unsigned'(seed * 5 + component), unsigned'(row * 4096 + column)) % 15) - 7;
    endfunction

    function bit recon_ready(tb_beat b);
      if (b.source == null)
        return 1;
      return b.source.received.size() > b.source_beat;
    endfunction

    function void fill_recon(tb_beat b);
      tb_block s;
      logic [79:0] prediction;
      int per_row, row_index, segment, offset, value;

      if (b.source == null)
        return;
      s = b.source;
      prediction = s.received[b.source_beat];
      b.component = s.component;
      b.data = '0;
      if (s.width >= 8) begin
        per_row = s.width / 8;
        row_index = b.source_beat / per_row;
        segment = b.source_beat % per_row;
        b.row = s.y + row_index;
        b.col = s.x / 8 + segment;
        b.mask = 16'h00FF;
        for (int t = 0; t < 8; t++) begin
          value = clip10(int'(prediction[10 * t +: 10]) + residual(s.component, b.row, s.x + segment * 8 + t));
          b.data[10 * t +: 10] = 10'(value);
        end
      end else begin
        row_index = 2 * b.source_beat + b.half;
        offset = s.x % 8;
        b.row = s.y + row_index;
        b.col = s.x / 8;
        b.mask = (offset == 0) ? 16'h000F : 16'h00F0;
        for (int t = 0; t < 8; t++)
          b.data[10 * t +: 10] = 10'(mix(unsigned'(seed), unsigned'(b.row * 64 + t)) % 1024);
        for (int t = 0; t < 4; t++) begin
          value = clip10(int'(prediction[10 * (4 * b.half + t) +: 10]) + residual(s.component, b.row, s.x + t));
          b.data[10 * (offset + t) +: 10] = 10'(value);
        end
      end
    endfunction


    function bit beat_can_go(tb_beat b, int cycle);
      if (!waits_met(b.waits))
        return 0;
      if (b.met_cycle < 0)
        b.met_cycle = cycle;
      return cycle >= b.met_cycle + b.delay;
    endfunction

    function bit command_can_go(tb_command c, int cycle);
      if (!waits_met(c.waits))
        return 0;
      if (c.met_cycle < 0)
        c.met_cycle = cycle;
      return cycle >= c.met_cycle + c.delay;
    endfunction


    // generator: positions are chroma, x in the picture and y in the CTU of row gen_row
    function int pos_key(int row, int y, int x);
      return (row * 64 + y) * 4096 + x;
    endfunction

    function int chroma_mark_at(int component, int key);
      if (component == 0)
        return cb_mark.exists(key) ? cb_mark[key] : 0;
      return cr_mark.exists(key) ? cr_mark[key] : 0;
    endfunction

    function bit decoded(int row, int y, int x);
      int key;

      key = pos_key(row, y, x);
      return luma_decoded.exists(key) && cb_mark.exists(key) && cr_mark.exists(key);
    endfunction

    function bit top_decoded(int x, int y, int width);
      if (y == 0) begin
        if (gen_row == 0 || !ctu_end_mark.exists((gen_row - 1) * 64 + x / 64))
          return 0;
        for (int i = 0; i < width; i++)
          if (!decoded(gen_row - 1, 63, x + i))
            return 0;
        return 1;
      end
      for (int i = 0; i < width; i++)
        if (!decoded(gen_row, y - 1, x + i))
          return 0;
      return 1;
    endfunction

    function bit left_decoded(int x, int y, int height);
      if (x == 0)
        return 0;
      for (int j = 0; j < height; j++)
        if (!decoded(gen_row, y + j, x - 1))
          return 0;
      return 1;
    endfunction

    function int luma_tail_mark();
      tb_beat b;

      b = null;
      if (luma_queue.size() > 0)
        b = luma_queue[$];
      else if (luma_busy)
        b = luma_current;
      if (b == null || b.accepted)
        return 0;
      if (b.mark == 0)
        b.mark = new_mark();
      return b.mark;
    endfunction

    function int chroma_tail_mark();
      tb_beat b;

      b = null;
      if (chroma_queue.size() > 0)
        b = chroma_queue[$];
      else if (chroma_busy)
        b = chroma_current;
      if (b == null || b.accepted)
        return 0;
      if (b.mark == 0)
        b.mark = new_mark();
      return b.mark;
    endfunction

    function tb_beat add_beat(bit luma, int component, int row, int col, logic [15:0] mask,
                                        logic [159:0] data, int first_wait);
      tb_beat b;

      b = new();
      b.component = component;
      b.row = row;
      b.col = col;
      b.mask = mask;
      b.data = data;
      b.source = null;
      if (first_wait != 0)
        b.waits.push_back(first_wait);
      if (luma)
        luma_queue.push_back(b);
      else
        chroma_queue.push_back(b);
      return b;
    endfunction

    // one segment of one row, split as the write-back pattern asks
    function tb_beat emit_segment(bit luma, int component, int row, int col, logic [15:0] mask,
                                            logic [159:0] data, logic [159:0] junk, int pattern, int first_wait);
      logic [15:0] low_half;
      logic [15:0] split;
      tb_beat b;

      low_half = luma ? 16'h00FF : 16'h000F;
      case (pattern)
        1: begin
          b = null;
          if ((mask & low_half) != 0)
            b = add_beat(luma, component, row, col, mask & low_half, data, first_wait);
          if ((mask & ~low_half) != 0)
            b = add_beat(luma, component, row, col, mask & ~low_half, data, (b == null) ? first_wait : 0);
        end
        2: begin
          split = 16'(rng.next()) & mask;
          b = null;
          if (split != 0)
            b = add_beat(luma, component, row, col, split, data, first_wait);
          if ((mask & ~split) != 0)
            b = add_beat(luma, component, row, col, mask & ~split, data, (b == null) ? first_wait : 0);
        end
        3: begin
          b = add_beat(luma, component, row, col, mask, junk, first_wait);
          b = add_beat(luma, component, row, col, mask, data, 0);
        end
        default: b = add_beat(luma, component, row, col, mask, data, first_wait);
      endcase
      return b;
    endfunction

    function int emit_luma(tb_texture texture, int x, int y, int width, int height, int first_wait);
      int u0, u1, u, pattern;
      logic [15:0] mask;
      logic [159:0] data;
      logic [159:0] junk;
      tb_beat last;
      int wait_mark;

      u0 = 2 * x;
      u1 = 2 * (x + width);
      last = null;
      wait_mark = first_wait;
      pattern = gen_random_pattern ? rng.range(0, 3) : gen_pattern;
      for (int v = 2 * y; v < 2 * (y + height); v++) begin
        for (int segment = u0 / 16; segment <= (u1 - 1) / 16; segment++) begin
          mask = '0;
          for (int t = 0; t < 16; t++) begin
            u = segment * 16 + t;
            junk[10 * t +: 10] = 10'(mix(rng.next(), unsigned'(u)) % 1024);
            if (u >= u0 && u < u1) begin
              mask[t] = 1;
              data[10 * t +: 10] = 10'(texture.value(u - u0, v - 2 * y));
            end else begin
              data[10 * t +: 10] = junk[10 * t +: 10];
            end
          end
          last = emit_segment(1, 0, v, segment, mask, data, junk, pattern, wait_mark);
          wait_mark = 0;
        end
      end
      last.mark = new_mark();
      for (int j = 0; j < height; j++)
        for (int i = 0; i < width; i++)
          luma_decoded[pos_key(gen_row, y + j, x + i)] = 1;
      return last.mark;
    endfunction

    function int emit_chroma(int component, tb_texture texture, int x, int y, int width, int height,
                                       int first_wait);
      int v, pattern;
      logic [15:0] mask;
      logic [159:0] data;
      logic [159:0] junk;
      tb_beat last;
      int wait_mark;

      last = null;
      wait_mark = first_wait;
      pattern = gen_random_pattern ? rng.range(0, 3) : gen_pattern;
      data = '0;
      junk = '0;
      for (int j = y; j < y + height; j++) begin
        for (int segment = x / 8; segment <= (x + width - 1) / 8; segment++) begin
          mask = '0;
          for (int t = 0; t < 8; t++) begin
            v = segment * 8 + t;
            junk[10 * t +: 10] = 10'(mix(rng.next(), unsigned'(v)) % 1024);
            if (v >= x && v < x + width) begin
              mask[t] = 1;
              data[10 * t +: 10] = 10'(texture.value(v - x, j - y));
            end else begin
              data[10 * t +: 10] = junk[10 * t +: 10];
            end
          end
          last = emit_segment(0, component, j, segment, mask, data, junk, pattern, wait_mark);
          wait_mark = 0;
        end
      end
      last.mark = new_mark();
      for (int j = 0; j < height; j++)
        for (int i = 0; i < width; i++)
          if (component == 0)
            cb_mark[pos_key(gen_row, y + j, x + i)] = last.mark;
          else
            cr_mark[pos_key(gen_row, y + j, x + i)] = last.mark;
      return last.mark;
    endfunction

    function logic [63:0] start_command(tb_block b);
      logic [63:0] data;
      int width_field, height_field;

      width_field = $clog2(b.width) - 2;
      height_field = $clog2(b.height) - 2;
      if (gen_junk && width_field == 4 && rng.chance(50))
        width_field = rng.range(5, 7);
      if (gen_junk && height_field == 4 && rng.chance(50))
        height_field = rng.range(5, 7);
      data = '0;
      data[63:62] = 2'b01;
      data[61] = 1'(b.component);
      data[60:59] = 2'(b.mode_field);
      data[58] = b.top;
      data[57] = b.left;
      data[56:54] = 3'(width_field);
      data[53:51] = 3'(height_field);
      data[50:39] = 12'(b.x);
      data[38:33] = 6'(b.y);
      if (gen_junk && rng.chance(30))
        data[32:0] = {1'(rng.range(0, 1)), rng.next()};
      return data;
    endfunction

    function tb_texture texture(int style);
      tb_texture t;

      t = new(rng, style);
      return t;
    endfunction

    // a TSCPM block: its luma, the Cb and Cr starts, then their reconstruction; returns the Cb start.
    // Without gen_cr_start the Cr samples are written back as another mode's, so the Cb start stands alone.
    function tb_block push_tscpm(int x, int y, int width, int height, int mode_field, int top_choice,
                                           int left_choice, tb_texture luma_texture);
      bit top, left;
      int luma_mark;
      tb_block pair [2];
      tb_command c;
      tb_beat b;
      int halves;
      int key;
      int starts;

      top = (top_choice < 0) ? (top_decoded(x, y, width) && !rng.chance(gen_drop_pct)) : 1'(top_choice);
      left = (left_choice < 0) ? (left_decoded(x, y, height) && !rng.chance(gen_drop_pct)) : 1'(left_choice);
      luma_mark = gen_skip_luma ? 0 : emit_luma(luma_texture, x, y, width, height, last_start_mark);
      starts = gen_cr_start ? 2 : 1;

      for (int k = 0; k < starts; k++) begin
        pair[k] = new();
        pair[k].number = block_count;
        block_count++;
        pair[k].component = k;
        pair[k].mode_field = mode_field;
        pair[k].top = top;
        pair[k].left = left;
        pair[k].width = width;
        pair[k].height = height;
        pair[k].x = x;
        pair[k].y = y;
        pair[k].ctu_row = gen_row;
        pair[k].recon = gen_recon && !gen_count_only;
        pair[k].count_only = gen_count_only;
        pair[k].pair = -1;
        pair[k].done_mark = new_mark();
        pair[k].first_cycle = -1;
        pair[k].row0_last_cycle = -1;
        blocks.push_back(pair[k]);

        c = new();
        c.block = pair[k];
        c.data = start_command(pair[k]);
        c.delay = gen_command_delay;
        c.met_cycle = -1;
        add_wait(c, luma_mark);
        if (top) begin
          if (y == 0) begin
            if (gen_line_wait && ctu_end_mark.exists((gen_row - 1) * 64 + x / 64))
              add_wait(c, ctu_end_mark[(gen_row - 1) * 64 + x / 64]);
          end else begin
            for (int i = 0; i < width; i++)
              add_wait(c, chroma_mark_at(k, pos_key(gen_row, y - 1, x + i)));
          end
        end
        if (left)
          for (int j = 0; j < height; j++)
            add_wait(c, chroma_mark_at(k, pos_key(gen_row, y + j, x - 1)));
        if (y + height == 64 && gen_bottom_wait)
          add_wait(c, last_ctu_end_mark);
        if (k == 1 && gen_cr_after_cb_done)
          add_wait(c, pair[0].done_mark);
        c.mark = new_mark();
        last_start_mark = c.mark;
        command_queue.push_back(c);
      end

      for (int k = 0; k < starts; k++) begin
        if (!pair[k].recon)
          continue;
        halves = (width == 4) ? 2 : 1;
        b = null;
        for (int n = 0; n < pair[k].beats(); n++) begin
          for (int h = 0; h < halves; h++) begin
            b = new();
            b.source = pair[k];
            b.source_beat = n;
            b.half = h;
            b.component = k;
            chroma_queue.push_back(b);
          end
        end
        b.mark = new_mark();
        for (int j = 0; j < height; j++) begin
          for (int i = 0; i < width; i++) begin
            key = pos_key(gen_row, y + j, x + i);
            if (k == 0)
              cb_mark[key] = b.mark;
            else
              cr_mark[key] = b.mark;
          end
        end
      end
      if (!gen_cr_start)
        void'(emit_chroma(1, texture(gen_style), x, y, width, height, last_start_mark));
      return pair[0];
    endfunction

    // a block of another prediction mode: write-back only
    function void push_other(int x, int y, int width, int height);
      void'(emit_luma(texture(gen_style), x, y, width, height, last_start_mark));
      void'(emit_chroma(0, texture(gen_style), x, y, width, height, last_start_mark));
      void'(emit_chroma(1, texture(gen_style), x, y, width, height, last_start_mark));
    endfunction

    // the bottom luma row of a CTU written again, right to left in partial beats, after the last chroma beat
    function void rewrite_bottom_luma(int ctu);
      tb_texture t;
      logic [159:0] data;
      int wait_mark;

      t = texture(0);
      wait_mark = chroma_tail_mark();
      for (int segment = 8 * ctu + 7; segment >= 8 * ctu; segment--) begin
        for (int s = 0; s < 16; s++)
          data[10 * s +: 10] = 10'(t.value(16 * segment + s, 0));
        void'(add_beat(1, 0, 127, segment, 16'h0FF0, data, wait_mark));
        wait_mark = 0;
      end
    endfunction

    function logic [159:0] random_samples();
      logic [159:0] data;

      for (int s = 0; s < 16; s++)
        data[10 * s +: 10] = 10'(rng.next() % 1024);
      return data;
    endfunction

    // one row of a CTU column in full-mask beats, left to right or right to left; returns the first beat
    function tb_beat push_row(bit luma, int component, int ctu, int row, int first_wait, bit right_to_left = 0);
      tb_beat first;
      tb_beat b;
      int segment;

      first = null;
      for (int n = 0; n < 8; n++) begin
        segment = 8 * ctu + (right_to_left ? 7 - n : n);
        b = add_beat(luma, component, row, segment, luma ? 16'hFFFF : 16'h00FF, random_samples(),
                     (first == null) ? first_wait : 0);
        if (first == null)
          first = b;
      end
      return first;
    endfunction

    // luma rows, then Cb and Cr rows, of one CTU column
    function void push_rows(int ctu, int luma_first, int luma_last, int chroma_first, int chroma_last);
      for (int row = luma_first; row <= luma_last; row++)
        void'(push_row(1, 0, ctu, row, (row == luma_first) ? last_start_mark : 0));
      for (int component = 0; component < 2; component++)
        for (int row = chroma_first; row <= chroma_last; row++)
          void'(push_row(0, component, ctu, row, (row == chroma_first && component == 0) ? last_start_mark : 0));
    endfunction

    // TSCPM_T on 4x4 blocks along the top edge of a CTU column, which together read all of its
    // line buffer samples of luma, Cb and Cr; their write-back and starts follow the mark
    function void top_edge_starts(int ctu, int wait_mark);
      int first;

      first = luma_queue.size();
      for (int x = 64 * ctu; x < 64 * ctu + 64; x += 4) begin
        void'(push_tscpm(x, 0, 4, 4, 2, 1, 0, texture(gen_style)));
        add_wait(command_queue[$ - 1], wait_mark);
      end
      if (first < luma_queue.size() && wait_mark != 0 && !mark_done.exists(wait_mark))
        luma_queue[first].waits.push_back(wait_mark);
    endfunction

    function void push_command(logic [63:0] data);
      tb_command c;

      c = new();
      c.data = data;
      c.block = null;
      c.met_cycle = -1;
      c.mark = new_mark();
      command_queue.push_back(c);
    endfunction

    function void push_ctu_end(int ctu, int extra_delay);
      tb_command c;

      c = new();
      c.data = '0;
      c.data[63:62] = 2'b10;
      c.data[61:56] = 6'(ctu);
      if (gen_junk && rng.chance(30))
        c.data[55:0] = {24'(rng.next()), rng.next()};
      c.block = null;
      c.floating = 1;
      c.delay = extra_delay;
      c.met_cycle = -1;
      add_wait(c, last_start_mark);
      add_wait(c, luma_tail_mark());
      add_wait(c, chroma_tail_mark());
      add_wait(c, last_ctu_end_mark);
      c.mark = new_mark();
      ctu_end_mark[gen_row * 64 + ctu] = c.mark;
      last_ctu_end_mark = c.mark;
      floating_queue.push_back(c);
    endfunction

    // random partition of a region into blocks of 4 to 64 samples a side
    function int leaf_percent(int width, int height, int bias);
      int area;

      area = width * height;
      if (area >= 2048)
        return 10 + bias;
      if (area >= 512)
        return 30 + bias;
      if (area >= 128)
        return 45 + bias;
      return 60 + bias;
    endfunction

    // Depth-first in z-order, by an explicit stack: the simulator's build of a
    // recursive task in this module does not compile.
    function void partition(int x, int y, int width, int height, int tscpm_pct, int bias);
      int stack_x [$];
      int stack_y [$];
      int stack_w [$];
      int stack_h [$];
      int choice;
      int rx;
      int ry;
      int rw;
      int rh;

      stack_x.push_back(x);
      stack_y.push_back(y);
      stack_w.push_back(width);
      stack_h.push_back(height);
      while (stack_x.size() > 0) begin
        rx = stack_x.pop_back();
        ry = stack_y.pop_back();
        rw = stack_w.pop_back();
        rh = stack_h.pop_back();
        if ((rw == 4 && rh == 4) || rng.chance(leaf_percent(rw, rh, bias))) begin
          if (rng.chance(tscpm_pct))
            void'(push_tscpm(rx, ry, rw, rh, rng.range(0, 3), -1, -1, texture(gen_style)));
          else
            push_other(rx, ry, rw, rh);
          continue;
        end
        choice = rng.range(0, 2);

        // children pushed last first, so the first one is taken next
        if (rw >= 8 && rh >= 8 && choice == 0) begin
          stack_x.push_back(rx + rw / 2);
          stack_y.push_back(ry + rh / 2);
          stack_w.push_back(rw / 2);
          stack_h.push_back(rh / 2);
          stack_x.push_back(rx);
          stack_y.push_back(ry + rh / 2);
          stack_w.push_back(rw / 2);
          stack_h.push_back(rh / 2);
          stack_x.push_back(rx + rw / 2);
          stack_y.push_back(ry);
          stack_w.push_back(rw / 2);
          stack_h.push_back(rh / 2);
          stack_x.push_back(rx);
          stack_y.push_back(ry);
          stack_w.push_back(rw / 2);
          stack_h.push_back(rh / 2);
        end else if (rw >= 8 && (choice == 1 || rh == 4)) begin
          stack_x.push_back(rx + rw / 2);
          stack_y.push_back(ry);
          stack_w.push_back(rw / 2);
          stack_h.push_back(rh);
          stack_x.push_back(rx);
          stack_y.push_back(ry);
          stack_w.push_back(rw / 2);
          stack_h.push_back(rh);
        end else begin
          stack_x.push_back(rx);
          stack_y.push_back(ry + rh / 2);
          stack_w.push_back(rw);
          stack_h.push_back(rh / 2);
          stack_x.push_back(rx);
          stack_y.push_back(ry);
          stack_w.push_back(rw);
          stack_h.push_back(rh / 2);
        end
      end
    endfunction

    function void random_ctu(int ctu, int tscpm_pct, int bias);
      partition(ctu * 64, 0, 64, 64, tscpm_pct, bias);
      push_ctu_end(ctu, rng.chance(20) ? rng.range(1, 300) : 0);
    endfunction

    // four blocks in z-order; TL and TR read the top edge, TL and BL the left edge
    function void quad_ctu(int ctu, int size);
      int modes [4] = '{0, 2, 1, 0};

      for (int q = 0; q < 4; q++)
        void'(push_tscpm(ctu * 64 + (q % 2) * size, (q / 2) * size, size, size, modes[q], -1, -1, texture(gen_style)));
    endfunction


    // what a core reset leaves of the decoder's work
    function void flush(bit clear_maps);
      luma_queue.delete();
      chroma_queue.delete();
      command_queue.delete();
      floating_queue.delete();
      luma_busy = 0;
      chroma_busy = 0;
      command_busy = 0;
      last_start_mark = 0;
      last_ctu_end_mark = 0;
      if (clear_maps) begin
        cb_mark.delete();
        cr_mark.delete();
        luma_decoded.delete();
        ctu_end_mark.delete();
      end
    endfunction
  endclass

endpackage
