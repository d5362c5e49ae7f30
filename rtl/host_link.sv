// Crossing reset handshake and read generation

module host_link
  import flow_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                host_clk,
  input  logic                host_rst_n,

  // core domain
  output logic                link,
  output logic                core_clear,
  output logic [GEN_BITS-1:0] generation,
  output logic                queue_rst_n,

  // host domain
  output logic                host_run,
  output logic                host_clear
);

  logic host_reset;
  logic host_up;
  logic host_idle;
  logic core_up_seen;

  logic core_up;
  logic core_restart;
  logic host_up_seen;
  logic host_idle_seen;
  logic host_reset_seen;
  logic host_reset_seen_q;
  logic core_reset_q;
  logic core_reset_start;
  logic host_reset_start;
  logic both_reset;

  // Register the host reset pin
  always_ff @(posedge host_clk) begin
    host_reset <= !host_rst_n;
  end

  // The handshake synchronizers have no reset, because after a reset of its own
  // domain each side must still see the other side's real state.
  sync_bit u_core_up_sync (
    .clk      (host_clk),
    .rst_n    (1'b1),
    .data_in  (core_up),
    .data_out (core_up_seen)
  );

  sync_bit u_host_up_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (host_up),
    .data_out (host_up_seen)
  );

  sync_bit u_host_idle_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (host_idle),
    .data_out (host_idle_seen)
  );

  sync_bit u_host_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (host_reset),
    .data_out (host_reset_seen)
  );

  // Follow the core side down, and come up only from idle
  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      host_up <= 1'b0;
      host_idle <= 1'b0;
    end else begin
      host_up <= core_up_seen && (host_up || host_idle);
      host_idle <= !host_up && !core_up_seen;
    end
  end

  assign host_run = host_up && !host_reset;
  assign host_clear = !host_up && !core_up_seen;

  // Drop at a host reset, and rise once the host side is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      core_restart <= 1'b1;
      link <= 1'b0;
    end else begin
      if (host_reset_seen) begin
        core_up <= 1'b0;
      end else if (host_idle_seen) begin
        core_up <= 1'b1;
      end
      if (core_up) begin
        core_restart <= 1'b0;
      end
      link <= core_up && host_up_seen && !host_reset_seen;
    end
  end

  assign core_clear = !core_up && !host_up_seen;

  // Detect reset events
  always_ff @(posedge clk) begin
    core_reset_q <= !rst_n;
    host_reset_seen_q <= host_reset_seen;
  end

  assign core_reset_start = !rst_n && !core_reset_q;
  assign host_reset_start = host_reset_seen && !host_reset_seen_q;
  assign both_reset = (!rst_n || core_restart) && host_reset_seen;

  // The generation has no core reset term, so that a core reset alone advances it.
  // A host reset that overlaps a core reset or its handshake counts as a joint reset.
  always_ff @(posedge clk) begin
    if (both_reset) begin
      generation <= '0;
    end else if (core_reset_start || host_reset_start) begin
      generation <= generation + GEN_BITS'(1);
    end
  end

  // Clear the outbound queue only at a joint reset
  always_ff @(posedge clk) begin
    queue_rst_n <= !both_reset;
  end

endmodule
