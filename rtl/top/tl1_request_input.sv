// Request input register with a second slot behind the registered req_ready.
// The slot at the write pointer is free whenever req_ready is high, so it loads the port on
// every such edge and req_valid only sets its valid bit.
module tl1_request_input
  import tl1_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        port_reset,
  input  logic                        scan_en,
  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic [1:0]                  req_op,
  input  logic [LANES*ADDR_WIDTH-1:0] req_addr,
  input  logic [TILE_WIDTH-1:0]       req_tile,
  input  logic                        req_eot,
  output logic                        head_valid,
  output logic [1:0]                  head_op,
  output logic [LANES*ADDR_WIDTH-1:0] head_addr,
  output logic [TILE_WIDTH-1:0]       head_tile,
  output logic                        head_eot,
  input  logic                        head_pop
);

  localparam int PAYLOAD_WIDTH = 2 + LANES * ADDR_WIDTH + TILE_WIDTH + 1;

  logic [PAYLOAD_WIDTH-1:0] slot_payload [2];
  logic [1:0]               slot_valid;
  logic [1:0]               valid_next;
  logic                     write_pointer;
  logic                     read_pointer;
  logic                     push;

  assign push = req_valid & req_ready;

  // Slot payloads
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                     slot_clk;
    logic [PAYLOAD_WIDTH-1:0] payload_q;

    tl1_clock_gate u_gate (
      .clk       (clk),
      .enable    (req_ready & (write_pointer == 1'(s))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload_q <= {req_op, req_addr, req_tile, req_eot};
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
    if (port_reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ~(valid_next[0] & valid_next[1]);
    end
  end

  // Head
  assign head_valid = slot_valid[read_pointer];
  assign {head_op, head_addr, head_tile, head_eot} = slot_payload[read_pointer];

endmodule
