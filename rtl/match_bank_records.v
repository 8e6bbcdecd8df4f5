// Free map, group map and record token issue of a match bank.
module match_bank_records (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       write_valid,      // record write, uses a token
  input  wire [7:0] write_record,
  input  wire       write_over,       // record beyond its slot's full count
  input  wire       lookup_valid,     // hit lookup
  input  wire [7:0] lookup_record,
  output wire       lookup_holds,
  output wire       lookup_over,
  output reg        tok_valid,
  output reg  [7:0] tok_index
);

  // LOWEST SET BIT OF SIXTEEN
  function [3:0] first_set;
    input [15:0] bits;
    integer k;
    begin
      first_set = 4'd0;
      for (k = 15; k >= 0; k = k - 1) begin
        if (bits[k]) begin
          first_set = k[3:0];
        end
      end
    end
  endfunction

  // RECORD MAPS
  reg  [255:0] free_map;             // record can be sent as a token
  reg  [255:0] group_map;            // record holds a group
  reg  [255:0] over_map;             // record's hit is dropped

  // The over bit comes late from the slot counts, so it is written one cycle after its record. A lookup of that
  // record in the same cycle takes it from the holding register.
  reg       over_valid;
  reg [7:0] over_record;
  reg       over_bit;

  always @(posedge clk) begin
    if (!rst_n) begin
      over_valid <= 1'b0;
      over_record <= 8'd0;
      over_bit <= 1'b0;
    end else begin
      over_valid <= write_valid;
      over_record <= write_record;
      over_bit <= write_over;
    end
  end

  wire over_pending = over_valid & (over_record == lookup_record);

  assign lookup_over = over_pending ? over_bit : over_map[lookup_record];

  // RELEASE STAGE
  // The maps change one cycle after the lookup, so a second hit to the same record
  // in the next cycle is caught here and dropped as stray.
  reg       release_valid;
  reg [7:0] release_record;

  wire just_released = release_valid & (release_record == lookup_record);

  assign lookup_holds = group_map[lookup_record] & ~just_released;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_record <= 8'd0;
    end else begin
      release_valid <= lookup_valid & lookup_holds;
      release_record <= lookup_record;
    end
  end

  // FIND FIRST, STAGE ONE
  reg [15:0] group_any;
  reg [63:0] group_first;

  integer g;
  always @(posedge clk) begin
    if (!rst_n) begin
      group_any <= 16'd0;
      group_first <= 64'd0;
    end else begin
      for (g = 0; g < 16; g = g + 1) begin
        group_any[g] <= |free_map[16*g +: 16];
        group_first[4*g +: 4] <= first_set(free_map[16*g +: 16]);
      end
    end
  end

  // FIND FIRST, STAGE TWO
  // Stage one lags the last two picks, so their groups sit out.
  reg  [15:0] recent_pick;
  reg  [15:0] older_pick;
  reg  [3:0]  unused_tokens;         // sent and not yet written

  wire [15:0] candidates = group_any & ~recent_pick & ~older_pick;
  wire [15:0] lower_taken;
  wire [15:0] pick = candidates & ~lower_taken;
  wire        send = ~unused_tokens[3] & (|candidates);

  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : g_candidate
      if (c == 0) begin : g_first
        assign lower_taken[c] = 1'b0;
      end else begin : g_rest
        assign lower_taken[c] = |candidates[c-1:0];
      end
    end
  endgenerate

  reg [3:0] pick_group;
  reg [3:0] pick_offset;

  integer h;
  always @(*) begin
    pick_group = 4'd0;
    pick_offset = 4'd0;
    for (h = 0; h < 16; h = h + 1) begin
      pick_group = pick_group | ({4{pick[h]}} & h[3:0]);
      pick_offset = pick_offset | ({4{pick[h]}} & group_first[4*h +: 4]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      recent_pick <= 16'd0;
      older_pick <= 16'd0;
      tok_valid <= 1'b0;
      tok_index <= 8'd0;
      unused_tokens <= 4'd0;
    end else begin
      recent_pick <= {16{send}} & pick;
      older_pick <= recent_pick;
      tok_valid <= send;
      tok_index <= {pick_group, pick_offset};
      unused_tokens <= unused_tokens + {3'd0, send} - {3'd0, write_valid};
    end
  end

  // MAP UPDATE
  integer r;
  always @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {256{1'b1}};
      group_map <= 256'd0;
      over_map <= 256'd0;
    end else begin
      for (r = 0; r < 256; r = r + 1) begin
        if (tok_valid && tok_index == r[7:0]) begin
          free_map[r] <= 1'b0;
        end
        if (release_valid && release_record == r[7:0]) begin
          free_map[r] <= 1'b1;
          group_map[r] <= 1'b0;
        end
        if (write_valid && write_record == r[7:0]) begin
          group_map[r] <= 1'b1;
        end
        if (over_valid && over_record == r[7:0]) begin
          over_map[r] <= over_bit;
        end
      end
    end
  end

endmodule
