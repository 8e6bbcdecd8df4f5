// Palisade-SVM top: grouper, four match banks, hit return, retire and configuration.
module palisade (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         dr_valid,
  output wire         dr_ready,
  input  wire [639:0] dr_data,
  output wire         ray_q_valid,
  output wire [165:0] ray_q_data,
  input  wire         ray_credit,
  input  wire         ray_hit0_valid,
  input  wire [13:0]  ray_hit0_data,
  output wire         ray_hit0_ready,
  input  wire         ray_hit1_valid,
  input  wire [13:0]  ray_hit1_data,
  output wire         ray_hit1_ready,
  output wire         shd_valid,
  input  wire         shd_ready,
  output wire [79:0]  shd_data,
  input  wire         scan_clk,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // CLOCK ROOT
  wire clk_root;

  scan_clock_mux u_scan_clock_mux (
    .clk      (clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (clk_root)
  );

  // RESET TREE
  wire synced_rst_n;
  reg  partition_rst_n;                // drives every level's reset
  wire local_rst_n;

  reset_sync u_reset_sync (
    .clk      (clk_root),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(synced_rst_n)
  );

  always @(posedge clk_root) begin
    partition_rst_n <= synced_rst_n;
  end

  reset_retime u_reset_retime (
    .clk      (clk_root),
    .rst_n_in (partition_rst_n),
    .rst_n_out(local_rst_n)
  );

  // TOP SCAN CHAIN
  // The scan insertion script stitches the chain between these ports.
  assign scan_out[7] = scan_in[7];

  // GROUPER
  wire        bk_valid;
  wire        bk_kind;
  wire [1:0]  bk_bank;
  wire [39:0] bk_data;
  wire [3:0]  tok_valid;
  wire [31:0] tok_index;
  wire        tile_begin_valid;
  wire [9:0]  tile_begin_data;
  wire        tile_free;
  wire        cfg_wr_valid;
  wire [7:0]  cfg_wr_addr;
  wire [31:0] cfg_wr_data;
  wire [23:0] cfg_prim_mask;
  wire [31:0] cfg_split_threshold;

  grouper u_grouper (
    .clk                (clk_root),
    .rst_n              (partition_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2:0]),
    .scan_out           (scan_out[2:0]),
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

  // CONFIGURATION
  config_regs u_config (
    .clk                (clk_root),
    .rst_n              (local_rst_n),
    .cfg_wr_valid       (cfg_wr_valid),
    .cfg_wr_addr        (cfg_wr_addr),
    .cfg_wr_data        (cfg_wr_data),
    .cfg_prim_mask      (cfg_prim_mask),
    .cfg_split_threshold(cfg_split_threshold)
  );

  // HIT RETURN
  wire [19:0] hit_room;
  wire [7:0]  bank_hit_valid;
  wire [23:0] bank_hit_data;

  hit_ports u_hit_ports (
    .clk           (clk_root),
    .rst_n         (local_rst_n),
    .ray_hit0_valid(ray_hit0_valid),
    .ray_hit0_data (ray_hit0_data),
    .ray_hit0_ready(ray_hit0_ready),
    .ray_hit1_valid(ray_hit1_valid),
    .ray_hit1_data (ray_hit1_data),
    .ray_hit1_ready(ray_hit1_ready),
    .hit_room      (hit_room),
    .bank_hit_valid(bank_hit_valid),
    .bank_hit_data (bank_hit_data)
  );

  // RETIRE
  wire [3:0]   ret_req_valid;
  wire [7:0]   ret_req_slot;
  wire         ret_req_last;
  wire [3:0]   ret_rsp_valid;
  wire [255:0] ret_rsp_data;

  retire_seq u_retire_seq (
    .clk             (clk_root),
    .rst_n           (local_rst_n),
    .tile_begin_valid(tile_begin_valid),
    .tile_begin_data (tile_begin_data),
    .tile_free       (tile_free),
    .ret_req_valid   (ret_req_valid),
    .ret_req_slot    (ret_req_slot),
    .ret_req_last    (ret_req_last),
    .ret_rsp_valid   (ret_rsp_valid),
    .ret_rsp_data    (ret_rsp_data),
    .shd_valid       (shd_valid),
    .shd_ready       (shd_ready),
    .shd_data        (shd_data)
  );

  // MATCH BANKS
  // Tile ends go to every bank, record writes to the bank they name.
  wire [3:0] bank_message_valid;

  assign bank_message_valid[0] = bk_valid & (bk_kind | (bk_bank == 2'd0));
  assign bank_message_valid[1] = bk_valid & (bk_kind | (bk_bank == 2'd1));
  assign bank_message_valid[2] = bk_valid & (bk_kind | (bk_bank == 2'd2));
  assign bank_message_valid[3] = bk_valid & (bk_kind | (bk_bank == 2'd3));

  match_bank u_bank0 (
    .clk          (clk_root),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3]),
    .scan_out     (scan_out[3]),
    .bk_valid     (bank_message_valid[0]),
    .bk_kind      (bk_kind),
    .bk_data      (bk_data),
    .tok_valid    (tok_valid[0]),
    .tok_index    (tok_index[7:0]),
    .hit_valid    (bank_hit_valid[1:0]),
    .hit_data     (bank_hit_data),
    .hit_room     (hit_room[4:0]),
    .ret_req_valid(ret_req_valid[0]),
    .ret_req_slot (ret_req_slot),
    .ret_req_last (ret_req_last),
    .ret_rsp_valid(ret_rsp_valid[0]),
    .ret_rsp_data (ret_rsp_data[63:0])
  );

  match_bank u_bank1 (
    .clk          (clk_root),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4]),
    .scan_out     (scan_out[4]),
    .bk_valid     (bank_message_valid[1]),
    .bk_kind      (bk_kind),
    .bk_data      (bk_data),
    .tok_valid    (tok_valid[1]),
    .tok_index    (tok_index[15:8]),
    .hit_valid    (bank_hit_valid[3:2]),
    .hit_data     (bank_hit_data),
    .hit_room     (hit_room[9:5]),
    .ret_req_valid(ret_req_valid[1]),
    .ret_req_slot (ret_req_slot),
    .ret_req_last (ret_req_last),
    .ret_rsp_valid(ret_rsp_valid[1]),
    .ret_rsp_data (ret_rsp_data[127:64])
  );

  match_bank u_bank2 (
    .clk          (clk_root),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5]),
    .scan_out     (scan_out[5]),
    .bk_valid     (bank_message_valid[2]),
    .bk_kind      (bk_kind),
    .bk_data      (bk_data),
    .tok_valid    (tok_valid[2]),
    .tok_index    (tok_index[23:16]),
    .hit_valid    (bank_hit_valid[5:4]),
    .hit_data     (bank_hit_data),
    .hit_room     (hit_room[14:10]),
    .ret_req_valid(ret_req_valid[2]),
    .ret_req_slot (ret_req_slot),
    .ret_req_last (ret_req_last),
    .ret_rsp_valid(ret_rsp_valid[2]),
    .ret_rsp_data (ret_rsp_data[191:128])
  );

  match_bank u_bank3 (
    .clk          (clk_root),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6]),
    .scan_out     (scan_out[6]),
    .bk_valid     (bank_message_valid[3]),
    .bk_kind      (bk_kind),
    .bk_data      (bk_data),
    .tok_valid    (tok_valid[3]),
    .tok_index    (tok_index[31:24]),
    .hit_valid    (bank_hit_valid[7:6]),
    .hit_data     (bank_hit_data),
    .hit_room     (hit_room[19:15]),
    .ret_req_valid(ret_req_valid[3]),
    .ret_req_slot (ret_req_slot),
    .ret_req_last (ret_req_last),
    .ret_rsp_valid(ret_rsp_valid[3]),
    .ret_rsp_data (ret_rsp_data[255:192])
  );

endmodule
