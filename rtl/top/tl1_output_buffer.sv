// Texel output register with two skid slots. A quad's texels arrive one cycle after it left
// the reorder buffer head, so the head may leave only while the register, the slots and the
// texels still on their way fit in three places. tex_ready acts only on the pop.
module tl1_output_buffer
  import tl1_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         port_reset,
  input  logic                         scan_en,
  input  logic                         read_issued,
  input  logic [LANES*TEXEL_WIDTH-1:0] read_data,
  output logic                         room,
  output logic                         tex_valid,
  output logic [LANES*TEXEL_WIDTH-1:0] tex_data,
  input  logic                         tex_ready
);

  logic                         arriving;
  logic [2:0]                   occupancy;
  logic [LANES*TEXEL_WIDTH-1:0] skid_data [2];
  logic [1:0]                   skid_valid;
  logic [1:0]                   skid_valid_next;
  logic                         write_pointer;
  logic                         read_pointer;
  logic                         skid_head_valid;
  logic                         output_free;
  logic                         take_skid;
  logic                         arrival_to_skid;
  logic                         output_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      arriving <= 1'b0;
    end else begin
      arriving <= read_issued;
    end
  end

  // Room for the next quad
  assign occupancy = 3'(tex_valid) + 3'(skid_valid[0]) + 3'(skid_valid[1]) + 3'(arriving);
  assign room = occupancy < 3'd3;

  // Pop and refill
  assign skid_head_valid = skid_valid[read_pointer];
  assign output_free = ~tex_valid | tex_ready;
  assign take_skid = output_free & skid_head_valid;
  assign arrival_to_skid = arriving & ~(output_free & ~skid_head_valid);

  always_comb begin
    skid_valid_next = skid_valid;
    if (take_skid) begin
      skid_valid_next[read_pointer] = 1'b0;
    end
    if (arrival_to_skid) begin
      skid_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      write_pointer <= write_pointer ^ arrival_to_skid;
      read_pointer <= read_pointer ^ take_skid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      tex_valid <= 1'b0;
    end else if (output_free) begin
      tex_valid <= skid_head_valid | arriving;
    end
  end

`ifndef SYNTHESIS
  // Simulation only. Assertions are judged once a reset of two cycles or more has acted, since the
  // banks' gate-level runs start the top's flops, the reset pipeline's too, from random states.
  logic [1:0] reset_cycles = '0;
  wire reset_seen = reset_cycles == 2'd2;
  always_ff @(posedge clk) reset_cycles <= reset_seen ? 2'd2 : reset ? reset_cycles + 1'b1 : 2'd0;
  // Texels never arrive with every place taken.
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && arriving && skid_valid == 2'b11) begin
      assert (output_free);
    end
  end
`endif

  // Skid slots
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                         slot_clk;
    logic [LANES*TEXEL_WIDTH-1:0] data_q;

    tl1_clock_gate u_gate (
      .clk       (clk),
      .enable    (arriving & (write_pointer == 1'(s))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= read_data;
    end

    assign skid_data[s] = data_q;
  end

  // Output register
  tl1_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (arriving | (|skid_valid)),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (take_skid) begin
      tex_data <= skid_data[read_pointer];
    end else if (output_free) begin
      tex_data <= read_data;
    end
  end

endmodule
