// Enable activity of the SRAM ports and of the register groups that are
// candidates for clock gating. Bound into the RTL beside the bench, it counts
// in each core clock cycle out of reset how often each port is selected and
// each group's enable is high, and prints one ACTIVITY line per count at the
// end of the run. It reads only signals that release 1.1 has too, so the same
// file measures the design before and after gating.

module osm_activity_sram (
  input logic clk,
  input logic wr_en,
  input logic rd_en
);
  longint unsigned cycles = 0;
  longint unsigned writes = 0;
  longint unsigned reads = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    writes <= writes + longint'(wr_en);
    reads <= reads + longint'(rd_en);
  end

  final begin
    $display("ACTIVITY %m port0_write %0d %0d", writes, cycles);
    $display("ACTIVITY %m port1_read %0d %0d", reads, cycles);
  end
endmodule

module osm_activity_pacer
  import osm_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic boundary,
  input logic add_state,
  input logic grant,
  input logic advance,
  input logic cnt_wr_en,
  input logic tree_busy
);
  longint unsigned cycles = 0;
  longint unsigned acc = 0;
  longint unsigned count = 0;
  longint unsigned stage = 0;
  longint unsigned tree = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      acc <= acc + longint'(boundary || add_state || grant);
      count <= count + longint'(advance);
      stage <= stage + longint'(cnt_wr_en);
      tree <= tree + longint'(tree_busy);
    end
  end

  final begin
    $display("ACTIVITY %m acc %0d %0d", acc, cycles);
    $display("ACTIVITY %m count_now_next %0d %0d", count, cycles);
    $display("ACTIVITY %m count_stage %0d %0d", stage, cycles);
    $display("ACTIVITY %m tree_state %0d %0d", tree, cycles);
  end
endmodule

module osm_activity_credit
  import osm_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic [NUM_FLOWS-1:0] flush_apply,
  input logic [NUM_FLOWS-1:0] issue_hit,
  input logic [NUM_FLOWS-1:0] reserve_hit,
  input logic [NUM_FLOWS-1:0] unreserve_hit,
  input logic [NUM_FLOWS-1:0] discard_hit,
  input logic [NUM_FLOWS-1:0] release_hit
);
  longint unsigned cycles = 0;
  longint unsigned flow_cycles = 0;
  longint unsigned any = 0;
  logic [NUM_FLOWS-1:0] hit;

  assign hit = flush_apply | issue_hit | reserve_hit | unreserve_hit | discard_hit | release_hit;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      flow_cycles <= flow_cycles + longint'($countones(hit));
      any <= any + longint'(|hit);
    end
  end

  final begin
    $display("ACTIVITY %m per_flow %0d %0d", flow_cycles, cycles * NUM_FLOWS);
    $display("ACTIVITY %m any_flow %0d %0d", any, cycles);
  end
endmodule

module osm_activity_counters #(
  parameter int N = 10,
  parameter int PW = 13
) (
  input logic          clk,
  input logic          rst_n,
  input logic          clear,
  input logic [3:0]    index,
  input logic [PW-1:0] step [N]
);
  longint unsigned cycles = 0;
  longint unsigned active [N];

  initial begin
    for (int i = 0; i < N; i++) begin
      active[i] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      for (int i = 0; i < N; i++) begin
        active[i] <= active[i] + longint'((clear && index == 4'(i)) || step[i] != '0);
      end
    end
  end

  final begin
    for (int i = 0; i < N; i++) begin
      $display("ACTIVITY %m counter%0d %0d %0d", i, active[i], cycles);
    end
  end
endmodule

bind osm_sram_32x512 osm_activity_sram u_activity (.clk(clk), .wr_en(wr_en), .rd_en(rd_en));
bind osm_sram_8x1024 osm_activity_sram u_activity (.clk(clk), .wr_en(wr_en), .rd_en(rd_en));
bind osm_pacer osm_activity_pacer u_activity (
  .clk(clk), .rst_n(rst_n), .boundary(boundary), .add_state(state == ST_ADD), .grant(grant),
  .advance(advance), .cnt_wr_en(cnt_wr_en), .tree_busy(state == ST_TREE)
);
bind osm_credit_state osm_activity_credit u_activity (
  .clk(clk), .rst_n(rst_n), .flush_apply(flush_apply), .issue_hit(issue_hit), .reserve_hit(reserve_hit),
  .unreserve_hit(unreserve_hit), .discard_hit(discard_hit), .release_hit(release_hit)
);
bind osm_regs_counters osm_activity_counters #(.N(NUM_COUNTERS), .PW(PW)) u_activity (
  .clk(clk), .rst_n(rst_n), .clear(clear), .index(index), .step(step)
);
