// Scan shift testbench for a placed netlist, run by scripts/scan_sim.py with its chain list
`timescale 1ns/1ps

module scan_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam int PATTERN_BITS = 200;
  localparam int MAX_CYCLES = 65536;
  localparam real HALF_PERIOD_NS = 5.0;

  logic shift_clock = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  // Every other input stays open, because shift selects SI at every flop
  `DUT dut (
    .`SCAN_CLOCK (shift_clock),
`ifdef HELD_CLOCK
    .`HELD_CLOCK (1'b0),
`endif
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int chain_count;
  int chain_port [PORTS];
  int chain_length [PORTS];
  int chain_inverted [PORTS];
  int mismatches [PORTS];
  int checked [PORTS];
  logic [PORTS-1:0] history [MAX_CYCLES];

  string chain_file;
  int file;
  int port;
  int length;
  int inverted;
  int longest;
  int cycles;
  int failed;
  int seed = 7;
  string outcome;
  string polarity;
  logic expected;
  logic observed;

  initial begin
    // Chain list
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains= file given");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", chain_file);
      $finish;
    end
    chain_count = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d\n", port, length, inverted) == 3) begin
      chain_port[chain_count] = port;
      chain_length[chain_count] = length;
      chain_inverted[chain_count] = inverted;
      mismatches[chain_count] = 0;
      checked[chain_count] = 0;
      if (length > longest) begin
        longest = length;
      end
      chain_count++;
    end
    $fclose(file);
    cycles = longest + PATTERN_BITS;
    if (chain_count == 0 || longest == 0 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %0d chains read, longest %0d flops", chain_count, longest);
      $finish;
    end

    // Shift, one random vector on every scan_in per edge
    void'($urandom(seed));
    for (int edge_number = 0; edge_number < cycles; edge_number++) begin
      for (int bit_index = 0; bit_index < PORTS; bit_index++) begin
        scan_in[bit_index] = $urandom % 2;
      end
      history[edge_number] = scan_in;
      #(HALF_PERIOD_NS);
      shift_clock = 1'b1;
      #(HALF_PERIOD_NS);
      shift_clock = 1'b0;

      // After edge e, a chain of L flops shows the bit that went in before edge e - L + 1
      for (int chain = 0; chain < chain_count; chain++) begin
        if (edge_number >= chain_length[chain] - 1 && checked[chain] < PATTERN_BITS) begin
          expected = history[edge_number - chain_length[chain] + 1][chain_port[chain]] ^ chain_inverted[chain][0];
          observed = scan_out[chain_port[chain]];
          if (observed !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("chain %0d: first mismatch after edge %0d, scan_out %b, expected %b",
                       chain_port[chain], edge_number, observed, expected);
            end
            mismatches[chain]++;
          end
          checked[chain]++;
        end
      end
    end

    // Verdict
    failed = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      outcome = "ok";
      if (mismatches[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        outcome = "FAIL";
        failed++;
      end
      polarity = chain_inverted[chain] ? "inverting" : "not inverting";
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d mismatches, %s",
               chain_port[chain], chain_length[chain], polarity, checked[chain], mismatches[chain], outcome);
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", chain_count, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains, %0d shift cycles", failed, chain_count, cycles);
    end
    $finish;
  end

endmodule
