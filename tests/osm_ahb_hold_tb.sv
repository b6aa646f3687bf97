// AHB request hold bench
`timescale 1ns / 1ps

module osm_ahb_hold_tb;
  import osm_pkg::*;

  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PERIOD = 12'h00C;
  localparam logic [11:0] FLOW_BASE = 12'h800;
  localparam int          FLOW = 27;
  localparam logic [31:0] LIMITS_VALUE = 32'h0004_0001;
  localparam logic [31:0] SHAPE_VALUE = 32'h7B42_0008;
  localparam logic [31:0] PERIOD_VALUE = 32'd100;
  localparam int          PHASES = 4;
  localparam int          WAIT_BOUND = 400;

  // Enable with quota 100, and with quota 50, so that each write changes CTRL
  localparam logic [31:0] CTRL_FIRST = 32'h0064_0001;
  localparam logic [31:0] CTRL_SECOND = 32'h0032_0001;

  // CTRL of these flows is what the write to flow 27 becomes when bits of its
  // address clear, so each holds a quota of its own
  localparam int NEIGHBOURS = 15;
  localparam int NEIGHBOUR_FLOWS [NEIGHBOURS] = '{0, 1, 2, 3, 8, 9, 10, 11, 16, 17, 18, 19, 24, 25, 26};

  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic          hclk = 1'b0;
  logic          hresetn;
  logic          hsel = 1'b0;
  logic [11:0]   haddr = '0;
  logic [1:0]    htrans = 2'b00;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = 3'd2;
  logic [31:0]   hwdata = '0;
  logic          hready;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;
  logic          cli_valid = 1'b0;
  logic          cli_ready;
  logic [31:0]   cli_data = '0;
  logic [FW-1:0] cli_flow = '0;
  logic          cli_last = 1'b0;
  logic          cli_credit;
  logic [FW-1:0] cli_credit_flow;
  logic          core_clk = 1'b0;
  logic          core_rst_n;
  logic [31:0]   tx_data;
  logic [3:0]    tx_fclk;
  logic [3:0]    tx_ctl;
  logic          lclk = 1'b0;
  logic          lrst_n;
  logic          fr_slot = 1'b0;
  logic          fr_period = 1'b0;

  int errors = 0;
  int trials = 0;
  int abandoned = 0;
  int taken = 0;

  osm_top dut (
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .cli_valid       (cli_valid),
    .cli_ready       (cli_ready),
    .cli_data        (cli_data),
    .cli_flow        (cli_flow),
    .cli_last        (cli_last),
    .cli_credit      (cli_credit),
    .cli_credit_flow (cli_credit_flow),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tx_data         (tx_data),
    .tx_fclk         (tx_fclk),
    .tx_ctl          (tx_ctl),
    .lclk            (lclk),
    .lrst_n          (lrst_n),
    .fr_slot         (fr_slot),
    .fr_period       (fr_period)
  );

  assign hready = hreadyout;

  // Assert every reset at time 0, so that the flops see its edge
  initial begin
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    lrst_n = 1'b0;
  end

  // Start the clocks at unrelated phases
  initial begin
    #0.37;
    forever #6.0 core_clk = !core_clk;
  end

  initial begin
    #1.13;
    forever #10.0 hclk = !hclk;
  end

  initial begin
    #2.9;
    forever #6.4 lclk = !lclk;
  end

  function automatic logic [11:0] ctrl_address(int flow);
    return FLOW_BASE + 12'(16 * flow);
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 20) begin
      $display("AHB HOLD BENCH ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // One transfer, sampled at the falling edges. A fabric reset during it
  // marks it abandoned.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit failed, output bit dropped);
    int waits;
    bit ready;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    dropped = 1'b0;
    failed = 1'b0;
    rdata = '0;
    waits = 0;
    forever begin
      @(negedge hclk);
      dropped = dropped || !hresetn;
      ready = hreadyout;
      failed = hresp;
      rdata = hrdata;
      @(posedge hclk);
      if (ready) begin
        break;
      end
      waits++;
      if (waits > WAIT_BOUND) begin
        error($sformatf("access to %h waited %0d cycles", address, waits));
        break;
      end
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit failed;
    bit dropped;
    access(1'b1, address, value, unused, failed, dropped);
    if (failed || dropped) begin
      error($sformatf("write of %h to %h failed", value, address));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bit failed;
    bit dropped;
    access(1'b0, address, 32'h0, value, failed, dropped);
    if (failed || dropped) begin
      error($sformatf("read of %h failed", address));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) begin
      error($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
    end
  endtask

  function automatic logic [31:0] neighbour_value(int flow);
    return {6'b0, 10'(10 + flow), 16'b0};
  endfunction

  // Every register that a write with cleared address or data bits could reach
  task automatic check_others(string what);
    expect_register(REG_PERIOD, PERIOD_VALUE, what);
    expect_register(ctrl_address(FLOW) + 12'h4, LIMITS_VALUE, what);
    expect_register(ctrl_address(FLOW) + 12'h8, SHAPE_VALUE, what);
    for (int i = 0; i < NEIGHBOURS; i++) begin
      if (NEIGHBOUR_FLOWS[i] < NUM_FLOWS) begin
        expect_register(ctrl_address(NEIGHBOUR_FLOWS[i]), neighbour_value(NEIGHBOUR_FLOWS[i]), what);
      end
    end
  endtask

  // Time a write of CTRL without a reset, from the edge that samples its address
  task automatic time_write(output int cycles);
    logic [31:0] unused;
    bit failed;
    bit dropped;
    real sampled;
    fork
      access(1'b1, ctrl_address(FLOW), CTRL_SECOND, unused, failed, dropped);
      begin
        repeat (2) @(posedge hclk);
        sampled = $realtime;
      end
    join
    cycles = int'(($realtime - sampled) / 20.0);
    if (failed || dropped) begin
      error("the CTRL write without a reset failed");
    end
  endtask

  // Drive hresetn low for 100 ns in hclk cycle cycle of a CTRL write (0 is the
  // cycle after the edge that samples its address), phase ns after its edge.
  // CTRL then reads its old or its written value, and no other register moves.
  task automatic reset_in_write(int cycle, real phase, inout logic [31:0] ctrl);
    logic [31:0] written;
    logic [31:0] unused;
    logic [31:0] data;
    bit failed;
    bit dropped;
    written = (ctrl == CTRL_FIRST) ? CTRL_SECOND : CTRL_FIRST;
    fork
      access(1'b1, ctrl_address(FLOW), written, unused, failed, dropped);
      begin
        repeat (cycle + 2) @(posedge hclk);
        #(phase);
        hresetn = 1'b0;
        #100.0;
        hresetn = 1'b1;
      end
    join

    // take the first address phase at the third edge after the release or later
    repeat (2) @(posedge hclk);
    trials++;
    read_register(ctrl_address(FLOW), data);
    if (!dropped) begin
      taken++;
      if (failed || data !== written) begin
        error($sformatf("reset in cycle %0d at %0.1f ns after the write ended: CTRL reads %h, the write of %h got %s",
          cycle, phase, data, written, failed ? "ERROR" : "OKAY"));
      end
    end else begin
      abandoned++;
      if (data !== ctrl && data !== written) begin
        error($sformatf("reset in cycle %0d at %0.1f ns abandoned the write of %h: CTRL reads %h, neither that nor the old %h",
          cycle, phase, written, data, ctrl));
      end
      check_others($sformatf("reset in cycle %0d at %0.1f ns", cycle, phase));
    end
    ctrl = data;
  endtask

  // Bring the design up and provision the registers that the checks read
  task automatic bring_up();
    logic [31:0] status;
    #200.0;
    hresetn = 1'b1;
    lrst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    status = '0;
    for (int i = 0; i < 60 && !status[0]; i++) begin
      #1000.0;
      read_register(REG_STATUS, status);
    end
    if (!status[0]) begin
      error("the core was not ready 60 us after its reset");
    end
    write_register(REG_STATUS, 32'h2);
    write_register(REG_PERIOD, PERIOD_VALUE);
    write_register(ctrl_address(FLOW) + 12'h4, LIMITS_VALUE);
    write_register(ctrl_address(FLOW) + 12'h8, SHAPE_VALUE);
    for (int i = 0; i < NEIGHBOURS; i++) begin
      if (NEIGHBOUR_FLOWS[i] < NUM_FLOWS) begin
        write_register(ctrl_address(NEIGHBOUR_FLOWS[i]), neighbour_value(NEIGHBOUR_FLOWS[i]));
      end
    end
    write_register(ctrl_address(FLOW), CTRL_FIRST);
    check_others("after provisioning");
    expect_register(ctrl_address(FLOW), CTRL_FIRST, "after provisioning");
  endtask

  initial begin
    logic [31:0] ctrl;
    int length;
    $display("AHB HOLD BENCH %0d flows, fabric reset in each hclk cycle of a CTRL write at %0d phases", NUM_FLOWS, PHASES);
    bring_up();
    time_write(length);
    ctrl = CTRL_SECOND;
    $display("AHB HOLD BENCH the CTRL write takes %0d hclk cycles after its address phase", length);

    // sweep the reset from the address phase to the cycle after the end
    for (int cycle = -1; cycle <= length + 1; cycle++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        reset_in_write(cycle, 1.3 + 20.0 * phase / PHASES, ctrl);
      end
      if (cycle % 8 == 0) begin
        $display("AHB HOLD BENCH at %0.1f ns: reset in cycle %0d done, %0d writes abandoned, %0d taken, %0d errors",
          $realtime, cycle, abandoned, taken, errors);
      end
    end
    check_others("at the end");
    $display("AHB HOLD BENCH DONE trials %0d abandoned %0d taken %0d errors %0d", trials, abandoned, taken, errors);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #20.0e6;
    error("the bench did not finish within 20 ms");
    $finish;
  end
endmodule
