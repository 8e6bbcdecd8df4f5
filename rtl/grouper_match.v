// Open-group table: match, merge, allocate, evict and flush.
module grouper_match #(
  parameter OPEN_GROUPS = 12
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         stage_valid,
  input  wire         stage_end,
  input  wire [1:0]   stage_tile,
  input  wire [7:0]   stage_block,
  input  wire [3:0]   cand_valid,
  input  wire [95:0]  cand_prim,
  input  wire [63:0]  cand_cover,
  input  wire [15:0]  cand_rank,
  input  wire [479:0] cand_payload,
`ifdef PALISADE_DEPTH_SPLIT
  input  wire [127:0] cand_depth,      // depth codes of samples 0 to 3
  input  wire [31:0]  split_threshold,
`endif
  input  wire         queue_room,
  output wire         stage_done,
`ifdef PALISADE_DEPTH_SPLIT
  output reg  [51:0]  evict_refine,    // {split, near pixel, far pixel, representative pixel} of each group
`endif
  output reg  [3:0]   evict_valid,
  output reg  [587:0] evict_group     // groups of the previous step, from registers
);

  localparam N = OPEN_GROUPS;
  localparam PAIRS = N * (N - 1) / 2;

  // PAIR INDEX
  function integer pair;
    input integer first;
    input integer second;
    begin
      pair = first * N - first * (first + 1) / 2 + second - first - 1;
    end
  endfunction

  // OPEN-GROUP TABLE
  reg [N-1:0]     entry_valid;
  reg [8*N-1:0]   entry_block;
  reg [24*N-1:0]  entry_prim;
  reg [16*N-1:0]  entry_cover;
  reg [4*N-1:0]   entry_rank;
  reg [120*N-1:0] entry_payload;
  reg [PAIRS-1:0] age;

  // Stored values with the deferred write applied
  reg [16*N-1:0]  effective_cover;
  reg [4*N-1:0]   effective_rank;
  reg [120*N-1:0] effective_payload;

  // TARGETS
  // These depend on registered state alone and settle beside the compare.
  wire [4*N-1:0] target;
  wire [3*N-1:0] target_place;
  wire [4*N-1:0] flush;
  wire [3:0]     free_below;
  wire [3:0]     valid_below;

  grouper_targets #(
    .OPEN_GROUPS(N)
  ) u_targets (
    .entry_valid (entry_valid),
    .age         (age),
    .target      (target),
    .target_place(target_place),
    .flush       (flush),
    .free_below  (free_below),
    .valid_below (valid_below)
  );

  // STEP
  // A quad steps only when the queue can take four more groups. A tile end flushes up to
  // four entries a step and is done once its message fits behind them.
  wire quad_step = stage_valid & ~stage_end & queue_room;
  wire end_step = stage_valid & stage_end & queue_room;

  assign stage_done = quad_step | (end_step & valid_below[3]);

`ifdef PALISADE_DEPTH_SPLIT
  wire       step = quad_step | end_step;
  wire [3:0] cand_live = cand_valid;
`else
  wire [3:0] cand_live = cand_valid & {4{quad_step}};
`endif

  // COMPARE
  reg [4*N-1:0] hit;                   // candidate c, entry e at c*N+e
  reg [3:0]     miss;

  always @(*) begin : b_compare
    integer c;
    integer e;

    for (c = 0; c < 4; c = c + 1) begin
      for (e = 0; e < N; e = e + 1) begin
        hit[c*N + e] = cand_live[c] & entry_valid[e] & (entry_block[8*e +: 8] == stage_block) & (entry_prim[24*e +: 24] == cand_prim[24*c +: 24]);
      end
      miss[c] = cand_live[c] & ~(|hit[c*N +: N]);
    end
  end

  // MISS ORDER
  // take[4*k+c] gives target k to candidate c, the k-th candidate that missed.
  wire [15:0] take;

  assign take[0] = miss[0];
  assign take[1] = miss[1] & ~miss[0];
  assign take[2] = miss[2] & ~miss[0] & ~miss[1];
  assign take[3] = miss[3] & ~miss[0] & ~miss[1] & ~miss[2];
  assign take[4] = 1'b0;
  assign take[5] = miss[1] & miss[0];
  assign take[6] = miss[2] & (miss[0] ^ miss[1]);
  assign take[7] = miss[3] & ((miss[0] ^ miss[1] ^ miss[2]) & ~(miss[0] & miss[1] & miss[2]));
  assign take[8] = 1'b0;
  assign take[9] = 1'b0;
  assign take[10] = miss[2] & miss[1] & miss[0];
  assign take[11] = miss[3] & ((miss[0] & miss[1] & ~miss[2]) | (miss[0] & ~miss[1] & miss[2]) | (~miss[0] & miss[1] & miss[2]));
  assign take[12] = 1'b0;
  assign take[13] = 1'b0;
  assign take[14] = 1'b0;
  assign take[15] = miss[3] & miss[2] & miss[1] & miss[0];

  wire [3:0] take_any;

  assign take_any[0] = |take[3:0];
  assign take_any[1] = |take[7:4];
  assign take_any[2] = |take[11:8];
  assign take_any[3] = take[15];

  // ENTRY SELECTS
  // An entry taken by a missing candidate loads that candidate. Otherwise a hit merges
  // coverage, and the candidate's sample replaces the entry's own only on a lower rank.
  reg [4*N-1:0] alloc;                 // entry e, candidate c at 4*e+c
  reg [4*N-1:0] pick;                  // candidate that supplies the sample
  reg [4*N-1:0] cover_pick;            // candidate coverage that is ORed in
  reg [N-1:0]   alloc_any;
  reg [4*N-1:0] better;                // hit with a lower rank

  always @(*) begin : b_selects
    integer c;
    integer e;
    integer k;

    for (e = 0; e < N; e = e + 1) begin
      for (c = 0; c < 4; c = c + 1) begin
        alloc[4*e + c] = 1'b0;
        for (k = 0; k <= c; k = k + 1) begin
          alloc[4*e + c] = alloc[4*e + c] | (target[k*N + e] & take[4*k + c]);
        end
      end
      alloc_any[e] = |alloc[4*e +: 4];
      for (c = 0; c < 4; c = c + 1) begin
        better[4*e + c] = hit[c*N + e] & (cand_rank[4*c +: 4] < effective_rank[4*e +: 4]);
        if (alloc_any[e]) begin
          pick[4*e + c] = alloc[4*e + c];
          cover_pick[4*e + c] = alloc[4*e + c];
        end else begin
          pick[4*e + c] = better[4*e + c];
          cover_pick[4*e + c] = hit[c*N + e];
        end
      end
    end
  end

`ifdef PALISADE_DEPTH_SPLIT
  // STEP ENABLES
  // The final drop compares in every cycle and gates only what the registers take, so that
  // queue_room stays out of the loop. The valid bits of the deferred write and of the
  // eviction register still load in every cycle, so a cycle without a step writes and
  // evicts nothing.
  wire [N-1:0]   alloc_write = alloc_any & {N{step}};
  wire [4*N-1:0] pick_write = pick & {4*N{step}};
  wire [4*N-1:0] cover_pick_write = cover_pick & {4*N{step}};
`endif

  // KEY WRITE
  reg [24*N-1:0] next_prim;
  reg [23:0]     alloc_prim;

  always @(*) begin : b_key
    integer c;
    integer e;

    for (e = 0; e < N; e = e + 1) begin
      alloc_prim = 24'd0;
      for (c = 0; c < 4; c = c + 1) begin
        alloc_prim = alloc_prim | ({24{alloc[4*e + c]}} & cand_prim[24*c +: 24]);
      end
`ifdef PALISADE_DEPTH_SPLIT
      next_prim[24*e +: 24] = alloc_write[e] ? alloc_prim : entry_prim[24*e +: 24];
`else
      next_prim[24*e +: 24] = alloc_any[e] ? alloc_prim : entry_prim[24*e +: 24];
`endif
    end
  end

  // DEFERRED DATA WRITE
  // Coverage, rank and sample feed no compare, so they are written one cycle late from
  // registered selects. Every reader takes the effective value, which includes that write.
  // This keeps the wide data muxes out of the match loop.
  reg [4*N-1:0] late_pick;
  reg [4*N-1:0] late_cover_pick;
  reg [N-1:0]   late_replace;            // allocated, coverage is not ORed
  reg [63:0]    late_cover;
  reg [15:0]    late_rank;
  reg [479:0]   late_payload;

  always @(posedge clk) begin
    if (!rst_n) begin
      late_pick <= {4*N{1'b0}};
      late_cover_pick <= {4*N{1'b0}};
      late_replace <= {N{1'b0}};
      late_cover <= 64'd0;
      late_rank <= 16'd0;
      late_payload <= 480'd0;
    end else begin
`ifdef PALISADE_DEPTH_SPLIT
      late_pick <= pick_write;
      late_cover_pick <= cover_pick_write;
      late_replace <= alloc_write;
`else
      late_pick <= pick;
      late_cover_pick <= cover_pick;
      late_replace <= alloc_any;
`endif
      late_cover <= cand_cover;
      late_rank <= cand_rank;
      late_payload <= cand_payload;
    end
  end

  reg [15:0]      late_pick_cover;
  reg [3:0]       late_pick_rank;
  reg [119:0]     late_pick_payload;

  always @(*) begin : b_effective
    integer c;
    integer e;

    for (e = 0; e < N; e = e + 1) begin
      late_pick_cover = 16'd0;
      late_pick_rank = 4'd0;
      late_pick_payload = 120'd0;
      for (c = 0; c < 4; c = c + 1) begin
        late_pick_cover = late_pick_cover | ({16{late_cover_pick[4*e + c]}} & late_cover[16*c +: 16]);
        late_pick_rank = late_pick_rank | ({4{late_pick[4*e + c]}} & late_rank[4*c +: 4]);
        late_pick_payload = late_pick_payload | ({120{late_pick[4*e + c]}} & late_payload[120*c +: 120]);
      end
      effective_cover[16*e +: 16] = (entry_cover[16*e +: 16] & {16{~late_replace[e]}}) | late_pick_cover;
      effective_rank[4*e +: 4] = (|late_pick[4*e +: 4]) ? late_pick_rank : entry_rank[4*e +: 4];
      effective_payload[120*e +: 120] = (|late_pick[4*e +: 4]) ? late_pick_payload : entry_payload[120*e +: 120];
    end
  end

  // TABLE WRITE
  // A flush step clears the flushed entries. Their data and ages are left as they are.
  reg [N-1:0] flushed;

  always @(*) begin : b_flush
    integer e;

    for (e = 0; e < N; e = e + 1) begin
      flushed[e] = end_step & (flush[e] | flush[N + e] | flush[2*N + e] | flush[3*N + e]);
    end
  end

  always @(posedge clk) begin : b_table
    integer e;

    if (!rst_n) begin
      entry_valid <= {N{1'b0}};
      entry_block <= {8*N{1'b0}};
      entry_prim <= {24*N{1'b0}};
      entry_cover <= {16*N{1'b0}};
      entry_rank <= {4*N{1'b0}};
      entry_payload <= {120*N{1'b0}};
    end else begin
`ifdef PALISADE_DEPTH_SPLIT
      entry_valid <= (entry_valid | alloc_write) & ~flushed;
      for (e = 0; e < N; e = e + 1) begin
        if (alloc_write[e]) begin
          entry_block[8*e +: 8] <= stage_block;
        end
      end
`else
      entry_valid <= (entry_valid | alloc_any) & ~flushed;
      for (e = 0; e < N; e = e + 1) begin
        if (alloc_any[e]) begin
          entry_block[8*e +: 8] <= stage_block;
        end
      end
`endif
      entry_prim <= next_prim;
      entry_cover <= effective_cover;
      entry_rank <= effective_rank;
      entry_payload <= effective_payload;
    end
  end

  // ALLOCATION AGE
  // Entries allocated by one quad age in target order, which is candidate order.
  always @(posedge clk) begin : b_age
    integer i;
    integer j;

    if (!rst_n) begin
      age <= {PAIRS{1'b0}};
    end else begin
      for (i = 0; i < N; i = i + 1) begin
        for (j = i + 1; j < N; j = j + 1) begin
`ifdef PALISADE_DEPTH_SPLIT
          if (alloc_write[i]) begin
            age[pair(i, j)] <= alloc_write[j] & (target_place[3*i +: 3] < target_place[3*j +: 3]);
          end else if (alloc_write[j]) begin
            age[pair(i, j)] <= 1'b1;
          end
`else
          if (alloc_any[i]) begin
            age[pair(i, j)] <= alloc_any[j] & (target_place[3*i +: 3] < target_place[3*j +: 3]);
          end else if (alloc_any[j]) begin
            age[pair(i, j)] <= 1'b1;
          end
`endif
        end
      end
    end
  end

  // EVICTION SELECTS
  // Group k of a step comes from target k for a quad, or from the k-th valid entry for a
  // tile end, whose message follows the last flushed group.
  reg [4*N-1:0] source;
  reg [3:0]     step_valid;
  reg [3:0]     step_message;

  always @(*) begin : b_evict_select
    integer k;

    source = stage_end ? flush : target;
    for (k = 0; k < 4; k = k + 1) begin
      step_message[k] = end_step & valid_below[k] & (k == 0 ? 1'b1 : ~valid_below[k-1]);
      step_valid[k] = (take_any[k] & free_below[k]) | (end_step & (k == 0 ? 1'b1 : ~valid_below[k-1]));
    end
  end

  // EVICTION REGISTER
  // The step registers which entries leave, with this quad's hits on them. Their data is
  // read one cycle later, when the table registers still hold the values from before the
  // step and the late registers hold the step's candidates.
  reg [4*N-1:0] evict_source;
  reg [15:0]    evict_hit;             // group k, candidate c at 4*k+c
  reg [15:0]    evict_better;
  reg [3:0]     evict_message;
  reg [39:0]    evict_place;           // group k: {bank, slot} at 10*k

  reg [15:0] step_hit;
  reg [15:0] step_better;
  reg [39:0] step_place;
  reg [7:0]  step_block;

  always @(*) begin : b_evict_select_data
    integer c;
    integer e;
    integer k;

    for (k = 0; k < 4; k = k + 1) begin
      step_block = 8'd0;
      for (e = 0; e < N; e = e + 1) begin
        step_block = step_block | ({8{source[k*N + e]}} & entry_block[8*e +: 8]);
      end
      for (c = 0; c < 4; c = c + 1) begin
        step_hit[4*k + c] = 1'b0;
        step_better[4*k + c] = 1'b0;
        for (e = 0; e < N; e = e + 1) begin
          step_hit[4*k + c] = step_hit[4*k + c] | (source[k*N + e] & hit[c*N + e]);
          step_better[4*k + c] = step_better[4*k + c] | (source[k*N + e] & better[4*e + c]);
        end
      end
      if (step_message[k]) begin
        step_place[10*k +: 10] = {8'd0, stage_tile};
      end else begin
        step_place[10*k +: 10] = {step_block[4] ^ step_block[1], step_block[0], stage_tile, step_block[7:5], step_block[3:1]};
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 4'd0;
      evict_source <= {4*N{1'b0}};
      evict_hit <= 16'd0;
      evict_better <= 16'd0;
      evict_message <= 4'd0;
      evict_place <= 40'd0;
    end else begin
`ifdef PALISADE_DEPTH_SPLIT
      evict_valid <= step_valid & {4{step}};
`else
      evict_valid <= step_valid;
`endif
      evict_source <= source;
      evict_hit <= step_hit;
      evict_better <= step_better;
      evict_message <= step_message;
      evict_place <= step_place;
    end
  end

  // EVICTED GROUPS
  // Each group is {tile end, bank, slot, coverage, sample}, merged as the table write does.
  reg [15:0]  group_cover;
  reg [119:0] group_payload;
  reg [15:0]  hit_cover;
  reg [119:0] better_payload;

  always @(*) begin : b_evict_group
    integer c;
    integer e;
    integer k;

    for (k = 0; k < 4; k = k + 1) begin
      group_cover = 16'd0;
      group_payload = 120'd0;
      for (e = 0; e < N; e = e + 1) begin
        group_cover = group_cover | ({16{evict_source[k*N + e]}} & entry_cover[16*e +: 16]);
        group_payload = group_payload | ({120{evict_source[k*N + e]}} & entry_payload[120*e +: 120]);
      end
      hit_cover = 16'd0;
      better_payload = 120'd0;
      for (c = 0; c < 4; c = c + 1) begin
        hit_cover = hit_cover | ({16{evict_hit[4*k + c]}} & late_cover[16*c +: 16]);
        better_payload = better_payload | ({120{evict_better[4*k + c]}} & late_payload[120*c +: 120]);
      end
      if (|evict_better[4*k +: 4]) begin
        group_payload = better_payload;
      end
      evict_group[147*k +: 147] = {evict_message[k], evict_place[10*k +: 10], group_cover | hit_cover, group_payload};
    end
  end

`ifdef PALISADE_DEPTH_SPLIT
  // CANDIDATE ANCHORS
  // The depth fields feed no compare, so they take the deferred write with coverage and sample.
  // The anchors are found from the stage registers and registered, so that the depth write and
  // the split decision start from registers.
  wire [127:0] step_near;
  wire [15:0]  step_near_pixel;
  wire [127:0] step_far;
  wire [15:0]  step_far_pixel;

  grouper_anchors u_anchors (
    .coverage  (cand_cover),
    .code      (cand_depth),
    .near      (step_near),
    .near_pixel(step_near_pixel),
    .far       (step_far),
    .far_pixel (step_far_pixel)
  );

  reg [127:0] cand_near;               // anchors of the late candidates
  reg [15:0]  cand_near_pixel;
  reg [127:0] cand_far;
  reg [15:0]  cand_far_pixel;

  always @(posedge clk) begin
    if (!rst_n) begin
      cand_near <= 128'd0;
      cand_near_pixel <= 16'd0;
      cand_far <= 128'd0;
      cand_far_pixel <= 16'd0;
    end else begin
      cand_near <= step_near;
      cand_near_pixel <= step_near_pixel;
      cand_far <= step_far;
      cand_far_pixel <= step_far_pixel;
    end
  end

  // HITS' ANCHORS OF THE LEAVING GROUPS
  // Selected in the step's cycle and registered beside the eviction register's hits, so that the split decision
  // starts from registers and the hits' wide fanout stays out of it.
  reg [127:0] step_hit_near;
  reg [15:0]  step_hit_near_pixel;
  reg [127:0] step_hit_far;
  reg [15:0]  step_hit_far_pixel;

  always @(*) begin : b_hit_depth
    integer c;
    integer k;

    step_hit_near = 128'd0;
    step_hit_near_pixel = 16'd0;
    step_hit_far = 128'd0;
    step_hit_far_pixel = 16'd0;
    for (k = 0; k < 4; k = k + 1) begin
      for (c = 0; c < 4; c = c + 1) begin
        step_hit_near[32*k +: 32] = step_hit_near[32*k +: 32] | ({32{step_hit[4*k + c]}} & step_near[32*c +: 32]);
        step_hit_near_pixel[4*k +: 4] = step_hit_near_pixel[4*k +: 4] | ({4{step_hit[4*k + c]}} & step_near_pixel[4*c +: 4]);
        step_hit_far[32*k +: 32] = step_hit_far[32*k +: 32] | ({32{step_hit[4*k + c]}} & step_far[32*c +: 32]);
        step_hit_far_pixel[4*k +: 4] = step_hit_far_pixel[4*k +: 4] | ({4{step_hit[4*k + c]}} & step_far_pixel[4*c +: 4]);
      end
    end
  end

  reg [127:0] evict_hit_near;          // group k at 32*k, near anchor of the candidate that hits it
  reg [15:0]  evict_hit_near_pixel;
  reg [127:0] evict_hit_far;
  reg [15:0]  evict_hit_far_pixel;

  always @(posedge clk) begin
    if (!rst_n) begin
      evict_hit_near <= 128'd0;
      evict_hit_near_pixel <= 16'd0;
      evict_hit_far <= 128'd0;
      evict_hit_far_pixel <= 16'd0;
    end else begin
      evict_hit_near <= step_hit_near;
      evict_hit_near_pixel <= step_hit_near_pixel;
      evict_hit_far <= step_hit_far;
      evict_hit_far_pixel <= step_hit_far_pixel;
    end
  end

  // DEPTH FIELDS
  // A new entry takes its candidate's anchors. A merge replaces an anchor only on a lower
  // near or a higher far code, so the entry keeps its own pixel on an equal code.
  reg [32*N-1:0] entry_near;
  reg [4*N-1:0]  entry_near_pixel;
  reg [32*N-1:0] entry_far;
  reg [4*N-1:0]  entry_far_pixel;
  reg [32*N-1:0] next_near;
  reg [4*N-1:0]  next_near_pixel;
  reg [32*N-1:0] next_far;
  reg [4*N-1:0]  next_far_pixel;
  reg [31:0]     write_near;
  reg [3:0]      write_near_pixel;
  reg [31:0]     write_far;
  reg [3:0]      write_far_pixel;
  reg            written;

  always @(*) begin : b_depth_write
    integer c;
    integer e;

    for (e = 0; e < N; e = e + 1) begin
      write_near = 32'd0;
      write_near_pixel = 4'd0;
      write_far = 32'd0;
      write_far_pixel = 4'd0;
      for (c = 0; c < 4; c = c + 1) begin
        write_near = write_near | ({32{late_cover_pick[4*e + c]}} & cand_near[32*c +: 32]);
        write_near_pixel = write_near_pixel | ({4{late_cover_pick[4*e + c]}} & cand_near_pixel[4*c +: 4]);
        write_far = write_far | ({32{late_cover_pick[4*e + c]}} & cand_far[32*c +: 32]);
        write_far_pixel = write_far_pixel | ({4{late_cover_pick[4*e + c]}} & cand_far_pixel[4*c +: 4]);
      end
      written = |late_cover_pick[4*e +: 4];
      next_near[32*e +: 32] = entry_near[32*e +: 32];
      next_near_pixel[4*e +: 4] = entry_near_pixel[4*e +: 4];
      next_far[32*e +: 32] = entry_far[32*e +: 32];
      next_far_pixel[4*e +: 4] = entry_far_pixel[4*e +: 4];
      if (written && (late_replace[e] || write_near < entry_near[32*e +: 32])) begin
        next_near[32*e +: 32] = write_near;
        next_near_pixel[4*e +: 4] = write_near_pixel;
      end
      if (written && (late_replace[e] || write_far > entry_far[32*e +: 32])) begin
        next_far[32*e +: 32] = write_far;
        next_far_pixel[4*e +: 4] = write_far_pixel;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_near <= {32*N{1'b0}};
      entry_near_pixel <= {4*N{1'b0}};
      entry_far <= {32*N{1'b0}};
      entry_far_pixel <= {4*N{1'b0}};
    end else begin
      entry_near <= next_near;
      entry_near_pixel <= next_near_pixel;
      entry_far <= next_far;
      entry_far_pixel <= next_far_pixel;
    end
  end

  // LEAVING GROUPS' DEPTH FIELDS
  // The leaving groups are known from registered state, so their depth fields are selected from
  // the table's next values a cycle early. This keeps the eviction register's wide select out of
  // the split decision.
  reg [127:0] step_group_near;
  reg [15:0]  step_group_near_pixel;
  reg [127:0] step_group_far;
  reg [15:0]  step_group_far_pixel;

  always @(*) begin : b_group_depth
    integer e;
    integer k;

    step_group_near = 128'd0;
    step_group_near_pixel = 16'd0;
    step_group_far = 128'd0;
    step_group_far_pixel = 16'd0;
    for (k = 0; k < 4; k = k + 1) begin
      for (e = 0; e < N; e = e + 1) begin
        step_group_near[32*k +: 32] = step_group_near[32*k +: 32] | ({32{source[k*N + e]}} & next_near[32*e +: 32]);
        step_group_near_pixel[4*k +: 4] = step_group_near_pixel[4*k +: 4] | ({4{source[k*N + e]}} & next_near_pixel[4*e +: 4]);
        step_group_far[32*k +: 32] = step_group_far[32*k +: 32] | ({32{source[k*N + e]}} & next_far[32*e +: 32]);
        step_group_far_pixel[4*k +: 4] = step_group_far_pixel[4*k +: 4] | ({4{source[k*N + e]}} & next_far_pixel[4*e +: 4]);
      end
    end
  end

  reg [127:0] evict_near;              // group k at 32*k, the entry's stored near anchor
  reg [15:0]  evict_near_pixel;
  reg [127:0] evict_far;
  reg [15:0]  evict_far_pixel;

  always @(posedge clk) begin
    if (!rst_n) begin
      evict_near <= 128'd0;
      evict_near_pixel <= 16'd0;
      evict_far <= 128'd0;
      evict_far_pixel <= 16'd0;
    end else begin
      evict_near <= step_group_near;
      evict_near_pixel <= step_group_near_pixel;
      evict_far <= step_group_far;
      evict_far_pixel <= step_group_far_pixel;
    end
  end

  // SPLIT DECISION
  // A leaving group is judged in the eviction register's cycle, from the same merged fields
  // that go to the queue. Its merged range is the largest far minus near over the entry's and
  // the hits' anchors, because each side's far is at least its near, so each pair is compared
  // with the threshold on its own and no subtraction waits for the merge.
  function exceeds;                    // far - near > threshold
    // The sign of far - near - threshold - 1 in 34 bits. The three operands are reduced to two by one carry-save
    // row, far + ~near + ~threshold, and the +1 enters as the carry row's free low bit. The top two bits of the
    // 34-bit sum then leave only the carry out of the low 32 bits and the carry row's bit 32 to decide the sign,
    // so one carry chain, which synthesis builds as a prefix tree, follows the row.
    input [31:0] far;
    input [31:0] near;
    input [31:0] threshold;
    reg   [31:0] sum;
    reg   [31:0] carry;
    reg   [32:0] low;
    begin
      sum = far ^ ~near ^ ~threshold;
      carry = (far & ~near) | (far & ~threshold) | (~near & ~threshold);
      low = {1'b0, sum} + {1'b0, carry[30:0], 1'b1};
      exceeds = carry[31] & low[32];
    end
  endfunction

  reg [31:0] group_near;
  reg [3:0]  group_near_pixel;
  reg [31:0] group_far;
  reg [3:0]  group_far_pixel;
  reg [3:0]  group_rank;
  reg [31:0] hit_near;
  reg [3:0]  hit_near_pixel;
  reg [31:0] hit_far;
  reg [3:0]  hit_far_pixel;
  reg [3:0]  better_rank;
  reg        group_hit;
  reg        group_over;
  reg        hit_lower;
  reg        hit_higher;
  reg        pixels_differ;
  reg        group_split;

  always @(*) begin : b_split
    integer c;
    integer e;
    integer k;

    for (k = 0; k < 4; k = k + 1) begin
      group_near = evict_near[32*k +: 32];
      group_near_pixel = evict_near_pixel[4*k +: 4];
      group_far = evict_far[32*k +: 32];
      group_far_pixel = evict_far_pixel[4*k +: 4];
      group_rank = 4'd0;
      for (e = 0; e < N; e = e + 1) begin
        group_rank = group_rank | ({4{evict_source[k*N + e]}} & entry_rank[4*e +: 4]);
      end
      hit_near = evict_hit_near[32*k +: 32];
      hit_near_pixel = evict_hit_near_pixel[4*k +: 4];
      hit_far = evict_hit_far[32*k +: 32];
      hit_far_pixel = evict_hit_far_pixel[4*k +: 4];
      better_rank = 4'd0;
      for (c = 0; c < 4; c = c + 1) begin
        better_rank = better_rank | ({4{evict_better[4*k + c]}} & late_rank[4*c +: 4]);
      end
      group_hit = |evict_hit[4*k +: 4];
      group_over = exceeds(group_far, group_near, split_threshold) |
                   (group_hit & (exceeds(hit_far, group_near, split_threshold) |
                                 exceeds(group_far, hit_near, split_threshold) |
                                 exceeds(hit_far, hit_near, split_threshold)));
      // The four pixel comparisons come from registers, so that the anchor compares only select one.
      hit_lower = group_hit & (hit_near < group_near);
      hit_higher = group_hit & (hit_far > group_far);
      case ({hit_lower, hit_higher})
        2'b00:   pixels_differ = group_near_pixel != group_far_pixel;
        2'b01:   pixels_differ = group_near_pixel != hit_far_pixel;
        2'b10:   pixels_differ = hit_near_pixel != group_far_pixel;
        default: pixels_differ = hit_near_pixel != hit_far_pixel;
      endcase
      if (hit_lower) begin
        group_near = hit_near;
        group_near_pixel = hit_near_pixel;
      end
      if (hit_higher) begin
        group_far = hit_far;
        group_far_pixel = hit_far_pixel;
      end
      if (|evict_better[4*k +: 4]) begin
        group_rank = better_rank;
      end
      group_split = ~evict_message[k] & pixels_differ & group_over;
      evict_refine[13*k +: 13] = {group_split, group_near_pixel, group_far_pixel, rank_pixel(group_rank)};
    end
  end

  // REPRESENTATIVE PIXEL
  // The inverse of the rank table in quad merge.
  function [3:0] rank_pixel;
    input [3:0] rank;
    begin
      case (rank)
        4'd0:    rank_pixel = 4'd5;
        4'd1:    rank_pixel = 4'd6;
        4'd2:    rank_pixel = 4'd9;
        4'd3:    rank_pixel = 4'd10;
        4'd4:    rank_pixel = 4'd1;
        4'd5:    rank_pixel = 4'd2;
        4'd6:    rank_pixel = 4'd4;
        4'd7:    rank_pixel = 4'd7;
        4'd8:    rank_pixel = 4'd8;
        4'd9:    rank_pixel = 4'd11;
        4'd10:   rank_pixel = 4'd13;
        4'd11:   rank_pixel = 4'd14;
        4'd12:   rank_pixel = 4'd0;
        4'd13:   rank_pixel = 4'd3;
        4'd14:   rank_pixel = 4'd12;
        default: rank_pixel = 4'd15;
      endcase
    end
  endfunction
`endif

endmodule
