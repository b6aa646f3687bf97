// Stand-in top with hresp from a flop that has no reset
module osm_top (
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out,
  input         hclk,
  input         hresetn,
  input         hsel,
  input  [11:0] haddr,
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  input  [31:0] hwdata,
  input         hready,
  output [31:0] hrdata,
  output        hreadyout,
  output        hresp,
  input         cli_valid,
  output        cli_ready,
  input  [31:0] cli_data,
  input  [4:0]  cli_flow,
  input         cli_last,
  output        cli_credit,
  output [4:0]  cli_credit_flow,
  input         core_clk,
  input         core_rst_n,
  output [31:0] tx_data,
  output [3:0]  tx_fclk,
  output [3:0]  tx_ctl,
  input         lclk,
  input         lrst_n,
  input         fr_slot,
  input         fr_period
);

  reg error_q;

  // Keep the error flag without a reset, so it stays unknown until an access
  always @(posedge hclk) begin
    if (hsel && htrans[1]) begin
      error_q <= hsize != 3'd2;
    end
  end

  assign hresp = error_q;
  assign hreadyout = 1'b1;
  assign hrdata = 32'h0;
  assign scan_out = 8'h0;
  assign cli_ready = 1'b0;
  assign cli_credit = 1'b0;
  assign cli_credit_flow = 5'h0;
  assign tx_data = 32'h0;
  assign tx_fclk = {4{lclk}};
  assign tx_ctl = 4'h0;

endmodule
