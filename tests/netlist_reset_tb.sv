// Netlist reset bench
`timescale 1ns/1ps

module netlist_reset_tb;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        cli_valid = 1'b0;
  wire         cli_ready;
  logic [31:0] cli_data = '0;
  // cli_flow width of the configuration
`ifdef OSM_NUM_FLOWS
  localparam int FW = $clog2(`OSM_NUM_FLOWS);
`else
  localparam int FW = 5;
`endif
  logic [FW-1:0] cli_flow = '0;
  logic        cli_last = 1'b0;
  wire         cli_credit;
  wire  [FW-1:0] cli_credit_flow;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  wire  [31:0] tx_data;
  wire  [3:0]  tx_fclk;
  wire  [3:0]  tx_ctl;
  logic        lclk = 1'b0;
  logic        lrst_n = 1'b0;
  logic        fr_slot = 1'b0;
  logic        fr_period = 1'b0;

  osm_top dut (.*);

  // Clocks
  always #6.0 core_clk = ~core_clk;
  always #6.4 lclk = ~lclk;
  always #10.0 hclk = ~hclk;

  // Slot strobes every 48 lclk cycles, a period start every fourth slot
  int line_cycle = 0;
  always @(posedge lclk) begin
    line_cycle <= line_cycle + 1;
    fr_slot <= (line_cycle % 48) == 47;
    fr_period <= (line_cycle % 192) == 191;
  end

  // Outputs under test, each with the cycles sampled and the cycles found unknown
  localparam int OUTPUTS = 8;
  string names [OUTPUTS] = '{"cli_ready", "cli_credit", "cli_credit_flow", "hreadyout", "hresp",
                             "tx_ctl", "tx_data", "scan_out"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  int active [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit checking = 1'b0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_bits[index] = '0;
    end
  end

  logic [31:0] unknown_bits [OUTPUTS];

  function automatic logic [31:0] value_of(int index);
    case (index)
      0: return 32'(cli_ready);
      1: return 32'(cli_credit);
      2: return 32'(cli_credit_flow);
      3: return 32'(hreadyout);
      4: return 32'(hresp);
      5: return 32'(tx_ctl);
      6: return tx_data;
      default: return 32'(scan_out);
    endcase
  endfunction

  // Mark the bits that are X or Z
  function automatic logic [31:0] x_bits(logic [31:0] value);
    logic [31:0] bits;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      bits[bit_index] = $isunknown(value[bit_index]);
    end
    return bits;
  endfunction

  // Sample every output between edges of all clocks, on a 2 ns grid
  always #2.0 begin
    if (checking) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        logic [31:0] bits;
        bits = x_bits(value_of(index));
        samples[index]++;
        unknown_bits[index] |= bits;
        if ((value_of(index) & ~bits) != 0) begin
          active[index]++;
        end
        if (bits != 0) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
  end

  int core_cycles = 2500;
  int failed = 0;

  initial begin
    if ($value$plusargs("core_cycles=%d", core_cycles)) begin
      $display("netlist reset: %0d core cycles after release", core_cycles);
    end

    // Assert every reset from the start, with every flop unknown
    $display("netlist reset: resets asserted at 0 ns");
    #60;
    checking = 1'b1;
    $display("netlist reset: checking outputs from %0.1f ns", $realtime);
    #240;

    // Release the resets apart, as independent sources would
    hresetn = 1'b1;
    #37;
    lrst_n = 1'b1;
    #53;
    core_rst_n = 1'b1;
    $display("netlist reset: resets released by %0.1f ns", $realtime);

    // Run past the core's initialization
    repeat (core_cycles) @(posedge core_clk);
    checking = 1'b0;

    // Report each output
    $display("netlist reset: outputs sampled every 2 ns from 60 ns to %0.1f ns", $realtime);
    $display("output             samples  unknown  nonzero   first_x_ns    x_bits");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $display("%15s %10d %8s %8s %12s  %8s  FAIL, never sampled", names[index], 0, "-", "-", "-", "-");
        failed++;
      end else if (unknown[index] != 0) begin
        $display("%15s %10d %8d %8d %12.1f  %8h  FAIL", names[index], samples[index], unknown[index],
                 active[index], first_unknown[index], unknown_bits[index]);
        failed++;
      end else begin
        $display("%15s %10d %8d %8d %12s  %8h  pass", names[index], samples[index], 0, active[index], "-",
                 32'h0);
      end
    end
    if (failed != 0) begin
      $error("netlist reset: %0d of %0d outputs unknown after reset", failed, OUTPUTS);
    end else begin
      $display("netlist reset: PASS, no control output unknown after reset");
    end
    $finish;
  end

endmodule
