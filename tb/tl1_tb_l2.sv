// Bench L2: takes misses, returns fills out of order and checks the miss port
module tl1_tb_l2
  import tl1_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,
  input  logic [31:0]  seed,
  input  longint       cycle,

  // Request port, watched for the lines of accepted quads
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [1:0]   req_op,
  input  logic [159:0] req_addr,

  // Miss and fill ports of the design
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [33:0]  l2_req_line,
  input  logic [7:0]   l2_req_id,
  output logic         l2_fill_valid,
  input  logic         l2_fill_ready,
  output logic [7:0]   l2_fill_id,
  output logic         l2_fill_beat,
  output logic [255:0] l2_fill_data,

  // Settings from the sequencer
  input  logic [1:0]   req_mode,
  input  logic [7:0]   req_percent,
  input  longint       req_until,
  input  logic         req_order,
  input  logic         req_round_robin,
  input  logic [7:0]   delay_min,
  input  logic [7:0]   delay_max,
  input  logic [3:0]   beat_gap,
  input  logic [3:0]   fill_gap,
  input  logic         hold,
  input  logic         in_order,
  input  int unsigned  fill_generation,
  input  logic [63:0]  command_ring [64],
  input  int unsigned  command_count,

  // Status
  output int unsigned  held_count,
  output logic         busy,
  output int unsigned  request_total,
  output int unsigned  refetch_total,
  output int unsigned  stray_total,
  output int unsigned  stray_start_total,
  output logic         stray_waiting,
  output int unsigned  reuse_total,
  output int unsigned  error_count
);

  typedef enum logic [1:0] {
    FREE,
    HELD,
    SCHEDULED,
    ACTIVE
  } entry_state_t;

  entry_state_t entry_state [256];
  logic [33:0] entry_line [256];
  longint entry_due [256];
  longint entry_order [256];
  logic entry_ordered [256];

  logic [33:0] armed_line [64];
  longint armed_time [64];
  logic armed_valid [64];
  longint release_all_time;
  logic release_all_armed;
  logic release_all_hold_off;
  int unsigned hold_cleared_generation;

  longint filled_at [256];
  logic [9:0] stray_queue [$];
  bit epoch_lines [logic [33:0]];
  bit filled_lines [logic [33:0]];

  // Miss order check: the new lines of each bank in the order of their quads
  logic [33:0] order_lines [4][$];
  logic order_active;
  logic [1:0] last_bank;
  logic [1:0] expected_bank;
  int unsigned order_position;
  logic order_found;
  int unsigned waiting_banks;

  // Outputs for the next cycle, driven on the falling edge
  logic l2_req_ready_next;
  logic l2_fill_valid_next;
  logic [7:0] l2_fill_id_next;
  logic l2_fill_beat_next;
  logic [255:0] l2_fill_data_next;

  logic [31:0] random_state;
  int unsigned command_read;
  longint order_counter;
  logic fill_active;
  logic fill_stray;
  logic stray_hold;
  longint stray_beat0_cycle;
  logic beat0_done;
  logic hold_active;
  longint reset_window_end;
  int unsigned notes;
  int unsigned reuse_notes;

  task automatic fail(input string text);
    $display("BENCH FAIL cycle %0d: L2 port: %s", cycle, text);
    error_count++;
  endtask

  function automatic logic [31:0] draw();
    random_state = scramble(random_state);
    return random_state;
  endfunction

  function automatic logic chance(input int unsigned percent);
    return (draw() % 100) < percent;
  endfunction

  function automatic logic [7:0] pick_fill(output logic found);
    logic [7:0] chosen;
    longint best;
    int unsigned candidates;
    found = 0;
    chosen = 0;
    best = 0;
    candidates = 0;

    // Released one by one, or all while in order: oldest first
    for (int id = 0; id < 256; id++) begin
      if (entry_state[id] == SCHEDULED && (entry_ordered[id] || in_order) && entry_due[id] <= cycle) begin
        if (!found || entry_order[id] < best) begin
          chosen = id[7:0];
          best = entry_order[id];
          found = 1;
        end
      end
    end
    if (found) begin
      return chosen;
    end

    // Otherwise any due fill, at random
    for (int id = 0; id < 256; id++) begin
      if (entry_state[id] == SCHEDULED && entry_due[id] <= cycle) begin
        candidates++;
        if (draw() % candidates == 0) begin
          chosen = id[7:0];
          found = 1;
        end
      end
    end
    return chosen;
  endfunction

  // Lowest PRQ index of the bank with no request out
  function automatic logic [7:0] free_id(input logic [1:0] bank, output logic found);
    found = 0;
    free_id = {bank, 6'd0};
    for (int index = PRQ_DEPTH - 1; index >= 0; index--) begin
      if (entry_state[{bank, 6'(index)}] == FREE) begin
        free_id = {bank, 6'(index)};
        found = 1;
      end
    end
  endfunction

  function automatic longint fill_delay();
    int unsigned span;
    span = (delay_max >= delay_min) ? (delay_max - delay_min + 1) : 1;
    return longint'(delay_min) + longint'(draw() % span);
  endfunction

  // Low for req_percent cycles, then toggling every cycle for as many, over and over;
  // toggling alone when req_percent is 0
  function automatic logic stretch_ready();
    longint position;
    if (req_percent == 0) begin
      return cycle[0];
    end
    position = cycle % (2 * longint'(req_percent));
    return position >= longint'(req_percent) && cycle[0];
  endfunction

  // A request must be its bank's oldest line not yet requested. With req_round_robin set,
  // every miss of the phase already waits in the design, so the bank must also be the first
  // after the last one served that still has a line to send.
  task automatic check_order(input logic [33:0] line);
    logic [1:0] bank;
    bank = line[1:0];
    if (req_round_robin) begin
      order_found = 0;
      expected_bank = last_bank;
      for (int offset = 1; offset <= 4; offset++) begin
        if (!order_found && order_lines[2'(last_bank + 2'(offset))].size() != 0) begin
          expected_bank = 2'(last_bank + 2'(offset));
          order_found = 1;
        end
      end
      if (order_found && bank != expected_bank) begin
        fail($sformatf("round robin: bank %0d served after bank %0d while bank %0d had a miss waiting", bank,
                       last_bank, expected_bank));
      end
    end
    if (order_lines[bank].size() != 0 && order_lines[bank][0] == line) begin
      void'(order_lines[bank].pop_front());
      return;
    end
    order_found = 0;
    order_position = 0;
    for (int position = 0; position < order_lines[bank].size(); position++) begin
      if (!order_found && order_lines[bank][position] == line) begin
        order_found = 1;
        order_position = position;
      end
    end
    if (order_found) begin
      fail($sformatf("bank %0d requested line %h before its older miss for line %h", bank, line,
                     order_lines[bank][0]));
      order_lines[bank].delete(order_position);
    end else begin
      fail($sformatf("request for line %h of bank %0d, which no quad of the phase left to request", line, bank));
    end
  endtask

  always_comb begin
    hold_active = hold && (hold_cleared_generation != fill_generation);
  end

  initial begin
    for (int id = 0; id < 256; id++) begin
      entry_state[id] = FREE;
      entry_line[id] = '0;
      entry_due[id] = 0;
      entry_order[id] = 0;
      entry_ordered[id] = 0;
      filled_at[id] = -1000;
    end
    for (int slot = 0; slot < 64; slot++) begin
      armed_valid[slot] = 0;
      armed_line[slot] = '0;
      armed_time[slot] = 0;
    end
    release_all_armed = 0;
    release_all_time = 0;
    release_all_hold_off = 0;
    hold_cleared_generation = 32'hFFFF_FFFF;
    random_state = 32'h2545F491;
    command_read = 0;
    order_counter = 0;
    fill_active = 0;
    fill_stray = 0;
    stray_hold = 0;
    stray_beat0_cycle = 0;
    beat0_done = 0;
    reset_window_end = 0;
    order_active = 0;
    last_bank = 2'd3;
    notes = 0;
    reuse_notes = 0;
    held_count = 0;
    request_total = 0;
    refetch_total = 0;
    stray_total = 0;
    stray_start_total = 0;
    stray_waiting = 0;
    reuse_total = 0;
    error_count = 0;
    l2_req_ready = 0;
    l2_fill_valid = 0;
    l2_fill_id = '0;
    l2_fill_beat = 0;
    l2_fill_data = '0;
    l2_req_ready_next = 0;
    l2_fill_valid_next = 0;
    l2_fill_id_next = '0;
    l2_fill_beat_next = 0;
    l2_fill_data_next = '0;
    #1;
    random_state = (seed * 32'h9E3779B1) ^ 32'h2545F491;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  end

  always @(negedge clk) begin
    l2_req_ready <= l2_req_ready_next;
    l2_fill_valid <= l2_fill_valid_next;
    l2_fill_id <= l2_fill_id_next;
    l2_fill_beat <= l2_fill_beat_next;
    l2_fill_data <= l2_fill_data_next;
  end

  always @(posedge clk) begin
    logic [7:0] id;
    logic found;
    logic [3:0] command;
    logic [63:0] word;
    logic [33:0] line;
    logic pick_free;

    // Miss order phase. Every line that no quad has touched since reset must miss and be
    // requested exactly once, in quad order within its bank; the case keeps every other line of
    // the phase resident. A phase ends after a sync, with every line requested.
    if (req_order && !order_active) begin
      for (int bank = 0; bank < 4; bank++) begin
        order_lines[bank].delete();
      end
      order_active = 1;
    end
    if (!req_order && order_active) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (order_lines[bank].size() != 0) begin
          fail($sformatf("order phase ended with %0d misses of bank %0d never requested, the first for line %h",
                         order_lines[bank].size(), bank, order_lines[bank][0]));
        end
      end
      order_active = 0;
    end
    if (order_active && req_valid && req_ready && req_op == 2'd0) begin
      for (int lane = 0; lane < 4; lane++) begin
        line = req_addr[40*lane+6 +: 34];
        if (!epoch_lines.exists(line)) begin
          epoch_lines[line] = 1;
          order_lines[line[1:0]].push_back(line);
        end
      end
    end

    // Lines of quads accepted in this epoch
    if (req_valid && req_ready && req_op == 2'd0) begin
      for (int lane = 0; lane < 4; lane++) begin
        epoch_lines[req_addr[40*lane+6 +: 34]] = 1;
      end
    end

    // With every miss of the phase waiting and two banks or more still to serve, the port
    // sends one request per cycle
    if (order_active && req_round_robin && l2_req_ready && !l2_req_valid) begin
      waiting_banks = 0;
      for (int bank = 0; bank < 4; bank++) begin
        if (order_lines[bank].size() != 0) begin
          waiting_banks++;
        end
      end
      if (waiting_banks >= 2) begin
        fail($sformatf("l2_req_valid low with l2_req_ready high while %0d banks have misses waiting", waiting_banks));
      end
    end

    // Miss port transfer
    if (l2_req_valid && l2_req_ready) begin
      request_total++;
      if (order_active) begin
        check_order(l2_req_line);
      end
      last_bank = l2_req_line[1:0];
      if (checks_on) begin
        if (l2_req_id[7:6] != l2_req_line[1:0]) begin
          fail($sformatf("request ID %h names bank %0d but line %h is in bank %0d", l2_req_id, l2_req_id[7:6],
                         l2_req_line, l2_req_line[1:0]));
        end
        if (int'(l2_req_id[5:0]) >= PRQ_DEPTH) begin
          fail($sformatf("request ID %h has a PRQ index beyond %0d entries", l2_req_id, PRQ_DEPTH));
        end
        if (entry_state[l2_req_id] != FREE) begin
          fail($sformatf("request ID %h reused while its request for line %h is outstanding", l2_req_id,
                         entry_line[l2_req_id]));
        end
        for (int other = 0; other < 256; other++) begin
          if (entry_state[other] != FREE && entry_line[other] == l2_req_line) begin
            fail($sformatf("line %h requested as ID %h while ID %h for it is outstanding", l2_req_line,
                           l2_req_id, other));
          end
        end
        if (!epoch_lines.exists(l2_req_line)) begin
          fail($sformatf("request for line %h (ID %h), which no quad accepted since reset touches",
                         l2_req_line, l2_req_id));
        end
      end
      if (filled_lines.exists(l2_req_line)) begin
        refetch_total++;
        if (notes < 40) begin
          $display("NOTE cycle %0d: line %h requested again, ID %h", cycle, l2_req_line, l2_req_id);
          notes++;
        end
      end
      if (cycle - filled_at[l2_req_id] < 100 && entry_line[l2_req_id] != l2_req_line) begin
        reuse_total++;
        if (reuse_notes < 10) begin
          $display("NOTE cycle %0d: ID %h reused for line %h, %0d cycles after the fill of line %h", cycle,
                   l2_req_id, l2_req_line, cycle - filled_at[l2_req_id], entry_line[l2_req_id]);
          reuse_notes++;
        end
      end
      entry_state[l2_req_id] = hold_active ? HELD : SCHEDULED;
      entry_line[l2_req_id] = l2_req_line;
      entry_due[l2_req_id] = cycle + fill_delay();
      entry_order[l2_req_id] = order_counter;
      entry_ordered[l2_req_id] = 0;
      order_counter++;
    end

    // Fill port transfer
    if (checks_on && fill_active && beat0_done && !l2_fill_ready && rst_n && cycle >= reset_window_end) begin
      fail($sformatf("l2_fill_ready fell between the beats of the fill for ID %h", l2_fill_id));
    end
    if (l2_fill_valid && l2_fill_ready) begin
      if (!l2_fill_beat) begin
        beat0_done = 1;
        if (fill_stray) begin
          stray_start_total++;
          stray_beat0_cycle = cycle;
        end
        if (checks_on && fill_stray && stray_hold && entry_state[l2_fill_id] != FREE) begin
          fail($sformatf("beat 0 of the stray fill for ID %h taken while a request for that ID is out", l2_fill_id));
        end
      end else begin
        if (!fill_stray) begin
          entry_state[l2_fill_id] = FREE;
          filled_lines[entry_line[l2_fill_id]] = 1;
          filled_at[l2_fill_id] = cycle;
        end else begin
          stray_total++;
          if (stray_hold) begin
            $display("NOTE cycle %0d: stray fill for ID %h, beat 0 at cycle %0d, request for line %h, beat 1 now",
                     cycle, l2_fill_id, stray_beat0_cycle, entry_line[l2_fill_id]);
          end
        end
        fill_active = 0;
        fill_stray = 0;
        stray_hold = 0;
        beat0_done = 0;
      end
    end

    // A reset of the block and its L2 port drops the outstanding fills
    if (!rst_n) begin
      for (int other = 0; other < 256; other++) begin
        entry_state[other] = FREE;
      end
      for (int slot = 0; slot < 64; slot++) begin
        armed_valid[slot] = 0;
      end
      release_all_armed = 0;
      epoch_lines.delete();
      for (int bank = 0; bank < 4; bank++) begin
        order_lines[bank].delete();
      end
      last_bank = 2'd3;
      filled_lines.delete();
      for (int other = 0; other < 256; other++) begin
        filled_at[other] = -1000;
      end
      if (fill_active) begin
        fill_active = fill_stray;
        beat0_done = 0;
        if (fill_stray) begin
          l2_fill_beat_next <= 0;
          l2_fill_data_next <= {8{STRAY_MARK, l2_fill_id}};
        end
      end
      reset_window_end = cycle + 16;
    end

    // Commands
    while (command_read != command_count) begin
      word = command_ring[command_read % 64];
      command = word[63:60];
      line = word[59:26];
      if (command == L2_RELEASE) begin
        found = 0;
        for (int slot = 0; slot < 64; slot++) begin
          if (!found && !armed_valid[slot]) begin
            armed_valid[slot] = 1;
            armed_line[slot] = line;
            armed_time[slot] = cycle + longint'(word[25:10]);
            found = 1;
          end
        end
        if (!found) begin
          fail("more than 64 releases armed");
        end
      end else if (command == L2_RELEASE_ALL) begin
        release_all_armed = 1;
        release_all_time = cycle + longint'(word[25:10]);
        release_all_hold_off = word[0];
      end else if (command == L2_STRAY) begin
        stray_queue.push_back({word[1:0], word[9:2]});
      end
      command_read++;
    end

    // Armed releases
    for (int slot = 0; slot < 64; slot++) begin
      if (armed_valid[slot] && armed_time[slot] <= cycle) begin
        for (int other = 0; other < 256; other++) begin
          if (armed_valid[slot] && entry_state[other] == HELD && entry_line[other] == armed_line[slot]) begin
            entry_state[other] = SCHEDULED;
            entry_due[other] = cycle;
            entry_ordered[other] = 1;
            entry_order[other] = order_counter;
            order_counter++;
            armed_valid[slot] = 0;
          end
        end
      end
    end
    if (release_all_armed && release_all_time <= cycle) begin
      for (int other = 0; other < 256; other++) begin
        if (entry_state[other] == HELD) begin
          entry_state[other] = SCHEDULED;
          entry_due[other] = cycle;
        end
      end
      if (release_all_hold_off) begin
        hold_cleared_generation = fill_generation;
      end
      release_all_armed = 0;
    end

    // A held stray's beat 1 waits until the request for its ID is out
    stray_waiting = fill_active && fill_stray && stray_hold && beat0_done && entry_state[l2_fill_id] == FREE;

    // Next fill beat: a sender keeps valid and payload until the transfer
    if (!(l2_fill_valid && !l2_fill_ready)) begin
      l2_fill_valid_next <= 0;
      if (fill_active && beat0_done) begin
        if (!stray_waiting && !chance(100 * beat_gap / 16)) begin
          l2_fill_valid_next <= 1;
          l2_fill_beat_next <= 1;
          l2_fill_data_next <= fill_stray ? {8{STRAY_MARK, l2_fill_id}} : fill_beat(entry_line[l2_fill_id], 1'b1);
        end
      end else if (fill_active) begin
        l2_fill_valid_next <= 1;
      end else if (!fill_active && !chance(100 * fill_gap / 16)) begin
        if (stray_queue.size() != 0) begin
          {pick_free, stray_hold, id} = stray_queue.pop_front();
          if (pick_free) begin
            id = free_id(id[7:6], found);
            if (!found) begin
              fail($sformatf("stray fill for bank %0d, which has no free ID", id[7:6]));
            end
          end
          if (entry_state[id] != FREE) begin
            fail($sformatf("stray fill for ID %h, which is in use", id));
          end
          fill_active = 1;
          fill_stray = 1;
          l2_fill_valid_next <= 1;
          l2_fill_id_next <= id;
          l2_fill_beat_next <= 0;
          l2_fill_data_next <= {8{STRAY_MARK, id}};
        end else if (rst_n) begin
          id = pick_fill(found);
          if (found) begin
            entry_state[id] = ACTIVE;
            fill_active = 1;
            fill_stray = 0;
            l2_fill_valid_next <= 1;
            l2_fill_id_next <= id;
            l2_fill_beat_next <= 0;
            l2_fill_data_next <= fill_beat(entry_line[id], 1'b0);
          end
        end
      end
    end
    if (!rst_n && !fill_stray) begin
      l2_fill_valid_next <= 0;
    end

    // Miss port ready; it stays open through a reset so that a leaking request shows
    if (!rst_n || cycle < reset_window_end) begin
      l2_req_ready_next <= 1;
    end else if (req_mode == 2'd0 || (req_until != 0 && cycle >= req_until)) begin
      l2_req_ready_next <= 1;
    end else if (req_mode == 2'd1) begin
      l2_req_ready_next <= 0;
    end else if (req_mode == 2'd3) begin
      l2_req_ready_next <= stretch_ready();
    end else begin
      l2_req_ready_next <= chance(req_percent);
    end

    // Status
    held_count = 0;
    busy = fill_active || stray_queue.size() != 0;
    for (int other = 0; other < 256; other++) begin
      if (entry_state[other] == HELD) begin
        held_count++;
      end
      if (entry_state[other] != FREE) begin
        busy = 1;
      end
    end
  end

endmodule
