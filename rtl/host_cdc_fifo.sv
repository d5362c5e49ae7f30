// Dual-clock FIFO

module host_cdc_fifo #(
  parameter  int WIDTH = 8,
  parameter  int ADDRESS_BITS = 3,
  localparam int DEPTH = 1 << ADDRESS_BITS,
  localparam int POINTER_BITS = ADDRESS_BITS + 1
) (
  input  logic             scan_en,

  // write side
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_run,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_release,

  // read side
  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_run,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] release_pointer;
  logic                    write_full;
  logic                    write_push;
  logic [WIDTH-1:0]        memory [DEPTH];

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic                    read_held;
  logic                    read_pop;
  logic                    read_available;
  logic                    read_load;
  logic                    read_data_clk;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ value[bit_index];
    end
    return binary;
  endfunction

  // Count written and acknowledged words
  assign write_full = (write_pointer[ADDRESS_BITS] != release_pointer[ADDRESS_BITS])
                   && (write_pointer[ADDRESS_BITS-1:0] == release_pointer[ADDRESS_BITS-1:0]);
  assign write_ready = write_run && !write_full;
  assign write_push = write_valid && write_ready;
  assign write_pointer_next = write_pointer + POINTER_BITS'(write_push);
  assign write_release = write_run && release_pointer != from_gray(read_gray_seen);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
      release_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
      release_pointer <= release_pointer + POINTER_BITS'(write_release);
    end
  end

  // Store words, one clock gate each
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_push && write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign memory[entry] = word;
  end

  // Synchronize the Gray pointers
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_sync
    sync_bit u_write_sync (
      .clk      (read_clk),
      .rst_n    (1'b1),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_seen[bit_index])
    );

    sync_bit u_read_sync (
      .clk      (write_clk),
      .rst_n    (1'b1),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_seen[bit_index])
    );
  end

  // Count words taken from the output register
  assign read_valid = read_held && read_run;
  assign read_pop = read_valid && read_ready;
  assign read_pointer_next = read_pointer + POINTER_BITS'(read_pop);
  assign read_available = read_run && read_pointer_next != from_gray(write_gray_seen);
  assign read_load = read_available && (read_pop || !read_held);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_held <= 1'b0;
    end else if (read_run) begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
      read_held <= read_available;
    end
  end

  // Load the output register behind the synchronized write pointer
  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= memory[read_pointer_next[ADDRESS_BITS-1:0]];
  end

endmodule
