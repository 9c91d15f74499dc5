// L2 fill beats pass an input register, which doubles as the skid slot behind the registered
// l2_fill_ready, into one fill register that is broadcast to the four banks. The bank in
// l2_fill_id[7:6] sees fill_valid, and the register waits for that bank's fill_ready.
//
// Whether a fill answers a request is decided here, for the edge at which its beat 0 is taken at
// the L2 port, and nothing later changes it. A table holds one bit per ID, set one edge after the
// request's transfer on l2_req_* (from the miss arbiter's sent register) and cleared when beat 0
// of its answer has been taken. The table is read in the cycle after the beat, with the beat's
// ID from a register, so the port's input paths do not reach it. At that edge the table holds
// exactly the requests transferred before the beat and not yet answered. The beat is held in
// either register meanwhile, with no valid bit to any bank, and then passed on or dropped; a
// beat 1 follows its beat 0. A bank therefore gets only the answers to its requests.
module tl1_fill_router
  import tl1_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_reset,
  input  logic                 bank_port_reset,
  input  logic                 scan_en,
  input  logic                 sent_valid,
  input  logic [7:0]           sent_id,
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

  logic                               transfer;
  logic                               take;
  logic                               port_beat0;
  logic [7:0]                         port_id;
  logic [BANKS*PRQ_DEPTH-1:0]         outstanding;
  logic                               answer;
  logic                               beat0_keep;
  logic                               beat1_keep;
  logic                               input_valid;
  logic                               input_fresh;
  logic                               input_live;
  logic                               input_valid_next;
  logic                               input_from_port;
  logic [PAYLOAD_WIDTH-1:0]           input_payload;
  logic [PAYLOAD_WIDTH-1:0]           port_payload;
  logic [PAYLOAD_WIDTH-1:0]           fill_source;
  logic                               fill_load;
  logic                               fill_source_undecided;
  logic                               fill_undecided;
  logic                               fill_undecided_next;
  logic [BANKS-1:0]                   fill_valid_next;
  logic                               fill_free;
  logic [1:0]                         fill_bank;
  logic [1:0]                         fill_source_bank;
  logic                               input_clk;
  logic                               fill_clk;

  assign transfer = l2_fill_valid & l2_fill_ready;
  assign port_payload = {l2_fill_id, l2_fill_beat, l2_fill_data};

  // Beat 0 taken at the last edge, and its ID
  always_ff @(posedge clk) begin
    if (reset) begin
      port_beat0 <= 1'b0;
    end else begin
      port_beat0 <= transfer & ~l2_fill_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && !l2_fill_beat) begin
      port_id <= l2_fill_id;
    end
  end

  // Outstanding requests. A beat 0 whose ID has its bit set is the answer; the bit is cleared at
  // the edge that ends the decision cycle. At most one request per ID is outstanding, so the set
  // of a new request and the clear of an answer never meet on one bit.
  always_comb begin
    answer = 1'b0;
    for (int k = 0; k < BANKS * PRQ_DEPTH; k++) begin
      if (port_id == {2'(k / PRQ_DEPTH), 6'(k % PRQ_DEPTH)} && outstanding[k]) begin
        answer = 1'b1;
      end
    end
  end

  for (genvar k = 0; k < BANKS * PRQ_DEPTH; k++) begin : g_outstanding
    localparam logic [7:0] ID = {2'(k / PRQ_DEPTH), 6'(k % PRQ_DEPTH)};

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding[k] <= 1'b0;
      end else if (sent_valid && sent_id == ID) begin
        outstanding[k] <= 1'b1;
      end else if (port_beat0 && answer && port_id == ID) begin
        outstanding[k] <= 1'b0;
      end
    end
  end

  // Beat 1 follows the decision made for its beat 0, which may be the one made in this cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat0_keep <= 1'b0;
    end else if (port_beat0) begin
      beat0_keep <= answer;
    end
  end

  assign beat1_keep = port_beat0 ? answer : beat0_keep;
  assign take = transfer & (~l2_fill_beat | beat1_keep);

  // A beat 0 in its decision cycle sits in the input register or, if that was empty and the fill
  // register free, in the fill register with no valid bit. A dropped one frees its register.
  assign input_live = input_valid & (~input_fresh | answer);
  assign fill_free = ~(|(fill_valid & ~fill_ready)) & ~(fill_undecided & answer);

  // Input register, held while the fill register is busy
  assign input_valid_next = fill_free ? input_live & take : input_live | take;
  assign input_from_port = take & (fill_free ? input_live : 1'b1);

  tl1_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (~input_live | fill_free),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_payload <= port_payload;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_fresh <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      input_fresh <= input_from_port & ~l2_fill_beat;
    end
  end

  // Fill register. A beat from the input register has its decision; a beat 0 straight from the
  // port waits one cycle for it.
  assign fill_source = input_live ? input_payload : port_payload;
  assign fill_source_bank = fill_source[PAYLOAD_WIDTH-1 -: 2];
  assign fill_load = fill_free & (input_live | take);
  assign fill_source_undecided = ~input_live & ~l2_fill_beat;

  always_comb begin
    fill_valid_next = fill_valid & ~fill_ready;
    fill_undecided_next = 1'b0;
    if (fill_undecided && answer) begin
      fill_valid_next[fill_bank] = 1'b1;
    end
    if (fill_load) begin
      if (fill_source_undecided) begin
        fill_undecided_next = 1'b1;
      end else begin
        fill_valid_next[fill_source_bank] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_port_reset) begin
      fill_valid <= '0;
      fill_undecided <= 1'b0;
    end else begin
      fill_valid <= fill_valid_next;
      fill_undecided <= fill_undecided_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      l2_fill_ready <= 1'b0;
    end else begin
      l2_fill_ready <= ~(input_valid_next & (|fill_valid_next | fill_undecided_next));
    end
  end

`ifndef SYNTHESIS
  // Simulation only. Assertions are judged once a reset of two cycles or more has acted, since the
  // banks' gate-level runs start the top's flops, the reset pipeline's too, from random states.
  logic [1:0] reset_cycles = '0;
  wire reset_seen = reset_cycles == 2'd2;
  always_ff @(posedge clk) reset_cycles <= reset_seen ? 2'd2 : reset ? reset_cycles + 1'b1 : 2'd0;
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      // A beat is never taken with both registers full.
      if (take) begin
        assert (!input_live || fill_free);
      end
      // A beat 0 is decided in the cycle after it was taken, so at most one is undecided.
      assert (!(input_fresh && fill_undecided));
      if (input_fresh || fill_undecided) begin
        assert (port_beat0);
      end
    end
  end
  // l2_fill_ready falls only between beat 1 of one fill and beat 0 of the next.
  logic last_beat;
  logic ready_before;
  always_ff @(posedge clk) begin
    ready_before <= l2_fill_ready;
    if (reset) begin
      last_beat <= 1'b1;
    end else if (transfer) begin
      last_beat <= l2_fill_beat;
    end
    if (reset_seen && !reset && !port_reset && ready_before && !l2_fill_ready) begin
      assert (last_beat);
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
    fill_bank <= fill_source_bank;
    fill_id <= fill_source[BEAT_BITS+1 +: 6];
    fill_beat <= fill_source[BEAT_BITS];
    fill_data <= fill_source[BEAT_BITS-1:0];
  end

endmodule
