// Reference values of configuration packets on their way through the reorder buffer.
// The coalescer reserves a place when it accepts a reference write, the dispatch register
// pushes the value and the signature unit pops it when the packet has left the head.
module tl1_config
  import tl1_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   reserve,
  output logic                   room,
  input  logic                   push,
  input  logic [TEXEL_WIDTH-1:0] push_value,
  input  logic                   pop,
  output logic [TEXEL_WIDTH-1:0] head_value
);

  localparam int POINTER_WIDTH = $clog2(CONFIG_FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(CONFIG_FIFO_DEPTH + 1);

  logic [TEXEL_WIDTH-1:0]   slot_value [CONFIG_FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   reserved;
  logic [COUNT_WIDTH-1:0]   reserved_next;

  // Reservations
  assign reserved_next = reserved + COUNT_WIDTH'(reserve) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      room <= 1'b1;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      reserved <= reserved_next;
      room <= reserved_next < COUNT_WIDTH'(CONFIG_FIFO_DEPTH);
      write_pointer <= write_pointer + POINTER_WIDTH'(push);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
    end
  end

  // Value slots
  for (genvar s = 0; s < CONFIG_FIFO_DEPTH; s++) begin : g_slot
    logic                   slot_clk;
    logic [TEXEL_WIDTH-1:0] value_q;

    tl1_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == POINTER_WIDTH'(s))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value_q <= push_value;
    end

    assign slot_value[s] = value_q;
  end

  assign head_value = slot_value[read_pointer];

endmodule
