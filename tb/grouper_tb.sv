// Testbench of the grouper's own ports.

`timescale 1ns/1ps

module grouper_tb;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [2:0]   scan_in;
  logic [2:0]   scan_out;
  logic         dr_valid;
  logic [639:0] dr_data;
  logic         dr_ready;
  logic         ray_q_valid;
  logic [165:0] ray_q_data;
  logic         ray_credit;
  logic         bk_valid;
  logic         bk_kind;
  logic [1:0]   bk_bank;
  logic [39:0]  bk_data;
  logic [3:0]   tok_valid;
  logic [31:0]  tok_index;
  logic         tile_begin_valid;
  logic [9:0]   tile_begin_data;
  logic         tile_free;
  logic         cfg_wr_valid;
  logic [7:0]   cfg_wr_addr;
  logic [31:0]  cfg_wr_data;
  logic [23:0]  cfg_prim_mask;
  logic [31:0]  cfg_split_threshold;

  grouper dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .dr_valid           (dr_valid),
    .dr_data            (dr_data),
    .dr_ready           (dr_ready),
    .ray_q_valid        (ray_q_valid),
    .ray_q_data         (ray_q_data),
    .ray_credit         (ray_credit),
    .bk_valid           (bk_valid),
    .bk_kind            (bk_kind),
    .bk_bank            (bk_bank),
    .bk_data            (bk_data),
    .tok_valid          (tok_valid),
    .tok_index          (tok_index),
    .tile_begin_valid   (tile_begin_valid),
    .tile_begin_data    (tile_begin_data),
    .tile_free          (tile_free),
    .cfg_wr_valid       (cfg_wr_valid),
    .cfg_wr_addr        (cfg_wr_addr),
    .cfg_wr_data        (cfg_wr_data),
    .cfg_prim_mask      (cfg_prim_mask),
    .cfg_split_threshold(cfg_split_threshold)
  );

  // FAILURE
  longint cycle;
  bit     failed;

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL grouper: cycle %0d: %s", cycle, message);
    end
    failed = 1;
    $finish;
  endfunction

  // CLOCK
  real period_ns;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // RANDOM STREAM
  logic [63:0] random_state;

  function automatic int random_range(int low, int high);
    logic [63:0] value;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    value = random_state * 64'h2545F4914F6CDD1D;
    return low + int'(value[62:31] % (high - low + 1));
  endfunction

  // LINK WORDS
  function automatic logic [639:0] begin_word(logic [7:0] tag);
    logic [639:0] word;
    word = '0;
    word[7:0] = tag;
    word[159:158] = 2'b10;
    return word;
  endfunction

  function automatic logic [639:0] end_word();
    logic [639:0] word;
    word = '0;
    word[159:158] = 2'b11;
    return word;
  endfunction

  function automatic logic [639:0] config_word(logic [7:0] address, logic [31:0] value);
    logic [639:0] word;
    word = '0;
    word[7:0] = address;
    word[39:8] = value;
    word[159:158] = 2'b01;
    return word;
  endfunction

  // Quad of random primitives from a small pool, so that samples join and groups merge
  function automatic logic [639:0] quad_word();
    logic [639:0] word;
    int qx;
    int qy;
    word = '0;
    qx = random_range(0, 31) * 2;
    qy = random_range(0, 31) * 2;
    for (int index = 0; index < 4; index++) begin
      if (random_range(0, 9) < 8) begin
        word[160*index] = 1'b1;
        word[160*index + 13 +: 24] = 24'hA50000 + 24'(random_range(0, 5));
        word[160*index + 37 +: 32] = 32'(random_range(1, 1 << 30));
        word[160*index + 69 +: 32] = 32'(random_range(1, 1 << 30));
        word[160*index + 101 +: 32] = 32'(random_range(1, 1 << 30));
        word[160*index + 133 +: 24] = 24'(random_range(1, 1 << 23));
      end
    end
    word[6:1] = 6'(qx);
    word[12:7] = 6'(qy);
    word[159:158] = 2'b00;
    return word;
  endfunction

  // RESET SEQUENCE
  // The grouper retimes its reset by two stages, so its registers enter reset at the third
  // edge after rst_n falls. Registers behind clock gates clear one edge later.
  localparam int JUDGE_EDGE = 5;

  int  reset_length;
  int  reset_request;
  int  reset_edges;                          // edges since rst_n fell, or -1
  bit  judged;                               // outputs are judged against their reset values
  bit  query_seen;
  bit  record_seen;
  bit  begin_seen;
  bit  config_seen;
  int  judged_cycles;
  int  resets_done;

  // EMULATED BANKS, RAY UNIT AND CONFIGURATION REGISTERS
  logic [639:0] link_queue [$];
  logic [7:0]   tokens_given [4][$];
  int           tokens_unused [4];
  logic [7:0]   next_record [4];
  int           credits_owed;
  int           tiles_open;
  int           tile_free_delay [$];
  logic [7:0]   tag_expected [$];
  logic [1:0]   slot_next;
  logic [1:0]   slot_closing;
  int           queries;
  int           tile_ends;
  longint       tokens_from;                 // banks hold their tokens until this cycle

  function automatic void clear_bench();
    link_queue.delete();
    tag_expected.delete();
    tile_free_delay.delete();
    for (int bank = 0; bank < 4; bank++) begin
      tokens_given[bank].delete();
      tokens_unused[bank] = 0;
    end
    credits_owed = 0;
    tokens_from = cycle + (random_range(0, 1) == 0 ? 0 : random_range(20, 80));
    slot_next = 0;
    slot_closing = 0;
  endfunction

  // CYCLE PROCESS
  // Reads the outputs as they stood before the edge, then drives the inputs for the next cycle.
  always @(posedge clk) begin
    cycle++;
    if (cycle > 40000) begin
      fail($sformatf("watchdog: run too long, %0d words queued, %0d tile ends, ready %b, valid %b, tiles %0d, credits owed %0d", link_queue.size(), tile_ends, dr_ready, dr_valid, tag_expected.size(), credits_owed));
    end

    // Reset timing
    if (reset_edges >= 0) begin
      reset_edges++;
    end
    if (reset_edges == JUDGE_EDGE) begin
      judged = 1;
      query_seen = 0;
      record_seen = 0;
      begin_seen = 0;
      config_seen = 0;
      clear_bench();
    end

    // Outputs from a reset to their first transfer
    if (judged) begin
      query_seen |= ray_q_valid === 1'b1;
      record_seen |= bk_valid === 1'b1;
      begin_seen |= tile_begin_valid === 1'b1;
      config_seen |= cfg_wr_valid === 1'b1;
      judged_cycles++;
      if (reset_edges >= 4 && !rst_n && (ray_q_valid !== 1'b0 || bk_valid !== 1'b0 || tile_begin_valid !== 1'b0
                     || cfg_wr_valid !== 1'b0 || dr_ready !== 1'b0)) begin
        fail("a valid or dr_ready is high inside the reset");
      end
      if (!record_seen && ray_q_data !== 166'd0) begin
        fail($sformatf("ray_q_data %h is not zero before the first record message", ray_q_data));
      end
      if (!record_seen && bk_data !== 40'd0) begin
        fail($sformatf("bk_data %h is not zero before the first record message", bk_data));
      end
      if (!begin_seen && tile_begin_data !== 10'd0) begin
        fail($sformatf("tile_begin_data %h is not zero before the first tile begin", tile_begin_data));
      end
      if (!config_seen && (cfg_wr_addr !== 8'd0 || cfg_wr_data !== 32'd0)) begin
        fail($sformatf("cfg_wr_addr %h, cfg_wr_data %h are not zero before the first write",
                       cfg_wr_addr, cfg_wr_data));
      end
    end

    // Transfers, judged once the reset has acted
    if (judged && rst_n) begin
      if (dr_valid && dr_ready) begin
        void'(link_queue.pop_front());
      end
      if (ray_q_valid) begin
        if (!bk_valid || bk_kind || bk_bank !== ray_q_data[9:8] || bk_data[7:0] !== ray_q_data[7:0]
            || bk_data[31:16] !== ray_q_data[145:130]) begin
          fail("query and record write disagree");
        end
        if (tokens_given[ray_q_data[9:8]].size() == 0 || tokens_given[ray_q_data[9:8]].pop_front() !== ray_q_data[7:0]) begin
          fail($sformatf("query record %0d of bank %0d is not the bank's oldest token", ray_q_data[7:0], ray_q_data[9:8]));
        end
        tokens_unused[ray_q_data[9:8]]--;
        credits_owed++;
        queries++;
      end else if (bk_valid && !bk_kind) begin
        fail("record write without a query");
      end
      if (bk_valid && bk_kind) begin
        if (bk_data !== {38'd0, slot_closing}) begin
          fail($sformatf("tile end message %h, expected slot %0d", bk_data, slot_closing));
        end
        slot_closing++;
        tile_free_delay.push_back(int'(cycle) + random_range(2, 20));
        tile_ends++;
      end
      if (tile_begin_valid) begin
        if (tag_expected.size() == 0 || tile_begin_data !== {tag_expected.pop_front(), slot_next}) begin
          fail($sformatf("tile begin %h unexpected", tile_begin_data));
        end
        slot_next++;
      end
      if (cfg_wr_valid && cfg_wr_addr == 8'h00) begin
        cfg_prim_mask <= cfg_wr_data[23:0];
      end
    end

    // Reset drive
    if (reset_request > 0 && reset_edges < 0) begin
      rst_n <= 0;
      reset_length = reset_request;
      reset_request = 0;
      reset_edges = 0;
    end else if (reset_edges == reset_length) begin
      rst_n <= 1;
      resets_done++;
    end
    if (reset_edges == reset_length + 8) begin
      reset_edges = -1;
    end
    if (!rst_n || reset_edges >= 0) begin
      cfg_prim_mask <= 24'hFFFFFF;
    end

    // Link drive, with the word in flight dropped by the reset
    if (!dr_valid || dr_ready || reset_edges == JUDGE_EDGE) begin
      if (link_queue.size() > 0 && judged && random_range(0, 9) < 8) begin
        dr_valid <= 1;
        dr_data <= link_queue[0];
      end else begin
        dr_valid <= 0;
        dr_data <= '0;
      end
    end

    // Banks give tokens while fewer than eight are unused. After some resets they start late,
    // so that the first group waits at the head of the queue.
    for (int bank = 0; bank < 4; bank++) begin
      tok_valid[bank] <= 0;
      if (judged && rst_n && reset_edges < 0 && cycle >= tokens_from && tokens_unused[bank] < 8
          && random_range(0, 3) != 0) begin
        tok_valid[bank] <= 1;
        tok_index[8*bank +: 8] <= next_record[bank];
        tokens_given[bank].push_back(next_record[bank]);
        tokens_unused[bank]++;
        next_record[bank] = next_record[bank] + 8'd37;
      end
    end

    // Ray unit and retire side
    ray_credit <= 0;
    if (credits_owed > 0 && random_range(0, 2) == 0) begin
      ray_credit <= 1;
      credits_owed--;
    end
    tile_free <= 0;
    if (tile_free_delay.size() > 0 && tile_free_delay[0] <= int'(cycle)) begin
      tile_free <= 1;
      void'(tile_free_delay.pop_front());
    end
  end

  // TEST PROGRAM
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_grouper(int length);
    while (reset_edges >= 0) begin
      @(negedge clk);
    end
    reset_request = length;
    @(negedge clk);
    while (reset_edges < JUDGE_EDGE) begin
      @(negedge clk);
    end
  endtask

  // A tile with a configuration write, offered from the first cycle after the reset
  function automatic void push_tile(int quads);
    logic [7:0] tag;
    tag = 8'(random_range(1, 255));
    link_queue.push_back(config_word(8'(random_range(0, 1)), {8'(random_range(1, 255)), 24'hFFFFFF}));
    link_queue.push_back(begin_word(tag));
    tag_expected.push_back(tag);
    for (int index = 0; index < quads; index++) begin
      link_queue.push_back(quad_word());
    end
    link_queue.push_back(end_word());
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
    rst_n = 1;
    scan_en = 0;
    scan_in = '0;
    dr_valid = 0;
    dr_data = '0;
    ray_credit = 0;
    tok_valid = '0;
    tok_index = '0;
    tile_free = 0;
    cfg_prim_mask = 24'hFFFFFF;
    cfg_split_threshold = 32'hFFFFFFFF;
    cycle = 0;
    failed = 0;
    reset_request = 0;
    reset_edges = -1;
    judged = 0;
    judged_cycles = 0;
    resets_done = 0;
    queries = 0;
    tile_ends = 0;
    for (int bank = 0; bank < 4; bank++) begin
      next_record[bank] = 8'(17 * bank + 5);
    end
    clear_bench();

    // Reset at power-up, then resets in mid-traffic at random places
    @(negedge clk);
    reset_grouper(6);
    for (int round = 0; round < 12; round++) begin
      push_tile(random_range(0, 40));
      if (random_range(0, 1) == 0) begin
        push_tile(random_range(0, 40));
      end
      wait_cycles(random_range(round < 4 ? 40 : 0, 120));
      reset_grouper(random_range(4, 10));
    end

    // Traffic to its end
    begin
      int ends;
      ends = tile_ends;
      push_tile(30);
      while (link_queue.size() > 0 || tile_ends == ends) begin
        @(negedge clk);
      end
    end
    wait_cycles(20);
    $display("grouper: %0d resets, %0d queries, %0d tile ends, outputs judged in %0d cycles",
             resets_done, queries, tile_ends, judged_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
