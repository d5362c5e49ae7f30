// Configuration registers and epoch counter
module engine_config
  import flow_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           write,
  input  logic [1:0][39:0]     write_bus,
  output logic                 read_enable,
  output logic                 epoch_tick
);

  localparam int ADDRESS_BITS = 8;
  localparam int DATA_BITS = 32;

  logic [DATA_BITS-1:0] epoch_length;
  logic [DATA_BITS-1:0] epoch_count;
  logic [DATA_BITS-1:0] epoch_next;
  logic [DATA_BITS-1:0] epoch_length_next;
  logic                 control_next;
  logic                 epoch_written;
  logic [1:0][ADDRESS_BITS-1:0] address;
  logic [1:0][DATA_BITS-1:0]    data;
  logic [1:0]                   control_bit;

  // Split address and data
  for (genvar p = 0; p < 2; p++) begin : g_bus
    assign address[p] = write_bus[p][ADDRESS_BITS-1:0];
    assign data[p] = write_bus[p][ADDRESS_BITS +: DATA_BITS];
    assign control_bit[p] = write_bus[p][ADDRESS_BITS];
  end

  // Apply writes in pipe order
  always_comb begin
    epoch_length_next = epoch_length;
    control_next = read_enable;
    epoch_written = 1'b0;
    for (int p = 0; p < 2; p++) begin
      if (write[p] && address[p] == CFG_EPOCH) begin
        epoch_length_next = (data[p] < EPOCH_MIN) ? EPOCH_MIN : data[p];
        epoch_written = 1'b1;
      end
      if (write[p] && address[p] == CFG_CONTROL) begin
        control_next = control_bit[p];
      end
    end
  end

  // Count the epoch
  assign epoch_next = epoch_count + 1'b1;
  assign epoch_tick = (epoch_next == epoch_length) & ~epoch_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_length <= EPOCH_MIN;
      epoch_count <= '0;
      read_enable <= 1'b0;
    end else begin
      epoch_length <= epoch_length_next;
      read_enable <= control_next;
      if (epoch_tick || epoch_written) begin
        epoch_count <= '0;
      end else begin
        epoch_count <= epoch_next;
      end
    end
  end

endmodule
