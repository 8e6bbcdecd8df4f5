// Link word decode, tile slots, configuration writes and the candidate register.
module grouper_decode (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         link_valid,
  input  wire [593:0] link_word,     // fields as kept by the link register
  output wire         link_take,
  input  wire [23:0]  prim_mask,
  input  wire         tile_free_pulse,
  output reg          tile_begin_valid,
  output reg  [9:0]   tile_begin_data,
  output reg          cfg_wr_valid,
  output reg  [7:0]   cfg_wr_addr,
  output reg  [31:0]  cfg_wr_data,
  output reg          stage_valid,
  output reg          stage_end,
  output reg  [1:0]   stage_tile,
  output reg  [7:0]   stage_block,
  output reg  [3:0]   cand_valid,
  output reg  [95:0]  cand_prim,
  output reg  [63:0]  cand_cover,
  output reg  [15:0]  cand_rank,
  output reg  [479:0] cand_payload,
`ifdef PALISADE_DEPTH_SPLIT
  output reg  [127:0] cand_depth,      // depth codes of samples 0 to 3
`endif
  input  wire         stage_done
);

  // WORD KIND
  wire [1:0] kind = link_word[158:157];
  wire       is_quad = kind == 2'b00;
  wire       is_config = kind == 2'b01;
  wire       is_begin = kind == 2'b10;
  wire       is_end = kind == 2'b11;

  // TILE STATE
  reg        tile_open;
  reg  [1:0] tile_slot;                // slot of the open tile
  reg  [1:0] next_slot;
  reg  [2:0] slots_busy;               // opened and not yet returned
  reg  [1:0] config_wait;

  // STEP CONTROL
  // A configuration write waits for the match stage to empty. Younger words then wait two
  // cycles, until the new setting has come back through the top's register and ours.
  wire stage_ready = ~stage_valid | stage_done;
  wire word_ready = link_valid & (config_wait == 2'd0);
  wire send_quad = word_ready & is_quad & tile_open & stage_ready;
  wire send_end = word_ready & (is_end | is_begin) & tile_open & stage_ready;
  wire open_tile = word_ready & is_begin & (~tile_open | stage_ready) & ~slots_busy[2];
  wire send_config = word_ready & is_config & stage_ready;
  wire drop_word = word_ready & (is_quad | is_end) & ~tile_open;

  assign link_take = send_quad | (send_end & is_end) | open_tile | send_config | drop_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
      tile_slot <= 2'd0;
      next_slot <= 2'd0;
      slots_busy <= 3'd0;
      config_wait <= 2'd0;
    end else begin
      if (open_tile) begin
        tile_open <= 1'b1;
        tile_slot <= next_slot;
        next_slot <= next_slot + 2'd1;
      end else if (send_end) begin
        tile_open <= 1'b0;
      end
      slots_busy <= slots_busy + {2'd0, open_tile} - {2'd0, tile_free_pulse};
      if (send_config) begin
        config_wait <= 2'd2;
      end else if (config_wait != 2'd0) begin
        config_wait <= config_wait - 2'd1;
      end
    end
  end

  // TILE AND CONFIGURATION OUTPUTS
  always @(posedge clk) begin
    if (!rst_n) begin
      tile_begin_valid <= 1'b0;
      tile_begin_data <= 10'd0;
      cfg_wr_valid <= 1'b0;
      cfg_wr_addr <= 8'd0;
      cfg_wr_data <= 32'd0;
    end else begin
      tile_begin_valid <= open_tile;
      if (open_tile) begin
        tile_begin_data <= {link_word[7:0], next_slot};
      end
      cfg_wr_valid <= send_config;
      if (send_config) begin
        cfg_wr_addr <= link_word[7:0];
        cfg_wr_data <= link_word[39:8];
      end
    end
  end

  // QUAD MERGE
  wire [3:0]   sample_live;
  wire [95:0]  sample_prim;
  wire [479:0] sample_payload;

  assign sample_live[0] = link_word[0];
  assign sample_prim[23:0] = link_word[36:13];
  assign sample_payload[119:0] = link_word[156:37];

  genvar i;
  generate
    for (i = 1; i < 4; i = i + 1) begin : g_sample
      assign sample_live[i] = link_word[145*i+14];
      assign sample_prim[24*i +: 24] = link_word[145*i+15 +: 24];
      assign sample_payload[120*i +: 120] = link_word[145*i+39 +: 120];
    end
  endgenerate

  wire [7:0]   merge_block;
  wire [3:0]   merge_valid;
  wire [95:0]  merge_prim;
  wire [63:0]  merge_cover;
  wire [15:0]  merge_rank;
  wire [479:0] merge_payload;

  grouper_quad_merge u_quad_merge (
    .live        (sample_live),
    .prim        (sample_prim),
    .payload     (sample_payload),
    .quad_x      (link_word[6:2]),
    .quad_y      (link_word[12:8]),
    .prim_mask   (prim_mask),
    .block       (merge_block),
    .cand_valid  (merge_valid),
    .cand_prim   (merge_prim),
    .cand_cover  (merge_cover),
    .cand_rank   (merge_rank),
    .cand_payload(merge_payload)
  );

  // CANDIDATE REGISTER
  // A tile end carries the slot of the tile that it closes and no candidates.
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_end <= 1'b0;
      stage_tile <= 2'd0;
      stage_block <= 8'd0;
      cand_valid <= 4'd0;
      cand_prim <= 96'd0;
      cand_cover <= 64'd0;
      cand_rank <= 16'd0;
      cand_payload <= 480'd0;
    end else if (stage_ready) begin
      stage_valid <= send_quad | send_end;
      stage_end <= send_end;
      stage_tile <= tile_slot;
      stage_block <= merge_block;
      cand_valid <= merge_valid & {4{send_quad}};
      cand_prim <= merge_prim;
      cand_cover <= merge_cover;
      cand_rank <= merge_rank;
      cand_payload <= merge_payload;
    end
  end

`ifdef PALISADE_DEPTH_SPLIT
  // DEPTH CODES
  // The code orders like the FP32 depth, negative depths included. It loads with the
  // candidate register and goes to the match stage beside the candidates.
  wire [127:0] sample_code;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_code
      wire [31:0] depth = sample_payload[120*i + 64 +: 32];

      assign sample_code[32*i +: 32] = depth[31] ? ~depth : {1'b1, depth[30:0]};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      cand_depth <= 128'd0;
    end else if (stage_ready) begin
      cand_depth <= sample_code;
    end
  end
`endif

endmodule
