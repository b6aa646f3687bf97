// Clock gating bench: both SRAM wrappers and a bare clock gate, with random
// selects, in the functional mode (test enable low), in the shift mode (test
// enable high) and with the test enable changing between cycles. The checkers of
// the gating check, bound in beside this bench, judge every cycle; this bench
// also writes and reads back each wrapper, so that a gated port still works.
`timescale 1ns / 1ps

module osm_gating_tb;
  logic        clk = 1'b0;
  logic        test_enable = 1'b0;
  logic        wide_wr_en = 1'b0;
  logic [8:0]  wide_wr_addr = '0;
  logic [31:0] wide_wr_data = '0;
  logic        wide_rd_en = 1'b0;
  logic [8:0]  wide_rd_addr = '0;
  logic [31:0] wide_rd_data;
  logic        narrow_wr_en = 1'b0;
  logic [9:0]  narrow_wr_addr = '0;
  logic [7:0]  narrow_wr_data = '0;
  logic        narrow_rd_en = 1'b0;
  logic [9:0]  narrow_rd_addr = '0;
  logic [7:0]  narrow_rd_data;
  logic        gate_enable = 1'b0;
  logic        gated_clk;
  int          errors = 0;

  always #6 clk = !clk;

  osm_sram_32x512 u_wide (
    .clk         (clk),
    .test_enable (test_enable),
    .wr_en       (wide_wr_en),
    .wr_addr     (wide_wr_addr),
    .wr_data     (wide_wr_data),
    .rd_en       (wide_rd_en),
    .rd_addr     (wide_rd_addr),
    .rd_data     (wide_rd_data)
  );

  osm_sram_8x1024 u_narrow (
    .clk         (clk),
    .test_enable (test_enable),
    .wr_en       (narrow_wr_en),
    .wr_addr     (narrow_wr_addr),
    .wr_data     (narrow_wr_data),
    .rd_en       (narrow_rd_en),
    .rd_addr     (narrow_rd_addr),
    .rd_data     (narrow_rd_data)
  );

  osm_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // random selects, changed 1 ns after each rising edge as registers change them
  task automatic random_cycles(input int count, input int mode);
    for (int i = 0; i < count; i++) begin
      @(posedge clk) #1;
      wide_wr_en <= ($urandom % 4) == 0;
      wide_wr_addr <= 9'($urandom % 16);
      wide_wr_data <= $urandom;
      wide_rd_en <= ($urandom % 3) == 0;
      wide_rd_addr <= 9'($urandom % 16 + 16);
      narrow_wr_en <= ($urandom % 4) == 0;
      narrow_wr_addr <= 10'($urandom % 16);
      narrow_wr_data <= 8'($urandom);
      narrow_rd_en <= ($urandom % 3) == 0;
      narrow_rd_addr <= 10'($urandom % 16 + 16);
      gate_enable <= ($urandom % 5) == 0;
      if (mode == 2) begin
        test_enable <= ($urandom % 2) == 0;
      end
    end
  endtask

  // a write then a read of one word through each gated port, in the functional mode
  task automatic write_read(input int word);
    logic [31:0] wide_value;
    logic [7:0]  narrow_value;
    wide_value = $urandom;
    narrow_value = 8'($urandom);
    @(posedge clk) #1;
    wide_wr_en <= 1'b1;
    wide_wr_addr <= 9'(word);
    wide_wr_data <= wide_value;
    wide_rd_en <= 1'b0;
    narrow_wr_en <= 1'b1;
    narrow_wr_addr <= 10'(word);
    narrow_wr_data <= narrow_value;
    narrow_rd_en <= 1'b0;
    @(posedge clk) #1;
    wide_wr_en <= 1'b0;
    narrow_wr_en <= 1'b0;
    // idle cycles between, with the ports' clocks stopped
    repeat (3) @(posedge clk) #1;
    wide_rd_en <= 1'b1;
    wide_rd_addr <= 9'(word);
    narrow_rd_en <= 1'b1;
    narrow_rd_addr <= 10'(word);
    @(posedge clk) #1;
    wide_rd_en <= 1'b0;
    narrow_rd_en <= 1'b0;
    repeat (2) @(posedge clk) #1;
    if (wide_rd_data !== wide_value || narrow_rd_data !== narrow_value) begin
      $display("GATING BENCH ERROR word %0d read %h %h, wrote %h %h", word, wide_rd_data, narrow_rd_data,
        wide_value, narrow_value);
      errors++;
    end
  endtask

  initial begin
    repeat (2) @(posedge clk) #1;
    test_enable <= 1'b0;
    random_cycles(400, 0);
    for (int word = 100; word < 108; word++) begin
      write_read(word);
    end
    @(posedge clk) #1;
    test_enable <= 1'b1;
    random_cycles(400, 1);
    random_cycles(400, 2);
    @(posedge clk) #1;
    test_enable <= 1'b0;
    random_cycles(50, 0);
    @(negedge clk);
    if (errors == 0) begin
      $display("GATING BENCH DONE");
    end
    $finish;
  end
endmodule
