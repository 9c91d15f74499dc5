// L2 fill beats pass an input register, which doubles as the skid slot behind the registered
// l2_fill_ready, into one fill register that is broadcast to the four banks. The bank in
// l2_fill_id[7:6] sees fill_valid, and the register waits for that bank's fill_ready.
//
// A bank marks a primary as sent when the miss arbiter takes its miss, but the request can wait
// there until l2_req_ready rises. A beat 0 whose ID matches a miss still waiting in the arbiter
// is therefore accepted and dropped here, with its beat 1, so that no bank takes a fill for a
// request that the L2 has not seen. The bank itself drops every other fill that answers no
// outstanding request.
module tl1_fill_router
  import tl1_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_reset,
  input  logic                 bank_port_reset,
  input  logic                 scan_en,
  input  logic [BANKS+1:0]     waiting_valid,
  input  logic [BANKS+1:0][7:0] waiting_id,
  input  logic                 l2_fill_valid,
  output logic                 l2_fill_ready,
  input  logic [7:0]           l2_fill_id,
  input  logic                 l2_fill_beat,
  input  logic [BEAT_BITS-1:0] l2_fill_data,
  output logic [BANKS-1:0]     fill_valid,
  input  logic [BANKS-1:0]     fill_ready,
  output logic [5:0]           fill_id,
  output logic                 fill_beat,
  output logic [BEAT_BITS-1:0] fill_data
);

  localparam int PAYLOAD_WIDTH = 8 + 1 + BEAT_BITS;

  logic                     transfer;
  logic                     waiting;
  logic                     beat1_keep;
  logic                     take;
  logic                     input_valid;
  logic                     input_valid_next;
  logic [PAYLOAD_WIDTH-1:0] input_payload;
  logic [PAYLOAD_WIDTH-1:0] port_payload;
  logic [PAYLOAD_WIDTH-1:0] fill_source;
  logic [BANKS-1:0]         fill_valid_next;
  logic                     fill_free;
  logic [1:0]               fill_bank;
  logic                     input_clk;
  logic                     fill_clk;

  assign transfer = l2_fill_valid & l2_fill_ready;
  assign port_payload = {l2_fill_id, l2_fill_beat, l2_fill_data};
  assign fill_free = ~|(fill_valid & ~fill_ready);

  // Fills for misses still in the arbiter
  always_comb begin
    waiting = 1'b0;
    for (int w = 0; w < BANKS + 2; w++) begin
      if (waiting_valid[w] && waiting_id[w] == l2_fill_id) begin
        waiting = 1'b1;
      end
    end
  end

  assign take = transfer & (l2_fill_beat ? beat1_keep : ~waiting);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat1_keep <= 1'b0;
    end else if (transfer && !l2_fill_beat) begin
      beat1_keep <= ~waiting;
    end
  end

  // Input register, held while the fill register is busy
  assign input_valid_next = fill_free ? input_valid & take : input_valid | take;

  tl1_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (~input_valid | fill_free),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_payload <= port_payload;
  end

  // Fill register
  assign fill_source = input_valid ? input_payload : port_payload;
  assign fill_bank = fill_source[PAYLOAD_WIDTH-1 -: 2];

  always_comb begin
    fill_valid_next = fill_valid & ~fill_ready;
    if (fill_free) begin
      fill_valid_next = '0;
      if (input_valid || take) begin
        fill_valid_next[fill_bank] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_port_reset) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= fill_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      l2_fill_ready <= 1'b0;
    end else begin
      l2_fill_ready <= ~(input_valid_next & (|fill_valid_next));
    end
  end

`ifndef SYNTHESIS
  // Simulation only. Assertions are judged once a reset of two cycles or more has acted, since the
  // banks' gate-level runs start the top's flops, the reset pipeline's too, from random states.
  logic [1:0] reset_cycles = '0;
  wire reset_seen = reset_cycles == 2'd2;
  always_ff @(posedge clk) reset_cycles <= reset_seen ? 2'd2 : reset ? reset_cycles + 1'b1 : 2'd0;
  // A beat is never taken with both registers full.
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && transfer) begin
      assert (!input_valid || fill_free);
    end
  end
`endif

  tl1_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_free),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_id <= fill_source[BEAT_BITS+1 +: 6];
    fill_beat <= fill_source[BEAT_BITS];
    fill_data <= fill_source[BEAT_BITS-1:0];
  end

endmodule
