// Four-state check that no control output of yambio_tl1 is unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam longint RUN_CYCLES = 400;
  localparam longint FILL_DELAY_CYCLES = 12;
  localparam int EXPECTED_QUADS = 5;

  // Design ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [1:0] req_op = 2'd0;
  logic [159:0] req_addr = '0;
  logic [7:0] req_tile = '0;
  logic req_eot = 1'b0;
  logic tex_valid;
  logic tex_ready = 1'b1;
  logic [127:0] tex_data;
  logic l2_req_valid;
  logic l2_req_ready = 1'b1;
  logic [33:0] l2_req_line;
  logic [7:0] l2_req_id;
  logic l2_fill_valid = 1'b0;
  logic l2_fill_ready;
  logic [7:0] l2_fill_id = '0;
  logic l2_fill_beat = 1'b0;
  logic [255:0] l2_fill_data = '0;
  logic safety_flag;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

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

  // Clock at 909 ps
  always begin
    #0.454 core_clk = 1'b1;
    #0.455 core_clk = 1'b0;
  end

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Unknown outputs, each reported at its first unknown sample
  localparam int SIGNALS = 9;

  logic checking = 1'b0;
  int failures [SIGNALS];
  int unknown_count = 0;
  int quad_count = 0;
  int miss_count = 0;
  int fill_count = 0;

  task automatic check_known(input int index, input string name, input logic [255:0] value);
    if ((^value) === 1'bx) begin
      if (failures[index] == 0) begin
        $display("XCHECK FAIL cycle %0d: %s is unknown (%0h)", cycle, name, value);
      end
      failures[index]++;
      unknown_count++;
    end
  endtask

  // Outputs are sampled mid-cycle, so a valid seen here transfers at the next rising edge
  always @(negedge core_clk) begin
    if (checking) begin
      check_known(0, "req_ready", req_ready);
      check_known(1, "tex_valid", tex_valid);
      check_known(2, "l2_req_valid", l2_req_valid);
      check_known(3, "l2_fill_ready", l2_fill_ready);
      check_known(4, "safety_flag", safety_flag);
      check_known(5, "scan_out", scan_out);
      if (tex_valid === 1'b1) begin
        check_known(6, "tex_data", tex_data);
        quad_count++;
      end
      if (l2_req_valid === 1'b1) begin
        check_known(7, "l2_req_line", l2_req_line);
        check_known(8, "l2_req_id", l2_req_id);
      end
    end
  end

  // Bench L2, answering in miss order with data made from the line address
  logic [33:0] pending_line [$];
  logic [7:0] pending_id [$];
  longint pending_due [$];
  logic beat_taken = 1'b0;

  function automatic logic [255:0] beat_data(input logic [33:0] line, input logic beat);
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32*w +: 32] = {line[23:0], 3'd0, beat, w[3:0]};
    end
    return data;
  endfunction

  always @(negedge core_clk) begin
    if (beat_taken) begin
      if (l2_fill_beat) begin
        void'(pending_line.pop_front());
        void'(pending_id.pop_front());
        void'(pending_due.pop_front());
        fill_count++;
        l2_fill_valid = 1'b0;
        l2_fill_beat = 1'b0;
      end else begin
        l2_fill_beat = 1'b1;
        l2_fill_data = beat_data(pending_line[0], 1'b1);
      end
    end

    if (checking && l2_req_valid === 1'b1 && l2_req_ready) begin
      pending_line.push_back(l2_req_line);
      pending_id.push_back(l2_req_id);
      pending_due.push_back(cycle + FILL_DELAY_CYCLES);
      miss_count++;
    end

    if (!l2_fill_valid && pending_line.size() > 0 && pending_due[0] <= cycle) begin
      l2_fill_valid = 1'b1;
      l2_fill_beat = 1'b0;
      l2_fill_id = pending_id[0];
      l2_fill_data = beat_data(pending_line[0], 1'b0);
    end

    beat_taken = l2_fill_valid && l2_fill_ready === 1'b1;
  end

  // Request driver
  function automatic logic [39:0] texel_address(input logic [25:0] tag, input logic [5:0] set, input logic [1:0] bank, input logic [3:0] word);
    return {tag, set, bank, word, 2'b00};
  endfunction

  task automatic send(input logic [1:0] op, input logic [159:0] addr, input logic [7:0] tile, input logic eot);
    @(negedge core_clk);
    req_valid = 1'b1;
    req_op = op;
    req_addr = addr;
    req_tile = tile;
    req_eot = eot;
    while (req_ready !== 1'b1 && cycle < RUN_CYCLES) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    req_valid = 1'b0;
  endtask

  function automatic logic [159:0] config_packet(input logic [3:0] command, input logic [39:0] lane0, input logic [39:0] lane1);
    return {80'd0, lane1, lane0[39:4], command};
  endfunction

  logic [39:0] line_a;
  logic [39:0] line_b;
  logic [39:0] line_c;
  logic [39:0] line_d;
  logic [39:0] line_e;

  initial begin
    line_a = texel_address(26'h0000123, 6'd5, 2'd0, 4'd0);
    line_b = texel_address(26'h0000456, 6'd5, 2'd1, 4'd0);
    line_c = texel_address(26'h0000789, 6'd5, 2'd2, 4'd0);
    line_d = texel_address(26'h0000abc, 6'd5, 2'd3, 4'd0);
    line_e = texel_address(26'h0000def, 6'd5, 2'd2, 4'd0);

    // Reset
    repeat (RESET_CYCLES) begin
      @(negedge core_clk);
    end
    rst_n = 1'b1;
    checking = 1'b1;

    // Reference of tile 3, waiting for req_ready from the end of reset
    send(2'd1, config_packet(4'd1, 40'd0, 40'h00_0bad_cafe), 8'd3, 1'b0);

    // Misses in all four banks, then secondary misses on one line
    send(2'd0, {line_d + 40'd12, line_c + 40'd8, line_b + 40'd4, line_a}, 8'd3, 1'b0);
    send(2'd0, {line_b + 40'd60, line_b + 40'd56, line_b + 40'd52, line_b + 40'd48}, 8'd3, 1'b0);

    // Bank conflict closing tile 3, then flag clear and a rejected request
    send(2'd0, {line_e + 40'd4, line_e, line_c + 40'd4, line_c}, 8'd3, 1'b1);
    send(2'd1, config_packet(4'd2, 40'd0, 40'd0), 8'd0, 1'b0);
    send(2'd2, 160'd0, 8'd0, 1'b0);

    // Parity error on the filled line of way 0, then a tile with no reference
    repeat (60) begin
      @(negedge core_clk);
    end
    send(2'd1, config_packet(4'd4, line_a, 40'd0), 8'd0, 1'b0);
    send(2'd0, {line_a + 40'd12, line_a + 40'd8, line_a + 40'd4, line_a}, 8'd9, 1'b1);

    // Hits on filled lines
    send(2'd0, {line_d + 40'd4, line_d, line_c + 40'd60, line_c}, 8'd9, 1'b0);
  end

  // Verdict
  initial begin
    wait (cycle >= RUN_CYCLES);
    @(negedge core_clk);
    #0.1;
    if (quad_count != EXPECTED_QUADS) begin
      $display("XCHECK FAIL: %0d texel transfers, expected %0d", quad_count, EXPECTED_QUADS);
    end
    if (miss_count == 0 || fill_count == 0) begin
      $display("XCHECK FAIL: no L2 traffic (%0d misses, %0d fills)", miss_count, fill_count);
    end
    if (unknown_count == 0 && quad_count == EXPECTED_QUADS && miss_count > 0 && fill_count > 0) begin
      $display("XCHECK PASS: control outputs known for %0d cycles after reset, %0d texel transfers, %0d misses, %0d fills, safety_flag %b",
               RUN_CYCLES - RESET_CYCLES, quad_count, miss_count, fill_count, safety_flag);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples in %0d cycles after reset", unknown_count, RUN_CYCLES - RESET_CYCLES);
    end
    $finish;
  end

endmodule
