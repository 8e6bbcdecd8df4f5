// Quad merge: up to four candidate groups from the live samples of one quad.
module grouper_quad_merge (
  input  wire [3:0]   live,
  input  wire [95:0]  prim,
  input  wire [479:0] payload,
  input  wire [4:0]   quad_x,          // pixel column of sample 0 without bit 0
  input  wire [4:0]   quad_y,
  input  wire [23:0]  prim_mask,
  output wire [7:0]   block,
  output wire [3:0]   cand_valid,
  output reg  [95:0]  cand_prim,
  output reg  [63:0]  cand_cover,
  output reg  [15:0]  cand_rank,
  output reg  [479:0] cand_payload
);

  // PIXEL RANK
  // Distance from the block center, with ties broken by the specification's table.
  function [3:0] pixel_rank;
    input [3:0] pixel;
    begin
      case (pixel)
        4'd0:    pixel_rank = 4'd12;
        4'd1:    pixel_rank = 4'd4;
        4'd2:    pixel_rank = 4'd5;
        4'd3:    pixel_rank = 4'd13;
        4'd4:    pixel_rank = 4'd6;
        4'd5:    pixel_rank = 4'd0;
        4'd6:    pixel_rank = 4'd1;
        4'd7:    pixel_rank = 4'd7;
        4'd8:    pixel_rank = 4'd8;
        4'd9:    pixel_rank = 4'd2;
        4'd10:   pixel_rank = 4'd3;
        4'd11:   pixel_rank = 4'd9;
        4'd12:   pixel_rank = 4'd14;
        4'd13:   pixel_rank = 4'd10;
        4'd14:   pixel_rank = 4'd11;
        default: pixel_rank = 4'd15;
      endcase
    end
  endfunction

  // SAMPLE FIELDS
  // Position comes from sample 0 alone, so the pixel of sample i is fixed by i.
  assign block = {quad_y[4:1], quad_x[4:1]};

  wire [95:0] masked_prim = prim & {4{prim_mask}};
  wire [15:0] pixel;
  wire [15:0] rank;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_sample
      assign pixel[4*i +: 4] = {quad_y[0], i[1], quad_x[0], i[0]};
      assign rank[4*i +: 4] = pixel_rank(pixel[4*i +: 4]);
    end
  endgenerate

  // SAME PRIMITIVE
  wire same_10 = masked_prim[24 +: 24] == masked_prim[0 +: 24];
  wire same_20 = masked_prim[48 +: 24] == masked_prim[0 +: 24];
  wire same_30 = masked_prim[72 +: 24] == masked_prim[0 +: 24];
  wire same_21 = masked_prim[48 +: 24] == masked_prim[24 +: 24];
  wire same_31 = masked_prim[72 +: 24] == masked_prim[24 +: 24];
  wire same_32 = masked_prim[72 +: 24] == masked_prim[48 +: 24];

  // CANDIDATE HEADS
  // A live sample heads a candidate unless an earlier live sample has its primitive.
  assign cand_valid[0] = live[0];
  assign cand_valid[1] = live[1] & ~(live[0] & same_10);
  assign cand_valid[2] = live[2] & ~(live[0] & same_20) & ~(live[1] & same_21);
  assign cand_valid[3] = live[3] & ~(live[0] & same_30) & ~(live[1] & same_31) & ~(live[2] & same_32);

  // MEMBERS
  // member[4*c+j] is set when sample j belongs to the candidate headed by sample c.
  wire [15:0] member;

  assign member[0] = cand_valid[0];
  assign member[1] = cand_valid[0] & live[1] & same_10;
  assign member[2] = cand_valid[0] & live[2] & same_20;
  assign member[3] = cand_valid[0] & live[3] & same_30;
  assign member[4] = 1'b0;
  assign member[5] = cand_valid[1];
  assign member[6] = cand_valid[1] & live[2] & same_21;
  assign member[7] = cand_valid[1] & live[3] & same_31;
  assign member[8] = 1'b0;
  assign member[9] = 1'b0;
  assign member[10] = cand_valid[2];
  assign member[11] = cand_valid[2] & live[3] & same_32;
  assign member[15:12] = {cand_valid[3], 3'b000};

  // COVERAGE AND REPRESENTATIVE
  // The representative is the member that no other member beats on rank.
  integer c;
  integer j;
  integer k;
  reg     beaten;
  reg [3:0] best;

  always @(*) begin
    cand_prim = masked_prim;
    cand_cover = 64'd0;
    cand_rank = 16'd0;
    cand_payload = 480'd0;
    for (c = 0; c < 4; c = c + 1) begin
      for (j = 0; j < 4; j = j + 1) begin
        beaten = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
          if (k != j && member[4*c+k] && rank[4*k +: 4] < rank[4*j +: 4]) begin
            beaten = 1'b1;
          end
        end
        best[j] = member[4*c+j] & ~beaten;
        cand_cover[16*c +: 16] = cand_cover[16*c +: 16] | ({16{member[4*c+j]}} & (16'd1 << pixel[4*j +: 4]));
      end
      for (j = 0; j < 4; j = j + 1) begin
        cand_rank[4*c +: 4] = cand_rank[4*c +: 4] | ({4{best[j]}} & rank[4*j +: 4]);
        cand_payload[120*c +: 120] = cand_payload[120*c +: 120] | ({120{best[j]}} & payload[120*j +: 120]);
      end
    end
  end

endmodule
