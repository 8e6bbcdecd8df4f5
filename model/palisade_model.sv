// Transaction-level reference model of Palisade-SVM.

package palisade_model_pkg;

`include "palisade_defs.vh"

  localparam int OPEN_GROUPS = `PALISADE_OPEN_GROUPS;
  localparam int RAY_CREDITS = `PALISADE_RAY_CREDITS;

  // Revision from the include named ahead of the RTL
`ifdef PALISADE_DEPTH_SPLIT
  localparam bit DEPTH_SPLIT = 1;
`else
  localparam bit DEPTH_SPLIT = 0;
`endif

  // Pixel rank by distance from the block center
  localparam int RANK [16] = '{12, 4, 5, 13, 6, 0, 1, 7, 8, 2, 3, 9, 14, 10, 11, 15};

  // WORD KINDS
  localparam logic [1:0] KIND_QUAD = 2'b00;
  localparam logic [1:0] KIND_CONFIG = 2'b01;
  localparam logic [1:0] KIND_BEGIN = 2'b10;
  localparam logic [1:0] KIND_END = 2'b11;

  typedef struct {
    logic [31:0] pos_x;
    logic [31:0] pos_y;
    logic [31:0] pos_z;
    logic [23:0] normal;
    int rank;
    int pixel;
  } sample_rep_t;

  // Depth anchors of a candidate or a group
  typedef struct {
    logic [31:0] near_code;
    int near_pixel;
    logic [31:0] far_code;
    int far_pixel;
  } depth_t;

  typedef struct {
    bit valid;
    int bx;
    int by;
    logic [23:0] prim;
    logic [15:0] coverage;
    sample_rep_t rep;
    depth_t depth;
    longint age;
  } entry_t;

  // Expected query with the block it belongs to
  typedef struct {
    logic [165:0] data;                      // record index left at zero
    int tile;                                // tile number since reset
    int bx;
    int by;
    logic [3:0] hits;
    int group;                               // group number since reset
    bit split;
    bit part;                                // 0 near, 1 far
  } query_t;

  // Expected retire word, compared where care is set
  typedef struct {
    logic [79:0] data;
    logic [79:0] care;
    int tile;
    int bx;
    int by;
    int groups;
  } word_t;

  function automatic int bank_of(int bx, int by);
    return ((by & 1) ^ ((bx >> 1) & 1)) * 2 + (bx & 1);
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // DEPTH CODES
  function automatic logic [31:0] depth_code(logic [31:0] pos_z);
    return pos_z[31] ? ~pos_z : {1'b1, pos_z[30:0]};
  endfunction

  // Covered pixels go to the nearer anchor by squared distance, a tie to the near part
  function automatic logic [15:0] near_part(logic [15:0] coverage, int near_pixel, int far_pixel);
    logic [15:0] part;
    part = '0;
    for (int pixel = 0; pixel < 16; pixel++) begin
      int near_distance;
      int far_distance;
      near_distance = (pixel % 4 - near_pixel % 4) ** 2 + (pixel / 4 - near_pixel / 4) ** 2;
      far_distance = (pixel % 4 - far_pixel % 4) ** 2 + (pixel / 4 - far_pixel / 4) ** 2;
      part[pixel] = coverage[pixel] && near_distance <= far_distance;
    end
    return part;
  endfunction

  // RAY UNIT ANSWER
  // A fixed function of the query's position, normal and coverage, and of its
  // refinement fields when it is one part of a split group. With normal_only set
  // it reads the normal alone, so that a scene with flat primitives gives the
  // same bits however its groups are split.
  function automatic logic [3:0] ray_hits(logic [165:0] query, bit normal_only);
    logic [63:0] hash;
    if (normal_only) begin
      hash = mix64({40'd0, query[129:106]});
    end else begin
      hash = mix64({query[41:10], query[73:42]});
      hash = mix64(hash ^ {query[105:74], 8'd0, query[129:106]});
      hash = mix64(hash ^ {48'd0, query[145:130]});
      if (query[146]) begin
        hash = mix64(hash ^ {54'd0, query[155:146]});
      end
    end
    return hash[43:40];
  endfunction

  class palisade_model;

    // CONFIGURATION
    logic [23:0] prim_mask;
    logic [31:0] split_threshold;
    bit normal_only;

    // GROUPER STATE
    entry_t table_entries [OPEN_GROUPS];
    longint age_counter;
    bit tile_open;
    int tile_count;
    logic [7:0] tile_tag;

    // Groups of the open tile, per block
    logic [15:0] block_coverage [256][$];
    logic [3:0] block_hits [256][$];

    // OUTPUTS
    query_t queries [$];
    word_t words [$];

    // STATISTICS
    int words_in;
    int quads_in;
    int quads_dropped;
    int quads_empty;
    int ends_dropped;
    int implicit_ends;
    int config_writes;
    int query_count;
    int merges;
    int evictions;
    int tiles_closed;
    int groups_left;
    int groups_split;
    int splits_flushed;

    function new();
      normal_only = 0;
      reset();
    endfunction

    function void reset();
      prim_mask = 24'hFFFFFF;
      split_threshold = 32'hFFFFFFFF;
      foreach (table_entries[index]) begin
        table_entries[index].valid = 0;
        table_entries[index].age = 0;
      end
      age_counter = 0;
      tile_open = 0;
      tile_count = 0;
      tile_tag = 0;
      foreach (block_coverage[index]) begin
        block_coverage[index].delete();
        block_hits[index].delete();
      end
      queries.delete();
      words.delete();
      words_in = 0;
      quads_in = 0;
      quads_dropped = 0;
      quads_empty = 0;
      ends_dropped = 0;
      implicit_ends = 0;
      config_writes = 0;
      query_count = 0;
      merges = 0;
      evictions = 0;
      tiles_closed = 0;
      groups_left = 0;
      groups_split = 0;
      splits_flushed = 0;
    endfunction

    // QUERIES OF A GROUP
    // The split decision takes the threshold in force as the group leaves the table.
    function void issue(entry_t group, bit flush);
      query_t query;
      logic [31:0] range;
      logic [15:0] parts [2];
      int anchors [2];
      bit split;
      range = group.depth.far_code - group.depth.near_code;
      split = DEPTH_SPLIT && range > split_threshold && group.depth.near_pixel != group.depth.far_pixel;
      parts[0] = split ? near_part(group.coverage, group.depth.near_pixel, group.depth.far_pixel) : group.coverage;
      parts[1] = group.coverage & ~parts[0];
      anchors[0] = group.depth.near_pixel;
      anchors[1] = group.depth.far_pixel;
      for (int part = 0; part < (split ? 2 : 1); part++) begin
        query.data = '0;
        query.data[9:8] = bank_of(group.bx, group.by);
        query.data[41:10] = group.rep.pos_x;
        query.data[73:42] = group.rep.pos_y;
        query.data[105:74] = group.rep.pos_z;
        query.data[129:106] = group.rep.normal;
        query.data[145:130] = parts[part];
        if (split) begin
          query.data[146] = 1'b1;
          query.data[147] = part[0];
          query.data[151:148] = 4'(anchors[part]);
          query.data[155:152] = 4'(group.rep.pixel);
        end
        query.tile = tile_count - 1;
        query.bx = group.bx;
        query.by = group.by;
        query.hits = ray_hits(query.data, normal_only);
        query.group = groups_left;
        query.split = split;
        query.part = part[0];
        queries.push_back(query);
        query_count++;
        block_coverage[group.by * 16 + group.bx].push_back(parts[part]);
        block_hits[group.by * 16 + group.bx].push_back(query.hits);
      end
      groups_left++;
      if (split) begin
        groups_split++;
        splits_flushed += flush;
      end
    endfunction

    // TILE CLOSE
    // Flush in ascending index, then the 256 words in raster order.
    function void close_tile();
      word_t word;
      logic [3:0] pixel_bits;
      bit pixel_set;
      bit pixel_free;
      for (int index = 0; index < OPEN_GROUPS; index++) begin
        if (table_entries[index].valid) begin
          issue(table_entries[index], 1);
          table_entries[index].valid = 0;
        end
      end

      for (int by = 0; by < 16; by++) begin
        for (int bx = 0; bx < 16; bx++) begin
          int block;
          block = by * 16 + bx;
          word.data = '0;
          word.care = '1;
          word.data[67:64] = bx[3:0];
          word.data[71:68] = by[3:0];
          word.data[79:72] = tile_tag;
          word.tile = tile_count - 1;
          word.bx = bx;
          word.by = by;
          word.groups = block_coverage[block].size();

          // Pixels of two groups with unequal bits take either, in free order
          for (int pixel = 0; pixel < 16; pixel++) begin
            pixel_set = 0;
            pixel_free = 0;
            pixel_bits = 0;
            for (int group = 0; group < block_coverage[block].size(); group++) begin
              if (block_coverage[block][group][pixel]) begin
                if (pixel_set && pixel_bits != block_hits[block][group]) begin
                  pixel_free = 1;
                end
                pixel_set = 1;
                pixel_bits = block_hits[block][group];
              end
            end
            word.data[4*pixel +: 4] = pixel_bits;
            if (pixel_free) begin
              word.care[4*pixel +: 4] = 4'h0;
            end
          end

          // Beyond 31 groups in flight the word is undefined
          if (word.groups > 31) begin
            word.care[63:0] = '0;
          end

          words.push_back(word);

          // A malformed block's late hits are dropped in the bank, so its groups go
          // with its own word and the slot's next tile starts from zeros.
          block_coverage[block].delete();
          block_hits[block].delete();
        end
      end
      tile_open = 0;
      tiles_closed++;
    endfunction

    // QUAD
    function void quad(logic [639:0] link);
      logic [159:0] sample;
      int quad_x;
      int quad_y;
      int bx;
      int by;
      int candidates;
      logic [23:0] candidate_prim [4];
      logic [15:0] candidate_coverage [4];
      sample_rep_t candidate_rep [4];
      depth_t candidate_depth [4];
      int matched [4];
      int targets [4];
      int target_count;
      int free_count;
      entry_t previous [OPEN_GROUPS];
      entry_t evicted [$];
      int next_target;

      quads_in++;
      if (!tile_open) begin
        quads_dropped++;
        return;
      end

      sample = link[159:0];
      quad_x = {sample[6:2], 1'b0};
      quad_y = {sample[12:8], 1'b0};
      bx = quad_x >> 2;
      by = quad_y >> 2;

      // Candidates
      candidates = 0;
      for (int index = 0; index < 4; index++) begin
        int pixel;
        int found;
        logic [23:0] masked;
        logic [31:0] code;
        sample_rep_t rep;
        sample = link[160*index +: 160];
        if (!sample[0]) begin
          continue;
        end
        pixel = ((quad_y + index / 2) % 4) * 4 + ((quad_x + index % 2) % 4);
        masked = sample[36:13] & prim_mask;
        rep.pos_x = sample[68:37];
        rep.pos_y = sample[100:69];
        rep.pos_z = sample[132:101];
        rep.normal = sample[156:133];
        rep.rank = RANK[pixel];
        rep.pixel = pixel;
        code = depth_code(sample[132:101]);
        found = -1;
        for (int candidate = 0; candidate < candidates; candidate++) begin
          if (candidate_prim[candidate] == masked) begin
            found = candidate;
          end
        end
        if (found < 0) begin
          candidate_prim[candidates] = masked;
          candidate_coverage[candidates] = 16'd1 << pixel;
          candidate_rep[candidates] = rep;
          candidate_depth[candidates].near_code = code;
          candidate_depth[candidates].near_pixel = pixel;
          candidate_depth[candidates].far_code = code;
          candidate_depth[candidates].far_pixel = pixel;
          candidates++;
        end else begin
          candidate_coverage[found] |= 16'd1 << pixel;
          if (rep.rank < candidate_rep[found].rank) begin
            candidate_rep[found] = rep;
          end

          // Equal codes go to the sample of lower rank
          if (code < candidate_depth[found].near_code
              || (code == candidate_depth[found].near_code && rep.rank < RANK[candidate_depth[found].near_pixel])) begin
            candidate_depth[found].near_code = code;
            candidate_depth[found].near_pixel = pixel;
          end
          if (code > candidate_depth[found].far_code
              || (code == candidate_depth[found].far_code && rep.rank < RANK[candidate_depth[found].far_pixel])) begin
            candidate_depth[found].far_code = code;
            candidate_depth[found].far_pixel = pixel;
          end
        end
      end
      if (candidates == 0) begin
        quads_empty++;
        return;
      end

      // Targets from the table before the quad
      previous = table_entries;
      target_count = 0;
      for (int index = 0; index < OPEN_GROUPS; index++) begin
        if (!previous[index].valid && target_count < 4) begin
          targets[target_count] = index;
          target_count++;
        end
      end
      while (target_count < 4) begin
        int oldest;
        oldest = -1;
        for (int index = 0; index < OPEN_GROUPS; index++) begin
          bit taken;
          taken = 0;
          for (int target = 0; target < target_count; target++) begin
            if (targets[target] == index) begin
              taken = 1;
            end
          end
          if (previous[index].valid && !taken) begin
            if (oldest < 0 || previous[index].age < previous[oldest].age) begin
              oldest = index;
            end
          end
        end
        targets[target_count] = oldest;
        target_count++;
      end

      // Match and merge
      for (int candidate = 0; candidate < candidates; candidate++) begin
        matched[candidate] = -1;
        for (int index = 0; index < OPEN_GROUPS; index++) begin
          if (previous[index].valid && previous[index].bx == bx && previous[index].by == by
              && previous[index].prim == candidate_prim[candidate]) begin
            matched[candidate] = index;
          end
        end
        if (matched[candidate] >= 0) begin
          int index;
          index = matched[candidate];
          table_entries[index].coverage |= candidate_coverage[candidate];
          if (candidate_rep[candidate].rank < table_entries[index].rep.rank) begin
            table_entries[index].rep = candidate_rep[candidate];
          end

          // On equal codes the entry keeps its own anchors
          if (candidate_depth[candidate].near_code < table_entries[index].depth.near_code) begin
            table_entries[index].depth.near_code = candidate_depth[candidate].near_code;
            table_entries[index].depth.near_pixel = candidate_depth[candidate].near_pixel;
          end
          if (candidate_depth[candidate].far_code > table_entries[index].depth.far_code) begin
            table_entries[index].depth.far_code = candidate_depth[candidate].far_code;
            table_entries[index].depth.far_pixel = candidate_depth[candidate].far_pixel;
          end
          merges++;
        end
      end

      // Allocate, evicting in target order
      next_target = 0;
      for (int candidate = 0; candidate < candidates; candidate++) begin
        if (matched[candidate] < 0) begin
          int index;
          index = targets[next_target];
          next_target++;
          if (previous[index].valid) begin
            issue(table_entries[index], 0);
            evictions++;
          end
          table_entries[index].valid = 1;
          table_entries[index].bx = bx;
          table_entries[index].by = by;
          table_entries[index].prim = candidate_prim[candidate];
          table_entries[index].coverage = candidate_coverage[candidate];
          table_entries[index].rep = candidate_rep[candidate];
          table_entries[index].depth = candidate_depth[candidate];
          table_entries[index].age = age_counter;
          age_counter++;
        end
      end
    endfunction

    // LINK WORD
    function void step(logic [639:0] link);
      words_in++;
      case (link[159:158])
        KIND_QUAD: begin
          quad(link);
        end
        KIND_CONFIG: begin
          config_writes++;
          if (link[7:0] == 8'h00) begin
            prim_mask = link[31:8];
          end else if (link[7:0] == 8'h01) begin
            split_threshold = link[39:8];
          end
        end
        KIND_BEGIN: begin
          if (tile_open) begin
            implicit_ends++;
            close_tile();
          end
          tile_open = 1;
          tile_tag = link[7:0];
          tile_count++;
        end
        KIND_END: begin
          if (tile_open) begin
            close_tile();
          end else begin
            ends_dropped++;
          end
        end
      endcase
    endfunction

  endclass

endpackage
