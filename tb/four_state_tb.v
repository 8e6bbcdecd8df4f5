// Four-state testbench: no control output is unknown after the minimum reset, idle and then
// under a short tile on the link at the levels that have one.
`timescale 1ns/1ps

module four_state_tb;

  parameter RESET_CYCLES = 4;
  parameter IDLE_CYCLES = 64;
  parameter TRAFFIC_CYCLES = 200;
  parameter PERIOD = 0.909;

  reg clock;

  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2) clock = ~clock;
  end

  integer cycle;
  integer errors;
  integer checks;

  // INPUTS
  // Everything starts unknown. Valid, credit and pulse inputs go idle when rst_n rises, data
  // inputs stay unknown because nothing may depend on them while their valid is low.
  reg         reset_n;
  reg         link_valid;
  reg [639:0] link_data;
  reg         credit;
  reg [3:0]   token_valid;
  reg [31:0]  token_index;
  reg         slot_free;
  reg [23:0]  prim_mask;
  reg [31:0]  split_threshold;
  reg         message_valid;
  reg         message_kind;
  reg [39:0]  message_data;
  reg [1:0]   hit_valid;
  reg [23:0]  hit_data;
  reg         retire_valid;
  reg [7:0]   retire_slot;
  reg         retire_last;
  reg         hit0_valid;
  reg [13:0]  hit0_data;
  reg         hit1_valid;
  reg [13:0]  hit1_data;
  reg         shading_ready;

  // DEVICE UNDER TEST
  // scan_mode and scan_en are low from the start, as in functional mode.
`ifdef LEVEL_GROUPER
  localparam OUTPUTS = 5;
  localparam LINK = 1;

  wire         dr_ready;
  wire         ray_q_valid;
  wire         bk_valid;
  wire         tile_begin_valid;
  wire         cfg_wr_valid;

  grouper dut (
    .clk                (clock),
    .rst_n              (reset_n),
    .scan_en            (1'b0),
    .scan_in            (3'd0),
    .scan_out           (),
    .dr_valid           (link_valid),
    .dr_data            (link_data),
    .dr_ready           (dr_ready),
    .ray_q_valid        (ray_q_valid),
    .ray_q_data         (),
    .ray_credit         (credit),
    .bk_valid           (bk_valid),
    .bk_kind            (),
    .bk_bank            (),
    .bk_data            (),
    .tok_valid          (token_valid),
    .tok_index          (token_index),
    .tile_begin_valid   (tile_begin_valid),
    .tile_begin_data    (),
    .tile_free          (slot_free),
    .cfg_wr_valid       (cfg_wr_valid),
    .cfg_wr_addr        (),
    .cfg_wr_data        (),
    .cfg_prim_mask      (prim_mask),
    .cfg_split_threshold(split_threshold)
  );

  task check_outputs;
    begin
      check("dr_ready", dr_ready);
      check("ray_q_valid", ray_q_valid);
      check("bk_valid", bk_valid);
      check("tile_begin_valid", tile_begin_valid);
      check("cfg_wr_valid", cfg_wr_valid);
    end
  endtask
`elsif LEVEL_MATCH_BANK
  localparam OUTPUTS = 3;
  localparam LINK = 0;

  wire       tok_valid;
  wire [4:0] hit_room;
  wire       ret_rsp_valid;

  match_bank dut (
    .clk          (clock),
    .rst_n        (reset_n),
    .scan_en      (1'b0),
    .scan_in      (1'b0),
    .scan_out     (),
    .bk_valid     (message_valid),
    .bk_kind      (message_kind),
    .bk_data      (message_data),
    .tok_valid    (tok_valid),
    .tok_index    (),
    .hit_valid    (hit_valid),
    .hit_data     (hit_data),
    .hit_room     (hit_room),
    .ret_req_valid(retire_valid),
    .ret_req_slot (retire_slot),
    .ret_req_last (retire_last),
    .ret_rsp_valid(ret_rsp_valid),
    .ret_rsp_data ()
  );

  task check_outputs;
    begin
      check("tok_valid", tok_valid);
      check("hit_room", hit_room);
      check("ret_rsp_valid", ret_rsp_valid);
    end
  endtask
`elsif LEVEL_PALISADE
  localparam OUTPUTS = 5;
  localparam LINK = 1;

  wire dr_ready;
  wire ray_q_valid;
  wire ray_hit0_ready;
  wire ray_hit1_ready;
  wire shd_valid;

  palisade dut (
    .clk           (clock),
    .rst_n         (reset_n),
    .dr_valid      (link_valid),
    .dr_ready      (dr_ready),
    .dr_data       (link_data),
    .ray_q_valid   (ray_q_valid),
    .ray_q_data    (),
    .ray_credit    (credit),
    .ray_hit0_valid(hit0_valid),
    .ray_hit0_data (hit0_data),
    .ray_hit0_ready(ray_hit0_ready),
    .ray_hit1_valid(hit1_valid),
    .ray_hit1_data (hit1_data),
    .ray_hit1_ready(ray_hit1_ready),
    .shd_valid     (shd_valid),
    .shd_ready     (shading_ready),
    .shd_data      (),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  task check_outputs;
    begin
      check("dr_ready", dr_ready);
      check("ray_q_valid", ray_q_valid);
      check("ray_hit0_ready", ray_hit0_ready);
      check("ray_hit1_ready", ray_hit1_ready);
      check("shd_valid", shd_valid);
    end
  endtask
`else
  localparam OUTPUTS = 0;
  localparam LINK = 0;

  task check_outputs;
    begin
      errors = errors + 1;
    end
  endtask
`endif

`ifdef LEVEL_MATCH_BANK
  wire link_ready = 1'b0;
`else
  wire link_ready = dr_ready;
`endif

  // LINK WORDS
  // Word 0 begins a tile, words 1 to 8 are quads along the first block row, with sample 0 live
  // at depth 1.0 and a primitive of its own, and word 9 ends the tile.
  localparam TRAFFIC_WORDS = 10;
  integer traffic_words;
  reg     taken;

  function [639:0] traffic_word;
    input integer index;
    reg [639:0] word;
    integer sample;
    begin
      word = 640'd0;
      if (index == 0) begin
        word[7:0] = 8'h5A;
        word[159:158] = 2'b10;
      end else if (index < TRAFFIC_WORDS - 1) begin
        for (sample = 0; sample < 4; sample = sample + 1) begin
          word[160 * sample + 1 +: 6] = 6'(2 * (index - 1) + sample % 2);
          word[160 * sample + 7 +: 6] = 6'(sample / 2);
        end
        word[0] = 1'b1;
        word[36:13] = 24'(index);
        word[132:101] = 32'h3F800000;
        word[159:158] = 2'b00;
      end else begin
        word[159:158] = 2'b11;
      end
      traffic_word = word;
    end
  endfunction

  // CHECK
  task check;
    input [8*24-1:0] name;
    input [7:0]      value;
    begin
      checks = checks + 1;
      if (^value === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("UNKNOWN %0s = %b at %0s cycle %0d", name, value, cycle < IDLE_CYCLES ? "idle" : "traffic",
                   cycle < IDLE_CYCLES ? cycle : cycle - IDLE_CYCLES);
        end
      end
      if (cycle == IDLE_CYCLES - 1) begin
        $display("LAST %0s = %0d", name, value);
      end
    end
  endtask

  // RESET AND IDLE
  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;
    reset_n = 1'bx;
    link_valid = 1'bx;
    link_data = {640{1'bx}};
    credit = 1'bx;
    token_valid = 4'bx;
    token_index = 32'bx;
    slot_free = 1'bx;
    prim_mask = 24'bx;
    split_threshold = 32'bx;
    message_valid = 1'bx;
    message_kind = 1'bx;
    message_data = 40'bx;
    hit_valid = 2'bx;
    hit_data = 24'bx;
    retire_valid = 1'bx;
    retire_slot = 8'bx;
    retire_last = 1'bx;
    hit0_valid = 1'bx;
    hit0_data = 14'bx;
    hit1_valid = 1'bx;
    hit1_data = 14'bx;
    shading_ready = 1'bx;

    // rst_n falls after edge E0 and is low at edges E1 to E4
    repeat (3) @(posedge clock);
    #(PERIOD / 4);
    reset_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clock);
    #(PERIOD / 4);
    reset_n = 1'b1;
    link_valid = 1'b0;
    credit = 1'b0;
    token_valid = 4'd0;
    slot_free = 1'b0;
    prim_mask = 24'hFFFFFF;
    split_threshold = 32'hFFFFFFFF;
    message_valid = 1'b0;
    hit_valid = 2'd0;
    retire_valid = 1'b0;
    hit0_valid = 1'b0;
    hit1_valid = 1'b0;
    shading_ready = 1'b1;

    // Outputs are sampled in the middle of every cycle from the edge after E4 on
    for (cycle = 0; cycle < IDLE_CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      check_outputs;
    end

    // TRAFFIC
    // A tile of eight quads, each with one live sample of a primitive of its own, then its end.
    // The group table then holds six and more groups while quads still miss, so that every
    // eviction target of a quad step is judged. Each bank gets eight record tokens. Every word
    // is defined in full while link_valid is high, and unknown again once it falls.
    traffic_words = 0;
    for (cycle = IDLE_CYCLES; cycle < IDLE_CYCLES + TRAFFIC_CYCLES; cycle = cycle + 1) begin
      if (cycle > IDLE_CYCLES) begin
        @(posedge clock);
        #(PERIOD / 4);
      end
      if (link_valid === 1'b1 && taken) begin
        traffic_words = traffic_words + 1;
      end
      if (traffic_words < TRAFFIC_WORDS && LINK) begin
        link_valid = 1'b1;
        link_data = traffic_word(traffic_words);
      end else begin
        link_valid = 1'b0;
        link_data = {640{1'bx}};
      end
      token_valid = cycle < IDLE_CYCLES + 8 ? 4'hF : 4'h0;
      token_index = {4{8'(cycle - IDLE_CYCLES)}};
      @(negedge clock);
      check_outputs;
      taken = link_ready === 1'b1;
    end
    link_valid = 1'b0;
    token_valid = 4'h0;

    $display("CHECKED %0d outputs on %0d cycles, %0d samples, %0d unknown, %0d link words taken", OUTPUTS,
             IDLE_CYCLES + TRAFFIC_CYCLES, checks, errors, traffic_words);
    if (errors == 0 && checks == OUTPUTS * (IDLE_CYCLES + TRAFFIC_CYCLES) && OUTPUTS > 0
        && traffic_words == (LINK ? TRAFFIC_WORDS : 0)) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
