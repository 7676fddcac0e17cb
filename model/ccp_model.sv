// Reference model of the chroma predictor, bit-exact to the specification
package ccp_model_pkg;

  // Flat sample store: CTU buffers, line buffers, the two left-column store sets and the copy source of CTU_END
  localparam int CTU_LUMA      = 0;
  localparam int CTU_CHROMA    = 16384;
  localparam int LINE_LUMA     = 24576;
  localparam int LINE_CHROMA   = 32768;
  localparam int LEFT_LUMA     = 40960;
  localparam int LEFT_CHROMA   = 41216;
  localparam int BOTTOM_LUMA   = 41472;
  localparam int BOTTOM_CHROMA = 41600;
  localparam int STORE_SIZE    = 41728;

  function automatic int ctu_chroma_base(int component);
    return CTU_CHROMA + component * 4096;
  endfunction

  function automatic int line_chroma_base(int component);
    return LINE_CHROMA + component * 4096;
  endfunction

  function automatic int left_luma_base(int set);
    return LEFT_LUMA + set * 128;
  endfunction

  function automatic int left_chroma_base(int component, int set);
    return LEFT_CHROMA + (component * 2 + set) * 64;
  endfunction

  function automatic int reciprocal(int m);
    case (m)
      0:  return 256;
      1:  return 241;
      2:  return 228;
      3:  return 216;
      4:  return 205;
      5:  return 195;
      6:  return 186;
      7:  return 178;
      8:  return 171;
      9:  return 164;
      10: return 158;
      11: return 152;
      12: return 146;
      13: return 141;
      14: return 137;
      default: return 132;
    endcase
  endfunction

  function automatic int clip10(int value);
    if (value < 0)
      return 0;
    if (value > 1023)
      return 1023;
    return value;
  endfunction

  function automatic int floor_log2(int value);
    int n = 0;
    while ((value >> (n + 1)) != 0)
      n++;
    return n;
  endfunction

  function automatic int fusion_weight(int distance);
    if (distance == 0)
      return 2;
    if (distance == 1)
      return 3;
    if (distance <= 3)
      return 4;
    if (distance <= 7)
      return 5;
    return 6;
  endfunction

  typedef struct packed {
    logic signed [31:0] slope;
    logic signed [31:0] shift;
    logic signed [31:0] offset;
  } ccp_parameters;

  // Sort four pairs on luma, average the two smallest and the two largest, derive slope, shift and offset
  function automatic ccp_parameters derive_parameters(int luma_in [4], int chroma_in [4]);
    ccp_parameters result;
    int luma [4];
    int chroma [4];
    int first [5] = '{0, 1, 0, 2, 1};
    int second [5] = '{2, 3, 1, 3, 2};
    int x_min, x_max, y_min, y_max, diff, dy, n, m, swap;


    luma = luma_in;
    chroma = chroma_in;
    for (int s = 0; s < 5; s++) begin
      if (luma[first[s]] > luma[second[s]]) begin
        swap = luma[first[s]];
        luma[first[s]] = luma[second[s]];
        luma[second[s]] = swap;
        swap = chroma[first[s]];
        chroma[first[s]] = chroma[second[s]];
        chroma[second[s]] = swap;
      end
    end

    x_min = (luma[0] + luma[1] + 1) >> 1;
    x_max = (luma[2] + luma[3] + 1) >> 1;
    y_min = (chroma[0] + chroma[1] + 1) >> 1;
    y_max = (chroma[2] + chroma[3] + 1) >> 1;
    diff = x_max - x_min;
    dy = y_max - y_min;

    if (diff == 0) begin
      result.slope = 0;
      result.shift = 0;
      result.offset = y_min;
      return result;
    end
    n = floor_log2(diff);
    m = ((diff << 4) >> n) & 15;
    result.slope = dy * reciprocal(m);
    result.shift = n + 8;
    result.offset = y_min - ((dy * reciprocal(m) * x_min) >>> (n + 8));
    return result;
  endfunction

  function automatic int linear_model(int slope, int shift, int offset, int luma);
    return clip10(((slope * luma) >>> shift) + offset);
  endfunction

  // Source of the conventional prediction beats, indexed from the last core reset
  class ccp_conv_source;
    virtual function logic [79:0] beat(int index);
      return '0;
    endfunction
  endclass

  // One accepted start: its fields, latched configuration, parameters and chroma-resolution result
  class ccp_start;
    int id;
    int component;
    int mode;
    bit top_available;
    bit left_available;
    int width;
    int height;
    int x;
    int y;
    bit fusion_enable;
    bit ipf_enable;
    bit width_error;
    int first_beat;
    int beat_count;
    int slope;
    int shift;
    int offset;
    int pair_count;
    int linear [];
    int top_ref [];
    int left_ref [];

    function int row_beats();
      return (width >= 8) ? width / 8 : 1;
    endfunction

    function logic [79:0] beat(int n, logic [79:0] conv);
      logic [79:0] result;
      int i, j, p, cv, d, w, f, wt, wl, o;

      result = '0;
      for (int s = 0; s < 8; s++) begin
        j = (width >= 8) ? n / (width / 8) : 2 * n + s / 4;
        i = (width >= 8) ? (n % (width / 8)) * 8 + s : s % 4;
        p = linear[j * width + i];
        cv = int'(conv[10 * s +: 10]);
        f = p;
        if (fusion_enable) begin
          if (mode == 1)
            d = i;
          else if (mode == 2)
            d = j;
          else
            d = (i < j) ? i : j;
          w = fusion_weight(d);
          f = (w * p + (8 - w) * cv + 4) >> 3;
        end
        o = f;
        if (ipf_enable) begin
          wt = top_available ? ((j == 0) ? 16 : (j == 1) ? 8 : 0) : 0;
          wl = left_available ? ((i == 0) ? 16 : (i == 1) ? 8 : 0) : 0;
          o = (f * (64 - wt - wl) + top_ref[i] * wt + left_ref[j] * wl + 32) >> 6;
        end
        result[10 * s +: 10] = 10'(o);
      end
      return result;
    endfunction

    function string describe();
      return $sformatf("%s %0dx%0d at x=%0d y=%0d mode %0d T%0d L%0d fusion %0d ipf %0d",
                       component ? "Cr" : "Cb", width, height, x, y, mode, top_available,
                       left_available, fusion_enable, ipf_enable);
    endfunction
  endclass

  typedef struct {
    bit luma;
    int component;
    int row;
    int col;
    logic [15:0] mask;
    logic [159:0] data;
  } ccp_held_beat;

  class ccp_model;
    // core's copy of the configuration
    bit fusion_enable;
    bit ipf_enable;
    int picture_width;

    // STATUS as the core keeps it
    int components_completed;
    bit width_error;
    bit reserved_command;

    int store [STORE_SIZE];
    bit valid [STORE_SIZE];
    int journal [$];

    // bottom-row hold: the CTU whose rows 127 (luma) and 63 (chroma) await their CTU_END. Starts see every
    // accepted beat, but the copy takes only the owner's, so a held beat reaches the copy source after it.
    // A held beat is written to the CTU buffers after the copy too, so it stays on top of any later beat
    // to its word, such as the owner's own.
    int bottom_owner;
    ccp_held_beat held [$];

    int beats_issued;
    int starts_accepted;
    int bottom_holds;
    string errors [$];
    string current;

    function new();
      fusion_enable = 1;
      ipf_enable = 1;
      picture_width = 8192;
      components_completed = 0;
      width_error = 0;
      reserved_command = 0;
      bottom_owner = -1;
      beats_issued = 0;
      starts_accepted = 0;
      bottom_holds = 0;
      for (int a = 0; a < STORE_SIZE; a++) begin
        store[a] = 0;
        valid[a] = 0;
      end
    endfunction

    // configuration and resets
    function void set_control(logic [31:0] value);
      fusion_enable = value[0];
      ipf_enable = value[1];
    endfunction

    function void set_picture_width(logic [31:0] value);
      picture_width = int'(value[13:0]);
    endfunction

    function void register_reset();
      fusion_enable = 1;
      ipf_enable = 1;
      picture_width = 8192;
    endfunction

    // Core reset: samples written since the last quiet point may or may not have reached their bank
    function void core_reset();
      foreach (journal[e])
        valid[journal[e]] = 0;
      journal.delete();
      held.delete();
      bottom_owner = -1;
      beats_issued = 0;
      components_completed = 0;
      width_error = 0;
      reserved_command = 0;
    endfunction

    function void mark_quiet();
      journal.delete();
    endfunction

    function bit idle();
      return held.size() == 0;
    endfunction

    function logic [31:0] status();
      logic [31:0] value;
      value = '0;
      value[15:0] = 16'(components_completed);
      value[16] = width_error;
      value[17] = reserved_command;
      return value;
    endfunction

    function void component_done();
      components_completed++;
    endfunction

    // storage access
    function void put(int address, int value);
      store[address] = value;
      valid[address] = 1;
      journal.push_back(address);
    endfunction

    function int fetch(int address, string what);
      if (!valid[address] && errors.size() < 4)
        errors.push_back($sformatf("%s reads unwritten %s (store address %0d)", current, what, address));
      return store[address];
    endfunction

    virtual function bit holds_bottom(int ctu);
      if (bottom_owner >= 0 && bottom_owner != ctu)
        return 1;
      bottom_owner = ctu;
      return 0;
    endfunction

    function void hold_or_copy(ccp_held_beat beat, int ctu);
      if (holds_bottom(ctu)) begin
        bottom_holds++;
        held.push_back(beat);
        return;
      end
      for (int t = 0; t < (beat.luma ? 16 : 8); t++) begin
        if (beat.mask[t]) begin
          if (beat.luma)
            put(BOTTOM_LUMA + (beat.col * 16 + t) % 128, int'(beat.data[10 * t +: 10]));
          else
            put(BOTTOM_CHROMA + beat.component * 64 + (beat.col * 8 + t) % 64, int'(beat.data[10 * t +: 10]));
        end
      end
    endfunction

    // CTU buffer and left-column store writes of one beat
    function void store_luma(int row, int col, logic [15:0] mask, logic [159:0] data);
      int u, c;

      for (int t = 0; t < 16; t++) begin
        if (mask[t]) begin
          u = col * 16 + t;
          c = u % 128;
          put(CTU_LUMA + row * 128 + c, int'(data[10 * t +: 10]));
          if (c == 127)
            put(left_luma_base((col / 8) % 2) + row, int'(data[10 * t +: 10]));
        end
      end
    endfunction

    function void store_chroma(int component, int row, int col, logic [7:0] mask, logic [79:0] data);
      int v, c;

      for (int t = 0; t < 8; t++) begin
        if (mask[t]) begin
          v = col * 8 + t;
          c = v % 64;
          put(ctu_chroma_base(component) + row * 64 + c, int'(data[10 * t +: 10]));
          if (c == 63)
            put(left_chroma_base(component, (col / 8) % 2) + row, int'(data[10 * t +: 10]));
        end
      end
    endfunction

    function void restore_held();
      foreach (held[h])
        if (held[h].luma)
          store_luma(held[h].row, held[h].col, held[h].mask, held[h].data);
        else
          store_chroma(held[h].component, held[h].row, held[h].col, held[h].mask[7:0], held[h].data[79:0]);
    endfunction

    // rec_luma beat: row in the CTU, 16-sample segment column in the picture
    function void write_luma(int row, int col, logic [15:0] mask, logic [159:0] data);
      ccp_held_beat beat;

      store_luma(row, col, mask, data);
      if (row == 127 && mask != 0) begin
        beat.luma = 1;
        beat.component = 0;
        beat.row = row;
        beat.col = col;
        beat.mask = mask;
        beat.data = data;
        hold_or_copy(beat, col / 8);
        restore_held();
      end
    endfunction

    // rec_chroma beat: row in the CTU, 8-sample segment column in the picture
    function void write_chroma(int component, int row, int col, logic [7:0] mask, logic [79:0] data);
      ccp_held_beat beat;

      store_chroma(component, row, col, mask, data);
      if (row == 63 && mask != 0) begin
        beat.luma = 0;
        beat.component = component;
        beat.row = row;
        beat.col = col;
        beat.mask = {8'h00, mask};
        beat.data = {80'b0, data};
        hold_or_copy(beat, col / 8);
        restore_held();
      end
    endfunction

    function void ctu_end(int ctu);
      ccp_held_beat waiting [$];

      for (int c = 0; c < 128; c++) begin
        store[LINE_LUMA + ctu * 128 + c] = store[BOTTOM_LUMA + c];
        valid[LINE_LUMA + ctu * 128 + c] = valid[BOTTOM_LUMA + c];
        journal.push_back(LINE_LUMA + ctu * 128 + c);
      end
      for (int k = 0; k < 2; k++) begin
        for (int c = 0; c < 64; c++) begin
          store[line_chroma_base(k) + ctu * 64 + c] = store[BOTTOM_CHROMA + k * 64 + c];
          valid[line_chroma_base(k) + ctu * 64 + c] = valid[BOTTOM_CHROMA + k * 64 + c];
          journal.push_back(line_chroma_base(k) + ctu * 64 + c);
        end
      end

      // held beats freed together go luma first, and the first to go takes the rows
      if (bottom_owner == ctu) begin
        bottom_owner = -1;
        waiting = held;
        held.delete();
        foreach (waiting[h])
          if (waiting[h].luma)
            hold_or_copy(waiting[h], waiting[h].col / 8);
        foreach (waiting[h])
          if (!waiting[h].luma)
            hold_or_copy(waiting[h], waiting[h].col / 8);
      end
    endfunction

    // neighbor access; a pair comes back as luma * 65536 + chroma
    virtual function int top_pair(ccp_start s, int p);
      int u;

      u = 2 * s.x + 2 * p;
      if (s.y == 0)
        return ((fetch(LINE_LUMA + u, "top luma (line buffer)") + fetch(LINE_LUMA + u + 1, "top luma (line buffer)")
                 + 1) >> 1) * 65536 + fetch(line_chroma_base(s.component) + s.x + p, "top chroma (line buffer)");
      return ((fetch(CTU_LUMA + (2 * s.y - 1) * 128 + u % 128, "top luma")
               + fetch(CTU_LUMA + (2 * s.y - 1) * 128 + (u + 1) % 128, "top luma") + 1) >> 1) * 65536
             + fetch(ctu_chroma_base(s.component) + (s.y - 1) * 64 + (s.x + p) % 64, "top chroma");
    endfunction

    virtual function int left_pair(ccp_start s, int q);
      int r;
      int store_set;

      r = 2 * s.y + 2 * q;
      store_set = (s.x / 64 + 1) % 2;
      if (s.x % 64 == 0)
        return ((fetch(left_luma_base(store_set) + r, "left luma (left-column store)")
                 + fetch(left_luma_base(store_set) + r + 1, "left luma (left-column store)") + 1) >> 1) * 65536
               + fetch(left_chroma_base(s.component, store_set) + s.y + q, "left chroma (left-column store)");
      return ((fetch(CTU_LUMA + r * 128 + (2 * s.x - 1) % 128, "left luma")
               + fetch(CTU_LUMA + (r + 1) * 128 + (2 * s.x - 1) % 128, "left luma") + 1) >> 1) * 65536
             + fetch(ctu_chroma_base(s.component) + (s.y + q) * 64 + (s.x - 1) % 64, "left chroma");
    endfunction

    function int top_chroma(ccp_start s, int i);
      if (s.y == 0)
        return fetch(line_chroma_base(s.component) + s.x + i, "IPF top reference (line buffer)");
      return fetch(ctu_chroma_base(s.component) + (s.y - 1) * 64 + (s.x + i) % 64, "IPF top reference");
    endfunction

    virtual function int left_chroma(ccp_start s, int j);
      if (s.x % 64 == 0)
        return fetch(left_chroma_base(s.component, (s.x / 64 + 1) % 2) + s.y + j,
                     "IPF left reference (left-column store)");
      return fetch(ctu_chroma_base(s.component) + (s.y + j) * 64 + (s.x - 1) % 64, "IPF left reference");
    endfunction

    // Decode one accepted command; a start returns its expected result
    function ccp_start command(logic [63:0] data);
      ccp_start s;
      int field_w, field_h;
      ccp_parameters parameters;
      int pairs [4];
      int pair_luma [4];
      int pair_chroma [4];
      bit use_top, use_left, both;
      int luma_block [];
      int lw, lh, value;

      case (data[63:62])
        2'b00: return null;
        2'b11: begin
          reserved_command = 1;
          return null;
        end
        2'b10: begin
          ctu_end(int'(data[61:56]));
          return null;
        end
        default: ;
      endcase

      s = new();
      s.id = starts_accepted;
      starts_accepted++;
      s.component = int'(data[61]);
      s.mode = (data[60:59] == 2'd3) ? 0 : int'(data[60:59]);
      s.top_available = data[58];
      s.left_available = data[57];
      field_w = int'(data[56:54]);
      field_h = int'(data[53:51]);
      s.width = 4 << ((field_w > 4) ? 4 : field_w);
      s.height = 4 << ((field_h > 4) ? 4 : field_h);

      // reserved mode and size codes, carried out as mode 0 and code 4
      if (data[60:59] == 2'd3 || field_w > 4 || field_h > 4)
        reserved_command = 1;

      s.x = int'(data[50:39]);
      s.y = int'(data[38:33]);
      s.fusion_enable = fusion_enable;
      s.ipf_enable = ipf_enable;
      s.width_error = (2 * s.x + 2 * s.width) > picture_width;
      if (s.width_error)
        width_error = 1;
      current = $sformatf("start %0d (%s)", s.id, s.describe());

      if (s.x % 64 + s.width > 64 || s.y + s.height > 64 || s.y % 4 != 0 ||
          s.x % ((s.width >= 8) ? 8 : 4) != 0)
        errors.push_back($sformatf("%s breaks the block placement rules", current));

      s.beat_count = s.width * s.height / 8;
      s.first_beat = beats_issued;
      beats_issued += s.beat_count;

      // selection of four pairs
      use_top = 0;
      use_left = 0;
      both = 0;
      if (s.mode == 0) begin
        if (s.top_available && s.left_available)
          both = 1;
        else if (s.top_available)
          use_top = 1;
        else if (s.left_available)
          use_left = 1;
      end else if (s.mode == 1) begin
        use_left = s.left_available;
      end else begin
        use_top = s.top_available;
      end

      s.pair_count = (both || use_top || use_left) ? 4 : 0;
      for (int n = 0; n < 4; n++) begin
        if (both)
          pairs[n] = (n < 2) ? top_pair(s, (2 * n + 1) * s.width / 4) : left_pair(s, (2 * n - 3) * s.height / 4);
        else if (use_top)
          pairs[n] = top_pair(s, ((2 * n + 1) * s.width) >> 3);
        else if (use_left)
          pairs[n] = left_pair(s, ((2 * n + 1) * s.height) >> 3);
        else
          pairs[n] = 0;
      end
      for (int n = 0; n < 4; n++) begin
        pair_luma[n] = pairs[n] / 65536;
        pair_chroma[n] = pairs[n] % 65536;
      end

      if (s.pair_count == 4) begin
        parameters = derive_parameters(pair_luma, pair_chroma);
        s.slope = int'(parameters.slope);
        s.shift = int'(parameters.shift);
        s.offset = int'(parameters.offset);
      end else begin
        s.slope = 0;
        s.shift = 0;
        s.offset = 512;
      end

      // linear model at luma resolution
      lw = 2 * s.width;
      lh = 2 * s.height;
      luma_block = new[lw * lh];
      for (int v = 0; v < lh; v++) begin
        for (int u = 0; u < lw; u++) begin
          value = fetch(CTU_LUMA + (2 * s.y + v) * 128 + (2 * s.x + u) % 128, "co-located luma");
          luma_block[v * lw + u] = linear_model(s.slope, s.shift, s.offset, value);
        end
      end

      // downsampling to chroma resolution
      s.linear = new[s.width * s.height];
      for (int j = 0; j < s.height; j++) begin
        for (int i = 0; i < s.width; i++) begin
          if (i == 0)
            value = (luma_block[(2 * j) * lw] + luma_block[(2 * j + 1) * lw] + 1) >> 1;
          else
            value = (luma_block[(2 * j) * lw + 2 * i - 1] + 2 * luma_block[(2 * j) * lw + 2 * i]
                     + luma_block[(2 * j) * lw + 2 * i + 1] + luma_block[(2 * j + 1) * lw + 2 * i - 1]
                     + 2 * luma_block[(2 * j + 1) * lw + 2 * i] + luma_block[(2 * j + 1) * lw + 2 * i + 1]
                     + 4) >> 3;
          s.linear[j * s.width + i] = value;
        end
      end

      // IPF references, read only where their weight is not zero
      s.top_ref = new[s.width];
      s.left_ref = new[s.height];
      for (int i = 0; i < s.width; i++)
        s.top_ref[i] = (s.ipf_enable && s.top_available) ? top_chroma(s, i) : 0;
      for (int j = 0; j < s.height; j++)
        s.left_ref[j] = (s.ipf_enable && s.left_available) ? left_chroma(s, j) : 0;

      return s;
    endfunction
  endclass

endpackage
