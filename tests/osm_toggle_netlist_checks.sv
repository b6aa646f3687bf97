// Lane event toggle checks on the netlist

// Count the clock edges out of reset at which a scan flop takes its scan input
module osm_toggle_scan_off (
  input logic            clk,
  input logic            event_rst_n,
  input logic            scan_enable,
  input logic [8*16-1:0] what
);
  longint unsigned cycles = 0;
  longint unsigned enabled = 0;

  always @(posedge clk) begin
    if (event_rst_n === 1'b1) begin
      cycles = cycles + 1;
      if (scan_enable !== 1'b0) begin
        enabled = enabled + 1;
        if (enabled <= 5) begin
          $display("TOGGLE SCAN ENABLED %m %0s at %0.1f ns: SCE is %b", what, $realtime, scan_enable);
        end
      end
    end
  end

  final begin
    $display("TOGGLE SCAN %m %0s cycles %0d enabled %0d", what, cycles, enabled);
    if (enabled != 0) begin
      $error("%0s: scan enable not 0 at %0d clock edges", what, enabled);
    end
  end
endmodule

// idle_toggle flop of the flat netlist
bind osm_top osm_toggle_level u_check_idle_netlist (
  .clk(\u_lane.idle_toggle$_DFFE_PN0P_ .CLK),
  .event_rst_n(\u_lane.idle_toggle$_DFFE_PN0P_ .RESET_B),
  .toggle(\u_lane.idle_toggle$_DFFE_PN0P_ .Q),
  .what("idle_toggle")
);
bind osm_top osm_toggle_scan_off u_scan_idle_netlist (
  .clk(\u_lane.idle_toggle$_DFFE_PN0P_ .CLK),
  .event_rst_n(\u_lane.idle_toggle$_DFFE_PN0P_ .RESET_B),
  .scan_enable(\u_lane.idle_toggle$_DFFE_PN0P_ .SCE),
  .what("idle_toggle")
);

// error_toggle flop of the flat netlist
bind osm_top osm_toggle_level u_check_error_netlist (
  .clk(\u_lane.error_toggle$_DFFE_PN0P_ .CLK),
  .event_rst_n(\u_lane.error_toggle$_DFFE_PN0P_ .RESET_B),
  .toggle(\u_lane.error_toggle$_DFFE_PN0P_ .Q),
  .what("error_toggle")
);
bind osm_top osm_toggle_scan_off u_scan_error_netlist (
  .clk(\u_lane.error_toggle$_DFFE_PN0P_ .CLK),
  .event_rst_n(\u_lane.error_toggle$_DFFE_PN0P_ .RESET_B),
  .scan_enable(\u_lane.error_toggle$_DFFE_PN0P_ .SCE),
  .what("error_toggle")
);
