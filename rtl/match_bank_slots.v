// Query counts, fresh bits and tile closed bits of a match bank.
module match_bank_slots (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       raise_valid,      // record write
  input  wire [7:0] raise_slot,
  output wire       raise_over,       // record beyond a full count
  input  wire       lower_valid,      // hit written to visibility
  input  wire [7:0] lower_slot,
  output wire       lower_fresh,
  input  wire       close_valid,      // tile end
  input  wire [1:0] close_tile,
  input  wire       retire_valid,     // retire read issued
  input  wire [7:0] retire_slot,
  input  wire       retire_last,
  input  wire [7:0] head_slot,
  output wire       head_idle,
  output wire       head_fresh
);

  // SLOT STATE
  reg [1279:0] counts;               // queries in flight, five bits a slot
  reg [255:0]  idle;                 // count is zero
  reg [255:0]  fresh;                // no hit written since the last retire
  reg [3:0]    closed;               // tile end seen

  // RETIRE STAGE
  // A retired slot sees no hit or retire for the next cycles, so its fresh and
  // closed bits are updated one edge late, off the eligibility path.
  reg       retired_valid;
  reg [7:0] retired_slot;
  reg       retired_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      retired_valid <= 1'b0;
      retired_slot <= 8'd0;
      retired_last <= 1'b0;
    end else begin
      retired_valid <= retire_valid;
      retired_slot <= retire_slot;
      retired_last <= retire_last;
    end
  end

  // LOOKUPS
  assign lower_fresh = fresh[lower_slot];
  assign head_fresh = fresh[head_slot];
  assign head_idle = closed[head_slot[7:6]] & idle[head_slot];

  // COUNTS
  // A record raised into a full count is not counted. It is marked as over the count instead, and its hit is
  // dropped, so the count stays exact and the slot retires only after every counted hit has landed.
  wire [255:0] full;

  genvar s;
  generate
    for (s = 0; s < 256; s = s + 1) begin : g_slot
      wire [4:0] count = counts[5*s +: 5];
      wire raise = raise_valid & (raise_slot == s);
      wire lower = lower_valid & (lower_slot == s);
      wire at_top = &count;
      wire at_bottom = ~(|count);
      wire at_one = (count == 5'd1);

      assign full[s] = at_top;

      wire [4:0] raised = at_top ? count : count + 5'd1;
      wire [4:0] lowered = at_bottom ? count : count - 5'd1;
      wire [4:0] unlowered = raise ? raised : count;

      // The lowering slot comes late from the record table, so it selects last.
      always @(posedge clk) begin
        if (!rst_n) begin
          counts[5*s +: 5] <= 5'd0;
        end else if (lower) begin
          counts[5*s +: 5] <= raise ? count : lowered;
        end else begin
          counts[5*s +: 5] <= unlowered;
        end
      end

      // Kept beside the count, so the retire check reads one bit
      always @(posedge clk) begin
        if (!rst_n) begin
          idle[s] <= 1'b1;
        end else if (lower) begin
          idle[s] <= raise ? idle[s] : (at_one | at_bottom);
        end else if (raise) begin
          idle[s] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          fresh[s] <= 1'b1;
        end else if (retired_valid && retired_slot == s) begin
          fresh[s] <= 1'b1;
        end else if (lower) begin
          fresh[s] <= 1'b0;
        end
      end
    end
  endgenerate

  // The lowering slot comes late from the record table, so it meets the full count only in one compare.
  assign raise_over = raise_valid & full[raise_slot] & ~(lower_valid & (lower_slot == raise_slot));

  // CLOSED BITS
  integer t;
  always @(posedge clk) begin
    if (!rst_n) begin
      closed <= 4'd0;
    end else begin
      for (t = 0; t < 4; t = t + 1) begin
        if (close_valid && close_tile == t[1:0]) begin
          closed[t] <= 1'b1;
        end else if (retired_valid && retired_last && retired_slot[7:6] == t[1:0]) begin
          closed[t] <= 1'b0;
        end
      end
    end
  end

endmodule
