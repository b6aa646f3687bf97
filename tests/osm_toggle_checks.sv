// Lane event toggle checks

module osm_toggle_level (
  input logic           clk,
  input logic           event_rst_n,
  input logic           toggle,
  input logic [8*16-1:0] what
);
  logic            level;
  bit              started = 1'b0;
  int unsigned     length = 0;
  longint unsigned cycles = 0;
  longint unsigned changes = 0;
  longint unsigned violations = 0;

  // The value read at a rising edge is the level of the cycle that the edge
  // ends, because the design's flops update after this block has read it.
  always @(posedge clk or negedge event_rst_n) begin
    if (event_rst_n !== 1'b1) begin
      // forget the level, since a level ended by reset is no violation
      started = 1'b0;
      length = 0;
    end else if (!started) begin
      started = 1'b1;
      level = toggle;
      length = 1;
      cycles = cycles + 1;
    end else begin
      cycles = cycles + 1;
      if (toggle === level) begin
        length = length + 1;
      end else begin
        changes = changes + 1;
        if (length < 2) begin
          violations = violations + 1;
          $display("TOGGLE VIOLATION %m %0s at %0.1f ns: level %b lasted %0d lclk cycle, then %b", what, $realtime, level,
            length, toggle);
        end
        level = toggle;
        length = 1;
      end
    end
  end

  final begin
    $display("TOGGLE %m %0s cycles %0d changes %0d violations %0d", what, cycles, changes, violations);
    if (violations != 0) begin
      $error("%0s: %0d levels shorter than two lclk cycles", what, violations);
    end
  end
endmodule

// both event toggles of each lane transmitter
bind osm_lane_tx osm_toggle_level u_check_idle (
  .clk(clk), .event_rst_n(event_rst_n), .toggle(idle_toggle), .what("idle_toggle")
);
bind osm_lane_tx osm_toggle_level u_check_error (
  .clk(clk), .event_rst_n(event_rst_n), .toggle(error_toggle), .what("error_toggle")
);
