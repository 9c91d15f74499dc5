// Fill buffer. Beat 0 of a fill holds bytes 0 to 31 of the line and beat 1
// bytes 32 to 63. A fill is kept when, at its beat 0, its ID names a primary
// that was sent and has no fill yet; any other fill is taken and dropped. A kept fill takes
// the next slot, serves the drains from the buffer and is released when the
// PRQ frees its primary.
module tl1_bank_fill_buffer
  import tl1_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Fill port
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [5:0]           fill_id,
  input  logic                 fill_beat,
  input  logic [BEAT_BITS-1:0] fill_data,

  // PRQ
  input  logic                 fill_ok,
  input  logic [TAG_WIDTH-1:0] fill_entry_tag,
  input  logic [SET_WIDTH-1:0] fill_entry_set,
  input  logic                 primary_free,
  output logic [5:0]           held_id,
  output logic                 fill_accept,
  output logic                 fill_pending,
  output logic                 fill_draining,
  output logic [TAG_WIDTH-1:0] fill_tag,
  output logic [SET_WIDTH-1:0] fill_set,
  output logic [LINE_BITS-1:0] fill_line
);

  logic                 transfer;
  logic                 low_load;
  logic                 high_load;
  logic                 low_clk;
  logic                 high_clk;
  logic                 busy_next;
  logic                 fill_keep;
  logic [BEAT_BITS-1:0] line_low;
  logic [BEAT_BITS-1:0] line_high;

  assign transfer = fill_valid & fill_ready;
  assign low_load = transfer & ~fill_beat;
  assign high_load = transfer & fill_beat;
  assign fill_accept = high_load & fill_keep;

  // Line halves
  tl1_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_load),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  tl1_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (high_load),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    line_low <= fill_data;
  end

  always_ff @(posedge high_clk) begin
    line_high <= fill_data;
  end

  assign fill_line = {line_high, line_low};

  // Line of the kept fill
  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_tag <= fill_entry_tag;
    end
  end

  // Fill state
  assign busy_next = fill_accept | fill_pending | (fill_draining & ~primary_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_id <= '0;
      fill_keep <= 1'b0;
      fill_set <= '0;
      fill_pending <= 1'b0;
      fill_draining <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      if (low_load) begin
        held_id <= fill_id;
        fill_keep <= fill_ok;
      end
      if (fill_accept) begin
        fill_set <= fill_entry_set;
      end
      fill_pending <= fill_accept;
      fill_draining <= fill_pending | (fill_draining & ~primary_free);
      fill_ready <= ~busy_next;
    end
  end

`ifndef SYNTHESIS
  // Simulation only. Assertions are judged once a reset of two cycles or more has acted, since a
  // gate-level run of the top starts its reset pipeline, and so this reset, from random states.
  logic [1:0] reset_cycles = '0;
  wire reset_seen = reset_cycles == 2'd2;
  always_ff @(posedge clk) reset_cycles <= reset_seen ? 2'd2 : reset ? reset_cycles + 1'b1 : 2'd0;

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      one_fill_at_a_time: assert (!(fill_pending && fill_draining));
    end
  end
`endif

endmodule
