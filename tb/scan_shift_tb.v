// Scan shift testbench: a pseudo-random pattern through every chain of one level at once.
`timescale 1ns/1ps

module scan_shift_tb;

  parameter CHAINS = 1;
  parameter LIMIT = 10000;             // edges to wait for a first response
  parameter PERIOD = 10.0;             // scan_clk, 100 MHz

  reg               clock;
  reg               reset_n;
  reg               scan_enable;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // DEVICE UNDER TEST
  // Functional inputs are held at 0, as a tester does during shift.
`ifdef LEVEL_GROUPER
  grouper dut (
    .clk                (clock),
    .rst_n              (reset_n),
    .scan_en            (scan_enable),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .dr_valid           (1'b0),
    .dr_data            (640'd0),
    .ray_credit         (1'b0),
    .tok_valid          (4'd0),
    .tok_index          (32'd0),
    .tile_free          (1'b0),
    .cfg_prim_mask      (24'd0),
    .cfg_split_threshold(32'd0)
  );
`elsif LEVEL_MATCH_BANK
  match_bank dut (
    .clk          (clock),
    .rst_n        (reset_n),
    .scan_en      (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bk_valid     (1'b0),
    .bk_kind      (1'b0),
    .bk_data      (40'd0),
    .hit_valid    (2'd0),
    .hit_data     (24'd0),
    .ret_req_valid(1'b0),
    .ret_req_slot (8'd0),
    .ret_req_last (1'b0)
  );
`elsif LEVEL_PALISADE
  palisade dut (
    .clk           (1'b0),
    .rst_n         (reset_n),
    .dr_valid      (1'b0),
    .dr_data       (640'd0),
    .ray_credit    (1'b0),
    .ray_hit0_valid(1'b0),
    .ray_hit0_data (14'd0),
    .ray_hit1_valid(1'b0),
    .ray_hit1_data (14'd0),
    .shd_ready     (1'b0),
    .scan_clk      (clock),
    .scan_mode     (1'b1),
    .scan_en       (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  initial begin
    $display("SCAN SHIFT FAIL: no level defined");
    $finish;
  end
`endif

  // PATTERN SOURCES
  // Each chain has its own 31-bit LFSR. A second copy restarts from the same seed at the chain's
  // first response and gives the bit expected at scan_out, so no history is stored.
  reg  [30:0] source [0:CHAINS-1];
  reg  [30:0] reference [0:CHAINS-1];
  integer     length [0:CHAINS-1];     // edges to the first known bit, -1 before it
  integer     checked [0:CHAINS-1];
  integer     errors [0:CHAINS-1];

  function [30:0] advance;
    input [30:0] state;
    begin
      advance = {state[29:0], state[30] ^ state[27]};
    end
  endfunction

  function [30:0] seed;
    input integer chain;
    begin
      seed = 31'h2545F491 ^ (31'h0F1E2D3C * (chain + 1));
    end
  endfunction

  // SHIFT AND CHECK
  integer edges;
  integer chain;
  integer longest;
  integer waiting;
  integer stop;
  integer failed;
  reg     observed;
  reg     wanted;

  initial begin
    clock = 1'b0;
    reset_n = 1'b0;
    scan_enable = 1'b1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      source[chain] = seed(chain);
      reference[chain] = 31'd0;
      length[chain] = -1;
      checked[chain] = 0;
      errors[chain] = 0;
      scan_in[chain] = source[chain][0];
    end

    edges = 0;
    stop = LIMIT;
    #(PERIOD / 2);

    while (edges <= stop) begin
      // Sample with the clock low, after 'edges' rising edges
      waiting = 0;
      longest = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed = scan_out[chain];
        if (length[chain] < 0 && (observed === 1'b0 || observed === 1'b1)) begin
          length[chain] = edges;
          reference[chain] = seed(chain);
        end
        if (length[chain] >= 0) begin
          // Every flop inverts, so an odd chain returns the complement
          wanted = reference[chain][0] ^ length[chain][0];
          checked[chain] = checked[chain] + 1;
          if (observed !== wanted) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 5) begin
              $display("chain %0d: edge %0d scan_out %b, expected %b", chain, edges, observed, wanted);
            end
          end
          reference[chain] = advance(reference[chain]);
          if (length[chain] > longest) begin
            longest = length[chain];
          end
        end else begin
          waiting = waiting + 1;
        end
      end

      // Three lengths of the longest chain give every chain at least two lengths of checked bits
      if (waiting == 0) begin
        stop = 3 * longest;
      end else if (edges >= LIMIT) begin
        stop = edges;
      end

      clock = 1'b1;
      edges = edges + 1;
      #(PERIOD / 2);
      clock = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        source[chain] = advance(source[chain]);
        scan_in[chain] = source[chain][0];
      end
      #(PERIOD / 2);
    end

    // REPORT
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 0) begin
        $display("chain %0d: nothing came out in %0d edges", chain, LIMIT);
        failed = 1;
      end else if (length[chain] == 0) begin
        $display("chain %0d: scan_out follows scan_in with no flop", chain);
        failed = 1;
      end else begin
        $display("chain %0d: length %0d, %0s, %0d bits checked, %0d errors", chain, length[chain],
                 length[chain] % 2 ? "inverting" : "non-inverting", checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] < 2 * length[chain]) begin
          failed = 1;
        end
      end
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("LENGTH %0d %0d", chain, length[chain]);
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
