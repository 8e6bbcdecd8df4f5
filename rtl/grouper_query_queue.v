// Query queue of sixteen groups and tile-end messages, written up to four a cycle.
module grouper_query_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   evict_valid,
  input  wire [587:0] evict_group,
`ifdef PALISADE_DEPTH_SPLIT
  input  wire [51:0]  evict_refine,
  output wire [12:0]  queue_refine,
`endif
  output wire         queue_room,
  output wire         queue_nonempty,
  output wire [146:0] queue_head,
  input  wire         queue_pop
);

  // POINTERS
  reg [4:0] count;
  reg [3:0] tail;
  reg [3:0] head;
  reg       nonempty;
  reg       room;

  // WRITE PLACES
  // Valid groups are packed in order. Place p is entry p, in lane p[1:0] and row p[3:2].
  reg [2:0]  push_count;
  reg [15:0] place;                    // group k at 4*k

  always @(*) begin : b_places
    integer k;

    push_count = 3'd0;
    for (k = 0; k < 4; k = k + 1) begin
      place[4*k +: 4] = tail + {1'b0, push_count};
      push_count = push_count + {2'd0, evict_valid[k]};
    end
  end

  // The match stage steps while the queue holds at most eight groups, so that the groups
  // of its eviction register and four more still fit. A flag from a register keeps the
  // queue count out of the match loop.
  assign queue_room = room;
  assign queue_nonempty = nonempty;

  wire [4:0] count_next = count + {2'd0, push_count} - {4'd0, queue_pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
      tail <= 4'd0;
      head <= 4'd0;
      nonempty <= 1'b0;
      room <= 1'b1;
    end else begin
      count <= count_next;
      tail <= tail + {1'b0, push_count};
      head <= head + {3'd0, queue_pop};
      nonempty <= count_next != 5'd0;
      room <= count_next <= 5'd8;
    end
  end

  // LANE INPUTS
  reg [587:0] lane_data;
  reg [7:0]   lane_row;
  reg [3:0]   lane_write;

  always @(*) begin : b_lanes
    integer k;
    integer b;

    lane_data = 588'd0;
    lane_row = 8'd0;
    lane_write = 4'd0;
    for (b = 0; b < 4; b = b + 1) begin
      for (k = 0; k < 4; k = k + 1) begin
        if (evict_valid[k] && place[4*k +: 2] == b[1:0]) begin
          lane_data[147*b +: 147] = lane_data[147*b +: 147] | evict_group[147*k +: 147];
          lane_row[2*b +: 2] = lane_row[2*b +: 2] | place[4*k+2 +: 2];
          lane_write[b] = 1'b1;
        end
      end
    end
  end

  // ENTRIES
  // Each entry loads through its own clock gate, and reset loads zeros through it.
  wire [587:0] lane_next = lane_data & {588{rst_n}};
  wire [15:0]   entry_clk;
  wire [2351:0] entries;

  genvar n;
  generate
    for (n = 0; n < 16; n = n + 1) begin : g_entry
      wire [3:0] number = n;

      clock_gate u_gate (
        .clk        (clk),
        .enable     ((lane_write[number[1:0]] & (lane_row[2*number[1:0] +: 2] == number[3:2])) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (entry_clk[n])
      );

      reg [146:0] stored;

      always @(posedge entry_clk[n]) begin
        stored <= lane_next[147*number[1:0] +: 147];
      end

      assign entries[147*n +: 147] = stored;
    end
  endgenerate

  assign queue_head = entries[147*head +: 147];

`ifdef PALISADE_DEPTH_SPLIT
  // SPLIT FIELDS
  // The final drop's 13 bits of a group take the same lane and the same entry clock as the
  // rest of the group.
  reg [51:0] lane_refine;

  always @(*) begin : b_refine_lanes
    integer k;
    integer b;

    lane_refine = 52'd0;
    for (b = 0; b < 4; b = b + 1) begin
      for (k = 0; k < 4; k = k + 1) begin
        if (evict_valid[k] && place[4*k +: 2] == b[1:0]) begin
          lane_refine[13*b +: 13] = lane_refine[13*b +: 13] | evict_refine[13*k +: 13];
        end
      end
    end
  end

  wire [51:0]  lane_refine_next = lane_refine & {52{rst_n}};
  wire [207:0] entries_refine;

  generate
    for (n = 0; n < 16; n = n + 1) begin : g_refine
      reg [12:0] stored;

      always @(posedge entry_clk[n]) begin
        stored <= lane_refine_next[13*(n % 4) +: 13];
      end

      assign entries_refine[13*n +: 13] = stored;
    end
  endgenerate

  assign queue_refine = entries_refine[13*head +: 13];
`endif

endmodule
