// Self-checking top-level testbench of yambio_tl1

module tl1_tb;
  import tl1_tb_pkg::*;

  localparam int FLAG_LAG_CYCLES = 8;
  localparam int SETTLE_CYCLES = 30;
  localparam int SYNC_TIMEOUT_CYCLES = 20000;
  localparam longint WATCHDOG_CYCLES = 150000;
  localparam int ERROR_LIMIT = 20;
  localparam int STALL_CYCLES = 50;

  // Clock, reset and cycle count
  real period_ns;
  logic core_clk;
  logic rst_n;
  longint cycle;
  logic checks_on;
  int reset_index;
  longint reset_last_low;

  // Design ports
  logic req_valid;
  logic req_ready;
  logic [1:0] req_op;
  logic [159:0] req_addr;
  logic [7:0] req_tile;
  logic req_eot;
  logic tex_valid;
  logic tex_ready;
  logic [127:0] tex_data;
  logic l2_req_valid;
  logic l2_req_ready;
  logic [33:0] l2_req_line;
  logic [7:0] l2_req_id;
  logic l2_fill_valid;
  logic l2_fill_ready;
  logic [7:0] l2_fill_id;
  logic l2_fill_beat;
  logic [255:0] l2_fill_data;
  logic safety_flag;
  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  // Test case
  string test_name;
  logic [31:0] seed;
  logic [STIM_BITS-1:0] stim [STIM_DEPTH];
  logic [EXP_BITS-1:0] expected [STIM_DEPTH];
  int unsigned flag_ones [STIM_DEPTH + 1];
  int record_count;

  // Request driver and sequencer state
  typedef struct {
    int index;
    int gap;
  } queued_request_t;
  queued_request_t request_queue [$];
  queued_request_t staged;
  logic staged_valid;
  int gap_left;
  int unsigned pushed_count;
  int unsigned accepted_count;
  int presented_index;
  int prepresented_index;
  logic next_req_valid;
  logic [1:0] next_req_op;
  logic [159:0] next_req_addr;
  logic [7:0] next_req_tile;
  logic next_req_eot;
  int next_presented_index;
  logic next_tex_ready;
  logic finished;
  int current_record;
  int applied_until;
  logic [1:0] tex_mode;
  logic [7:0] tex_percent;
  longint tex_until;
  logic [1:0] l2_req_mode;
  logic [7:0] l2_req_percent;
  longint l2_req_until;
  logic l2_req_order;
  logic l2_req_round_robin;
  logic [7:0] delay_min;
  logic [7:0] delay_max;
  logic [3:0] beat_gap;
  logic [3:0] fill_gap;
  logic fill_hold;
  logic fill_in_order;
  int unsigned fill_generation;
  logic [63:0] command_ring [64];
  int unsigned command_count;
  int unsigned command_write;
  int window_start_index;
  int window_stop_index;
  int unsigned sync_base;
  int unsigned sync_count;
  int aligned_gap;
  int calibration_late;
  int stall_record;
  int unsigned stall_expected;
  int unsigned stall_accepted;
  int unsigned stall_closed;

  // Scoreboard state
  typedef struct {
    int index;
    longint accepted;
    longint tex_low;
  } pending_quad_t;
  pending_quad_t pending [$];
  int last_accepted;
  int retired [16];
  longint tex_low_total;
  int max_latency;
  int unsigned latency_quads;
  int unsigned window_transfers;
  longint window_first;
  longint window_last;
  longint window_last_accept;
  int unsigned transfers;
  int unsigned error_count;
  logic [31:0] tex_random;

  // Helper status
  int unsigned held_count;
  logic l2_busy;
  int unsigned request_total;
  int unsigned refetch_total;
  int unsigned stray_total;
  int unsigned stray_start_total;
  logic stray_waiting;
  int unsigned reuse_total;
  int unsigned l2_errors;
  int unsigned monitor_errors;

  yambio_tl1 dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_addr      (req_addr),
    .req_tile      (req_tile),
    .req_eot       (req_eot),
    .tex_valid     (tex_valid),
    .tex_ready     (tex_ready),
    .tex_data      (tex_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_line   (l2_req_line),
    .l2_req_id     (l2_req_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_beat  (l2_fill_beat),
    .l2_fill_data  (l2_fill_data),
    .safety_flag   (safety_flag),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tl1_tb_l2 u_l2 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .checks_on         (checks_on),
    .seed              (seed),
    .cycle             (cycle),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_op            (req_op),
    .req_addr          (req_addr),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_line       (l2_req_line),
    .l2_req_id         (l2_req_id),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_ready     (l2_fill_ready),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_beat      (l2_fill_beat),
    .l2_fill_data      (l2_fill_data),
    .req_mode          (l2_req_mode),
    .req_percent       (l2_req_percent),
    .req_until         (l2_req_until),
    .req_order         (l2_req_order),
    .req_round_robin   (l2_req_round_robin),
    .delay_min         (delay_min),
    .delay_max         (delay_max),
    .beat_gap          (beat_gap),
    .fill_gap          (fill_gap),
    .hold              (fill_hold),
    .in_order          (fill_in_order),
    .fill_generation   (fill_generation),
    .command_ring      (command_ring),
    .command_count     (command_count),
    .held_count        (held_count),
    .busy              (l2_busy),
    .request_total     (request_total),
    .refetch_total     (refetch_total),
    .stray_total       (stray_total),
    .stray_start_total (stray_start_total),
    .stray_waiting     (stray_waiting),
    .reuse_total       (reuse_total),
    .error_count       (l2_errors)
  );

  tl1_tb_monitor u_monitor (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .checks_on     (checks_on),
    .cycle         (cycle),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .tex_valid     (tex_valid),
    .tex_ready     (tex_ready),
    .tex_data      (tex_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_line   (l2_req_line),
    .l2_req_id     (l2_req_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .error_count   (monitor_errors)
  );

  function automatic int unsigned total_errors();
    return error_count + l2_errors + monitor_errors;
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total_errors(), test_name);
    end
    $finish;
  endtask

  task automatic fail(input string text);
    if (!finished) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
    error_count++;
  endtask

  // Record fields
  function automatic logic [3:0] kind_of(input int index);
    return stim[index][207:204];
  endfunction

  function automatic logic [31:0] arg_of(input int index);
    return stim[index][203:172];
  endfunction

  function automatic logic [1:0] op_of(input int index);
    return stim[index][171:170];
  endfunction

  function automatic logic flag_of(input int index);
    return expected[index][128];
  endfunction

  function automatic logic mark_of(input int index);
    return expected[index][131];
  endfunction

  // Clock
  initial begin
    core_clk = 0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles, at record %0d", test_name, WATCHDOG_CYCLES,
                   current_record));
    fail($sformatf("watchdog: %0d requests not accepted, %0d quads and %0d held fills outstanding",
                   pushed_count - accepted_count, pending.size(), held_count));
    finish_run();
  end

  always @(posedge core_clk) begin
    if (total_errors() >= ERROR_LIMIT) begin
      finish_run();
    end
  end

  // Texel port ready
  always @(posedge core_clk) begin
    if (!rst_n) begin
      next_tex_ready <= 1;
    end else if (tex_mode == 2'd0 || (tex_until != 0 && cycle >= tex_until)) begin
      next_tex_ready <= 1;
    end else if (tex_mode == 2'd1) begin
      next_tex_ready <= 0;
    end else begin
      tex_random = scramble(tex_random);
      next_tex_ready <= (tex_random % 100) < tex_percent;
    end
  end

  // Request port: the next queued request goes out once the port is free. Inputs of the
  // design change on the falling edge.
  always @(posedge core_clk) begin
    if (req_valid && req_ready) begin
      accepted_count++;
    end
    if (!req_valid || req_ready) begin
      next_req_valid <= 0;
      next_presented_index <= -1;
      if (!staged_valid && request_queue.size() != 0) begin
        staged = request_queue.pop_front();
        staged_valid = 1;
        gap_left = staged.gap;
      end
      if (staged_valid) begin
        if (gap_left == 0) begin
          next_req_valid <= 1;
          next_req_op <= op_of(staged.index);
          next_req_addr <= stim[staged.index][159:0];
          next_req_tile <= stim[staged.index][169:162];
          next_req_eot <= stim[staged.index][161];
          next_presented_index <= staged.index;
          staged_valid = 0;
        end else begin
          gap_left--;
        end
      end
    end
  end

  // Stall check: the requests accepted from the stall record on, until req_ready has stayed low
  // with a request waiting for STALL_CYCLES cycles
  always @(posedge core_clk) begin
    if (stall_record >= 0) begin
      if (req_valid && req_ready) begin
        stall_accepted++;
        stall_closed = 0;
      end else if (req_valid) begin
        stall_closed++;
      end
      if (stall_closed == STALL_CYCLES) begin
        $display("stall at record %0d: %0d requests accepted, then req_ready low", stall_record, stall_accepted);
        if (stall_accepted != stall_expected) begin
          fail($sformatf("record %0d: %0d requests accepted before req_ready stayed low, expected %0d", stall_record,
                         stall_accepted, stall_expected));
        end
        stall_record = -1;
      end
    end
  end

  always @(negedge core_clk) begin
    req_valid <= next_req_valid;
    req_op <= next_req_op;
    req_addr <= next_req_addr;
    req_tile <= next_req_tile;
    req_eot <= next_req_eot;
    presented_index <= next_presented_index;
    tex_ready <= next_tex_ready;
  end

  // Scoreboard: texels in request order, latency, throughput and the safety flag
  always @(posedge core_clk) begin
    pending_quad_t quad;
    int latency;
    int low;
    int high;
    int unsigned ones;
    logic stray_word;

    if (!tex_ready) begin
      tex_low_total++;
    end

    // No output is judged before the first reset has reached the pin register: a gate-level
    // run starts from random flop states (checks_on rises two cycles into the first reset).
    if (checks_on && req_valid && req_ready) begin
      if (presented_index < 0) begin
        fail("request accepted that the bench did not present");
      end else begin
        last_accepted = presented_index;
        if (op_of(presented_index) == 2'd0) begin
          quad.index = presented_index;
          quad.accepted = cycle;
          quad.tex_low = tex_low_total;
          pending.push_back(quad);
        end
        if (presented_index > window_start_index && presented_index < window_stop_index) begin
          if (window_last_accept != 0 && cycle != window_last_accept + 1) begin
            fail($sformatf("request port stalled for %0d cycles in the throughput window",
                           cycle - window_last_accept - 1));
          end
          window_last_accept = cycle;
        end
      end
    end

    if (checks_on && tex_valid && tex_ready) begin
      transfers++;
      if (pending.size() == 0) begin
        fail($sformatf("texel transfer %h with no quad outstanding", tex_data));
      end else begin
        quad = pending.pop_front();
        for (int lane = 0; lane < 4; lane++) begin
          stray_word = tex_data[32*lane+8 +: 24] == STRAY_MARK;
          if (stray_word && tex_data[32*lane +: 32] != expected[quad.index][32*lane +: 32]) begin
            fail($sformatf("record %0d lane %0d: texel %h is data of a stray fill", quad.index, lane,
                           tex_data[32*lane +: 32]));
          end
        end
        if (tex_data !== expected[quad.index][127:0]) begin
          fail($sformatf("record %0d: texels %h, expected %h", quad.index, tex_data, expected[quad.index][127:0]));
        end
        latency = int'(cycle - quad.accepted);
        if (mark_of(quad.index) && quad.tex_low == tex_low_total) begin
          latency_quads++;
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (latency > HIT_LATENCY_LIMIT) begin
            fail($sformatf("record %0d: hit latency %0d cycles, limit %0d", quad.index, latency,
                           HIT_LATENCY_LIMIT));
          end
        end
        if (quad.index > window_start_index && quad.index < window_stop_index) begin
          if (window_transfers == 0) begin
            window_first = cycle;
          end
          window_last = cycle;
          window_transfers++;
        end
        retired[cycle % 16] = quad.index;
      end
    end

    // A reset forgets every request accepted before it
    if (!rst_n) begin
      pending.delete();
      last_accepted = reset_index;
      for (int slot = 0; slot < 16; slot++) begin
        retired[slot] = reset_index;
      end
      reset_last_low = cycle;
    end

    // The flag may lag its end-of-tile quad's transfer by a few cycles and may lead it
    retired[(cycle + 1) % 16] = retired[cycle % 16];
    if (checks_on && cycle > reset_last_low + 2) begin
      low = retired[(cycle + 16 - FLAG_LAG_CYCLES) % 16];
      high = last_accepted;
      if (high < low) begin
        high = low;
      end
      ones = flag_ones[high + 1] - flag_ones[low];
      if (safety_flag && ones == 0) begin
        fail($sformatf("safety_flag high, but no request from record %0d to %0d leaves it high", low, high));
      end
      if (!safety_flag && ones == int'(high - low + 1)) begin
        fail($sformatf("safety_flag low, but every request from record %0d to %0d leaves it high", low, high));
      end
    end
  end

  // Sequencer. It acts on falling edges, so that every process on the rising edge sees
  // its settings and queued requests in the same cycle whatever the scheduling order.
  task automatic queue_request(input int index, input int gap);
    queued_request_t entry;
    entry.index = index;
    entry.gap = gap;
    request_queue.push_back(entry);
    pushed_count++;
  endtask

  task automatic wait_accepted();
    while (accepted_count != pushed_count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic push_command(input logic [3:0] command, input logic [33:0] line, input logic [15:0] delay,
                              input logic [7:0] id, input logic [1:0] flags);
    command_ring[command_write % 64] <= {command, line, delay, id, flags};
    command_write++;
    command_count <= command_write;
  endtask

  function automatic int next_request(input int index);
    for (int next = index + 1; next < record_count; next++) begin
      if (kind_of(next) == K_REQ) begin
        return next;
      end
      if (kind_of(next) != K_TEX && kind_of(next) != K_L2REQ && kind_of(next) != K_L2FILL
          && kind_of(next) != K_WINDOW && kind_of(next) != K_RELEASE && kind_of(next) != K_RELEASE_ALL) begin
        return -1;
      end
    end
    return -1;
  endfunction

  task automatic present(input int index);
    logic [31:0] arg;
    int gap;
    arg = arg_of(index);
    gap = int'(arg & 32'hFFFF);
    if (arg[16]) begin
      if (aligned_gap < 0) begin
        fail($sformatf("record %0d needs the calibrated gap, but no calibration found the fill's slot", index));
      end else begin
        gap += aligned_gap;
      end
    end
    if (prepresented_index != index) begin
      queue_request(index, gap);
    end
    prepresented_index = -1;
    while (request_queue.size() >= 2) begin
      @(negedge core_clk);
    end
  endtask

  task automatic settle(input string what);
    int quiet;
    longint start;
    int unsigned requests;
    wait_accepted();
    quiet = 0;
    start = cycle;
    requests = request_total;
    while (quiet < SETTLE_CYCLES) begin
      @(negedge core_clk);
      if (pending.size() == 0 && !l2_busy && requests == request_total) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      requests = request_total;
      if (cycle - start > SYNC_TIMEOUT_CYCLES) begin
        fail($sformatf("%s: %0d quads and %0d held fills still outstanding after %0d cycles", what,
                       pending.size(), held_count, SYNC_TIMEOUT_CYCLES));
        if (stray_waiting) begin
          fail("beat 1 of a stray fill still waits, because no request with its ID went out");
        end
        finish_run();
      end
    end
  endtask

  task automatic sync(input int index);
    int unsigned count;
    logic [31:0] arg;
    arg = arg_of(index);
    settle($sformatf("sync at record %0d", index));
    sync_count++;
    if (stall_record >= 0) begin
      fail($sformatf("record %0d: req_ready never stayed low for %0d cycles after %0d requests, expected after %0d",
                     stall_record, STALL_CYCLES, stall_accepted, stall_expected));
      stall_record = -1;
    end
    if (safety_flag !== flag_of(index)) begin
      fail($sformatf("record %0d: safety_flag %b after every request before it has left, expected %b", index,
                     safety_flag, flag_of(index)));
    end
    count = request_total - sync_base;
    if (arg[0]) begin
      if (count != expected[index][31:0]) begin
        fail($sformatf("record %0d: %0d L2 requests since the last sync, expected %0d", index, count,
                       expected[index][31:0]));
      end
    end
    if (arg[2]) begin
      calibrate(index, arg[15:8], int'(count) - int'(arg[23:16]));
    end
    sync_base = request_total;
  endtask

  // Fill slot calibration. A round's lookups of its fills' victims, sent after a request gap
  // of offset cycles, hit while their slots come before the fills' and fetch the victims again
  // after. The gap one below the first offset that fetches one puts a lookup's tag compare on
  // the edge of its fill's tag write. Later offsets must fetch at least as many.
  task automatic calibrate(input int index, input int offset, input int late);
    if (late < 0 || late > 4) begin
      fail($sformatf("record %0d: %0d victim lookups fetched again, out of 4", index, late));
    end else if (late < calibration_late) begin
      fail($sformatf("record %0d: %0d victim lookups after their fills at gap %0d, but %0d at a shorter gap", index,
                     late, offset, calibration_late));
    end
    if (late > 0 && aligned_gap < 0) begin
      if (offset == 0) begin
        fail($sformatf("record %0d: victim lookups come after their fills even at gap 0", index));
      end else begin
        aligned_gap = offset - 1;
        $display("fill slot calibration: gap %0d, %0d of 4 banks at the edge of the fill", aligned_gap, late);
      end
    end
    if (late > calibration_late) begin
      calibration_late = late;
    end
  endtask

  task automatic reset_block(input int index, input logic first);
    int unsigned cycles;
    int next;
    logic [31:0] arg;
    arg = arg_of(index);
    cycles = arg & 32'hFFFF;
    wait_accepted();
    reset_index = index;
    rst_n <= 0;
    if (first) begin
      @(negedge core_clk);
      @(negedge core_clk);
      checks_on = 1;
      cycles = cycles - 2;
    end

    // Settings up to the next request act at once, and that request waits at the port
    // from the first cycle of the reset
    next = next_request(index);
    for (int record = index + 1; record < next; record++) begin
      apply_control(record);
      applied_until = record;
    end
    if (next >= 0) begin
      queue_request(next, 0);
      prepresented_index = next;
    end
    if (arg[16]) begin
      push_command(L2_STRAY, '0, '0, arg[25:18], {1'b0, arg[17]});
    end
    repeat (cycles) @(negedge core_clk);
    rst_n <= 1;
    sync_base = request_total;
  endtask

  // Settings and L2 commands, which take no time
  task automatic apply_control(input int index);
    logic [31:0] arg;
    arg = arg_of(index);
    case (kind_of(index))
      K_TEX: begin
        tex_mode = arg[1:0];
        tex_percent = arg[15:8];
        tex_until = (arg[31:16] != 0) ? cycle + longint'(arg[31:16]) : 0;
      end
      K_L2REQ: begin
        l2_req_mode = arg[1:0];
        l2_req_percent = arg[15:8];
        l2_req_until = (arg[31:16] != 0) ? cycle + longint'(arg[31:16]) : 0;
        l2_req_order = arg[2];
        l2_req_round_robin = arg[3];
      end
      K_L2FILL: begin
        delay_min = arg[7:0];
        delay_max = arg[15:8];
        beat_gap = arg[19:16];
        fill_gap = arg[23:20];
        fill_hold = arg[24];
        fill_in_order = arg[25];
        fill_generation++;
      end
      K_RELEASE: begin
        push_command(L2_RELEASE, stim[index][39:6], arg[15:0], '0, 2'b00);
      end
      K_RELEASE_ALL: begin
        push_command(L2_RELEASE_ALL, '0, arg[15:0], '0, {1'b0, arg[16]});
      end
      default: begin
      end
    endcase
  endtask

  initial begin
    int index;
    logic [31:0] arg;
    string path;
    logic first_reset;
    logic done;
    int unsigned strays;

    // Quiet start
    rst_n = 0;
    cycle = 0;
    checks_on = 0;
    reset_index = 0;
    reset_last_low = 0;
    req_valid = 0;
    req_op = '0;
    req_addr = '0;
    req_tile = '0;
    req_eot = 0;
    next_req_valid = 0;
    next_req_op = '0;
    next_req_addr = '0;
    next_req_tile = '0;
    next_req_eot = 0;
    next_presented_index = -1;
    next_tex_ready = 1;
    test_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    presented_index = -1;
    prepresented_index = -1;
    staged_valid = 0;
    gap_left = 0;
    pushed_count = 0;
    accepted_count = 0;
    finished = 0;
    current_record = 0;
    applied_until = -1;
    tex_mode = 2'd0;
    tex_percent = 8'd100;
    tex_until = 0;
    tex_ready = 1;
    l2_req_mode = 2'd0;
    l2_req_percent = 8'd100;
    l2_req_until = 0;
    l2_req_order = 0;
    l2_req_round_robin = 0;
    delay_min = 8'd8;
    delay_max = 8'd40;
    beat_gap = 4'd0;
    fill_gap = 4'd0;
    fill_hold = 0;
    fill_in_order = 0;
    fill_generation = 0;
    for (int slot = 0; slot < 64; slot++) begin
      command_ring[slot] = '0;
    end
    command_count = 0;
    command_write = 0;
    window_start_index = -1;
    window_stop_index = -1;
    sync_base = 0;
    sync_count = 0;
    aligned_gap = -1;
    calibration_late = 0;
    stall_record = -1;
    stall_expected = 0;
    stall_accepted = 0;
    stall_closed = 0;
    last_accepted = 0;
    for (int slot = 0; slot < 16; slot++) begin
      retired[slot] = 0;
    end
    tex_low_total = 0;
    max_latency = 0;
    latency_quads = 0;
    window_transfers = 0;
    window_first = 0;
    window_last = 0;
    window_last_accept = 0;
    transfers = 0;
    error_count = 0;
    for (int record = 0; record < STIM_DEPTH; record++) begin
      stim[record] = '0;
      expected[record] = '0;
    end

    // Case files
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 32'd1;
    void'($value$plusargs("seed=%d", seed));
    tex_random = (seed * 32'h85EBCA6B) ^ 32'h6A09E667;
    path = {"tests/cases/", test_name, ".stim.hex"};
    $readmemh(path, stim);
    path = {"tests/cases/", test_name, ".exp.hex"};
    $readmemh(path, expected);
    record_count = 0;
    while (record_count < STIM_DEPTH && kind_of(record_count) != K_END) begin
      record_count++;
    end
    if (record_count == 0 || record_count == STIM_DEPTH) begin
      fail($sformatf("test %s: no case in tests/cases, or no end record", test_name));
      finish_run();
    end
    for (int record = 0; record < record_count; record++) begin
      if (kind_of(record) == K_WINDOW) begin
        if (arg_of(record) & 1) begin
          window_start_index = record;
        end else begin
          window_stop_index = record;
        end
      end
    end
    flag_ones[0] = 0;
    for (int record = 0; record < STIM_DEPTH; record++) begin
      flag_ones[record + 1] = flag_ones[record] + int'(flag_of(record));
    end
    $display("test %s, seed %0d, %0d records, period %0.3f ns", test_name, seed, record_count, period_ns);

    // Records in order
    first_reset = 1;
    index = 0;
    done = 0;
    while (!done) begin
      arg = arg_of(index);
      current_record = index;
      case (kind_of(index))
        K_REQ: begin
          present(index);
        end
        K_SYNC: begin
          sync(index);
        end
        K_RESET: begin
          reset_block(index, first_reset);
          first_reset = 0;
        end
        K_TEX, K_L2REQ, K_L2FILL, K_RELEASE, K_RELEASE_ALL: begin
          if (index > applied_until) begin
            wait_accepted();
            apply_control(index);
          end
        end
        K_STRAY: begin
          wait_accepted();
          strays = arg[8] ? stray_start_total + 1 : stray_total + 1;
          push_command(L2_STRAY, '0, '0, arg[7:0], arg[9:8]);
          while ((arg[8] ? stray_start_total : stray_total) < strays) begin
            @(negedge core_clk);
          end
        end
        K_WAIT: begin
          wait_accepted();
          repeat (arg) @(negedge core_clk);
        end
        K_WINDOW: begin
        end
        K_WAIT_L2: begin
          wait_accepted();
          while (held_count < arg) begin
            @(negedge core_clk);
          end
        end
        K_STALL: begin
          wait_accepted();
          stall_expected = arg;
          stall_accepted = 0;
          stall_closed = 0;
          stall_record = index;
        end
        K_END: begin
          done = 1;
        end
        default: begin
          fail($sformatf("record %0d has unknown kind %0d", index, kind_of(index)));
        end
      endcase
      if (!done) begin
        index++;
      end
    end

    // Final drain and figures
    sync(index);
    $display("test %s: %0d records, %0d texel transfers, %0d syncs", test_name, record_count, transfers, sync_count);
    $display("test %s: %0d L2 requests, %0d refetches, %0d IDs reused for another line within 100 cycles of a fill",
             test_name, request_total, refetch_total, reuse_total);
    if (window_start_index >= 0) begin
      if (window_transfers != unsigned'(window_stop_index - window_start_index - 1)) begin
        fail($sformatf("throughput window: %0d transfers for %0d quads", window_transfers,
                       window_stop_index - window_start_index - 1));
      end else if (window_last - window_first + 1 < WINDOW_MIN_CYCLES) begin
        fail($sformatf("throughput window of %0d cycles is too short", window_last - window_first + 1));
      end else begin
        $display("FIGURE hit_quads_per_cycle %0.3f",
                 real'(window_transfers) / real'(window_last - window_first + 1));
        if (window_transfers != window_last - window_first + 1) begin
          fail($sformatf("throughput window: %0d transfers in %0d cycles", window_transfers,
                         window_last - window_first + 1));
        end
      end
    end
    if (latency_quads != 0) begin
      $display("FIGURE hit_latency_cycles %0d", max_latency);
    end
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
