// Self-checking testbench of the bank partition at its own ports
module tl1_bank_tb;
  import tl1_pkg::*;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int DRAIN_TIMEOUT_CYCLES = 3000;
  localparam int ERROR_LIMIT = 20;
  localparam int LINE_TAGS = 6;
  localparam int LINE_SETS = 3;
  localparam logic [5:0] STRAY_HIGH_ID = 6'd50;

  // Clock, reset and cycle count
  real period_ns;
  logic clk;
  logic rst_n;
  longint cycle;
  logic checks_on;
  logic [2:0] reset_history;

  // Design ports
  logic breq_valid;
  logic [1:0] breq_cmd;
  logic [ROB_INDEX_WIDTH-1:0] breq_rob;
  logic [LANES-1:0] breq_lanes;
  logic [TAG_WIDTH-1:0] breq_tag;
  logic [SET_WIDTH-1:0] breq_set;
  logic [4*LANES-1:0] breq_words;
  logic [1:0] breq_arg;
  logic breq_credit;
  logic breq_ready;
  logic bresp_valid;
  logic bresp_ready;
  logic [ROB_INDEX_WIDTH-1:0] bresp_rob;
  logic [LANES-1:0] bresp_lanes;
  logic [LANES*TEXEL_WIDTH-1:0] bresp_data;
  logic miss_valid;
  logic miss_ready;
  logic [TAG_WIDTH-1:0] miss_tag;
  logic [SET_WIDTH-1:0] miss_set;
  logic [5:0] miss_id;
  logic fill_valid;
  logic fill_ready;
  logic [5:0] fill_id;
  logic fill_beat;
  logic [BEAT_BITS-1:0] fill_data;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Settings that the sequence changes between phases
  string test_name;
  logic [31:0] seed;
  logic [31:0] random_state;
  int request_percent;
  int response_percent;
  int miss_ready_percent;
  int command_percent;
  int stray_percent;
  int fill_delay_max;
  logic issuing;
  logic fill_hold;
  int reset_left;
  logic first_access_due;
  logic finished;
  int unsigned error_count;

  // Outputs and handshakes at the last edge, and outputs seen high in the cycle after a
  // reset edge. A gate-level run starts from random states, so these are judged only once
  // the first reset has acted.
  logic reset_acted;
  logic prior_bresp_valid;
  logic prior_bresp_ready;
  logic prior_miss_valid;
  logic prior_miss_ready;
  logic prior_fill_ready;
  logic prior_beat1_taken;
  int unsigned reset_edges;
  int unsigned late_bresp_valid;
  int unsigned late_miss_valid;
  int unsigned late_fill_ready;
  int unsigned late_breq_credit;

  // Requests sent in order ahead of the random ones, each after its gap in cycles
  typedef struct {
    logic [1:0] cmd;
    logic [TAG_WIDTH-1:0] tag;
    logic [SET_WIDTH-1:0] set;
    logic [1:0] arg;
    int gap;
  } directed_t;
  directed_t directed [$];

  // Requests in flight, by ROB index
  logic request_open [ROB_DEPTH];
  logic [LANES-1:0] request_lanes [ROB_DEPTH];
  logic [TAG_WIDTH-1:0] request_tag [ROB_DEPTH];
  logic [SET_WIDTH-1:0] request_set [ROB_DEPTH];
  logic [4*LANES-1:0] request_words [ROB_DEPTH];
  int open_count;
  int credits;
  logic [ROB_INDEX_WIDTH-1:0] next_rob;
  int first_lookup_rob;
  int unsigned lookups_sent;
  int unsigned responses_seen;

  // L2 model: requests waiting for their fill, by ID
  logic miss_open [64];
  logic [TAG_WIDTH-1:0] miss_open_tag [64];
  logic [SET_WIDTH-1:0] miss_open_set [64];
  longint miss_due [64];
  int misses_waiting;
  int unsigned misses_seen;
  int unsigned strays_sent;

  // Fill being sent
  logic fill_active;
  logic fill_stray;
  logic fill_next_beat;
  logic [TAG_WIDTH-1:0] fill_line_tag;
  logic [SET_WIDTH-1:0] fill_line_set;
  logic beat_taken;
  int beat_gap;

  tl1_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .breq_valid  (breq_valid),
    .breq_cmd    (breq_cmd),
    .breq_rob    (breq_rob),
    .breq_lanes  (breq_lanes),
    .breq_tag    (breq_tag),
    .breq_set    (breq_set),
    .breq_words  (breq_words),
    .breq_arg    (breq_arg),
    .breq_credit (breq_credit),
    .breq_ready  (breq_ready),
    .bresp_valid (bresp_valid),
    .bresp_ready (bresp_ready),
    .bresp_rob   (bresp_rob),
    .bresp_lanes (bresp_lanes),
    .bresp_data  (bresp_data),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready),
    .miss_tag    (miss_tag),
    .miss_set    (miss_set),
    .miss_id     (miss_id),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_id     (fill_id),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      $display("test %s: %0d lookups, %0d responses, %0d misses, %0d stray fills", test_name, lookups_sent,
               responses_seen, misses_seen, strays_sent);
      $display("test %s: %0d reset edges, then high: bresp_valid %0d, miss_valid %0d, fill_ready %0d, breq_credit %0d",
               test_name, reset_edges, late_bresp_valid, late_miss_valid, late_fill_ready, late_breq_credit);
      $display("FIGURE cycles %0d", cycle);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      end
      $finish;
    end
  endtask

  task automatic fail(input string text);
    if (!finished) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
    error_count++;
    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  // Memory contents: every word of every line differs
  function automatic logic [31:0] memory_word(input logic [TAG_WIDTH-1:0] tag, input logic [SET_WIDTH-1:0] set,
                                              input logic [3:0] word);
    logic [31:0] line;
    line = {tag, set} * 32'h9E3779B1;
    return line ^ {word, 4'hA, 8'h00, word, 12'h000};
  endfunction

  function automatic logic [BEAT_BITS-1:0] memory_beat(input logic [TAG_WIDTH-1:0] tag,
                                                       input logic [SET_WIDTH-1:0] set, input logic beat);
    logic [BEAT_BITS-1:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = memory_word(tag, set, {beat, 3'(word)});
    end
    return data;
  endfunction

  // A few lines per set, more than the ways, in a few sets
  function automatic logic [TAG_WIDTH-1:0] pool_tag(input int index);
    return TAG_WIDTH'(32'h02A5_C3F1 * (index + 1));
  endfunction

  function automatic logic [SET_WIDTH-1:0] pool_set(input int index);
    case (index)
      0: return 6'd0;
      1: return 6'd37;
      default: return 6'd63;
    endcase
  endfunction

  // Clock
  initial begin
    clk = 0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles, %0d requests open", test_name,
                   WATCHDOG_CYCLES, open_count));
    finish_run();
  end

  // Monitor. It samples every port at the rising edge.
  always @(posedge clk) begin
    logic [ROB_INDEX_WIDTH-1:0] rob;
    logic [31:0] texel;

    cycle <= cycle + 1;

    if (checks_on) begin

      // The bank registers rst_n once more, so the edge that samples it low still works as in
      // operation. Its outputs are low from the next edge up to the edge that samples rst_n
      // high, and breq_ready follows rst_n one edge late.
      if (breq_ready !== reset_history[0]) begin
        fail($sformatf("breq_ready %b, but rst_n was %b at the last edge", breq_ready, reset_history[0]));
      end
      if (!reset_history[1]) begin
        if (bresp_valid !== 1'b0 || miss_valid !== 1'b0 || breq_credit !== 1'b0 || fill_ready !== 1'b0) begin
          fail($sformatf("bresp_valid %b, miss_valid %b, breq_credit %b, fill_ready %b after a reset edge",
                         bresp_valid, miss_valid, breq_credit, fill_ready));
        end
        reset_acted <= 1;
      end else if (reset_acted) begin
        if (prior_bresp_valid && !prior_bresp_ready && bresp_valid !== 1'b1) begin
          fail("bresp_valid fell while bresp_ready was low");
        end
        if (prior_miss_valid && !prior_miss_ready && miss_valid !== 1'b1) begin
          fail("miss_valid fell while miss_ready was low");
        end
        if (prior_fill_ready && !prior_beat1_taken && fill_ready !== 1'b1) begin
          fail("fill_ready fell without taking a beat 1");
        end
      end

      // Cycle after the first edge at which the logic runs again
      if (reset_history[2:1] == 2'b01) begin
        if (fill_ready !== 1'b1 || bresp_valid !== 1'b0 || miss_valid !== 1'b0 || breq_credit !== 1'b0) begin
          fail($sformatf("bresp_valid %b, miss_valid %b, breq_credit %b, fill_ready %b one edge after reset ended",
                         bresp_valid, miss_valid, breq_credit, fill_ready));
        end
      end

      // Cycle after the edge that samples rst_n low
      if (reset_history[1:0] == 2'b10 && reset_acted) begin
        reset_edges++;
        late_bresp_valid += int'(bresp_valid);
        late_miss_valid += int'(miss_valid);
        late_fill_ready += int'(fill_ready);
        late_breq_credit += int'(breq_credit);
      end

      // Every reset is followed by a request in its first cycle
      if (reset_history[1:0] == 2'b01 && !breq_valid) begin
        fail("no request sent in the first cycle after reset");
      end

      // Credits come back only for requests sent
      if (breq_credit && reset_history[0] && rst_n) begin
        credits++;
        if (credits > PRQ_DEPTH) begin
          fail($sformatf("%0d credits returned, more than the %0d PRQ entries", credits, PRQ_DEPTH));
        end
      end

      // Responses
      if (bresp_valid && bresp_ready) begin
        rob = bresp_rob;
        responses_seen++;
        if (!request_open[rob]) begin
          fail($sformatf("response for ROB index %0d, which has no request open", rob));
        end else begin
          if (bresp_lanes !== request_lanes[rob]) begin
            fail($sformatf("ROB index %0d: lanes %b, expected %b", rob, bresp_lanes, request_lanes[rob]));
          end
          for (int lane = 0; lane < LANES; lane++) begin
            if (request_lanes[rob][lane]) begin
              texel = memory_word(request_tag[rob], request_set[rob], request_words[rob][4*lane +: 4]);
              if (bresp_data[32*lane +: 32] !== texel) begin
                fail($sformatf("ROB index %0d lane %0d (tag %h set %0d word %0d): texel %h, expected %h", rob,
                               lane, request_tag[rob], request_set[rob], request_words[rob][4*lane +: 4],
                               bresp_data[32*lane +: 32], texel));
              end
            end
          end
          request_open[rob] = 0;
          open_count--;
        end
      end

      // Miss requests: one per ID and one per line at a time
      if (miss_valid && miss_ready) begin
        misses_seen++;
        if (miss_id >= 6'(PRQ_DEPTH)) begin
          fail($sformatf("miss ID %0d is no PRQ index", miss_id));
        end else if (miss_open[miss_id]) begin
          fail($sformatf("miss ID %0d sent again before its fill", miss_id));
        end
        for (int id = 0; id < 64; id++) begin
          if (miss_open[id] && miss_open_tag[id] == miss_tag && miss_open_set[id] == miss_set) begin
            fail($sformatf("miss for tag %h set %0d with ID %0d, while ID %0d still waits for that line", miss_tag,
                           miss_set, miss_id, id));
          end
        end
        if (!miss_open[miss_id]) begin
          misses_waiting++;
        end
        miss_open[miss_id] = 1;
        miss_open_tag[miss_id] = miss_tag;
        miss_open_set[miss_id] = miss_set;
        miss_due[miss_id] = cycle + 2 + longint'(random_next() % unsigned'(fill_delay_max));
      end

      if (fill_valid && fill_ready) begin
        beat_taken = 1;
      end
    end

    // Reset forgets every request, credit and miss
    if (!rst_n) begin
      for (int index = 0; index < ROB_DEPTH; index++) begin
        request_open[index] = 0;
      end
      for (int id = 0; id < 64; id++) begin
        miss_open[id] = 0;
      end
      open_count = 0;
      misses_waiting = 0;
      credits = PRQ_DEPTH;
      checks_on <= 1;
    end
    reset_history <= {reset_history[1:0], rst_n};
    prior_bresp_valid <= bresp_valid;
    prior_bresp_ready <= bresp_ready;
    prior_miss_valid <= miss_valid;
    prior_miss_ready <= miss_ready;
    prior_fill_ready <= fill_ready;
    prior_beat1_taken <= fill_valid && fill_ready && fill_beat;
  end

  // Request driver
  task automatic send_command(input logic [1:0] cmd, input logic [TAG_WIDTH-1:0] tag,
                              input logic [SET_WIDTH-1:0] set, input logic [1:0] arg);
    breq_valid <= 1;
    breq_cmd <= cmd;
    breq_tag <= tag;
    breq_set <= set;
    breq_arg <= arg;
    breq_rob <= '0;
    breq_lanes <= '0;
    breq_words <= '0;
    credits--;
  endtask

  // A lookup takes a ROB index that has no response open
  task automatic send_lookup(input logic [TAG_WIDTH-1:0] tag, input logic [SET_WIDTH-1:0] set);
    int index;
    logic [ROB_INDEX_WIDTH-1:0] rob;
    index = 0;
    while (request_open[next_rob] && index < ROB_DEPTH) begin
      next_rob++;
      index++;
    end
    rob = next_rob;
    next_rob++;
    request_open[rob] = 1;
    request_lanes[rob] = LANES'(random_next() % 15 + 1);
    request_tag[rob] = tag;
    request_set[rob] = set;
    request_words[rob] = 16'(random_next());
    open_count++;
    lookups_sent++;
    if (first_access_due) begin
      first_lookup_rob = int'(rob);
    end
    send_command(BANK_LOOKUP, tag, set, 2'(random_next()));
    breq_rob <= rob;
    breq_lanes <= request_lanes[rob];
    breq_words <= request_words[rob];
  endtask

  task automatic drive_request();
    directed_t entry;
    int line;
    breq_valid <= 0;
    if (breq_ready && credits != 0) begin
      if (directed.size() != 0) begin
        if (directed[0].gap > 0) begin
          directed[0].gap--;
        end else begin
          entry = directed.pop_front();
          if (entry.cmd == BANK_LOOKUP) begin
            send_lookup(entry.tag, entry.set);
          end else begin
            send_command(entry.cmd, entry.tag, entry.set, entry.arg);
          end
          first_access_due = 0;
        end
      end else if (issuing && (first_access_due || chance(request_percent))) begin
        line = int'(random_next() % (LINE_TAGS * LINE_SETS));
        if (!first_access_due && chance(command_percent)) begin
          send_command(chance(50) ? BANK_SCRUB_CONTROL : BANK_PARITY_INJECT, pool_tag(line % LINE_TAGS),
                       pool_set(line / LINE_TAGS), 2'(random_next()));
        end else begin
          send_lookup(pool_tag(line % LINE_TAGS), pool_set(line / LINE_TAGS));
        end
        first_access_due = 0;
      end
    end
  endtask

  // L2 fill driver. A fill starts only while the bank is out of reset.
  task automatic start_fill(input logic [5:0] id, input logic stray);
    fill_active = 1;
    fill_stray = stray;
    fill_next_beat = 0;
    fill_id <= id;
    fill_beat <= 0;
    fill_valid <= 1;
    if (stray) begin
      fill_data <= {8{32'hBAD0_F000}};
      strays_sent++;
    end else begin
      fill_line_tag = miss_open_tag[id];
      fill_line_set = miss_open_set[id];
      miss_open[id] = 0;
      misses_waiting--;
      fill_data <= memory_beat(fill_line_tag, fill_line_set, 1'b0);
    end
  endtask

  task automatic drive_fill();
    int start;
    logic [5:0] id;
    logic found;
    if (fill_active && beat_taken) begin
      beat_taken = 0;
      fill_valid <= 0;
      if (fill_next_beat) begin
        fill_active = 0;
      end else begin
        fill_next_beat = 1;
        beat_gap = chance(30) ? int'(random_next() % 3) + 1 : 0;
      end
    end
    if (fill_active) begin
      if (beat_gap > 0) begin
        beat_gap--;
      end else begin
        fill_valid <= 1;
        fill_beat <= fill_next_beat;
        fill_data <= fill_stray ? {8{32'hBAD0_F111}} : memory_beat(fill_line_tag, fill_line_set, fill_next_beat);
      end
    end else if (breq_ready) begin

      // A stray fill names an ID with no request out. One in the PRQ range goes only while no
      // miss can leave on the same edge and no earlier fill holds the bank.
      found = 0;
      if (chance(stray_percent)) begin
        id = chance(50) ? STRAY_HIGH_ID : 6'(random_next() % PRQ_DEPTH);
        if (id == STRAY_HIGH_ID || (!miss_open[id] && !miss_valid && fill_ready)) begin
          start_fill(id, 1'b1);
          found = 1;
        end
      end

      // Otherwise any due fill, in no particular order
      start = int'(random_next() % 64);
      for (int step = 0; step < 64; step++) begin
        id = 6'((start + step) % 64);
        if (!found && !fill_hold && miss_open[id] && miss_due[id] <= cycle) begin
          start_fill(id, 1'b0);
          found = 1;
        end
      end
    end
  endtask

  // Every input changes on the falling edge. While the bank is in reset, as the top does, the
  // bench offers nothing and accepts nothing.
  always @(negedge clk) begin
    if (reset_left > 0) begin
      reset_left--;
      rst_n <= 0;
      breq_valid <= 0;
      bresp_ready <= 0;
      miss_ready <= 0;
      fill_valid <= 0;
      fill_active = 0;
      beat_taken = 0;
      beat_gap = 0;
      first_access_due = reset_left == 0;
    end else begin
      rst_n <= 1;
      drive_request();
      bresp_ready <= breq_ready && chance(response_percent);
      miss_ready <= breq_ready && chance(miss_ready_percent);
      drive_fill();
    end
  end

  // Sequence steps. They act just after the rising edge, and the drivers follow their settings
  // from the next falling edge on.
  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // The lookup sent in the first cycle after a reset must be answered
  task automatic check_first_lookup();
    if (first_lookup_rob >= 0 && request_open[first_lookup_rob]) begin
      fail($sformatf("the lookup sent in the first cycle after reset (ROB index %0d) was never answered",
                     first_lookup_rob));
    end
    first_lookup_rob = -1;
  endtask

  // Reset of the given length, and a request in the first cycle that breq_ready is high
  task automatic reset_bank(input int cycles);
    check_first_lookup();
    reset_left = cycles;
    run_cycles(cycles + 3);
  endtask

  // No new requests until every open one is answered and every credit is back
  task automatic drain(input string what);
    int waited;
    issuing = 0;
    waited = 0;
    while (directed.size() != 0 || open_count != 0 || credits != PRQ_DEPTH || fill_active || misses_waiting != 0) begin
      run_cycles(1);
      waited++;
      if (waited > DRAIN_TIMEOUT_CYCLES) begin
        fail($sformatf("%s: %0d requests open, %0d credits of %0d, %0d misses open after %0d cycles", what,
                       open_count, credits, PRQ_DEPTH, misses_waiting, DRAIN_TIMEOUT_CYCLES));
        finish_run();
      end
    end
    run_cycles(20);
    if (bresp_valid || miss_valid || !fill_ready || credits != PRQ_DEPTH) begin
      fail($sformatf("%s: bank not idle (bresp_valid %b, miss_valid %b, fill_ready %b, %0d credits)", what,
                     bresp_valid, miss_valid, fill_ready, credits));
    end
    issuing = 1;
  endtask

  task automatic queue_request(input logic [1:0] cmd, input logic [TAG_WIDTH-1:0] tag,
                               input logic [SET_WIDTH-1:0] set, input logic [1:0] arg, input int gap);
    directed_t entry;
    entry.cmd = cmd;
    entry.tag = tag;
    entry.set = set;
    entry.arg = arg;
    entry.gap = gap;
    directed.push_back(entry);
  endtask

  // One lookup on its own, with the miss request that it must or must not send
  task automatic lookup_alone(input logic [TAG_WIDTH-1:0] tag, input logic [SET_WIDTH-1:0] set,
                              input logic expect_miss, input string what);
    int unsigned misses_before;
    misses_before = misses_seen;
    queue_request(BANK_LOOKUP, tag, set, 2'd0, 0);
    drain(what);
    if (misses_seen - misses_before != int'(expect_miss)) begin
      fail($sformatf("%s: %0d miss requests, expected %0d", what, misses_seen - misses_before, expect_miss));
    end
  endtask

  // Scrubber on for exactly this many idle slots
  task automatic scrub_window(input int slots);
    queue_request(BANK_SCRUB_CONTROL, '0, '0, 2'd1, 0);
    queue_request(BANK_SCRUB_CONTROL, '0, '0, 2'd0, slots);
    drain("scrub window");
  endtask

  // A full set whose pseudo-LRU names way 2 gets a parity fault on way 0 while the fill of
  // another line of the set is held. Only a scrub of the set clears way 0 before that fill
  // arrives, and then the fill takes way 0 and way 2 stays.
  task automatic scrub_round(input logic [SET_WIDTH-1:0] set);
    int unsigned misses_before;
    int waited;
    for (int way = 0; way < WAYS; way++) begin
      lookup_alone(pool_tag(10 + way), set, 1'b1, $sformatf("fill of way %0d", way));
    end
    lookup_alone(pool_tag(10), set, 1'b0, "hit on way 0");

    // Held fill, fault and scrub window
    misses_before = misses_seen;
    fill_hold = 1;
    queue_request(BANK_LOOKUP, pool_tag(14), set, 2'd0, 0);
    queue_request(BANK_PARITY_INJECT, pool_tag(10), set, 2'd0, 20);
    queue_request(BANK_SCRUB_CONTROL, '0, '0, 2'd1, 0);
    queue_request(BANK_SCRUB_CONTROL, '0, '0, 2'd0, 10);
    waited = 0;
    while (directed.size() != 0 || misses_waiting == 0) begin
      run_cycles(1);
      waited++;
      if (waited > DRAIN_TIMEOUT_CYCLES) begin
        fail("no miss request for the held fill");
        finish_run();
      end
    end
    run_cycles(10);
    fill_hold = 0;
    drain("fill held over the scrub window");
    if (misses_seen - misses_before != 1) begin
      fail($sformatf("%0d miss requests for the held fill, expected 1", misses_seen - misses_before));
    end

    // Outcome
    lookup_alone(pool_tag(12), set, 1'b0, "way 2 kept, as the scrubber cleared way 0");
    lookup_alone(pool_tag(11), set, 1'b0, "way 1 kept");
    lookup_alone(pool_tag(13), set, 1'b0, "way 3 kept");
    lookup_alone(pool_tag(14), set, 1'b0, "held fill in way 0");
    lookup_alone(pool_tag(10), set, 1'b1, "faulty line fetched again");
  endtask

  initial begin
    rst_n = 0;
    cycle = 0;
    checks_on = 0;

    // The outputs are judged from the second reset edge on, once reset has acted on a start
    // from unknown flop states
    reset_history = 3'b111;
    reset_acted = 0;
    prior_bresp_valid = 0;
    prior_bresp_ready = 0;
    prior_miss_valid = 0;
    prior_miss_ready = 0;
    prior_fill_ready = 0;
    prior_beat1_taken = 0;
    reset_edges = 0;
    late_bresp_valid = 0;
    late_miss_valid = 0;
    late_fill_ready = 0;
    late_breq_credit = 0;
    breq_valid = 0;
    breq_cmd = '0;
    breq_rob = '0;
    breq_lanes = '0;
    breq_tag = '0;
    breq_set = '0;
    breq_words = '0;
    breq_arg = '0;
    bresp_ready = 0;
    miss_ready = 0;
    fill_valid = 0;
    fill_id = '0;
    fill_beat = 0;
    fill_data = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    finished = 0;
    error_count = 0;
    issuing = 1;
    fill_hold = 0;
    reset_left = 0;
    first_access_due = 0;
    first_lookup_rob = -1;
    open_count = 0;
    credits = PRQ_DEPTH;
    next_rob = '0;
    lookups_sent = 0;
    responses_seen = 0;
    misses_waiting = 0;
    misses_seen = 0;
    strays_sent = 0;
    fill_active = 0;
    fill_stray = 0;
    fill_next_beat = 0;
    fill_line_tag = '0;
    fill_line_set = '0;
    beat_taken = 0;
    beat_gap = 0;
    for (int index = 0; index < ROB_DEPTH; index++) begin
      request_open[index] = 0;
    end
    for (int id = 0; id < 64; id++) begin
      miss_open[id] = 0;
      miss_due[id] = 0;
    end

    test_name = "traffic";
    void'($value$plusargs("test=%s", test_name));
    seed = 32'd1;
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed * 32'h85EBCA6B) ^ 32'h6A09E667;
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    request_percent = 60;
    response_percent = 80;
    miss_ready_percent = 70;
    command_percent = 4;
    stray_percent = 3;
    fill_delay_max = 40;

    case (test_name)

      // Resets of several lengths in mid-traffic, each followed by a lookup in its first cycle
      "reset": begin
        reset_bank(4);
        run_cycles(300);
        reset_bank(16);
        run_cycles(200);
        reset_bank(1);
        run_cycles(150);
        reset_bank(2);
        run_cycles(150);
        drain("after the resets");
        reset_bank(3);
        run_cycles(100);

        // Misses and responses held back over a reset edge
        miss_ready_percent = 0;
        response_percent = 10;
        run_cycles(120);
        reset_bank(2);
        miss_ready_percent = 70;
        response_percent = 80;
        run_cycles(100);
        drain("after the last reset");
        if (late_bresp_valid == 0 || late_miss_valid == 0 || late_fill_ready == 0 || late_breq_credit == 0) begin
          fail("some output was never high in the cycle after a reset edge");
        end
      end

      // Traffic with slow L2 and response ports, so that the PRQ fills up, then at full rate
      "traffic": begin
        if (seed[0]) begin
          response_percent = 40;
          miss_ready_percent = 30;
          fill_delay_max = 120;
          request_percent = 90;
        end
        reset_bank(4);
        run_cycles(1500);
        drain("after the traffic");
        request_percent = 100;
        response_percent = 100;
        miss_ready_percent = 100;
        fill_delay_max = 8;
        run_cycles(800);
        drain("after the full-rate traffic");
      end

      // The scrubber starts from set 0 after every reset, so a short window after a reset reaches
      // set 5 wherever the scrubber stood before. It is stopped in the first cycle after each
      // reset and moved on by 32 sets before the next one, so that a scrubber that kept its
      // place would miss set 5 in at least one of the two rounds.
      "scrub": begin
        request_percent = 0;
        stray_percent = 0;
        fill_delay_max = 6;
        queue_request(BANK_SCRUB_CONTROL, '0, '0, 2'd0, 0);
        reset_bank(4);
        for (int round = 0; round < 2; round++) begin
          scrub_window(32);
          queue_request(BANK_SCRUB_CONTROL, '0, '0, 2'd0, 0);
          reset_bank(4);
          scrub_round(6'd5);
        end
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    check_first_lookup();
    if (lookups_sent == 0 || responses_seen == 0 || misses_seen == 0) begin
      fail("the test sent no lookups or saw no responses or misses");
    end
    finish_run();
  end

endmodule
