// Configuration registers written from the link in word order.
module config_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_wr_valid,
  input  wire [7:0]  cfg_wr_addr,
  input  wire [31:0] cfg_wr_data,
  output reg  [23:0] cfg_prim_mask,
  output reg  [31:0] cfg_split_threshold
);

  // REGISTER FILE
  // The write lands one edge after cfg_wr_valid, and the registers feed the grouper directly.
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_prim_mask <= 24'hFFFFFF;
      cfg_split_threshold <= 32'hFFFFFFFF;
    end else if (cfg_wr_valid) begin
      if (cfg_wr_addr == 8'h00) begin
        cfg_prim_mask <= cfg_wr_data[23:0];
      end
      if (cfg_wr_addr == 8'h01) begin
        cfg_split_threshold <= cfg_wr_data;
      end
    end
  end

endmodule
