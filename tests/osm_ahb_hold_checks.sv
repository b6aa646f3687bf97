// AHB request hold checks

module osm_ahb_hold_fields #(
  parameter logic [3:0] ENGINE_IDLE = 4'd0
) (
  input logic        hclk,
  input logic        core_clk,
  input logic        fab_rst_n,
  input logic        bus_req,
  input logic        bus_write,
  input logic [11:2] bus_addr,
  input logic [31:0] bus_wdata,
  input logic [3:0]  engine_state,
  input logic        req_sync,
  input logic        fab_ok,
  input logic        core_ready
);
  logic            armed = 1'b0;
  logic            raised = 1'b0;
  logic            raised_open = 1'b0;
  logic            raised_write;
  logic [11:2]     raised_addr;
  logic [31:0]     raised_wdata;
  longint unsigned requests = 0;
  longint unsigned copies = 0;
  longint unsigned mismatches = 0;
  longint unsigned resets = 0;
  longint unsigned resets_in_request = 0;
  longint unsigned changes_in_reset = 0;

  // Judge nothing until the fabric reset has acted once, because the fields
  // start from any value and have no reset.
  always @(posedge fab_rst_n) begin
    armed <= 1'b1;
  end

  // Take the fields of each request half an hclk cycle after the slave raises it
  always @(negedge hclk) begin
    if (bus_req === 1'b1 && !raised_open) begin
      raised = 1'b1;
      raised_write = bus_write;
      raised_addr = bus_addr;
      raised_wdata = bus_wdata;
      requests = requests + 1;
    end
    raised_open = bus_req === 1'b1;
  end

  // Compare each copy of the engine with the request that the slave raised
  always @(posedge core_clk) begin
    if (armed && engine_state == ENGINE_IDLE && req_sync === 1'b1 && fab_ok === 1'b1 && core_ready === 1'b1) begin
      copies = copies + 1;
      if (!raised || bus_write !== raised_write || bus_addr !== raised_addr || bus_wdata !== raised_wdata) begin
        mismatches = mismatches + 1;
        if (mismatches <= 5) begin
          $display("AHB HOLD MISMATCH at %0.1f ns: the engine copies write %0d address %h data %h, the slave raised write %0d address %h data %h",
            $realtime, bus_write, bus_addr, bus_wdata, raised_write, raised_addr, raised_wdata);
        end
      end
    end
  end

  // Count the fabric resets, and those that abandon a raised request
  always @(negedge fab_rst_n) begin
    if (armed) begin
      resets = resets + 1;
      if (raised_open) begin
        resets_in_request = resets_in_request + 1;
      end
    end
  end

  // The fields must keep their value while the slave is in reset
  always @(bus_write or bus_addr or bus_wdata) begin
    if (armed && fab_rst_n !== 1'b1) begin
      changes_in_reset = changes_in_reset + 1;
      if (changes_in_reset <= 5) begin
        $display("AHB HOLD CHANGE IN RESET at %0.1f ns: write %0d address %h data %h while the slave is in reset",
          $realtime, bus_write, bus_addr, bus_wdata);
      end
    end
  end

  final begin
    $display("AHB HOLD %m requests %0d copies %0d mismatches %0d resets %0d resets_in_request %0d changes_in_reset %0d",
      requests, copies, mismatches, resets, resets_in_request, changes_in_reset);
  end
endmodule

// The engine's IDLE is the first value of its state type
bind osm_top osm_ahb_hold_fields #(.ENGINE_IDLE(4'd0)) u_ahb_hold (
  .hclk         (hclk),
  .core_clk     (core_clk),
  .fab_rst_n    (u_ahb.rst_n),
  .bus_req      (u_ahb.bus_req),
  .bus_write    (u_ahb.write_q),
  .bus_addr     (u_ahb.addr_q[11:2]),
  .bus_wdata    (u_ahb.bus_wdata),
  .engine_state (u_regs.state),
  .req_sync     (u_regs.req_sync),
  .fab_ok       (u_regs.fab_ok),
  .core_ready   (u_regs.core_ready)
);
