// Record token FIFO of one bank, eight entries.
module grouper_token_fifo (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       push,
  input  wire [7:0] push_index,
  input  wire       pop,
  output wire       nonempty,
  output wire [7:0] head_index
);

  // POINTERS
  // The bank keeps at most eight tokens unused, so a push always finds room.
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] count;
  reg       filled;

  wire [3:0] count_next = count + {3'd0, push} - {3'd0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      filled <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer <= read_pointer + {2'd0, pop};
      count <= count_next;
      filled <= count_next != 4'd0;
    end
  end

  assign nonempty = filled;

  // ENTRIES
  wire [7:0]  entry_clk;
  wire [7:0]  push_next = push_index & {8{rst_n}};
  wire [63:0] entries;

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_entry
      clock_gate u_gate (
        .clk        (clk),
        .enable     ((push & (write_pointer == n)) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (entry_clk[n])
      );

      reg [7:0] stored;

      always @(posedge entry_clk[n]) begin
        stored <= push_next;
      end

      assign entries[8*n +: 8] = stored;
    end
  endgenerate

  assign head_index = entries[8*read_pointer +: 8];

endmodule
