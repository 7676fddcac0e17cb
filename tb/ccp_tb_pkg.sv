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

endpackage
