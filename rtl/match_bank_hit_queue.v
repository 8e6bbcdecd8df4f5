// Hit input register and sixteen-entry hit queue of a match bank.
module match_bank_hit_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  hit_valid,
  input  wire [23:0] hit_data,
  input  wire        table_busy,       // record write owns the table
  output wire        lookup_valid,
  output wire [7:0]  lookup_record,
  output wire [3:0]  lookup_bits,
  output reg  [4:0]  hit_room
);

  // INPUT REGISTER
  reg [1:0]  input_valid;
  reg [23:0] input_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 2'b00;
      input_data <= 24'd0;
    end else begin
      input_valid <= hit_valid;
      input_data <= hit_data;
    end
  end

  wire [11:0] input_hit0 = input_data[11:0];
  wire [11:0] input_hit1 = input_data[23:12];
  wire        input_any = input_valid[0] | input_valid[1];
  wire        input_both = input_valid[0] & input_valid[1];
  wire [11:0] first_input = input_valid[0] ? input_hit0 : input_hit1;

  // QUEUE STATE
  reg  [191:0] entries;
  reg  [3:0]   write_pointer;
  reg  [3:0]   read_pointer;
  wire         queue_empty = hit_room[4];
  wire [11:0]  head = entries[12*read_pointer +: 12];

  // LOOKUP SELECTION
  // A lone hit skips the queue when the queue is empty and the table is free.
  wire bypass = queue_empty & ~table_busy & input_any;
  wire pop = ~queue_empty & ~table_busy;
  wire [11:0] lookup_entry = queue_empty ? first_input : head;

  assign lookup_valid = pop | bypass;
  assign lookup_record = lookup_entry[7:0];
  assign lookup_bits = lookup_entry[11:8];

  // PUSH SELECTION
  wire        push_first = bypass ? input_both : input_any;
  wire [11:0] push_first_data = bypass ? input_hit1 : first_input;
  wire        push_second = ~bypass & input_both;
  wire [3:0]  write_pointer_next = write_pointer + 4'd1;

  // QUEUE UPDATE
  integer e;
  always @(posedge clk) begin
    if (!rst_n) begin
      entries <= 192'd0;
    end else begin
      for (e = 0; e < 16; e = e + 1) begin
        if (push_first && write_pointer == e[3:0]) begin
          entries[12*e +: 12] <= push_first_data;
        end
        if (push_second && write_pointer_next == e[3:0]) begin
          entries[12*e +: 12] <= input_hit1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      hit_room <= 5'd16;
    end else begin
      write_pointer <= write_pointer + {3'd0, push_first} + {3'd0, push_second};
      read_pointer <= read_pointer + {3'd0, pop};
      hit_room <= hit_room + {4'd0, pop} - {4'd0, push_first} - {4'd0, push_second};
    end
  end

endmodule
