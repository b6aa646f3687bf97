// Clock gating checks, bound into the RTL beside a bench.
//
// For each SRAM port, the pulses at the macro's clock pin are compared in every
// clock cycle with the port's select and the test enable, as the gate's latch
// sees them before the cycle's rising edge: one pulse where the select is high
// and the test enable low, none elsewhere, and no select while the test enable
// is high. For each clock gate, the pulses at its output are compared in the
// same way with its own enable and test enable: one pulse where either is high.
// Each checker prints one GATING line at the end of the run with its counts; a
// mismatch also prints GATING MISMATCH with the time.

module osm_gating_pulses #(
  parameter bit CLOSED_IN_TEST = 1'b0
) (
  input logic clk,
  input logic gated_clk,
  input logic select,
  input logic test_enable,
  input logic [8*16-1:0] what
);
  int unsigned     pulses = 0;
  logic            expected = 1'b0;
  logic            expected_test = 1'b0;
  logic            armed = 1'b0;
  longint unsigned cycles = 0;
  longint unsigned passed = 0;
  longint unsigned tested = 0;
  longint unsigned test_pulses = 0;
  longint unsigned mismatches = 0;
  logic            selected_in_test = 1'b0;

  always @(posedge gated_clk) begin
    pulses = pulses + 1;
  end

  // Judge each cycle at the falling edge: the rising edge between two falling
  // edges passes a pulse when the select or the test enable was high in the low
  // phase before it, where the gate's latch is open. Registers change them only
  // after a rising edge, so the value at the falling edge is the one that the
  // next rising edge sees. An SRAM port (CLOSED_IN_TEST) passes no pulse while
  // the test enable is high, and its select must then be inactive.
  always @(negedge clk) begin
    if (armed) begin
      cycles <= cycles + 1;
      passed <= passed + longint'(pulses != 0);
      tested <= tested + longint'(expected_test);
      test_pulses <= test_pulses + longint'(expected_test && pulses != 0);
      if (pulses != (expected ? 1 : 0) || selected_in_test) begin
        mismatches <= mismatches + 1;
        if (mismatches < 5) begin
          $display("GATING MISMATCH %m %0s at %0t: %0d pulses, expected %0d%0s", what, $time, pulses,
            expected ? 1 : 0, selected_in_test ? ", select active with the test enable high" : "");
        end
      end
    end
    pulses = 0;
    if (CLOSED_IN_TEST) begin
      expected = select === 1'b1 && test_enable !== 1'b1;
      selected_in_test = select === 1'b1 && test_enable === 1'b1;
    end else begin
      expected = select === 1'b1 || test_enable === 1'b1;
      selected_in_test = 1'b0;
    end
    expected_test = test_enable === 1'b1;
    armed = 1'b1;
  end

  final begin
    $display("GATING %m %0s cycles %0d pulses %0d test_enable %0d test_pulses %0d mismatches %0d", what, cycles,
      passed, tested, test_pulses, mismatches);
  end
endmodule

// Register groups against a reference of their enables, written here from the
// specification's section on power, so that a change of the RTL's enable shows
// as a mismatch: the pacer's three groups, and each flow's credit state.
module osm_gating_pacer_check (
  input logic clk,
  input logic acc_clk,
  input logic count_clk,
  input logic stage_clk,
  input logic boundary,
  input logic add_state,
  input logic grant,
  input logic advance,
  input logic cnt_wr_en,
  input logic test_enable
);
  osm_gating_pulses u_acc (
    .clk(clk), .gated_clk(acc_clk), .select(boundary || add_state || grant), .test_enable(test_enable),
    .what("pacer_acc")
  );
  osm_gating_pulses u_count (
    .clk(clk), .gated_clk(count_clk), .select(advance), .test_enable(test_enable), .what("pacer_count")
  );
  osm_gating_pulses u_stage (
    .clk(clk), .gated_clk(stage_clk), .select(cnt_wr_en), .test_enable(test_enable), .what("pacer_stage")
  );
endmodule

module osm_gating_flow_check #(
  parameter int FLOWS = 32
) (
  input logic             clk,
  input logic [FLOWS-1:0] flow_clk,
  input logic [FLOWS-1:0] flush_apply,
  input logic [FLOWS-1:0] issue_hit,
  input logic [FLOWS-1:0] reserve_hit,
  input logic [FLOWS-1:0] unreserve_hit,
  input logic [FLOWS-1:0] discard_hit,
  input logic [FLOWS-1:0] release_hit,
  input logic             test_enable
);
  logic [FLOWS-1:0] events;

  assign events = flush_apply | issue_hit | reserve_hit | unreserve_hit | discard_hit | release_hit;

  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    osm_gating_pulses u_flow (
      .clk(clk), .gated_clk(flow_clk[f]), .select(events[f]), .test_enable(test_enable), .what("credit_flow")
    );
  end
endmodule

// Each flow's gated clock, gathered from the credit state's generate blocks
// by name, so that the check follows NUM_FLOWS.
module osm_gating_flow_clocks #(
  parameter int FLOWS = 32
) (
  output logic [FLOWS-1:0] clocks
);
  for (genvar f = 0; f < FLOWS; f++) begin : g_clock
    assign clocks[f] = g_flow[f].flow_clk;
  end
endmodule

// macro pins against the port selects, closed while the test enable is high
bind osm_sram_32x512 osm_gating_pulses #(.CLOSED_IN_TEST(1'b1)) u_check_port0 (
  .clk(clk), .gated_clk(u_macro.clk0), .select(!u_macro.csb0), .test_enable(test_enable), .what("sram_port0")
);
bind osm_sram_32x512 osm_gating_pulses #(.CLOSED_IN_TEST(1'b1)) u_check_port1 (
  .clk(clk), .gated_clk(u_macro.clk1), .select(!u_macro.csb1), .test_enable(test_enable), .what("sram_port1")
);
bind osm_sram_8x1024 osm_gating_pulses #(.CLOSED_IN_TEST(1'b1)) u_check_port0 (
  .clk(clk), .gated_clk(u_macro.clk0), .select(!u_macro.csb0), .test_enable(test_enable), .what("sram_port0")
);
bind osm_sram_8x1024 osm_gating_pulses #(.CLOSED_IN_TEST(1'b1)) u_check_port1 (
  .clk(clk), .gated_clk(u_macro.clk1), .select(!u_macro.csb1), .test_enable(test_enable), .what("sram_port1")
);

// every gate against its own enable
bind osm_clock_gate osm_gating_pulses u_check_gate (
  .clk(clk), .gated_clk(gated_clk), .select(enable), .test_enable(test_enable), .what("gate")
);

// the pacer's groups and each flow's credit state against the reference enables
bind osm_pacer osm_gating_pacer_check u_check_groups (
  .clk(clk), .acc_clk(acc_clk), .count_clk(count_clk), .stage_clk(stage_clk), .boundary(boundary),
  .add_state(state == ST_ADD), .grant(grant), .advance(advance), .cnt_wr_en(cnt_wr_en), .test_enable(test_enable)
);
bind osm_credit_state osm_gating_flow_clocks #(.FLOWS(NUM_FLOWS)) u_flow_clocks (.clocks());
bind osm_credit_state osm_gating_flow_check #(.FLOWS(NUM_FLOWS)) u_check_flows (
  .clk(clk), .flow_clk(u_flow_clocks.clocks),
  .flush_apply(flush_apply), .issue_hit(issue_hit), .reserve_hit(reserve_hit), .unreserve_hit(unreserve_hit),
  .discard_hit(discard_hit), .release_hit(release_hit), .test_enable(test_enable)
);
