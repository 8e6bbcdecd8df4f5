// Record table memory, one 256x32 single-port macro.
module record_ram (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output wire [31:0] rd_out
);

  fakeram7_256x32 u_macro (
    .clk    (clk),
    .ce_in  (ce_in),
    .we_in  (we_in),
    .addr_in(addr_in),
    .wd_in  (wd_in),
    .rd_out (rd_out)
  );

endmodule
