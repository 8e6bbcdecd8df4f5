// Query issue: ray credits, record tokens, and the query and record-message registers.
module grouper_issue #(
  parameter RAY_CREDITS = 32
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         queue_nonempty,
  input  wire [146:0] queue_head,
`ifdef PALISADE_DEPTH_SPLIT
  input  wire [12:0]  queue_refine,
`endif
  output wire         queue_pop,
  input  wire         ray_credit,
  input  wire [3:0]   tok_valid,
  input  wire [31:0]  tok_index,
  output wire         ray_q_valid,
  output wire [165:0] ray_q_data,
  output reg          bk_valid,
  output reg          bk_kind,
  output reg  [1:0]   bk_bank,
  output wire [39:0]  bk_data
);

  // INPUT REGISTERS
  reg        credit_pulse;
  reg [3:0]  token_valid;
  reg [31:0] token_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      token_valid <= 4'd0;
      token_index <= 32'd0;
    end else begin
      credit_pulse <= ray_credit;
      token_valid <= tok_valid;
      token_index <= tok_index;
    end
  end

  // HEAD OF QUEUE
  // Group format {tile end, bank, slot, coverage, sample}.
  reg          head_valid;
  reg  [146:0] head_group;
  wire         head_clk;

  wire         head_end = head_group[146];
  wire [1:0]   head_bank = head_group[145:144];
  wire [7:0]   head_slot = head_group[143:136];
  wire [15:0]  head_cover = head_group[135:120];
  wire [119:0] head_sample = head_group[119:0];

  // CREDITS
  reg [5:0] credits;
  reg       credit_held;

  // RECORD TOKENS
  wire [3:0]  token_held;
  wire [31:0] token_head;
  wire [3:0]  token_use;

  // ISSUE
  // A group needs a credit and a token of its bank. A tile-end message needs neither.
  wire issue = head_valid & (head_end | (credit_held & token_held[head_bank]));
  wire query = issue & ~head_end;
`ifdef PALISADE_DEPTH_SPLIT
  wire head_done;                      // the group's last query issues
  wire head_load = ~head_valid | head_done;
`else
  wire head_load = ~head_valid | issue;
`endif

  assign queue_pop = head_load & queue_nonempty;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= queue_pop | ~head_load;
    end
  end

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (queue_pop | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always @(posedge head_clk) begin
    head_group <= queue_head & {147{rst_n}};
  end

  // Pulses beyond the full count are ignored.
  wire       credit_full = credits == RAY_CREDITS[5:0];
  wire       credit_add = credit_pulse & (~credit_full | query);
  wire [5:0] credits_next = credits + {5'd0, credit_add} - {5'd0, query};

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= RAY_CREDITS[5:0];
      credit_held <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_held <= credits_next != 6'd0;
    end
  end

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      assign token_use[b] = query & (head_bank == b);

      grouper_token_fifo u_tokens (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (token_valid[b]),
        .push_index(token_index[8*b +: 8]),
        .pop       (token_use[b]),
        .nonempty  (token_held[b]),
        .head_index(token_head[8*b +: 8])
      );
    end
  endgenerate

  wire [7:0] record = token_head[8*head_bank +: 8];

`ifdef PALISADE_DEPTH_SPLIT
  // SPLIT GROUP
  // A split group issues its near query, stays at the head, then issues its far query. Each
  // query takes its own credit and token, and the coverage is divided between the anchors here.
  reg  [12:0] head_refine;
  wire        head_split = head_refine[12];
  wire [3:0]  near_pixel = head_refine[11:8];
  wire [3:0]  far_pixel = head_refine[7:4];
  wire [3:0]  rep_pixel = head_refine[3:0];
  reg         far_query;               // the near query has issued
  reg  [15:0] near_side;
  wire [15:0] query_cover;             // the group's coverage, or the part's in a split group

  always @(posedge head_clk) begin
    head_refine <= queue_refine & {13{rst_n}};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      far_query <= 1'b0;
    end else if (query) begin
      far_query <= head_split & ~far_query;
    end
  end

  // A covered pixel goes to the anchor at the smaller squared distance, a tie to the near one.
  always @(*) begin : b_divide
    integer p;

    for (p = 0; p < 16; p = p + 1) begin
      near_side[p] = distance(p[3:0], near_pixel) <= distance(p[3:0], far_pixel);
    end
  end

  assign head_done = issue & (~head_split | far_query);
  assign query_cover = ~head_split ? head_cover : far_query ? head_cover & ~near_side : head_cover & near_side;

  // SQUARED DISTANCE
  // Between two pixels of a block, by column p[1:0] and row p[3:2].
  function [4:0] distance;
    input [3:0] first;
    input [3:0] second;
    reg   [1:0] column;
    reg   [1:0] row;
    begin
      column = first[1:0] > second[1:0] ? first[1:0] - second[1:0] : second[1:0] - first[1:0];
      row = first[3:2] > second[3:2] ? first[3:2] - second[3:2] : second[3:2] - first[3:2];
      distance = column * column + row * row;
    end
  endfunction
`endif

  // OUTPUT REGISTERS
  // Query and record write leave together. The refinement fields stay zero in the base revision.
  reg          query_valid;
  reg  [145:0] query_data;
  reg  [31:0]  message_data;
  wire         output_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
      bk_valid <= 1'b0;
      bk_kind <= 1'b0;
      bk_bank <= 2'd0;
    end else begin
      query_valid <= query;
      bk_valid <= issue;
      bk_kind <= head_end;
      bk_bank <= head_bank & {2{~head_end}};
    end
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (issue | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

`ifdef PALISADE_DEPTH_SPLIT
  wire [145:0] query_next = {query_cover, head_sample, head_bank, record} & {146{rst_n}};
  wire [31:0]  message_next = (head_end ? {30'd0, head_slot[1:0]} : {query_cover, head_slot, record}) & {32{rst_n}};
`else
  wire [145:0] query_next = {head_cover, head_sample, head_bank, record} & {146{rst_n}};
  wire [31:0]  message_next = (head_end ? {30'd0, head_slot[1:0]} : {head_cover, head_slot, record}) & {32{rst_n}};
`endif

  always @(posedge output_clk) begin
    query_data <= query_next;
    message_data <= message_next;
  end

`ifdef PALISADE_DEPTH_SPLIT
  // The query's refinement fields load with it, and the record's refinement byte stays zero.
  reg  [9:0] query_refine;
  wire [9:0] refine_next = (head_split ? {rep_pixel, far_query ? far_pixel : near_pixel, far_query, 1'b1} : 10'd0) & {10{rst_n}};

  always @(posedge output_clk) begin
    query_refine <= refine_next;
  end
`endif

  assign ray_q_valid = query_valid & rst_n;
`ifdef PALISADE_DEPTH_SPLIT
  assign ray_q_data = {10'd0, query_refine, query_data};
`else
  assign ray_q_data = {20'd0, query_data};
`endif
  assign bk_data = {8'd0, message_data};

endmodule
