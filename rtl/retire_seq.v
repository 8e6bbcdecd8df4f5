// Retire sequencer: raster-order retire requests, retire buffer and shading output.
module retire_seq (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         tile_begin_valid,
  input  wire [9:0]   tile_begin_data,
  output reg          tile_free,
  output reg  [3:0]   ret_req_valid,   // one bit a bank
  output reg  [7:0]   ret_req_slot,
  output reg          ret_req_last,
  input  wire [3:0]   ret_rsp_valid,
  input  wire [255:0] ret_rsp_data,    // bank b in bits 64*b+63 : 64*b
  output wire         shd_valid,
  input  wire         shd_ready,
  output reg  [79:0]  shd_data
);

  // OPEN TILES
  reg [39:0] tiles;                    // tile slot and tag, four entries
  reg [1:0]  tile_write;
  reg [1:0]  tile_read;
  reg [2:0]  tile_count;

  wire       tile_open = tile_count != 3'd0;
  wire [9:0] tile = tiles[10*tile_read +: 10];
  wire [1:0] tile_slot = tile[1:0];
  wire [7:0] tile_tag = tile[9:2];

  // BLOCK WALK
  reg  [7:0] block;                    // by in 7:4, bx in 3:0
  wire [3:0] bx = block[3:0];
  wire [3:0] by = block[7:4];
  wire [1:0] bank = {by[0] ^ bx[1], bx[0]};
  wire       tile_done = &block;

  // RETIRE BUFFER STATE
  reg [2:0]  allocate_pointer;
  reg [2:0]  head_pointer;
  reg [3:0]  reserved;                 // entries waiting for their word to leave
  reg [7:0]  filled;
  reg [511:0] words;                   // visibility of each entry
  reg [135:0] labels;                  // tile end flag, tag, by, bx of each entry

  // REQUEST ISSUE
  wire issue = tile_open & ~reserved[3];

  always @(posedge clk) begin
    if (!rst_n) begin
      ret_req_valid <= 4'd0;
      ret_req_slot <= 8'd0;
      ret_req_last <= 1'b0;
    end else begin
      ret_req_valid <= {4{issue}} & (4'd1 << bank);
      ret_req_slot <= {tile_slot, by[3:1], bx[3:1]};
      ret_req_last <= (by == 4'd15) & (bx[3:2] == 2'd3);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      block <= 8'd0;
    end else if (issue) begin
      block <= block + 8'd1;
    end
  end

  // OPEN TILE FIFO
  wire tile_push = tile_begin_valid;
  wire tile_pop = issue & tile_done;

  integer t;
  always @(posedge clk) begin
    if (!rst_n) begin
      tiles <= 40'd0;
      tile_write <= 2'd0;
      tile_read <= 2'd0;
      tile_count <= 3'd0;
    end else begin
      for (t = 0; t < 4; t = t + 1) begin
        if (tile_push && tile_write == t[1:0]) begin
          tiles[10*t +: 10] <= tile_begin_data;
        end
      end
      tile_write <= tile_write + {1'b0, tile_push};
      tile_read <= tile_read + {1'b0, tile_pop};
      tile_count <= tile_count + {2'd0, tile_push} - {2'd0, tile_pop};
    end
  end

  // ENTRIES AWAITED BY EACH BANK
  // Banks answer in request order, so a FIFO of entry numbers per bank pairs each answer.
  reg [95:0] awaited;                  // eight entry numbers a bank
  reg [11:0] awaited_write;
  reg [11:0] awaited_read;
  wire [11:0] fill_entry;              // entry that each bank's answer fills

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_bank
      wire [2:0] write_index = awaited_write[3*q +: 3];
      wire [2:0] read_index = awaited_read[3*q +: 3];
      wire       push = issue & (bank == q);

      assign fill_entry[3*q +: 3] = awaited[24*q + 3*read_index +: 3];

      integer k;
      always @(posedge clk) begin
        if (!rst_n) begin
          awaited[24*q +: 24] <= 24'd0;
          awaited_write[3*q +: 3] <= 3'd0;
          awaited_read[3*q +: 3] <= 3'd0;
        end else begin
          for (k = 0; k < 8; k = k + 1) begin
            if (push & (write_index == k)) begin
              awaited[24*q + 3*k +: 3] <= allocate_pointer;
            end
          end
          awaited_write[3*q +: 3] <= write_index + {2'd0, push};
          awaited_read[3*q +: 3] <= read_index + {2'd0, ret_rsp_valid[q]};
        end
      end
    end
  endgenerate

  // OUTPUT SELECTION
  // An answer for the head entry goes straight to the output register, saving a cycle.
  reg        out_valid;
  reg        out_tile_end;
  reg [3:0]  head_answer;
  reg [63:0] answer_word;

  integer a;
  always @(*) begin
    answer_word = 64'd0;
    for (a = 0; a < 4; a = a + 1) begin
      head_answer[a] = ret_rsp_valid[a] & (fill_entry[3*a +: 3] == head_pointer);
      answer_word = answer_word | ({64{head_answer[a]}} & ret_rsp_data[64*a +: 64]);
    end
  end

  wire        head_reserved = reserved != 4'd0;
  wire        head_filled = filled[head_pointer];
  wire        head_ready = head_reserved & (head_filled | (|head_answer));
  wire        out_free = ~out_valid | shd_ready;
  wire        out_load = out_free & head_ready;
  wire [16:0] head_label = labels[17*head_pointer +: 17];
  wire [63:0] head_word = head_filled ? words[64*head_pointer +: 64] : answer_word;

  // RETIRE BUFFER UPDATE
  integer n;
  integer m;
  always @(posedge clk) begin
    if (!rst_n) begin
      filled <= 8'd0;
      words <= 512'd0;
      labels <= 136'd0;
    end else begin
      for (n = 0; n < 8; n = n + 1) begin
        if (issue && allocate_pointer == n[2:0]) begin
          filled[n] <= 1'b0;
          labels[17*n +: 17] <= {tile_done, tile_tag, block};
        end
        for (m = 0; m < 4; m = m + 1) begin
          if (ret_rsp_valid[m] && fill_entry[3*m +: 3] == n[2:0]) begin
            filled[n] <= 1'b1;
            words[64*n +: 64] <= ret_rsp_data[64*m +: 64];
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= 3'd0;
      head_pointer <= 3'd0;
      reserved <= 4'd0;
    end else begin
      allocate_pointer <= allocate_pointer + {2'd0, issue};
      head_pointer <= head_pointer + {2'd0, out_load};
      reserved <= reserved + {3'd0, issue} - {3'd0, out_load};
    end
  end

  // SHADING OUTPUT
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tile_end <= 1'b0;
      shd_data <= 80'd0;
    end else if (out_free) begin
      out_valid <= head_ready;
      if (head_ready) begin
        out_tile_end <= head_label[16];
        shd_data <= {head_label[15:0], head_word};
      end
    end
  end

  assign shd_valid = out_valid & rst_n;

  // TILE RETURN
  always @(posedge clk) begin
    if (!rst_n) begin
      tile_free <= 1'b0;
    end else begin
      tile_free <= shd_valid & shd_ready & out_tile_end;
    end
  end

endmodule
