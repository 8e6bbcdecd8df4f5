// Near and far anchors of the candidates of one quad, from the depth codes of its samples.
module grouper_anchors (
  input  wire [63:0]  coverage,        // of candidates 0 to 3
  input  wire [127:0] code,            // depth codes of samples 0 to 3
  output reg  [127:0] near,
  output reg  [15:0]  near_pixel,
  output reg  [127:0] far,
  output reg  [15:0]  far_pixel
);

  // PIXEL RANK
  // The same table as in quad merge, used here to break ties between equal codes.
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

  // SAMPLE PIXELS
  // A quad covers one 2x2 corner of its block, so the coverage of its candidates gives the
  // corner, and a candidate's samples are those whose pixels it covers.
  wire [15:0] quad_cover = coverage[15:0] | coverage[31:16] | coverage[47:32] | coverage[63:48];
  wire        corner_x = |(quad_cover & 16'hCCCC);
  wire        corner_y = |(quad_cover & 16'hFF00);
  wire [15:0] pixel;
  wire [15:0] rank;
  wire [15:0] member;                  // candidate c, sample i at 4*c+i

  genvar i;
  genvar c;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_sample
      assign pixel[4*i +: 4] = {corner_y, i[1], corner_x, i[0]};
      assign rank[4*i +: 4] = pixel_rank(pixel[4*i +: 4]);
      for (c = 0; c < 4; c = c + 1) begin : g_candidate
        assign member[4*c + i] = coverage[16*c + pixel[4*i +: 4]];
      end
    end
  endgenerate

  // SAMPLE ORDER
  // Six code compares. near_first[4*j+k] is set when sample j goes before sample k for the
  // near anchor, far_first likewise for the far anchor. Equal codes go to the lower rank.
  reg [15:0] near_first;
  reg [15:0] far_first;
  reg        lower;
  reg        equal;
  reg        ahead;

  always @(*) begin : b_order
    integer j;
    integer k;

    near_first = 16'd0;
    far_first = 16'd0;
    for (j = 0; j < 4; j = j + 1) begin
      for (k = j + 1; k < 4; k = k + 1) begin
        lower = code[32*j +: 32] < code[32*k +: 32];
        equal = code[32*j +: 32] == code[32*k +: 32];
        ahead = rank[4*j +: 4] < rank[4*k +: 4];
        near_first[4*j + k] = lower | (equal & ahead);
        near_first[4*k + j] = ~lower & ~(equal & ahead);
        far_first[4*j + k] = (~lower & ~equal) | (equal & ahead);
        far_first[4*k + j] = lower | (equal & ~ahead);
      end
    end
  end

  // ANCHORS
  // The anchor is the member that no other member goes before.
  reg [3:0] near_pick;
  reg [3:0] far_pick;

  always @(*) begin : b_anchors
    integer m;
    integer j;
    integer k;

    near = 128'd0;
    near_pixel = 16'd0;
    far = 128'd0;
    far_pixel = 16'd0;
    for (m = 0; m < 4; m = m + 1) begin
      for (j = 0; j < 4; j = j + 1) begin
        near_pick[j] = member[4*m + j];
        far_pick[j] = member[4*m + j];
        for (k = 0; k < 4; k = k + 1) begin
          if (k != j && member[4*m + k] && near_first[4*k + j]) begin
            near_pick[j] = 1'b0;
          end
          if (k != j && member[4*m + k] && far_first[4*k + j]) begin
            far_pick[j] = 1'b0;
          end
        end
      end
      for (j = 0; j < 4; j = j + 1) begin
        near[32*m +: 32] = near[32*m +: 32] | ({32{near_pick[j]}} & code[32*j +: 32]);
        near_pixel[4*m +: 4] = near_pixel[4*m +: 4] | ({4{near_pick[j]}} & pixel[4*j +: 4]);
        far[32*m +: 32] = far[32*m +: 32] | ({32{far_pick[j]}} & code[32*j +: 32]);
        far_pixel[4*m +: 4] = far_pixel[4*m +: 4] | ({4{far_pick[j]}} & pixel[4*j +: 4]);
      end
    end
  end

endmodule
