// Sub-table memory pair

module shard_subtable
  import flow_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   clear_write,
  input  logic [ROW_BITS-1:0]    clear_row,
  input  logic                   in_valid,
  input  logic [INDEX_BITS-1:0]  in_index,
  input  logic                   access_valid,
  input  logic                   write_enable,
  input  logic [INDEX_BITS-1:0]  write_index,
  input  logic [BUCKET_BITS-1:0] write_bucket,
  output logic [BUCKET_BITS-1:0] read_bucket
);

  logic                   write_lower;
  logic                   write_upper;
  logic                   read_lower;
  logic                   read_upper;
  logic [ROW_BITS-1:0]    row;
  logic [BUCKET_BITS-1:0] write_data;
  logic [BUCKET_BITS-1:0] lower_data;
  logic [BUCKET_BITS-1:0] upper_data;
  logic                   access_upper;
  logic                   read_clk;

  // Split accesses by the bank bit
  assign write_lower = clear_write | (write_enable & ~write_index[INDEX_BITS-1]);
  assign write_upper = clear_write | (write_enable & write_index[INDEX_BITS-1]);
  assign read_lower = in_valid & ~in_index[INDEX_BITS-1];
  assign read_upper = in_valid & in_index[INDEX_BITS-1];

  // Select the row, a write ahead of a read. The two never meet, because the top
  // admits no request to this shard four cycles after a read-modify-write.
  assign row = clear_write ? clear_row : write_enable ? write_index[ROW_BITS-1:0] : in_index[ROW_BITS-1:0];

  // Write zeros while clearing
  assign write_data = clear_write ? '0 : write_bucket;

  // Instantiate the bank macros
  sram_128x64 u_lower (
    .clk        (clk),
    .enable     (write_lower | read_lower),
    .write      (write_lower),
    .address    (row),
    .write_data (write_data),
    .read_data  (lower_data)
  );

  sram_128x64 u_upper (
    .clk        (clk),
    .enable     (write_upper | read_upper),
    .write      (write_upper),
    .address    (row),
    .write_data (write_data),
    .read_data  (upper_data)
  );

  // Delay the bank bit to the read data
  always_ff @(posedge clk) begin
    access_upper <= in_index[INDEX_BITS-1];
  end

  // Register the selected bank
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bucket <= access_upper ? upper_data : lower_data;
  end

endmodule
