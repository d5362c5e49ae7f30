// Ingress pipe
module engine_ingress
  import flow_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    enable,
  input  logic                    scan_en,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [1:0]              in_op,
  input  logic [KEY_BITS-1:0]     in_key,
  input  logic [BACKEND_BITS-1:0] in_backend,
  input  logic [TAG_BITS-1:0]     in_tag,
  input  logic                    grant,
  output logic                    head_valid,
  output logic [1:0]              head_op,
  output logic [HASH_BITS-1:0]    head_hash,
  output logic [BACKEND_BITS-1:0] head_backend,
  output logic [TAG_BITS-1:0]     head_tag
);

  typedef struct packed {
    logic [1:0]              op;
    logic [KEY_BITS-1:0]     key;
    logic [BACKEND_BITS-1:0] backend;
    logic [TAG_BITS-1:0]     tag;
  } request_t;

  localparam int CONFIG_BITS = 40;

  logic     ready_q;
  logic     accept;
  logic     advance;
  logic     ingress_valid;
  logic     skid_valid;
  logic     ingress_load;
  logic     skid_load;
  logic     head_load;
  logic     ingress_open;
  logic     skid_open;
  logic     ingress_valid_next;
  logic     skid_valid_next;
  request_t arrival;
  request_t ingress_q;
  request_t skid_q;
  logic     [HASH_BITS-1:0] key_hash;
  logic     ingress_clk;
  logic     skid_clk;
  logic     head_clk;

  // Gate ready with the first reset stage
  // The pipe itself is reset one cycle later, and a request accepted in between would be lost.
  assign in_ready = ready_q & port_rst_n;
  assign accept = in_valid & in_ready;
  assign advance = ~head_valid | grant;

  assign arrival.op = in_op;
  assign arrival.key = in_key;
  assign arrival.backend = in_backend;
  assign arrival.tag = in_tag;

  // Track occupancy
  // Ready is registered, so the skid register takes the request that arrives in a cycle in which the head stalls.
  assign ingress_load = advance ? (skid_valid | accept) : (~ingress_valid & accept);
  assign ingress_valid_next = advance ? (skid_valid | accept) : (ingress_valid | accept);
  assign skid_load = accept & ~advance & ingress_valid;
  assign skid_valid_next = skid_valid ? ~advance : skid_load;
  assign head_load = advance & ingress_valid;
  assign ingress_open = skid_valid | accept;
  assign skid_open = accept & ingress_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ingress_valid <= 1'b0;
      skid_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      ready_q <= enable & ~skid_valid_next;
      ingress_valid <= ingress_valid_next;
      skid_valid <= skid_valid_next;
      head_valid <= ~advance | ingress_valid;
    end
  end

  // Capture arrivals
  // Each gate opens on a condition known without the grant, and the grant only picks between the new value and the
  // held one at the register's input. The grant comes late from the arbiter, and a gate sees the clock ahead of its
  // registers.
  clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ingress_open),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    if (ingress_load) begin
      ingress_q <= skid_valid ? skid_q : arrival;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_open),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_q <= arrival;
    end
  end

  // Hash the ingress key
  engine_hash u_hash (
    .key  (ingress_q.key),
    .hash (key_hash)
  );

  // Load the head register
  // A configuration write carries its address and data (key[39:0]) in place of the hash.
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (ingress_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_op <= ingress_q.op;
      head_backend <= ingress_q.backend;
      head_tag <= ingress_q.tag;
      if (ingress_q.op == ING_CONFIG) begin
        head_hash <= {{(HASH_BITS-CONFIG_BITS){1'b0}}, ingress_q.key[CONFIG_BITS-1:0]};
      end else begin
        head_hash <= key_hash;
      end
    end
  end

endmodule
