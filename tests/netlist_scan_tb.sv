// Netlist scan shift bench
`timescale 1ns/1ps

module netlist_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;

  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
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
  logic        core_rst_n = 1'b1;
  wire  [31:0] tx_data;
  wire  [3:0]  tx_fclk;
  wire  [3:0]  tx_ctl;
  logic        lclk = 1'b0;
  logic        lrst_n = 1'b1;
  logic        fr_slot = 1'b0;
  logic        fr_period = 1'b0;

  osm_top dut (.*);

  int lengths [CHAINS];
  string clocks [CHAINS];
  bit pattern [CHAINS][2 * MAX_LENGTH + 64];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Read the chain lengths that scan stitching wrote
  task automatic read_chains(string file_name);
    int file;
    string line;
    string word;
    string clock_name;
    int chain;
    int length;
    int found = 0;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "netlist scan: can't open %s", file_name);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %d %s %d", word, chain, clock_name, length) == 4 && word == "chain") begin
        if (chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH) begin
          $fatal(1, "netlist scan: bad line in %s: %s", file_name, line);
        end
        lengths[chain] = length;
        clocks[chain] = clock_name;
        found++;
      end else if (line != "\n") begin
        $fatal(1, "netlist scan: unparsed line in %s: %s", file_name, line);
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "netlist scan: %s lists %0d chains, expected %0d", file_name, found, CHAINS);
    end
  endtask

  // SRAM monitors, one bound into each macro, report here at the end of the shift
  bit   shifting = 1'b0;
  event report_srams;
  int   sram_macros = 0;
  int   sram_edges = 0;
  int   sram_selects = 0;
  bit   sram_failed = 1'b0;

  int longest = 0;
  int cycles;
  int failed = 0;
  logic [15:0] lfsr = 16'hACE1;
  string chain_file = "build/flow/scan_chains.txt";

  initial begin
    void'($value$plusargs("chains=%s", chain_file));
    read_chains(chain_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("netlist scan: chain %0d on %s, %0d flops", chain, clocks[chain], lengths[chain]);
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end

    // Draw a pseudo-random pattern for each chain, long enough to fill the longest chain twice
    cycles = 2 * longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < cycles; index++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern[chain][index] = lfsr[0];
      end
    end
    $display("netlist scan: shifting %0d cycles at 50 ns, test_mode and scan_en at 1", cycles);
    shifting = 1'b1;

    // Drive each bit on the falling edge and read scan_out just before the rising edge, so
    // that after rising edge e the last flop of a chain of length L holds bit e - L + 1
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      #25;
      core_clk = 1'b1;
      lclk = 1'b1;
      hclk = 1'b1;
      #24;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = edge_index - lengths[chain] + 1;
        if (source >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][source]) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = edge_index;
            end
            mismatches[chain]++;
          end
        end
      end
      #1;
      core_clk = 1'b0;
      lclk = 1'b0;
      hclk = 1'b0;
    end

    // Report the SRAM clock edges and selects seen while shifting
    shifting = 1'b0;
    $display("sram   port  rising_edges  select_cycles  macro");
    -> report_srams;
    #1;
    if (sram_macros != 9) begin
      $error("netlist scan: %0d SRAM macros reported, expected 9", sram_macros);
      sram_failed = 1'b1;
    end
    if (sram_edges != 0 || sram_selects != 0) begin
      $error("netlist scan: %0d SRAM clock edges and %0d cycles with a chip select active while shifting, expected none",
             sram_edges, sram_selects);
      sram_failed = 1'b1;
    end else begin
      $display("netlist scan: no SRAM clock edge and no chip select in %0d shift cycles at %0d macros", cycles,
               sram_macros);
    end

    // Report each chain
    $display("chain  clock      flops  checked  mismatches  first_at");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < lengths[chain] || mismatches[chain] != 0) begin
        $display("%5d  %8s %7d %8d %11d %9d  FAIL", chain, clocks[chain], lengths[chain], checked[chain],
                 mismatches[chain], first_mismatch[chain]);
        failed++;
      end else begin
        $display("%5d  %8s %7d %8d %11d %9s  pass", chain, clocks[chain], lengths[chain], checked[chain], 0, "-");
      end
    end
    if (failed != 0 || sram_failed) begin
      $error("netlist scan: %0d of %0d chains failed%0s", failed, CHAINS, sram_failed ? ", and the SRAMs were not quiet" : "");
    end else begin
      $display("netlist scan: PASS, every chain shifts its full length and the SRAMs stay quiet");
    end
    $finish;
  end

endmodule

// SRAM monitor: rising edges at both clock pins and cycles with a chip select active (low, or
// unknown) at the tester's core_clk edge, while the bench shifts
module netlist_scan_sram_monitor (
  input wire clk0,
  input wire csb0,
  input wire clk1,
  input wire csb1
);

  int clk0_edges = 0;
  int clk1_edges = 0;
  int csb0_cycles = 0;
  int csb1_cycles = 0;

  always @(posedge clk0) begin
    if (netlist_scan_tb.shifting) begin
      clk0_edges++;
    end
  end

  always @(posedge clk1) begin
    if (netlist_scan_tb.shifting) begin
      clk1_edges++;
    end
  end

  always @(posedge netlist_scan_tb.core_clk) begin
    if (netlist_scan_tb.shifting) begin
      csb0_cycles += int'(csb0 !== 1'b1);
      csb1_cycles += int'(csb1 !== 1'b1);
    end
  end

  // Print both ports and add them to the bench's totals
  always @(netlist_scan_tb.report_srams) begin
    $display("sram  port0 %13d %14d  %m", clk0_edges, csb0_cycles);
    $display("sram  port1 %13d %14d  %m", clk1_edges, csb1_cycles);
    netlist_scan_tb.sram_macros++;
    netlist_scan_tb.sram_edges += clk0_edges + clk1_edges;
    netlist_scan_tb.sram_selects += csb0_cycles + csb1_cycles;
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 netlist_scan_sram_monitor u_scan_monitor (
  .clk0(clk0), .csb0(csb0), .clk1(clk1), .csb1(csb1)
);

bind sky130_sram_1kbyte_1rw1r_8x1024_8 netlist_scan_sram_monitor u_scan_monitor (
  .clk0(clk0), .csb0(csb0), .clk1(clk1), .csb1(csb1)
);
