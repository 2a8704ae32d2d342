// Hand-off bad case: a small top netlist that its views are checked against

module trace_compressor (clk,
    rst_n,
    scan_en,
    hsel,
    haddr,
    irq);
 input clk;
 input rst_n;
 input scan_en;
 input hsel;
 input [1:0] haddr;
 output irq;

 wire net1;

 sg13g2_buf_1 input1 (.A(hsel),
    .X(net1));
 sg13g2_antennanp input_diode_1 (.A(haddr[0]));
 sg13g2_sdfrbp_1 irq_reg (.CLK(clk),
    .D(net1),
    .RESET_B(rst_n),
    .SCD(net1),
    .SCE(scan_en),
    .Q(irq),
    .Q_N());
endmodule
