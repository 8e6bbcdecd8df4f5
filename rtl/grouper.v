// Grouper partition: groups link samples by primitive and block and issues shadow queries.
`include "palisade_defs.vh"

module grouper #(
  parameter OPEN_GROUPS = `PALISADE_OPEN_GROUPS
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [2:0]   scan_in,
  output wire [2:0]   scan_out,
  input  wire         dr_valid,
  input  wire [639:0] dr_data,
  output wire         dr_ready,
  output wire         ray_q_valid,
  output wire [165:0] ray_q_data,
  input  wire         ray_credit,
  output wire         bk_valid,
  output wire         bk_kind,
  output wire [1:0]   bk_bank,
  output wire [39:0]  bk_data,
  input  wire [3:0]   tok_valid,
  input  wire [31:0]  tok_index,
  output wire         tile_begin_valid,
  output wire [9:0]   tile_begin_data,
  input  wire         tile_free,
  output wire         cfg_wr_valid,
  output wire [7:0]   cfg_wr_addr,
  output wire [31:0]  cfg_wr_data,
  input  wire [23:0]  cfg_prim_mask,
  input  wire [31:0]  cfg_split_threshold
);

  // LOCAL RESET
  wire local_rst_n;

  reset_retime u_reset_retime (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(local_rst_n)
  );

  // SCAN CHAINS
  // The scan insertion script stitches the chains between these ports.
  assign scan_out = scan_in;

  // INPUT REGISTERS
  reg        tile_free_pulse;
  reg [23:0] prim_mask;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      tile_free_pulse <= 1'b0;
      prim_mask <= 24'hFFFFFF;
    end else begin
      tile_free_pulse <= tile_free;
      prim_mask <= cfg_prim_mask;
    end
  end

`ifdef PALISADE_DEPTH_SPLIT
  // SPLIT THRESHOLD
  // The final drop takes the threshold through an input register, like PRIM_MASK.
  reg [31:0] split_threshold;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      split_threshold <= 32'hFFFFFFFF;
    end else begin
      split_threshold <= cfg_split_threshold;
    end
  end
`endif

  // LINK INPUT
  wire         link_valid;
  wire [593:0] link_word;
  wire         link_take;

  grouper_link u_link (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .scan_en   (scan_en),
    .dr_valid  (dr_valid),
    .dr_data   (dr_data),
    .dr_ready  (dr_ready),
    .link_valid(link_valid),
    .link_word (link_word),
    .link_take (link_take)
  );

  // DECODE AND QUAD MERGE
  wire         stage_valid;
  wire         stage_end;
  wire [1:0]   stage_tile;
  wire [7:0]   stage_block;
  wire [3:0]   cand_valid;
  wire [95:0]  cand_prim;
  wire [63:0]  cand_cover;
  wire [15:0]  cand_rank;
  wire [479:0] cand_payload;
`ifdef PALISADE_DEPTH_SPLIT
  wire [127:0] cand_depth;
`endif
  wire         stage_done;

  grouper_decode u_decode (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .link_valid      (link_valid),
    .link_word       (link_word),
    .link_take       (link_take),
    .prim_mask       (prim_mask),
    .tile_free_pulse (tile_free_pulse),
    .tile_begin_valid(tile_begin_valid),
    .tile_begin_data (tile_begin_data),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .stage_valid     (stage_valid),
    .stage_end       (stage_end),
    .stage_tile      (stage_tile),
    .stage_block     (stage_block),
    .cand_valid      (cand_valid),
    .cand_prim       (cand_prim),
    .cand_cover      (cand_cover),
    .cand_rank       (cand_rank),
    .cand_payload    (cand_payload),
`ifdef PALISADE_DEPTH_SPLIT
    .cand_depth      (cand_depth),
`endif
    .stage_done      (stage_done)
  );

  // MATCH AND ALLOCATE
  wire         queue_room;
  wire [3:0]   evict_valid;
  wire [587:0] evict_group;
`ifdef PALISADE_DEPTH_SPLIT
  wire [51:0]  evict_refine;
`endif

  grouper_match #(
    .OPEN_GROUPS(OPEN_GROUPS)
  ) u_match (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .stage_valid (stage_valid),
    .stage_end   (stage_end),
    .stage_tile  (stage_tile),
    .stage_block (stage_block),
    .cand_valid  (cand_valid),
    .cand_prim   (cand_prim),
    .cand_cover  (cand_cover),
    .cand_rank   (cand_rank),
    .cand_payload(cand_payload),
`ifdef PALISADE_DEPTH_SPLIT
    .cand_depth  (cand_depth),
    .split_threshold(split_threshold),
`endif
    .queue_room  (queue_room),
    .stage_done  (stage_done),
`ifdef PALISADE_DEPTH_SPLIT
    .evict_refine(evict_refine),
`endif
    .evict_valid (evict_valid),
    .evict_group (evict_group)
  );

  // QUERY QUEUE
  wire         queue_nonempty;
  wire [146:0] queue_head;
  wire         queue_pop;
`ifdef PALISADE_DEPTH_SPLIT
  wire [12:0]  queue_refine;
`endif

  grouper_query_queue u_query_queue (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .evict_valid   (evict_valid),
    .evict_group   (evict_group),
`ifdef PALISADE_DEPTH_SPLIT
    .evict_refine  (evict_refine),
    .queue_refine  (queue_refine),
`endif
    .queue_room    (queue_room),
    .queue_nonempty(queue_nonempty),
    .queue_head    (queue_head),
    .queue_pop     (queue_pop)
  );

  // QUERY ISSUE
  grouper_issue #(
    .RAY_CREDITS(`PALISADE_RAY_CREDITS)
  ) u_issue (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .queue_nonempty(queue_nonempty),
    .queue_head    (queue_head),
`ifdef PALISADE_DEPTH_SPLIT
    .queue_refine  (queue_refine),
`endif
    .queue_pop     (queue_pop),
    .ray_credit    (ray_credit),
    .tok_valid     (tok_valid),
    .tok_index     (tok_index),
    .ray_q_valid   (ray_q_valid),
    .ray_q_data    (ray_q_data),
    .bk_valid      (bk_valid),
    .bk_kind       (bk_kind),
    .bk_bank       (bk_bank),
    .bk_data       (bk_data)
  );

endmodule
