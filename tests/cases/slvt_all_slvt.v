// Netlist in SLVT cells only

module slvt_all_slvt (clk,
    a,
    b,
    y);
 input clk;
 input a;
 input b;
 output y;

 wire sum;
 wire held;

 NAND2x1_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(sum));
 DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk),
    .D(sum),
    .QN(held));
 INVx1_ASAP7_75t_SL u_out (.A(held),
    .Y(y));
 BUFx2_ASAP7_75t_L u_spare (.A(a),
    .Y());
endmodule
