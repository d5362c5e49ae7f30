// Netlist that uses the withdrawn 256x64 SRAM by its kit name

module netlist_fakeram_256x64 (clk,
    addr,
    rd);
 input clk;
 input [7:0] addr;
 output [63:0] rd;

 fakeram_256x64 u_macro (.clk(clk),
    .addr_in(addr),
    .rd_out(rd),
    .we_in(1'b0),
    .ce_in(1'b1),
    .wd_in(64'b0),
    .w_mask_in(64'b0));
endmodule
