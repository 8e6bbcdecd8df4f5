// Hit return port registers with bank decode and hit flow control.
module hit_ports (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ray_hit0_valid,
  input  wire [13:0] ray_hit0_data,
  output wire        ray_hit0_ready,
  input  wire        ray_hit1_valid,
  input  wire [13:0] ray_hit1_data,
  output wire        ray_hit1_ready,
  input  wire [19:0] hit_room,        // bank b in bits 5*b+4 : 5*b
  output reg  [7:0]  bank_hit_valid,  // bank b in bits 2*b+1 : 2*b
  output reg  [23:0] bank_hit_data
);

  // PORT REGISTERS
  reg  ready;
  wire accept0 = ray_hit0_valid & ready;
  wire accept1 = ray_hit1_valid & ready;

  integer b;
  always @(posedge clk) begin
    if (!rst_n) begin
      bank_hit_valid <= 8'd0;
    end else begin
      for (b = 0; b < 4; b = b + 1) begin
        bank_hit_valid[2*b] <= accept0 & (ray_hit0_data[9:8] == b[1:0]);
        bank_hit_valid[2*b+1] <= accept1 & (ray_hit1_data[9:8] == b[1:0]);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_hit_data <= 24'd0;
    end else begin
      if (accept0) begin
        bank_hit_data[11:0] <= {ray_hit0_data[13:10], ray_hit0_data[7:0]};
      end
      if (accept1) begin
        bank_hit_data[23:12] <= {ray_hit1_data[13:10], ray_hit1_data[7:0]};
      end
    end
  end

  // HITS IN FLIGHT
  // A bank's room counts only its queue, so the hits in its input register are tracked here.
  reg [7:0] bank_stage_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_stage_valid <= 8'd0;
    end else begin
      bank_stage_valid <= bank_hit_valid;
    end
  end

  // READY
  // Room must cover the bank stage, the port registers, the hits that the current ready
  // can still take and two more, because the new ready acts one cycle late.
  reg [3:0] bank_ok;

  integer k;
  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      bank_ok[k] = {1'b0, hit_room[5*k +: 5]} >= ({5'd0, bank_stage_valid[2*k]}
                                                 + {5'd0, bank_stage_valid[2*k+1]}
                                                 + {5'd0, bank_hit_valid[2*k]}
                                                 + {5'd0, bank_hit_valid[2*k+1]}
                                                 + {4'd0, ready, 1'b0}
                                                 + 6'd2);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= &bank_ok;
    end
  end

  assign ray_hit0_ready = ready & rst_n;
  assign ray_hit1_ready = ready & rst_n;

endmodule
