// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire scan_mode,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  // Only registers of the design with an asynchronous reset
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan bypass
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
