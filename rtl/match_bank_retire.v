// Retire request queue, visibility read and retire answer of a match bank.
module match_bank_retire (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ret_req_valid,
  input  wire [7:0]  ret_req_slot,
  input  wire        ret_req_last,
  output wire [7:0]  head_slot,
  input  wire        head_idle,
  input  wire        head_fresh,
  output wire        retire_valid,
  output wire        retire_last,
  output wire [1:0]  read_enable,
  output wire [6:0]  read_address,
  input  wire [63:0] read_data0,
  input  wire [63:0] read_data1,
  output reg         ret_rsp_valid,
  output reg  [63:0] ret_rsp_data
);

  // INPUT REGISTER
  reg       request_valid;
  reg [8:0] request;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request <= 9'd0;
    end else begin
      request_valid <= ret_req_valid;
      request <= {ret_req_last, ret_req_slot};
    end
  end

  // QUEUE
  // Entry 0 is the head, so eligibility starts from a register.
  reg [7:0]  queue_valid;
  reg [71:0] queue;

  assign head_slot = queue[7:0];
  assign retire_last = queue[8];
  assign retire_valid = queue_valid[0] & head_idle;

  wire [7:0]  shifted_valid = retire_valid ? {1'b0, queue_valid[7:1]} : queue_valid;
  wire [71:0] shifted = retire_valid ? {9'd0, queue[71:9]} : queue;
  wire [7:0]  below_taken = {shifted_valid[6:0], 1'b1};
  wire [7:0]  write_here = {8{request_valid}} & ~shifted_valid & below_taken;

  integer e;
  always @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 8'd0;
      queue <= 72'd0;
    end else begin
      for (e = 0; e < 8; e = e + 1) begin
        if (write_here[e]) begin
          queue_valid[e] <= 1'b1;
          queue[9*e +: 9] <= request;
        end else begin
          queue_valid[e] <= shifted_valid[e];
          queue[9*e +: 9] <= shifted[9*e +: 9];
        end
      end
    end
  end

  // VISIBILITY READ
  assign read_enable = {retire_valid & head_slot[7], retire_valid & ~head_slot[7]};
  assign read_address = head_slot[6:0];

  reg answer_pending;
  reg answer_fresh;
  reg answer_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
      answer_fresh <= 1'b0;
      answer_select <= 1'b0;
    end else begin
      answer_pending <= retire_valid;
      answer_fresh <= head_fresh;
      answer_select <= head_slot[7];
    end
  end

  // ANSWER REGISTER
  // A fresh slot answers zeros, since its macro word still holds an older tile.
  wire [63:0] read_data = answer_select ? read_data1 : read_data0;

  always @(posedge clk) begin
    if (!rst_n) begin
      ret_rsp_valid <= 1'b0;
      ret_rsp_data <= 64'd0;
    end else begin
      ret_rsp_valid <= answer_pending;
      ret_rsp_data <= answer_fresh ? 64'd0 : read_data;
    end
  end

endmodule
