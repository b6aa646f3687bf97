module views_bad (clk,
    d_in,
    q_out);
 input clk;
 input d_in;
 output q_out;

 sky130_fd_sc_hd__dfxtp_1 q_reg (.CLK(clk),
    .D(d_in),
    .Q(q_out));
endmodule
