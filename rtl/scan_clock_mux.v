// Clock root selection between the main clock and the scan shift clock.
module scan_clock_mux (
  input  wire clk,
  input  wire scan_clk,
  input  wire scan_mode,
  output wire clk_out
);

  // scan_mode is static in each mode, so a plain multiplexer cannot glitch
  assign clk_out = scan_mode ? scan_clk : clk;

endmodule
