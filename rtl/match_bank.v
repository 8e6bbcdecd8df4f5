// Match bank: record table, hit lookup, visibility merge and block retire.
module match_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        scan_in,
  output wire        scan_out,
  input  wire        bk_valid,
  input  wire        bk_kind,
  input  wire [39:0] bk_data,
  output wire        tok_valid,
  output wire [7:0]  tok_index,
  input  wire [1:0]  hit_valid,
  input  wire [23:0] hit_data,
  output wire [4:0]  hit_room,
  input  wire        ret_req_valid,
  input  wire [7:0]  ret_req_slot,
  input  wire        ret_req_last,
  output wire        ret_rsp_valid,
  output wire [63:0] ret_rsp_data
);

  // LOCAL RESET
  wire reset_n;

  reset_retime u_reset_retime (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(reset_n)
  );

  // SCAN
  // The scan insertion script stitches the chain between these ports.
  assign scan_out = scan_in;

  // RECORD MESSAGE INPUT
  reg        message_valid;
  reg        message_kind;
  reg [39:0] message_data;

  always @(posedge clk) begin
    if (!reset_n) begin
      message_valid <= 1'b0;
      message_kind <= 1'b0;
      message_data <= 40'd0;
    end else begin
      message_valid <= bk_valid;
      message_kind <= bk_kind;
      message_data <= bk_data;
    end
  end

  wire        record_write = message_valid & ~message_kind;
  wire        tile_end = message_valid & message_kind;
  wire [7:0]  write_record = message_data[7:0];
  wire [31:0] write_contents = message_data[39:8];
  wire [7:0]  write_slot = message_data[15:8];
  wire [1:0]  end_tile = message_data[1:0];

  // HIT QUEUE
  wire       lookup_valid;
  wire [7:0] lookup_record;
  wire [3:0] lookup_bits;

  match_bank_hit_queue u_hit_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .hit_valid    (hit_valid),
    .hit_data     (hit_data),
    .table_busy   (record_write),
    .lookup_valid (lookup_valid),
    .lookup_record(lookup_record),
    .lookup_bits  (lookup_bits),
    .hit_room     (hit_room)
  );

  // RECORD MAPS AND TOKENS
  wire lookup_holds;
  wire lookup_over;
  wire record_over;

  match_bank_records u_records (
    .clk          (clk),
    .rst_n        (reset_n),
    .write_valid  (record_write),
    .write_record (write_record),
    .write_over   (record_over),
    .lookup_valid (lookup_valid),
    .lookup_record(lookup_record),
    .lookup_holds (lookup_holds),
    .lookup_over  (lookup_over),
    .tok_valid    (tok_valid),
    .tok_index    (tok_index)
  );

  // RECORD TABLE
  wire [31:0] record_out;

  record_ram u_record_ram (
    .clk    (clk),
    .ce_in  (record_write | lookup_valid),
    .we_in  (record_write),
    .addr_in(record_write ? write_record : lookup_record),
    .wd_in  (write_contents),
    .rd_out (record_out)
  );

  // LOOKUP STAGE
  // A stray hit, or the hit of a record over its slot's full count, reads the table too, but goes no further.
  reg       hit_live;
  reg [3:0] hit_bits;

  always @(posedge clk) begin
    if (!reset_n) begin
      hit_live <= 1'b0;
      hit_bits <= 4'd0;
    end else begin
      hit_live <= lookup_valid & lookup_holds & ~lookup_over;
      hit_bits <= lookup_bits;
    end
  end

  wire [7:0]  hit_slot = record_out[7:0];
  wire [15:0] hit_coverage = record_out[23:8];

  // VISIBILITY WRITE
  // The first write after a retire clears the uncovered pixels of the slot.
  wire        hit_fresh;
  wire [63:0] write_data;
  wire [63:0] write_mask;

  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : g_pixel
      assign write_data[4*p +: 4] = hit_bits & {4{hit_coverage[p]}};
      assign write_mask[4*p +: 4] = {4{hit_coverage[p] | hit_fresh}};
    end
  endgenerate

  wire [1:0] write_enable = {hit_live & hit_slot[7], hit_live & ~hit_slot[7]};

  // SLOT STATE
  wire [7:0] head_slot;
  wire       head_idle;
  wire       head_fresh;
  wire       retire_valid;
  wire       retire_last;

  match_bank_slots u_slots (
    .clk         (clk),
    .rst_n       (reset_n),
    .raise_valid (record_write),
    .raise_slot  (write_slot),
    .raise_over  (record_over),
    .lower_valid (hit_live),
    .lower_slot  (hit_slot),
    .lower_fresh (hit_fresh),
    .close_valid (tile_end),
    .close_tile  (end_tile),
    .retire_valid(retire_valid),
    .retire_slot (head_slot),
    .retire_last (retire_last),
    .head_slot   (head_slot),
    .head_idle   (head_idle),
    .head_fresh  (head_fresh)
  );

  // RETIRE
  wire [1:0]  read_enable;
  wire [6:0]  read_address;
  wire [63:0] read_data0;
  wire [63:0] read_data1;

  match_bank_retire u_retire (
    .clk          (clk),
    .rst_n        (reset_n),
    .ret_req_valid(ret_req_valid),
    .ret_req_slot (ret_req_slot),
    .ret_req_last (ret_req_last),
    .head_slot    (head_slot),
    .head_idle    (head_idle),
    .head_fresh   (head_fresh),
    .retire_valid (retire_valid),
    .retire_last  (retire_last),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data0   (read_data0),
    .read_data1   (read_data1),
    .ret_rsp_valid(ret_rsp_valid),
    .ret_rsp_data (ret_rsp_data)
  );

  // VISIBILITY MEMORIES
  // Slots 0 to 127 (tile slots 0 and 1) live in the first macro.
  visibility_ram u_visibility0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_address (read_address),
    .read_data    (read_data0),
    .write_enable (write_enable[0]),
    .write_address(hit_slot[6:0]),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  visibility_ram u_visibility1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_address (read_address),
    .read_data    (read_data1),
    .write_enable (write_enable[1]),
    .write_address(hit_slot[6:0]),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  // UNUSED INPUTS
  // Refinement fields wait for the depth-split revision, and scan_en for scan insertion.
  wire unused_inputs = &{1'b0, scan_en, record_out[31:24]};

endmodule
