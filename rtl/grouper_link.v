// Link input register and skid buffer, so that dr_ready comes from a register.
module grouper_link (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         dr_valid,
  input  wire [639:0] dr_data,
  output wire         dr_ready,
  output wire         link_valid,
  output wire [593:0] link_word,
  input  wire         link_take
);

  // HANDSHAKE
  reg  ready_reg;
  reg  main_valid;
  reg  skid_valid;

  assign dr_ready = ready_reg & rst_n;

  wire accept = dr_valid & dr_ready;
  wire main_free = ~main_valid | link_take;
  wire main_load = main_free & (skid_valid | accept);
  wire skid_load = ~main_free & accept;
  wire skid_valid_next = skid_load | (skid_valid & ~main_free);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_reg <= ~skid_valid_next;
      main_valid <= main_load | (main_valid & ~main_free);
      skid_valid <= skid_valid_next;
    end
  end

  // READ FIELDS
  // Only the fields that some word kind reads are kept: all of sample 0 but its reserved
  // bit, then live flag, primitive and sample data of samples 1 to 3.
  wire [593:0] dr_fields = {
    dr_data[636:493], dr_data[480],
    dr_data[476:333], dr_data[320],
    dr_data[316:173], dr_data[160],
    dr_data[159:158], dr_data[156:0]
  };

  // WORD REGISTERS
  // Both groups load through clock gates, and reset loads zeros through the same gates.
  wire         main_clk;
  wire         skid_clk;
  reg  [593:0] main_word;
  reg  [593:0] skid_word;

  wire [593:0] main_next = (skid_valid ? skid_word : dr_fields) & {594{rst_n}};
  wire [593:0] skid_next = dr_fields & {594{rst_n}};

  clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (main_clk)
  );

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always @(posedge main_clk) begin
    main_word <= main_next;
  end

  always @(posedge skid_clk) begin
    skid_word <= skid_next;
  end

  assign link_valid = main_valid;
  assign link_word = main_word;

endmodule
