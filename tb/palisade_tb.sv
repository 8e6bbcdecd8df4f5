// Self-checking top-level testbench of Palisade-SVM.

`timescale 1ns/1ps

// STIMULUS SOURCE
// Scene of one tile as a primitive per pixel, and the link words built from it.

import palisade_model_pkg::*;

localparam int STYLE_MIX = 0;
localparam int STYLE_FULL = 1;
localparam int STYLE_SPARSE = 2;
localparam int STYLE_NOISE = 3;
localparam int STYLE_BLOCKS = 4;
localparam int STYLE_PARTIAL = 5;
localparam int ORDER_MORTON = 0;
localparam int ORDER_RASTER = 1;
localparam int ORDER_SHUFFLE = 2;

class scene_source;

  logic [63:0] stimulus_state;
  logic [639:0] out [$];

  function new(int seed);
    stimulus_state = mix64(64'(seed) ^ 64'h51A7);
    flat_normals = 0;
    noisy_fields = 0;
    config_pct = 0;
    family_base = 24'h123450;
    mask_choices = '{24'hFFFFFF, 24'hFFFFF0, 24'hFFFF00, 24'h000000};
  endfunction

  function logic [63:0] next_random();
    stimulus_state = stimulus_state ^ (stimulus_state << 13);
    stimulus_state = stimulus_state ^ (stimulus_state >> 7);
    stimulus_state = stimulus_state ^ (stimulus_state << 17);
    return stimulus_state * 64'h2545F4914F6CDD1D;
  endfunction

  function int stimulus_range(int low, int high);
    logic [63:0] value;
    value = next_random();
    return low + int'(value[62:31] % (high - low + 1));
  endfunction

  function bit stimulus_chance(int percent);
    return stimulus_range(0, 99) < percent;
  endfunction

  function logic [31:0] stimulus_bits();
    logic [63:0] value;
    value = next_random();
    return value[63:32];
  endfunction

  typedef struct {
    logic [23:0] id;
    real origin_x;
    real origin_y;
    real origin_z;
    real slope_x;
    real slope_y;
    int normal_u;
    int normal_v;
    bit smooth;
  } primitive_t;

  primitive_t primitives [$];
  int pixel_primitive [64][64];
  bit flat_normals;
  bit noisy_fields;
  logic [23:0] family_base;



  function logic [31:0] float_bits(real value);
      logic [63:0] double_bits;
    int exponent;
    if (value == 0.0) begin
      return 32'd0;
    end
    double_bits = $realtobits(value);
    exponent = int'(double_bits[62:52]) - 1023 + 127;
    if (exponent < 1) begin
      exponent = 1;
    end
    if (exponent > 254) begin
      exponent = 254;
    end
    return {double_bits[63], exponent[7:0], double_bits[51:29]};
  endfunction

  function int new_primitive(bit family);
      primitive_t shape;
    if (family) begin
      shape.id = family_base | 24'(stimulus_range(0, 15));
    end else begin
      shape.id = stimulus_bits() & 24'hFFFFFF;
    end
    shape.origin_x = real'(stimulus_range(-5000, 5000)) / 8.0;
    shape.origin_y = real'(stimulus_range(-5000, 5000)) / 8.0;
    shape.origin_z = real'(stimulus_range(100, 90000)) / 16.0;
    shape.slope_x = real'(stimulus_range(-300, 300)) / 64.0;
    shape.slope_y = real'(stimulus_range(-300, 300)) / 64.0;
    shape.normal_u = stimulus_range(-2047, 2047);
    shape.normal_v = stimulus_range(-2047, 2047);
    shape.smooth = !flat_normals && stimulus_chance(40);
    primitives.push_back(shape);
    return primitives.size() - 1;
  endfunction

  function void clear_scene();
      primitives.delete();
    for (int py = 0; py < 64; py++) begin
      for (int px = 0; px < 64; px++) begin
        pixel_primitive[py][px] = -1;
      end
    end
  endfunction

  // Triangle in quarter pixels, sampled at pixel centers
  function void draw_triangle(int shape, int x0, int y0, int x1, int y1, int x2, int y2);
      longint area;
    int low_x;
    int high_x;
    int low_y;
    int high_y;
    area = longint'(x1 - x0) * (y2 - y0) - longint'(x2 - x0) * (y1 - y0);
    if (area == 0) begin
      return;
    end
    if (area < 0) begin
      int swap_x;
      int swap_y;
      swap_x = x1;
      swap_y = y1;
      x1 = x2;
      y1 = y2;
      x2 = swap_x;
      y2 = swap_y;
    end
    low_x = x0 < x1 ? (x0 < x2 ? x0 : x2) : (x1 < x2 ? x1 : x2);
    high_x = x0 > x1 ? (x0 > x2 ? x0 : x2) : (x1 > x2 ? x1 : x2);
    low_y = y0 < y1 ? (y0 < y2 ? y0 : y2) : (y1 < y2 ? y1 : y2);
    high_y = y0 > y1 ? (y0 > y2 ? y0 : y2) : (y1 > y2 ? y1 : y2);
    low_x = low_x / 4 - 1;
    high_x = high_x / 4 + 1;
    low_y = low_y / 4 - 1;
    high_y = high_y / 4 + 1;
    if (low_x < 0) low_x = 0;
    if (low_y < 0) low_y = 0;
    if (high_x > 63) high_x = 63;
    if (high_y > 63) high_y = 63;
    for (int py = low_y; py <= high_y; py++) begin
      for (int px = low_x; px <= high_x; px++) begin
        int center_x;
        int center_y;
        longint edge0;
        longint edge1;
        longint edge2;
        center_x = px * 4 + 2;
        center_y = py * 4 + 2;
        edge0 = longint'(x1 - x0) * (center_y - y0) - longint'(y1 - y0) * (center_x - x0);
        edge1 = longint'(x2 - x1) * (center_y - y1) - longint'(y2 - y1) * (center_x - x1);
        edge2 = longint'(x0 - x2) * (center_y - y2) - longint'(y0 - y2) * (center_x - x2);
        if (edge0 >= 0 && edge1 >= 0 && edge2 >= 0) begin
          pixel_primitive[py][px] = shape;
        end
      end
    end
  endfunction

  function void random_triangle(int shape, int size);
      int center_x;
    int center_y;
    center_x = stimulus_range(-size, 256 + size);
    center_y = stimulus_range(-size, 256 + size);
    draw_triangle(shape,
                  center_x + stimulus_range(-size, size), center_y + stimulus_range(-size, size),
                  center_x + stimulus_range(-size, size), center_y + stimulus_range(-size, size),
                  center_x + stimulus_range(-size, size), center_y + stimulus_range(-size, size));
  endfunction

  function void build_scene(int style, bit family);
      clear_scene();
    case (style)
      STYLE_MIX: begin
        int ground;
        int count;
        // Ground plane over most of the tile, background above a horizon
        ground = new_primitive(family);
        begin
          int horizon;
          horizon = stimulus_range(-20, 30);
          for (int py = 0; py < 64; py++) begin
            for (int px = 0; px < 64; px++) begin
              if (py > horizon + px / 8) begin
                pixel_primitive[py][px] = ground;
              end
            end
          end
        end
        count = stimulus_range(1, 3);
        for (int index = 0; index < count; index++) begin
          random_triangle(new_primitive(family), stimulus_range(60, 200));
        end
        count = stimulus_range(6, 30);
        for (int index = 0; index < count; index++) begin
          random_triangle(new_primitive(family), stimulus_range(6, 40));
        end
      end
      STYLE_FULL: begin
        int whole;
        whole = new_primitive(family);
        draw_triangle(whole, -8, -8, 300, -8, -8, 300);
        draw_triangle(whole, 300, -8, 300, 300, -8, 300);
        random_triangle(new_primitive(family), stimulus_range(40, 120));
      end
      STYLE_SPARSE: begin
        int count;
        count = stimulus_range(3, 10);
        for (int index = 0; index < count; index++) begin
          random_triangle(new_primitive(family), stimulus_range(4, 24));
        end
      end
      STYLE_NOISE: begin
        int pool [8];
        int low_y;
        int high_y;
        foreach (pool[index]) begin
          pool[index] = new_primitive(family);
        end
        low_y = stimulus_range(0, 56);
        high_y = low_y + stimulus_range(3, 7);
        for (int py = low_y; py <= high_y; py++) begin
          for (int px = 0; px < 64; px++) begin
            if (stimulus_chance(85)) begin
              pixel_primitive[py][px] = pool[stimulus_range(0, 7)];
            end
          end
        end
      end
      STYLE_BLOCKS: begin
        for (int by = 0; by < 16; by++) begin
          for (int bx = 0; bx < 16; bx++) begin
            if (stimulus_chance(40)) begin
              int shape;
              shape = new_primitive(family);
              for (int pixel = 0; pixel < 16; pixel++) begin
                pixel_primitive[by * 4 + pixel / 4][bx * 4 + pixel % 4] = shape;
              end
            end
          end
        end
      end
      default: begin
        // Partly covered blocks: one shape with holes in most blocks
        int main;
        main = new_primitive(family);
        for (int py = 0; py < 64; py++) begin
          for (int px = 0; px < 64; px++) begin
            if (stimulus_chance(70)) begin
              pixel_primitive[py][px] = main;
            end
          end
        end
        random_triangle(new_primitive(family), stimulus_range(10, 60));
      end
    endcase
  endfunction

  // Sample of pixel (px, py) as the scene gives it
  function logic [159:0] scene_sample(int px, int py);
      logic [159:0] sample;
    primitive_t shape;
    int index;
    int normal_u;
    int normal_v;
    sample = '0;
    index = pixel_primitive[py][px];
    sample[6:1] = px[5:0];
    sample[12:7] = py[5:0];
    if (index < 0) begin
      if (noisy_fields) begin
        sample[156:13] = {stimulus_bits(), stimulus_bits(), stimulus_bits(), stimulus_bits(), stimulus_bits()};
      end
      return sample;
    end
    shape = primitives[index];
    sample[0] = 1;
    sample[36:13] = shape.id;
    sample[68:37] = float_bits(shape.origin_x + shape.slope_x * px);
    sample[100:69] = float_bits(shape.origin_y + shape.slope_y * py);
    sample[132:101] = float_bits(shape.origin_z + shape.slope_x * py + shape.slope_y * px);
    normal_u = shape.normal_u;
    normal_v = shape.normal_v;
    if (shape.smooth) begin
      normal_u = normal_u + px * 3;
      normal_v = normal_v - py * 2;
    end
    sample[144:133] = normal_u[11:0];
    sample[156:145] = normal_v[11:0];
    return sample;
  endfunction

  function logic [639:0] quad_word(int qx, int qy);
      logic [639:0] word;
    for (int index = 0; index < 4; index++) begin
      word[160*index +: 160] = scene_sample(qx + index % 2, qy + index / 2);
      if (noisy_fields && index > 0) begin
        word[160*index + 12 -: 12] = stimulus_bits();
        word[160*index + 157] = stimulus_bits() & 1;
        word[160*index + 158 +: 2] = stimulus_bits();
      end
    end
    if (noisy_fields) begin
      word[157] = stimulus_bits() & 1;
      word[1] = stimulus_bits() & 1;
      word[7] = stimulus_bits() & 1;
    end
    word[159:158] = KIND_QUAD;
    return word;
  endfunction

  function bit quad_live(int qx, int qy);
      return pixel_primitive[qy][qx] >= 0 || pixel_primitive[qy][qx + 1] >= 0
           || pixel_primitive[qy + 1][qx] >= 0 || pixel_primitive[qy + 1][qx + 1] >= 0;
  endfunction

  function logic [639:0] reserved_noise();
      logic [639:0] noise;
    noise = '0;
    if (noisy_fields) begin
      for (int index = 0; index < 20; index++) begin
        noise[32*index +: 32] = stimulus_bits();
      end
    end
    return noise;
  endfunction

  function logic [639:0] begin_word(logic [7:0] tag);
      logic [639:0] word;
    word = reserved_noise();
    word[7:0] = tag;
    word[159:158] = KIND_BEGIN;
    return word;
  endfunction

  function logic [639:0] end_word();
      logic [639:0] word;
    word = reserved_noise();
    word[159:158] = KIND_END;
    return word;
  endfunction

  function logic [639:0] config_word(logic [7:0] address, logic [31:0] data);
      logic [639:0] word;
    word = reserved_noise();
    word[7:0] = address;
    word[39:8] = data;
    word[159:158] = KIND_CONFIG;
    return word;
  endfunction

  // Quads of the scene in the given order, optionally with mid-tile writes
  int config_pct;
  logic [23:0] mask_choices [4];

  function void push_quads(int order, int send_empty_pct);
      int quad_x [1024];
    int quad_y [1024];
    for (int index = 0; index < 1024; index++) begin
      int x;
      int y;
      x = 0;
      y = 0;
      if (order == ORDER_RASTER) begin
        x = index % 32;
        y = index / 32;
      end else begin
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
          x |= ((index >> (2 * bit_index)) & 1) << bit_index;
          y |= ((index >> (2 * bit_index + 1)) & 1) << bit_index;
        end
      end
      quad_x[index] = x * 2;
      quad_y[index] = y * 2;
    end
    if (order == ORDER_SHUFFLE) begin
      for (int index = 1023; index > 0; index--) begin
        int other;
        int swap;
        other = stimulus_range(0, index);
        swap = quad_x[index];
        quad_x[index] = quad_x[other];
        quad_x[other] = swap;
        swap = quad_y[index];
        quad_y[index] = quad_y[other];
        quad_y[other] = swap;
      end
    end
    for (int index = 0; index < 1024; index++) begin
      if (quad_live(quad_x[index], quad_y[index]) || stimulus_chance(send_empty_pct)) begin
        out.push_back(quad_word(quad_x[index], quad_y[index]));
        if (config_pct > 0 && stimulus_range(0, 999) < config_pct) begin
          case (stimulus_range(0, 3))
            0: out.push_back(config_word(8'h01, stimulus_bits()));
            1: out.push_back(config_word(8'(stimulus_range(2, 255)), stimulus_bits()));
            default: out.push_back(config_word(8'h00, {8'(stimulus_bits()), mask_choices[stimulus_range(0, 3)]}));
          endcase
        end
      end
    end
  endfunction

  // Quad with explicit primitives, live where the shape index is not negative
  function logic [639:0] directed_quad(int qx, int qy, int p0, int p1, int p2, int p3);
      int chosen [4];
    chosen[0] = p0;
    chosen[1] = p1;
    chosen[2] = p2;
    chosen[3] = p3;
    for (int index = 0; index < 4; index++) begin
      pixel_primitive[qy + index / 2][qx + index % 2] = chosen[index];
    end
    return quad_word(qx, qy);
  endfunction

endclass

module palisade_tb;

  // PORTS
  logic clk;
  logic rst_n;
  logic dr_valid;
  logic dr_ready;
  logic [639:0] dr_data;
  logic ray_q_valid;
  logic [165:0] ray_q_data;
  logic ray_credit;
  logic ray_hit0_valid;
  logic [13:0] ray_hit0_data;
  logic ray_hit0_ready;
  logic ray_hit1_valid;
  logic [13:0] ray_hit1_data;
  logic ray_hit1_ready;
  logic shd_valid;
  logic shd_ready;
  logic [79:0] shd_data;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  palisade dut (
    .clk(clk),
    .rst_n(rst_n),
    .dr_valid(dr_valid),
    .dr_ready(dr_ready),
    .dr_data(dr_data),
    .ray_q_valid(ray_q_valid),
    .ray_q_data(ray_q_data),
    .ray_credit(ray_credit),
    .ray_hit0_valid(ray_hit0_valid),
    .ray_hit0_data(ray_hit0_data),
    .ray_hit0_ready(ray_hit0_ready),
    .ray_hit1_valid(ray_hit1_valid),
    .ray_hit1_data(ray_hit1_data),
    .ray_hit1_ready(ray_hit1_ready),
    .shd_valid(shd_valid),
    .shd_ready(shd_ready),
    .shd_data(shd_data),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int seed;
  real period_ns;
  longint max_cycles;

  // RANDOM STREAMS
  // Stimulus and timing draw from separate streams, so a change of timing
  // leaves the input words of a run as they were.
  logic [63:0] timing_state;

  function automatic logic [63:0] next_random(ref logic [63:0] state);
      state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int timing_range(int low, int high);
    logic [63:0] value;
    value = next_random(timing_state);
    return low + int'(value[62:31] % (high - low + 1));
  endfunction

  function automatic bit timing_chance(int percent);
      return timing_range(0, 99) < percent;
  endfunction

  // TIMING KNOBS
  // The test program changes these at the falling edge only.
  int link_gap_pct;
  int shd_ready_pct;
  bit shd_stall;
  int hit_latency_min;
  int hit_latency_max;
  int credit_latency_min;
  int credit_latency_max;
  bit credit_hold;
  int extra_credit_pulses;
  bit hold_all_hits;
  logic [3:0] hold_banks;
  int port_mode;                             // 0 random, 1 port 0, 2 port 1
  logic [15:0] hold_coverage [int];          // block key to the coverage of a group held back
  bit latency_check;

  // SCOREBOARD STATE
  palisade_model model;

  typedef struct {
    logic [9:0] tag;
    logic [3:0] hits;
    longint due;
    int port;
    bit held;
    bit stray;
    int block_key;
    bit split;
    bit part;
  } pending_hit_t;

  typedef struct {
    int block_key;
    logic [3:0] hits;
  } outstanding_t;

  logic [639:0] link_queue [$];
  pending_hit_t hit_pending [$];
  outstanding_t outstanding [int];
  longint credit_due [$];
  longint last_hit_cycle [int];
  int block_hits_taken [int];                // hits of each block key taken at the ports
  longint hit_taken_cycle [int];             // by tag, for the split cases

  bit port_busy [2];
  pending_hit_t port_item [2];

  longint cycle;
  int dut_credits;
  int credit_pulses_left;
  int tiles_begun;
  int words_taken;
  int queries_seen;
  int hits_taken;
  int bank_queries [4];
  int strays_taken;
  int strays_sent;
  longint idle_cycles;

  // Link accounting for the throughput figure
  longint link_words;
  longint link_first;
  longint link_last;

  // Retire port state
  bit shd_held;
  logic [79:0] shd_previous;
  bit head_seen_valid;
  int latency_worst;
  int latency_blocks;
  int latency_worst_any;

  // Counters for the summary
  int ready_low_cycles;
  int hit_ready_low_cycles;
  int both_hits_cycles;
  int shd_stall_cycles;
  int resets_done;

  // Port digest, folded in every cycle outside a reset
  logic [63:0] port_digest;
  longint digest_cycles;

  // Depth split
  logic [155:0] previous_query;
  bit threshold_given;
  logic [31:0] threshold_setting;
  int split_queries_seen;

  // Reset sequencing
  int reset_request;
  int reset_length;
  longint reset_assert_edge;
  longint reset_release_edge;
  int reset_phase;                           // 0 none, 1 asserted, 2 released
  bit in_reset_window;
  bit reset_cleared;
  bit armed;                                 // first reset has acted

  // Data outputs from a reset to their first transfer
  bit outputs_from_reset;                    // a reset has acted since time zero
  bit query_since_reset;
  bit word_since_reset;
  int quiet_query_cycles;                    // cycles judged with no query yet
  int quiet_word_cycles;

  // Totals kept across resets
  int total_queries;
  int total_words;
  int total_link_words;
  int total_tiles;

  // FAILURE
  bit failed;

  function automatic void fail(string message);
      if (!failed) begin
      $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    end
    failed = 1;
    $finish;
  endfunction

  // CLOCK
  initial begin
    clk = 0;
    scan_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // BENCH RESET
  // The ray unit, the scoreboard and the model restart together with the block.
  function automatic void clear_bench();
      model.reset();
    link_queue.delete();
    hit_pending.delete();
    outstanding.delete();
    credit_due.delete();
    last_hit_cycle.delete();
    block_hits_taken.delete();
    hit_taken_cycle.delete();
    port_busy[0] = 0;
    port_busy[1] = 0;
    dut_credits = RAY_CREDITS;
    tiles_begun = 0;
    words_taken = 0;
    queries_seen = 0;
    hits_taken = 0;
    link_words = 0;
    link_first = -1;
    link_last = -1;
    shd_held = 0;
    head_seen_valid = 0;
    armed = 1;
  endfunction

  // QUERY PORT
  function automatic void take_query();
      query_t expected;
    pending_hit_t hit;
    outstanding_t record;
    int key;
    // Each group enters the queue once, so no two queries in a row carry the same group
    if (queries_seen > 0 && ray_q_data[165:10] === previous_query) begin
      fail($sformatf("query %0d repeats the group of the query before it", queries_seen));
    end
    previous_query = ray_q_data[165:10];
    if (model.queries.size() == 0) begin
      fail($sformatf("query %h with none expected", ray_q_data));
    end
    expected = model.queries.pop_front();
    if (ray_q_data[165:8] !== expected.data[165:8]) begin
      fail($sformatf("query %0d mismatch: got %h, expected %h (tile %0d block %0d,%0d)",
                     queries_seen, ray_q_data[165:8], expected.data[165:8],
                     expected.tile, expected.bx, expected.by));
    end
    if (dut_credits == 0) begin
      fail("query issued with no ray credit");
    end
    dut_credits--;
    if (outstanding.exists(int'(ray_q_data[9:0]))) begin
      fail($sformatf("record %0d of bank %0d given out while it holds a group",
                     ray_q_data[7:0], ray_q_data[9:8]));
    end
    key = expected.tile * 256 + expected.by * 16 + expected.bx;
    record.block_key = key;
    record.hits = expected.hits;
    outstanding[int'(ray_q_data[9:0])] = record;
    queries_seen++;
    total_queries++;
    bank_queries[ray_q_data[9:8]]++;

    hit.tag = ray_q_data[9:0];
    hit.hits = expected.hits;
    hit.due = cycle + timing_range(hit_latency_min, hit_latency_max);
    hit.port = port_mode == 1 ? 0 : (port_mode == 2 ? 1 : timing_range(0, 1));
    hit.held = hold_all_hits || hold_banks[ray_q_data[9:8]]
               || (hold_coverage.exists(key) && hold_coverage[key] == expected.data[145:130]);
    hit.stray = 0;
    hit.block_key = key;
    hit.split = expected.split;
    hit.part = expected.part;
    hit_pending.push_back(hit);
    credit_due.push_back(cycle + timing_range(credit_latency_min, credit_latency_max));
    split_queries_seen += expected.split;
  endfunction

  // HIT PORTS
  function automatic void take_hit(int port);
      pending_hit_t hit;
    hit = port_item[port];
    port_busy[port] = 0;
    hits_taken++;
    if (hit.stray) begin
      strays_taken++;
      return;
    end
    if (!outstanding.exists(int'(hit.tag))) begin
      fail($sformatf("bench hit for record %0d of bank %0d has no query", hit.tag[7:0], hit.tag[9:8]));
    end
    outstanding.delete(int'(hit.tag));
    last_hit_cycle[hit.block_key] = cycle;
    hit_taken_cycle[int'(hit.tag)] = cycle;
    if (block_hits_taken.exists(hit.block_key)) begin
      block_hits_taken[hit.block_key]++;
    end else begin
      block_hits_taken[hit.block_key] = 1;
    end
  endfunction

  function automatic void drive_hit_port(int port);
      int chosen;
    if (port_busy[port]) begin
      return;
    end
    chosen = -1;
    for (int index = 0; index < hit_pending.size(); index++) begin
      if (chosen < 0 && !hit_pending[index].held && hit_pending[index].due <= cycle
          && hit_pending[index].port == port) begin
        chosen = index;
      end
    end
    if (chosen >= 0) begin
      port_item[port] = hit_pending[chosen];
      hit_pending.delete(chosen);
      port_busy[port] = 1;
    end
  endfunction

  // RETIRE PORT
  function automatic void watch_retire();
      word_t expected;
    if (!shd_valid) begin
      return;
    end
    if (model.words.size() == 0) begin
      fail($sformatf("retire word %h with none expected", shd_data));
    end
    expected = model.words[0];

    // First edge with the word valid
    if (!head_seen_valid) begin
      int key;
      int landed;
      head_seen_valid = 1;
      key = expected.tile * 256 + expected.by * 16 + expected.bx;

      // Every query of a counted block, both parts of a split group included, has its hit taken
      landed = block_hits_taken.exists(key) ? block_hits_taken[key] : 0;
      if (expected.groups <= 31 && landed != expected.groups) begin
        fail($sformatf("retire word of tile %0d block %0d,%0d valid after %0d of its %0d hits",
                       expected.tile, expected.bx, expected.by, landed, expected.groups));
      end
      if (last_hit_cycle.exists(key)) begin
        int latency;
        latency = int'(cycle - last_hit_cycle[key]);
        if (latency > latency_worst_any) begin
          latency_worst_any = latency;
        end
        if (latency_check) begin
          latency_blocks++;
          if (latency > latency_worst) begin
            latency_worst = latency;
          end
          if (latency > 9) begin
            fail($sformatf("hit to word took %0d cycles for block %0d,%0d, above the limit of 9",
                           latency, expected.bx, expected.by));
          end
        end
      end
    end

    if (!shd_ready) begin
      return;
    end
    if ((shd_data & expected.care) !== (expected.data & expected.care)) begin
      fail($sformatf("retire word %0d (tile %0d block %0d,%0d) mismatch: got %h, expected %h, care %h",
                     words_taken, expected.tile, expected.bx, expected.by,
                     shd_data, expected.data, expected.care));
    end
    void'(model.words.pop_front());
    if (last_hit_cycle.exists(expected.tile * 256 + expected.by * 16 + expected.bx)) begin
      last_hit_cycle.delete(expected.tile * 256 + expected.by * 16 + expected.bx);
    end
    if (block_hits_taken.exists(expected.tile * 256 + expected.by * 16 + expected.bx)) begin
      block_hits_taken.delete(expected.tile * 256 + expected.by * 16 + expected.bx);
    end
    head_seen_valid = 0;
    words_taken++;
    total_words++;
  endfunction

  // LINK PORT
  function automatic void take_link_word();
      logic [639:0] word;
    word = link_queue.pop_front();
    if (word[159:158] == KIND_BEGIN) begin
      // The begin may wait inside the link buffer, so up to two more are taken
      if (tiles_begun - words_taken / 256 >= 6) begin
        fail("tile begin accepted with six tiles in flight");
      end
      tiles_begun++;
      total_tiles++;
    end
    model.step(word);
    link_words++;
    total_link_words++;
    if (link_first < 0) begin
      link_first = cycle;
    end
    link_last = cycle;
  endfunction

  // CYCLE PROCESS
  // Reads the outputs as they stood before the edge, then drives the inputs
  // for the next cycle with nonblocking assignments.
  always @(posedge clk) begin
    bit progress;
    bit reset_checks;
    cycle = cycle + 1;
    progress = 0;

    if (cycle > max_cycles) begin
      fail("watchdog: run too long");
    end

    // Port rules
    if (armed && ray_hit0_ready !== ray_hit1_ready) begin
      fail("ray_hit0_ready and ray_hit1_ready differ");
    end
    if (shd_held && !in_reset_window && shd_valid !== 1'b1) begin
      fail("shd_valid fell before the word was taken");
    end
    if (shd_held && !in_reset_window && shd_data !== shd_previous) begin
      fail("shd_data changed while held");
    end

    // Outputs inside a reset
    reset_checks = reset_phase != 0 && cycle >= reset_assert_edge + 4
                   && (reset_phase == 1 || cycle <= reset_release_edge + 6);
    if (reset_checks) begin
      if (dr_ready !== 1'b0 || ray_hit0_ready !== 1'b0 || ray_hit1_ready !== 1'b0) begin
        fail("a ready is high inside the reset");
      end
      if (shd_valid !== 1'b0 || ray_q_valid !== 1'b0) begin
        fail("a valid is high inside the reset");
      end
    end

    // Data outputs before their first transfer after a reset. They clear one edge after the valids.
    if (reset_phase == 1 && cycle == reset_assert_edge + 5) begin
      outputs_from_reset = 1;
      query_since_reset = 0;
      word_since_reset = 0;
    end
    if (outputs_from_reset) begin
      query_since_reset |= ray_q_valid === 1'b1;
      word_since_reset |= shd_valid === 1'b1;
      if (!query_since_reset) begin
        quiet_query_cycles++;
        if (ray_q_data !== 166'd0) begin
          fail($sformatf("ray_q_data %h is not zero between the reset and the first query", ray_q_data));
        end
      end
      if (!word_since_reset) begin
        quiet_word_cycles++;
        if (shd_data !== 80'd0) begin
          fail($sformatf("shd_data %h is not zero between the reset and the first retire word", shd_data));
        end
      end
    end
    if (reset_phase == 2 && cycle == reset_release_edge + 7) begin
      if (dr_ready !== 1'b1 || ray_hit0_ready !== 1'b1) begin
        fail("readies not high from the sixth edge after the reset release");
      end
      reset_phase = 0;
    end

    // Transfers of this edge
    if (!armed) begin
      // Outputs are not judged before the first reset has acted
    end else begin
    if (dr_valid && dr_ready) begin
      take_link_word();
      progress = 1;
    end
    if (ray_q_valid) begin
      if (!in_reset_window) begin
        take_query();
      end
      progress = 1;
    end
    if (ray_hit0_valid && ray_hit0_ready) begin
      take_hit(0);
      progress = 1;
    end
    if (ray_hit1_valid && ray_hit1_ready) begin
      take_hit(1);
      progress = 1;
    end
    if (ray_credit && !in_reset_window) begin
      if (dut_credits < RAY_CREDITS) begin
        dut_credits++;
      end
      progress = 1;
    end
    watch_retire();
    if (shd_valid && shd_ready) begin
      progress = 1;
    end
    shd_held = shd_valid && !shd_ready;
    shd_previous = shd_data;
    end

    // Port digest
    if (armed && !in_reset_window) begin
      port_digest = mix64(port_digest ^ {59'd0, dr_ready, ray_hit0_ready, ray_hit1_ready, ray_q_valid, shd_valid});
      if (ray_q_valid) begin
        port_digest = mix64(port_digest ^ ray_q_data[63:0]);
        port_digest = mix64(port_digest ^ ray_q_data[127:64]);
        port_digest = mix64(port_digest ^ {26'd0, ray_q_data[165:128]});
      end
      if (shd_valid) begin
        port_digest = mix64(port_digest ^ shd_data[63:0]);
        port_digest = mix64(port_digest ^ {48'd0, shd_data[79:64]});
      end
      digest_cycles++;
    end

    // Statistics
    if (!dr_ready && dr_valid) begin
      ready_low_cycles++;
    end
    if (!ray_hit0_ready && (ray_hit0_valid || ray_hit1_valid)) begin
      hit_ready_low_cycles++;
    end
    if (ray_hit0_valid && ray_hit1_valid && ray_hit0_data[9:8] == ray_hit1_data[9:8]) begin
      both_hits_cycles++;
    end
    if (shd_valid && !shd_ready) begin
      shd_stall_cycles++;
    end

    // Reset sequence
    if (reset_phase == 1 && cycle == reset_assert_edge + 3) begin
      clear_bench();
      in_reset_window = 1;
      reset_cleared = 1;
      resets_done++;
    end
    if (reset_phase == 2 && cycle == reset_release_edge + 5) begin
      in_reset_window = 0;
    end
    if (reset_phase == 1 && cycle == reset_assert_edge + reset_length) begin
      rst_n <= 1;
      reset_release_edge = cycle;
      reset_phase = 2;
    end
    if (reset_request > 0 && reset_phase == 0) begin
      rst_n <= 0;
      reset_length = reset_request;
      reset_request = 0;
      reset_assert_edge = cycle;
      reset_phase = 1;
      reset_cleared = 0;
    end

    // Watchdog on progress
    if (progress || (link_queue.size() == 0 && model.queries.size() == 0 && outstanding.num() == 0
                     && model.words.size() == 0)) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (idle_cycles > 6000) begin
        fail("watchdog: no transfer for 6000 cycles with work pending");
      end
    end

    // LINK DRIVE
    if (!dr_valid || dr_ready || in_reset_window) begin
      if (link_queue.size() > 0 && !timing_chance(link_gap_pct)) begin
        dr_valid <= 1;
        dr_data <= link_queue[0];
      end else begin
        dr_valid <= 0;
        dr_data <= '0;
      end
    end

    // RAY UNIT DRIVE
    if (in_reset_window) begin
      port_busy[0] = 0;
      port_busy[1] = 0;
    end else begin
      drive_hit_port(0);
      drive_hit_port(1);
    end
    ray_hit0_valid <= port_busy[0];
    ray_hit0_data <= port_busy[0] ? {port_item[0].hits, port_item[0].tag} : 14'd0;
    ray_hit1_valid <= port_busy[1];
    ray_hit1_data <= port_busy[1] ? {port_item[1].hits, port_item[1].tag} : 14'd0;

    begin
      bit pulse;
      pulse = 0;
      if (!credit_hold && !in_reset_window) begin
        for (int index = 0; index < credit_due.size(); index++) begin
          if (!pulse && credit_due[index] <= cycle) begin
            credit_due.delete(index);
            pulse = 1;
          end
        end
        if (!pulse && extra_credit_pulses > 0) begin
          extra_credit_pulses--;
          pulse = 1;
        end
      end
      if (in_reset_window && (reset_phase == 1 || cycle < reset_release_edge + 3) && timing_chance(30)) begin
        pulse = 1;
      end
      ray_credit <= pulse;
    end

    // SHADING DRIVE
    shd_ready <= !shd_stall && timing_chance(shd_ready_pct);
  end

  // STIMULUS
  scene_source scene;
  int tiles_pushed;

  // Whole tile; returns its number since the last reset
  function automatic int push_tile(int style, int order, bit with_end, int send_empty_pct, bit family);
      int number;
    scene.build_scene(style, family);
    number = tiles_pushed;
    tiles_pushed++;
    link_queue.push_back(scene.begin_word(8'(scene.stimulus_bits())));
    scene.out.delete();
    scene.push_quads(order, send_empty_pct);
    foreach (scene.out[index]) begin
      link_queue.push_back(scene.out[index]);
    end
    if (with_end) begin
      link_queue.push_back(scene.end_word());
    end
    return number;
  endfunction

  // TEST PROGRAM HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_link_done();
    while (link_queue.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(2);
  endtask

  task automatic wait_queries_issued();
    wait_link_done();
    while (model.queries.size() > 0) begin
      @(negedge clk);
    end
  endtask

  function automatic void release_hits(int bank);
      for (int index = 0; index < hit_pending.size(); index++) begin
      if (bank < 0 || int'(hit_pending[index].tag[9:8]) == bank) begin
        hit_pending[index].held = 0;
      end
    end
  endfunction

  task automatic drain();
    hold_all_hits = 0;
    hold_banks = 0;
    credit_hold = 0;
    shd_stall = 0;
    release_hits(-1);
    while (link_queue.size() > 0 || model.queries.size() > 0 || outstanding.num() > 0
           || hit_pending.size() > 0 || port_busy[0] || port_busy[1] || model.words.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(40);
  endtask

  task automatic reset_block(int length);
    reset_request = length;
    @(negedge clk);
    while (!reset_cleared) begin
      @(negedge clk);
    end
    tiles_pushed = 0;
  endtask

  task automatic wait_reset_done();
    while (reset_phase != 0) begin
      @(negedge clk);
    end
  endtask

  function automatic void default_timing();
      link_gap_pct = 0;
    shd_ready_pct = 100;
    shd_stall = 0;
    hit_latency_min = 4;
    hit_latency_max = 40;
    credit_latency_min = 1;
    credit_latency_max = 6;
    credit_hold = 0;
    hold_all_hits = 0;
    hold_banks = 0;
    port_mode = 0;
  endfunction

  function automatic void random_timing();
      link_gap_pct = timing_chance(50) ? 0 : timing_range(1, 40);
    shd_ready_pct = timing_chance(40) ? 100 : timing_range(20, 99);
    hit_latency_min = timing_range(1, 20);
    hit_latency_max = hit_latency_min + timing_range(0, 120);
    credit_latency_min = timing_range(1, 10);
    credit_latency_max = credit_latency_min + timing_range(0, 60);
    port_mode = timing_chance(80) ? 0 : timing_range(1, 2);
  endfunction

  // Stray hits in a quiet window, so no record can be given out meanwhile
  task automatic send_strays(int count);
    int target;
    wait_queries_issued();
    target = strays_taken + count;
    for (int index = 0; index < count; index++) begin
      pending_hit_t hit;
      logic [9:0] tag;
      tag = 10'(scene.stimulus_bits());
      while (outstanding.exists(int'(tag))) begin
        tag = tag + 1;
      end
      hit.tag = tag;
      hit.hits = 4'(scene.stimulus_bits());
      hit.due = 0;
      hit.port = scene.stimulus_range(0, 1);
      hit.held = 0;
      hit.stray = 1;
      hit.block_key = -1;
      hit.split = 0;
      hit.part = 0;
      hit_pending.push_back(hit);
      strays_sent++;
    end
    while (strays_taken < target) begin
      @(negedge clk);
    end
  endtask

  // Credit check: with returns held, exactly RAY_CREDITS queries leave
  task automatic credit_probe();
    int start;
    credit_hold = 1;
    start = queries_seen;
    void'(push_tile(STYLE_NOISE, ORDER_MORTON, 1, 0, 0));
    wait_cycles(400);
    if (queries_seen - start + model.queries.size() <= RAY_CREDITS) begin
      fail("credit probe scene has too few groups");
    end
    if (queries_seen - start != RAY_CREDITS) begin
      fail($sformatf("%0d queries left with credit returns held, expected %0d",
                     queries_seen - start, RAY_CREDITS));
    end
    credit_hold = 0;
  endtask

  // TABLE SWEEP
  // A second model follows the words as they are queued, so that each quad can be aimed at
  // one entry, target and candidate of the table as it will then stand. The aimed candidate's
  // rank equals the entry's or lies one below, so the low rank bits decide the merge. An entry
  // merged in place takes no further merge until it leaves, so that its query shows the result.
  typedef struct {
    int evict;                               // the entry leaves in the same step
    int count;                               // candidates of the quad
    int target;
    int entry;
    int focus;                               // candidate that meets the entry
    int place;                               // quad of the block
    int samples;                             // live sample mask
    int key;
  } sweep_choice_t;

  palisade_model sweep_plan;
  int sweep_covered [int];
  int sweep_shape [int];                     // primitive ID to scene index
  int sweep_merged [OPEN_GROUPS];            // primitive ID merged in place, or -1
  int sweep_order [$];                       // entries in target order
  int sweep_origin;
  int sweep_aimed;
  int sweep_evicting;

  function automatic int sweep_rank(int place, int sample);
      return RANK[((place / 2) * 2 + sample / 2) * 4 + (place % 2) * 2 + sample % 2];
  endfunction

  // Equal even or odd, one below an even or odd rank, lower, higher
  function automatic int sweep_relation(int rank, int entry_rank);
      if (rank == entry_rank) begin
      return entry_rank % 2;
    end
    if (rank == entry_rank - 1) begin
      return 2 + entry_rank % 2;
    end
    return rank < entry_rank ? 4 : 5;
  endfunction

  function automatic int sweep_fresh();
      int index;
    index = scene.new_primitive(0);
    while (sweep_shape.exists(int'(scene.primitives[index].id))) begin
      index = scene.new_primitive(0);
    end
    sweep_shape[int'(scene.primitives[index].id)] = index;
    return index;
  endfunction

  function automatic void sweep_push(logic [639:0] word);
      link_queue.push_back(word);
    sweep_plan.step(word);
  endfunction

  // Every live sample gets a new position, so that each query shows which sample it kept
  function automatic void sweep_quad(int block_x, int block_y, int place, int shapes [4]);
      foreach (shapes[index]) begin
      if (shapes[index] >= 0) begin
        sweep_origin++;
        scene.primitives[shapes[index]].origin_x = real'(sweep_origin) / 4.0;
      end
    end
    sweep_push(scene.directed_quad(block_x * 4 + (place % 2) * 2, block_y * 4 + (place / 2) * 2,
                                   shapes[0], shapes[1], shapes[2], shapes[3]));
  endfunction

  function automatic int sweep_shape_of(int entry);
      return sweep_shape[int'(sweep_plan.table_entries[entry].prim)];
  endfunction

  // Free entries in ascending index, then valid entries from oldest to youngest
  function automatic void sweep_targets();
      sweep_order.delete();
    for (int index = 0; index < OPEN_GROUPS; index++) begin
      if (!sweep_plan.table_entries[index].valid) begin
        sweep_order.push_back(index);
      end
    end
    for (int rank = 0; rank < OPEN_GROUPS; rank++) begin
      int oldest;
      oldest = -1;
      for (int index = 0; index < OPEN_GROUPS; index++) begin
        if (sweep_plan.table_entries[index].valid && !(index inside {sweep_order})
            && (oldest < 0 || sweep_plan.table_entries[index].age < sweep_plan.table_entries[oldest].age)) begin
          oldest = index;
        end
      end
      if (oldest >= 0) begin
        sweep_order.push_back(oldest);
      end
    end
  endfunction

  function automatic void sweep_step(int block_x, int block_y);
      sweep_choice_t choices [$];
    sweep_choice_t open [$];
    sweep_choice_t choice;
    bit usable [OPEN_GROUPS];
    int usable_count;
    int shapes [4];
    sweep_targets();
    usable_count = 0;
    for (int index = 0; index < OPEN_GROUPS; index++) begin
      usable[index] = sweep_plan.table_entries[index].valid
                      && sweep_merged[index] != int'(sweep_plan.table_entries[index].prim);
      usable_count += usable[index];
    end

    // Possible aims
    for (int evict = 0; evict < 2; evict++) begin
      for (int count = 1; count <= 4; count++) begin
        for (int entry = 0; entry < OPEN_GROUPS; entry++) begin
          int target;
          if (!usable[entry]) begin
            continue;
          end
          target = 0;
          if (evict) begin
            while (target < count - 1 && sweep_order[target] != entry) begin
              target++;
            end
            if (target == count - 1) begin
              continue;
            end
          end else if (usable_count < count) begin
            continue;
          end
          for (int focus = 0; focus < count; focus++) begin
            for (int place = 0; place < 4; place++) begin
              for (int samples = 1; samples < 16; samples++) begin
                int seen;
                int sample;
                if ($countones(samples) != count) begin
                  continue;
                end
                seen = 0;
                sample = 0;
                for (int index = 0; index < 4; index++) begin
                  if (samples[index]) begin
                    if (seen == focus) begin
                      sample = index;
                    end
                    seen++;
                  end
                end
                choice.evict = evict;
                choice.count = count;
                choice.target = target;
                choice.entry = entry;
                choice.focus = focus;
                choice.place = place;
                choice.samples = samples;
                choice.key = evict * 1000 + target * 200 + entry * 24 + focus * 6
                             + sweep_relation(sweep_rank(place, sample), sweep_plan.table_entries[entry].rep.rank);
                choices.push_back(choice);
                if (!sweep_covered.exists(choice.key)) begin
                  open.push_back(choice);
                end
              end
            end
          end
        end
      end
    end

    // New groups only, often with a rank 7 or 15 pixel
    if (choices.size() == 0 || (open.size() == 0 && scene.stimulus_chance(50)) || scene.stimulus_chance(15)) begin
      int place;
      int samples;
      if (scene.stimulus_chance(40)) begin
        place = scene.stimulus_chance(50) ? 1 : 3;
        samples = 8 | scene.stimulus_range(0, 7);
      end else begin
        place = scene.stimulus_range(0, 3);
        samples = scene.stimulus_range(1, 15);
      end
      foreach (shapes[index]) begin
        shapes[index] = samples[index] ? sweep_fresh() : -1;
      end
      sweep_quad(block_x, block_y, place, shapes);
      return;
    end

    if (open.size() > 0) begin
      choice = open[scene.stimulus_range(0, open.size() - 1)];
    end else begin
      choice = choices[scene.stimulus_range(0, choices.size() - 1)];
    end

    // Aimed quad
    begin
      int others [$];
      int candidate;
      for (int index = 0; index < OPEN_GROUPS; index++) begin
        if (usable[index] && index != choice.entry) begin
          others.push_back(index);
        end
      end
      candidate = 0;
      for (int index = 0; index < 4; index++) begin
        shapes[index] = -1;
        if (choice.samples & (1 << index)) begin
          if (candidate == choice.focus) begin
            shapes[index] = sweep_shape_of(choice.entry);
          end else if (choice.evict) begin
            shapes[index] = sweep_fresh();
          end else begin
            int pick;
            pick = scene.stimulus_range(0, others.size() - 1);
            shapes[index] = sweep_shape_of(others[pick]);
            others.delete(pick);
          end
          candidate++;
        end
      end
    end
    if (!choice.evict) begin
      sweep_merged[choice.entry] = int'(sweep_plan.table_entries[choice.entry].prim);
    end
    sweep_covered[choice.key] = 1;
    sweep_aimed++;
    sweep_evicting += choice.evict;
    sweep_quad(block_x, block_y, choice.place, shapes);
  endfunction

  task automatic table_sweep(int tiles);
    logic [63:0] saved;
    int shapes [4];
    saved = scene.stimulus_state;
    scene.stimulus_state = mix64(saved ^ 64'h7AB1E);
    sweep_plan = new();
    sweep_covered.delete();
    sweep_shape.delete();
    sweep_origin = 0;
    sweep_aimed = 0;
    sweep_evicting = 0;
    foreach (sweep_merged[index]) begin
      sweep_merged[index] = -1;
    end
    scene.clear_scene();
    sweep_push(scene.config_word(8'h00, 32'h00FFFFFF));

    // Candidate 3 on an equal odd rank at each entry
    for (int entry = 0; entry < OPEN_GROUPS; entry++) begin
      int held;
      int place;
      sweep_push(scene.begin_word(8'(entry)));
      tiles_pushed++;
      for (int index = 0; index < entry; index++) begin
        shapes[0] = sweep_fresh();
        shapes[1] = -1;
        shapes[2] = -1;
        shapes[3] = -1;
        sweep_quad(5, 9, 0, shapes);
      end
      place = entry % 2 ? 3 : 1;
      held = sweep_fresh();
      shapes = '{-1, -1, -1, held};
      sweep_quad(5, 9, place, shapes);
      shapes[0] = sweep_fresh();
      shapes[1] = sweep_fresh();
      shapes[2] = sweep_fresh();
      shapes[3] = held;
      sweep_quad(5, 9, place, shapes);
      sweep_push(scene.end_word());
    end

    // Aimed merges, one block a tile, at most 31 groups of it
    for (int tile = 0; tile < tiles; tile++) begin
      int block_x;
      int block_y;
      int start;
      int steps;
      block_x = scene.stimulus_range(0, 15);
      block_y = scene.stimulus_range(0, 15);
      sweep_push(scene.begin_word(8'(scene.stimulus_bits())));
      tiles_pushed++;
      start = sweep_plan.query_count;
      steps = scene.stimulus_chance(20) ? scene.stimulus_range(0, 4) : 60;
      for (int step = 0; step < steps && sweep_plan.query_count - start < 20; step++) begin
        sweep_step(block_x, block_y);
      end
      if (tile == tiles - 1 || scene.stimulus_chance(75)) begin
        sweep_push(scene.end_word());
      end
    end
    scene.stimulus_state = saved;
    $display("table sweep: %0d aimed quads, %0d evict their entry, %0d cases", sweep_aimed, sweep_evicting,
             sweep_covered.num());
  endtask

  // TESTS
  task automatic test_workload();
    default_timing();
    hit_latency_min = 6;
    hit_latency_max = 30;
    credit_latency_min = 1;
    credit_latency_max = 4;
    link_queue.push_back(scene.config_word(8'h00, 32'h00FFFFFF));
    if (threshold_given) begin
      link_queue.push_back(scene.config_word(8'h01, threshold_setting));
    end
    for (int tile = 0; tile < 8; tile++) begin
      void'(push_tile(STYLE_MIX, ORDER_MORTON, 1, 100, 0));
    end
    drain();
    $display("FIGURE quad_rate_pct %0.2f", 100.0 * real'(link_words) / real'(link_last - link_first + 1));

    // Split share and the latency of split blocks at the threshold given
    if (threshold_given) begin
      $display("workload: threshold %h, %0d groups, %0d split, %0d queries in %0d cycles of link traffic",
               threshold_setting, model.groups_left, model.groups_split, queries_seen, link_last - link_first + 1);
      $display("FIGURE query_rate_pct %0.2f", 100.0 * real'(queries_seen) / real'(link_last - link_first + 1));
      $display("FIGURE split_share_pct %0.2f", 100.0 * real'(model.groups_split) / real'(model.groups_left));
      latency_rounds();
    end
  endtask

  task automatic test_latency();
    default_timing();
    if (threshold_given) begin
      link_queue.push_back(scene.config_word(8'h01, threshold_setting));
    end
    latency_rounds();
  endtask

  task automatic latency_rounds();
    int tiles [2];
    default_timing();
    hold_all_hits = 1;
    latency_check = 1;
    for (int round = 0; round < 2; round++) begin
      int base_words;
      tiles[round] = push_tile(round == 0 ? STYLE_SPARSE : STYLE_BLOCKS, ORDER_MORTON, 1, 0, 0);
      base_words = tiles[round] * 256;
      wait_queries_issued();
      for (int block = 0; block < 256; block++) begin
        int key;
        int count;
        int last;
        key = tiles[round] * 256 + block;
        count = 0;
        last = -1;
        foreach (hit_pending[index]) begin
          if (hit_pending[index].block_key == key) begin
            count++;
            last = index;
          end
        end
        if (count == 0) begin
          continue;
        end

        // Sequencer waits on this block
        while (words_taken < base_words + block) begin
          @(negedge clk);
        end
        wait_cycles(16);
        foreach (hit_pending[index]) begin
          if (hit_pending[index].block_key == key && index != last) begin
            hit_pending[index].held = 0;
            hit_pending[index].due = 0;
          end
        end
        if (count > 1) begin
          wait_cycles(14);
        end
        foreach (hit_pending[index]) begin
          if (hit_pending[index].block_key == key) begin
            hit_pending[index].held = 0;
            hit_pending[index].due = 0;
            hit_pending[index].port = block % 2;
          end
        end
        while (words_taken <= base_words + block) begin
          @(negedge clk);
        end
      end
    end
    drain();
    if (latency_blocks == 0) begin
      fail("no block measured");
    end
    $display("latency: %0d blocks measured without contention", latency_blocks);
    $display("FIGURE hit_to_word_cycles %0d", latency_worst);
  endtask

  task automatic test_reset();
    default_timing();
    for (int round = 0; round < 6; round++) begin
      random_timing();
      for (int tile = 0; tile < 3; tile++) begin
        void'(push_tile(scene.stimulus_range(0, 5), ORDER_MORTON, 1, 10, 0));
      end
      if (round == 2) begin
        // Reset while a tile begin waits for a slot
        shd_stall = 1;
        for (int tile = 0; tile < 4; tile++) begin
          void'(push_tile(STYLE_SPARSE, ORDER_MORTON, 1, 0, 0));
        end
        begin
          int baseline;
          baseline = ready_low_cycles;
          while (ready_low_cycles < baseline + 100) begin
            @(negedge clk);
          end
        end
        wait_cycles(scene.stimulus_range(50, 200));
      end else begin
        wait_cycles(scene.stimulus_range(60, 1200));
      end
      reset_block(round == 4 ? scene.stimulus_range(5, 12) : 4);
      shd_stall = 0;

      // Offered in the first cycle after the reset
      void'(push_tile(STYLE_MIX, ORDER_MORTON, 1, 0, 0));
      wait_reset_done();
    end
    default_timing();
    extra_credit_pulses = 20;
    drain();
    credit_probe();
    drain();
  endtask

  // RESTART
  // Resets where the block holds the most state, each with a word offered in the first
  // cycle after the reset ends. The cycle process judges the outputs up to their first transfer.
  task automatic test_restart();
    int resets;
    default_timing();
    resets = 0;

    // Word held on the retire port and queries held back by credits
    for (int round = 0; round < 3; round++) begin
      int start;
      void'(push_tile(STYLE_MIX, ORDER_MORTON, 1, 0, 0));
      start = words_taken;
      while (words_taken < start + 20 + round * 60) begin
        @(negedge clk);
      end
      shd_stall = 1;
      credit_hold = 1;
      void'(push_tile(STYLE_NOISE, ORDER_MORTON, 1, 0, 0));
      wait_cycles(scene.stimulus_range(100, 300));
      if (!shd_valid || ray_q_data === 166'd0) begin
        fail("restart scene left no word held or no query before the reset");
      end
      reset_block(round == 0 ? 4 : scene.stimulus_range(5, 12));
      resets++;
      shd_stall = 0;
      credit_hold = 0;
      void'(push_tile(STYLE_SPARSE, ORDER_MORTON, 1, 0, 0));
      wait_reset_done();
    end
    drain();

    // Reset right behind the first query, then behind the first retire word
    for (int round = 0; round < 2; round++) begin
      void'(push_tile(STYLE_MIX, ORDER_MORTON, 1, 0, 0));
      if (round == 0) begin
        while (queries_seen == 0) begin
          @(negedge clk);
        end
      end else begin
        while (words_taken == 0) begin
          @(negedge clk);
        end
      end
      reset_block(4);
      resets++;
      void'(push_tile(STYLE_BLOCKS, ORDER_MORTON, 1, 0, 0));
      wait_reset_done();
    end
    drain();

    // Random traffic, reset on a random cycle
    for (int round = 0; round < 4; round++) begin
      random_timing();
      scene.config_pct = scene.stimulus_range(0, 8);
      for (int tile = 0; tile < 2; tile++) begin
        void'(push_tile(scene.stimulus_range(0, 5), ORDER_MORTON, scene.stimulus_chance(80), 10, 0));
      end
      wait_cycles(scene.stimulus_range(20, 900));
      reset_block(scene.stimulus_range(4, 9));
      resets++;
      void'(push_tile(STYLE_FULL, ORDER_MORTON, 1, 0, 0));
      wait_reset_done();
    end
    scene.config_pct = 0;
    default_timing();
    drain();
    $display("restart: %0d resets, ray_q_data judged in %0d cycles before a query, shd_data in %0d cycles before a word",
             resets, quiet_query_cycles, quiet_word_cycles);
  endtask

  // TABLE TRAFFIC
  // A second model follows the words as they are queued, so that each quad can be chosen from
  // the table as it will then stand. Each tile fills the table to a chosen count of valid
  // entries, evicts from a full table, and ends by a tile end or a tile begin. Some tile ends
  // and evictions are followed by a reset a chosen number of cycles after the link takes them.
  palisade_model table_plan;
  int table_shape [int];                     // primitive ID to scene index
  int table_ends [OPEN_GROUPS + 1];          // tile ends by valid entries
  int table_evictions [5];                   // quads on a full table by misses
  int table_resets [16];                     // resets by cycles after their word
  int table_flush_steps;
  int table_gap_steps;                       // flush steps with free entries below valid ones
  int table_odd_steps;                       // entry 2 valid, entry 3 free, a higher entry valid
  int table_younger_free;                    // quad steps with a free entry younger than a valid one

  function automatic int table_fresh();
    int index;
    index = scene.new_primitive(0);
    while (table_shape.exists(int'(scene.primitives[index].id))) begin
      index = scene.new_primitive(0);
    end
    table_shape[int'(scene.primitives[index].id)] = index;
    return index;
  endfunction

  function automatic int table_valid();
    int count;
    count = 0;
    foreach (table_plan.table_entries[index]) begin
      count += table_plan.table_entries[index].valid;
    end
    return count;
  endfunction

  // Flush steps of a tile end as the grouper takes them, four lowest valid entries a step
  function automatic void table_note_end();
    bit valid [OPEN_GROUPS];
    int count;
    count = 0;
    foreach (valid[index]) begin
      valid[index] = table_plan.table_entries[index].valid;
      count += valid[index];
    end
    table_ends[count]++;
    forever begin
      int left;
      bit seen_free;
      bit gap;
      table_flush_steps++;
      gap = 0;
      seen_free = 0;
      foreach (valid[index]) begin
        gap |= seen_free && valid[index];
        seen_free |= !valid[index];
      end
      table_gap_steps += gap;
      if (OPEN_GROUPS > 4 && valid[2] && !valid[3]) begin
        for (int index = 4; index < OPEN_GROUPS; index++) begin
          if (valid[index]) begin
            table_odd_steps++;
            break;
          end
        end
      end
      if (count < 4) begin
        break;
      end
      left = 4;
      foreach (valid[index]) begin
        if (valid[index] && left > 0) begin
          valid[index] = 0;
          left--;
          count--;
        end
      end
    end
  endfunction

  function automatic void table_note_quad();
    foreach (table_plan.table_entries[free]) begin
      if (!table_plan.table_entries[free].valid) begin
        foreach (table_plan.table_entries[entry]) begin
          if (table_plan.table_entries[entry].valid
              && table_plan.table_entries[free].age > table_plan.table_entries[entry].age) begin
            table_younger_free++;
            return;
          end
        end
      end
    end
  endfunction

  function automatic void table_push(logic [639:0] word);
    link_queue.push_back(word);
    table_plan.step(word);
  endfunction

  // Quad of one block with the given number of new groups; other samples hit open entries or stay empty
  function automatic void table_quad(int block, int misses);
    int shapes [4];
    int hits [$];
    int place;
    int order [4];
    foreach (table_plan.table_entries[index]) begin
      if (table_plan.table_entries[index].valid
          && table_plan.table_entries[index].by * 16 + table_plan.table_entries[index].bx == block) begin
        hits.push_back(table_shape[int'(table_plan.table_entries[index].prim)]);
      end
    end
    order = '{0, 1, 2, 3};
    for (int index = 3; index > 0; index--) begin
      int other;
      int swap;
      other = scene.stimulus_range(0, index);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    foreach (order[index]) begin
      if (index < misses) begin
        shapes[order[index]] = table_fresh();
      end else if (hits.size() > 0 && scene.stimulus_chance(60)) begin
        shapes[order[index]] = hits[scene.stimulus_range(0, hits.size() - 1)];
      end else begin
        shapes[order[index]] = -1;
      end
    end
    place = scene.stimulus_range(0, 3);
    table_note_quad();
    table_push(scene.directed_quad((block % 16) * 4 + (place % 2) * 2, (block / 16) * 4 + (place / 2) * 2,
                                   shapes[0], shapes[1], shapes[2], shapes[3]));
  endfunction

  // Reset a chosen number of cycles after the link has taken the word of the given count
  task automatic table_reset(longint anchor, int offset);
    while (link_words < anchor) begin
      @(negedge clk);
    end
    wait_cycles(offset);
    reset_block(scene.stimulus_chance(70) ? 4 : scene.stimulus_range(5, 10));
    table_resets[offset]++;
    table_plan = new();
  endtask

  task automatic test_table();
    int reset_offset;
    default_timing();
    hit_latency_min = 2;
    hit_latency_max = 30;
    table_plan = new();
    table_shape.delete();
    reset_offset = 0;
    scene.clear_scene();

    for (int tile = 0; tile < 80; tile++) begin
      int blocks [3];
      int goal;
      int evicting;
      bit reset_now;
      random_timing();
      link_gap_pct = scene.stimulus_chance(70) ? 0 : link_gap_pct;
      foreach (blocks[index]) begin
        blocks[index] = scene.stimulus_range(0, 255);
      end
      if (!table_plan.tile_open) begin
        table_push(scene.begin_word(8'(scene.stimulus_bits())));
        tiles_pushed++;
      end

      // Fill to the chosen count, then evict from the full table
      goal = scene.stimulus_chance(60) ? OPEN_GROUPS : scene.stimulus_range(0, OPEN_GROUPS - 1);
      while (table_valid() < goal) begin
        int misses;
        misses = scene.stimulus_range(1, 4);
        if (misses > goal - table_valid()) begin
          misses = goal - table_valid();
        end
        table_quad(blocks[scene.stimulus_range(0, 2)], misses);
      end
      evicting = goal == OPEN_GROUPS ? scene.stimulus_range(0, 12) : 0;
      reset_now = 0;
      for (int step = 0; step < evicting && !reset_now; step++) begin
        int misses;
        misses = scene.stimulus_range(0, 4);
        table_evictions[misses]++;
        table_quad(blocks[scene.stimulus_range(0, 2)], misses);
        if (misses > 0 && scene.stimulus_chance(4)) begin
          table_reset(link_words + link_queue.size(), reset_offset);
          reset_offset = (reset_offset + 1) % 16;
          reset_now = 1;
        end
      end
      if (reset_now) begin
        continue;
      end

      // Tile end, or a tile begin that ends the open tile
      table_note_end();
      if (scene.stimulus_chance(25)) begin
        table_push(scene.begin_word(8'(scene.stimulus_bits())));
        tiles_pushed++;
      end else begin
        table_push(scene.end_word());
      end
      if (scene.stimulus_chance(35)) begin
        longint anchor;

        // Quads of a new tile stream in behind the tile end until the reset
        anchor = link_words + link_queue.size();
        if (!table_plan.tile_open) begin
          table_push(scene.begin_word(8'(scene.stimulus_bits())));
        end
        for (int index = 0; index < 6; index++) begin
          table_quad(blocks[0], scene.stimulus_range(1, 4));
        end
        table_reset(anchor, reset_offset);
        reset_offset = (reset_offset + 1) % 16;
      end
      while (link_queue.size() > 200) begin
        @(negedge clk);
      end
    end
    if (table_plan.tile_open) begin
      table_push(scene.end_word());
    end
    default_timing();
    drain();
    begin
      string ends;
      string evictions;
      string resets;
      ends = "";
      evictions = "";
      resets = "";
      foreach (table_ends[index]) begin
        ends = {ends, $sformatf(" %0d", table_ends[index])};
      end
      foreach (table_evictions[index]) begin
        evictions = {evictions, $sformatf(" %0d", table_evictions[index])};
      end
      foreach (table_resets[index]) begin
        resets = {resets, $sformatf(" %0d", table_resets[index])};
      end
      $display("table: tile ends by valid entries 0 to %0d:%s; full-table quads by misses 0 to 4:%s; resets by cycles after their word 0 to 15:%s",
               OPEN_GROUPS, ends, evictions, resets);
    end
    $display("table: %0d flush steps, %0d with free entries below valid ones, %0d with entry 2 valid below a free entry 3, %0d quads with a free entry younger than a valid one",
             table_flush_steps, table_gap_steps, table_odd_steps, table_younger_free);
  endtask

  task automatic test_backpressure();
    default_timing();

    // Long retire stalls
    for (int tile = 0; tile < 6; tile++) begin
      void'(push_tile(tile % 2 ? STYLE_MIX : STYLE_BLOCKS, ORDER_MORTON, 1, 0, 0));
    end
    for (int stretch = 0; stretch < 6; stretch++) begin
      shd_stall = 1;
      wait_cycles(scene.stimulus_range(150, 700));
      shd_stall = 0;
      shd_ready_pct = scene.stimulus_range(10, 100);
      wait_cycles(scene.stimulus_range(5, 80));
    end
    shd_ready_pct = 100;

    // No credits for long stretches
    for (int tile = 0; tile < 3; tile++) begin
      void'(push_tile(STYLE_NOISE, ORDER_MORTON, 1, 0, 0));
    end
    for (int stretch = 0; stretch < 4; stretch++) begin
      credit_hold = 1;
      wait_cycles(scene.stimulus_range(200, 600));
      credit_hold = 0;
      wait_cycles(scene.stimulus_range(5, 60));
    end
    drain();

    // Many hits held for one bank, then released together
    hit_latency_min = 1;
    hit_latency_max = 3;
    for (int round = 0; round < 2; round++) begin
      hold_banks = 4'b0001 << round * 2;
      for (int tile = 0; tile < 2; tile++) begin
        void'(push_tile(STYLE_MIX, ORDER_MORTON, 1, 0, 0));
      end
      wait_queries_issued();
      wait_cycles(20);
      foreach (hit_pending[index]) begin
        hit_pending[index].port = index % 2;
      end
      hold_banks = 0;
      release_hits(-1);
      drain();
    end

    // One late block holds the retire order
    default_timing();
    hold_all_hits = 1;
    void'(push_tile(STYLE_FULL, ORDER_MORTON, 1, 0, 0));
    wait_queries_issued();
    hold_all_hits = 0;
    begin
      int late;
      late = hit_pending[0].block_key;
      foreach (hit_pending[index]) begin
        if (hit_pending[index].block_key != late) begin
          hit_pending[index].held = 0;
        end
      end
      for (int tile = 0; tile < 5; tile++) begin
        void'(push_tile(STYLE_MIX, ORDER_MORTON, 1, 0, 0));
      end
      wait_cycles(2500);
      shd_ready_pct = 30;
      release_hits(-1);
    end
    drain();
  endtask

  task automatic test_review();
    int p [16];
    default_timing();

    // R4 full table, three victims, then four
    scene.clear_scene();
    link_queue.push_back(scene.begin_word(8'hA0));
    tiles_pushed++;
    foreach (p[index]) begin
      p[index] = scene.new_primitive(0);
    end
    link_queue.push_back(scene.directed_quad(0, 0, p[0], p[1], p[2], p[3]));
    link_queue.push_back(scene.directed_quad(2, 0, p[4], p[5], p[6], p[7]));
    link_queue.push_back(scene.directed_quad(0, 2, p[8], p[9], p[10], p[11]));
    link_queue.push_back(scene.directed_quad(2, 2, p[12], p[12], p[13], p[14]));
    link_queue.push_back(scene.directed_quad(4, 0, p[0], p[1], p[2], p[3]));

    // R4 victim hit in the same step: the oldest entry is matched and taken
    link_queue.push_back(scene.directed_quad(4, 2, p[0], p[5], p[15], -1));
    link_queue.push_back(scene.directed_quad(6, 0, p[1], p[2], p[3], p[4]));
    link_queue.push_back(scene.directed_quad(6, 2, p[1], p[6], p[7], p[8]));
    link_queue.push_back(scene.directed_quad(6, 2, p[1], p[6], p[7], p[8]));

    // R3 tile end right behind a quad of a new shape
    link_queue.push_back(scene.directed_quad(8, 8, p[9], p[9], p[9], p[9]));
    link_queue.push_back(scene.directed_quad(10, 8, p[10], -1, p[9], -1));
    link_queue.push_back(scene.end_word());

    // R3 tile begin right behind a quad of a new shape
    scene.clear_scene();
    p[0] = scene.new_primitive(0);
    p[1] = scene.new_primitive(0);
    link_queue.push_back(scene.begin_word(8'hA1));
    tiles_pushed++;
    link_queue.push_back(scene.directed_quad(60, 60, p[0], p[0], p[0], p[0]));
    link_queue.push_back(scene.directed_quad(62, 62, p[1], -1, -1, p[1]));
    link_queue.push_back(scene.begin_word(8'hA2));
    tiles_pushed++;
    link_queue.push_back(scene.directed_quad(0, 0, p[0], p[1], p[0], p[1]));
    link_queue.push_back(scene.config_word(8'h00, 32'h00000000));
    link_queue.push_back(scene.directed_quad(2, 0, p[0], p[1], -1, p[1]));
    link_queue.push_back(scene.config_word(8'h00, 32'hFFFFFFFF));
    link_queue.push_back(scene.end_word());
    drain();

    // Merges and evictions aimed at every entry
    table_sweep(24);
    drain();

    // R1 partly covered blocks after slot reuse
    for (int tile = 0; tile < 4; tile++) begin
      void'(push_tile(STYLE_FULL, ORDER_MORTON, 1, 0, 0));
    end
    for (int tile = 0; tile < 2; tile++) begin
      void'(push_tile(STYLE_PARTIAL, ORDER_MORTON, 1, 0, 0));
    end
    drain();

    // R7 closed bit after slot reuse with a fast sequencer
    for (int tile = 0; tile < 4; tile++) begin
      void'(push_tile(STYLE_SPARSE, ORDER_MORTON, 1, 0, 0));
    end
    wait_link_done();
    drain();
    link_gap_pct = 90;
    hit_latency_min = 1;
    hit_latency_max = 3;
    void'(push_tile(STYLE_SPARSE, ORDER_MORTON, 1, 0, 0));
    drain();
    link_gap_pct = 0;

    // R8 missing tile end, stray tile end, quads with no tile open
    scene.build_scene(STYLE_MIX, 0);
    link_queue.push_back(scene.quad_word(0, 0));
    link_queue.push_back(scene.end_word());
    void'(push_tile(STYLE_MIX, ORDER_MORTON, 0, 0, 0));
    void'(push_tile(STYLE_SPARSE, ORDER_MORTON, 1, 0, 0));
    link_queue.push_back(scene.end_word());
    link_queue.push_back(scene.quad_word(0, 0));
    drain();

    // R2 late block with retire stalls
    hold_all_hits = 1;
    void'(push_tile(STYLE_BLOCKS, ORDER_MORTON, 1, 0, 0));
    wait_queries_issued();
    hold_all_hits = 0;
    begin
      int late;
      late = hit_pending[0].block_key;
      foreach (hit_pending[index]) begin
        if (hit_pending[index].block_key != late) begin
          hit_pending[index].held = 0;
        end
      end
      void'(push_tile(STYLE_MIX, ORDER_MORTON, 1, 0, 0));
      wait_cycles(400);
      release_hits(-1);
      for (int stretch = 0; stretch < 8; stretch++) begin
        shd_stall = stretch % 2 == 0;
        wait_cycles(scene.stimulus_range(3, 40));
      end
      shd_stall = 0;
    end
    drain();

    // R11 raster order
    void'(push_tile(STYLE_MIX, ORDER_RASTER, 1, 0, 0));
    drain();

    // Configuration write behind stalled quads, under two credit timings
    for (int pass = 0; pass < 2; pass++) begin
      logic [63:0] saved;
      saved = scene.stimulus_state;
      credit_hold = 1;
      scene.family_base = 24'h5A5A50;
      scene.build_scene(STYLE_NOISE, 1);
      link_queue.push_back(scene.begin_word(8'hC0));
      tiles_pushed++;
      for (int qy = 0; qy < 64; qy += 2) begin
        for (int qx = 0; qx < 64; qx += 2) begin
          if (scene.quad_live(qx, qy)) begin
            link_queue.push_back(scene.quad_word(qx, qy));
            if (qx == 32) begin
              link_queue.push_back(scene.config_word(8'h00, qy % 4 ? 32'h00FFFFF0 : 32'hFFFFFFFF));
            end
          end
        end
      end
      link_queue.push_back(scene.end_word());
      link_queue.push_back(scene.config_word(8'h00, 32'h00FFFFFF));
      wait_cycles(pass == 0 ? 150 : 20);
      credit_hold = 0;
      wait_cycles(pass == 0 ? 5 : 60);
      credit_hold = 1;
      wait_cycles(pass == 0 ? 40 : 300);
      credit_hold = 0;
      drain();
      scene.stimulus_state = saved;
    end

    // Final drop's cases
    review_split();

    // R6 and R9 reset with queries in flight
    hold_all_hits = 1;
    void'(push_tile(STYLE_MIX, ORDER_MORTON, 1, 0, 0));
    wait_cycles(200);
    reset_block(4);
    hold_all_hits = 0;
    void'(push_tile(STYLE_PARTIAL, ORDER_MORTON, 1, 0, 0));
    wait_reset_done();
    drain();
  endtask

  task automatic test_malformed();
    int p [4];
    int stalls;
    default_timing();
    scene.noisy_fields = 1;

    // No tile open
    scene.build_scene(STYLE_MIX, 0);
    link_queue.push_back(scene.quad_word(0, 0));
    link_queue.push_back(scene.quad_word(30, 20));
    link_queue.push_back(scene.end_word());
    link_queue.push_back(scene.config_word(8'h7F, 32'h00000000));
    link_queue.push_back(scene.config_word(8'h00, 32'hFF00FFFF));

    // Unknown addresses, threshold writes, masks with ignored bits
    void'(push_tile(STYLE_MIX, ORDER_MORTON, 1, 30, 1));
    for (int index = 0; index < 8; index++) begin
      link_queue.push_back(scene.config_word(8'(scene.stimulus_range(2, 255)), scene.stimulus_bits()));
    end
    link_queue.push_back(scene.config_word(8'h01, 32'h00000000));
    link_queue.push_back(scene.config_word(8'h00, 32'hFFFFFF0F));
    void'(push_tile(STYLE_MIX, ORDER_MORTON, 1, 30, 1));
    send_strays(12);

    // Tile begin with a tile open, empty tiles, begin right after begin
    void'(push_tile(STYLE_SPARSE, ORDER_MORTON, 0, 50, 0));
    link_queue.push_back(scene.begin_word(8'h11));
    tiles_pushed++;
    link_queue.push_back(scene.begin_word(8'h12));
    tiles_pushed++;
    link_queue.push_back(scene.end_word());
    link_queue.push_back(scene.end_word());
    link_queue.push_back(scene.end_word());

    // Quads with no live sample, repeated pixels
    scene.clear_scene();
    foreach (p[index]) begin
      p[index] = scene.new_primitive(0);
    end
    link_queue.push_back(scene.begin_word(8'h20));
    tiles_pushed++;
    link_queue.push_back(scene.directed_quad(0, 0, -1, -1, -1, -1));
    link_queue.push_back(scene.directed_quad(4, 4, p[0], p[0], p[1], -1));

    // Equal rank keeps the entry's own sample
    scene.primitives[p[0]].origin_x = 7.5;
    scene.primitives[p[1]].origin_y = -3.25;
    link_queue.push_back(scene.directed_quad(4, 4, p[0], p[0], p[1], -1));
    scene.primitives[p[0]].origin_x = 9.5;
    link_queue.push_back(scene.directed_quad(4, 4, p[0], -1, p[1], p[0]));
    link_queue.push_back(scene.directed_quad(6, 6, p[2], p[2], p[2], p[2]));
    link_queue.push_back(scene.directed_quad(9, 13, p[3], p[3], p[2], -1));
    link_queue.push_back(scene.directed_quad(20, 20, p[1], p[2], p[3], p[0]));
    link_queue.push_back(scene.directed_quad(20, 20, p[1], p[2], p[3], p[0]));
    for (int index = 0; index < 12; index++) begin
      link_queue.push_back(scene.directed_quad(40 + (index % 2) * 2, 40, p[index % 4], p[(index + 1) % 4],
                                         p[(index + 2) % 4], -1));
    end
    for (int index = 0; index < 6; index++) begin
      link_queue.push_back(scene.directed_quad(index * 4, 52, p[index % 4], -1, -1, p[(index + 3) % 4]));
    end
    link_queue.push_back(scene.directed_quad(0, 52, p[1], -1, -1, p[1]));
    link_queue.push_back(scene.end_word());
    drain();
    send_strays(20);

    // Tile begin behind a full flush
    // Eight groups flush in three cycles at the match stage. The begin after the tile end
    // opens its tile in decode during the flush, so the link stalls for one cycle only.
    stalls = ready_low_cycles;
    link_queue.push_back(scene.begin_word(8'h30));
    tiles_pushed++;
    link_queue.push_back(scene.directed_quad(0, 24, p[0], p[1], p[2], p[3]));
    link_queue.push_back(scene.directed_quad(4, 24, p[0], p[1], p[2], p[3]));
    link_queue.push_back(scene.end_word());
    link_queue.push_back(scene.begin_word(8'h31));
    tiles_pushed++;
    for (int index = 0; index < 6; index++) begin
      link_queue.push_back(scene.directed_quad(index * 4, 28, p[index % 4], p[index % 4], -1, p[index % 4]));
    end
    link_queue.push_back(scene.end_word());
    wait_link_done();
    if (ready_low_cycles - stalls > 1) begin
      fail($sformatf("link stalled %0d cycles for a tile begin behind a flush of eight groups, expected at most 1",
                     ready_low_cycles - stalls));
    end
    drain();

    // Four tiles in flight
    // Five tiles of one group each, with every hit held, so that no tile retires. Four slots
    // open four tiles, whose tile ends send their groups; the fifth tile's begin waits for a slot.
    hold_all_hits = 1;
    begin
      int seen;
      seen = queries_seen;
      for (int tile = 0; tile < 5; tile++) begin
        link_queue.push_back(scene.begin_word(8'(8'h40 + tile)));
        tiles_pushed++;
        link_queue.push_back(scene.directed_quad(8 * tile, 32, p[tile % 4], -1, -1, -1));
        link_queue.push_back(scene.end_word());
      end
      wait_cycles(400);
      if (queries_seen - seen != 4) begin
        fail($sformatf("%0d queries from five one-group tiles with every hit held, expected 4 from four tiles in flight",
                       queries_seen - seen));
      end
    end
    drain();

    // Random mix with noisy reserved fields and stray hits between tiles
    for (int round = 0; round < 4; round++) begin
      random_timing();
      scene.config_pct = 4;
      void'(push_tile(scene.stimulus_range(0, 5), scene.stimulus_chance(30) ? ORDER_SHUFFLE : ORDER_MORTON,
                      scene.stimulus_chance(70), 30, scene.stimulus_chance(50)));
      if (scene.stimulus_chance(50)) begin
        link_queue.push_back(scene.end_word());
        link_queue.push_back(scene.quad_word(scene.stimulus_range(0, 31) * 2, scene.stimulus_range(0, 31) * 2));
      end
      send_strays(4);
    end
    link_queue.push_back(scene.end_word());
    drain();
  endtask

  task automatic test_raster();
    palisade_model morton;
    palisade_model raster;
    logic [639:0] morton_words [$];
    default_timing();
    scene.flat_normals = 1;
    model.normal_only = 1;

    // Same scenes in both orders; the DUT sees the raster order
    for (int tile = 0; tile < 3; tile++) begin
      logic [63:0] scene_state;
      int start;
      scene_state = scene.stimulus_state;
      start = link_queue.size();
      void'(push_tile(tile == 1 ? STYLE_FULL : STYLE_MIX, ORDER_MORTON, 1, 0, 0));
      for (int index = start; index < link_queue.size(); index++) begin
        morton_words.push_back(link_queue[index]);
      end
      while (link_queue.size() > start) begin
        void'(link_queue.pop_back());
      end
      scene.stimulus_state = scene_state;
      tiles_pushed--;
      void'(push_tile(tile == 1 ? STYLE_FULL : STYLE_MIX, ORDER_RASTER, 1, 0, 0));
    end

    // Only the query count may change
    morton = new();
    raster = new();
    morton.normal_only = 1;
    raster.normal_only = 1;
    foreach (morton_words[index]) begin
      morton.step(morton_words[index]);
    end
    foreach (link_queue[index]) begin
      raster.step(link_queue[index]);
    end
    if (morton.words.size() != raster.words.size()) begin
      fail("raster and Morton orders give different word counts");
    end
    foreach (raster.words[index]) begin
      if (raster.words[index].data !== morton.words[index].data) begin
        fail($sformatf("raster and Morton orders differ at word %0d: %h against %h", index, raster.words[index].data, morton.words[index].data));
      end
    end
    $display("raster order %0d queries, Morton order %0d queries, %0d words alike",
             raster.query_count, morton.query_count, raster.words.size());
    if (raster.query_count <= morton.query_count) begin
      fail("raster order did not raise the query count");
    end
    drain();
  endtask

  task automatic test_random();
    int tiles;
    default_timing();
    tiles = 14;
    for (int tile = 0; tile < tiles; tile++) begin
      int style;
      int order;
      random_timing();
      scene.config_pct = scene.stimulus_chance(40) ? scene.stimulus_range(1, 10) : 0;
      scene.family_base = 24'(scene.stimulus_bits()) & 24'hFFFFF0;
      style = scene.stimulus_range(0, 5);
      order = scene.stimulus_chance(75) ? ORDER_MORTON : scene.stimulus_range(1, 2);
      void'(push_tile(style, order, scene.stimulus_chance(85), scene.stimulus_chance(50) ? 0 : 20, scene.stimulus_chance(40)));
      if (scene.stimulus_chance(15)) begin
        link_queue.push_back(scene.end_word());
        link_queue.push_back(scene.quad_word(scene.stimulus_range(0, 31) * 2, scene.stimulus_range(0, 31) * 2));
      end
      if (scene.stimulus_chance(20)) begin
        hold_banks = 4'(scene.stimulus_range(1, 15));
      end
      if (scene.stimulus_chance(20)) begin
        credit_hold = 1;
        wait_cycles(scene.stimulus_range(20, 300));
        credit_hold = 0;
      end
      if (scene.stimulus_chance(20)) begin
        shd_stall = 1;
        wait_cycles(scene.stimulus_range(20, 400));
        shd_stall = 0;
      end
      while (link_queue.size() > 400) begin
        @(negedge clk);
      end
      hold_banks = 0;
      release_hits(-1);
      if (scene.stimulus_chance(10)) begin
        send_strays(scene.stimulus_range(1, 6));
      end
    end
    link_queue.push_back(scene.end_word());
    drain();
  endtask

  // CROWDED BLOCKS
  // Every group of a crowded block is one pixel of a primitive of its own, so a block can
  // be given any number of groups. Beyond sixteen groups its pixels repeat.
  int crowd_groups [256];                    // groups of each block, by * 16 + bx
  int crowd_order [$];                       // blocks in link order
  int crowd_blocks_held;

  // Block of a bank from its place among the bank's 64 blocks (the slot's low six bits)
  function automatic int bank_block(int bank, int index);
    int block_x;
    int block_y;
    block_x = (index % 8) * 2 + bank % 2;
    block_y = (index / 8) * 2 + ((bank / 2) ^ (index % 2));
    return block_y * 16 + block_x;
  endfunction

  function automatic int morton_block(int step);
    int block_x;
    int block_y;
    block_x = 0;
    block_y = 0;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      block_x |= ((step >> (2 * bit_index)) & 1) << bit_index;
      block_y |= ((step >> (2 * bit_index + 1)) & 1) << bit_index;
    end
    return block_y * 16 + block_x;
  endfunction

  // Quad of one block with a new primitive on each marked pixel
  function automatic void pixel_quad(int block, int place, bit chosen [16]);
    int shapes [4];
    bit live;
    live = 0;
    for (int index = 0; index < 4; index++) begin
      int pixel;
      pixel = ((place / 2) * 2 + index / 2) * 4 + (place % 2) * 2 + index % 2;
      shapes[index] = chosen[pixel] ? scene.new_primitive(0) : -1;
      live |= chosen[pixel];
    end
    if (live) begin
      link_queue.push_back(scene.directed_quad((block % 16) * 4 + (place % 2) * 2, (block / 16) * 4 + (place / 2) * 2,
                                               shapes[0], shapes[1], shapes[2], shapes[3]));
    end
  endfunction

  function automatic void crowd_block(int block, int groups);
    int left;
    bit chosen [16];
    left = groups;
    while (left > 0) begin
      int take;
      take = left > 16 ? 16 : left;
      foreach (chosen[pixel]) begin
        chosen[pixel] = 0;
      end
      for (int count = 0; count < take; count++) begin
        int pixel;
        pixel = scene.stimulus_range(0, 15);
        while (chosen[pixel]) begin
          pixel = (pixel + 1) % 16;
        end
        chosen[pixel] = 1;
      end
      for (int place = 0; place < 4; place++) begin
        pixel_quad(block, place, chosen);
      end
      left -= take;
    end
  endfunction

  function automatic void crowd_clear();
    foreach (crowd_groups[block]) begin
      crowd_groups[block] = 0;
    end
    crowd_order.delete();
  endfunction

  // Blocks of one bank with 16 groups each, added until the tile lists this many
  function automatic void crowd_fill(int bank, int blocks);
    while (crowd_order.size() < blocks) begin
      int block;
      block = bank_block(bank, scene.stimulus_range(0, 63));
      if (crowd_groups[block] == 0) begin
        crowd_groups[block] = 16;
        crowd_order.push_back(block);
      end
    end
  endfunction

  function automatic void crowd_morton();
    crowd_order.delete();
    for (int step = 0; step < 256; step++) begin
      if (crowd_groups[morton_block(step)] > 0) begin
        crowd_order.push_back(morton_block(step));
      end
    end
  endfunction

  // Tile begin word; returns the tile's number since the last reset
  function automatic int tile_begin();
    int number;
    number = tiles_pushed;
    tiles_pushed++;
    scene.clear_scene();
    link_queue.push_back(scene.begin_word(8'(scene.stimulus_bits())));
    return number;
  endfunction

  // Tile of the crowded blocks in list order; returns its number since the last reset
  function automatic int crowd_tile();
    int number;
    number = tile_begin();
    foreach (crowd_order[index]) begin
      crowd_block(crowd_order[index], crowd_groups[crowd_order[index]]);
    end
    link_queue.push_back(scene.end_word());
    return number;
  endfunction

  // Tile end taken and every query of the tile issued
  task automatic wait_tile_issued(int tile);
    while (model.tiles_closed <= tile || (model.queries.size() > 0 && model.queries[0].tile <= tile)) begin
      @(negedge clk);
    end
  endtask

  // No query for 300 cycles
  task automatic wait_queries_quiet();
    int seen;
    int quiet;
    seen = -1;
    quiet = 0;
    while (quiet < 300) begin
      @(negedge clk);
      if (queries_seen != seen) begin
        seen = queries_seen;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  function automatic bit block_outstanding(int key);
    foreach (outstanding[tag]) begin
      if (outstanding[tag].block_key == key) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Held hits of one block, up to a limit, one a cycle on alternating ports
  function automatic int release_block(int key, int limit = 1024);
    int order;
    order = 0;
    foreach (hit_pending[index]) begin
      if (hit_pending[index].block_key == key && order < limit) begin
        hit_pending[index].held = 0;
        hit_pending[index].due = cycle + order;
        hit_pending[index].port = order % 2;
        order++;
      end
    end
    return order;
  endfunction

  // Held hits of some blocks of a tile, and the wait until all have come back
  task automatic return_hits(int tile, int blocks [$], output int released);
    released = 0;
    foreach (blocks[index]) begin
      released += release_block(tile * 256 + blocks[index]);
    end
    foreach (blocks[index]) begin
      while (block_outstanding(tile * 256 + blocks[index])) begin
        @(negedge clk);
      end
    end
  endtask

  // The first 31 hits of each saturated block, then its retire with hits still out
  task automatic retire_saturated(int tile, int blocks [$]);
    foreach (blocks[index]) begin
      void'(release_block(tile * 256 + blocks[index], 31));
    end
    foreach (blocks[index]) begin
      while (words_taken <= tile * 256 + blocks[index]) begin
        @(negedge clk);
      end
      if (!block_outstanding(tile * 256 + blocks[index])) begin
        fail($sformatf("block %0d,%0d retired with no hit left out", blocks[index] % 16, blocks[index] / 16));
      end
    end
  endtask

  // Each block's hits go out only once its retire request waits at the head of its bank,
  // so a count that reaches zero early retires the block without its later hits.
  task automatic release_at_retire(int tile);
    int base;
    base = tile * 256;
    wait_tile_issued(tile);
    for (int block = 0; block < 256; block++) begin
      int key;
      bit any;
      key = base + block;
      any = 0;
      foreach (hit_pending[index]) begin
        any |= hit_pending[index].block_key == key;
      end
      if (!any) begin
        continue;
      end
      while (words_taken < base + block) begin
        @(negedge clk);
      end
      wait_cycles(4);
      void'(release_block(key));
      while (words_taken <= base + block) begin
        @(negedge clk);
      end
      crowd_blocks_held++;
    end
  endtask

  task automatic test_crowd();
    int previous;
    default_timing();
    max_cycles = 150000;
    crowd_blocks_held = 0;

    // Record exhaustion and return. With the hits held, one bank gives out exactly its
    // 256 records, and gives all of them out again after the hits have come back.
    for (int pass = 0; pass < 2; pass++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int tile;
        int start;
        int saturated;
        hold_all_hits = 1;
        crowd_clear();

        // A block of 40 groups, past the count's saturation, leads the tile
        saturated = bank_block(bank, scene.stimulus_range(0, 63));
        crowd_groups[saturated] = 40;
        crowd_order.push_back(saturated);
        crowd_fill(bank, 20);
        start = bank_queries[bank];
        tile = crowd_tile();

        wait_queries_quiet();
        if (model.queries.size() == 0) begin
          fail("record probe scene has too few groups");
        end
        if (bank_queries[bank] - start != 256) begin
          fail($sformatf("%0d queries to bank %0d left with its hits held, expected its 256 records",
                         bank_queries[bank] - start, bank));
        end

        // The saturated block's hits all land before its tile can close, so that its
        // slot is clean when the tile slot comes round again
        void'(release_block(tile * 256 + saturated));
        while (block_outstanding(tile * 256 + saturated)) begin
          @(negedge clk);
        end
        wait_cycles(200);
        drain();
      end
    end

    // Slot sweep. In five rounds of the four tile slots, every block of every bank has
    // 17 groups in flight once, and a few others have one or two.
    hold_all_hits = 1;
    previous = -1;
    for (int round = 0; round < 20; round++) begin
      int tile;
      crowd_clear();
      for (int bank = 0; bank < 4; bank++) begin
        for (int index = 13 * (round / 4); index < 13 * (round / 4) + 13 && index < 64; index++) begin
          crowd_groups[bank_block(bank, index)] = 17;
        end
        for (int extra = 0; extra < 8; extra++) begin
          int block;
          block = bank_block(bank, scene.stimulus_range(0, 63));
          if (crowd_groups[block] == 0) begin
            crowd_groups[block] = scene.stimulus_range(1, 2);
          end
        end
      end
      crowd_morton();
      tile = crowd_tile();
      if (previous >= 0) begin
        release_at_retire(previous);
      end
      previous = tile;
    end
    release_at_retire(previous);
    drain();
    $display("crowd: %0d blocks retired while their hits were let out", crowd_blocks_held);
  endtask

  // SATURATED BLOCK, SLOT REUSED
  // Two blocks of 40 groups saturate their counts at 31, so each retires after 31 of its
  // hits and the other 9 land on a released slot. Four tiles later the same slots hold
  // no group and one group, and must show zeros and that group's bits alone.
  task automatic test_saturate_reuse();
    int tile;
    int blocks [$];
    int released;
    default_timing();
    max_cycles = 40000;
    hold_all_hits = 1;
    crowd_clear();
    blocks.push_back(bank_block(0, scene.stimulus_range(0, 31)));
    blocks.push_back(bank_block(1, scene.stimulus_range(32, 63)));
    foreach (blocks[index]) begin
      crowd_groups[blocks[index]] = 40;
      crowd_order.push_back(blocks[index]);
    end
    tile = crowd_tile();
    wait_tile_issued(tile);
    hold_all_hits = 0;

    // Early hits, then each block's retire
    retire_saturated(tile, blocks);

    // Late hits
    return_hits(tile, blocks, released);

    // Three empty tiles, then the same tile slot again
    crowd_clear();
    for (int round = 0; round < 3; round++) begin
      void'(crowd_tile());
    end
    crowd_groups[blocks[1]] = 1;
    crowd_order.push_back(blocks[1]);
    void'(crowd_tile());
    drain();

    // A late hit still frees its record, so each bank gives out all 256 again
    for (int bank = 0; bank < 2; bank++) begin
      int start;
      hold_all_hits = 1;
      crowd_clear();
      crowd_fill(bank, 17);
      start = bank_queries[bank];
      void'(crowd_tile());
      wait_queries_quiet();
      if (bank_queries[bank] - start != 256) begin
        fail($sformatf("%0d queries to bank %0d left with its hits held, expected its 256 records",
                       bank_queries[bank] - start, bank));
      end
      drain();
    end
    $display("saturate_reuse: blocks %0d,%0d and %0d,%0d took 9 hits each after their retire",
             blocks[0] % 16, blocks[0] / 16, blocks[1] % 16, blocks[1] / 16);
  endtask

  // SATURATED BLOCKS OVER THE RECORDS
  // In every bank a saturated block leads a crowd of blocks in raster order. Its records
  // past the count fall on other record numbers in each round. In even rounds the crowd
  // comes first on the link and its hits are held until the saturated block has retired
  // on 31 hits and its late hits have been dropped. In odd rounds the crowd's hits return
  // between the saturated block's 31st and 32nd groups, so that its later records reuse
  // the crowd's, which are the lowest. Every tile slot comes round again four tiles later.
  task automatic test_saturate_sweep();
    int late_hits;
    default_timing();
    max_cycles = 300000;
    late_hits = 0;
    for (int round = 0; round < 16; round++) begin
      int tile;
      int saturated [$];
      int crowd [$];
      int released;
      hold_all_hits = 1;
      crowd_clear();
      for (int bank = 0; bank < 4; bank++) begin
        int records;
        records = 0;
        repeat (scene.stimulus_range(0, 11)) begin
          int block;
          block = bank_block(bank, scene.stimulus_range(16, 63));
          if (crowd_groups[block] == 0) begin
            crowd_groups[block] = scene.stimulus_range(1, 16);
            crowd.push_back(block);
            records += crowd_groups[block];
          end
        end
        // Half of the rounds give out every record of the bank
        saturated.push_back(bank_block(bank, scene.stimulus_range(0, 15)));
        crowd_groups[saturated[bank]] = round % 4 < 2 ? 256 - records : scene.stimulus_range(40, 256 - records);
      end

      // Tile in link order
      tile = tile_begin();
      foreach (crowd[index]) begin
        crowd_block(crowd[index], crowd_groups[crowd[index]]);
      end
      if (round % 2 == 1) begin
        foreach (saturated[bank]) begin
          crowd_block(saturated[bank], 31);
        end
        wait_queries_issued();
        return_hits(tile, crowd, released);
        foreach (saturated[bank]) begin
          crowd_block(saturated[bank], crowd_groups[saturated[bank]] - 31);
        end
      end else begin
        foreach (saturated[bank]) begin
          crowd_block(saturated[bank], crowd_groups[saturated[bank]]);
        end
      end
      link_queue.push_back(scene.end_word());
      wait_tile_issued(tile);

      // Retire on the first 31 hits, then the late ones
      retire_saturated(tile, saturated);
      return_hits(tile, saturated, released);
      late_hits += released;
      release_at_retire(tile);
    end

    // Four empty tiles bring every slot round again
    crowd_clear();
    repeat (4) begin
      void'(crowd_tile());
    end
    drain();
    $display("saturate_sweep: %0d late hits of saturated blocks dropped", late_hits);
  endtask

  // HIT PORT CASES
  // Each held hit goes out on port 0 with a copy on port 1 in the same cycle. The copy
  // has the other bits and must be dropped, because the first hit has freed the record.
  task automatic twin_hits(int tile);
    wait_tile_issued(tile);
    forever begin
      int chosen;
      int target;
      pending_hit_t hit;
      pending_hit_t twin;
      chosen = -1;
      foreach (hit_pending[index]) begin
        if (chosen < 0 && hit_pending[index].block_key / 256 == tile) begin
          chosen = index;
        end
      end
      if (chosen < 0) begin
        break;
      end
      hit = hit_pending[chosen];
      hit_pending.delete(chosen);
      hit.held = 0;
      hit.due = 0;
      hit.port = 0;
      twin = hit;
      twin.port = 1;
      twin.hits = ~hit.hits;
      twin.stray = 1;
      twin.block_key = -1;
      hit_pending.push_front(twin);
      hit_pending.push_front(hit);
      strays_sent++;
      target = hits_taken + 2;
      while (hits_taken < target) begin
        @(negedge clk);
      end
    end
  endtask

  // Tile of single-pixel quads that visit the four blocks of each Morton step in turn,
  // so that a block's record writes and hit lookups alternate
  function automatic int interleaved_tile(int groups);
    int number;
    bit chosen [16];
    int pixels [4][16];
    number = tiles_pushed;
    tiles_pushed++;
    scene.clear_scene();
    link_queue.push_back(scene.begin_word(8'(scene.stimulus_bits())));
    for (int quartet = 0; quartet < 64; quartet++) begin
      for (int member = 0; member < 4; member++) begin
        for (int pixel = 0; pixel < 16; pixel++) begin
          pixels[member][pixel] = pixel;
        end
        for (int pixel = 15; pixel > 0; pixel--) begin
          int other;
          int swap;
          other = scene.stimulus_range(0, pixel);
          swap = pixels[member][pixel];
          pixels[member][pixel] = pixels[member][other];
          pixels[member][other] = swap;
        end
      end
      for (int group = 0; group < groups; group++) begin
        for (int member = 0; member < 4; member++) begin
          int pixel;
          pixel = pixels[member][group];
          if (group == groups - 1) begin
            hold_coverage[number * 256 + morton_block(quartet * 4 + member)] = 16'd1 << pixel;
          end
          foreach (chosen[index]) begin
            chosen[index] = index == pixel;
          end
          pixel_quad(morton_block(quartet * 4 + member), ((pixel / 4) / 2) * 2 + (pixel % 4) / 2, chosen);
        end
      end
    end
    link_queue.push_back(scene.end_word());
    return number;
  endfunction

  task automatic test_hits();
    int tile;
    default_timing();
    max_cycles = 150000;

    // Full hit queues. The held hits of one bank come back on both ports, two a cycle and
    // then one a cycle, while record writes to the same bank hold its record table.
    for (int round = 0; round < 8; round++) begin
      int bank;
      int start;
      int low;
      int order;
      bank = round % 4;
      hold_banks = 4'b0001 << bank;
      crowd_clear();
      crowd_fill(bank, 10);
      start = bank_queries[bank];
      low = hit_ready_low_cycles;
      void'(crowd_tile());
      while (bank_queries[bank] - start < 48) begin
        @(negedge clk);
      end
      order = 0;
      foreach (hit_pending[index]) begin
        if (int'(hit_pending[index].tag[9:8]) == bank) begin
          hit_pending[index].held = 0;
          hit_pending[index].due = round < 4 ? 0 : cycle + order;
          hit_pending[index].port = order % 2;
          order++;
        end
      end
      hold_banks = 0;
      drain();
      if (hit_ready_low_cycles == low) begin
        fail($sformatf("hit ready never fell with bank %0d's queue filling", bank));
      end
    end

    // Twin hits in the same cycle, first with every record of every bank in use
    for (int round = 0; round < 2; round++) begin
      hold_all_hits = 1;
      crowd_clear();
      foreach (crowd_groups[block]) begin
        crowd_groups[block] = round == 0 ? 4 : scene.stimulus_range(0, 3);
      end
      crowd_morton();
      tile = crowd_tile();
      twin_hits(tile);
      drain();
    end

    // Stray hits to every record of every bank, a bank at a time so that its hit queue
    // fills. Every record holds an older group, so a stray taken as a hit would write a
    // slot that one of the next four tiles retires.
    for (int bank = 0; bank < 4; bank++) begin
      int start;
      for (int record = 0; record < 256; record++) begin
        pending_hit_t hit;
        hit.tag = 10'(bank * 256 + record);
        hit.hits = 4'hF;
        hit.due = 0;
        hit.port = record % 2;
        hit.held = 0;
        hit.stray = 1;
        hit.block_key = -1;
        hit.split = 0;
        hit.part = 0;
        hit_pending.push_back(hit);
        strays_sent++;
      end

      // The queue starts empty and the record table is free, so hit ready must stay high
      // until the bank holds 8 waiting hits, which takes at least 16 hits at two a cycle.
      start = strays_taken;
      while (strays_taken == start) begin
        @(negedge clk);
      end
      while (ray_hit0_ready === 1'b1) begin
        @(negedge clk);
      end
      if (strays_taken - start < 16) begin
        fail($sformatf("hit ready fell after %0d hits to bank %0d's empty queue, expected at least 16",
                       strays_taken - start, bank));
      end
      drain();
    end
    for (int round = 0; round < 4; round++) begin
      void'(push_tile(round % 2 ? STYLE_SPARSE : STYLE_PARTIAL, ORDER_MORTON, 1, 0, 0));
    end
    drain();

    // Record write and hit lookup of one slot in the same cycle, in every slot. Hits come
    // back after one cycle, so that each lands beside the next record write of its block,
    // except the block's last, which waits for the block's retire request.
    hit_latency_min = 1;
    hit_latency_max = 1;
    begin
      int tiles [4];
      for (int round = 0; round < 4; round++) begin
        tiles[round] = interleaved_tile(8);
      end
      foreach (tiles[round]) begin
        release_at_retire(tiles[round]);
      end
    end
    hold_coverage.delete();
    drain();
  endtask

  // DEPTH SPLIT CASES
  // Groups are drawn with a primitive of their own on chosen pixels and a depth for each
  // pixel. A second model follows the words of each case, so that its groups can be held
  // to the rule as the interface states it before the block is compared with the model.
  palisade_model depth_plan;
  int depth_checks;

  function automatic int block_pixel(int place, int sample);
    return ((place / 2) * 2 + sample / 2) * 4 + (place % 2) * 2 + sample % 2;
  endfunction

  function automatic logic [639:0] depth_quad(int block, int place, int shapes [4], logic [31:0] depths [4]);
    logic [639:0] word;
    word = scene.directed_quad((block % 16) * 4 + (place % 2) * 2, (block / 16) * 4 + (place / 2) * 2,
                               shapes[0], shapes[1], shapes[2], shapes[3]);
    foreach (depths[index]) begin
      word[160 * index + 101 +: 32] = depths[index];
    end
    return word;
  endfunction

  function automatic void depth_push(logic [639:0] word);
    link_queue.push_back(word);
    depth_plan.step(word);
  endfunction

  // One primitive on the given pixels of a block, a quad for each quarter that it touches
  function automatic void depth_group(int block, int shape, logic [15:0] pixels, logic [31:0] depths [16]);
    for (int place = 0; place < 4; place++) begin
      int shapes [4];
      logic [31:0] quad_depths [4];
      bit live;
      live = 0;
      for (int index = 0; index < 4; index++) begin
        int pixel;
        pixel = block_pixel(place, index);
        shapes[index] = pixels[pixel] ? shape : -1;
        quad_depths[index] = depths[pixel];
        live |= pixels[pixel];
      end
      if (live) begin
        depth_push(depth_quad(block, place, shapes, quad_depths));
      end
    end
  endfunction

  function automatic void depth_begin(logic [31:0] threshold);
    depth_push(scene.config_word(8'h01, threshold));
    depth_push(scene.begin_word(8'(scene.stimulus_bits())));
    tiles_pushed++;
  endfunction

  // The queries of one group in the second model, from the given index on. In the base
  // revision every group is expected whole.
  function automatic void expect_group(string name, int first, bit split, logic [15:0] near, logic [15:0] far,
                                       int near_pixel, int far_pixel, int rep_pixel);
    int count;
    logic [25:0] fields [2];
    split = split && DEPTH_SPLIT;
    count = split ? 2 : 1;
    depth_checks++;
    if (depth_plan.queries.size() < first + count
        || depth_plan.queries[first + count - 1].group != depth_plan.queries[first].group
        || (depth_plan.queries.size() > first + count
            && depth_plan.queries[first + count].group == depth_plan.queries[first].group)) begin
      fail($sformatf("depth case %s: expected %0d queries of one group", name, count));
    end
    fields[0] = split ? {near, 1'b1, 1'b0, 4'(near_pixel), 4'(rep_pixel)} : {near | far, 10'd0};
    fields[1] = {far, 1'b1, 1'b1, 4'(far_pixel), 4'(rep_pixel)};
    for (int index = 0; index < count; index++) begin
      logic [165:0] data;
      data = depth_plan.queries[first + index].data;
      if ({data[145:130], data[146], data[147], data[151:148], data[155:152]} !== fields[index]
          || data[165:156] !== 10'd0) begin
        fail($sformatf("depth case %s: query %0d has coverage %h, split %b, part %b, anchor %0d, representative %0d",
                       name, index, data[145:130], data[146], data[147], data[151:148], data[155:152]));
      end
    end
  endfunction

  // Group on pixels 2 and 3 of block 90 that leaves a full table as the given target of the
  // evicting quad, in the step where candidate 1 of that quad merges pixel 1 into it. A hit
  // whose far code differs from its near code also brings pixel 5, from sample 3.
  function automatic void merge_at_eviction(int target, logic [31:0] threshold, logic [31:0] entry_near,
                                            logic [31:0] entry_far, logic [31:0] hit_near, logic [31:0] hit_far);
    logic [31:0] depths [16];
    logic [31:0] quad_depths [4];
    int shapes [4];
    int shape;
    int evictions;
    foreach (depths[pixel]) begin
      depths[pixel] = 32'h3F800000;
    end
    depths[2] = entry_near;
    depths[3] = entry_far;
    depth_begin(threshold);

    // Table filled in age order, with one-pixel groups of block 91 around the merged group
    shape = scene.new_primitive(0);
    for (int group = 0; group < OPEN_GROUPS; group++) begin
      if (group == target) begin
        depth_group(90, shape, 16'h000C, depths);
      end else begin
        depth_group(91, scene.new_primitive(0), 16'd1 << group, depths);
      end
    end

    // Samples 0, 2 and 3 miss in that order and take the oldest entries as targets
    evictions = depth_plan.evictions;
    shapes = '{scene.new_primitive(0), shape, -1, -1};
    for (int index = 2; index < target + 2; index++) begin
      shapes[index] = scene.new_primitive(0);
    end
    quad_depths = '{32'h3F800000, hit_near, 32'h3F800000, 32'h3F800000};
    if (hit_far != hit_near) begin
      if (target > 1) begin
        fail("merge at eviction: a hit of two samples leaves no sample for target 2");
      end
      shapes[3] = shape;
      quad_depths[3] = hit_far;
    end
    depth_push(depth_quad(90, 0, shapes, quad_depths));
    if (depth_plan.evictions != evictions + target + 1) begin
      fail($sformatf("merge at eviction: the quad did not evict the merged group as target %0d", target));
    end
    depth_push(scene.end_word());
  endfunction

  // Depths by pixel from a table of four rows
  function automatic void row_depths(output logic [31:0] depths [16], input logic [31:0] rows [4]);
    foreach (depths[pixel]) begin
      depths[pixel] = rows[pixel / 4];
    end
  endfunction

  // THRESHOLD AND RULE CASES
  task automatic test_threshold();
    logic [31:0] depths [16];
    logic [31:0] rows [4];
    logic [31:0] range;
    logic [31:0] thresholds [5];
    bit splits [5];
    string pairs [4];
    logic [31:0] anchors [4][4];       // entry near and far, hit near and far
    logic [15:0] parts [4][2];
    int pixels [4][3];                 // near, far and representative
    int first;
    int shape;
    default_timing();
    depth_plan = new();
    depth_checks = 0;
    scene.clear_scene();

    // Division of a whole block between pixels 0 and 15
    if (near_part(16'hFFFF, 0, 15) !== 16'h137F) begin
      fail($sformatf("near part of a whole block from pixels 0 and 15 is %h, expected 137f", near_part(16'hFFFF, 0, 15)));
    end

    // Threshold below, at and above a range of 32'h2345 codes
    foreach (depths[pixel]) begin
      depths[pixel] = 32'h3F800000;
    end
    depths[1] = 32'h3F800100;
    depths[4] = 32'h3F802345;
    depths[5] = 32'h3F800010;
    range = 32'h2345;
    thresholds = '{range - 1, range, range + 1, 32'h0, 32'hFFFFFFFF};
    splits = '{1, 0, 0, 1, 0};
    foreach (thresholds[index]) begin
      depth_begin(thresholds[index]);
      first = depth_plan.queries.size();
      depth_group(18, scene.new_primitive(0), 16'h0033, depths);
      depth_push(scene.end_word());
      expect_group($sformatf("threshold %h", thresholds[index]), first, splits[index], 16'h0003, 16'h0030, 0, 4, 5);
    end

    // -0 is one code below +0
    depths[0] = 32'h80000000;
    depths[1] = 32'h00000000;
    for (int threshold = 0; threshold < 2; threshold++) begin
      depth_begin(threshold);
      first = depth_plan.queries.size();
      depth_group(33, scene.new_primitive(0), 16'h0003, depths);
      depth_push(scene.end_word());
      expect_group($sformatf("signed zeros at threshold %0d", threshold), first, threshold == 0, 16'h0001, 16'h0002, 0, 1, 1);
    end

    // Negative values, infinities and NaN order by their codes
    depths[0] = 32'hC0000000;
    depths[1] = 32'h7F800000;
    depths[4] = 32'hFF800000;
    depths[5] = 32'h7FC00000;
    depth_begin(32'hFF400000);
    first = depth_plan.queries.size();
    depth_group(100, scene.new_primitive(0), 16'h0033, depths);
    depth_push(scene.end_word());
    expect_group("infinities and NaN", first, 1, 16'h0011, 16'h0022, 4, 5, 5);

    // Equal codes in a candidate go to the lower rank, and a merge keeps the entry's anchors
    depth_begin(32'h0);
    first = depth_plan.queries.size();
    rows = '{32'h3F800000, 32'h40400000, 32'h3F800000, 32'h3F800000};
    row_depths(depths, rows);
    depth_group(200, scene.new_primitive(0), 16'h0033, depths);
    shape = scene.new_primitive(0);
    depths[0] = 32'h3F800000;
    depths[4] = 32'h40400000;
    depths[2] = 32'h3F800000;
    depths[3] = 32'h40000000;
    depths[7] = 32'h40400000;
    depth_group(201, shape, 16'h0011, depths);
    depth_group(201, shape, 16'h008C, depths);
    depth_push(scene.end_word());
    expect_group("ties in a candidate", first, 1, 16'h0003, 16'h0030, 1, 5, 5);
    expect_group("ties at a merge", first + (DEPTH_SPLIT ? 2 : 1), 1, 16'h000D, 16'h0090, 0, 4, 2);

    // One pixel sent twice as both anchors leaves whole
    depth_begin(32'h0);
    first = depth_plan.queries.size();
    shape = scene.new_primitive(0);
    depths[0] = 32'h3F800000;
    depth_group(7, shape, 16'h0001, depths);
    depths[0] = 32'h40A00000;
    depth_group(7, shape, 16'h0001, depths);
    depth_push(scene.end_word());
    expect_group("one pixel twice", first, 0, 16'h0001, 16'h0000, 0, 0, 0);

    // Whole block from pixel 0 to pixel 15 through the block
    foreach (depths[pixel]) begin
      depths[pixel] = 32'h41000000 + 32'(pixel * 16);
    end
    depth_begin(32'h0);
    first = depth_plan.queries.size();
    depth_group(255, scene.new_primitive(0), 16'hFFFF, depths);
    depth_push(scene.end_word());
    expect_group("whole block", first, 1, 16'h137F, 16'hEC80, 0, 15, 5);

    // Group leaving as the evicting quad merges into it. The hit's far code gives a range one
    // over the threshold and then equal to it, so a change in any of its bits moves the decision.
    // In the last case it is one code above the entry's, and the far pixel rests on it. A quad
    // whose candidate 1 hits leaves at most three groups, so targets 0 to 2 are all there are.
    for (int target = 0; target < 3; target++) begin
      first = depth_plan.queries.size() + target;
      merge_at_eviction(target, 32'h000000FF, 32'h3F800000, 32'h3F800000, 32'h3F800100, 32'h3F800100);
      expect_group($sformatf("merge at eviction over the threshold, target %0d", target), first, 1,
                   16'h000C, 16'h0002, 2, 1, 1);
      first = depth_plan.queries.size() + target;
      merge_at_eviction(target, 32'h00000100, 32'h3F800000, 32'h3F800000, 32'h3F800100, 32'h3F800100);
      expect_group($sformatf("merge at eviction at the threshold, target %0d", target), first, 0,
                   16'h000E, 16'h0000, 0, 0, 0);
      first = depth_plan.queries.size() + target;
      merge_at_eviction(target, 32'h0, 32'h3F800000, 32'h3F800200, 32'h3F800201, 32'h3F800201);
      expect_group($sformatf("merge at eviction beyond the far anchor, target %0d", target), first, 1,
                   16'h000C, 16'h0002, 2, 1, 1);
    end

    // The same step with a range of 32'h10000 codes across depth 2.0, held by each pair of
    // anchors in turn. Codes 32'hBFFF8000 and 32'hC0008000 lie on either side of a multiple of
    // 2^28, so bit 27 of the compare's carry-save row gets no carry, which a range within one
    // binade never gives. The hit's own pair needs a second sample, so it stops at target 1.
    pairs = '{"the entry's anchors", "the hit's far and the entry's near anchor",
              "the entry's far and the hit's near anchor", "the hit's anchors"};
    anchors = '{'{32'h3FFF8000, 32'h40008000, 32'h40000000, 32'h40000000},
                '{32'h3FFF8000, 32'h40000000, 32'h40008000, 32'h40008000},
                '{32'h40000000, 32'h40008000, 32'h3FFF8000, 32'h3FFF8000},
                '{32'h40000000, 32'h40000000, 32'h3FFF8000, 32'h40008000}};
    parts = '{'{16'h0006, 16'h0008}, '{16'h000C, 16'h0002}, '{16'h0006, 16'h0008}, '{16'h000E, 16'h0020}};
    pixels = '{'{2, 3, 1}, '{2, 1, 1}, '{1, 3, 1}, '{1, 5, 5}};
    foreach (pairs[pair]) begin
      for (int target = 0; target < (pair == 3 ? 2 : 3); target++) begin
        for (int over = 1; over >= 0; over--) begin
          first = depth_plan.queries.size() + target;
          merge_at_eviction(target, 32'h00010000 - 32'(over), anchors[pair][0], anchors[pair][1],
                            anchors[pair][2], anchors[pair][3]);
          expect_group($sformatf("range of %s across 2.0 %s the threshold, target %0d", pairs[pair],
                                 over == 1 ? "over" : "at", target),
                       first, over == 1, parts[pair][0], parts[pair][1], pixels[pair][0], pixels[pair][1],
                       pixels[pair][2]);
        end
      end
    end

    // A threshold of 2^27 also leaves bit 27 without a carry, for anchors within one binade. The
    // hit at target 2 has one sample, so only this case reaches the compare of its own pair.
    first = depth_plan.queries.size() + 2;
    merge_at_eviction(2, 32'h08000000, 32'h3F800000, 32'h3F800000, 32'h3F800100, 32'h3F800100);
    expect_group("merge at eviction at a threshold of 2^27, target 2", first, 0, 16'h000E, 16'h0000, 0, 0, 0);

    // D4 case A, a floor at world z = 0 seen at a grazing angle
    rows = '{32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000};
    row_depths(depths, rows);
    depth_begin(32'h0);
    first = depth_plan.queries.size();
    depth_group(120, scene.new_primitive(0), 16'hFFFF, depths);
    depth_push(scene.end_word());
    expect_group("grazing floor", first, 0, 16'hFFFF, 16'h0000, 0, 0, 0);

    // D4 case B, a wall facing the camera from world z 0 to 2
    rows = '{32'h00000000, 32'h3F000000, 32'h3F800000, 32'h40000000};
    row_depths(depths, rows);
    thresholds = '{32'h0, 32'h3FFFFFFF, 32'h40000000, 32'h40000001, 32'hFFFFFFFF};
    splits = '{1, 1, 0, 0, 0};
    foreach (thresholds[index]) begin
      depth_begin(thresholds[index]);
      first = depth_plan.queries.size();
      depth_group(121, scene.new_primitive(0), 16'hFFFF, depths);
      depth_push(scene.end_word());
      expect_group($sformatf("facing wall at threshold %h", thresholds[index]), first, splits[index],
                   16'h00FF, 16'hFF00, 1, 13, 5);
    end
    depth_push(scene.config_word(8'h01, 32'hFFFFFFFF));
    drain();
    $display("threshold: %0d groups held to the rule, %0d split, %0d queries of split groups at the port",
             depth_checks, depth_plan.groups_split, split_queries_seen);
  endtask

  // Random groups over three blocks from a pool of five primitives, with depths on a few
  // levels so that ties and ranges equal to a threshold are common. The 15 keys keep the
  // table evicting while its groups still gather several pixels.
  function automatic void depth_traffic(int quads, int blocks [3], int pool [5]);
    for (int step = 0; step < quads; step++) begin
      int block;
      int place;
      int shapes [4];
      logic [31:0] depths [4];
      block = blocks[scene.stimulus_range(0, 2)];
      place = scene.stimulus_range(0, 3);
      for (int index = 0; index < 4; index++) begin
        shapes[index] = scene.stimulus_chance(85) ? pool[scene.stimulus_range(0, 4)] : -1;
        depths[index] = 32'h3F800000 + 32'(scene.stimulus_range(0, 3)) * 32'h100;
        if (scene.stimulus_chance(8)) begin
          depths[index][31] = 1'b1;
        end
      end
      depth_push(depth_quad(block, place, shapes, depths));
    end
  endfunction

  // Split group of a 2x2 quad with depths a row apart
  function automatic void split_quad(int block, int place);
    int shapes [4];
    logic [31:0] depths [4];
    int shape;
    shape = scene.new_primitive(0);
    shapes = '{shape, shape, shape, shape};
    depths = '{32'h40000000, 32'h40000010, 32'h40100000, 32'h40100400};
    depth_push(depth_quad(block, place, shapes, depths));
  endfunction

  function automatic int pending_of(int key, bit part);
    foreach (hit_pending[index]) begin
      if (hit_pending[index].block_key == key && hit_pending[index].part == part) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Tile of single-pixel groups, each one query whatever the threshold
  function automatic int single_tile(int blocks [2], int groups [2]);
    int number;
    number = tiles_pushed;
    tiles_pushed++;
    scene.clear_scene();
    link_queue.push_back(scene.begin_word(8'(scene.stimulus_bits())));
    foreach (blocks[index]) begin
      crowd_block(blocks[index], groups[index]);
    end
    link_queue.push_back(scene.end_word());
    return number;
  endfunction

  // SPLIT GROUPS AT THE PORTS
  task automatic test_split();
    logic [31:0] depths [16];
    int tile;
    int start;
    int key;
    int blocks [3];
    int pool [5];
    int fillers [2];
    int counts [2];
    default_timing();
    max_cycles = 40000;
    depth_plan = new();
    scene.clear_scene();

    // Splits at eviction, with merges of the same step, and at the tile end
    for (int round = 0; round < 6; round++) begin
      logic [31:0] thresholds [4];
      thresholds = '{32'h0, 32'h100, 32'h200, 32'hFFFFFFFF};
      random_timing();
      foreach (blocks[index]) begin
        blocks[index] = scene.stimulus_range(0, 255);
      end
      foreach (pool[index]) begin
        pool[index] = scene.new_primitive(0);
      end
      depth_begin(thresholds[round % 4]);
      depth_traffic(24, blocks, pool);
      depth_push(scene.end_word());
    end
    default_timing();
    drain();
    if (DEPTH_SPLIT && (depth_plan.groups_split == depth_plan.splits_flushed || depth_plan.splits_flushed == 0)) begin
      fail("split traffic gave no split at an eviction or none at a tile end");
    end
    $display("split: %0d groups, %0d split, %0d of them at a tile end", depth_plan.groups_left,
             depth_plan.groups_split, depth_plan.splits_flushed);

    // Block of eight two-pixel groups that all split, 16 queries in flight
    hold_all_hits = 1;
    tile = tiles_pushed;
    depth_begin(32'h0);
    for (int group = 0; group < 8; group++) begin
      depths[2 * group] = 32'h3F800000 + 32'(group);
      depths[2 * group + 1] = 32'h3F900000 + 32'(group);
      depth_group(77, scene.new_primitive(0), 16'd3 << (2 * group), depths);
    end
    depth_push(scene.end_word());
    wait_tile_issued(tile);
    key = tile * 256 + 77;
    start = hits_taken;
    for (int left = DEPTH_SPLIT ? 15 : 7; left > 0; left--) begin
      foreach (hit_pending[index]) begin
        if (hit_pending[index].block_key == key && hit_pending[index].held) begin
          hit_pending[index].held = 0;
          hit_pending[index].due = 0;
          break;
        end
      end
    end
    while (hits_taken < start + (DEPTH_SPLIT ? 15 : 7)) begin
      @(negedge clk);
    end
    wait_cycles(60);
    hold_all_hits = 0;
    release_hits(-1);
    drain();

    // Both hits of a split group, in either order and in one cycle on both ports
    hold_all_hits = 1;
    latency_check = 1;
    tile = tiles_pushed;
    depth_begin(32'h0);
    for (int order = 0; order < 4; order++) begin
      split_quad(16 * order + 3, 0);
    end
    depth_push(scene.end_word());
    wait_tile_issued(tile);
    for (int order = 0; order < 4; order++) begin
      int near;
      int far;
      logic [9:0] tags [2];
      key = tile * 256 + 16 * order + 3;
      while (words_taken < key) begin
        @(negedge clk);
      end
      wait_cycles(16);
      near = pending_of(key, 0);
      far = pending_of(key, 1);
      if (!DEPTH_SPLIT || far < 0) begin
        void'(release_block(key));
      end else begin
        tags[0] = hit_pending[near].tag;
        tags[1] = hit_pending[far].tag;

        // Records are given out again, so a tag may still have an older hit's cycle
        hit_taken_cycle.delete(int'(tags[0]));
        hit_taken_cycle.delete(int'(tags[1]));
        hit_pending[near].port = order == 3;
        hit_pending[far].port = order != 3;
        if (order == 0 || order == 2 || order == 3) begin
          hit_pending[near].held = 0;
          hit_pending[near].due = 0;
        end
        if (order == 1 || order == 2 || order == 3) begin
          hit_pending[far].held = 0;
          hit_pending[far].due = 0;
        end
        if (order < 2) begin
          while (!hit_taken_cycle.exists(int'(tags[order]))) begin
            @(negedge clk);
          end
          wait_cycles(12);
          far = pending_of(key, order == 0);
          hit_pending[far].held = 0;
          hit_pending[far].due = 0;
        end
        while (!hit_taken_cycle.exists(int'(tags[0])) || !hit_taken_cycle.exists(int'(tags[1]))) begin
          @(negedge clk);
        end
        if (order >= 2 && hit_taken_cycle[int'(tags[0])] != hit_taken_cycle[int'(tags[1])]) begin
          fail("the two hits of a split group were not taken in one cycle");
        end
      end
      while (words_taken <= key) begin
        @(negedge clk);
      end
    end
    latency_check = 0;
    hold_all_hits = 0;
    drain();
    $display("split: both hits in order, in reverse and in one cycle, worst hit to word %0d", latency_worst);

    // One credit left for a split group with its tile end directly behind. The near
    // query's hit lands while the far query waits, and the block waits for the far hit.
    if (dut_credits != RAY_CREDITS) begin
      fail("credits not all back before the one-credit case");
    end
    credit_hold = 1;
    start = queries_seen;
    fillers = '{bank_block(0, 5), bank_block(2, 9)};
    counts = '{16, 15};
    void'(single_tile(fillers, counts));
    tile = tiles_pushed;
    depth_begin(32'h0);
    split_quad(130, 1);
    depth_push(scene.end_word());
    wait_cycles(500);
    if (queries_seen - start != RAY_CREDITS) begin
      fail($sformatf("%0d queries with credits held, expected %0d", queries_seen - start, RAY_CREDITS));
    end
    if (DEPTH_SPLIT && (hit_pending.size() > 0 || outstanding.num() > 0 || model.queries.size() != 1
                        || words_taken > tile * 256)) begin
      fail("far query not waiting on its credit with the near query's hit landed, or its tile retired a word");
    end
    credit_hold = 0;
    drain();

    // One record token left in the split group's bank, other banks' groups behind it
    hold_banks = 4'b0010;
    tile = tiles_pushed;
    depth_begin(32'h0);
    for (int index = 0; index < 16; index++) begin
      crowd_block(bank_block(1, index), index == 15 ? 15 : 16);
    end
    split_quad(bank_block(1, 40), 2);
    for (int index = 0; index < 8; index++) begin
      bit chosen [16];
      foreach (chosen[pixel]) begin
        chosen[pixel] = pixel == index;
      end
      pixel_quad(bank_block(index % 2 ? 0 : 3, 20 + index), (index % 4) / 2, chosen);
    end
    depth_push(scene.end_word());
    wait_queries_quiet();
    if (DEPTH_SPLIT && model.queries.size() != 9) begin
      fail($sformatf("%0d queries left behind a split group on its bank's last token, expected 9",
                     model.queries.size()));
    end
    foreach (hit_pending[index]) begin
      if (int'(hit_pending[index].tag[9:8]) == 1) begin
        hit_pending[index].held = 0;
        hit_pending[index].due = 0;
        break;
      end
    end
    wait_cycles(60);
    drain();

    // Reset between the two queries of a split group
    for (int round = 0; round < 2; round++) begin
      credit_hold = 1;
      start = queries_seen;
      fillers = '{bank_block(1, 33), bank_block(3, 2)};
      counts = '{16, 15};
      void'(single_tile(fillers, counts));
      depth_begin(32'h0);
      split_quad(200, 3);
      split_quad(201, 0);
      depth_push(scene.end_word());
      while (queries_seen - start < RAY_CREDITS) begin
        @(negedge clk);
      end
      wait_cycles(round * 7);
      reset_block(round == 0 ? 4 : 6);
      credit_hold = 0;
      depth_plan = new();
      depth_begin(32'h0);
      split_quad(45, 0);
      split_quad(45, 3);
      depth_push(scene.end_word());
      wait_reset_done();
      drain();
    end

    // Resets at random cycles of split traffic
    for (int round = 0; round < 3; round++) begin
      random_timing();
      link_queue.push_back(scene.config_word(8'h01, 32'h0));
      void'(push_tile(STYLE_MIX, ORDER_MORTON, 1, 0, 0));
      wait_cycles(scene.stimulus_range(100, 700));
      reset_block(scene.stimulus_range(4, 8));
      link_queue.push_back(scene.config_word(8'h01, 32'h0));
      void'(push_tile(STYLE_BLOCKS, ORDER_MORTON, 1, 0, 0));
      wait_reset_done();
    end
    default_timing();
    drain();
  endtask

  // Review cases of the final drop, run in both revisions
  task automatic review_split();
    int fillers [2];
    int counts [2];
    int shape;
    int shapes [4];
    logic [31:0] depths [4];
    logic [31:0] thresholds [4];
    depth_plan = new();

    // R12 threshold writes between queued groups, with credits exhausted and then plentiful
    thresholds = '{32'h0, 32'h00010000, 32'hFFFFFFFF, 32'h00002000};
    for (int pass = 0; pass < 2; pass++) begin
      int writes;
      credit_hold = pass == 0;
      writes = 0;
      scene.build_scene(STYLE_NOISE, 0);
      link_queue.push_back(scene.begin_word(8'hD0));
      tiles_pushed++;
      for (int qy = 0; qy < 64; qy += 2) begin
        for (int qx = 0; qx < 64; qx += 2) begin
          if (scene.quad_live(qx, qy)) begin
            link_queue.push_back(scene.quad_word(qx, qy));
            if (qx % 6 == 0) begin
              link_queue.push_back(scene.config_word(8'h01, thresholds[writes % 4]));
              writes++;
            end
          end
        end
      end
      link_queue.push_back(scene.end_word());
      link_queue.push_back(scene.config_word(8'h01, 32'hFFFFFFFF));
      if (pass == 0) begin
        wait_cycles(150);
        credit_hold = 0;
        wait_cycles(5);
        credit_hold = 1;
        wait_cycles(60);
        credit_hold = 0;
      end
      drain();
    end

    // D2 tile end directly behind a quad that merges into a group that then leaves split,
    // first with the pipeline moving, then with one credit left for the near query
    for (int pass = 0; pass < 2; pass++) begin
      int tile;
      if (pass == 1) begin
        credit_hold = 1;
        fillers = '{bank_block(3, 17), bank_block(1, 50)};
        counts = '{15, 16};
        void'(single_tile(fillers, counts));
      end
      tile = tiles_pushed;
      depth_begin(32'h0);
      shape = scene.new_primitive(0);
      shapes = '{shape, -1, shape, -1};
      depths = '{32'h41000000, 32'h41000000, 32'h41000000, 32'h41000000};
      depth_push(depth_quad(86, 0, shapes, depths));
      shapes = '{-1, shape, -1, shape};
      depths = '{32'h41000000, 32'h41000000, 32'h41000000, 32'h41200000};
      depth_push(depth_quad(86, 1, shapes, depths));
      depth_push(scene.end_word());
      if (pass == 1) begin
        wait_cycles(500);
        if (DEPTH_SPLIT && (model.queries.size() != 1 || words_taken > tile * 256)) begin
          fail("far query of the merged group not waiting, or its tile retired a word");
        end
        credit_hold = 0;
      end
      drain();
    end

    // Quad of pixel 15 alone, the one pixel of the block's last corner whose coverage alone places a
    // quad in that corner. Its group also covers pixel 0 in another quad. Pixel 15's quad opens the
    // group as its far anchor, then merges into a group opened by pixel 0 as its near anchor.
    for (int pass = 0; pass < 2; pass++) begin
      logic [31:0] block_depths [16];
      int first;
      foreach (block_depths[pixel]) begin
        block_depths[pixel] = 32'h3F800000;
      end
      block_depths[pass == 0 ? 15 : 0] = 32'h40000000;
      depth_begin(32'h0);
      first = depth_plan.queries.size();
      shape = scene.new_primitive(0);
      depth_group(119 + pass, shape, pass == 0 ? 16'h8000 : 16'h0001, block_depths);
      depth_group(119 + pass, shape, pass == 0 ? 16'h0001 : 16'h8000, block_depths);
      depth_push(scene.end_word());
      expect_group($sformatf("pixel 15 alone as the %s anchor", pass == 0 ? "far" : "near"), first, 1,
                   pass == 0 ? 16'h0001 : 16'h8000, pass == 0 ? 16'h8000 : 16'h0001,
                   pass == 0 ? 0 : 15, pass == 0 ? 15 : 0, 0);
      drain();
    end
    link_queue.push_back(scene.config_word(8'h01, 32'hFFFFFFFF));
    drain();
  endtask

  // LOCKSTEP AT THE RESET THRESHOLD
  // Digest of every port in every cycle of this run on the base revision. The final drop
  // at the reset threshold must give the same.
  localparam logic [63:0] LOCKSTEP_DIGEST = 64'h351dfd66b712a1d1;

  // Credits come back in short bursts, so that the queue room falls in the cycle after an
  // evicting step again and again, and tile ends meet a full queue.
  task automatic lockstep_credits();
    while (link_queue.size() > 0 || model.queries.size() > 0) begin
      credit_hold = 1;
      wait_cycles(scene.stimulus_range(20, 150));
      credit_hold = 0;
      wait_cycles(scene.stimulus_range(1, 6));
    end
  endtask

  task automatic test_lockstep();
    int p [4];
    default_timing();
    max_cycles = 60000;

    // Crowded blocks, four new groups a quad
    for (int round = 0; round < 3; round++) begin
      crowd_clear();
      for (int index = 0; index < 6; index++) begin
        crowd_groups[scene.stimulus_range(0, 255)] = scene.stimulus_range(4, 16);
      end
      crowd_morton();
      void'(crowd_tile());
    end
    lockstep_credits();
    drain();

    // Noise strips and full-table evictions
    for (int tile = 0; tile < 2; tile++) begin
      void'(push_tile(STYLE_NOISE, ORDER_MORTON, 1, 0, 0));
    end
    void'(push_tile(STYLE_MIX, ORDER_RASTER, 1, 0, 0));
    lockstep_credits();
    drain();

    // Tile end and tile begin right behind a quad of a new shape, on a full queue
    scene.clear_scene();
    foreach (p[index]) begin
      p[index] = scene.new_primitive(0);
    end
    credit_hold = 1;
    link_queue.push_back(scene.begin_word(8'hE0));
    tiles_pushed++;
    for (int index = 0; index < 12; index++) begin
      link_queue.push_back(scene.directed_quad(index * 4, 8, p[index % 4], p[(index + 1) % 4],
                                               p[(index + 2) % 4], p[(index + 3) % 4]));
    end
    link_queue.push_back(scene.directed_quad(8, 8, p[1], p[1], p[1], p[1]));
    link_queue.push_back(scene.directed_quad(10, 8, p[2], -1, p[1], -1));
    link_queue.push_back(scene.end_word());
    link_queue.push_back(scene.begin_word(8'hE1));
    tiles_pushed++;
    link_queue.push_back(scene.directed_quad(60, 60, p[0], p[0], p[0], p[0]));
    link_queue.push_back(scene.directed_quad(62, 62, p[1], -1, -1, p[1]));
    link_queue.push_back(scene.begin_word(8'hE2));
    tiles_pushed++;
    link_queue.push_back(scene.directed_quad(0, 0, p[0], p[1], p[2], p[3]));
    link_queue.push_back(scene.end_word());
    lockstep_credits();
    drain();

    if (port_digest != LOCKSTEP_DIGEST) begin
      fail($sformatf("port digest %h differs from the base revision's %h", port_digest, LOCKSTEP_DIGEST));
    end
    $display("lockstep: %0d groups, %0d queries, ports alike in %0d cycles", model.groups_left, queries_seen, digest_cycles);
  endtask

  // MAIN
  initial begin
    rst_n = 1;
    dr_valid = 0;
    dr_data = '0;
    ray_credit = 0;
    ray_hit0_valid = 0;
    ray_hit0_data = '0;
    ray_hit1_valid = 0;
    ray_hit1_data = '0;
    shd_ready = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    failed = 0;
    armed = 0;
    idle_cycles = 0;
    reset_request = 0;
    reset_length = 0;
    reset_assert_edge = 0;
    reset_release_edge = 0;
    reset_phase = 0;
    in_reset_window = 0;
    reset_cleared = 0;
    outputs_from_reset = 0;
    query_since_reset = 0;
    word_since_reset = 0;
    quiet_query_cycles = 0;
    quiet_word_cycles = 0;
    extra_credit_pulses = 0;
    latency_check = 0;
    latency_worst = 0;
    latency_blocks = 0;
    latency_worst_any = 0;
    ready_low_cycles = 0;
    hit_ready_low_cycles = 0;
    both_hits_cycles = 0;
    shd_stall_cycles = 0;
    resets_done = 0;
    port_digest = '0;
    digest_cycles = 0;
    previous_query = '0;
    split_queries_seen = 0;
    strays_taken = 0;
    strays_sent = 0;
    foreach (bank_queries[bank]) begin
      bank_queries[bank] = 0;
    end
    total_queries = 0;
    total_words = 0;
    total_link_words = 0;
    total_tiles = 0;
    tiles_pushed = 0;
    model = new();
    clear_bench();
    armed = 0;
    default_timing();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    threshold_given = $value$plusargs("threshold=%h", threshold_setting);
    scene = new(seed);
    timing_state = mix64(64'(seed) ^ 64'hC10C);
    max_cycles = 60000;

    // Reset at power-up
    @(negedge clk);
    reset_block(8);
    wait_reset_done();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset": test_reset();
      "backpressure": test_backpressure();
      "review": test_review();
      "malformed": test_malformed();
      "raster": test_raster();
      "random": test_random();
      "crowd": test_crowd();
      "saturate_reuse": begin
        test_saturate_reuse();
        test_saturate_sweep();
      end
      "saturate_sweep": test_saturate_sweep();
      "hits": test_hits();
      "restart": test_restart();
      "table": test_table();
      "threshold": test_threshold();
      "split": test_split();
      "lockstep": test_lockstep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("summary %s seed %0d: %0d cycles, %0d link words, %0d tiles, %0d queries, %0d hits, %0d stray hits, %0d words, %0d resets",
             test_name, seed, cycle, total_link_words, total_tiles, total_queries, hits_taken + strays_taken,
             strays_taken, total_words, resets_done - 1);
    $display("summary stalls: link %0d, hit ready %0d, two hits to one bank %0d, retire %0d; worst hit to word %0d",
             ready_low_cycles, hit_ready_low_cycles, both_hits_cycles, shd_stall_cycles, latency_worst_any);
    $display("summary ports: digest %h over %0d cycles, %0d queries of split groups, revision %0d",
             port_digest, digest_cycles, split_queries_seen, DEPTH_SPLIT);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
