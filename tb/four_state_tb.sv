// Four-state reset check
`timescale 1ps/1ps
module four_state_tb;

  // clocks at their real periods
  logic clk = 1'b0;
  logic host_clk = 1'b0;

  always begin
    #454 clk = 1'b1;
    #455 clk = 1'b0;
  end

  always begin
    #1000 host_clk = 1'b1;
    #1000 host_clk = 1'b0;
  end

  // engine ports, inputs held quiet
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic ing0_ready;
  logic ing1_ready;
  logic res0_valid;
  logic res1_valid;
  logic [7:0] res0_tag;
  logic [7:0] res1_tag;
  logic res0_hit;
  logic res1_hit;
  logic [11:0] res0_backend;
  logic [11:0] res1_backend;
  logic [1:0] res0_status;
  logic [1:0] res1_status;
  logic dma_out_valid;
  logic [127:0] dma_out_data;
  logic dma_in_ready;
  logic [36:0] scan_out;
  integer unknown = 0;
  integer checked = 0;
  integer reset_cycles = 8;

  flow_engine dut (
    .clk(clk), .rst_n(rst_n), .host_clk(host_clk), .host_rst_n(host_rst_n),
    .ing0_valid(1'b0), .ing0_ready(ing0_ready), .ing0_op(2'd0), .ing0_key(104'd0), .ing0_backend(12'd0), .ing0_tag(8'd0),
    .ing1_valid(1'b0), .ing1_ready(ing1_ready), .ing1_op(2'd0), .ing1_key(104'd0), .ing1_backend(12'd0), .ing1_tag(8'd0),
    .res0_valid(res0_valid), .res0_tag(res0_tag), .res0_hit(res0_hit), .res0_backend(res0_backend), .res0_status(res0_status),
    .res1_valid(res1_valid), .res1_tag(res1_tag), .res1_hit(res1_hit), .res1_backend(res1_backend), .res1_status(res1_status),
    .dma_out_valid(dma_out_valid), .dma_out_ready(1'b1), .dma_out_data(dma_out_data),
    .dma_in_valid(1'b0), .dma_in_ready(dma_in_ready), .dma_in_data(128'd0),
    .scan_en(1'b0), .scan_in(37'd0), .scan_out(scan_out)
  );

  // check every control output once the reset has acted
  always @(posedge clk) begin
    if (checked >= 0 && rst_n === 1'b1) begin
      checked = checked + 1;
      if (^{ing0_ready, ing1_ready, res0_valid, res1_valid, dma_out_valid, dma_in_ready} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("unknown control output at %0t ps: ready %b %b, result valid %b %b, dma_out_valid %b, dma_in_ready %b",
                   $time, ing0_ready, ing1_ready, res0_valid, res1_valid, dma_out_valid, dma_in_ready);
        end
      end
    end
  end

  // assert both resets, release them, and watch
  initial begin
    if ($test$plusargs("no_reset")) begin
      reset_cycles = 0;
      rst_n = 1'b1;
      host_rst_n = 1'b1;
    end
    $display("four-state check: both resets held for %0d core cycles", reset_cycles);
    repeat (reset_cycles) @(posedge clk);
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (400) @(posedge clk);
    $display("four-state check: %0d cycles checked, %0d with an unknown control output, ingress ready %b %b",
             checked, unknown, ing0_ready, ing1_ready);
    if (unknown == 0 && ing0_ready === 1'b1 && ing1_ready === 1'b1) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
