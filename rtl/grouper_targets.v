// Allocation targets and flush order of the open-group table, from its registered state.
module grouper_targets #(
  parameter OPEN_GROUPS = 12
) (
  input  wire [OPEN_GROUPS-1:0]                   entry_valid,
  input  wire [OPEN_GROUPS*(OPEN_GROUPS-1)/2-1:0] age,           // pair (i, j), i < j: entry i is older
  output reg  [4*OPEN_GROUPS-1:0]                 target,        // target k on row k, one entry each
  output reg  [3*OPEN_GROUPS-1:0]                 target_place,  // 0 to 3, or 4 for no target
  output reg  [4*OPEN_GROUPS-1:0]                 flush,         // k-th valid entry on row k
  output reg  [3:0]                               free_below,    // bit k: fewer than k+1 free entries
  output reg  [3:0]                               valid_below    // bit k: fewer than k+1 valid entries
);

  localparam N = OPEN_GROUPS;

  // PAIR INDEX
  function integer pair;
    input integer first;
    input integer second;
    begin
      pair = first * N - first * (first + 1) / 2 + second - first - 1;
    end
  endfunction

  // SATURATING COUNTS
  // Counts are thermometer codes that stop at four (bit m: at least m+1 ones), summed in a
  // balanced tree so that the depth grows with the log of the table size.
  function [3:0] merge;
    input [3:0] left;
    input [3:0] right;
    begin
      merge[0] = left[0] | right[0];
      merge[1] = left[1] | right[1] | (left[0] & right[0]);
      merge[2] = left[2] | right[2] | (left[1] & right[0]) | (left[0] & right[1]);
      merge[3] = left[3] | right[3] | (left[2] & right[0]) | (left[1] & right[1]) | (left[0] & right[2]);
    end
  endfunction

  function [3:0] count;
    input [15:0] bits;
    reg   [63:0] level;
    integer n;
    integer step;
    begin
      for (n = 0; n < 16; n = n + 1) begin
        level[4*n +: 4] = {3'b000, bits[n]};
      end
      for (step = 1; step < 16; step = step * 2) begin
        for (n = 0; n + step < 16; n = n + 2 * step) begin
          level[4*n +: 4] = merge(level[4*n +: 4], level[4*(n+step) +: 4]);
        end
      end
      count = level[3:0];
    end
  endfunction

  // TARGET ORDER
  // Free entries come first in ascending index, then valid entries from oldest to youngest.
  // An entry's place is the number of entries that come before it.
  reg [15:0] ahead;
  reg [15:0] valid_before;
  reg [3:0]  place_count;
  reg [3:0]  flush_count;
  reg [3:0]  free_count;
  reg [3:0]  valid_count;
  reg        older;
  integer    e;
  integer    j;
  integer    k;

  always @(*) begin
    free_count = count({{16-N{1'b0}}, ~entry_valid});
    valid_count = count({{16-N{1'b0}}, entry_valid});
    free_below = ~free_count;
    valid_below = ~valid_count;
    for (e = 0; e < N; e = e + 1) begin
      ahead = 16'd0;
      valid_before = 16'd0;
      for (j = 0; j < N; j = j + 1) begin
        if (j < e) begin
          older = age[pair(j, e)];
        end else if (j > e) begin
          older = ~age[pair(e, j)];
        end else begin
          older = 1'b0;
        end
        if (j != e) begin
          if (entry_valid[e]) begin
            ahead[j] = ~entry_valid[j] | older;
          end else begin
            ahead[j] = ~entry_valid[j] & (j < e);
          end
          valid_before[j] = entry_valid[j] & (j < e);
        end
      end
      place_count = count(ahead);
      flush_count = count(valid_before);
      for (k = 0; k < 4; k = k + 1) begin
        target[k*N + e] = (k == 0 ? 1'b1 : place_count[k-1]) & ~place_count[k];
        flush[k*N + e] = entry_valid[e] & (k == 0 ? 1'b1 : flush_count[k-1]) & ~flush_count[k];
      end
      target_place[3*e +: 3] = place_count[3] ? 3'd4 : {1'b0, place_count[1], place_count[0] & ~place_count[1] | place_count[2]};
    end
  end

endmodule
