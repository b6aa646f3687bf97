// Lane event toggle bench
`timescale 1ns / 1ps

module osm_toggle_tb;
  import osm_pkg::*;

  localparam real LINE_PERIOD = 12.8;
  localparam int  SLOT_SPACING = 48;
  localparam int  UNDERRUN_WORDS = 20;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               event_rst_n = 1'b0;
  logic               fr_slot = 1'b0;
  logic               fr_period = 1'b0;
  logic               fifo_rd_en;
  logic [FIFO_DW-1:0] fifo_rd_data = '0;
  logic               fifo_empty = 1'b1;
  logic [31:0]        tx_data;
  logic [3:0]         tx_ctl;
  logic               idle_toggle;
  logic               error_toggle;
  logic               late_toggle;
  logic [PW-1:0]      late_slots;
  int                 errors = 0;

  always #(LINE_PERIOD / 2.0) clk = !clk;

  osm_lane_tx u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .event_rst_n  (event_rst_n),
    .fr_slot      (fr_slot),
    .fr_period    (fr_period),
    .fifo_rd_en   (fifo_rd_en),
    .fifo_rd_data (fifo_rd_data),
    .fifo_empty   (fifo_empty),
    .tx_data      (tx_data),
    .tx_ctl       (tx_ctl),
    .idle_toggle  (idle_toggle),
    .error_toggle (error_toggle),
    .late_toggle  (late_toggle),
    .late_slots   (late_slots)
  );

  // FIFO read side, updated 1 ns after each edge
  logic [FIFO_DW-1:0] fifo_words [$];
  bit                 fifo_pop;

  always @(posedge clk) begin
    fifo_pop = fifo_rd_en === 1'b1;
    #1;
    if (fifo_pop && fifo_words.size() > 0) begin
      void'(fifo_words.pop_front());
    end
    fifo_empty = fifo_words.size() == 0;
    fifo_rd_data = fifo_empty ? '0 : fifo_words[0];
  end

  // An early strobe captured at edge k may change the toggle at edge k + 1,
  // and an underrun of word j of a slot captured at edge k at edge k + 2 + j.
  // The model places each event that the bench causes at that edge.
  longint edge_number = 0;
  longint last_accept = -1000;
  int     loaded_words = -1;
  int     events_at [longint];
  int     events_caused = 0;
  int     idle_expected = 0;
  int     waiting = 0;
  bit     changed_last = 1'b0;
  int     model_changes = 0;
  int     model_lost = 0;

  always @(posedge clk) begin
    edge_number++;

    // judge the strobe captured at this edge
    if (fr_slot === 1'b1 && rst_n === 1'b1) begin
      if (edge_number - last_accept >= SLOT_SPACING) begin
        last_accept = edge_number;
        if (loaded_words < 0) begin
          idle_expected += event_rst_n === 1'b1;
        end else if (loaded_words < CONTAINER_WORDS - 1) begin
          events_at[edge_number + loaded_words + 3] += 1;
        end
        loaded_words = -1;
      end else begin
        events_at[edge_number + 1] += 1;
      end
    end

    // A change needs an edge after one without a change. One event may wait
    // for it, and the others that meet a waiting one are lost.
    if (event_rst_n !== 1'b1) begin
      waiting = 0;
      changed_last = 1'b0;
    end else begin
      if (events_at.exists(edge_number)) begin
        waiting += events_at[edge_number];
        events_caused += events_at[edge_number];
      end
      if (!changed_last && waiting > 0) begin
        model_changes++;
        waiting--;
        changed_last = 1'b1;
      end else begin
        changed_last = 1'b0;
      end
      if (waiting > 1) begin
        model_lost += waiting - 1;
        waiting = 1;
      end
    end
    if (events_at.exists(edge_number)) begin
      events_at.delete(edge_number);
    end
  end

  // count the changes at the ports, but not those made by a reset
  int idle_changes = 0;
  int error_changes = 0;

  always @(idle_toggle) begin
    if (event_rst_n === 1'b1 && !$isunknown(idle_toggle)) begin
      idle_changes++;
    end
  end

  always @(error_toggle) begin
    if (event_rst_n === 1'b1 && !$isunknown(error_toggle)) begin
      error_changes++;
    end
  end

  // wait for edges, then step 1 ns past the last one
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic strobe(input int width);
    fr_slot = 1'b1;
    cycles(width);
    fr_slot = 1'b0;
  endtask

  // a container of a start word and some middle words, so that the FIFO runs dry after them
  task automatic load_container(input int words);
    fifo_words.push_back({1'b1, 32'h0100_0000});
    for (int i = 1; i <= words; i++) begin
      fifo_words.push_back({1'b0, 32'(i)});
    end
    loaded_words = words;
  endtask

  // let the waiting events drain and the next strobe be accepted
  task automatic settle();
    cycles(SLOT_SPACING + 12);
  endtask

  // compare the changes of one case with the model
  int case_events;
  int case_changes;
  int case_expected;
  int case_lost;

  task automatic case_start();
    case_events = events_caused;
    case_changes = error_changes;
    case_expected = model_changes;
    case_lost = model_lost;
  endtask

  task automatic case_end(input string name);
    int events;
    int changes;
    int expected;
    events = events_caused - case_events;
    changes = error_changes - case_changes;
    expected = model_changes - case_expected;
    $display("TOGGLE CASE %0s: events %0d, error_toggle changes %0d, expected %0d (%0d lost by the rule)", name, events,
      changes, expected, model_lost - case_lost);
    if (changes != expected) begin
      $display("TOGGLE BENCH ERROR %0s at %0.1f ns: %0d changes, expected %0d", name, $realtime, changes, expected);
      errors++;
    end
  endtask

  initial begin
    // hold both resets for eight cycles
    cycles(8);
    rst_n = 1'b1;
    event_rst_n = 1'b1;
    cycles(4);
    $display("%0.1f ns  resets released", $realtime);

    // wide strobes at a slot start, with the FIFO empty
    for (int i = 0; i < 5; i++) begin
      int width;
      width = i == 4 ? 8 : i + 2;
      case_start();
      strobe(width);
      settle();
      case_end($sformatf("strobe %0d cycles wide", width));
    end

    // an underrun alone
    case_start();
    load_container(UNDERRUN_WORDS);
    strobe(1);
    settle();
    case_end("underrun");

    // an early strobe near the underrun and in its cycle
    for (int width = 1; width <= 2; width++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        longint capture;
        case_start();
        load_container(UNDERRUN_WORDS);
        strobe(1);
        capture = edge_number;
        cycles(int'(capture + UNDERRUN_WORDS + 3 + offset - 2 - edge_number));
        strobe(width);
        settle();
        case_end($sformatf("early strobe %0d wide at %0d cycles from an underrun", width, offset));
      end
    end

    // a burst cut by an event reset, whose last level is no violation
    case_start();
    fr_slot = 1'b1;
    cycles(3);
    event_rst_n = 1'b0;
    cycles(2);
    fr_slot = 1'b0;
    cycles(2);
    event_rst_n = 1'b1;
    settle();
    case_end("strobe 5 cycles wide cut by an event reset");

    $display("TOGGLE BENCH idle_toggle changes %0d, expected %0d", idle_changes, idle_expected);
    if (idle_changes != idle_expected) begin
      $display("TOGGLE BENCH ERROR idle_toggle changed %0d times for %0d line idle containers", idle_changes,
        idle_expected);
      errors++;
    end
    if (errors == 0) begin
      $display("TOGGLE BENCH DONE: events %0d, error_toggle changes %0d, lost by the rule %0d", events_caused,
        error_changes, model_lost);
    end else begin
      $error("toggle bench: %0d cases disagree with the rule", errors);
    end
    $finish;
  end
endmodule
