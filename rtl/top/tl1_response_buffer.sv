// Response register of one bank, with a second slot behind the registered bresp_ready
module tl1_response_buffer
  import tl1_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         bank_port_reset,
  input  logic                         scan_en,
  input  logic                         bresp_valid,
  output logic                         bresp_ready,
  input  logic [ROB_INDEX_WIDTH-1:0]   bresp_rob,
  input  logic [LANES-1:0]             bresp_lanes,
  input  logic [LANES*TEXEL_WIDTH-1:0] bresp_data,
  output logic                         head_valid,
  output logic [ROB_INDEX_WIDTH-1:0]   head_rob,
  output logic [LANES-1:0]             head_lanes,
  output logic [LANES*TEXEL_WIDTH-1:0] head_data,
  input  logic                         head_pop
);

  localparam int PAYLOAD_WIDTH = ROB_INDEX_WIDTH + LANES + LANES * TEXEL_WIDTH;

  logic [PAYLOAD_WIDTH-1:0] slot_payload [2];
  logic [1:0]               slot_valid;
  logic [1:0]               valid_next;
  logic                     write_pointer;
  logic                     read_pointer;
  logic                     push;

  assign push = bresp_valid & bresp_ready;

  // Slot payloads
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                     slot_clk;
    logic [PAYLOAD_WIDTH-1:0] payload_q;

    tl1_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 1'(s))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload_q <= {bresp_rob, bresp_lanes, bresp_data};
    end

    assign slot_payload[s] = payload_q;
  end

  // Slot state
  always_comb begin
    valid_next = slot_valid;
    if (head_pop) begin
      valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_port_reset) begin
      bresp_ready <= 1'b0;
    end else begin
      bresp_ready <= ~(valid_next[0] & valid_next[1]);
    end
  end

  // Head
  assign head_valid = slot_valid[read_pointer];
  assign {head_rob, head_lanes, head_data} = slot_payload[read_pointer];

endmodule
